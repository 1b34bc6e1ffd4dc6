# ==============================================================================
# global_route.tcl                  Global route, antennas and repair
# ==============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
read_stage 4_2_cts_repair.odb

set reports $::env(RESULTS)/reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)

global_route \
    -congestion_report_file $reports/5_1_congestion_first.rpt \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_1_antennas.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

global_route -start_incremental
# The margin covers the global routes' reading of slew (settings_route.mk)
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT)
repair_timing -setup -hold \
    -setup_margin $::env(SETUP_MARGIN_PS) \
    -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental \
    -congestion_report_file $reports/5_1_congestion.rpt \
    -allow_congestion

estimate_parasitics -global_routing
report_stage 5_1_grt

write_checkpoint 5_1_grt.odb
