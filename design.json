{
  "top": "vse",
  "files": [
    "rtl/vse_clock_gate.sv",
    "rtl/vse_reset_sync.sv",
    "rtl/vse_sram_64x256.sv",
    "rtl/vse_sram_2048x39.sv",
    "rtl/vse_sram_256x256.sv",
    "rtl/vse_stream_in.sv",
    "rtl/vse_warp_csa.sv",
    "rtl/vse_warp_booth.sv",
    "rtl/vse_config.sv",
    "rtl/vse_line_buffer.sv",
    "rtl/vse_sequencer.sv",
    "rtl/vse_warp.sv",
    "rtl/vse_splat.sv",
    "rtl/vse_accum_lane.sv",
    "rtl/vse_accum_rf.sv",
    "rtl/vse_normalizer.sv",
    "rtl/vse_tap_sum.sv",
    "rtl/vse_hfilter.sv",
    "rtl/vse_vfilter.sv",
    "rtl/vse_interleave.sv",
    "rtl/vse_status.sv",
    "rtl/vse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vse_tb",
    "files": [
      "tb/vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset,border_reset +ready=random +valid=random +seed=1",
      "+test=backpressure +ready=long +seed=2",
      "+test=config_midframe +ready=single +valid=random +seed=3",
      "+test=bad_lines,clear_order +ready=random +seed=4",
      "+test=frames +ready=toggle",
      "+test=window,line_wrap",
      "+test=edges,border,phase0_wide +ready=random +valid=random +seed=5",
      "+test=reset_stall +ready=long +seed=6",
      "+test=splat_rules +ready=single +seed=7",
      "+test=off_line +valid=random +seed=8",
      "+test=random +ready=random +valid=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vse_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/vse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
