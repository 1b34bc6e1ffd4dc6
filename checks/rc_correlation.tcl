# ==============================================================================
# rc_correlation.tcl                Wire parasitic estimates against extraction
# ==============================================================================

suppress_message STA 1212

foreach name {SS_LIBS MACRO_LIB FLOW_SDC RC_TCL CTS_WIRE_LAYER SIGNAL_LAYERS CLOCK_LAYERS GRT_ADJUSTMENT} {
    if {![info exists ::env($name)]} {
        error "$name is not set, run through make"
    }
}

# Settings from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database    [setting RC_DB build/lochsa_sus/5_2_route.odb]
set spef        [setting RC_SPEF [file rootname $database].spef]
set rc_file     [setting RC_FILE $::env(RC_TCL)]
set clock_layer [setting RC_CLOCK_LAYER $::env(CTS_WIRE_LAYER)]
set out_dir     [setting RC_DIR build/rc_correlation]
set name        [setting RC_NAME [file rootname [file tail $rc_file]]]
set tolerance   [setting RC_TOLERANCE_PCT 10]
set scan_limit  [setting RC_SCAN_TOLERANCE_PS 15]
set floor_ps    [setting RC_FLOOR_PS 1.0]

# ==============================================================================
# Sessions
# ==============================================================================

# Total resistance of each net in a SPEF, in ohm
proc spef_resistances {file} {
    set channel [open $file]
    set scale 1.0
    set names {}
    set totals {}
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3 MOHM 1e6} $unit]}]
        } elseif {$line eq "*NAME_MAP"} {
            set section map
        } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index full]} {
            dict set names $index $full
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            set net [string map {\\ ""} $net]
            dict set totals $net 0.0
            set section net
        } elseif {$line eq "*RES"} {
            set section res
        } elseif {[string match {\**} $line]} {
            set section ""
        } elseif {$section eq "res" && [regexp {^\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            dict set totals $net [expr {[dict get $totals $net] + $value * $scale}]
        }
    }
    close $channel
    if {![dict size $totals]} {
        error "no nets in $file"
    }
    return $totals
}

# Every net with one driver and at least one load gives one line: name,
# driver slew (ps), total and wire capacitance (fF), resistance (ohm) and,
# for each load, its pin, slew and wire delay (ps). Slews and delays are the
# larger of rise and fall at SS. The resistance comes from the timer's
# parasitic network, or for estimates from their SPEF, since the timer
# keeps no network of them.
proc write_nets {file {resistances {}}} {
    set scene [sta::cmd_scene]
    set channel [open $file.part w]
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} {
            continue
        }
        set drivers {}
        set loads {}
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_driver]} {
                lappend drivers $pin
            } elseif {[$pin is_load]} {
                lappend loads $pin
            }
        }
        $iterator finish
        if {[llength $drivers] != 1 || [llength $loads] == 0} {
            continue
        }
        set driver [lindex $drivers 0]

        set delays {}
        foreach vertex [$driver vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
                dict set delays [get_full_name [$edge to_pin]] $delay
            }
            $edges finish
        }

        set record [list [get_full_name $net] \
            [format %.2f [get_property $driver slew_max]] \
            [format %.4f [expr {[$net capacitance $scene max] * 1e15}]] \
            [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
            [format %.2f [expr {[dict size $resistances] ?
                [dict get $resistances [get_full_name $net]] : [rsz::sum_parasitic_network_resist $net]}]]]
        foreach load $loads {
            set pin [get_full_name $load]
            set delay [expr {[dict exists $delays $pin] ? [dict get $delays $pin] : 0.0}]
            lappend record $pin [format %.2f [get_property $load slew_max]] [format %.2f $delay]
        }
        puts $channel $record
    }
    close $channel
    file rename -force $file.part $file
}

