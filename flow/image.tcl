# ==============================================================================
# image.tcl                         Picture of the placed block
# ==============================================================================

read_db $::env(RESULTS)/3_3_place.odb

# Supply straps hide the cells, so only the rails are drawn
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# The offscreen viewer has no size of its own, so the area is given
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDefUnits])}]
save_image -resolution 0.25 \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(RESULTS)/reports/3_place.png
