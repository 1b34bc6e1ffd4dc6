# ==============================================================================
# eco1_image.tcl                    Picture of the ECO's region, new cells lit
# ==============================================================================

read_db $::env(ECO1_DIR)/8_eco1.odb

# Wires, layer shapes, tap and fill cells hide the logic, so only the
# outlines of the logic cells and macros are drawn, and the ECO's cells
# (eco1_cells.txt) are filled in the highlight colour
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible false

set block [ord::get_db_block]
set file [open $::env(ECO1_DIR)/eco1_cells.txt]
set lit 0
foreach line [split [string trim [read $file]] "\n"] {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1_cells.txt names $name, which the database does not hold"
    }
    gui::highlight_inst $name 1
    incr lit
}
close $file
puts "highlighted $lit cells"

# The new cells' region, 15 um round them, drawn at 20 nm a pixel
set dbu [expr {double([$block getDefUnits])}]
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach line [split [string trim [exec cat $::env(ECO1_DIR)/eco1_cells.txt]] "\n"] {
    set box [[$block findInst [lindex $line 0]] getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
}
set die [$block getDieArea]
set area [list [expr {max(0, $x0 - 15)}] [expr {max(0, $y0 - 15)}] \
               [expr {min([$die xMax] / $dbu, $x1 + 15)}] [expr {min([$die yMax] / $dbu, $y1 + 15)}]]
puts "region $area"
save_image -resolution 0.02 -area $area $::env(ECO1_DIR)/reports/8_eco1.png
