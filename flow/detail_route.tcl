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

# The deck keeps V1 cuts 23 nm apart corner to corner, the technology LEF
# only 18 nm. Cells carry their own V1 cuts off the routing grid, where a
# routed cut can come closer than 23 nm (V1.S.2), so every cell V1 cut gets
# an obstruction 5 nm wider on each side. The database keeps them for the
# ECO's routing.
set tech      [[ord::get_db] getTech]
set cut_layer [$tech findLayer V1]
set margin    [expr {round(0.005 * [$tech getDbUnitsPerMicron])}]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set cuts [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend cuts {*}[$mpin getGeometry]
            }
        }
        foreach box $cuts {
            if {[$box getTechLayer] eq $cut_layer} {
                odb::dbBox_create $master $cut_layer \
                    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
            }
        }
    }
}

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
