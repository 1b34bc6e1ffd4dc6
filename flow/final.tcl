# ==============================================================================
# final.tcl                         Filler, final database and GDS
# ==============================================================================

source flow/load.tcl

read_db $::env(RESULTS)/5_4_eco_vt.odb

set reports $::env(RESULTS)/reports

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_def $::env(RESULTS)/6_final.def
write_checkpoint 6_final.odb

utl::redirectFileBegin $reports/6_final_area.rpt
report_design_area
utl::redirectFileEnd

# Parasitics for the project's own timing checks on the final database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/6_final.spef

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The kit's .lyt names its LEFs relative to the DEF's folder. A run-time
# copy beside the DEF names every LEF by its full path instead.
set file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set lyt $::env(RESULTS)/6_final.lyt
set file [open $lyt w]
puts -nonewline $file $technology
close $file

# Macros have no layout of their own and stay empty
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz \
    -rd design_name=$::env(DESIGN) \
    -rd in_def=$::env(RESULTS)/6_final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$::env(RESULTS)/6_final.gds \
    -rd tech_file=$lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    > $reports/6_final_gds.log 2>@1