# Routed length of each net per layer, in um, and vias per cut layer, from
# the router's wires or from global routes
proc write_lengths {file source} {
    set tech  [ord::get_db_tech]
    set units [$tech getDbUnitsPerMicron]
    set layers {}
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "V0"} {
            lappend layers [$layer getNumber] [$layer getType]
            lappend names [$layer getName]
        }
    }
    set channel [open $file.part w]
    puts $channel [list layers {*}$names]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$source eq "detailed"} {
            if {[$net getWire] eq "NULL"} {
                continue
            }
            set lengths [drt::route_layer_lengths [$net getWire]]
        } else {
            set lengths [grt::route_layer_lengths $net]
        }
        # The database escapes brackets in names and the timer does not
        set record [list [string map {\\ ""} [$net getName]]]
        foreach {number type} $layers {
            set value [lindex $lengths $number]
            if {$value eq ""} {
                set value 0
            }
            lappend record [expr {$type eq "ROUTING" ? $value / double($units) : $value}]
        }
        puts $channel $record
    }
    close $channel
    file rename -force $file.part $file
}

if {[info exists ::env(RC_SESSION)]} {
    source flow/load.tcl

    read_libraries
    read_db $database
    set ::clock_tree_built 1
    read_constraints

    if {$::env(RC_SESSION) eq "extracted"} {

        # ----------------------------------------------------------------------
        # Extraction
        # ----------------------------------------------------------------------

        read_spef $spef
        utl::redirectStringBegin
        report_parasitic_annotation
        set text [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
            error "unread parasitic annotation report:\n$text"
        }
        puts "PARASITICS $spef, $unannotated drivers unannotated"
        write_nets $out_dir/extracted.txt
        write_lengths $out_dir/extracted_lengths.txt detailed

        # ----------------------------------------------------------------------
        # Net classes
        # ----------------------------------------------------------------------

        # Buffer and inverter trees from each root net
        proc tree {roots} {
            set found {}
            set queue $roots
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                set name [get_full_name $net]
                if {[dict exists $found $name]} {
                    continue
                }
                dict set found $name 1
                foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set cell [get_cells -of_objects $pin]
                    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                        continue
                    }
                    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                        lappend queue [get_nets -of_objects $output]
                    }
                }
            }
            return $found
        }

        set scan_nets [tree [get_nets scan_enable]]
        set reset_roots [list [get_nets rst_n]]
        foreach pin [get_pins -of_objects [get_cells -hierarchical u_reset*] -filter "direction==output"] {
            lappend reset_roots [get_nets -of_objects $pin]
        }
        set reset_nets [tree $reset_roots]
        set gate_nets {}
        foreach pin [get_pins -of_objects [get_cells -hierarchical *u_icg_copy*] -filter "lib_pin_name==SE"] {
            dict set gate_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
        if {![dict size $scan_nets] || ![dict size $gate_nets] || ![dict size $reset_nets]} {
            error "no scan enable, clock gate enable or reset nets found"
        }

        set channel [open $out_dir/classes.txt.part w]
        foreach net [get_nets *] {
            set net_name [get_full_name $net]
            set drivers {}
            set iterator [$net pin_iterator]
            while {[$iterator has_next]} {
                set pin [$iterator next]
                if {[$pin is_driver]} {
                    lappend drivers $pin
                }
            }
            $iterator finish
            if {[dict exists $gate_nets $net_name]} {
                set class scan_enable_icg
            } elseif {[dict exists $scan_nets $net_name]} {
                set class scan_enable
            } elseif {[dict exists $reset_nets $net_name]} {
                set class reset
            } elseif {[llength $drivers] == 1 && [get_property [lindex $drivers 0] clocks] ne ""} {
                set class clock
            } else {
                set class signal
            }
            puts $channel [list $net_name $class]
        }
        close $channel
        file rename -force $out_dir/classes.txt.part $out_dir/classes.txt

    } else {

        # ----------------------------------------------------------------------
        # Estimates on the flow's wire parasitics
        # ----------------------------------------------------------------------

        source $rc_file
        if {$clock_layer ne "none"} {
            set_wire_rc -clock -layer $clock_layer
        }
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

        estimate_parasitics -placement -spef_file $out_dir/placement_$name.spef
        write_nets $out_dir/placement_$name.txt [spef_resistances $out_dir/placement_$name.spef]

        # The router's wires are dropped so that global route starts from the
        # pins alone, as it does in the flow
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
        global_route -allow_congestion
        estimate_parasitics -global_routing -spef_file $out_dir/global_route_$name.spef
        write_nets $out_dir/global_route_$name.txt [spef_resistances $out_dir/global_route_$name.spef]
        write_lengths $out_dir/global_route_lengths_$name.txt global
    }
    exit 0
}

