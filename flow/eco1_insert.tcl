# ==============================================================================
# eco1_insert.tcl                   Layer cap logic into the recovered block
# ==============================================================================

source flow/corners.tcl

# The FF release of the SIMPLE RVT library has arcs on the XOR, XNOR and HA
# cells that the SS release lacks
suppress_message STA 1111

set eco_dir $::env(ECO1_DIR)

set ::clock_tree_built 1
read_stage 7_recovered.odb
read_spef -corner ss $::env(RESULTS)/7_recovered.spef
read_spef -corner ff $::env(RESULTS)/7_recovered.spef

set block  [ord::get_db_block]
set report [open $eco_dir/reports/eco1_insert.txt w]

source $eco_dir/eco1_cone.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_fill {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

# The incremental router follows every connection from here on
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Leaves of the cone
# ------------------------------------------------------------------------------

# A register output reaches its loads through the repair's buffers, so each
# of those nets carries the same value. A new cell takes the one driven
# nearest to it, which keeps its wire short.
proc equivalent_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [input_iterms $current] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "net [$net getName] has no driver"
}

proc register_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the database"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# New register, cells and nets
# ------------------------------------------------------------------------------

set new_cells {}
set new_nets  {}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && $net ni $::new_nets} {
        error "net $name is already in the release"
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        lappend ::new_nets $net
    }
    return $net
}

proc new_inst {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    lappend ::new_cells $inst
    return $inst
}

# The synthesized register becomes the scan flop of the same drive, as the
# floorplan stage swaps every flop
set pending_leaves {}
foreach entry $eco_registers {
    lassign $entry register master data output
    regsub {^DFFHQN(x[0-9]+)_} $master {SDFH\1_} master
    set inst [new_inst $master $register]
    [$inst findITerm QN] connect [new_net $output]
    lassign $data kind ref pin
    if {$kind eq "new"} {
        [$inst findITerm D] connect [new_net $ref]
    } else {
        lappend pending_leaves [list $inst D $kind $ref $pin]
    }
}
set new_register [lindex $new_cells 0]

foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [new_inst $master $name]
    foreach {pin ref} $pins {
        lassign $ref kind ref_name ref_pin
        if {$kind eq "new"} {
            [$inst findITerm $pin] connect [new_net $ref_name]
        } elseif {$kind eq "register"} {
            lappend pending_leaves [list $inst $pin $kind $ref_name $ref_pin]
        } else {
            error "cone cell $name reads port $ref_name, which the ECO does not connect"
        }
    }
}
puts $report "new cells: [llength $new_cells], new nets: [llength $new_nets]"

# ------------------------------------------------------------------------------
# First locations
# ------------------------------------------------------------------------------

# Each new cell starts where the pins of its nets pull it: the leaf
# registers, the changed registers' D pins, and the other new cells. Thirty
# rounds of averaging settle the cone well within a row.
set anchors {}
foreach leaf $pending_leaves {
    lassign $leaf inst pin kind ref ref_pin
    dict lappend anchors [$inst getName] [centre [register_inst $ref]]
}
foreach entry $eco_changed {
    lassign $entry name data
    lassign $data kind ref
    set location [centre [register_inst $name]]
    foreach iterm [[new_net $ref] getITerms] {
        dict lappend anchors [[$iterm getInst] getName] $location
    }
}

set fixed_points [concat {*}[dict values $anchors]]
proc mean {points index} {
    return [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point $index}]] / [llength $points]}]
}
set x0 [mean $fixed_points 0]
set y0 [mean $fixed_points 1]
set location {}
foreach inst $new_cells {
    dict set location [$inst getName] [list $x0 $y0]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net ni $new_nets} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $location $name]} {
                    lappend points [dict get $location $name]
                }
            }
        }
        if {[llength $points]} {
            dict set location [$inst getName] [list [mean $points 0] [mean $points 1]]
        }
    }
}

# ------------------------------------------------------------------------------
# Connections to the release's nets
# ------------------------------------------------------------------------------

set changed_nets {}
foreach leaf $pending_leaves {
    lassign $leaf inst pin kind ref ref_pin
    set root [[[register_inst $ref] findITerm $ref_pin] getNet]
    set here [dict get $location [$inst getName]]
    set best $root
    foreach net [equivalent_nets $root] {
        if {[distance [driver_location $net] $here] < [distance [driver_location $best] $here]} {
            set best $net
        }
    }
    [$inst findITerm $pin] connect $best
    dict set changed_nets [$best getName] $best
}

# The changed registers take their new next state, and the old cone is swept
set swept {}
proc sweep {net} {
    if {[llength [$net getBTerms]] || [llength [input_iterms $net]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    dict unset ::changed_nets [$net getName]
    if {$driver eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]
        || [[$driver getMaster] isBlock]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        } elseif {$other ne $net && [llength [input_iterms $other]]} {
            return
        }
    }
    lappend ::swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set ::changed_nets [$input getName] $input
        sweep $input
    }
}

