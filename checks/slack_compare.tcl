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
# One database
# ------------------------------------------------------------------------------

# A measurement runs in a session of its own, because a session holds one
# database. It prints one SLACK line for each scene.
if {[info exists ::env(SLACK_DB)]} {
    set libraries [dict create \
        tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
        ss $::env(SS_LIBS) \
        ff $::env(FF_LIBS)]
    dict for {corner files} $libraries {
        foreach file $files {
            read_liberty $file
        }
    }
    read_liberty $::env(MACRO_LIB)
    read_db $::env(SLACK_DB)

    # Clocks are propagated once the clk port drives a tree
    set ::clock_tree_built 0
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set ::clock_tree_built 1
        }
    }

    foreach mode $modes {
        read_sdc -mode $mode constraints/lochsa_sus_$mode.sdc
    }

    set root [file rootname $::env(SLACK_DB)]
    set parasitics estimated
    foreach corner $corners {
        set spef ""
        foreach candidate [list ${root}_$corner.spef $root.spef] {
            if {$spef eq "" && [file exists $candidate]} {
                set spef $candidate
            }
        }
        dict set spefs $corner $spef
    }
    foreach corner $corners {
        if {[dict get $spefs $corner] ne ""} {
            read_spef -name $corner [dict get $spefs $corner]
        }
        foreach mode $modes {
            set options [list -mode $mode -liberty [concat [dict get $libraries $corner] $::env(MACRO_LIB)]]
            if {[dict get $spefs $corner] ne ""} {
                lappend options -spef $corner
            }
            define_scene ${mode}_$corner {*}$options
        }
    }

    set read [llength [lsearch -all -not [dict values $spefs] ""]]
    if {$read == 0} {
        source $::env(RC_TCL)
        estimate_parasitics -placement
    } elseif {$read != [llength $corners]} {
        error "SPEF for only some corners: $spefs"
    } else {
        set parasitics "SPEF [lsort -unique [dict values $spefs]]"
    }

    puts "PARASITICS $parasitics"
    puts "CLOCKS [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
    foreach mode $modes {
        foreach corner $corners {
            set scene [sta::find_scene ${mode}_$corner]
            puts [format "SLACK %s %s %.3f %.3f" $mode $corner \
                [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        }
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Both databases
# ------------------------------------------------------------------------------

set closed    [expr {[info exists ::env(CLOSED)] ? $::env(CLOSED) : "build/lochsa_sus/6_final.odb"}]
set recovered [expr {[info exists ::env(RECOVERED)] ? $::env(RECOVERED) : "build/lochsa_sus/7_recovered.odb"}]
set tolerance [expr {[info exists ::env(SLACK_TOLERANCE_PS)] ? $::env(SLACK_TOLERANCE_PS) : 0.0}]
set threads   [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set log_dir   [expr {[info exists ::env(SLACK_DIR)] ? $::env(SLACK_DIR) : "build/slack_compare"}]
file mkdir $log_dir

foreach file [list $closed $recovered] {
    if {![file exists $file]} {
        puts "SLACK COMPARE FAIL: $file does not exist"
        exit 1
    }
}

# Both sessions run at once, on half the threads each
set half [expr {max(1, $threads / 2)}]
set script [file normalize [info script]]
foreach role {closed recovered} file [list $closed $recovered] {
    set ::env(SLACK_DB) $file
    set pipe($role) [open "|openroad -no_init -no_splash -exit -threads $half $script 2>@1" r]
}
unset ::env(SLACK_DB)

foreach role {closed recovered} {
    set text [read $pipe($role)]
    set failed [catch {close $pipe($role)}]
    set log $log_dir/$role.log
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    set slack($role) {}
    foreach line [split $text \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+) (\S+)$} $line -> mode corner setup hold]} {
            dict set slack($role) $mode,$corner [list $setup $hold]
        }
        regexp {^PARASITICS (.*)$} $line -> parasitics($role)
        regexp {^CLOCKS (.*)$} $line -> clocks($role)
    }
    if {$failed || [dict size $slack($role)] != [llength $modes] * [llength $corners]} {
        puts [join [lrange [split [string trim $text] \n] end-10 end] \n]
        puts "SLACK COMPARE FAIL: no slack of every scene for the $role database (see $log)"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# SPEF on one side and estimates on the other would compare extraction
# against estimation, not the two databases
if {[string match SPEF* $parasitics(closed)] != [string match SPEF* $parasitics(recovered)]} {
    puts "SLACK COMPARE FAIL: parasitics differ ($parasitics(closed) against $parasitics(recovered))"
    exit 1
}

puts "Closed    $closed, $parasitics(closed), $clocks(closed) clocks"
puts "Recovered $recovered, $parasitics(recovered), $clocks(recovered) clocks"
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
