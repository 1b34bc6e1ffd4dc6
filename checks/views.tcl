# ==============================================================================
# views.tcl                         Ports, outline and arcs of the views
# ==============================================================================

suppress_message STA 1212

set design    lochsa_sus
set views     [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set database  [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/lochsa_sus/7_recovered.odb"}]
set spef      [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "[file rootname $database].spef"}]
set corners   {ss tt ff}
set tolerance 2.0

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

# One path report, printed and returned
proc report_path {args} {
    utl::redirectStringBegin
    report_checks {*}$args -path_delay max -format full -digits 3
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    return $text
}

try {
    # --------------------------------------------------------------------------
    # Files
    # --------------------------------------------------------------------------

    set stem $views/$design
    set files [list rtl/$design.v $database $spef $views/work/model_ss.sdc \
        $stem.gds $stem.lef $stem.v ${stem}_physical.v $stem\_func.sdc $stem\_shift.sdc]
    foreach corner $corners {
        lappend files $stem\_$corner.lib $stem\_$corner.spef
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

    set obstructions [string range $abstract [string first "\n  OBS\n" $abstract] end]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {![regexp "LAYER $layer ;\\s+RECT\\s+0\\.0+ 0\\.0+ (\\S+) (\\S+) ;" $obstructions -> x2 y2]
            || $x2 != $lef_width || $y2 != $lef_height} {
            error "$stem.lef: no obstruction over the whole of $layer"
        }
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

    foreach corner $corners {
        set library [read_text $stem\_$corner.lib]
        if {![regexp "library \\(\"?${design}_$corner\"?\\)" $library]
            || ![regexp "cell \\(\"?$design\"?\\)" $library]} {
            error "$stem\_$corner.lib: no library ${design}_$corner with cell $design"
        }
        set supplies [regexp -all -inline {pg_pin\("?(\w+)"?\)\s*\{\s*voltage_name\s*:\s*\w+\s*;\s*pg_type\s*:\s*(\w+)\s*;} $library]
        if {[lsort [lmap {match net type} $supplies {list $net $type}]] ne {{VDD primary_power} {VSS primary_ground}}} {
            error "$stem\_$corner.lib: supply pins {$supplies}, not VDD and VSS"
        }
        set ports {}
        set pins($corner) {}
        foreach chunk [lrange [split [string map {pg_pin( supply( pin( \x01} $library] \x01] 1 end] {
            if {![regexp {^"?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $chunk -> name direction]} {
                error "$stem\_$corner.lib: unparsed pin [string range $chunk 0 40]"
            }
            dict set ports $name $direction
            dict set pins($corner) $name $chunk
        }
        compare_ports $stem\_$corner.lib $ports $rtl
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

    # Largest setup over the s_axis inputs and largest clock-to-output over
    # the m_axis outputs at that load
    set input ""
    set output ""
    dict for {name chunk} $pins(ss) {
        if {[string match s_axis* $name] && [dict get $rtl $name] eq "input"} {
            if {![regexp {setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*fall_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\);} $chunk -> rise fall]} {
                error "$stem\_ss.lib: no setup arc at $name"
            }
            if {$input eq "" || max($rise, $fall) > max([dict get $setup rise], [dict get $setup fall])} {
                set input $name
                set setup [dict create rise $rise fall $fall]
            }
        }
        # The reserved result bits are tied off and have no arc
        if {[string match m_axis* $name] && [dict get $rtl $name] eq "output"
            && [string first "timing()" $chunk] >= 0} {
            if {![regexp {capacitance : (\S+);} $chunk -> pin_load]
                || ![regexp {rising_edge;\s*cell_rise\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);.*cell_fall\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $chunk -> rise_axis rise_values fall_axis fall_values]} {
                error "$stem\_ss.lib: no clock-to-output arc at $name"
            }
            set total [expr {$load + $pin_load}]
            set rise [table_value [split [string map {" " ""} $rise_axis] ,] [split [string map {" " ""} $rise_values] ,] $total]
            set fall [table_value [split [string map {" " ""} $fall_axis] ,] [split [string map {" " ""} $fall_values] ,] $total]
            if {$output eq "" || max($rise, $fall) > max([dict get $delay rise], [dict get $delay fall])} {
                set output $name
                set delay [dict create rise $rise fall $fall]
                set output_load $total
            }
        }
    }

    # --------------------------------------------------------------------------
    # Database at SS
    # --------------------------------------------------------------------------

    foreach file $::env(SS_LIBS) {
        read_liberty $file
    }
    read_liberty $::env(MACRO_LIB)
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
    set_load $load [get_ports $output]
    read_sdc $views/work/model_ss.sdc

    # --------------------------------------------------------------------------
    # Arcs at SS against the database
    # --------------------------------------------------------------------------

    # Setup as write_timing_model forms it: data delay from the input, less
    # the capture clock latency, plus the library setup time
    set results {}
    foreach edge {rise fall} {
        set text [report_path -${edge}_from [get_ports $input]]
        if {![regexp -line {^\s*\S+\s+(\S+) ([v^]) input external delay$} $text -> start mark]
            || ![regexp -line {^\s+(\S+)\s+data arrival time$} $text -> arrival]
            || [llength [set latencies [regexp -all -inline -line {^\s*(\S+)\s+\S+\s+clock network delay \(propagated\)$} $text]]] != 4
            || ![regexp -line {^\s*(\S+)\s+\S+\s+library setup time$} $text -> library_setup]} {
            error "unparsed report from $input"
        }
        if {$mark ne [dict get {rise ^ fall v} $edge]} {
            error "the report from $input starts on the wrong edge"
        }
        set reported [expr {$arrival - $start - [lindex $latencies 3] - $library_setup}]
        lappend results "setup $input $edge" [dict get $setup $edge] $reported
    }

    # Clock-to-output as the arrival after the launching edge at 0
    foreach edge {rise fall} {
        set text [report_path -${edge}_to [get_ports $output]]
        if {![regexp -line {^\s*\S+\s+(\S+)\s+clock clk \(rise edge\)$} $text -> launch]
            || ![regexp -line {^\s+(\S+)\s+data arrival time$} $text -> arrival]} {
            error "unparsed report to $output"
        }
        lappend results "clock to $output $edge" [dict get $delay $edge] [expr {$arrival - $launch}]
    }

    set worst 0.0
    puts [format "%-34s %12s %12s %10s" Arc "Liberty (ps)" "Report (ps)" "Diff (ps)"]
    foreach {arc modelled reported} $results {
        set difference [expr {$modelled - $reported}]
        set worst [expr {max($worst, abs($difference))}]
        puts [format "%-34s %12.3f %12.3f %10.3f" $arc $modelled $reported $difference]
    }
    puts [format "Load at %s: %.3f fF" $output $output_load]
    if {$worst > $tolerance} {
        error [format "the SS model differs from the database by %.3f ps, more than %.1f ps" $worst $tolerance]
    }
} on error {message} {
    puts "VIEWS CHECK FAIL: $message"
    exit 1
}

puts [format "VIEWS CHECK PASS: ports of LEF, 3 Liberty and 2 netlists match the RTL, LEF %s x %s um, arcs within %.3f ps" \
    $lef_width $lef_height $worst]
