# ==============================================================================
# lochsa_sus_flow.sdc               Implementation constraints, scan left free
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_enable is left without case analysis here, so that the flow repairs
# hold on the shift paths as well

# ------------------------------------------------------------------------------
# Loads, drivers and derates
# ------------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro Liberty is typical only, so its delays carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Ports against the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Channel input stream
set_input_delay  {*}$outside -max 560 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 560 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# Result stream
set_input_delay  {*}$outside -max 625 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]
set_output_delay {*}$outside -max 625 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0   [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# Reset and scan
set_input_delay  {*}$outside -max 625 [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_enable scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Both sign-off modes hold scan_enable by case analysis, so no mode times a
# path from it. Its setup is cut here to keep the flow from repairing one.
set_false_path -setup -from [get_ports scan_enable]
