{
  "top": "vse",
  "files": [
    "rtl/vse_clock_gate.sv",
    "rtl/vse_reset_sync.sv",
    "rtl/vse_sram_64x256.sv",
    "rtl/vse_sram_2048x39.sv",
    "rtl/vse_sram_256x256.sv",
    "rtl/vse_stream_in.sv",
    "rtl/vse_config.sv",
    "rtl/vse_line_buffer.sv",
    "rtl/vse_sequencer.sv",
    "rtl/vse_warp.sv",
    "rtl/vse_splat.sv",
    "rtl/vse_accum_lane.sv",
    "rtl/vse_accum_rf.sv",
    "rtl/vse_normalizer.sv",
    "rtl/vse_hfilter.sv",
    "rtl/vse_vfilter.sv",
    "rtl/vse_interleave.sv",
    "rtl/vse_status.sv",
    "rtl/vse.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "vse_tb",
    "files": ["tb/vse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vse_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_2048x39", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/vse_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