foreach entry $eco_changed {
    lassign $entry name data
    lassign $data kind ref
    set iterm [[register_inst $name] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_net $ref]
    sweep $old
}
puts $report "cells swept: [llength $swept]"
foreach cell $swept {
    puts $report "  swept [lindex $cell 0] ([lindex $cell 1])"
}

# Clock from the leaf net of the layer count register, and scan enable from
# the leaf net whose driver lies nearest
set clock_source [register_inst $eco_clock_register]
set clock [[$clock_source findITerm CLK] getNet]
[$new_register findITerm CLK] connect $clock
dict set changed_nets [$clock getName] $clock

set here [dict get $location [$new_register getName]]
set scan_enable {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $new_register} {
        set net [[$inst findITerm SE] getNet]
        dict set scan_enable [$net getName] $net
    }
}
set best_enable ""
foreach net [dict values $scan_enable] {
    if {$best_enable eq "" || [distance [driver_location $net] $here] < [distance [driver_location $best_enable] $here]} {
        set best_enable $net
    }
}
[$new_register findITerm SE] connect $best_enable
dict set changed_nets [$best_enable getName] $best_enable
puts $report "clock net [$clock getName] from [$clock_source getName]"
puts $report "scan enable net [$best_enable getName]"

# ------------------------------------------------------------------------------
# Placement beside the loads
# ------------------------------------------------------------------------------

# A new cell takes the place of whole fill cells in a run of fill, with at
# least one fill cell left on each side, so that it abuts no cell of the
# release. Most fill is two sites wide and most cells are an odd number of
# sites, so a place one site wider than the cell also serves: its first fill
# cell shrinks in place to the one-site fill, and the cell takes the rest.
# Of such places, the one nearest to the cell's first location wins. No fill
# cell moves and none is added.
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Runs of abutting fill cells in each row, west to east, as lists of
# {x0 x1 inst}
proc fill_runs {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set runs {}
    foreach y [dict keys $rows] {
        set run {}
        foreach fill [lsort -integer -index 0 [dict get $rows $y]] {
            if {[llength $run] && [lindex $run end 1] != [lindex $fill 0]} {
                dict lappend runs $y $run
                set run {}
            }
            lappend run $fill
        }
        if {[llength $run]} {
            dict lappend runs $y $run
        }
    }
    return $runs
}

proc place_new {cells locations} {
    set runs [fill_runs]
    set removed 0
    foreach inst $cells {
        lassign [dict get $locations [$inst getName]] x y
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach row_y [dict keys $runs] {
            set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
            if {$dy > 100 * $::row_height || ([llength $best] && $dy >= [lindex $best 0])} {
                continue
            }
            set index 0
            foreach run [dict get $runs $row_y] {
                set count [llength $run]
                for {set first 1} {$first < $count - 1} {incr first} {
                    set x0 [lindex $run $first 0]
                    set shrink [expr {[lindex $run $first 1] - $x0 == 2 * $::site_width}]
                    for {set last $first} {$last < $count - 1} {incr last} {
                        set span [expr {[lindex $run $last 1] - $x0}]
                        if {$span == $width || ($shrink && $span == $width + $::site_width)} {
                            set cost [expr {$dy + abs($x0 + $span - $width / 2 - $x)}]
                            if {![llength $best] || $cost < [lindex $best 0]} {
                                set best [list $cost $row_y $index $first $last [expr {$span - $width}]]
                            }
                        }
                        if {$span >= $width} {
                            break
                        }
                    }
                }
                incr index
            }
        }
        if {![llength $best]} {
            error "no run of fill takes [$inst getName] near ($x, $y)"
        }
        lassign $best cost row_y index first last spare
        set row_runs [dict get $runs $row_y]
        set run [lindex $row_runs $index]
        set orient [[lindex $run $first 2] getOrient]
        set x_start [lindex $run $first 0]
        if {$spare} {
            set fill [lindex $run $first 2]
            regsub {^FILLER_} [[$fill getMaster] getName] FILLERxp5_ narrow
            $fill swapMaster [[ord::get_db] findMaster $narrow]
            lappend ::shrunk_fill [$fill getName]
            set x_start [expr {$x_start + $::site_width}]
            incr first
        }
        $inst setOrient $orient
        $inst setLocation $x_start $row_y
        $inst setPlacementStatus PLACED
        for {set fill $first} {$fill <= $last} {incr fill} {
            lappend ::removed_fill [[lindex $run $fill 2] getName]
            odb::dbInst_destroy [lindex $run $fill 2]
            incr removed
        }
        set row_runs [lreplace $row_runs $index $index \
            [lrange $run 0 [expr {$first - 1}]] [lrange $run [expr {$last + 1}] end]]
        dict set runs $row_y $row_runs
    }
    puts $::report "placed [llength $cells] cells on the sites of $removed fill cells,\
        [llength $::shrunk_fill] fill cells shrunk so far"
}

