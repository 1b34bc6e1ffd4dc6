# ==============================================================================
# views_top.tcl                     Trial top of the abstract, placed and routed
# ==============================================================================

source flow/views_common.tcl

set top_dir  [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "build/views_top"}]
set abstract [expr {[info exists ::env(VIEWS_TOP_LEF)] ? $::env(VIEWS_TOP_LEF) : "$views/$design.lef"}]
set top      views_top
set flop     DFFHQNx1_ASAP7_75t_R

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# A dbBox moved by the block's offset, as {x0 y0 x1 y1}
proc shifted {box offset} {
    set delta [dbu $offset]
    return [list [expr {[$box xMin] + $delta}] [expr {[$box yMin] + $delta}] \
                 [expr {[$box xMax] + $delta}] [expr {[$box yMax] + $delta}]]
}

# Two boxes that touch or overlap
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# Two boxes that share an area
proc covers {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Wires and via layers of a routed net, as {layer {x0 y0 x1 y1}}
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend shapes [list [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
                }
            }
        }
    }
    return $shapes
}

# Register of one block pin: the bit index goes into the name
proc register_of {pin} {
    return [string map {[ _ ] {}} $pin]_q
}

try {
    if {![file exists $abstract] || [file size $abstract] == 0} {
        error "$abstract is missing or empty"
    }
    file mkdir $top_dir
    file delete $top_dir/$top.odb $top_dir/$top.spef $top_dir/route.txt
    puts "Abstract: $abstract"

    # --------------------------------------------------------------------------
    # Kit and abstract
    # --------------------------------------------------------------------------

    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $abstract

    # The SS model for the repair below
    set model $views/${design}_ss.lib
    if {![file exists $model] || [file size $model] == 0} {
        error "$model is missing or empty"
    }
    foreach file [view_libraries ss] {
        read_liberty $file
    }
    read_liberty $model

    set db     [ord::get_db]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "$abstract has no macro $design"
    }

    # --------------------------------------------------------------------------
    # Netlist from the abstract's pins
    # --------------------------------------------------------------------------

    set pins {}
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$mterm getName]
        dict set pins $name [string tolower [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
        }
    }
    if {![dict exists $pins clk] || [dict get $pins clk] ne "input"} {
        error "$abstract has no input pin clk"
    }

    set netlist $top_dir/$top.v
    set file [open $netlist w]
    puts $file "module $top (clk);"
    puts $file "  input clk;"
    dict for {base indices} $buses {
        puts $file "  wire \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
    set scalars [lmap name [dict keys $pins] {
        if {[regexp {\[} $name]} continue
        set name
    }]
    foreach name [lsort $scalars] {
        if {$name ne "clk"} {
            puts $file "  wire $name;"
        }
    }
    set connections [lmap name [lsort [concat [dict keys $buses] $scalars]] {
        format "    .%s(%s)" $name $name
    }]
    puts $file "  $design u_block (\n[join $connections ",\n"]);"

    # An input of the block is driven by a register that toggles, an output
    # drives a register's D
    set signal_pins {}
    foreach name [lsort -dictionary [dict keys $pins]] {
        if {$name eq "clk"} {
            continue
        }
        lappend signal_pins $name
        if {[dict get $pins $name] eq "input"} {
            puts $file "  $flop [register_of $name] (.CLK(clk), .D($name), .QN($name));"
        } else {
            puts $file "  $flop [register_of $name] (.CLK(clk), .D($name), .QN());"
        }
    }
    puts $file "endmodule"
    close $file
    puts "Netlist: $netlist, [llength $signal_pins] registers"

    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]

    # --------------------------------------------------------------------------
    # Floorplan
    # --------------------------------------------------------------------------

    # The margin is a multiple of 8.64 um, the common pitch of the site, the
    # rows and every routing track, so that the block's pins stay on the top's
    # tracks
    set margin       25.92
    set block_width  [um [$master getWidth]]
    set block_height [um [$master getHeight]]
    set die_width    [expr {$block_width + 2 * $margin}]
    set die_height   [expr {$block_height + 2 * $margin}]

    initialize_floorplan -site $::env(SITE) \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list 0 0 $die_width $die_height]
    source $::env(TRACKS_TCL)

    place_inst -name u_block -origin [list $margin $margin] -orientation R0 -status FIRM
    set u_block [$block findInst u_block]

    cut_rows -halo_width_x 1.08 -halo_width_y 1.08

    set clk_box [[$u_block findITerm clk] getBBox]
    place_pin -pin_name clk -layer M5 -pin_size {0.024 0.096} \
        -location [list [um [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]] 0] \
        -force_to_die_boundary

    puts [format "Die %.3f x %.3f um, block at (%.3f, %.3f) R0, %d rows" \
        $die_width $die_height $margin $margin [llength [$block getRows]]]

    # --------------------------------------------------------------------------
    # Supplies
    # --------------------------------------------------------------------------

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect

    # Top M9 straps over each of the block's supply straps, from the south
    # edge of the die to the north edge
    set straps 0
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$master findMTerm $supply] getMPins] {
            foreach box [$mpin getGeometry] {
                odb::dbSBox_create $swire [$box getTechLayer] \
                    [expr {[$box xMin] + [dbu $margin]}] 0 \
                    [expr {[$box xMax] + [dbu $margin]}] [dbu $die_height] STRIPE
                incr straps
            }
        }
    }
    puts "Supplies: $straps M9 straps over the block's VDD and VSS pins"

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    # Channel west, results east, reset, scan enable and scan south. The
    # scan registers sit at the west and east ends of the south margin, below
    # the corners nearest their pins.
    set flop_master [$db findMaster $flop]
    set flop_width  [um [$flop_master getWidth]]
    set scan_rank   {scan_in 0 scan_out 0}
    set block_x0    $margin
    set block_x1    [expr {$margin + $block_width}]
    set south_y     [expr {$margin - 4.0}]
    set pin_places {}
    foreach name $signal_pins {
        set box [[$u_block findITerm $name] getBBox]
        lappend pin_places [list $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                       [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach place [lsort -real -index 2 $pin_places] {
        lassign $place name pin_x pin_y
        set base [regsub {\[\d+\]$} $name {}]
        switch -glob $base {
            s_axis_* { set location [list [expr {$block_x0 - 4.0 - $flop_width}] $pin_y] }
            m_axis_* { set location [list [expr {$block_x1 + 4.0}] $pin_y] }
            scan_in - scan_out {
                set rank [dict get $scan_rank $base]
                dict incr scan_rank $base
                set column [expr {2.0 + ($rank % 16) * 2.16}]
                set x [expr {$base eq "scan_in" ? $block_x0 + $column : $block_x1 - $column - $flop_width}]
                set location [list $x [expr {$south_y - ($rank / 16) * 1.08}]]
            }
            default  { set location [list [expr {$pin_x - $flop_width / 2}] $south_y] }
        }
        set register [$block findInst [register_of $name]]
        $register setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
        $register setPlacementStatus PLACED
    }

    detailed_placement
    check_placement -verbose

    # --------------------------------------------------------------------------
    # Repair of the top's own nets
    # --------------------------------------------------------------------------

    # Every block input carries the model's edge limit, which a DFFHQNx1
    # driving a pin far across the die misses (425 ps at scan_in[30]). The
    # top repairs its own nets against it at SS, with a margin for the wire
    # estimate of placement, and the netlist is written again with the new
    # buffers. The clk net is a clock, which repair leaves alone.
    source $::env(RC_TCL)
    set_dont_use $::env(ROUTE_DONT_USE)
    create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
    estimate_parasitics -placement
    set before [llength [$block getInsts]]
    repair_design -slew_margin 20
    set buffers [expr {[llength [$block getInsts]] - $before}]
    detailed_placement
    check_placement -verbose
    write_verilog $netlist
    puts "Repair: $buffers cells added on the top's nets"

    # --------------------------------------------------------------------------
    # Route
    # --------------------------------------------------------------------------

    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

    if {[catch {global_route -congestion_report_file $top_dir/congestion.rpt -verbose} result]} {
        error "global route: $result"
    }

    # The router's log is kept to read its final violation count
    utl::redirectStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $top_dir/route_drc.rpt \
            -droute_end_iter $::env(DRT_END_ITERATION) \
            -verbose 1
    } result]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "detailed route: $result"
    }
    set counts [regexp -all -inline -line {Number of violations = (\d+)\.?$} $log]
    if {[llength $counts] == 0} {
        error "no violation count in the detailed route log"
    }
    set violations [lindex $counts end]

    set antennas [check_antennas -report_file $top_dir/antennas.rpt]

    # --------------------------------------------------------------------------
    # Block pins reached
    # --------------------------------------------------------------------------

    # A pin counts as reached when a wire or via of its net touches the pin
    # on the pin's layer. The router takes a pin that lies under an
    # obstruction from outside the die edge and ends its route inside the
    # obstruction without a violation. Such a route breaks the abstract's own
    # rule, which a stricter router or deck enforces, so it fails here.
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            dict lappend obstructions [$layer getName] [shifted $box $margin]
        }
    }
    set block_box [list [dbu $margin] [dbu $margin] \
        [expr {[dbu $margin] + [$master getWidth]}] [expr {[dbu $margin] + [$master getHeight]}]]

    set unreached {}
    set reached   0
    set entering  {}
    foreach iterm [$u_block getITerms] {
        # Linking with the model makes clk a clock pin
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unreached $name
            continue
        }
        set pin_boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_boxes [list [[$box getTechLayer] getName] [shifted $box $margin]]
            }
        }
        set touched 0
        set entered 0
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layer box
            if {![touches $box $block_box]} {
                continue
            }
            foreach pin_box $pin_boxes {
                if {[lindex $pin_box 0] eq $layer && [touches $box [lindex $pin_box 1]]} {
                    set touched 1
                }
            }
            if {[dict exists $obstructions $layer]} {
                foreach obstruction [dict get $obstructions $layer] {
                    if {[covers $box $obstruction]} {
                        set entered 1
                    }
                }
            }
        }
        if {$touched} {
            incr reached
        } else {
            lappend unreached $name
        }
        if {$entered} {
            lappend entering $name
        }
    }
    puts "Block pins reached by their routes: $reached of [expr {$reached + [llength $unreached]}]"
    puts "Block pins whose route enters the block's obstructions: [llength $entering]"
    puts "Detailed route: $violations violations; antennas: $antennas"

    write_db $top_dir/$top.odb
    write_def $top_dir/$top.def

    set summary [open $top_dir/route.txt w]
    puts $summary "abstract $abstract"
    puts $summary "pins [expr {$reached + [llength $unreached]}]"
    puts $summary "reached $reached"
    puts $summary "violations $violations"
    puts $summary "antennas $antennas"
    puts $summary "entering [llength $entering]"
    puts $summary "buffers $buffers"
    close $summary

    if {[llength $unreached]} {
        error "[llength $unreached] block pins not reached by a route: [join [lrange $unreached 0 9] {, }]"
    }
    if {$violations != 0} {
        error "detailed route ends with $violations violations ($top_dir/route_drc.rpt)"
    }
    if {[llength $entering]} {
        error "the routes of [llength $entering] block pins enter the block's obstructions: [join [lrange $entering 0 4] {, }]"
    }

    # --------------------------------------------------------------------------
    # Extraction
    # --------------------------------------------------------------------------

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $top_dir/$top.spef
} on error {message} {
    puts "VIEWS TOP FAIL: $message"
    exit 1
}

puts "VIEWS TOP ROUTED: $reached block pins reached, none through an obstruction, $violations violations, $antennas antenna violations"
