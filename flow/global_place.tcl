# ==============================================================================
# global_place.tcl                  Timing-driven global placement
# ==============================================================================

source flow/load.tcl

read_checkpoint 2_3_pdn.odb

# Synthesis buffers are dropped so that the placer buffers by distance, and
# every port gets its own buffer at the edge
remove_buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

global_connect

write_checkpoint 3_1_global_place.odb
