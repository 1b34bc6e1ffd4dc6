# ==============================================================================
# detail_route.tcl                  Detailed route and routed timing
# ==============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
read_stage 5_1_grt.odb

set reports $::env(RESULTS)/reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -save_guide_updates \
    -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches
write_checkpoint 5_2_route.odb

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/5_2_route.spef
read_spef -corner ss $::env(RESULTS)/5_2_route.spef
read_spef -corner ff $::env(RESULTS)/5_2_route.spef

report_stage 5_2_route
