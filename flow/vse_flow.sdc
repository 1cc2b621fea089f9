# The flow repairs both modes under one set of constraints: the functional mode with the scan pins
# free, so that port buffering and repair build the trees of scan_en and scan_mode, and with the
# shift mode's hold on rst_core_n and scan_in, whose minimum input delay is 0 there.
set ::vse_shift_hold 1
source $::env(VSE_FLOW)/vse_func.sdc

# SCAN PINS
# Both are quiet in functional mode and held in shift mode, so hold is not checked on them.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# PORT HOLD MARGIN
# Shift mode times hold from rst_core_n and scan_in, functional mode from the stream inputs.
# The flow fixes the reference pin of its port budgets once, after the tree, from estimated parasitics;
# sign-off picks its own mean-arrival pin on the extracted block at each corner. In the closure pass the
# flow's ECO timing read +2.8 ps of hold on the extracted block at FF where sign-off read -3.5 ps
# (s_axis_tlast) and -4.5 ps (scan_in[5] in shift mode), after repair at global route with a 10 ps
# margin. So the flow repairs hold from every input with its minimum input delay 15 ps below the
# specification's 0, which sign-off keeps.
set vse_port_hold [at_mean_arrival clk_core]
set_input_delay {*}$vse_port_hold -min -15 $source_inputs
set_input_delay {*}$vse_port_hold -min -15 [get_ports m_axis_tready]
set_input_delay {*}$vse_port_hold -min -15 [get_ports {rst_core_n scan_in[*]}]
