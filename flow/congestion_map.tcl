# ==============================================================================
# congestion_map.tcl                Congestion pictures and channel report
# ==============================================================================

source flow/load.tcl

read_libraries
read_db $::env(RESULTS)/5_1_grt.odb
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block   [ord::get_db_block]
set reports $::env(RESULTS)/reports
set dbu     [expr {double([$block getDefUnits])}]

# The heat map reads the router's own grid, which the database does not keep
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -allow_congestion

# ------------------------------------------------------------------------------
# Coefficient and basis channel
# ------------------------------------------------------------------------------

set west [[$block findInst u_coef_bank.u_ram] getBBox]
set east [[$block findInst u_basis_bank.u_ram] getBBox]
set channel_x0 [expr {[$west xMax] / $dbu}]
set channel_x1 [expr {[$east xMin] / $dbu}]
set channel_y0 [expr {[$west yMin] / $dbu - $::env(MOUTH_REACH_UM)}]
set channel_y1 [expr {[$west yMax] / $dbu}]

set rows {}
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set csv $reports/5_1_congestion_$layer.csv
    gui::dump_heatmap Routing $csv

    set file [open $csv]
    gets $file
    set channel_tiles 0
    set channel_sum 0.0
    set channel_max 0.0
    set full 0
    set die_tiles 0
    set die_sum 0.0
    set die_max 0.0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] x0 y0 x1 y1 value
        incr die_tiles
        set die_sum [expr {$die_sum + $value}]
        set die_max [expr {max($die_max, $value)}]
        if {$x1 > $channel_x0 && $x0 < $channel_x1 && $y1 > $channel_y0 && $y0 < $channel_y1} {
            incr channel_tiles
            set channel_sum [expr {$channel_sum + $value}]
            set channel_max [expr {max($channel_max, $value)}]
            if {$value >= 100.0} {
                incr full
            }
        }
    }
    close $file
    file delete $csv
    lappend rows [format "%-6s %10.1f %10.1f %10d %10.1f %10.1f" $layer \
        [expr {$channel_sum / max(1, $channel_tiles)}] $channel_max $full \
        [expr {$die_sum / max(1, $die_tiles)}] $die_max]
}

set report [open $reports/5_1_channel.txt w]
puts $report [format "Channel from (%.3f, %.3f) to (%.3f, %.3f) um, mouth included" \
    $channel_x0 $channel_y0 $channel_x1 $channel_y1]
puts $report ""
puts $report [format "%-6s %10s %10s %10s %10s %10s" Layer "Mean %" "Max %" "Full" "Die mean %" "Die max %"]
puts $report [join $rows "\n"]
close $report

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

gui::set_heatmap Routing Layer ""
gui::set_heatmap Routing rebuild
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [$block getDieArea]
save_image -resolution 0.25 \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $reports/5_1_congestion.png
save_image -resolution 0.05 \
    -area [list [expr {$channel_x0 - 10}] [expr {$channel_y0 - 20}] \
        [expr {$channel_x1 + 10}] $channel_y1] \
    $reports/5_1_channel.png
