# ==============================================================================
# eco1_paths.tcl                    New paths of the ECO in one mode and corner
# ==============================================================================

suppress_message STA 1212
suppress_message STA 1111

set eco_dir $::env(ECO1_DIR)
set mode    $::env(SCENE_MODE)
set corner  $::env(SCENE_CORNER)

# Libraries as the scene timing of the recovery reads them, with the clock
# gates' copies (Makefile, TIMING_LIBS)
set libraries [dict create \
    tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
    ss $::env(SS_LIBS) \
    ff $::env(FF_LIBS)]
foreach file [dict get $libraries $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
        set file $::env(TIMING_LIB_DIR)/[file rootname [file tail $file]].lib
    }
    read_liberty $file
}
read_liberty $::env(MACRO_LIB)
read_db $eco_dir/8_eco1.odb
read_spef $eco_dir/8_eco1.spef
set ::clock_tree_built 1
read_sdc constraints/lochsa_sus_$mode.sdc

# ------------------------------------------------------------------------------
# Paths through the new cells
# ------------------------------------------------------------------------------

set file [open $eco_dir/eco1_cells.txt]
set cells {}
foreach line [split [string trim [read $file]] \n] {
    lappend cells [lindex $line 0]
}
close $file
set register [lindex $cells 0]

set pins {}
foreach name $cells {
    set cell [get_cells -quiet [list $name]]
    if {$cell eq ""} {
        error "new cell $name is not in the database"
    }
    lappend pins {*}[get_pins -of_objects $cell]
}

# Path ends are read at once, since a later search frees them. A path's
# pins run from its end back to the clock source, and it starts at the
# first register output from that side.
proc worst_end {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set pins_back [[$end path] pins]
            set start [get_full_name [lindex $pins_back end]]
            foreach pin [lreverse $pins_back] {
                if {[regexp {/QN?$} [get_full_name $pin]]} {
                    set start [get_full_name [$pin instance]]
                    break
                }
            }
            set worst [list $slack $start [get_full_name [$end pin]]]
        }
    }
    return $worst
}

foreach delay {max min} {
    set through [worst_end -path_delay $delay -through $pins]
    set into    [worst_end -path_delay $delay -to [get_pins [list $register/D $register/SI]]]
    set worst $through
    if {![llength $worst] || ([llength $into] && [lindex $into 0] < [lindex $worst 0])} {
        set worst $into
    }
    if {![llength $worst]} {
        error "no $delay path through the new cells in $mode at $corner"
    }
    puts [format "ECO PATH %s %s %s %.1f %s %s" $mode $corner $delay {*}$worst]
}

# Clock arrival at the new flop, as its setup check sees it
set arrival {}
foreach end [find_timing_paths -path_delay max -to [get_pins [list $register/D]] -group_path_count 1] {
    set arrival [expr {[$end target_clk_delay] * 1e12}]
}
if {$arrival eq ""} {
    error "no setup path into $register/D"
}
puts [format "ECO CLOCK %s %s %.1f" $mode $corner $arrival]
