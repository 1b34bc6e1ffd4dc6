# ==============================================================================
# floorplan.tcl                     Floorplan and scan targets of the placed block
# ==============================================================================

set passed 0
set failed 0

# Run one check. An error inside it counts as a failure.
proc check {name body} {
    if {[catch {uplevel 1 $body} detail]} {
        puts "FAIL  $name: $detail"
        incr ::failed
    } else {
        puts "pass  $name: $detail"
        incr ::passed
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macros of the row, keyed by their wrapper instance
proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [lindex [split [$inst getName] .] 0] $inst
        }
    }
    return $found
}

# Every load reached from a net through buffers alone, as {pin ITERM} or
# {port BTERM}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads $output]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc edge_of {block bterm} {
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set side none
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    return [list $side [$layer getName] [$layer getDirection] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The core is sized in whole rows and sites, which moves utilization by far
# less than the tolerance. Channels may narrow together, down to three
# quarters of their planned width, only where the row fills the core.
set utilization_target    53.0
set utilization_tolerance 0.5
set aspect_target         1.5
set frozen_die_um         {288.036 191.970}
set bank_channel_um       12.0
set coef_channel_um       22.0
set narrowest_channel     0.75
set row_flush_um          0.1
set tap_distance_um       30.0
set chain_count           32
set chain_limit           500
set signal_top_layer      M7
set supply_layers         {M8 M9}
set supply_pin_layer      M9
set row {
    u_bank_a_0 R180 u_bank_b_0 MX u_bank_a_1 R180 u_bank_b_1 MX u_bank_a_2 R180
    u_bank_b_2 MX u_bank_a_3 R180 u_bank_b_3 MX u_coef_bank R180 u_basis_bank MX
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

check "settings utilization" {
    if {$::env(CORE_UTILIZATION) != $utilization_target} {
        error "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not $utilization_target"
    }
    format "CORE_UTILIZATION %s" $::env(CORE_UTILIZATION)
}

check "settings aspect" {
    if {$::env(DIE_ASPECT) != $aspect_target} {
        error "DIE_ASPECT is $::env(DIE_ASPECT), not $aspect_target"
    }
    format "DIE_ASPECT %s" $::env(DIE_ASPECT)
}

check "settings routing layers" {
    foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
        lassign [split $::env($name) -] low high
        if {$high ne $signal_top_layer || ![regexp {^M[1-7]$} $low]} {
            error "$name is $::env($name), not within M1-$signal_top_layer up to $signal_top_layer"
        }
    }
    if {$::env(SUPPLY_PIN_LAYER) ne $supply_pin_layer} {
        error "SUPPLY_PIN_LAYER is $::env(SUPPLY_PIN_LAYER)"
    }
    format "signals %s, clocks %s, supply pins %s" \
        $::env(SIGNAL_LAYERS) $::env(CLOCK_LAYERS) $::env(SUPPLY_PIN_LAYER)
}

check "settings scan" {
    if {$::env(SCAN_CHAINS) != $chain_count || $::env(SCAN_CHAIN_LIMIT) > $chain_limit} {
        error "SCAN_CHAINS $::env(SCAN_CHAINS), SCAN_CHAIN_LIMIT $::env(SCAN_CHAIN_LIMIT)"
    }
    format "%d chains of at most %d" $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT)
}

# ------------------------------------------------------------------------------
# Placed block
# ------------------------------------------------------------------------------

check "placed database" {
    read_db $::env(PLACED_DB)
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    format "%s" $::env(PLACED_DB)
}

# Starting utilization is read from the floorplan checkpoint, ahead of the
# buffers that placement adds
check "starting utilization" {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $::env(FLOORPLAN_DB)
    set start [[$floorplan getChip] getBlock]
    set used 0.0
    foreach inst [$start getInsts] {
        set used [expr {$used + [area [$inst getMaster]]}]
    }
    set start_core [$start getCoreArea]
    set percent [expr {100.0 * $used / ([um [$start_core dx]] * [um [$start_core dy]])}]
    if {![near $percent $utilization_target $utilization_tolerance]} {
        error [format "%.2f%%, target %.1f%% +/- %.1f" $percent $utilization_target $utilization_tolerance]
    }
    format "%.2f%% of the core (cells, taps and macros)" $percent
}

check "outline" {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {![near $aspect $aspect_target 0.01]} {
        error [format "aspect %.3f, long edges must run east-west at 3:2" $aspect]
    }
    format "%.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect
}

