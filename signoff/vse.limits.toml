kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[timing]
max_delay_ns = 0.941                 # an asynchronous input is bounded by one functional period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941                    # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]      # hold, setup

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"                    # source stream from the DMA reader, far away
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"                    # subpixel stream to the adjacent compositor
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk_core"                    # last buffer of the processor's clock spine
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_core_n", "scan_*"]      # asynchronous reset, and test pins while in functional mode
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"                           # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram7_256x256 = 3.5

[[goal]]
figure = "bench_pixels_per_kcycle"   # sustained workload, one source pixel per cycle in each view pass
min = 1000

[[goal]]
figure = "bench_line_cycles"         # six passes of a 1920-pixel line within 1.0625 GHz / (60 x 1080)
max = 16396                          # 16,396.6 cycles a source line, so 16,396 whole cycles

[[goal]]
figure = "die_area_um2"              # frozen outline: 230.364 x 287.820 um, 4:5 at 52% utilization of the frozen netlist
min = 66303
max = 66304
