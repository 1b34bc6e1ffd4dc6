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

# The bloated obstructions end at the last drawn shape, 0.5 um inside the
# north edge. They are widened to the die, so that the top level routes no
# wire inside the outline.
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set start [string first "\n  OBS\n" $abstract]
if {$start < 0} {
    error "the abstract has no obstructions"
}
set obstructions [string range $abstract $start end]
regsub -all {RECT [^;]*;} $obstructions $outline obstructions
set file [open $stem.lef w]
puts -nonewline $file "[string range $abstract 0 [expr {$start - 1}]]$obstructions"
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
