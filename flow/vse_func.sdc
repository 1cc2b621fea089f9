# CLOCK
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# MODE
# Scan is off in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SOURCE STREAM
set source_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $source_inputs
set_load 10 [get_ports s_axis_tready]

# SUBPIXEL STREAM
set subpixel_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports m_axis_tready]
set_load 5 $subpixel_outputs

# STATUS
set status_outputs [get_ports status_*]
set_load 10 $status_outputs

# RESET AND TEST
set asynchronous_inputs [get_ports {rst_core_n scan_en scan_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $asynchronous_inputs
set_load 10 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 423 $source_inputs
set_input_delay {*}$outside -min 0 $source_inputs
set_output_delay {*}$outside -max 423 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set_input_delay {*}$outside -max 376 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 376 $subpixel_outputs
set_output_delay {*}$outside -min 0 $subpixel_outputs
set_output_delay {*}$outside -max 330 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# ASYNCHRONOUS PORTS
# rst_core_n feeds only the reset synchroniser, and the test pins are quiet in functional mode.
# Each is held to one period from the pin, whatever the clock latency, and has no hold check.
set_max_delay -ignore_clock_latency 941 -from $asynchronous_inputs
# Hold is not checked on an asynchronous input. The flow's own constraints time hold from rst_core_n
# and scan_in as the shift mode does, so they leave that path out.
if {![info exists ::vse_shift_hold] || !$::vse_shift_hold} {
  set_false_path -hold -from [get_ports {rst_core_n scan_in[*]}]
}
# scan_out only changes in shift mode, so in functional mode it gets the same bound as the test inputs.
set_max_delay -ignore_clock_latency 941 -to [get_ports {scan_out[*]}]
# Hold is not checked on scan_out in functional mode.
set_false_path -hold -to [get_ports {scan_out[*]}]
