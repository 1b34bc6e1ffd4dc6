# ==============================================================================
# image.tcl                         Picture of a stage's block
# ==============================================================================

# IMAGE_STAGE names the checkpoint: the placed block unless set
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_3_place"}]
read_db $::env(RESULTS)/$stage.odb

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
    $::env(RESULTS)/reports/$stage.png
