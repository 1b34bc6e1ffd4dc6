# ==============================================================================
# views_model.tcl                   Liberty timing model at one corner
# ==============================================================================

suppress_message STA 1212

set corner $::env(VIEW_CORNER)
set work   $::env(VIEWS)/work
file mkdir $work

# ------------------------------------------------------------------------------
# Libraries, database and extraction
# ------------------------------------------------------------------------------

# A session loads one corner, because with several corners loaded
# write_timing_model gives the fast model the slow clock-to-output delays
set libraries [dict create \
    ss $::env(SS_LIBS) \
    tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
    ff $::env(FF_LIBS)]
foreach file [dict get $libraries $corner] {
    read_liberty $file
}
read_liberty $::env(MACRO_LIB)

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is made from the func constraints without three kinds of line.
# The driving cell of clk would be added to every arc. The output loads would
# be counted twice, in the delay that the table starts from and again along
# its load axis. The derates are set aside by write_timing_model anyway.
# views-check times the same file.
set file [open constraints/lochsa_sus_func.sdc]
set constraints [read $file]
close $file
foreach pattern {
    {^set_driving_cell [^\n]*\[get_ports clk\][ \t]*\n}
    {^set_load [^\n]*\n}
    {^set_timing_derate [^\n]*\n}
} {
    if {![regsub -all -line $pattern $constraints {} constraints]} {
        error "no line of constraints/lochsa_sus_func.sdc matches $pattern"
    }
}
set model_sdc $work/model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file

# Clocks are propagated once the clk port drives a tree
set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set model $::env(VIEWS)/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner $model

# write_timing_model gives the supply nets as signal inputs. They are made
# pg_pin groups at the corner's voltage, so that the signal pins of the model
# are those of the netlist.
set file [open $model]
set text [read $file]
close $file
if {![regexp -line {^\s*nom_voltage\s*:\s*(\S+);$} $text line voltage]} {
    error "$model has no nominal voltage"
}
set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $text]
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
    set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $group text] != 1} {
        error "$model has no supply pin $net as written by write_timing_model"
    }
}
set file [open $model w]
puts -nonewline $file $text
close $file
