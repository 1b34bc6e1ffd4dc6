# ==============================================================================
# corners.tcl                       Slow and fast corners after the tree
# ==============================================================================

source flow/load.tcl

# The macro has a typical view only, so it stands in at both corners
proc read_corners {} {
    define_corners ss ff
    foreach lib $::env(SS_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FF_LIBS) {
        read_liberty -corner ff $lib
    }
    read_liberty -corner ss $::env(MACRO_LIB)
    read_liberty -corner ff $::env(MACRO_LIB)
}

proc read_stage {name} {
    read_corners
    read_db $::env(RESULTS)/$name
    read_constraints
    source $::env(RC_TCL)
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_dont_use $::env(ROUTE_DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc report_stage {stage} {
    set reports $::env(RESULTS)/reports
    set file $reports/${stage}_timing.rpt

    utl::redirectFileBegin $file
    puts "setup ss"
    report_checks -path_delay max -corner ss -group_path_count 1 -format end -digits 1
    puts "hold ff"
    report_checks -path_delay min -corner ff -group_path_count 1 -format end -digits 1
    puts "hold ss"
    report_checks -path_delay min -corner ss -group_path_count 1 -format end -digits 1
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -corner ss -group_path_count 3 \
        -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay min -corner ff -group_path_count 3 \
        -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay max -corner ss -group_path_count 100 \
        -endpoint_path_count 1 -format end
    report_clock_skew -digits 1
    utl::redirectFileEnd

    utl::redirectFileBegin $reports/${stage}_electrical.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd

    utl::redirectFileBegin $reports/${stage}_area.rpt
    report_design_area
    report_cell_usage
    utl::redirectFileEnd
}
