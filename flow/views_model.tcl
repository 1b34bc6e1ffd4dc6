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

# The model is made from the func constraints without four kinds of line.
# The driving cell of clk would be added to every arc. The driving cell of
# the data inputs would add its own delay to every input check and fix the
# edge at the pin, over which the checks are tabulated below instead. The
# output loads would be counted twice, in the delay that the table starts
# from and again along its load axis. The derates are set aside by
# write_timing_model anyway, and are applied to the input checks below.
# views-check times the same file.
set file [open constraints/lochsa_sus_func.sdc]
set constraints [read $file]
set original $constraints
close $file
set derates [regexp -all -inline -line {^set_timing_derate [^\n]*$} $original]
foreach pattern {
    {^set_driving_cell [^\n]*\[get_ports clk\][ \t]*\n}
    {^set_driving_cell [^\n]*\$data_inputs[ \t]*\n}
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

# ------------------------------------------------------------------------------
# Inputs of the model
# ------------------------------------------------------------------------------

# Input pin groups of a library text, as name, start and end
proc input_groups {text} {
    set groups {}
    set start 0
    while {[regexp -indices -start $start {\n    pin\("([^"]+)"\) \{\n      direction : input;\n} $text whole name_range]} {
        set end [string first "\n    \}\n" $text [lindex $whole 1]]
        if {$end < 0} {
            error "pin [string range $text {*}$name_range] has no end"
        }
        lappend groups [list [string range $text {*}$name_range] [lindex $whole 0] $end]
        set start $end
    }
    return $groups
}

proc check_pattern {check} {
    return [format {(timing_type : %s_rising;\s*)rise_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}} $check]
}

# Worst setup and hold of one input edge, in ps
proc input_checks {port edge} {
    set checks {}
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max] {
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin  [sta::time_sta_ui [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
            set check setup
            set value [expr {$arrival - $latency + $margin}]
        } else {
            set check hold
            set value [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $checks $check] || $value > [dict get $checks $check]} {
            dict set checks $check $value
        }
    }
    return $checks
}

# Each input's checks as write_timing_model gave them
set text [dict get $texts main]
set scalars {}
foreach group [input_groups $text] {
    lassign $group name start end
    set chunk [string range $text $start $end]
    foreach check {hold setup} {
        if {[regexp [check_pattern $check] $chunk -> - rise fall]} {
            dict set scalars $name $check [dict create rise $rise fall $fall]
        } elseif {[string first "timing_type : ${check}_rising;" $chunk] >= 0} {
            error "$model: unparsed $check check at $name"
        }
    }
}
if {[dict size $scalars] == 0} {
    error "$model: no input with a setup or hold check"
}

# ------------------------------------------------------------------------------
# Input capacitance of the early model
# ------------------------------------------------------------------------------

# A top's driver sees each input's wire inside the block through the wire's
# resistance, and so switches sooner than into the model's lumped
# capacitance (7.7 ps sooner at s_axis_tvalid at FF, from a DFFHQNx1), which
# makes hold read better than it is. The early model, which a top reads for
# hold, therefore gives each input the near capacitance of the pi model of
# its net, the least that any driver sees. The model keeps the whole
# capacitance, which must equal the extraction's.

# Total and near capacitance of the pi model of one input's net, in fF
proc pi_capacitance {spef map name} {
    set found -1
    foreach escaped [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [string first " $escaped\n" $map]
        if {$found >= 0} {
            break
        }
    }
    if {$found < 0} {
        error "$::env(VIEWS_SPEF): no net $name in the name map"
    }
    set index [string range $map [string last "\n*" $map $found]+2 $found-1]
    set start [string first "\n*D_NET *$index " $spef]
    set end   [string first "\n*END" $spef $start]
    if {$start < 0 || $end < 0} {
        error "$::env(VIEWS_SPEF): no parasitics of net $name"
    }
    set caps  [dict create $escaped 0.0]
    set edges {}
    set section ""
    foreach line [split [string range $spef $start $end] \n] {
        set fields [regexp -all -inline {\S+} $line]
        switch -exact -- [lindex $fields 0] {
            *CONN - *CAP - *RES {
                set section [lindex $fields 0]
                continue
            }
            *P - "" - *D_NET {
                continue
            }
            *I {
                lassign $fields - node - - cell
                set pin [get_lib_pins -quiet $cell/[lindex [split $node :] end]]
                if {$pin eq ""} {
                    error "$::env(VIEWS_SPEF): no Liberty pin for $node of net $name"
                }
                dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + [sta::capacitance_sta_ui [$pin capacitance NULL max]]}]
                continue
            }
        }
        if {$section eq "*CAP" && [llength $fields] in {3 4}} {
            set node [lindex $fields 1]
            # A coupling capacitance counts as grounded at this net's node
            if {[llength $fields] == 4 && !([string match "\*$index:*" $node] || [dict exists $caps $node])} {
                set node [lindex $fields 2]
            }
            set value [expr {[lindex $fields end] * $::spef_farads}]
            dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $value}]
        } elseif {$section eq "*RES" && [llength $fields] == 4} {
            lappend edges [lrange $fields 1 3]
        } else {
            error "$::env(VIEWS_SPEF): unparsed line of net $name: $line"
        }
    }

    # Admittance moments of the tree, from its leaves to the pin
    set neighbours {}
    foreach edge $edges {
        lassign $edge a b resistance
        dict lappend neighbours $a [list $b $resistance]
        dict lappend neighbours $b [list $a $resistance]
    }
    set order [list $escaped]
    set parent [dict create $escaped ""]
    for {set i 0} {$i < [llength $order]} {incr i} {
        set node [lindex $order $i]
        if {![dict exists $neighbours $node]} {
            continue
        }
        foreach pair [dict get $neighbours $node] {
            lassign $pair next resistance
            if {$next eq [lindex [dict get $parent $node] 0]} {
                continue
            }
            if {[dict exists $parent $next]} {
                error "$::env(VIEWS_SPEF): net $name is not a tree"
            }
            dict set parent $next [list $node $resistance]
            lappend order $next
        }
    }
    foreach node [dict keys $caps] {
        if {![dict exists $parent $node]} {
            error "$::env(VIEWS_SPEF): node $node of net $name is off its tree"
        }
    }
    set moments {}
    foreach node [lreverse $order] {
        lassign [expr {[dict exists $moments $node] ? [dict get $moments $node] : {0.0 0.0 0.0}}] y1 y2 y3
        set y1 [expr {$y1 + ([dict exists $caps $node] ? [dict get $caps $node] : 0.0)}]
        lassign [dict get $parent $node] up resistance
        if {$up eq ""} {
            break
        }
        lassign [expr {[dict exists $moments $up] ? [dict get $moments $up] : {0.0 0.0 0.0}}] u1 u2 u3
        dict set moments $up [list [expr {$u1 + $y1}] \
            [expr {$u2 + $y2 - $resistance * $y1 * $y1}] \
            [expr {$u3 + $y3 - 2.0 * $resistance * $y1 * $y2 + $resistance * $resistance * $y1 * $y1 * $y1}]]
    }
    set near [expr {$y3 > 0.0 ? $y1 - $y2 * $y2 / $y3 : $y1}]
    return [list $y1 $near]
}

