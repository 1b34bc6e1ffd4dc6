# ==============================================================================
# views.tcl                         Abstract, netlists and GDS for hand-off
# ==============================================================================

set views $::env(VIEWS)
set stem  $views/$::env(DESIGN)
set work  $views/work
file mkdir $work

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $stem.lef

set file [open $stem.lef]
set abstract [read $file]
close $file

foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER $::env(SUPPLY_PIN_LAYER) ;" $abstract]} {
        error "the abstract has no $use pin $net on $::env(SUPPLY_PIN_LAYER)"
    }
}

# Obstructions
# Each routing layer is obstructed over the die, less a clearance around
# every pin shape on that layer, so that the top reaches an edge pin along
# its own layer from outside and the M9 straps through V9. The
# clearance is the layer's widest spacing, because the top's router takes
# an obstruction for wide metal.
proc obstruction_rects {die keepouts} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    set ys [list $die_y1 $die_y2]
    foreach box $keepouts {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]

    set rects {}
    set open {}
    foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
        set spans {}
        foreach box $keepouts {
            lassign $box x1 y1 x2 y2
            if {$y1 < $y_high && $y2 > $y_low} {
                lappend spans [list $x1 $x2]
            }
        }
        set free {}
        set x $die_x1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} {
                lappend free [list $x $x1]
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $die_x2} {
            lappend free [list $x $die_x2]
        }

        # A free span that continues from the slab below grows its rectangle
        set next {}
        foreach span $free {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $y_low}]
        }
        dict for {span y_start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $y_start [lindex $span 1] $y_low]
            }
        }
        set open $next
    }
    dict for {span y_start} $open {
        lappend rects [list [lindex $span 0] $y_start [lindex $span 1] $die_y2]
    }
    return $rects
}

set start [string first "\n  OBS\n" $abstract]
if {$start < 0} {
    error "the abstract has no obstructions"
}
set obstructed [regexp -all -inline {LAYER (\S+) ;} [string range $abstract $start end]]
set obstructed [lmap {match layer} $obstructed {set layer}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
        lappend obstructed $layer
    }
}

set pin_shapes {}
foreach line [split [string range $abstract 0 $start] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend pin_shapes $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set tech [[ord::get_db] getTech]
set text "  OBS\n"
foreach layer $obstructed {
    set keepouts {}
    if {[dict exists $pin_shapes $layer]} {
        set tech_layer [$tech findLayer $layer]
        set clearance [$tech_layer getSpacing]
        if {[$tech_layer hasV55SpacingRules]} {
            set clearance [expr {max($clearance, [$tech_layer findV55Spacing [$die dx] [$die dx]])}]
        }
        foreach box [dict get $pin_shapes $layer] {
            lassign $box x1 y1 x2 y2
            lappend keepouts [list \
                [expr {max($x1 - $clearance, [lindex $die_box 0])}] [expr {max($y1 - $clearance, [lindex $die_box 1])}] \
                [expr {min($x2 + $clearance, [lindex $die_box 2])}] [expr {min($y2 + $clearance, [lindex $die_box 3])}]]
        }
    }
    append text "    LAYER $layer ;\n"
    foreach box [obstruction_rects $die_box $keepouts] {
        append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box {expr {double($value) / $dbu}}]]
    }
}
append text "  END\nEND $::env(DESIGN)\nEND LIBRARY\n"

set file [open $stem.lef w]
puts -nonewline $file "[string range $abstract 0 $start]$text"
close $file

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Taps, fill and decaps have no function. The netlist with them carries the
# supply pins as well, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd ${stem}_physical.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Streamed as the recovery streams 7_recovered.gds, from a DEF and a run-time
# copy of the kit's .lyt that names every LEF by its full path
write_def $work/$::env(DESIGN).def

set file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set file [open $work/$::env(DESIGN).lyt w]
puts -nonewline $file $technology
close $file

# Macros have no layout of their own and stay empty
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz \
    -rd design_name=$::env(DESIGN) \
    -rd in_def=$work/$::env(DESIGN).def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$stem.gds \
    -rd tech_file=$work/$::env(DESIGN).lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    > $work/$::env(DESIGN)_gds.log 2>@1
