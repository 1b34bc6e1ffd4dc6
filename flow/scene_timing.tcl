# ==============================================================================
# scene_timing.tcl                  Worst slack of one mode and corner
# ==============================================================================

suppress_message STA 1212

# The FF release of the SIMPLE RVT library has arcs on the XOR, XNOR and HA
# cells that the TT release lacks
suppress_message STA 1111

foreach name {SCENE_DB SCENE_SPEF SCENE_MODE SCENE_CORNER SS_LIBS FF_LIBS MACRO_LIB TIMING_LIB_DIR} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set mode   $::env(SCENE_MODE)
set corner $::env(SCENE_CORNER)

# ------------------------------------------------------------------------------
# Libraries, database, extraction and constraints
# ------------------------------------------------------------------------------

# The clock gates' arcs are read from copies without their when condition
# (Makefile), because OpenSTA passes no clock edge through a gate whose
# enable or test enable is held at 1, which leaves the gated registers
# untimed in the shift mode. Sign-off times them.
set libraries [dict create \
    tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
    ss $::env(SS_LIBS) \
    ff $::env(FF_LIBS)]
foreach file [dict get $libraries $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
        set file $::env(TIMING_LIB_DIR)/[file rootname [file tail $file]].lib
        if {![file exists $file]} {
            error "no copy of the sequential library: $file"
        }
    }
    read_liberty $file
}
read_liberty $::env(MACRO_LIB)
read_db $::env(SCENE_DB)

if {![file exists $::env(SCENE_SPEF)]} {
    error "no extraction: $::env(SCENE_SPEF)"
}
read_spef $::env(SCENE_SPEF)

# The port budgets are set against the clock arrival of the extracted tree,
# so the SDC comes after the extraction
set ::clock_tree_built 1
read_sdc constraints/lochsa_sus_$mode.sdc

utl::redirectStringBegin
report_parasitic_annotation
set text [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "unread parasitic annotation report:\n$text"
}
puts "UNANNOTATED $unannotated"

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "SCENE %s %s %.3f %.3f" $mode $corner $setup $hold]

# ------------------------------------------------------------------------------
# Cells on the paths under a bound
# ------------------------------------------------------------------------------

# Every instance on a path whose slack lies under the bound, and every load
# of the nets on such a path, whose input capacitance slows it, clock leaf
# nets included. Nets of more than 100 loads (clock trunks, reset, scan
# enable) are passed over. The bounds are in ps, for setup and for hold.
# SCENE_MARGINS sets the bounds above the scene's own worst slack instead.
if {[info exists ::env(SCENE_MARGINS)]} {
    lassign $::env(SCENE_MARGINS) setup_margin hold_margin
    set ::env(SCENE_BOUNDS) [list [expr {$setup + $setup_margin}] [expr {$hold + $hold_margin}]]
}
if {[info exists ::env(SCENE_BOUNDS)]} {
    lassign $::env(SCENE_BOUNDS) setup_bound hold_bound
    set found {}
    set paths 0
    foreach {delay bound} [list max $setup_bound min $hold_bound] {
        set ends [find_timing_paths -path_delay $delay -group_path_count 5000 \
            -endpoint_path_count 3 -slack_max [sta::time_sta_ui [expr {$bound * 1e-12}]]]
        incr paths [llength $ends]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                dict set found [$inst getName] 1
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
                        || [llength [$net getITerms]] > 100} {
                        continue
                    }
                    foreach load [$net getITerms] {
                        dict set found [[$load getInst] getName] 1
                    }
                }
            }
        }
    }
    puts [format "PATHS %d under %.3f ps of setup and %.3f ps of hold, %d cells" \
        $paths $setup_bound $hold_bound [dict size $found]]
    set file [open $::env(SCENE_CELLS) w]
    puts $file [join [dict keys $found] \n]
    close $file
}
puts "SCENE DONE"