# ==============================================================================
# Comparison
# ==============================================================================

foreach file [list $database $spef $rc_file $::env(FLOW_SDC)] {
    if {![file exists $file]} {
        puts "RC CORRELATION FAIL: $file does not exist"
        exit 1
    }
}
file mkdir $out_dir
foreach file [list extracted.txt extracted_lengths.txt classes.txt placement_$name.txt \
                  global_route_$name.txt global_route_lengths_$name.txt] {
    file delete -force $out_dir/$file
}

# ------------------------------------------------------------------------------
# Two sessions at once
# ------------------------------------------------------------------------------

set threads [expr {[info exists ::env(THREADS)] ? max(2, $::env(THREADS)) : 4}]
set script  [file normalize [info script]]
set running {}
foreach {session session_threads} [list extracted 1 estimated [expr {$threads - 1}]] {
    set ::env(RC_SESSION) $session
    set log $out_dir/${session}_$name.log
    lappend running $session $log \
        [open "|openroad -no_init -no_splash -exit -threads $session_threads $script >& $log" w]
}
unset ::env(RC_SESSION)
set failed 0
foreach {session log channel} $running {
    if {[catch {close $channel} result]} {
        puts "session $session failed, see $log"
        set failed 1
    }
}
if {$failed} {
    puts "RC CORRELATION FAIL: a session stopped"
    exit 1
}

# ------------------------------------------------------------------------------
# Reading the sessions
# ------------------------------------------------------------------------------

