# ==============================================================================
# pins.tcl                          Port placement by edge
# ==============================================================================

source flow/load.tcl

read_checkpoint 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread ports evenly over a span of an edge. place_pin snaps each to a track.
proc spread {ports edge layer low high} {
    set dbu   [[ord::get_db_block] getDefUnits]
    set die   [[ord::get_db_block] getDieArea]
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
    set step  [expr {($high - $low) / double([llength $ports])}]
    set position [expr {$low + $step / 2.0}]
    foreach port $ports {
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]
                    set size [list [expr {4 * $width}] $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]
                    set size [list [expr {4 * $width}] $width] }
            south { set location [list $position [expr {[$die yMin] / double($dbu)}]]
                    set size [list $width [expr {4 * $width}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# ------------------------------------------------------------------------------
# Logic band
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_low  [expr {[$core yMin] / double($dbu)}]
set band_high [expr {$band_top / double($dbu)}]

# Stream ports take M4 and scan ports M6, each spread over the whole band
lassign $::env(SIDE_PIN_LAYERS) data_layer scan_layer

# ------------------------------------------------------------------------------
# Channel input and scan inputs, west
# ------------------------------------------------------------------------------

spread [concat {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast} [bus s_axis_tdata 128]] \
    west $data_layer $band_low $band_high
spread [bus scan_in $::env(SCAN_CHAINS)] west $scan_layer $band_low $band_high

# ------------------------------------------------------------------------------
# Results and scan outputs, east
# ------------------------------------------------------------------------------

spread [concat {m_axis_tvalid m_axis_tready m_axis_tlast} [bus m_axis_tdata 64]] \
    east $data_layer $band_low $band_high
spread [bus scan_out $::env(SCAN_CHAINS)] east $scan_layer $band_low $band_high

# ------------------------------------------------------------------------------
# Clock, reset and scan enable, south centre
# ------------------------------------------------------------------------------

set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set half   [expr {$::env(SOUTH_PIN_SPAN_UM) / 2.0}]
spread {rst_n clk scan_enable} south $::env(SOUTH_PIN_LAYER) \
    [expr {$middle - $half}] [expr {$middle + $half}]

write_checkpoint 2_2_pins.odb
