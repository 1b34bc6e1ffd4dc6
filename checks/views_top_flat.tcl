# ==============================================================================
# views_top_flat.tcl                Trial top timed flat at one corner
# ==============================================================================

suppress_msg 1212

source flow/views_common.tcl
source checks/views_top_common.tcl

set corner       [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set check        [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : "setup"}]
set result       $top_dir/flat_$corner.txt
set fault_result $top_dir/flat_${corner}_faults.txt
file delete $result $fault_result

# A port path whose slack through the model is better than its flat slack by
# more than this is a fault of the views
set tolerance 5.0

# Leaf pins on a net and on every net below it in the hierarchy
proc leaf_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

proc inside_block {pin} {
    return [string match u_block/* [get_full_name $pin]]
}

# A copy of a SPEF whose net NAME joins its port to every load by 0.001 ohm
# and no capacitance, the rest as extracted
proc ideal_net_spef {source target name} {
    set text [read_text $source]
    if {![regexp -line "^(\\*\\d+) [string map {[ \\[ ] \\]} $name]\$" $text -> index]} {
        error "$source has no net $name in its name map"
    }
    set start [string first "\n*D_NET $index " $text]
    set end   [string first "\n*END" $text $start]
    if {$start < 0 || $end < 0} {
        error "$source has no parasitics of net $name"
    }
    set body [string range $text $start $end]
    if {![regexp {\*CONN\n(.*?)\n\*CAP} $body -> connections]} {
        error "$source: unparsed connections of net $name"
    }
    set resistors {}
    foreach line [split $connections \n] {
        if {[regexp {^\*I (\S+) I } $line -> node]} {
            lappend resistors "[expr {[llength $resistors] + 1}] $name $node 0.001"
        } elseif {![regexp "^\\*P $name I\$" $line]} {
            error "$source: unexpected connection of net $name: $line"
        }
    }
    set ideal "\n*D_NET $index 0\n*CONN\n$connections\n*CAP\n*RES\n[join $resistors \n]"
    set file [open $target w]
    puts -nonewline $file [string replace $text $start $end-1 $ideal]
    close $file
    return [llength $resistors]
}

# Model slack of each block pin and its path reports, from the model run
proc model_results {corner} {
    global top_dir
    set slacks {}
    foreach line [split [string trim [read_text $top_dir/timing_${corner}_pins.txt]] \n] {
        if {[lindex $line 0] ne "pin" || [llength $line] != 5} {
            error "$top_dir/timing_${corner}_pins.txt: unparsed line: $line"
        }
        lassign $line - name direction setup hold
        dict set slacks $name [dict create direction $direction setup $setup hold $hold]
    }
    set paths {}
    set text "\n[read_text $top_dir/timing_${corner}_paths.txt]"
    foreach chunk [lrange [split [string map [list "\n### " \x01] $text] \x01] 1 end] {
        set first [string first \n $chunk]
        lassign [string range $chunk 0 $first-1] check name
        dict set paths $check $name [string range $chunk $first+1 end]
    }
    return [list $slacks $paths]
}

try {
    if {$corner ni $corners} {
        error "unknown corner '$corner'"
    }
    switch $check {
        setup   { set side max }
        hold    { set side min }
        default { error "unknown check '$check'" }
    }
    set mean [budget_mean $corner]
    lassign [model_results $corner] model_slacks model_paths
    if {[dict size $model_slacks] == 0} {
        error "no block pin in $top_dir/timing_${corner}_pins.txt"
    }

    # --------------------------------------------------------------------------
    # Netlists and parasitics
    # --------------------------------------------------------------------------

    # The libraries as sign-off reads them
    foreach file [view_libraries $corner copies] {
        read_liberty $file
    }

    set block_netlist $views/$design.v
    set block_spef    $views/${design}_$corner.spef
    foreach file [list $top_dir/$top.v $top_dir/$top.spef $block_netlist $block_spef] {
        if {![file exists $file] || [file size $file] == 0} {
            error "$file is missing or empty"
        }
    }
    read_verilog $top_dir/$top.v
    read_verilog $block_netlist
    link_design $top
    if {[get_cells -quiet u_block] eq "" || [get_property [get_cells u_block] ref_name] ne $design} {
        error "$top has no instance u_block of $design"
    }

    # The model run's clock is ideal up to the block's pin, where the
    # model's arcs start from a sharp edge. The top's clk net is one
    # unbuffered net over the die, which would give the far registers edges
    # of 830 ps and slow the edge at the block's pin. It is therefore read as
    # an ideal star, while the block's own wire from its pin to its root
    # buffers (29 ps at SS) stays as extracted.
    set top_spef $top_dir/${top}_flat.spef
    set clock_loads [ideal_net_spef $top_dir/$top.spef $top_spef clk]

    # The top's wires first: OpenSTA adds the block's extraction of a port
    # net to the top's network of that net, where reading the top's
    # afterwards would replace the whole network
    set messages [captured {
        read_spef $top_spef
        read_spef -path u_block $block_spef
    }]
    puts -nonewline $messages
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings reading the parasitics, the first: [lindex $warnings 0]"
    }

    # A driver without a load is the only one allowed without parasitics: the
    # open QN of an output's register, and macro outputs that the block
    # leaves unread
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "unparsed parasitic annotation report"
    }
    if {$partial != 0} {
        error "$partial drivers partially annotated"
    }
    set unloaded 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "unparsed line in the parasitic annotation report: $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [leaf_pins $net]] > 1} {
            error "$name drives a net without parasitics"
        }
        incr unloaded
    }
    puts "Parasitics: [file tail $top_spef] with clk ideal to its $clock_loads loads, u_block from [file tail $block_spef], $unloaded drivers without a load unannotated"

    # --------------------------------------------------------------------------
    # Clock and mode
    # --------------------------------------------------------------------------

    # The block's clock is propagated from the top's clk through the top's
    # wire and the block's own tree. The top's registers stand for the port
    # registers of the neighbours, which the top balances to the block's
    # mean arrival. They keep that ideal latency, as in the model run, so
    # that the two runs differ only in the block.
    create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set registers [get_pins */CLK]
    if {[llength $registers] == 0} {
        error "no register clock pin in the top"
    }
    set_clock_latency $mean $registers
    puts [format "%s: block clock propagated from clk, %d top register clock pins at %.1f ps" \
        [string toupper $corner] [llength $registers] $mean]

    # The model is written in the func mode, which holds scan_enable at 0
    set scan_driver [lmap pin [leaf_pins [get_nets -of_objects [get_pins u_block/scan_enable]]] {
        if {[inside_block $pin] || [get_property $pin direction] ne "output"} continue
        set pin
    }]
    if {[llength $scan_driver] != 1} {
        error "no single driver of scan_enable in the top"
    }
    set_case_analysis 0 $scan_driver

    set margins [apply_margins]
    puts [format "%s: OCV derate %.2f early and %.2f late on cells and nets, uncertainty %.1f ps setup and %.1f ps hold" \
        [string toupper $corner] [dict get $margins early] [dict get $margins late] \
        [dict get $margins setup] [dict get $margins hold]]

    # Sign-off gives the macro's typical-only Liberty 10% in place of 5%
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

    # --------------------------------------------------------------------------
    # Slack of every block pin
    # --------------------------------------------------------------------------

    # A hierarchical pin carries no slack in OpenSTA. An input's paths are
    # read at the loads inside the block, an output's at the loads outside,
    # since neither load sees any other path.
    set flat_slacks {}
    dict for {name entry} $model_slacks {
        set direction [dict get $entry direction]
        set net [get_nets -quiet -of_objects [get_pins u_block/$name]]
        if {$net eq ""} {
            error "no top net on u_block/$name"
        }
        set loads {}
        foreach pin [leaf_pins $net] {
            if {[get_property $pin direction] eq "input"
                && [inside_block $pin] == ($direction eq "input")} {
                lappend loads $pin
            }
        }
        if {[llength $loads] == 0} {
            error "no load of $name [expr {$direction eq "input" ? "inside" : "outside"}] the block"
        }
        set slack INF
        foreach pin $loads {
            set value [get_property $pin slack_$side]
            if {[timed $value] && (![timed $slack] || $value < $slack)} {
                set slack $value
            }
        }
        dict set flat_slacks $name $slack
    }

    # --------------------------------------------------------------------------
    # Model against flat
    # --------------------------------------------------------------------------

    set group_pins  {}
    set group_timed {}
    set worst       {}
    set untimed     {}
    set partly      {}
    set faults      {}
    dict for {name entry} $model_slacks {
        set model [dict get $entry $check]
        set flat  [dict get $flat_slacks $name]
        set group [group_of $name]
        dict incr group_pins $group
        if {![timed $model] && ![timed $flat]} {
            lappend untimed $name
            continue
        }
        if {![timed $model] || ![timed $flat]} {
            lappend partly "$name (model $model, flat $flat)"
            continue
        }
        dict incr group_timed $group
        set excess [expr {$model - $flat}]
        foreach {key value} [list model $model flat $flat excess [expr {-$excess}]] {
            if {![dict exists $worst $group $key] || $value < [lindex [dict get $worst $group $key] 0]} {
                dict set worst $group $key [list $value $name]
            }
        }
        if {$excess > $tolerance} {
            lappend faults [list $excess $name $model $flat]
        }
    }

    # --------------------------------------------------------------------------
    # Table
    # --------------------------------------------------------------------------

    set label [string toupper $corner]
    set file  [open $result w]
    puts $file [list check $check $tolerance]
    puts [format "\n%s %s slack of the port paths, ps" $label $check]
    puts [format "%-16s %5s %5s %9s %-18s %9s %-18s %9s %-18s" \
        Group Pins Timed Model at Flat at "Model-flat" at]
    foreach group $group_order {
        if {![dict exists $group_pins $group]} {
            error "no block pin in group $group"
        }
        set pins [dict get $group_pins $group]
        if {![dict exists $group_timed $group]} {
            puts [format "%-16s %5d %5d %9s %-18s %9s %-18s %9s %-18s" $group $pins 0 - "" - "" - ""]
            puts $file [list group $group $pins 0 - - -]
            continue
        }
        lassign [dict get $worst $group model] model model_pin
        lassign [dict get $worst $group flat] flat flat_pin
        lassign [dict get $worst $group excess] excess excess_pin
        set excess [expr {-$excess}]
        set timed_pins [dict get $group_timed $group]
        puts [format "%-16s %5d %5d %9.1f %-18s %9.1f %-18s %9.1f %-18s" $group \
            $pins $timed_pins $model $model_pin $flat $flat_pin $excess $excess_pin]
        puts $file [list group $group $pins $timed_pins $model $flat $excess]
    }
    foreach name [lsort -dictionary $untimed] {
        puts $file [list untimed $name]
    }

    # --------------------------------------------------------------------------
    # Faults
    # --------------------------------------------------------------------------

    # Every fault is listed, and the worst of each group is reported both
    # ways: through the model as the model run timed it, and flat
    set faults [lsort -real -decreasing -index 0 $faults]
    set traced {}
    set trace [open $fault_result w]
    foreach fault $faults {
        lassign $fault excess name model flat
        puts $file [list fault $name $model $flat]
        set group [group_of $name]
        if {[dict exists $traced $group]} {
            continue
        }
        dict set traced $group $name
        if {![dict exists $model_paths $check $name]} {
            error "no model $check path through u_block/$name in $top_dir/timing_${corner}_paths.txt"
        }
        puts $trace [format "### %s %s: model %.3f ps, flat %.3f ps, %.3f ps better through the model" \
            $check $name $model $flat $excess]
        puts $trace "--- model"
        puts $trace [dict get $model_paths $check $name]
        puts $trace "--- flat"
        puts $trace [path_text -through [get_pins u_block/$name] -path_delay $side]
    }
    close $trace
    if {[llength $faults]} {
        puts [format "%d port paths more than %.1f ps better through the model than flat, the worst by %.1f ps at %s" \
            [llength $faults] $tolerance [lindex $faults 0 0] [lindex $faults 0 1]]
        puts "Paths of the worst in each group: $fault_result"
    }

    set endpoints [captured {report_worst_slack -$side -digits 1}]
    puts "Every endpoint, block inside too: [string trim $endpoints]"
    close $file

    # --------------------------------------------------------------------------
    # Verdict
    # --------------------------------------------------------------------------

    if {[llength $partly]} {
        error "timed one way only: [join $partly {, }]"
    }
    if {[lsort -dictionary $untimed] ne [lsort -dictionary [dict keys $untimed_reasons]]} {
        error "untimed block pins {[lsort -dictionary $untimed]}, expected {[lsort -dictionary [dict keys $untimed_reasons]]}"
    }
    if {[llength $faults]} {
        error [format "%d port paths more than %.1f ps better through the model than flat, the worst %s by %.1f ps" \
            [llength $faults] $tolerance [lindex $faults 0 1] [lindex $faults 0 0]]
    }
    set failing {}
    dict for {group entry} $worst {
        lassign [dict get $entry flat] slack name
        if {$slack < 0} {
            lappend failing [format "%s %.1f ps at %s" $group $slack $name]
        }
    }
    if {[llength $failing]} {
        error "negative flat $check slack: [join $failing {; }]"
    }
} on error {message} {
    catch {
        set file [open $result a]
        puts $file [list fail $message]
        close $file
    }
    puts "VIEWS TOP FLAT FAIL: [string toupper $corner] $check: $message"
    exit 1
}

set file [open $result a]
puts $file pass
close $file
puts [format "VIEWS TOP FLAT %s %s PASS: every port path within %.1f ps of the model" \
    [string toupper $corner] [string toupper $check] $tolerance]
