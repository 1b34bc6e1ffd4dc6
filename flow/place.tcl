# ==============================================================================
# place.tcl                         Design repair and detailed placement
# ==============================================================================

source flow/load.tcl

read_checkpoint 3_2_scan.odb

set reports $::env(RESULTS)/reports

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 $::env(TIE_LO_CELL)/L
repair_tie_fanout -separation 1 $::env(TIE_HI_CELL)/H
repair_timing -setup

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies and constraints
# ------------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set problems [utl::redirectStringEnd]
if {[string trim $problems] ne ""} {
    puts $problems
    error "unconstrained endpoints, unclocked registers or loops"
}

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set srams [get_cells -filter "ref_name == fakeram_256x128" *]
group_path -name inputs     -from [all_inputs]
group_path -name outputs    -to [all_outputs]
group_path -name sram_read  -from $srams
group_path -name sram_write -to $srams

report_worst_slack -max -digits 1 > $reports/3_place_timing.rpt
report_tns -digits 1 >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} \
    -digits 1 >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    >> $reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.rpt
utl::redirectFileBegin $reports/3_place_area.rpt
report_design_area
utl::redirectFileEnd

write_checkpoint 3_3_place.odb