proc read_lines {file} {
    if {![file exists $file]} {
        puts "RC CORRELATION FAIL: $file was not written"
        exit 1
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    return $lines
}

# Net name to {driver_slew cap wire_cap res {pin {slew delay} ...}}
proc read_nets {file} {
    set nets {}
    foreach line [read_lines $file] {
        if {[catch {llength $line} count] || $count < 8 || ($count - 5) % 3} {
            puts "RC CORRELATION FAIL: unparsed line in $file: $line"
            exit 1
        }
        set loads {}
        foreach {pin slew delay} [lrange $line 5 end] {
            dict set loads $pin [list $slew $delay]
        }
        dict set nets [lindex $line 0] [list {*}[lrange $line 1 4] $loads]
    }
    return $nets
}

proc read_lengths {file} {
    set lines [read_lines $file]
    set head [lindex $lines 0]
    if {[lindex $head 0] ne "layers"} {
        puts "RC CORRELATION FAIL: no layer line in $file"
        exit 1
    }
    set lengths [dict create layers [lrange $head 1 end]]
    foreach line [lrange $lines 1 end] {
        if {[llength $line] != [llength $head]} {
            puts "RC CORRELATION FAIL: unparsed line in $file: $line"
            exit 1
        }
        dict set lengths [lindex $line 0] [lrange $line 1 end]
    }
    return $lengths
}

set extracted [read_nets $out_dir/extracted.txt]
set estimates [dict create \
    placement    [read_nets $out_dir/placement_$name.txt] \
    global_route [read_nets $out_dir/global_route_$name.txt]]
set routed  [read_lengths $out_dir/extracted_lengths.txt]
set planned [read_lengths $out_dir/global_route_lengths_$name.txt]
set classes {}
foreach line [read_lines $out_dir/classes.txt] {
    dict set classes {*}$line
}

set layer_names [dict get $routed layers]
set metals {}
foreach layer $layer_names {
    if {[string match M* $layer]} {
        lappend metals $layer
    }
}

# ------------------------------------------------------------------------------
# Per net
# ------------------------------------------------------------------------------

# The worst load is the one of largest extracted slew, and every source is
# read at that pin
proc fanout_bin {count} {
    foreach limit {1 3 7 15} label {1 2-3 4-7 8-15} {
        if {$count <= $limit} {
            return "fanout $label"
        }
    }
    return "fanout 16+"
}

set groups {}
set rows {}
set csv [open $out_dir/nets_$name.csv w]
puts $csv "net,class,fanout,layer,source,driver_slew_ps,load_slew_ps,wire_delay_ps,cap_ff,wire_cap_ff,res_ohm"
dict for {net values} $extracted {
    lassign $values driver_slew cap wire_cap res loads
    set worst ""
    set worst_slew -1
    dict for {pin figures} $loads {
        if {[lindex $figures 0] > $worst_slew} {
            set worst $pin
            set worst_slew [lindex $figures 0]
        }
    }
    set fanout [dict size $loads]
    set class [expr {[dict exists $classes $net] ? [dict get $classes $net] : "signal"}]

    set layer none
    if {[dict exists $routed $net]} {
        set best 0
        foreach value [dict get $routed $net] layer_name $layer_names {
            if {[string match M* $layer_name] && $value > $best} {
                set best $value
                set layer $layer_name
            }
        }
    }

    set group_names [list all "layer $layer"]
    switch $class {
        signal          {lappend group_names [fanout_bin $fanout]}
        scan_enable_icg {lappend group_names scan_enable scan_enable_icg}
        default         {lappend group_names $class}
    }

    set reference [list $driver_slew $worst_slew [lindex [dict get $loads $worst] 1] $cap $res]
    puts $csv [join [list $net $class $fanout $layer extracted {*}[lrange $reference 0 3] $wire_cap $res] ,]
    dict for {source nets} $estimates {
        if {![dict exists $nets $net] || ![dict exists [lindex [dict get $nets $net] 4] $worst]} {
            puts "RC CORRELATION FAIL: $net/$worst has no $source estimate"
            exit 1
        }
        lassign [dict get $nets $net] e_driver e_cap e_wire_cap e_res e_loads
        lassign [dict get $e_loads $worst] e_slew e_delay
        set estimate [list $e_driver $e_slew $e_delay $e_cap $e_res]
        puts $csv [join [list $net $class $fanout $layer $source {*}[lrange $estimate 0 3] $e_wire_cap $e_res] ,]
        foreach group $group_names {
            foreach metric {driver_slew slew delay cap res} ext $reference est $estimate {
                dict lappend groups [list $source $metric $group] [list $est $ext]
            }
        }
    }
}
close $csv

# ------------------------------------------------------------------------------
# Per group
# ------------------------------------------------------------------------------

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {min([llength $sorted] - 1, int(floor($fraction * ([llength $sorted] - 1) + 0.5)))}]
    return [lindex $sorted $index]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# A ratio is taken only above a small extracted value, so that nets of no
# wire do not swamp the mean
set ratio_floor {driver_slew 1.0 slew 1.0 delay 0.5 cap 0.05 res 1.0}

proc summary {pairs floor} {
    set differences {}
    set ratios {}
    set references {}
    foreach pair $pairs {
        lassign $pair est ext
        lappend differences [expr {$est - $ext}]
        lappend references $ext
        if {$ext > $floor} {
            lappend ratios [expr {$est / $ext}]
        }
    }
    if {![llength $ratios]} {
        set ratios {1.0}
    }
    return [list [llength $pairs] [mean $references] [mean $differences] \
        [percentile $differences 0.05] [percentile $differences 0.95] \
        [mean $ratios] [percentile $ratios 0.05] [percentile $ratios 0.95]]
}

set group_order {all clock scan_enable scan_enable_icg reset}
foreach label {1 2-3 4-7 8-15 16+} {
    lappend group_order "fanout $label"
}
foreach layer [list {*}$metals none] {
    lappend group_order "layer $layer"
}