set file [open $::env(VIEWS_SPEF)]
set spef [read $file]
close $file
if {![regexp -line {^\*C_UNIT (\S+) (FF|PF)$} $spef -> scale unit]} {
    error "$::env(VIEWS_SPEF): unparsed *C_UNIT"
}
set ::spef_farads [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
set map_start [string first "\n*NAME_MAP" $spef]
set map_end   [string first "\n*PORTS" $spef]
if {$map_start < 0 || $map_end < 0} {
    error "$::env(VIEWS_SPEF): no name map"
}
set map [string range $spef $map_start $map_end]

set pin_caps {}
foreach group [input_groups [dict get $texts main]] {
    lassign $group name start end
    if {![regexp {\n      capacitance : ([^;\n]+);} [string range [dict get $texts main] $start $end] -> capacitance]} {
        error "$model: no capacitance at $name"
    }
    dict set pin_caps $name $capacitance
}
set near_caps {}
set total_worst {0.0 ""}
dict for {name capacitance} $pin_caps {
    lassign [pi_capacitance $spef $map $name] total near
    if {abs($total - $capacitance) >= [lindex $total_worst 0]} {
        set total_worst [list [expr {abs($total - $capacitance)}] $name]
    }
    dict set near_caps $name $near
}
unset spef map
if {[lindex $total_worst 0] > 0.001} {
    error [format "%s: capacitance at %s %.4f fF away from the extraction" $model [lindex $total_worst 1] [lindex $total_worst 0]]
}

# ------------------------------------------------------------------------------
# Input checks against the edge at the pin
# ------------------------------------------------------------------------------

# write_timing_model gives each input one setup and one hold value, taken at
# one edge and without the derates, and a top's derate reaches the model's
# delays but not its checks. Each input's checks are therefore timed again
# with the func derates at every edge of the axis, and written as tables over
# the edge at the pin. They are formed as write_timing_model forms them, from
# the worst path of each input edge: setup as the data delay less the capture
# clock latency plus the setup time, hold as that latency less the data delay
# plus the hold time.

set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
set_clock_uncertainty 0 [get_clocks clk]

# Every input at each edge of the axis, the first pass at a sharp edge
# without the derates, which must give write_timing_model's own values
proc time_inputs {ports} {
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict for {check value} [input_checks $port $edge] {
                dict set found $name $check $edge $value
            }
        }
    }
    return $found
}

