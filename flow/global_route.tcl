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

# The incremental update can stop with a wrapped edge usage (GRT-0228,
# usage=65535), a fault of this OpenROAD release that it met after the
# repair in the first run with flow/rc.tcl. The block is then routed
# globally again from scratch, repaired once more on those routes outside
# the incremental mode, and routed again. Each full global route takes
# about a minute.
if {[catch {
    global_route -end_incremental \
        -congestion_report_file $reports/5_1_congestion.rpt \
        -allow_congestion
} result]} {
    puts "incremental global route failed ($result), routing again"
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
    report_stage 5_1_grt_rerouted
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT)
    repair_timing -setup -hold \
        -setup_margin $::env(SETUP_MARGIN_PS) \
        -hold_margin $::env(HOLD_MARGIN_PS)
    detailed_placement
    check_placement -verbose
    global_connect
    global_route \
        -congestion_report_file $reports/5_1_congestion.rpt \
        -allow_congestion \
        -verbose
    repair_antennas -iterations 5 -ratio_margin 30
    check_antennas -report_file $reports/5_1_antennas.rpt
}

estimate_parasitics -global_routing
report_stage 5_1_grt

write_checkpoint 5_1_grt.odb
