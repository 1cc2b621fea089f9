# The flow repairs both modes under one set of constraints: the functional mode with the scan pins
# free, so that port buffering and repair build the trees of scan_en and scan_mode, and with the
# shift mode's hold on rst_core_n and scan_in, whose minimum input delay is 0 there.
set ::vse_shift_hold 1
source $::env(VSE_FLOW)/vse_func.sdc

# SCAN PINS
# Both are quiet in functional mode and held in shift mode, so hold is not checked on them.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# SHIFT-MODE HOLD
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {rst_core_n scan_in[*]}]
