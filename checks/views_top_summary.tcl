# ==============================================================================
# views_top_summary.tcl             Verdict of the trial top over the corners
# ==============================================================================

source flow/views_common.tcl

set top_dir [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "build/views_top"}]

proc read_lines {name} {
    if {![file readable $name] || [file size $name] == 0} {
        error "$name is missing or empty"
    }
    set file [open $name]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

set failures {}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set route {}
if {[catch {
    foreach line [read_lines $top_dir/route.txt] {
        dict set route {*}$line
    }
    foreach key {abstract pins reached entering violations antennas} {
        if {![dict exists $route $key]} {
            error "$top_dir/route.txt has no $key"
        }
    }
} message]} {
    lappend failures $message
} else {
    if {[dict get $route reached] != [dict get $route pins] || [dict get $route pins] == 0} {
        lappend failures "[dict get $route reached] of [dict get $route pins] block pins reached by a route"
    }
    if {[dict get $route entering] != 0} {
        lappend failures "[dict get $route entering] block pins routed through the block's obstructions"
    }
    if {[dict get $route violations] != 0} {
        lappend failures "[dict get $route violations] detailed route violations"
    }
}

# ------------------------------------------------------------------------------
# Timing, corner by corner
# ------------------------------------------------------------------------------

set rows {}
set untimed {}
set edges {}
set worst_setup {}
set worst_hold {}
foreach corner $corners {
    set name $top_dir/timing_$corner.txt
    if {[catch {read_lines $name} lines]} {
        lappend failures "[string toupper $corner]: $lines"
        continue
    }
    if {[lindex $lines end] ne "pass"} {
        set last [lindex $lines end]
        lappend failures "[string toupper $corner]: [expr {[lindex $last 0] eq "fail" ? [lindex $last 1] : "no verdict in $name"}]"
    }
    foreach line [lrange $lines 0 end-1] {
        switch [lindex $line 0] {
            group {
                lassign $line - group pins timed setup hold
                if {[dict exists $rows $group pins] && [dict get $rows $group pins] ne "$pins $timed"} {
                    lappend failures "[string toupper $corner]: $group has $timed of $pins pins timed, unlike another corner"
                }
                dict set rows $group pins "$pins $timed"
                dict set rows $group $corner [list $setup $hold]
                if {$setup ne "-" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
                    set worst_setup [list $setup $corner]
                }
                if {$hold ne "-" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
                    set worst_hold [list $hold $corner]
                }
            }
            untimed {
                dict set untimed [lindex $line 1] [lindex $line 2]
            }
            edge {
                dict set edges $corner [lrange $line 1 end]
            }
            fail {}
            default {
                lappend failures "[string toupper $corner]: unparsed line in $name: $line"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set header [format "%-16s %5s %5s" "Port group" Pins Timed]
foreach corner $corners {
    append header [format " %9s %9s" "[string toupper $corner] setup" "[string toupper $corner] hold"]
}
puts "Worst slack of the port paths through the block's pins, ps"
puts $header
set timed_total 0
dict for {group entry} $rows {
    lassign [dict get $entry pins] pins timed
    incr timed_total $timed
    set row [format "%-16s %5d %5d" $group $pins $timed]
    foreach corner $corners {
        if {![dict exists $entry $corner]} {
            append row [format " %9s %9s" ? ?]
            continue
        }
        foreach slack [dict get $entry $corner] {
            if {$slack eq "-"} {
                append row [format " %9s" -]
            } else {
                append row [format " %9.1f" $slack]
            }
        }
    }
    puts $row
}
if {[dict size $untimed]} {
    puts "Untimed, no arc in the model: [join [lmap {pin reason} $untimed {format "%s (%s)" $pin $reason}] {, }]"
}
if {[dict size $edges]} {
    puts "Slowest edge at a block input: [join [lmap {corner entry} $edges {
        lassign $entry pin slew limit
        format "%s %.1f ps at %s (limit %.1f ps)" [string toupper $corner] $slew $pin $limit
    }] {, }]"
}

# ------------------------------------------------------------------------------
# Flat timing against the model
# ------------------------------------------------------------------------------

set flat_runs [expr {[info exists ::env(VIEWS_TOP_FLAT)] ? $::env(VIEWS_TOP_FLAT) : "ss:setup ff:hold"}]
set flat_rows   {}
set fault_count 0
set tolerance   ?
foreach run $flat_runs {
    lassign [split $run :] corner check
    set name $top_dir/flat_$corner.txt
    set label "[string toupper $corner] $check"
    if {[catch {read_lines $name} lines]} {
        lappend failures "$label flat: $lines"
        continue
    }
    if {[lindex $lines end] ne "pass"} {
        set last [lindex $lines end]
        lappend failures "$label flat: [expr {[lindex $last 0] eq "fail" ? [lindex $last 1] : "no verdict in $name"}]"
    }
    foreach line [lrange $lines 0 end-1] {
        switch [lindex $line 0] {
            check {
                lassign $line - held tolerance
                if {$held ne $check} {
                    lappend failures "$name holds $held, not $check"
                }
            }
            group {
                lassign $line - group pins timed model flat excess
                dict set flat_rows $group pins $pins
                dict set flat_rows $group $run [list $model $flat]
            }
            fault {
                incr fault_count
            }
            untimed - fail {}
            default {
                lappend failures "$label flat: unparsed line in $name: $line"
            }
        }
    }
}

set header [format "%-16s %5s" "Port group" Pins]
foreach run $flat_runs {
    lassign [split $run :] corner check
    set label "[string toupper $corner] $check"
    append header [format " %14s %14s" "$label model" "$label flat"]
}
puts "\nWorst slack of the port paths through the model and flat, ps"
puts $header
dict for {group entry} $flat_rows {
    set row [format "%-16s %5d" $group [dict get $entry pins]]
    foreach run $flat_runs {
        if {![dict exists $entry $run]} {
            append row [format " %14s %14s" ? ?]
            continue
        }
        foreach slack [dict get $entry $run] {
            if {$slack eq "-"} {
                append row [format " %14s" -]
            } else {
                append row [format " %14.1f" $slack]
            }
        }
    }
    puts $row
}
if {$fault_count} {
    puts "$fault_count port paths more than $tolerance ps better through the model than flat ($top_dir/flat_*_faults.txt)"
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

set commit [expr {[catch {exec git describe --always --dirty} text] ? "unknown" : $text}]
if {[catch {lindex [exec sha256sum $database] 0} digest]} {
    lappend failures "no digest of $database: $digest"
    set digest unknown
}
puts "\nBuild: commit $commit, $database sha256 [string range $digest 0 15]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    puts "VIEWS TOP FAIL: [join $failures {; }]"
    exit 1
}
puts [format "VIEWS TOP PASS: %s, %d block pins routed, none through an obstruction, 0 violations; %d port paths met at %s (worst setup %.1f ps at %s, worst hold %.1f ps at %s); %d pins without an arc untimed; flat %s within the tolerance of the model" \
    [dict get $route abstract] [dict get $route pins] $timed_total [join [lmap corner $corners {string toupper $corner}] {, }] \
    [lindex $worst_setup 0] [string toupper [lindex $worst_setup 1]] \
    [lindex $worst_hold 0] [string toupper [lindex $worst_hold 1]] [dict size $untimed] \
    [join [lmap run $flat_runs {string toupper [string map {: " "} $run]}] { and }]]
