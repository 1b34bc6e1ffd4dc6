# ==============================================================================
# views_reference.tcl               Reference pin of the hand-off constraints
# ==============================================================================

# The hand-off SDC gives every port delay as a number against one register
# clock pin, where sign-off's constraints count the port budgets from the
# mean clock arrival at the registers of the corner being timed. This check
# requires the hand-off pin's clock arrival to lie within the tolerance of
# that mean, for the mode of VIEW_MODE at the corner of VIEW_CORNER, in a
# session with that mode and corner alone, so that a top reading the
# hand-off SDC times the ports as sign-off did.

suppress_message STA 1212

source flow/views_common.tcl
set tolerance 2.0

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$corner ni $corners || $mode ni {func shift}} {
    puts "VIEWS REFERENCE FAIL: unknown corner '$corner' or mode '$mode'"
    exit 1
}

proc read_text {name} {
    if {![file readable $name]} {
        error "$name is missing"
    }
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

try {
    # --------------------------------------------------------------------------
    # Reference pin of the mode's hand-off SDC
    # --------------------------------------------------------------------------

    # Every port delay must name the reference pin, and all of them the same
    set name $views/$design\_$mode.sdc
    set lines [regexp -all -inline -line {^set_(?:input|output)_delay .*$} [read_text $name]]
    if {[llength $lines] == 0} {
        error "$name has no port delay"
    }
    set pins {}
    foreach line $lines {
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            error "$name: a port delay without a reference pin: $line"
        }
        dict set pins $pin 1
    }
    if {[dict size $pins] != 1} {
        error "$name names [dict size $pins] reference pins: [dict keys $pins]"
    }
    set reference [lindex [dict keys $pins] 0]
    puts "$name: [llength $lines] port delays against $reference"

    # --------------------------------------------------------------------------
    # Database at the corner, with sign-off's constraints of the mode
    # --------------------------------------------------------------------------

    # The clock gates' arcs come from the run-time copies that sign-off's
    # reading matches (Makefile, timing-libs)
    foreach file [view_libraries $corner copies] {
        read_liberty $file
    }
    read_db $database
    read_spef $spef

    set block [ord::get_db_block]
    set ::clock_tree_built 0
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set ::clock_tree_built 1
        }
    }
    if {!$::clock_tree_built} {
        error "$database has no clock tree"
    }
    read_sdc constraints/$design\_$mode.sdc
    if {[info commands mean_clock_arrival] eq ""} {
        error "constraints/$design\_$mode.sdc did not source the clock arrival procedures"
    }

    # The mean as the port budgets count it: at each register clock pin,
    # midway between the early and the late arrival with the SDC's derates
    set mean [mean_clock_arrival clk]
    if {![string is double -strict $mean] || $mean <= 0} {
        error "no mean clock arrival ($mean)"
    }

    # The reference pin's arrival taken the same way
    sta::worst_slack_cmd max
    set worst 0.0
    puts [format "%-6s %-52s %9s %9s %9s %9s %9s" Mode "Reference pin" "Early" "Late" "Midway" "Mean" "Diff"]
    foreach pin [list $reference] {
        set objects [get_pins -quiet $pin]
        if {[llength $objects] != 1} {
            error "reference pin $pin is not in $database"
        }
        set vertex [lindex [[lindex $objects 0] vertices] 0]
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                error "no clock arrives at $pin"
            }
            set arrival($side) [sta::time_sta_ui [$path arrival]]
            if {![string is double -strict $arrival($side)] || $arrival($side) > 1e6} {
                error "no clock arrives at $pin"
            }
        }
        set midway [expr {($arrival(min) + $arrival(max)) / 2.0}]
        set difference [expr {$midway - $mean}]
        set worst [expr {max($worst, abs($difference))}]
        puts [format "%-6s %-52s %9.3f %9.3f %9.3f %9.3f %9.3f" $mode $pin $arrival(min) $arrival(max) $midway $mean $difference]
    }
    if {$worst > $tolerance} {
        error [format "the %s reference pin lies %.3f ps from the mean clock arrival at %s, more than %.1f ps" \
            $mode $worst [string toupper $corner] $tolerance]
    }
} on error {message} {
    puts "VIEWS REFERENCE FAIL: $message"
    exit 1
}

puts [format "VIEWS REFERENCE PASS: the %s reference pin lies within %.3f ps of the mean clock arrival at %s" \
    $mode $worst [string toupper $corner]]
