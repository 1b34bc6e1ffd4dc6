# ==============================================================================
# insertion_delay.tcl               Clock insertion delay by corner
# ==============================================================================

source flow/load.tcl

set database $::env(CLOCK_DB)
set limit    $::env(INSERTION_LIMIT_PS)
set corner   [expr {[info exists ::env(INSERTION_CORNER)] ? $::env(INSERTION_CORNER) : "ss"}]

# The limit holds at SS. TT and FF are reported for the top's balancing,
# without a limit.
switch $corner {
    ss      { set libraries $::env(SS_LIBS) }
    tt      { set libraries [string map {_SS_ _TT_} $::env(SS_LIBS)] }
    ff      { set libraries $::env(FF_LIBS) }
    default { error "unknown corner $corner" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
if {$corner ne "ss"} {
    set limit 1e9
}
read_db $database
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Extracted values reach the timer only through a SPEF, read back here
if {$routed} {
    set spef $::env(RESULTS)/insertion_delay_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# A clock driver left without parasitics would read as an ideal wire
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [utl::redirectStringEnd] "\n"] {
    dict set unannotated [string trim $line] 1
}

# ------------------------------------------------------------------------------
# Sink kinds
# ------------------------------------------------------------------------------

# A sink is gated when a clock gate lies between it and clk. One whose pin is
# on the port net itself has no tree above it.
proc source_of {net} {
    global sources
    if {[info exists sources($net)]} {
        return $sources($net)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set result port
    } else {
        set inst  [$driver getInst]
        set input [$inst findITerm A]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set result gated
        } elseif {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set result unknown
        } else {
            set result [source_of [$input getNet]]
            if {$result eq "port"} {
                set result free
            }
        }
    }
    set sources($net) $result
    return $result
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin  [$inst findITerm clk]
        set kind macro
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set pin  [$inst findITerm CLK]
        set kind flop
    } else {
        continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
    }
    set origin [source_of $net]
    switch $origin {
        port    { error "[$inst getName] hangs on the clock port: $database has no clock tree" }
        unknown { error "[$inst getName] has a clock source that can't be traced" }
        gated   { if {$kind eq "flop"} { set kind "gated flop" } }
    }
    lappend sinks [list $kind "[$inst getName]/[[$pin getMTerm] getName]"]
}

foreach net [array names sources] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set pin [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {[dict exists $unannotated $pin]} {
            error "clock net [$net getName] has no parasitics"
        }
    }
}

# ------------------------------------------------------------------------------
# Arrival of the rising edge
# ------------------------------------------------------------------------------

# The budget is summed from the kit's Liberty at SS, so the limit holds
# against the nominal arrival. The late arrival with the SDC's derates is
# reported beside it.
proc arrivals {sinks} {
    sta::worst_slack_cmd max
    set rows {}
    foreach sink $sinks {
        lassign $sink kind name
        set vertex [lindex [[get_pins $name] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL" || $path eq ""} {
            error "no clock arrives at $name"
        }
        set delay [sta::time_sta_ui [$path arrival]]
        if {![string is double -strict $delay] || $delay > 1e6} {
            error "no clock arrives at $name"
        }
        dict lappend rows $kind [list $delay $name]
    }
    return $rows
}

set derated [arrivals $sinks]

# The mean that the port budgets count from, as the SDC's clock arrival
# procedures give it: at each register clock pin (clock gates and macros
# left out), midway between the early and the late latency, both with the
# SDC's derates
if {[info commands mean_clock_arrival] eq ""} {
    error "the constraints did not source the clock arrival procedures"
}
set budget_mean [mean_clock_arrival clk]
if {![string is double -strict $budget_mean] || $budget_mean <= 0} {
    error "no mean clock arrival for the port budgets ($budget_mean)"
}
unset_timing_derate
set nominal [arrivals $sinks]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $::env(RESULTS) reports \
    "insertion_delay_[file rootname [file tail $database]]_$corner.txt"]
set lines {}
lappend lines "Database    $database"
lappend lines "Parasitics  $parasitics"
lappend lines "Corner      [string toupper $corner], nominal arrival[expr {$corner eq "ss" ? ", limit $limit ps" : ""}]"
lappend lines ""
lappend lines [format "%-12s %7s %9s %9s %9s %9s  %s" \
    Kind Pins "Min ps" "Mean ps" "Max ps" "OCV ps" "Latest pin"]
set failures {}
foreach kind {flop "gated flop" macro} {
    if {![dict exists $nominal $kind]} {
        error "no $kind clock pins in $database"
    }
    set sorted [lsort -real -index 0 [dict get $nominal $kind]]
    set late   [lsort -real -index 0 [dict get $derated $kind]]
    set total 0.0
    foreach row $sorted {
        lassign $row delay name
        set total [expr {$total + $delay}]
        if {$delay > $limit} {
            lappend failures [list $delay $kind $name]
        }
    }
    lappend lines [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f  %s" $kind [llength $sorted] \
        [lindex $sorted 0 0] [expr {$total / [llength $sorted]}] \
        [lindex $sorted end 0] [lindex $late end 0] [lindex $sorted end 1]]
}
set registers [concat [dict get $nominal flop] [dict get $nominal "gated flop"]]
set total 0.0
foreach row $registers {
    set total [expr {$total + [lindex $row 0]}]
}
lappend lines ""
lappend lines [format "Register mean, latest nominal arrival:              %9.1f ps over %d pins" \
    [expr {$total / [llength $registers]}] [llength $registers]]
lappend lines [format "Register mean as the port budgets count it:         %9.1f ps (midway between early and late, derated)" \
    $budget_mean]
if {[llength $failures]} {
    lappend lines ""
    lappend lines "Over the limit: [llength $failures]"
    foreach failure [lrange [lsort -decreasing -real -index 0 $failures] 0 19] {
        lassign $failure delay kind name
        lappend lines [format "%-12s %9.1f  %s" $kind $delay $name]
    }
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

if {[llength $failures]} {
    error "[llength $failures] clock pins exceed $limit ps of insertion delay"
}
puts [expr {$corner eq "ss" ? "insertion delay within $limit ps" : "insertion delay at [string toupper $corner] reported"}]
