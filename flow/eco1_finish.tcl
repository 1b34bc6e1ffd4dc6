# ==============================================================================
# eco1_finish.tcl                   Extraction and GDS of the layer cap ECO
# ==============================================================================

source flow/load.tcl

set eco_dir $::env(ECO1_DIR)
read_db $eco_dir/8_2_route.odb
set stem $eco_dir/8_eco1

write_db $stem.odb
write_def $stem.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef

# Streamed as the final stage streams 6_final.gds, from the DEF with a
# run-time copy of the kit's .lyt that names every LEF by its full path
set file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set file [open $stem.lyt w]
puts -nonewline $file $technology
close $file

set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz \
    -rd design_name=$::env(DESIGN) \
    -rd in_def=$stem.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$stem.gds \
    -rd tech_file=$stem.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    > $eco_dir/reports/8_eco1_gds.log 2>@1