set removed_fill {}
set shrunk_fill  {}
place_new $new_cells $location

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The new flop follows its nearest flop in that flop's chain. A flop whose
# output reaches no other scan input ends its chain and is passed over.
proc next_scan_input {flop} {
    foreach net [equivalent_nets [[$flop findITerm QN] getNet]] {
        foreach iterm [input_iterms $net] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
    }
    return NULL
}

set here [centre $new_register]
set neighbours {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $new_register} {
        lappend neighbours [list [distance [centre $inst] $here] $inst]
    }
}
set previous NULL
foreach neighbour [lsort -integer -index 0 $neighbours] {
    set candidate [lindex $neighbour 1]
    set next [next_scan_input $candidate]
    if {$next ne "NULL"} {
        set previous $candidate
        break
    }
}
if {$previous eq "NULL"} {
    error "no scan flop to follow"
}
set shift_net [$next getNet]
$next disconnect
[$new_register findITerm SI] connect $shift_net
$next connect [[$new_register findITerm QN] getNet]
dict set changed_nets [$shift_net getName] $shift_net
puts $report "scan: [$new_register getName] follows [$previous getName] and feeds [[$next getInst] getName]"

# Chains from their scan inputs, for the chain that grew
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set found NULL
        foreach candidate [equivalent_nets $net] {
            foreach iterm [input_iterms $candidate] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set found [$iterm getInst]
                }
            }
        }
        if {$found eq "NULL"} {
            return $flops
        }
        lappend flops $found
        set net [[$found findITerm QN] getNet]
    }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flops [chain_flops $chain]
    if {$new_register in $flops} {
        puts $report "scan chain $chain grew to [llength $flops] flops"
        if {[llength $flops] > $::env(SCAN_CHAIN_LIMIT)} {
            error "scan chain $chain has [llength $flops] flops"
        }
    }
}

global_connect

# ------------------------------------------------------------------------------
# Hold and setup on the new and changed nets
# ------------------------------------------------------------------------------

# Every net of the release is left as it is, but for the scan net that now
# ends at the new flop alone, and so is every cell of the release but the
# loads of new nets. A buffer on a net that also feeds cells of the release
# would move their loads, and rsz stops with RSZ-3009 on a hold path whose
# last load it may not touch. New cells and buffers are RVT. Hold is
# repaired by buffers alone, so no cell of the release changes; the check
# after the repair holds them to that.
set_dont_use [concat $::env(ROUTE_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL]
set free_nets  [concat $new_nets [list $shift_net]]
set free_cells $new_cells
foreach net $new_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $free_cells} {
            lappend free_cells [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {$inst ni $free_cells}]
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {$net ni $free_nets}]
}
puts $report "repair: [llength $free_nets] nets and [llength $free_cells] cells free"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set buffers {}
set buffer_location {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && $inst ni $new_cells && ![is_fill $inst]} {
        lappend buffers $inst
        dict set buffer_location [$inst getName] [centre $inst]
    }
}
puts $report "repair buffers: [llength $buffers]"

# No cell of the release may change master or place. A fill cell may only
# be taken out under a new cell or shrunk in place, and a logic cell only
# swept with the old cones.
proc check_release {} {
    set block [ord::get_db_block]
    set gone [concat $::removed_fill [lmap cell $::swept {lindex $cell 0}]]
    dict for {name state} $::before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {$name ni $gone} {
                error "cell $name of the release is gone"
            }
            continue
        }
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {$name in $::shrunk_fill} {
            regsub {^FILLER_} [lindex $state 0] FILLERxp5_ narrow
            set state [list $narrow [lindex $state 1]]
        }
        if {$now ne $state} {
            error "cell $name of the release changed: $state to $now"
        }
    }
}
check_release
if {[llength $buffers]} {
    place_new $buffers $buffer_location
}

# ------------------------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------------------------

# Every net on a new cell, and every net of the release whose pins changed,
# loses its wires and is routed again
set rerouted $changed_nets
foreach inst [concat $new_cells $buffers] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
set release_nets 0
foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr release_nets
    }
}

if {[catch {global_route -end_incremental} result]} {
    puts "incremental global route failed ($result), routing again"
    global_route -allow_congestion
}
puts $report "nets rerouted: [dict size $rerouted], $release_nets of them with wires of the release"

set file [open $eco_dir/eco1_rerouted.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
set file [open $eco_dir/eco1_cells.txt w]
foreach inst [concat $new_cells $buffers] {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
set file [open $eco_dir/eco1_fill.txt w]
puts $file [join [concat [lmap name $removed_fill {list removed $name}] \
                         [lmap name $shrunk_fill {list shrunk $name}]] \n]
close $file
set file [open $eco_dir/eco1_swept.txt w]
puts $file [join [lmap cell $swept {join $cell " "}] \n]
close $file

check_release
check_placement -verbose
write_db $eco_dir/8_1_insert.odb
close $report
