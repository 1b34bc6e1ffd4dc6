# ==============================================================================
# views.tcl                         Ports, outline and arcs of the views
# ==============================================================================

suppress_message STA 1212

source flow/views_common.tcl
set tolerance 2.0

# The arcs are compared at one corner a session, the corner of VIEW_CORNER,
# because a session with several corners loaded mixes their delays, which is
# the fault this comparison is there to find
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
if {$corner ni $corners} {
    puts "VIEWS CHECK FAIL: unknown corner '$corner'"
    exit 1
}

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# Bits of a port declared as [msb:lsb], or the port itself
proc bits {name msb lsb} {
    if {$msb eq ""} {
        return [list $name]
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set found {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend found "$name\[$i\]"
    }
    return $found
}

# Differences of two port dictionaries, bit to direction
proc compare_ports {view ports expected} {
    set missing {}
    set extra {}
    set wrong {}
    dict for {bit direction} $expected {
        if {![dict exists $ports $bit]} {
            lappend missing $bit
        } elseif {[dict get $ports $bit] ne $direction} {
            lappend wrong "$bit [dict get $ports $bit]"
        }
    }
    foreach bit [dict keys $ports] {
        if {![dict exists $expected $bit]} {
            lappend extra $bit
        }
    }
    if {[llength $missing] || [llength $extra] || [llength $wrong]} {
        error "$view: missing {[lrange $missing 0 7]}, extra {[lrange $extra 0 7]}, wrong direction {[lrange $wrong 0 7]}"
    }
}

# Liberty table of one load axis, at one load, extrapolated past the ends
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

# Clock-to-output of one output pin's arc at an external load, rise and
# fall, with the load that the table is read at
proc output_delays {library name chunk load} {
    if {![regexp {capacitance : (\S+);} $chunk -> pin_load]
        || ![regexp {rising_edge;\s*cell_rise\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);.*cell_fall\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $chunk -> rise_axis rise_values fall_axis fall_values]} {
        error "$library: no clock-to-output arc at $name"
    }
    set total [expr {$load + $pin_load}]
    return [dict create \
        rise [table_value [split [string map {" " ""} $rise_axis] ,] [split [string map {" " ""} $rise_values] ,] $total] \
        fall [table_value [split [string map {" " ""} $fall_axis] ,] [split [string map {" " ""} $fall_values] ,] $total] \
        load $total]
}

# Edge limit and check tables of one input pin of a model
proc input_checks {library name chunk} {
    if {![regexp {\n\s*max_transition : (\S+);} $chunk -> limit]} {
        error "$library: no max_transition at input $name"
    }
    set checks [dict create limit $limit]
    foreach check {setup hold} {
        set table {(\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}}
        set pattern "timing_type : ${check}_rising;\\s*rise_constraint\\($table\\s*fall_constraint\\($table"
        if {![regexp $pattern $chunk -> rise_template rise_axis rise_values fall_template fall_axis fall_values]} {
            if {[string first "timing_type : ${check}_rising;" $chunk] >= 0} {
                error "$library: the $check check at $name is not a table over the edge"
            }
            continue
        }
        foreach edge {rise fall} {
            set axis   [split [string map {" " ""} [set ${edge}_axis]] ,]
            set values [split [string map {" " ""} [set ${edge}_values]] ,]
            if {[set ${edge}_template] ne "input_transition_template" || [llength $axis] != [llength $values]} {
                error "$library: the $check table at $name ($edge) is not one over the edge"
            }
            if {[lindex $axis end] < $limit} {
                error "$library: the $check table at $name ($edge) ends at [lindex $axis end] ps, under its limit of $limit ps"
            }
            dict set checks $check $edge [dict create axis $axis values $values]
        }
    }
    return $checks
}

proc input_group {name} {
    set base [regsub {\[\d+\]$} $name {}]
    return [expr {[string match s_axis_* $base] ? "s_axis" : $base}]
}

# One path report, latest (max) or earliest (min), returned, and printed
# unless print_reports is 0
set print_reports 1
proc report_path {side args} {
    utl::redirectStringBegin
    report_checks {*}$args -path_delay $side -format full -digits 3
    set text [utl::redirectStringEnd]
    if {$::print_reports} {
        puts -nonewline $text
    }
    return $text
}

try {
    # --------------------------------------------------------------------------
    # Files
    # --------------------------------------------------------------------------

    set stem $views/$design
    set files [list rtl/$design.v $database $spef $views/work/model_$corner.sdc \
        $stem.gds $stem.lef $stem.v ${stem}_physical.v $stem\_func.sdc $stem\_shift.sdc]
    foreach file_corner $corners {
        lappend files $stem\_$file_corner.lib $stem\_${file_corner}_early.lib $stem\_$file_corner.spef
    }
    set missing {}
    foreach file $files {
        if {![file exists $file] || [file size $file] == 0} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        error "missing or empty: [join $missing {, }]"
    }

    # --------------------------------------------------------------------------
    # RTL ports
    # --------------------------------------------------------------------------

    if {![regexp [format {module %s\s*\(([^;]*)\);} $design] [read_text rtl/$design.v] -> header]} {
        error "rtl/$design.v: no port list of module $design"
    }
    set rtl {}
    foreach line [split $header \n] {
        regsub {//.*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?$} $line -> direction msb lsb name]} {
            error "rtl/$design.v: unparsed port line '$line'"
        }
        foreach bit [bits $name $msb $lsb] {
            dict set rtl $bit $direction
        }
    }
    puts "RTL: [dict size $rtl] port bits"

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------

    set abstract [read_text $stem.lef]
    if {![regexp "MACRO $design\\s.*?SIZE (\\S+) BY (\\S+) ;" $abstract -> lef_width lef_height]} {
        error "$stem.lef: no SIZE of MACRO $design"
    }
    set lef_ports {}
    set supplies {}
    set pin_edges {}
    foreach chunk [lrange [split [string map [list "\n  PIN " \x01] $abstract] \x01] 1 end] {
        set name [lindex [split $chunk \n] 0]
        set body [string range $chunk 0 [string first "\n  END $name" $chunk]]
        if {![regexp {DIRECTION (\w+) ;} $body -> direction]
            || ![regexp {USE (\w+) ;} $body -> use]
            || ![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
            error "$stem.lef: unparsed pin $name"
        }
        if {$use in {POWER GROUND}} {
            dict set supplies $name "$use $layer"
            continue
        }
        dict set lef_ports $name [string tolower $direction]
        if {$x1 == 0} {
            set edge west
        } elseif {$x2 == $lef_width} {
            set edge east
        } elseif {$y1 == 0} {
            set edge south
        } elseif {$y2 == $lef_height} {
            set edge north
        } else {
            error "$stem.lef: pin $name is on no edge"
        }
        dict lappend pin_edges "$edge $layer" [regsub {\[\d+\]$} $name {}]
    }
    compare_ports $stem.lef $lef_ports $rtl
    if {$supplies ne {VDD {POWER M9} VSS {GROUND M9}} && $supplies ne {VSS {GROUND M9} VDD {POWER M9}}} {
        error "$stem.lef: supply pins {$supplies}, not VDD and VSS on M9"
    }

    puts "LEF: $lef_width x $lef_height um, pins by edge and layer:"
    foreach key [lsort [dict keys $pin_edges]] {
        set groups {}
        foreach port [dict get $pin_edges $key] {
            dict incr groups $port
        }
        puts [format "  %-12s %4d  %s" $key [llength [dict get $pin_edges $key]] [dict keys $groups]]
    }

    # --------------------------------------------------------------------------
    # Liberty
    # --------------------------------------------------------------------------

    # A model and an early model (for hold) at each corner
    set models {}
    foreach lib_corner $corners {
        lappend models $lib_corner ${lib_corner}_early
    }
    foreach model $models {
        set library [read_text $stem\_$model.lib]
        if {![regexp "library \\(\"?${design}_$model\"?\\)" $library]
            || ![regexp "cell \\(\"?$design\"?\\)" $library]} {
            error "$stem\_$model.lib: no library ${design}_$model with cell $design"
        }
        if {![regexp {lu_table_template\(input_transition_template\) \{\s*variable_1 : constrained_pin_transition;} $library]} {
            error "$stem\_$model.lib: no table template over the edge at an input"
        }
        set supplies [regexp -all -inline {pg_pin\("?(\w+)"?\)\s*\{\s*voltage_name\s*:\s*\w+\s*;\s*pg_type\s*:\s*(\w+)\s*;} $library]
        if {[lsort [lmap {match net type} $supplies {list $net $type}]] ne {{VDD primary_power} {VSS primary_ground}}} {
            error "$stem\_$model.lib: supply pins {$supplies}, not VDD and VSS"
        }
        set ports {}
        set pins($model) {}
        foreach chunk [lrange [split [string map {pg_pin( supply( pin( \x01} $library] \x01] 1 end] {
            if {![regexp {^"?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $chunk -> name direction]} {
                error "$stem\_$model.lib: unparsed pin [string range $chunk 0 40]"
            }
            dict set ports $name $direction
            dict set pins($model) $name $chunk
        }
        compare_ports $stem\_$model.lib $ports $rtl
    }

    # --------------------------------------------------------------------------
    # Netlists
    # --------------------------------------------------------------------------

    foreach {netlist supply_ports physical_cells} [list $stem.v {} 0 ${stem}_physical.v {VDD VSS} 1] {
        set text [read_text $netlist]
        if {[regexp -all {\nmodule } "\n$text"] != 1 || ![regexp "^module $design \\(" $text]} {
            error "$netlist: not one module $design"
        }
        set ports {}
        foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
            foreach bit [bits $name $msb $lsb] {
                dict set ports $bit $direction
            }
        }
        foreach supply $supply_ports {
            if {![dict exists $ports $supply] || [dict get $ports $supply] ne "inout"} {
                error "$netlist: no supply port $supply"
            }
            dict unset ports $supply
        }
        compare_ports $netlist $ports $rtl
        set count [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ } $text]
        if {($count > 0) != $physical_cells} {
            error "$netlist: $count taps and fillers"
        }
        puts "$netlist: [dict size $ports] signal ports, supply ports {$supply_ports}, $count taps and fillers"
    }

    # --------------------------------------------------------------------------
    # Hand-off constraints
    # --------------------------------------------------------------------------

    foreach mode {func shift} {
        set text [read_text $stem\_$mode.sdc]
        if {[regexp {source |at_mean_arrival|mean_clock_arrival} $text]
            || ![regexp -line {^set_units } $text]
            || ![regexp -line {^set_input_delay [\d.]+ -clock} $text]} {
            error "$stem\_$mode.sdc: not stand-alone"
        }
    }

    # --------------------------------------------------------------------------
    # Ports to compare
    # --------------------------------------------------------------------------

    # The output carries the load of the func constraints, which the model's
    # constraints leave to the table
    if {![regexp -line {^set_load (\S+) \[all_outputs\]} [read_text constraints/${design}_func.sdc] -> load]} {
        error "constraints/${design}_func.sdc: no set_load on all outputs"
    }

    # Every input's checks are tables over the edge at the pin, the same in
    # both models, and every input has an edge limit inside its tables' axis.
    # The input of each group with the largest setup, and the one with the
    # largest hold, are compared at every edge of the axis. The largest
    # clock-to-output over the m_axis outputs is taken at the load. The model
    # has one clock-to-output arc a pin, from its latest path; the early model
    # has the arc of its earliest path. Both are compared at every output that
    # has an arc.
    set input_limits {}
    set unchecked {}
    set compared {}
    set output ""
    set modelled_outputs {}
    dict for {name chunk} $pins($corner) {
        if {[dict get $rtl $name] eq "input"} {
            set checks [input_checks $stem\_$corner.lib $name $chunk]
            if {$checks ne [input_checks $stem\_${corner}_early.lib $name [dict get $pins(${corner}_early) $name]]} {
                error "$name has other input checks in $stem\_$corner.lib than in $stem\_${corner}_early.lib"
            }
            dict set input_limits $name [dict get $checks limit]

            # The early model gives a driver no more capacitance than the model
            if {![regexp {\n\s*capacitance : (\S+);} $chunk -> capacitance]
                || ![regexp {\n\s*capacitance : (\S+);} [dict get $pins(${corner}_early) $name] -> early_capacitance]} {
                error "no capacitance at input $name"
            }
            if {$early_capacitance > $capacitance} {
                error "$name: $early_capacitance fF in $stem\_${corner}_early.lib, more than the model's $capacitance fF"
            }
            if {![dict exists $checks setup] || ![dict exists $checks hold]} {
                lappend unchecked $name
                continue
            }
            foreach check {setup hold} {
                set key "$check [input_group $name]"
                set largest [tcl::mathfunc::max {*}[dict get $checks $check rise values] {*}[dict get $checks $check fall values]]
                if {![dict exists $compared $key] || $largest > [lindex [dict get $compared $key] 0]} {
                    dict set compared $key [list $largest $name [dict get $checks $check]]
                }
            }
        }
        # The reserved result bits are tied off and have no arc
        if {[dict get $rtl $name] ne "output"} {
            continue
        }
        set early_chunk [dict get $pins(${corner}_early) $name]
        set has_arc [expr {[string first "timing()" $chunk] >= 0}]
        if {$has_arc != ([string first "timing()" $early_chunk] >= 0)} {
            error "$name has an arc in only one of $stem\_$corner.lib and $stem\_${corner}_early.lib"
        }
        if {!$has_arc} {
            continue
        }
        set latest   [output_delays $stem\_$corner.lib $name $chunk $load]
        set earliest [output_delays $stem\_${corner}_early.lib $name $early_chunk $load]
        dict set modelled_outputs $name [list $latest $earliest]
        if {[string match m_axis* $name]
            && ($output eq "" || max([dict get $latest rise], [dict get $latest fall]) > max([dict get $delay rise], [dict get $delay fall]))} {
            set output $name
            set delay $latest
            set output_load [dict get $latest load]
        }
    }

    # The clock, and scan_enable, which the func mode holds at 0
    if {[lsort $unchecked] ne {clk scan_enable}} {
        error "$stem\_$corner.lib: inputs without setup and hold {[lsort $unchecked]}, expected {clk scan_enable}"
    }

    # --------------------------------------------------------------------------
    # Database at the corner
    # --------------------------------------------------------------------------

    foreach file [view_libraries $corner] {
        read_liberty $file
    }
    read_db $database
    read_spef $spef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_width  [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    if {$die_width != $lef_width || $die_height != $lef_height} {
        error "LEF size $lef_width x $lef_height um, die $die_width x $die_height um"
    }

    set ::clock_tree_built 0
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set ::clock_tree_built 1
        }
    }

    # The load goes on before the constraints, because the SDC times the
    # design to place its port delays, and a load set after that is not
    # seen until the extraction is read again
    set_load $load [get_ports [dict keys $modelled_outputs]]
    read_sdc $views/work/model_$corner.sdc

    # --------------------------------------------------------------------------
    # Arcs at the corner against the database
    # --------------------------------------------------------------------------

    set results {}
    # Clock-to-output as the arrival after the launching edge at 0
    foreach edge {rise fall} {
        set text [report_path max -${edge}_to [get_ports $output]]
        if {![regexp -line {^\s*\S+\s+(\S+)\s+clock clk \(rise edge\)$} $text -> launch]
            || ![regexp -line {^\s+(\S+)\s+data arrival time$} $text -> arrival]} {
            error "unparsed report to $output"
        }
        lappend results "clock to $output $edge" [dict get $delay $edge] [expr {$arrival - $launch}]
    }

    # Every output with an arc: the model against its latest path, the early
    # model against its earliest path
    set ::print_reports 0
    set output_rows {}
    set outputs_worst {0.0 ""}
    set early_worst {0.0 ""}
    set optimism {0.0 ""}
    dict for {name pair} $modelled_outputs {
        lassign $pair latest earliest
        foreach edge {rise fall} {
            foreach side {max min} {
                set text [report_path $side -${edge}_to [get_ports $name]]
                if {![regexp -line {^\s*\S+\s+(\S+)\s+clock clk \(rise edge\)$} $text -> launch]
                    || ![regexp -line {^\s+(\S+)\s+data arrival time$} $text -> arrival]} {
                    error "unparsed $side report to $name"
                }
                set path_time($side) [expr {$arrival - $launch}]
            }
            lappend output_rows [list $name $edge [dict get $latest $edge] $path_time(max) [dict get $earliest $edge] $path_time(min)]
            set difference [expr {abs([dict get $latest $edge] - $path_time(max))}]
            if {$difference >= [lindex $outputs_worst 0]} {
                set outputs_worst [list $difference "$name $edge"]
            }
            set difference [expr {abs([dict get $earliest $edge] - $path_time(min))}]
            if {$difference >= [lindex $early_worst 0]} {
                set early_worst [list $difference "$name $edge"]
            }
            set above [expr {[dict get $latest $edge] - $path_time(min)}]
            if {$above >= [lindex $optimism 0]} {
                set optimism [list $above "$name $edge"]
            }
        }
    }
    set ::print_reports 1

    # --------------------------------------------------------------------------
    # Input checks at the corner against the database
    # --------------------------------------------------------------------------

    # The input checks carry the func derates, which the model's constraints
    # leave out
    set derates [regexp -all -inline -line {^set_timing_derate [^\n]*$} [read_text constraints/${design}_func.sdc]]
    if {[llength $derates] == 0} {
        error "constraints/${design}_func.sdc: no set_timing_derate"
    }
    foreach line $derates {
        eval $line
    }

    # Setup as write_timing_model forms it: data delay from the input, less
    # the capture clock latency, plus the library setup time. Hold likewise:
    # the capture clock latency plus the library hold time, less the data
    # delay.
    set ::print_reports 0
    set input_rows {}
    dict for {key entry} $compared {
        lassign $key check group
        lassign $entry - name tables
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set row {}
        foreach edge {rise fall} {
            foreach slew [dict get $tables $edge axis] modelled [dict get $tables $edge values] {
                set_input_transition $slew [get_ports $name]
                set text [report_path $side -${edge}_from [get_ports $name]]
                if {![regexp -line {^\s*\S+\s+(\S+) ([v^]) input external delay$} $text -> start mark]
                    || ![regexp -line {^\s+(\S+)\s+data arrival time$} $text -> arrival]
                    || [llength [set latencies [regexp -all -inline -line {^\s*(\S+)\s+\S+\s+clock network delay \(propagated\)$} $text]]] != 4
                    || ![regexp -line "^\\s*(\\S+)\\s+\\S+\\s+library $check time\$" $text -> library_time]} {
                    error "unparsed $check report from $name at $slew ps"
                }
                if {$mark ne [dict get {rise ^ fall v} $edge]} {
                    error "the $check report from $name starts on the wrong edge"
                }
                if {$check eq "setup"} {
                    set reported [expr {$arrival - $start - [lindex $latencies 3] - $library_time}]
                } else {
                    set reported [expr {[lindex $latencies 3] + $library_time - ($arrival - $start)}]
                }
                if {$row eq "" || abs($modelled - $reported) >= abs([lindex $row 3] - [lindex $row 4])} {
                    set row [list "$check $name" $edge $slew $modelled $reported]
                }
            }
        }
        lappend input_rows $row
    }
    set ::print_reports 1

    # Each input's edge limit against the limit of its worst load inside the
    # block, which the limit must just reach
    set limit_tolerance 0.02
    dict for {name limit} $input_limits {
        set_input_transition $limit [get_ports $name]
    }
    set limit_worst {0.0 ""}
    set limit_faults {}
    dict for {name limit} $input_limits {
        set net [[$block findBTerm $name] getNet]
        utl::redirectStringBegin
        report_check_types -max_slew -net [get_nets [$net getName]]
        set report [utl::redirectStringEnd]
        if {![regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $report -> load load_limit slew slack]} {
            error "no slew check on the net of input $name"
        }
        if {abs($slack) >= [lindex $limit_worst 0]} {
            set limit_worst [list [expr {abs($slack)}] $name $limit $load $load_limit $slack]
        }
        if {abs($slack) > $limit_tolerance} {
            lappend limit_faults [format "%s (%.3f ps, %s at %.2f ps of its %s ps)" $name $limit $load $slew $load_limit]
        }
    }

    # The outputs whose arcs lie furthest from the database
    puts [format "%-22s %-5s %10s %10s %10s %10s" Output Edge "Model" "Latest" "Early" "Earliest"]
    set ranked [lsort -command {apply {{a b} {
        expr {max(abs([lindex $a 2] - [lindex $a 3]), abs([lindex $a 4] - [lindex $a 5]))
              > max(abs([lindex $b 2] - [lindex $b 3]), abs([lindex $b 4] - [lindex $b 5])) ? -1 : 1}
    }}} $output_rows]
    foreach row [lrange $ranked 0 5] {
        puts [format "%-22s %-5s %10.3f %10.3f %10.3f %10.3f" {*}$row]
    }

    set worst 0.0
    puts [format "%-34s %12s %12s %10s" Arc "Liberty (ps)" "Report (ps)" "Diff (ps)"]
    foreach {arc modelled reported} $results {
        set difference [expr {$modelled - $reported}]
        set worst [expr {max($worst, abs($difference))}]
        puts [format "%-34s %12.3f %12.3f %10.3f" $arc $modelled $reported $difference]
    }
    puts [format "%-34s %-5s %8s %12s %12s %10s" "Input check, worst edge" Edge "Slew" "Liberty (ps)" "Report (ps)" "Diff (ps)"]
    foreach row $input_rows {
        lassign $row arc edge slew modelled reported
        set difference [expr {$modelled - $reported}]
        set worst [expr {max($worst, abs($difference))}]
        puts [format "%-34s %-5s %8.1f %12.3f %12.3f %10.3f" $arc $edge $slew $modelled $reported $difference]
    }
    lassign $limit_worst difference name limit load load_limit slack
    puts [format "All %d inputs: the edge limit within %.3f ps of the load's limit (%s at %.3f ps, %s limit %s ps, slack %s ps)" \
        [dict size $input_limits] $difference $name $limit $load $load_limit $slack]
    puts [format "Load at %s: %.3f fF" $output $output_load]
    puts [format "All %d outputs with an arc: the model within %.3f ps of the latest path (%s), the early model within %.3f ps of the earliest (%s)" \
        [dict size $modelled_outputs] {*}$outputs_worst {*}$early_worst]
    puts [format "The model's arc lies up to %.3f ps above the earliest path (%s), which the early model takes out" {*}$optimism]
    if {$worst > $tolerance} {
        error [format "the %s model differs from the database by %.3f ps, more than %.1f ps" [string toupper $corner] $worst $tolerance]
    }
    if {[lindex $outputs_worst 0] > $tolerance} {
        error [format "the %s model's clock-to-output at %s differs from the latest path by %.3f ps, more than %.1f ps" \
            [string toupper $corner] [lindex $outputs_worst 1] [lindex $outputs_worst 0] $tolerance]
    }
    if {[lindex $early_worst 0] > $tolerance} {
        error [format "the %s early model's clock-to-output at %s differs from the earliest path by %.3f ps, more than %.1f ps" \
            [string toupper $corner] [lindex $early_worst 1] [lindex $early_worst 0] $tolerance]
    }
    if {[llength $limit_faults]} {
        error [format "the edge limits of %d %s inputs miss their loads' limits by more than %.2f ps: %s" \
            [llength $limit_faults] [string toupper $corner] $limit_tolerance [join [lrange $limit_faults 0 4] {, }]]
    }
    set worst [expr {max($worst, [lindex $outputs_worst 0], [lindex $early_worst 0])}]
} on error {message} {
    puts "VIEWS CHECK FAIL: $message"
    exit 1
}

puts [format "VIEWS CHECK PASS: ports of LEF, 6 Liberty and 2 netlists match the RTL, LEF %s x %s um, %s arcs within %.3f ps, input checks over the edge, edge limits within %.3f ps" \
    $lef_width $lef_height [string toupper $corner] $worst [lindex $limit_worst 0]]
