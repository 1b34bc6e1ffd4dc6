# ==============================================================================
# views_top_common.tcl              Shared settings of the trial top's timing
# ==============================================================================

set top_dir [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "build/views_top"}]
set top     views_top

# Block pins that the func model leaves without an arc
set untimed_reasons {
    scan_enable       "held at 0 in the func mode"
    m_axis_tdata[62]  "tied low"
    m_axis_tdata[63]  "tied low"
}

set group_order {
    {s_axis inputs} s_axis_tready {m_axis outputs} m_axis_tready rst_n scan_enable scan_in scan_out
}

proc read_text {name} {
    if {![file readable $name] || [file size $name] == 0} {
        error "$name is missing or empty"
    }
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e29}]
}

proc group_of {pin} {
    set base [regsub {\[\d+\]$} $pin {}]
    if {$base in {s_axis_tready m_axis_tready rst_n scan_enable scan_in scan_out}} {
        return $base
    }
    return [expr {[string match s_axis_* $base] ? "s_axis inputs" : "m_axis outputs"}]
}

# ------------------------------------------------------------------------------
# Mean clock arrival
# ------------------------------------------------------------------------------

# The mean that the port budgets count from, as the insertion delay check
# printed it on the views' database at this corner
proc budget_mean {corner} {
    global database
    if {![info exists ::env(VIEWS_TOP_INSERTION)] || ![dict exists $::env(VIEWS_TOP_INSERTION) $corner]} {
        error "no insertion delay report for $corner in VIEWS_TOP_INSERTION"
    }
    set report [dict get $::env(VIEWS_TOP_INSERTION) $corner]
    set text   [read_text $report]
    if {![file exists $database]} {
        error "$database is missing"
    }
    if {[file mtime $report] < [file mtime $database]} {
        error "$report is older than $database"
    }
    if {![regexp -line {^Database\s+(\S+)$} $text -> source]
        || [file normalize $source] ne [file normalize $database]} {
        error "$report is not a report on $database"
    }
    if {![regexp -line {^Corner\s+(\w+),} $text -> named] || $named ne [string toupper $corner]} {
        error "$report is not a report at [string toupper $corner]"
    }
    if {![regexp -line {^Register mean as the port budgets count it:\s+(\S+) ps } $text -> mean]
        || ![string is double -strict $mean] || $mean <= 0} {
        error "$report: no register mean as the port budgets count it"
    }
    return $mean
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# Clock uncertainty of the func clock in the specification's limits, in ps
proc clock_uncertainty {} {
    set name [expr {[info exists ::env(VIEWS_TOP_LIMITS)] ? $::env(VIEWS_TOP_LIMITS) : "signoff/lochsa_sus_recovered.limits.toml"}]
    set text [read_text $name]
    foreach table [lrange [split [string map {"\[\[timing.clock\]\]" \x01} $text] \x01] 1 end] {
        set table [lindex [split [string map {"\n\[" \x02} $table] \x02] 0]
        if {[regexp {\mname\s*=\s*"clk"} $table]
            && [regexp {\mmodes\s*=\s*\[[^\]]*"func"} $table]
            && [regexp {\muncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $table -> hold setup]} {
            return [dict create hold [expr {$hold * 1000.0}] setup [expr {$setup * 1000.0}]]
        }
    }
    error "$name: no uncertainty_ns for the func clock clk"
}

# Sign-off's OCV derate and the limits' uncertainty, the same in the model
# and the flat runs
proc apply_margins {} {
    set margins [dict merge {early 0.95 late 1.05} [clock_uncertainty]]
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early [dict get $margins early] -$kind
        set_timing_derate -late  [dict get $margins late] -$kind
    }
    set_clock_uncertainty -setup [dict get $margins setup] [get_clocks clk]
    set_clock_uncertainty -hold  [dict get $margins hold] [get_clocks clk]
    return $margins
}

# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

# OpenROAD sends reports through its logger, OpenSTA alone through its own
# report, so each captures a report by its own commands
if {[info commands utl::redirectStringBegin] ne ""} {
    proc capture_begin {} { utl::redirectStringBegin }
    proc capture_end {} { return [utl::redirectStringEnd] }
} else {
    proc capture_begin {} { sta::redirect_string_begin }
    proc capture_end {} { return [sta::redirect_string_end] }
}

# The output of a script run in the caller's scope
proc captured {script} {
    capture_begin
    set failed [catch {uplevel 1 $script} result options]
    set text [capture_end]
    if {$failed} {
        puts -nonewline $text
        return -options $options $result
    }
    return $text
}

proc path_text {args} {
    return [captured {report_checks {*}$args -format full_clock_expanded -fields {cap} -digits 3}]
}
