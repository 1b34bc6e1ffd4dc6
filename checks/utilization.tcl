# ==============================================================================
# utilization.tcl                   Starting utilization and cell area by Vt
# ==============================================================================

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

proc um2 {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / pow([$block getDefUnits], 2)}]

set area  [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0]
set by_vt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
        if {![dict exists $by_vt $vt]} {
            dict set by_vt $vt {0 0.0}
        }
        lassign [dict get $by_vt $vt] vt_count vt_area
        dict set by_vt $vt [list [incr vt_count] [expr {$vt_area + [um2 $master]}]]
    }
    dict set area $kind [expr {[dict get $area $kind] + [um2 $master]}]
    dict incr count $kind
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]

puts [format "%-16s %10s %12s" "" Instances "Area (um2)"]
foreach kind {cells taps macros} {
    puts [format "%-16s %10d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
foreach vt {L R SL} {
    if {[dict exists $by_vt $vt]} {
        puts [format "%-16s %10d %12.1f" "cells ${vt}VT" {*}[dict get $by_vt $vt]]
    }
}
puts [format "%-16s %10s %12.1f" core "" $core_area]
puts [format "Starting utilization %.2f%%" [expr {100.0 * $used / $core_area}]]