# The outline was fixed at RTL freeze
check "frozen outline" {
    set size [list [format %.3f [um [$die dx]]] [format %.3f [um [$die dy]]]]
    if {$size ne $frozen_die_um} {
        error "die [join $size { x }] um, frozen at [join $frozen_die_um { x }] um"
    }
    format "%s um" [join $size { x }]
}

check "macro count" {
    set names [dict keys [macros $block]]
    foreach {name orientation} $row {
        if {$name ni $names} {
            error "$name has no macro"
        }
    }
    if {[llength $names] != [llength $row] / 2} {
        error "[llength $names] macros"
    }
    format "%d macros" [llength $names]
}

check "macro orientation" {
    set found [macros $block]
    foreach {name orientation} $row {
        set actual [[dict get $found $name] getOrient]
        if {$actual ne $orientation} {
            error "$name is $actual, not $orientation"
        }
    }
    format "first of each pair R180, second MX"
}

check "macro row" {
    set found [macros $block]
    set previous ""
    foreach {name orientation} $row {
        set inst [dict get $found $name]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is [$inst getPlacementStatus], not fixed"
        }
        set gap [um [expr {[$core yMax] - [$box yMax]}]]
        if {$gap < 0 || $gap > $row_flush_um} {
            error [format "%s is %.3f um below the north edge of the core" $name $gap]
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
            error "$name lies outside the core"
        }
        if {$previous ne "" && [$box xMin] < [[[dict get $found $previous] getBBox] xMax]} {
            error "$name is not east of $previous"
        }
        set previous $name
    }
    format "ten macros flush with the north edge, west to east in pairs"
}

check "macro channels" {
    set found [macros $block]
    set widths {}
    foreach {name orientation} $row {
        lappend widths [um [[[dict get $found $name] getBBox] xMin]] [um [[[dict get $found $name] getBBox] xMax]]
    }
    # Edges: west0 east0 west1 east1 ... Backs abut between pairs.
    set channels {}
    for {set pair 0} {$pair < 5} {incr pair} {
        lappend channels [expr {[lindex $widths [expr {4 * $pair + 2}]] - [lindex $widths [expr {4 * $pair + 1}]]}]
        if {$pair < 4} {
            set back [expr {[lindex $widths [expr {4 * $pair + 4}]] - [lindex $widths [expr {4 * $pair + 3}]]}]
            if {abs($back) > 0.01} {
                error [format "pair %d and %d are %.3f um apart at their backs" $pair [expr {$pair + 1}] $back]
            }
        }
    }
    set scale [expr {[lindex $channels 4] / $coef_channel_um}]
    foreach channel $channels target [list $bank_channel_um $bank_channel_um $bank_channel_um $bank_channel_um $coef_channel_um] {
        if {![near $channel [expr {$target * $scale}] 0.1] || $scale > 1.0 + 0.01 || $scale < $narrowest_channel} {
            error [format "channels %s um, planned 12 and 22" [join [lmap c $channels {format %.2f $c}] " "]]
        }
    }
    set west [expr {[lindex $widths 0] - [um [$core xMin]]}]
    set east [expr {[um [$core xMax]] - [lindex $widths end]}]
    if {$scale < 0.995 && max($west, $east) > 2.0} {
        error [format "channels narrowed to %.0f%% while %.2f and %.2f um stay free at the row ends" [expr {100 * $scale}] $west $east]
    }
    format "bank %.2f um, coefficient %.2f um (%.0f%% of plan), row ends %.2f and %.2f um" \
        [lindex $channels 0] [lindex $channels 4] [expr {100 * $scale}] $west $east
}

check "channel mouths" {
    set found [macros $block]
    set mouths 0
    foreach {first orientation second other} $row {
        set west [[dict get $found $first] getBBox]
        set east [[dict get $found $second] getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin]
                && [$box yMin] < [$west yMin] && [$box yMax] > [$west yMin]} {
                set covered 1
            }
        }
        if {!$covered} {
            error "no soft blockage at the mouth between $first and $second"
        }
        incr mouths
    }
    format "%d mouths with a soft blockage" $mouths
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