set_input_transition 0 $data_inputs
set sharp [time_inputs $data_inputs]
if {[lsort [dict keys $sharp]] ne [lsort [dict keys $scalars]]} {
    error "$model: checks at {[lsort [dict keys $scalars]]}, paths from {[lsort [dict keys $sharp]]}"
}
set mismatch {0.0 ""}
dict for {name checks} $scalars {
    dict for {check edges} $checks {
        dict for {edge value} $edges {
            if {![dict exists $sharp $name $check $edge]} {
                error "$model: no $check path from $name ($edge)"
            }
            set difference [expr {abs([dict get $sharp $name $check $edge] - $value)}]
            if {$difference >= [lindex $mismatch 0]} {
                set mismatch [list $difference "$check $name $edge"]
            }
        }
    }
}
if {[lindex $mismatch 0] > 0.001} {
    error [format "%s: %s read %.4f ps away from write_timing_model" $model [lindex $mismatch 1] [lindex $mismatch 0]]
}

# The kit's own transition axis
set axis {5 10 20 40 80 160 320}
foreach line $derates {
    eval $line
}
set tables {}
foreach slew $axis {
    set_input_transition $slew $data_inputs
    dict for {name checks} [time_inputs $data_inputs] {
        dict for {check edges} $checks {
            dict for {edge value} $edges {
                set values [expr {[dict exists $tables $name $check $edge] ? [dict get $tables $name $check $edge] : {}}]
                dict set tables $name $check $edge [linsert $values end $value]
            }
        }
    }
}
dict for {name checks} $tables {
    dict for {check edges} $checks {
        dict for {edge values} $edges {
            if {[llength $values] != [llength $axis]} {
                error "$model: $check at $name ($edge) timed at [llength $values] of [llength $axis] edges"
            }
        }
    }
}
if {[lsort [dict keys $tables]] ne [lsort [dict keys $scalars]]} {
    error "$model: checks at {[lsort [dict keys $scalars]]}, derated paths from {[lsort [dict keys $tables]]}"
}

