# ==============================================================================
# scan.tcl                          Scan chains stitched by location
# ==============================================================================

source flow/load.tcl

read_checkpoint 3_1_global_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer of the scan ports, placed inside the core next to the pin
proc port_buffer {block port name input output} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set core [$block getCoreArea]
    lassign [centre [lindex [$port getBPins] 0]] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Remove a net that no longer has loads, and the tie cell or buffer that drove it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [lindex [$net getITerms] 0]
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            remove_unloaded $upstream
        }
    }
}

# ------------------------------------------------------------------------------
# Flops in bands
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $y $x $inst]
    }
}
set count  [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]

# Chains over the limit are still stitched, so that placement goes on, and
# the floorplan check fails on them
if {$length > $::env(SCAN_CHAIN_LIMIT)} {
    utl::warn FLW 1 "$count flops need chains of $length, over $::env(SCAN_CHAIN_LIMIT)"
}

# The core is cut into east-west bands of equal flop count, south to north,
# and each chain runs west to east through its band, from its scan_in pin on
# the west edge to its scan_out pin on the east edge
set flops [lsort -integer -index 0 $flops]
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    lappend bands [lsort -integer -index 1 [lrange $flops $first $last]]
}

# Chains are ranked by their scan_in pins, south to north
set inputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lappend inputs [list [lindex [centre [lindex [$port getBPins] 0]] 1] $chain]
}
set order [lmap input [lsort -integer -index 0 $inputs] {lindex $input 1}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $::env(RESULTS)/reports/3_scan_chains.txt w]
puts $report [format "%-6s %6s  %-44s %s" Chain Flops First Last]

foreach chain $order band $bands {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {[$input getNet] eq "NULL"} {
        $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    port_buffer $block $input "scan_input_$chain" [$input getNet] $previous

    foreach flop $band {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out is tied low in the RTL. The port leaves its tie net for a
    # buffer of its own, fed by the last flop of the chain.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output disconnect
    $output connect [odb::dbNet_create $block "scan_chain_${chain}_out"]
    port_buffer $block $output "scan_output_$chain" $previous [$output getNet]
    if {$tie ne "NULL"} {
        remove_unloaded $tie
    }

    puts $report [format "%-6s %6d  %-44s %s" $chain [llength $band] \
        [[lindex $band 0 2] getName] [[lindex $band end 2] getName]]
}
close $report

global_connect

write_checkpoint 3_2_scan.odb
