{
  "top": "vse",
  "files": [
    "build/src/rtl/vse_clock_gate.sv",
    "build/src/rtl/vse_reset_sync.sv",
    "build/src/rtl/vse_sram_64x256.sv",
    "build/src/rtl/vse_sram_2048x39.sv",
    "build/src/rtl/vse_sram_256x256.sv",
    "build/src/rtl/vse_stream_in.sv",
    "build/src/rtl/vse_warp_csa.sv",
    "build/src/rtl/vse_warp_booth.sv",
    "build/src/rtl/vse_config.sv",
    "build/src/rtl/vse_line_buffer.sv",
    "build/src/rtl/vse_sequencer.sv",
    "build/src/rtl/vse_warp.sv",
    "build/src/rtl/vse_splat.sv",
    "build/src/rtl/vse_accum_lane.sv",
    "build/src/rtl/vse_accum_rf.sv",
    "build/src/rtl/vse_normalizer.sv",
    "build/src/rtl/vse_tap_sum.sv",
    "build/src/rtl/vse_hfilter.sv",
    "build/src/rtl/vse_vfilter.sv",
    "build/src/rtl/vse_interleave.sv",
    "build/src/rtl/vse_status.sv",
    "build/src/rtl/vse.sv"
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
      "build/src/tb/vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/src/tests/cases",
      "+test=reset,border_reset +ready=random +valid=random +seed=1 +cases=build/src/tests/cases",
      "+test=backpressure +ready=long +seed=2 +cases=build/src/tests/cases",
      "+test=config_midframe +ready=single +valid=random +seed=3 +cases=build/src/tests/cases",
      "+test=bad_lines,clear_order +ready=random +seed=4 +cases=build/src/tests/cases",
      "+test=frames +ready=toggle +cases=build/src/tests/cases",
      "+test=window,line_wrap +cases=build/src/tests/cases",
      "+test=edges,border,phase0_wide +ready=random +valid=random +seed=5 +cases=build/src/tests/cases",
      "+test=reset_stall +ready=long +seed=6 +cases=build/src/tests/cases",
      "+test=splat_rules +ready=single +seed=7 +cases=build/src/tests/cases",
      "+test=off_line +valid=random +seed=8 +cases=build/src/tests/cases",
      "+test=random +ready=random +valid=random +seed=9 +cases=build/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/vse_model.py",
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
