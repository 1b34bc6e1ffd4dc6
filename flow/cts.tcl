# ==============================================================================
# cts.tcl                           Clock tree and repair at both corners
# ==============================================================================

source flow/corners.tcl

read_stage 3_3_place.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(RESULTS)/reports

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their pins are taken off clk here and joined to the
# register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend macro_pins $pin
    }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Halve a group of gated pins along its longer side until no part has more
# pins than the limit or spans more than the diameter
proc split_group {pins limit diameter} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lappend xs [lindex $pin 1]
        lappend ys [lindex $pin 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $limit && $width + $height <= $diameter} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
                   [split_group [lrange $sorted $half end] $limit $diameter]]
}

# Each gate drives its registers directly in place of a leaf buffer. A group
# larger than GATE_GROUP_LIMIT, or wider than GATE_GROUP_SPAN_UM in x plus y,
# is split by location among copies of its gate, which share the enables.
# Groups of 19 over 89 um gave 125 ps of clock slew at TT.
set gate_limit $::env(GATE_GROUP_LIMIT)
set gate_span  [expr {round($::env(GATE_GROUP_SPAN_UM) * [$block getDefUnits])}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set gate_sizes {}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins [list $iterm $x $y]
        }
    }
    set copy 0
    foreach group [split_group $pins $gate_limit $gate_span] {
        if {$copy == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
            foreach pin {CLK ENA SE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_copy$copy"]
            [$inst findITerm GCLK] connect $net
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            incr sum_x [lindex $pin 1]
            incr sum_y [lindex $pin 2]
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED

        set size [expr {[llength $group] <= 8 ? "ICGx4" : "ICGx8DC"}]
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$::env(CLOCK_GATE_VT)]
        dict incr gate_sizes $size
        incr copy
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Only clk is built, so no gate gets a subtree of its own. No non-default
# rule goes on the trunk, because repair after the tree has stopped on those
# nets before (ODB-0445).
clock_tree_synthesis \
    -clk_nets clk \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -distance_between_buffers $::env(CTS_DISTANCE_UM) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
    -apply_ndr none
repair_clock_nets

# ------------------------------------------------------------------------------
# Macros onto the register tree
# ------------------------------------------------------------------------------

proc gated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
}

# Each macro gets a buffer of its own beside the nearest free leaf buffer,
# fed from the same net, so it is clocked with the registers. Hanging the
# macro on that net directly stretched it by up to 60 um and made the other
# leaves on it late.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set registers 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0 && ![gated [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
    }
}

set hookups {}
foreach pin $macro_pins {
    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    set macro [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_MACRO_BUFFER)] ${macro}_clock_buffer]
    set net [odb::dbNet_create $block ${macro}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lappend hookups [list $macro [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

set file [open $reports/4_cts_macros.txt w]
foreach hookup $hookups {
    puts $file [format "%-24s %-40s %6.1f um" {*}$hookup]
}
puts $file "clock gates: $gate_sizes"
close $file

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

write_checkpoint 4_1_cts.odb

# ------------------------------------------------------------------------------
# Repair with port budgets on the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_stage 4_1_cts

repair_design
repair_timing -setup -hold \
    -setup_margin $::env(SETUP_MARGIN_PS) \
    -hold_margin $::env(HOLD_MARGIN_PS)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_2_cts_repair

write_checkpoint 4_2_cts_repair.odb
