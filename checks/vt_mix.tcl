# ==============================================================================
# vt_mix.tcl                        Threshold voltage mix of standard cells
# ==============================================================================

set db_file  [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lochsa_sus/3_3_place.odb"}]
set slvt_max [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 32}]
set rvt_min  [expr {[info exists ::env(RVT_MIN_PCT)] ? $::env(RVT_MIN_PCT) : 35}]

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Count by suffix
# ------------------------------------------------------------------------------

set count  [dict create SLVT 0 LVT 0 RVT 0]
set area   [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set others {}
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr left_out
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { set vt SLVT }
        {_ASAP7_75t_L$}  { set vt LVT }
        {_ASAP7_75t_R$}  { set vt RVT }
        default {
            dict incr others $name
            continue
        }
    }
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
    puts "VT MIX FAIL: no standard cells in $db_file"
    exit 1
}

# ------------------------------------------------------------------------------
# Table and limits
# ------------------------------------------------------------------------------

puts "$db_file, $left_out taps, fill and decap left out"
puts [format "%-6s %9s %8s %12s %8s" Vt Cells Share "Area (um2)" Share]
foreach vt {SLVT LVT RVT} {
    puts [format "%-6s %9d %7.2f%% %12.1f %7.2f%%" $vt [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] \
        [expr {100.0 * [dict get $area $vt] / $total_area}]]
}
puts [format "%-6s %9d %8s %12.1f" Total $cells "" $total_area]

set slvt_pct [expr {100.0 * [dict get $count SLVT] / $cells}]
set rvt_pct  [expr {100.0 * [dict get $count RVT] / $cells}]
set misses {}
if {[dict size $others]} {
    lappend misses "[dict size $others] masters of no known Vt ([join [lrange [dict keys $others] 0 4] {, }])"
}
if {$slvt_pct > $slvt_max} {
    lappend misses [format "SLVT %.2f%% over %s%%" $slvt_pct $slvt_max]
}
if {$rvt_pct < $rvt_min} {
    lappend misses [format "RVT %.2f%% under %s%%" $rvt_pct $rvt_min]
}

if {[llength $misses]} {
    puts "VT MIX FAIL: [join $misses {, }]"
    exit 1
}
puts [format "VT MIX PASS: SLVT %.2f%% (at most %s%%), RVT %.2f%% (at least %s%%) of %d cells" \
    $slvt_pct $slvt_max $rvt_pct $rvt_min $cells]
