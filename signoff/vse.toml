include = ["signoff/vse.limits.toml", "signoff/vse_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/vse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vse/base/6_final.odb"
gds = "build/flow/results/asap7/vse/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/vse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vse_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]
lib = { slow = "build/macros/fakeram7_2048x39.lib", typical = "build/macros/fakeram7_2048x39.lib", fast = "build/macros/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]
lib = { slow = "build/macros/fakeram7_256x256.lib", typical = "build/macros/fakeram7_256x256.lib", fast = "build/macros/fakeram7_256x256.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the eight chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "bits 31:26 of a subpixel beat are zero (interface description, Subpixel stream)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the asynchronous reset pin goes only into the two-stage synchroniser of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in scan shift scan_mode holds the synchronised reset inactive"

[[fault]]
name = "status_flag_lost_reset"
patch = "tests/cases/faults/lost_reset.patch"
command = "make check-four-state"
says = "FOUR-STATE ERROR status_bad_line unknown"