set stats {}
set csv [open $out_dir/rc_correlation_$name.csv w]
puts $csv "rc_file,source,metric,group,nets,extracted_mean,difference_mean,difference_p5,difference_p95,ratio_mean,ratio_p5,ratio_p95"
foreach source {placement global_route} {
    foreach metric {driver_slew slew delay cap res} {
        foreach group $group_order {
            set key [list $source $metric $group]
            if {![dict exists $groups $key]} {
                continue
            }
            set figures [summary [dict get $groups $key] [dict get $ratio_floor $metric]]
            dict set stats $key $figures
            puts $csv [join [list $rc_file $source $metric "$group" \
                {*}[lmap value $figures {format %.4g $value}]] ,]
        }
    }
}
close $csv

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set titles {
    slew        "Worst load slew (ps)"
    delay       "Wire delay to the worst load (ps)"
    cap         "Total net capacitance (fF)"
    res         "Net resistance (ohm)"
    driver_slew "Driver slew (ps)"
}
puts "\nEstimate minus extraction on $database, RC from $rc_file"
dict for {metric title} $titles {
    puts "\n$title"
    puts [format "%-16s %7s %9s | %9s %9s %9s %6s | %9s %9s %9s %6s" \
        group nets extracted placement p5 p95 ratio "global rt" p5 p95 ratio]
    foreach group $group_order {
        if {![dict exists $stats [list global_route $metric $group]]} {
            continue
        }
        lassign [dict get $stats [list placement $metric $group]] count reference mp p5p p95p rp
        lassign [dict get $stats [list global_route $metric $group]] count reference mg p5g p95g rg
        puts [format "%-16s %7d %9.2f | %9.2f %9.2f %9.2f %6.2f | %9.2f %9.2f %9.2f %6.2f" \
            $group $count $reference $mp $p5p $p95p $rp $mg $p5g $p95g $rg]
    }
}

# ------------------------------------------------------------------------------
# Wire length by layer
# ------------------------------------------------------------------------------

# Routed against global-route length per layer and class, in mm
set totals {}
foreach source {routed planned} {
    dict for {net values} [dict remove [set $source] layers] {
        set class [expr {[dict exists $classes $net] ? [dict get $classes $net] : "signal"}]
        foreach value $values layer $layer_names {
            set key [list $source $class $layer]
            if {![dict exists $totals $key]} {
                dict set totals $key 0.0
            }
            dict set totals $key [expr {[dict get $totals $key] + $value}]
        }
    }
}
set used_layers {}
foreach layer $layer_names {
    if {[llength [dict filter $totals script {key value} {
            expr {[lindex $key 2] eq $layer && $value > 0}}]]} {
        lappend used_layers $layer
    }
}
puts "\nWire length by layer, detailed route / global route (mm), vias in thousands"
puts [format "%-16s %s" class [join [lmap layer $used_layers {format %13s $layer}] ""]]
foreach class {clock scan_enable scan_enable_icg reset signal} {
    set cells {}
    foreach layer $used_layers {
        set values {}
        foreach source {routed planned} {
            set key [list $source $class $layer]
            lappend values [expr {[dict exists $totals $key] ? [dict get $totals $key] * 1e-3 : 0.0}]
        }
        lappend cells [format %13s [format "%.1f/%.1f" {*}$values]]
    }
    puts [format "%-16s %s" $class [join $cells ""]]
}

# ------------------------------------------------------------------------------
# Resistance and capacitance per unit length
# ------------------------------------------------------------------------------

