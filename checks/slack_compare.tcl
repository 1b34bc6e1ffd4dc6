# ==============================================================================
# slack_compare.tcl                 Worst slack of a recovered database
# ==============================================================================

suppress_message STA 1212

# The FF release of the SIMPLE RVT library has arcs on the XOR, XNOR and HA
# cells that the TT release lacks. Every scene reports them once.
suppress_message STA 1111

set modes   {func shift}
set corners {tt ss ff}

foreach name {SS_LIBS FF_LIBS MACRO_LIB RC_TCL} {
    if {![info exists ::env($name)]} {
        error "$name is not set, run through make"
    }
}

# ------------------------------------------------------------------------------
# One database, one mode and one corner
# ------------------------------------------------------------------------------

# A measurement runs in a session of its own for each database, mode and
# corner, as sign-off times them: the corner's Liberty, the database, its
# routed extraction and then the mode's SDC, so that the port budgets are
# set against the clock arrival of the extracted tree. One session with six
# scenes read the SDC before the extraction, and its closed-database figures
# disagreed with sign-off's by 55 ps of setup and 153 ps of hold (run r09).
# It prints one SLACK line.
if {[info exists ::env(SLACK_DB)]} {
    set mode   $::env(SLACK_MODE)
    set corner $::env(SLACK_CORNER)
    set libraries [dict create \
        tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
        ss $::env(SS_LIBS) \
        ff $::env(FF_LIBS)]
    foreach file [dict get $libraries $corner] {
        read_liberty $file
    }
    read_liberty $::env(MACRO_LIB)
    read_db $::env(SLACK_DB)

    set spef [file rootname $::env(SLACK_DB)].spef
    if {![file exists $spef]} {
        error "no extraction of $::env(SLACK_DB): $spef"
    }
    read_spef $spef

    # Clocks are propagated once the clk port drives a tree
    set ::clock_tree_built 0
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set ::clock_tree_built 1
        }
    }
    read_sdc constraints/lochsa_sus_$mode.sdc

    utl::redirectStringBegin
    report_parasitic_annotation
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "unread parasitic annotation report:\n$text"
    }

    puts "PARASITICS $spef, $unannotated drivers unannotated"
    puts "CLOCKS [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
    puts [format "SLACK %s %s %.3f %.3f" $mode $corner \
        [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
    report_checks -path_delay max -digits 1 -format end -group_path_count 3
    report_checks -path_delay min -digits 1 -format end -group_path_count 3
    exit 0
}

# ------------------------------------------------------------------------------
# Both databases
# ------------------------------------------------------------------------------

set closed    [expr {[info exists ::env(CLOSED)] ? $::env(CLOSED) : "build/lochsa_sus/6_final.odb"}]
set recovered [expr {[info exists ::env(RECOVERED)] ? $::env(RECOVERED) : "build/lochsa_sus/7_recovered.odb"}]
set tolerance [expr {[info exists ::env(SLACK_TOLERANCE_PS)] ? $::env(SLACK_TOLERANCE_PS) : 0.0}]
set threads   [expr {[info exists ::env(THREADS)] ? max(1, min($::env(THREADS), 6)) : 4}]
set log_dir   [expr {[info exists ::env(SLACK_DIR)] ? $::env(SLACK_DIR) : "build/slack_compare"}]
file mkdir $log_dir

foreach file [list $closed $recovered] {
    if {![file exists $file]} {
        puts "SLACK COMPARE FAIL: $file does not exist"
        exit 1
    }
}

# Twelve sessions, one for each database, mode and corner, as many at once
# as there are threads
set jobs {}
foreach role {closed recovered} file [list $closed $recovered] {
    foreach mode $modes {
        foreach corner $corners {
            lappend jobs [list $role $file $mode $corner]
        }
    }
}
set script [file normalize [info script]]
foreach role {closed recovered} {
    set slack($role) {}
    set parasitics($role) {}
    set clocks($role) {}
}
for {set start 0} {$start < [llength $jobs]} {incr start $threads} {
    set running {}
    foreach job [lrange $jobs $start [expr {$start + $threads - 1}]] {
        lassign $job role file mode corner
        set ::env(SLACK_DB) $file
        set ::env(SLACK_MODE) $mode
        set ::env(SLACK_CORNER) $corner
        lappend running [list $job [open "|openroad -no_init -no_splash -exit -threads 1 $script 2>@1" r]]
    }
    unset ::env(SLACK_DB) ::env(SLACK_MODE) ::env(SLACK_CORNER)
    foreach item $running {
        lassign $item job pipe
        lassign $job role file mode corner
        set text [read $pipe]
        set failed [catch {close $pipe}]
        set log $log_dir/${role}_${mode}_$corner.log
        set channel [open $log w]
        puts -nonewline $channel $text
        close $channel
        set found 0
        foreach line [split $text \n] {
            if {[regexp {^SLACK (\S+) (\S+) (\S+) (\S+)$} $line -> m c setup hold]
                && $m eq $mode && $c eq $corner} {
                dict set slack($role) $mode,$corner [list $setup $hold]
                set found 1
            }
            if {[regexp {^PARASITICS (.*)$} $line -> text_parasitics]} {
                lappend parasitics($role) "$mode $corner: $text_parasitics"
            }
            regexp {^CLOCKS (.*)$} $line -> clocks($role)
        }
        if {$failed || !$found} {
            puts [join [lrange [split [string trim $text] \n] end-10 end] \n]
            puts "SLACK COMPARE FAIL: no slack of $mode at $corner for the $role database (see $log)"
            exit 1
        }
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

puts "Closed    $closed, $clocks(closed) clocks"
puts "Recovered $recovered, $clocks(recovered) clocks"
foreach role {closed recovered} {
    foreach line $parasitics($role) {
        puts "  $role $line"
    }
}
puts [format "%-6s %-6s %12s %12s %12s %12s  %s" Mode Corner "Setup (ps)" Recovered "Hold (ps)" Recovered Result]
set losses 0
foreach mode $modes {
    foreach corner $corners {
        lassign [dict get $slack(closed) $mode,$corner] setup_closed hold_closed
        lassign [dict get $slack(recovered) $mode,$corner] setup_recovered hold_recovered
        set result pass
        if {$setup_recovered < $setup_closed - $tolerance || $hold_recovered < $hold_closed - $tolerance} {
            set result LOSS
            incr losses
        }
        puts [format "%-6s %-6s %12.3f %12.3f %12.3f %12.3f  %s" $mode $corner \
            $setup_closed $setup_recovered $hold_closed $hold_recovered $result]
    }
}

if {$losses} {
    puts "SLACK COMPARE FAIL: $losses of [expr {[llength $modes] * [llength $corners]}] scenes lose worst slack"
    exit 1
}
puts "SLACK COMPARE PASS: no scene loses worst setup or hold slack"
