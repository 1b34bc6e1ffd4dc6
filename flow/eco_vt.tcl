# ==============================================================================
# eco_vt.tcl                        Threshold voltage ECO on the routed block
# ==============================================================================

# The last few setup and hold misses of the routed block are fixed by Vt
# swaps alone: a swap keeps a cell's footprint, pins and wires, so nothing is
# placed or routed again and the ECO's extraction still holds. Setup misses
# at SS take the next lower Vt on the cells of their worst path, hold misses
# the next higher Vt on one cell of the path at a time. A swap stays only
# where it improves the worst slack it is for and leaves the other worst
# slack at the corners no worse than its floor. Clock cells keep their Vt.
# Run r10's ECO ended at -3.3 ps of setup at SS on two endpoints and -6.1 ps
# of hold at FF on one, whose data path was a flop and an RVT hold buffer.

source flow/corners.tcl

set ::clock_tree_built 1
read_stage 5_3_eco.odb
read_spef -corner ss $::env(RESULTS)/5_3_eco.spef
read_spef -corner ff $::env(RESULTS)/5_3_eco.spef

set db     [ord::get_db]
set block  [ord::get_db_block]
set setup_margin $::env(VT_ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(VT_ECO_HOLD_MARGIN_PS)
set passes       $::env(VT_ECO_PASSES)

report_stage 5_4_eco_vt_before

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc wns {corner delay} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12}]
}

# Worst setup at SS and worst hold over both corners, in ps
proc setup_wns {} { return [wns ss max] }
proc hold_wns {} { return [expr {min([wns ss min], [wns ff min])}] }

# The next Vt of a master in one direction, on the same footprint and pins
proc next_vt {master direction} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
        return NULL
    }
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + ($direction eq "higher" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    set next [$::db findMaster ${stem}[lindex $order $index]]
    if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        if {[$next findMTerm [$mterm getName]] eq "NULL"} {
            return NULL
        }
    }
    return $next
}

# Clock gates and cells that drive a clock net keep their Vt
proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            ([[$iterm getNet] getSigType] eq "CLOCK" || [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]])} {
            return 1
        }
    }
    return 0
}

# Data cells of the worst path of a corner, launching register included,
# from the endpoint back
proc path_cells {corner delay} {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $delay] 0]
    set cells {}
    foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [clock_cell $inst] || [lsearch -exact $cells $inst] >= 0} {
            continue
        }
        lappend cells $inst
    }
    return [lreverse $cells]
}

set swaps {}
proc swap {inst master} {
    lappend ::swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
    $inst swapMaster $master
}
proc undo {inst master} {
    set ::swaps [lrange $::swaps 0 end-1]
    $inst swapMaster $master
}

puts [format "before: setup %.1f ps at SS, hold %.1f ps" [setup_wns] [hold_wns]]

# ------------------------------------------------------------------------------
# Setup: lower Vt along the worst path
# ------------------------------------------------------------------------------

for {set pass 1} {$pass <= $passes && [setup_wns] < $setup_margin} {incr pass} {
    set setup [setup_wns]
    set hold  [hold_wns]
    set floor [expr {min($hold, $hold_margin)}]
    set done {}
    foreach inst [path_cells ss max] {
        set next [next_vt [$inst getMaster] lower]
        if {$next ne "NULL"} {
            lappend done $inst [$inst getMaster]
            swap $inst $next
        }
    }
    if {![llength $done]} {
        puts "setup pass $pass: no cell of the worst path has a lower Vt"
        break
    }
    if {[setup_wns] <= $setup || [hold_wns] < $floor} {
        foreach {inst master} [lreverse $done] {
            undo $master $inst
        }
        puts [format "setup pass %d: %d swaps undone (setup %.1f, hold %.1f ps)" $pass [expr {[llength $done] / 2}] [setup_wns] [hold_wns]]
        break
    }
    puts [format "setup pass %d: %d cells to a lower Vt, setup %.1f ps at SS, hold %.1f ps" \
        $pass [expr {[llength $done] / 2}] [setup_wns] [hold_wns]]
}

# ------------------------------------------------------------------------------
# Hold: higher Vt on one cell of the worst path at a time
# ------------------------------------------------------------------------------

for {set pass 1} {$pass <= $passes && [hold_wns] < $hold_margin} {incr pass} {
    set corner [expr {[wns ff min] <= [wns ss min] ? "ff" : "ss"}]
    set hold   [hold_wns]
    set floor  [expr {min([setup_wns], $setup_margin)}]
    set kept   0
    foreach inst [path_cells $corner min] {
        set master [$inst getMaster]
        set next [next_vt $master higher]
        if {$next eq "NULL"} {
            continue
        }
        swap $inst $next
        if {[hold_wns] > $hold && [setup_wns] >= $floor} {
            set kept 1
            puts [format "hold pass %d: %s to %s, hold %.1f ps, setup %.1f ps at SS" \
                $pass [$inst getName] [$next getName] [hold_wns] [setup_wns]]
            break
        }
        undo $inst $master
    }
    if {!$kept} {
        puts [format "hold pass %d: no swap on the worst path at %s improves hold (%.1f ps)" $pass $corner $hold]
        break
    }
}

puts [format "after: setup %.1f ps at SS, hold %.1f ps, %d swaps" [setup_wns] [hold_wns] [llength $swaps]]
foreach item $swaps {
    puts [format "  %-60s %-24s -> %s" {*}$item]
}

report_stage 5_4_eco_vt
write_checkpoint 5_4_eco_vt.odb