# Least squares of net resistance on length per metal and vias per cut
# layer, and of wire capacitance on length per metal, over every routed net
proc fit {samples columns} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        set vector($i) 0.0
        for {set j 0} {$j < $size} {incr j} {
            set matrix($i,$j) 0.0
        }
    }
    foreach sample $samples {
        lassign $sample target values
        set row [lmap column $columns {lindex $values $column}]
        for {set i 0} {$i < $size} {incr i} {
            set a [lindex $row $i]
            if {$a == 0} {
                continue
            }
            set vector($i) [expr {$vector($i) + $a * $target}]
            for {set j 0} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + $a * [lindex $row $j]}]
            }
        }
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i $k} {$i < $size} {incr i} {
            if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
                set pivot $i
            }
        }
        for {set j 0} {$j < $size} {incr j} {
            set swap $matrix($k,$j)
            set matrix($k,$j) $matrix($pivot,$j)
            set matrix($pivot,$j) $swap
        }
        set swap $vector($k)
        set vector($k) $vector($pivot)
        set vector($pivot) $swap
        if {$matrix($k,$k) == 0} {
            error "singular fit"
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
            for {set j $k} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
            }
            set vector($i) [expr {$vector($i) - $factor * $vector($k)}]
        }
    }
    set result {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $vector($i)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $matrix($i,$j) * [dict get $result $j]}]
        }
        dict set result $i [expr {$sum / $matrix($i,$i)}]
    }
    return [lmap i [lsort -integer [dict keys $result]] {dict get $result $i}]
}

proc fit_source {nets lengths layer_names} {
    set sums {}
    dict for {net values} [dict remove $lengths layers] {
        set index 0
        foreach value $values {
            dict incr sums $index 0
            if {$value > 0} {
                dict set sums $index 1
            }
            incr index
        }
    }
    set metal_columns {}
    set all_columns {}
    set index 0
    foreach layer $layer_names {
        if {[dict exists $sums $index] && [dict get $sums $index]} {
            lappend all_columns $index
            if {[string match M* $layer]} {
                lappend metal_columns $index
            }
        }
        incr index
    }
    set res_samples {}
    set cap_samples {}
    dict for {net values} [dict remove $lengths layers] {
        if {![dict exists $nets $net]} {
            continue
        }
        lassign [dict get $nets $net] driver_slew cap wire_cap res
        lappend res_samples [list $res $values]
        lappend cap_samples [list $wire_cap $values]
    }
    set figures {}
    foreach column $all_columns value [fit $res_samples $all_columns] {
        dict set figures [lindex $layer_names $column] res $value
    }
    foreach column $metal_columns value [fit $cap_samples $metal_columns] {
        dict set figures [lindex $layer_names $column] cap $value
    }
    return $figures
}

set routed_fit  [fit_source $extracted $routed $layer_names]
set planned_fit [fit_source [dict get $estimates global_route] $planned $layer_names]
puts "\nFitted per layer: metal R (ohm/um) and C (fF/um), via R (ohm)"
puts [format "%-6s %12s %12s %12s %12s" layer "R extracted" "R global rt" "C extracted" "C global rt"]
foreach layer $layer_names {
    if {![dict exists $routed_fit $layer]} {
        continue
    }
    set cells {}
    foreach figure {res cap} {
        foreach fitted [list $routed_fit $planned_fit] {
            if {[dict exists $fitted $layer $figure]} {
                lappend cells [format %12.4f [dict get $fitted $layer $figure]]
            } else {
                lappend cells [format %12s -]
            }
        }
    }
    puts [format "%-6s %s" $layer [join $cells " "]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Global-route estimates must read every class within the tolerance of the
# extracted mean, and the scan enable nets within the limit in ps. Means
# below the floor are compared in ps.
set misses {}
foreach group $group_order {
    if {[string match "layer *" $group]} {
        continue
    }
    foreach metric {slew delay} {
        set key [list global_route $metric $group]
        if {![dict exists $stats $key]} {
            continue
        }
        lassign [dict get $stats $key] count reference difference
        set allowed [expr {max($floor_ps, $reference * $tolerance / 100.0)}]
        if {[string match scan_enable* $group]} {
            set allowed [expr {min($allowed, $scan_limit)}]
        }
        if {abs($difference) > $allowed} {
            lappend misses [format "%s %s %+.1f ps against %.1f ps allowed" $group $metric $difference $allowed]
        }
    }
}
puts ""
foreach miss $misses {
    puts "  $miss"
}
puts "Tables in $out_dir/rc_correlation_$name.csv, nets in $out_dir/nets_$name.csv"
if {[llength $misses]} {
    puts "RC CORRELATION FAIL: [llength $misses] group figures off on $name"
    exit 1
}
puts "RC CORRELATION PASS: $name"
