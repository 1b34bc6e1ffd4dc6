# ==============================================================================
# load.tcl                          Libraries, checkpoints and stage settings
# ==============================================================================

# The kit's Liberty has timing groups on output pins that OpenSTA ignores
suppress_message STA 1212

proc read_libraries {} {
    foreach lib $::env(SS_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(MACRO_LIB)
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(MACRO_LEF)
}

# A constraint that names nothing stops the stage
proc read_constraints {} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(FLOW_SDC)} result]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error $result
    }
    if {[string match "*not found*" $messages]} {
        error "$::env(FLOW_SDC) names an object that does not exist"
    }
}

proc read_checkpoint {name} {
    read_libraries
    read_db $::env(RESULTS)/$name
    read_constraints
    source $::env(RC_TCL)
    set_dont_use $::env(PLACE_DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc write_checkpoint {name} {
    write_db $::env(RESULTS)/$name
}