# Each input, clk and scan_enable too, is limited to the slowest edge at
# which its worst load inside the block meets that load's own limit (the
# Liberty's default_max_transition, unless the SDC or a pin sets one). The
# wire from the pin slows the edge, by up to 47 ps at s_axis_tlast, so the
# limit is found in two steps from the axis's last edge, each adding the
# slack of that load.
proc load_slack {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    utl::redirectStringBegin
    report_check_types -max_slew -net [get_nets [$net getName]]
    set report [utl::redirectStringEnd]
    if {![regexp -line {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $report -> limit slew slack]} {
        error "no slew check on the net of input $name"
    }
    return $slack
}

set last [lindex $axis end]
set limits {}
foreach port [all_inputs] {
    dict set limits [get_full_name $port] $last
}
foreach step {1 2} {
    dict for {name slew} $limits {
        set_input_transition $slew [get_ports $name]
    }
    dict for {name slew} $limits {
        dict set limits $name [expr {$slew + [load_slack $name]}]
    }
}

# Tables, limits and capacitance into both models
set index [join [lmap slew $axis {format %.5f $slew}] {, }]
foreach version {main early} {
    set text [dict get $texts $version]
    set template "  lu_table_template(input_transition_template) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  }\n"
    if {[regsub {\n  lu_table_template\(template_1\) \{\n[^\}]*\}\n} $text "&$template" text] != 1} {
        error "$model: no table template to follow"
    }
    foreach group [lreverse [input_groups $text]] {
        lassign $group name start end
        set chunk [string range $text $start $end]
        if {![dict exists $limits $name]} {
            error "$model: no edge limit for input $name"
        }
        set limit [format %.5f [dict get $limits $name]]
        set capacitance [dict get $pin_caps $name]
        if {$version eq "early"} {
            set capacitance [format %.4f [dict get $near_caps $name]]
        }
        if {[regsub {\n      capacitance : [^;\n]+;} $chunk "\n      capacitance : $capacitance;\n      max_transition : $limit;" chunk] != 1} {
            error "$model: no capacitance at $name"
        }
        foreach check {hold setup} {
            if {![dict exists $tables $name $check]} {
                if {[string first "timing_type : ${check}_rising;" $chunk] >= 0} {
                    error "$model: $check check at $name, which no path reaches"
                }
                continue
            }
            set groups {}
            foreach edge {rise fall} {
                set values [join [lmap value [dict get $tables $name $check $edge] {format %.5f $value}] ,]
                append groups "${edge}_constraint(input_transition_template) \{\n          index_1(\"$index\");\n          values(\"$values\");\n        \}\n        "
            }
            if {[regsub [check_pattern $check] $chunk "\\1[string trimright $groups]" chunk] != 1} {
                error "$model: no $check check at $name"
            }
        }
        set text [string replace $text $start $end $chunk]
    }
    dict set texts $version $text
}

set file [open $work/model_inputs_$corner.txt w]
puts $file "# Each input at $corner: edge limit (ps), capacitance of the model and the early model (fF), and setup and hold with the func derates at edges of $index ps (ps)"
dict for {name checks} $tables {
    dict for {check edges} $checks {
        dict for {edge values} $edges {
            puts $file [format "%-20s %9.3f %8.4f %8.4f  %-5s %-4s %s" $name [dict get $limits $name] \
                [dict get $pin_caps $name] [dict get $near_caps $name] $check $edge \
                [join [lmap value $values {format %8.3f $value}]]]
        }
    }
}
close $file

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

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
puts [format "input capacitance: every input within %.4f fF of the extraction, the early model's near capacitance %.3f to %.3f fF" \
    [lindex $total_worst 0] [tcl::mathfunc::min {*}[dict values $near_caps]] [tcl::mathfunc::max {*}[dict values $near_caps]]]
puts [format "input checks: %d inputs within %.4f ps of write_timing_model at a sharp edge, tabulated with the derates over %s to %s ps, edge limits %.3f to %.3f ps (%s)" \
    [dict size $tables] [lindex $mismatch 0] [lindex $axis 0] $last \
    [tcl::mathfunc::min {*}[dict values $limits]] [tcl::mathfunc::max {*}[dict values $limits]] $work/model_inputs_$corner.txt]
