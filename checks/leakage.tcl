# ==============================================================================
# leakage.tcl                       Leakage by Vt at TT and SS
# ==============================================================================

suppress_message STA 1212

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lochsa_sus/3_3_place.odb"}]

foreach name {SS_LIBS MACRO_LIB} {
    if {![info exists ::env($name)]} {
        error "$name is not set, run through make"
    }
}

# Nominal temperature from the head of a Liberty file
proc liberty_temperature {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set head [read $channel 20000]
    close $channel
    if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature]} {
        error "$file gives no nom_temperature"
    }
    return $temperature
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The TT set is the SS set of the flow with the corner renamed, so both hold
# the same kit releases
set corners [dict create \
    tt [list 25  [string map {_SS_ _TT_} $::env(SS_LIBS)]] \
    ss [list 100 $::env(SS_LIBS)]]

foreach corner {tt ss} {
    lassign [dict get $corners $corner] temperature files
    foreach vt {LVT RVT SLVT} {
        if {[llength [lsearch -all $files *_${vt}_*]] != 5} {
            error "the $corner set does not hold the five $vt libraries"
        }
    }
    foreach file $files {
        if {[liberty_temperature $file] != $temperature} {
            error "$file is not at $temperature C"
        }
        read_liberty $file
    }
}
read_liberty $::env(MACRO_LIB)
set macro_temperature [liberty_temperature $::env(MACRO_LIB)]

read_db $db_file

foreach corner {tt ss} {
    define_scene $corner -mode default -liberty [concat [lindex [dict get $corners $corner] 1] $::env(MACRO_LIB)]
}

# ------------------------------------------------------------------------------
# Leakage by instance
# ------------------------------------------------------------------------------

set totals {}
set design {}
foreach corner {tt ss} {
    foreach group {SLVT LVT RVT Macros} {
        dict set totals $corner $group 0.0
    }
}
set unlinked 0
set unknown 0
set groups {}
foreach inst [get_cells *] {
    set name [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            incr unlinked
        }
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict lappend groups SLVT $inst }
        {_ASAP7_75t_L$}  { dict lappend groups LVT $inst }
        {_ASAP7_75t_R$}  { dict lappend groups RVT $inst }
        {^fakeram}       { dict lappend groups Macros $inst }
        default          { incr unknown }
    }
}

# Power is propagated once for each scene, so the corner loop stays outside
# the instance loop
foreach corner {tt ss} {
    set scene [sta::find_scene $corner]
    dict set design $corner [lindex [sta::design_power $scene] 2]
    dict for {group insts} $groups {
        set sum 0.0
        foreach inst $insts {
            set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 2]}]
        }
        dict set totals $corner $group $sum
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "$db_file"
puts [format "%-8s %14s %8s %14s %8s" Group "TT 25 C (uW)" Share "SS 100 C (uW)" Share]
set sums {}
foreach corner {tt ss} {
    dict set sums $corner [tcl::mathop::+ {*}[dict values [dict get $totals $corner]]]
}
foreach group {SLVT LVT RVT Macros} {
    set row [format "%-8s" $group]
    foreach corner {tt ss} {
        set value [dict get $totals $corner $group]
        append row [format " %14.3f %7.2f%%" [expr {$value * 1e6}] [expr {100.0 * $value / [dict get $sums $corner]}]]
    }
    puts $row
}
puts [format "%-8s %14.3f %8s %14.3f" Total [expr {[dict get $sums tt] * 1e6}] "" [expr {[dict get $sums ss] * 1e6}]]
puts "The macro Liberty is typical only ($macro_temperature C), so the macro rows are the same\
    at both corners and the SS total is an estimate."

# The groups must add up to the design total of the power report
set misses {}
if {$unlinked || $unknown} {
    lappend misses "$unlinked cells without Liberty, $unknown cells of no known Vt"
}
foreach corner {tt ss} {
    set sum [dict get $sums $corner]
    if {$sum <= 0.0 || abs($sum - [dict get $design $corner]) > 0.01 * $sum} {
        lappend misses [format "%s groups add to %.3f uW, design %.3f uW" $corner \
            [expr {$sum * 1e6}] [expr {[dict get $design $corner] * 1e6}]]
    }
}
if {[llength $misses]} {
    puts "LEAKAGE FAIL: [join $misses {, }]"
    exit 1
}
puts [format "LEAKAGE PASS: %.3f uW at TT, %.3f uW at SS, macros %.1f%% and %.1f%%" \
    [expr {[dict get $sums tt] * 1e6}] [expr {[dict get $sums ss] * 1e6}] \
    [expr {100.0 * [dict get $totals tt Macros] / [dict get $sums tt]}] \
    [expr {100.0 * [dict get $totals ss Macros] / [dict get $sums ss]}]]
