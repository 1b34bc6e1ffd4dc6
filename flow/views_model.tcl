# ==============================================================================
# views_model.tcl                   Liberty timing model at one corner
# ==============================================================================

suppress_message STA 1212

source flow/views_common.tcl
set corner $::env(VIEW_CORNER)
set work   $::env(VIEWS)/work
file mkdir $work

# ------------------------------------------------------------------------------
# Libraries, database and extraction
# ------------------------------------------------------------------------------

# A session loads one corner, because with several corners loaded
# write_timing_model gives the fast model the slow clock-to-output delays
foreach file [view_libraries $corner] {
    read_liberty $file
}

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is made from the func constraints without three kinds of line.
# The driving cell of clk would be added to every arc. The output loads would
# be counted twice, in the delay that the table starts from and again along
# its load axis. The derates are set aside by write_timing_model anyway.
# views-check times the same file.
set file [open constraints/lochsa_sus_func.sdc]
set constraints [read $file]
set original $constraints
close $file
foreach pattern {
    {^set_driving_cell [^\n]*\[get_ports clk\][ \t]*\n}
    {^set_load [^\n]*\n}
    {^set_timing_derate [^\n]*\n}
} {
    if {![regsub -all -line $pattern $constraints {} constraints]} {
        error "no line of constraints/lochsa_sus_func.sdc matches $pattern"
    }
}
set model_sdc $work/model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file

# Clocks are propagated once the clk port drives a tree
set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set model $::env(VIEWS)/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner $model

# write_timing_model gives the supply nets as signal inputs. They are made
# pg_pin groups at the corner's voltage, so that the signal pins of the model
# are those of the netlist.
set file [open $model]
set text [read $file]
close $file
if {![regexp -line {^\s*nom_voltage\s*:\s*(\S+);$} $text line voltage]} {
    error "$model has no nominal voltage"
}
set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $text]
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
    set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $group text] != 1} {
        error "$model has no supply pin $net as written by write_timing_model"
    }
}

# ------------------------------------------------------------------------------
# Output arcs at the hand-over load
# ------------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, from its
# latest path, and leaves out the delay of the wire from the last cell to the
# pin (on r11 at SS, 12.6 ps at s_axis_tready, whose buffer stands 70 um from
# its pin). The top reads that one arc for hold too, and so sees outputs
# change later than they can (by 77 ps at m_axis_tvalid at FF, which several
# registers reach). Each output's delay tables are therefore moved so that
# they give the database's latest path at the load of the func constraints,
# and an early model, for hold (read_liberty -min at the top), has them moved
# to the earliest path instead. Transitions stay those of the latest path.

# Clock-to-output of a path in the database, or "" where none reaches
proc arrival_at {port side edge} {
    utl::redirectStringBegin
    report_checks -path_delay $side -${edge}_to [get_ports $port] -format full -digits 4
    set text [utl::redirectStringEnd]
    if {[string match "*No paths found*" $text]} {
        return ""
    }
    if {![regexp -line {^\s*\S+\s+(\S+)\s+clock clk \(rise edge\)$} $text -> launch]
        || ![regexp -line {^\s+(\S+)\s+data arrival time$} $text -> arrival]} {
        error "unparsed $side report to $port ($edge)"
    }
    return [expr {$arrival - $launch}]
}

# One value of a one-axis table, extrapolated past its ends
proc table_value {axis values load} {
    set last [expr {[llength $axis] - 1}]
    set i 0
    while {$i < $last - 1 && $load > [lindex $axis $i+1]} {
        incr i
    }
    lassign [lrange $axis $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# The database is timed at the load, which is seen once the extraction is
# read again
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $original -> load]} {
    error "constraints/lochsa_sus_func.sdc: no set_load on all outputs"
}
set_load $load [all_outputs]
read_spef $::env(VIEWS_SPEF)

set early_name $::env(DESIGN)_${corner}_early
set texts [dict create main "" early ""]
set rest $text
set moved 0
set shifts [open $work/model_shift_$corner.txt w]
puts $shifts "# Clock-to-output of each output at $load fF, $corner: the model's table, the database's latest and earliest path, ps"
puts $shifts [format "%-22s %-5s %10s %10s %10s" output edge model latest earliest]
while {[regexp -indices {\n    pin\("([^"]+)"\) \{\n      direction : output;} $rest whole name_range]} {
    set name [string range $rest {*}$name_range]
    set end [string first "\n    \}\n" $rest [lindex $whole 1]]
    if {$end < 0} {
        error "$model: pin $name has no end"
    }
    set before [string range $rest 0 [lindex $whole 0]-1]
    set chunk [string range $rest [lindex $whole 0] $end]
    set rest [string range $rest $end+1 end]
    dict append texts main $before
    dict append texts early $before
    if {[string first "timing_type : rising_edge;" $chunk] < 0} {
        # A tied output has no arc, and no path reaches it
        if {[arrival_at $name max rise] ne ""} {
            error "$model: no arc at $name, which a path reaches"
        }
        dict append texts main $chunk
        dict append texts early $chunk
        continue
    }
    if {![regexp {capacitance : (\S+);} $chunk -> pin_load]} {
        error "$model: no capacitance at $name"
    }
    set versions [dict create main $chunk early $chunk]
    # The later table first, so that the earlier one's offsets still hold
    foreach {table edge} {cell_fall fall cell_rise rise} {
        set latest   [arrival_at $name max $edge]
        set earliest [arrival_at $name min $edge]
        if {$latest eq "" || $earliest eq ""} {
            error "$model: an arc at $name, which no path reaches ($edge)"
        }
        set pattern [string map [list TABLE $table] {TABLE\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);}]
        if {![regexp -indices $pattern $chunk -> axis_range values_range]} {
            error "$model: no $table table at $name"
        }
        set axis   [split [string map {" " ""} [string range $chunk {*}$axis_range]] ,]
        set values [split [string map {" " ""} [string range $chunk {*}$values_range]] ,]
        set modelled [table_value $axis $values [expr {$load + $pin_load}]]
        puts $shifts [format "%-22s %-5s %10.3f %10.3f %10.3f" $name $edge $modelled $latest $earliest]
        foreach {version target} [list main $latest early $earliest] {
            set shift [expr {$target - $modelled}]
            set moved_values [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]
            dict set versions $version [string replace [dict get $versions $version] {*}$values_range $moved_values]
        }
    }
    dict append texts main [dict get $versions main]
    dict append texts early [dict get $versions early]
    incr moved
}
dict append texts main $rest
dict append texts early $rest
close $shifts
if {$moved == 0} {
    error "$model: no output arc to move"
}
set early_text [dict get $texts early]
if {[regsub "library \\(\"?$::env(DESIGN)_$corner\"?\\)" $early_text "library ($early_name)" early_text] != 1} {
    error "$model: no library group to rename"
}
foreach {file content} [list $model [dict get $texts main] $::env(VIEWS)/$early_name.lib $early_text] {
    set out [open $file w]
    puts -nonewline $out $content
    close $out
}
puts "output arcs: $moved outputs moved to the database's paths at $load fF ($work/model_shift_$corner.txt)"
