# ==============================================================================
# floorplan.tcl                     Scan flops, core, macro row and taps
# ==============================================================================

source flow/load.tcl

read_lefs
read_libraries
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc insts_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_of {block wrapper} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $wrapper"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# SDFH has two more pins than DFFHQN, so swapMaster refuses it. Each flop is
# created anew under its own name, and D, CLK and QN are moved across.
set scan_enable [$block findNet scan_enable]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_[A-Z]+$} $master -> drive]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block \
        [$db findMaster SDFH${drive}_ASAP7_75t_$::env(SCAN_FLOP_VT)] "${name}.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr flops
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The RTL instantiates RVT gates. They move to the clock tree's Vt, which the
# insertion delay budget assumes.
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> cell]} {
        $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$::env(CLOCK_GATE_VT)]
        incr gates
    }
}

# ------------------------------------------------------------------------------
# Core and macro row
# ------------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set macro_area [area_of $macros]
set cell_area  [area_of $cells]

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
        break
    }
}
set row_height   [um [$site getHeight]]
set site_width   [um [$site getWidth]]
set margin       $::env(CORE_MARGIN_UM)
set aspect       $::env(DIE_ASPECT)
set target       [expr {$::env(CORE_UTILIZATION) / 100.0}]
set macro_width  [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set pitch        [um [[[$db getTech] findLayer M4] getPitch]]

# West to east, each pair faces the channel between them. The first turns
# its pins east (R180) and the second west (MX), so clk, ce, we and addr sit at
# the south end of both pin edges.
set pairs {
    {u_bank_a_0  u_bank_b_0   BANK_CHANNEL_UM}
    {u_bank_a_1  u_bank_b_1   BANK_CHANNEL_UM}
    {u_bank_a_2  u_bank_b_2   BANK_CHANNEL_UM}
    {u_bank_a_3  u_bank_b_3   BANK_CHANNEL_UM}
    {u_coef_bank u_basis_bank COEF_CHANNEL_UM}
}

# The taps depend on the core that they help to size, so the core is laid out
# twice: from the cells and macros alone, then with the taps of the first pass
set taps {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set area [expr {($cell_area + [area_of $taps] + $macro_area) / $target}]

    # Die of aspect a around a core of this area: (a h - 2m)(h - 2m) = area
    set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $area}]
    set die_height  [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
    set core_width  [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]

    foreach tap $taps {
        odb::dbInst_destroy $tap
    }
    initialize_floorplan -site $::env(SITE) \
        -die_area  [list 0 0 [expr {$core_width + 2.0 * $margin}] [expr {$core_height + 2.0 * $margin}]] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $::env(TRACKS_TCL)

    set core     [$block getCoreArea]
    set core_llx [um [$core xMin]]
    set core_urx [um [$core xMax]]
    set core_ury [um [$core yMax]]

    # Channels narrow together when the row does not fit the core
    set free  [expr {$core_urx - $core_llx - 10 * $macro_width - 2.0 * $::env(ROW_END_MIN_UM)}]
    set scale [expr {min(1.0, $free / (4 * $::env(BANK_CHANNEL_UM) + $::env(COEF_CHANNEL_UM)))}]
    set row_width [expr {10 * $macro_width
        + $scale * (4 * $::env(BANK_CHANNEL_UM) + $::env(COEF_CHANNEL_UM))}]

    foreach inst $macros {
        $inst setPlacementStatus UNPLACED
    }

    # place_macro moves a macro by up to one pitch onto the M4 tracks of its
    # pins, in either direction, so the row is asked for one pitch lower
    set x [expr {$core_llx + ($core_urx - $core_llx - $row_width) / 2.0}]
    set y [expr {$core_ury - $macro_height - $pitch}]
    foreach pair $pairs {
        lassign $pair first second channel
        place_macro -macro_name [[macro_of $block $first] getName] \
            -location [list $x $y] -orientation R180
        set x [expr {$x + $macro_width + $scale * $::env($channel)}]
        place_macro -macro_name [[macro_of $block $second] getName] \
            -location [list $x $y] -orientation MX
        set x [expr {$x + $macro_width}]
    }

    tapcell -distance $::env(TAP_DISTANCE_UM) \
        -tapcell_master $::env(TAP_CELL) \
        -endcap_master $::env(TAP_CELL) \
        -halo_width_x $::env(MACRO_HALO_UM) \
        -halo_width_y $::env(MACRO_HALO_UM)
    set taps [insts_of $block $::env(TAP_CELL)]
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# A soft blockage over the south end of each channel and the rows just below
# it keeps logic out of the way of the buses entering the band. Buffers from
# repair may still use it.
set channels {}
foreach pair $pairs {
    lassign $pair first second
    set west [[macro_of $block $first] getBBox]
    set east [[macro_of $block $second] getBBox]
    set row_bottom [$west yMin]
    set mouth [odb::dbBlockage_create $block \
        [$west xMax] [expr {$row_bottom - [dbu $::env(MOUTH_REACH_UM)]}] \
        [$east xMin] [expr {$row_bottom + [dbu $::env(MOUTH_DEPTH_UM)]}]]
    $mouth setSoft
    lappend channels [um [expr {[$east xMin] - [$west xMax]}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set die       [$block getDieArea]
set tap_area  [area_of $taps]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used      [expr {$cell_area + $tap_area + $macro_area}]

set report [open $::env(RESULTS)/reports/2_floorplan.txt w]
puts $report [format "%-22s %10.3f x %.3f um" Die  [um [$die dx]] [um [$die dy]]]
puts $report [format "%-22s %10.3f x %.3f um" Core [um [$core dx]] [um [$core dy]]]
puts $report [format "%-22s %10.1f um2" "Standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" Taps $tap_area]
puts $report [format "%-22s %10.1f um2" Macros $macro_area]
puts $report [format "%-22s %10.2f %%" Utilization [expr {100.0 * $used / $core_area}]]
puts $report [format "%-22s %10s um" Channels [join [lmap width $channels {format %.3f $width}] " "]]
puts $report [format "%-22s %10d" "Scan flops" $flops]
puts $report [format "%-22s %10d" "Clock gates" $gates]
close $report

write_checkpoint 2_1_floorplan.odb
