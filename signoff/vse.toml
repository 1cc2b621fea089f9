include = "signoff/vse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/vse/base/1_synth.v"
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

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the eight chains are stitched after placement"
