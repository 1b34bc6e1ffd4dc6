# ==============================================================================
# views_top_timing.tcl              Port paths of the trial top at one corner
# ==============================================================================

suppress_message STA 1212

source flow/views_common.tcl
source checks/views_top_common.tcl

set corner      [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set result      $top_dir/timing_$corner.txt
set pin_result  $top_dir/timing_${corner}_pins.txt
set path_result $top_dir/timing_${corner}_paths.txt
file delete $result $pin_result $path_result

# Pins of a Liberty model, name to text
proc model_pins {name} {
    set pins {}
    foreach chunk [lrange [split [string map {pg_pin( supply( pin( \x01} [read_text $name]] \x01] 1 end] {
        if {![regexp {^"?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $chunk -> pin direction]} {
            error "$name: unparsed pin [string range $chunk 0 40]"
        }
        dict set pins $pin $chunk
    }
    return $pins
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

proc report_path {args} {
    set text [path_text {*}$args]
    puts -nonewline $text
    return $text
}

# Setup and hold slack of every signal pin of the block
proc pin_slacks {u_block} {
    set groups     {}
    set worst      {}
    set untimed    {}
    set partly     {}
    set directions {}
    set slacks     {}
    foreach iterm [$u_block getITerms] {
        set mterm [$iterm getMTerm]
        set name  [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL" || $name eq "clk"} {
            continue
        }
        dict set directions $name [string tolower [$mterm getIoType]]
        set pin   [get_pins u_block/$name]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        set group [group_of $name]
        dict set slacks $name [list $setup $hold]
        dict incr groups $group
        if {![timed $setup] && ![timed $hold]} {
            lappend untimed $name
        } elseif {![timed $setup] || ![timed $hold]} {
            lappend partly "$name (setup $setup, hold $hold)"
        } else {
            foreach {check slack} [list setup $setup hold $hold] {
                if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
                    dict set worst $group $check [list $slack $name]
                }
            }
        }
    }
    return [list $directions $groups $worst $untimed $partly $slacks]
}

try {
    if {$corner ni $corners} {
        error "unknown corner '$corner'"
    }
    set mean [budget_mean $corner]

    # --------------------------------------------------------------------------
    # Models
    # --------------------------------------------------------------------------

    set model       $views/${design}_$corner.lib
    set early_model $views/${design}_${corner}_early.lib
    set model_pins  [model_pins $model]
    set early_pins  [model_pins $early_model]

    set arcless [lsort [lmap name [dict keys $model_pins] {
        if {[string first "timing()" [dict get $model_pins $name]] >= 0} continue
        set name
    }]]
    if {$arcless ne [lsort [dict keys $untimed_reasons]]} {
        error "$model: pins without an arc {$arcless}, expected {[lsort [dict keys $untimed_reasons]]}"
    }

    # Insertion delay of the block, the same in both models
    set tree {}
    foreach side {min max} {
        foreach {label pins} [list $model $model_pins $early_model $early_pins] {
            if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);} $side] \
                    [dict get $pins clk] -> rise fall]} {
                error "$label: no ${side}_clock_tree_path arc on clk"
            }
            if {[dict exists $tree $side] && [dict get $tree $side] ne [dict create rise $rise fall $fall]} {
                error "$early_model: ${side}_clock_tree_path differs from $model"
            }
            dict set tree $side [dict create rise $rise fall $fall]
        }
    }

    # --------------------------------------------------------------------------
    # Top at the corner
    # --------------------------------------------------------------------------

    foreach file [list $top_dir/$top.odb $top_dir/$top.spef] {
        if {![file exists $file] || [file size $file] == 0} {
            error "$file is missing or empty"
        }
    }
    foreach file [view_libraries $corner] {
        read_liberty $file
    }
    read_liberty -max $model
    read_liberty -min $early_model
    read_db $top_dir/$top.odb
    read_spef $top_dir/$top.spef

    set block   [ord::get_db_block]
    set u_block [$block findInst u_block]
    if {$u_block eq "NULL" || [[$u_block getMaster] getName] ne $design} {
        error "$top_dir/$top.odb has no instance u_block of $design"
    }

    # The open QN of an output's register is the only driver allowed without
    # parasitics
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        error "unparsed parasitic annotation report"
    }
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {[regexp {^(\S+)/(\S+)$} $pin -> inst_name pin_name]
            && [[[$block findInst $inst_name] findITerm $pin_name] getNet] ne "NULL"} {
            error "$pin drives a net without parasitics"
        }
    }

    # --------------------------------------------------------------------------
    # Clock
    # --------------------------------------------------------------------------

    create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]

    # OpenSTA takes an ideal latency on a macro's clock pin for the latency of
    # the macro's registers, and takes the model's clock tree arc off it to
    # reach the pin (min on early paths, max on late ones). The model's arcs
    # count from the pin, so the pin gets the tree arcs as its latency, which
    # puts it at 0.
    set block_clock [get_pins u_block/clk]
    foreach side {min max} {
        foreach edge {rise fall} {
            set_clock_latency -$side -$edge [dict get $tree $side $edge] $block_clock
        }
    }

    set registers [lmap iterm [[$block findNet clk] getITerms] {
        if {[$iterm getInst] eq $u_block} continue
        format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set_clock_latency $mean [get_pins $registers]
    puts [format "%s: u_block/clk at 0 ps, %d register clock pins at %.1f ps" \
        [string toupper $corner] [llength $registers] $mean]

    # --------------------------------------------------------------------------
    # Slack of every block pin
    # --------------------------------------------------------------------------

    # The clock arrivals below are read before the margins are set, so that
    # the report's arcs and latencies are the model's own
    lassign [pin_slacks $u_block] directions groups worst untimed partly slacks

    # --------------------------------------------------------------------------
    # Clock arrivals on the worst paths
    # --------------------------------------------------------------------------

    # On the worst input and output path of each check, the register's clock
    # must arrive at the mean and the block's clock pin at 0: after the macro
    # clock tree delay for an input, and through the model's arc at the load
    # for an output
    set arrivals {}
    foreach {side check} {max setup min hold} {
        set worst_of {input {} output {}}
        dict for {group entry} $worst {
            lassign [dict get $entry $check] slack name
            set direction [dict get $directions $name]
            set held [dict get $worst_of $direction]
            if {$held eq "" || $slack < [lindex $held 0]} {
                dict set worst_of $direction [list $slack $name]
            }
        }
        dict for {direction entry} $worst_of {
            if {$entry eq ""} {
                error "no timed $direction pin"
            }
            set name [lindex $entry 1]
            set text [report_path -through [get_pins u_block/$name] -path_delay $side]
            set latencies [regexp -all -inline -line {^\s*(\S+)\s+\S+\s+clock network delay \(ideal\)$} $text]
            if {[llength $latencies] != 4} {
                error "unparsed $check report through u_block/$name"
            }
            lassign [lmap {match delay} $latencies {set delay}] launch capture
            if {$direction eq "input"} {
                set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock clk \(rise edge\)$} $text]
                if {[llength $edges] != 4
                    || ![regexp -line {^\s*\S+\s+(\S+)\s+macro clock tree delay$} $text -> pin_time]} {
                    error "no macro clock tree delay in the $check report through u_block/$name"
                }
                set register  $launch
                set block_pin [expr {$pin_time - [lindex $edges 3]}]
                set label     [format "u_block/clk at %.3f ps" $block_pin]
            } else {
                set line [lsearch -inline -glob [split $text \n] "* u_block/[string map {[ \\[ ] \\]} $name] (*"]
                if {![regexp {^\s*(\S+)\s+\S+\s+(\S+) ([v^]) } $line -> load time mark]
                    || ![regexp -line {^\s*\S+\s+(\S+)\s+clock clk \(rise edge\)$} $text -> edge_time]} {
                    error "unparsed $check report through u_block/$name"
                }
                set chunk [dict get [expr {$side eq "max" ? $model_pins : $early_pins}] $name]
                set table [expr {$mark eq "^" ? "cell_rise" : "cell_fall"}]
                if {![regexp [format {%s\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $table] $chunk -> axis values]} {
                    error "no $table table at $name"
                }
                set arc [table_value [split [string map {" " ""} $axis] ,] [split [string map {" " ""} $values] ,] $load]
                set register  $capture
                set block_pin [expr {$time - $edge_time - $arc}]
                set label     [format "clock to output %.3f ps, model arc %.3f ps at %.3f fF" \
                    [expr {$time - $edge_time}] $arc $load]
            }
            lappend arrivals [format "%-5s %-6s %-18s register clock at %.3f ps, %s" \
                $check $direction $name $register $label]
            if {abs($register - $mean) > 0.001 || abs($block_pin) > 1.0} {
                error [format "%s path through u_block/%s: register clock at %.3f ps, block clock pin at %.3f ps" \
                    $check $name $register $block_pin]
            }
        }
    }

    # --------------------------------------------------------------------------
    # Margins
    # --------------------------------------------------------------------------

    set margins [apply_margins]
    puts [format "%s: OCV derate %.2f early and %.2f late on cells and nets, uncertainty %.1f ps setup and %.1f ps hold" \
        [string toupper $corner] [dict get $margins early] [dict get $margins late] \
        [dict get $margins setup] [dict get $margins hold]]
    lassign [pin_slacks $u_block] directions groups worst untimed partly slacks

    # --------------------------------------------------------------------------
    # Edges
    # --------------------------------------------------------------------------

    # The model's input checks hold up to each input's edge limit, so every
    # edge in the top must meet its limit, at the block's pins as at the
    # top's own cells. The clk net is left out: it is ideal here and in the
    # flat run, and stands for the top's clock tree.
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set slow_edges {}
    set clock_edges 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            if {[get_full_name [get_nets -of_objects [get_pins $pin]]] ne "clk"} {
                lappend slow_edges [format "%s %.1f ps of %.1f ps" $pin $slew $limit]
            } else {
                incr clock_edges
            }
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed line in the slew report: $line"
        }
    }

    set slowest {}
    foreach {name direction} $directions {
        if {$direction ne "input"} {
            continue
        }
        if {![regexp {\n\s*max_transition : (\S+);} [dict get $model_pins $name] -> limit]} {
            error "$model: no max_transition at $name"
        }
        set slew [get_property [get_pins u_block/$name] slew_max]
        if {$slowest eq "" || $limit - $slew < [lindex $slowest 2] - [lindex $slowest 1]} {
            set slowest [list $name $slew $limit]
        }
    }
    puts [format "%s: slowest edge at a block input %.1f ps at %s, limit %.1f ps; %d edges over their limits, and %d on clk" \
        [string toupper $corner] [lindex $slowest 1] [lindex $slowest 0] [lindex $slowest 2] [llength $slow_edges] $clock_edges]

    # Each block pin's slack and its worst paths, which the flat run compares
    set pin_file  [open $pin_result w]
    set path_file [open $path_result w]
    foreach name [lsort -dictionary [dict keys $slacks]] {
        lassign [dict get $slacks $name] setup hold
        puts $pin_file [list pin $name [dict get $directions $name] $setup $hold]
        foreach {side check slack} [list max setup $setup min hold $hold] {
            if {[timed $slack]} {
                puts $path_file "### $check $name"
                puts -nonewline $path_file [path_text -through [get_pins u_block/$name] -path_delay $side]
            }
        }
    }
    close $pin_file
    close $path_file

    # --------------------------------------------------------------------------
    # Table
    # --------------------------------------------------------------------------

    set file [open $result w]
    puts "Clock arrivals on the worst paths:"
    foreach line $arrivals {
        puts "  $line"
    }
    puts [format "\n%-16s %5s %5s %10s %-20s %10s %-20s" Group Pins Timed "Setup" "at" "Hold" "at"]
    foreach group $group_order {
        if {![dict exists $groups $group]} {
            error "no block pin in group $group"
        }
        set timed_pins 0
        foreach name [dict keys $directions] {
            if {[group_of $name] eq $group && $name ni $untimed} {
                incr timed_pins
            }
        }
        if {[dict exists $worst $group]} {
            lassign [dict get $worst $group setup] setup setup_pin
            lassign [dict get $worst $group hold] hold hold_pin
            puts [format "%-16s %5d %5d %10.1f %-20s %10.1f %-20s" \
                $group [dict get $groups $group] $timed_pins $setup $setup_pin $hold $hold_pin]
            puts $file [list group $group [dict get $groups $group] $timed_pins $setup $hold]
        } else {
            puts [format "%-16s %5d %5d %10s %-20s %10s %-20s" \
                $group [dict get $groups $group] 0 - "" - ""]
            puts $file [list group $group [dict get $groups $group] 0 - -]
        }
    }
    foreach name [lsort -dictionary $untimed] {
        set reason [expr {[dict exists $untimed_reasons $name] ? [dict get $untimed_reasons $name] : "unexpected"}]
        puts "Untimed: $name, $reason, no arc in the model"
        puts $file [list untimed $name $reason]
    }
    puts $file [list edge {*}$slowest [llength $slow_edges]]
    close $file

    # --------------------------------------------------------------------------
    # Verdict
    # --------------------------------------------------------------------------

    if {[llength $partly]} {
        error "timed on one side only: [join $partly {, }]"
    }
    if {[lsort -dictionary $untimed] ne [lsort -dictionary [dict keys $untimed_reasons]]} {
        error "untimed block pins {[lsort -dictionary $untimed]}, expected {[lsort -dictionary [dict keys $untimed_reasons]]}"
    }
    if {[llength $slow_edges]} {
        error "[llength $slow_edges] edges over their limits: [join [lrange $slow_edges 0 4] {, }]"
    }
    set failing {}
    dict for {group entry} $worst {
        foreach check {setup hold} {
            lassign [dict get $entry $check] slack name
            if {$slack < 0} {
                lappend failing [format "%s %s %.1f ps at %s" $group $check $slack $name]
            }
        }
    }
    if {[llength $failing]} {
        error "negative slack: [join $failing {; }]"
    }
} on error {message} {
    catch {
        set file [open $result a]
        puts $file [list fail $message]
        close $file
    }
    puts "VIEWS TOP FAIL: [string toupper $corner]: $message"
    exit 1
}

set file [open $result a]
puts $file pass
close $file
puts "VIEWS TOP TIMING [string toupper $corner] PASS: every timed block pin meets setup and hold"