check "taps" {
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set limit [expr {round($tap_distance_um * [$block getDefUnits])}]
    set rows 0
    foreach row_object [$block getRows] {
        set box [$row_object getBBox]
        if {![dict exists $taps [$box yMin]]} {
            error "row [$row_object getName] has no tap"
        }
        set here {}
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend here $x
            }
        }
        set here [lsort -integer $here]
        if {![llength $here]} {
            error "row [$row_object getName] has no tap"
        }
        set reach [expr {max([lindex $here 0] - [$box xMin], [$box xMax] - [lindex $here end])}]
        foreach left [lrange $here 0 end-1] right [lrange $here 1 end] {
            set reach [expr {max($reach, ($right - $left) / 2)}]
        }
        if {$reach > $limit} {
            error [format "row %s reaches %.1f um from a tap" [$row_object getName] [um $reach]]
        }
        incr rows
    }
    format "%d rows, every site within %.0f um of a tap in its row" $rows $tap_distance_um
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

check "pin sides" {
    set band_top [$core yMax]
    foreach inst [dict values [macros $block]] {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        lassign [edge_of $block $bterm] side layer direction x y
        switch -glob $name {
            s_axis_* - scan_in* { set want west }
            m_axis_* - scan_out* { set want east }
            clk - rst_n - scan_enable { set want south }
            default { error "$name has no side" }
        }
        if {$side ne $want} {
            error "$name is on the $side edge, not $want"
        }
        if {$want in {west east}} {
            if {$layer ni {M4 M6}} {
                error "$name is on $layer, not M4 or M6"
            }
            if {$y < [$core yMin] || $y > $band_top} {
                error "$name lies outside the logic band"
            }
        } else {
            if {$direction ne "VERTICAL"} {
                error "$name is on $layer, not a vertical layer"
            }
            if {abs($x - $middle) > 0.1 * [$core dx]} {
                error [format "%s is %.1f um from the centre" $name [um [expr {abs($x - $middle)}]]]
            }
        }
        incr count
    }
    format "%d signal pins on their edges" $count
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

check "supply layers" {
    set top [[[$block getDataBase] getTech] findLayer $signal_top_layer]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
                if {!$supply && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                    error "[$bterm getName] has a pin on $layer"
                }
                if {$supply && $layer ne $supply_pin_layer} {
                    error "supply pin [$bterm getName] on $layer"
                }
            }
        }
    }
    set straps 0
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {$layer in $supply_layers && !$supply} {
                    error "signal net [$net getName] has a wire on $layer"
                }
                if {$layer in $supply_layers} {
                    incr straps
                }
            }
        }
    }
    if {!$straps} {
        error "no straps on $supply_layers"
    }
    set level [$top getRoutingLevel]
    if {[$block getMaxRoutingLayer] > $level || [$block getMaxLayerForClock] > $level} {
        error "the block routes signals up to level [$block getMaxRoutingLayer]"
    }
    format "%d supply straps on %s, supply pins on %s, no signal above %s" \
        $straps [join $supply_layers /] $supply_pin_layer $signal_top_layer
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

check "scan chains" {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] 0
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan_in\[$chain\] is missing or unconnected"
        }
        set net [$port getNet]
        set length 0
        while 1 {
            set next [loads $net]
            set scan {}
            foreach load $next {
                lassign $load kind object
                if {$kind eq "port"} {
                    if {[$object getName] ne "scan_out\[$chain\]"} {
                        error "chain $chain ends at [$object getName]"
                    }
                    set scan end
                } elseif {[[$object getMTerm] getName] eq "SI"} {
                    lappend scan [$object getInst]
                }
            }
            if {$scan eq "end" && $length > 0} {
                break
            }
            if {[llength $scan] != 1} {
                error "chain $chain splits or stops after $length flops"
            }
            set flop [lindex $scan 0]
            if {[dict get $flops [$flop getName]]} {
                error "[$flop getName] is on two chains"
            }
            dict set flops [$flop getName] 1
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$length > $chain_limit} {
            error "chain $chain has $length flops"
        }
        lappend lengths $length
    }
    set missing [llength [lsearch -all [dict values $flops] 0]]
    if {$missing} {
        error "$missing scan flops are on no chain"
    }
    format "%d chains of %d to %d flops, %d flops in all" $chain_count \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict size $flops]
}

check "scan enable" {
    set reached {}
    foreach load [loads [[$block findBTerm scan_enable] getNet]] {
        lassign $load kind object
        if {$kind eq "pin"} {
            dict set reached [[$object getInst] getName] [[$object getMTerm] getName]
        }
    }
    set flops 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match ICG* $master]} {
            if {![dict exists $reached [$inst getName]] || [dict get $reached [$inst getName]] ne "SE"} {
                error "SE of [$inst getName] is not on scan_enable"
            }
            if {[string match SDFH* $master]} { incr flops } else { incr gates }
        }
    }
    format "SE of %d flops and %d clock gates on scan_enable" $flops $gates
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
