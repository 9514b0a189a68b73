{
  "top": "caf_part",
  "files": [
    "rtl/caf_pkg.sv",
    "rtl/caf_coef_pkg.sv",
    "rtl/caf_sync.sv",
    "rtl/caf_reset_sync.sv",
    "rtl/caf_clock_gate.sv",
    "rtl/caf_sram_256x64.sv",
    "rtl/caf_sram_256x16.sv",
    "rtl/caf_sram_256x32.sv",
    "rtl/part_write_buffer.sv",
    "rtl/part_sequencer.sv",
    "rtl/part_a_buffer.sv",
    "rtl/part_history.sv",
    "rtl/part_lane.sv",
    "rtl/part_magnitude.sv",
    "rtl/part_power.sv",
    "rtl/part_sorter.sv",
    "rtl/part_merge.sv",
    "rtl/caf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "caf_tb",
    "files": [
      "rtl/caf_pkg.sv",
      "rtl/caf_coef_pkg.sv",
      "rtl/caf_sync.sv",
      "rtl/caf_reset_sync.sv",
      "rtl/caf_clock_gate.sv",
      "rtl/caf_sram_64x64.sv",
      "rtl/caf_sram_256x64.sv",
      "rtl/caf_sram_256x16.sv",
      "rtl/caf_sram_256x32.sv",
      "rtl/top_capture.sv",
      "rtl/top_filter.sv",
      "rtl/top_butterfly.sv",
      "rtl/top_twiddle.sv",
      "rtl/top_fft.sv",
      "rtl/top_requant.sv",
      "rtl/top_dealer.sv",
      "rtl/top_window.sv",
      "rtl/top_schedule.sv",
      "rtl/top_request_link.sv",
      "rtl/top_ahb.sv",
      "rtl/top_cross_hclk.sv",
      "rtl/top_cross_clk.sv",
      "rtl/caf_top.sv",
      "tb/caf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grid +seed=2",
      "+test=mask",
      "+test=ties",
      "+test=dwell",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=4",
      "+test=ahb_reset +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=both_resets +seed=7",
      "+test=first_cycle +seed=8",
      "+test=registers"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/caf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/part.mk",
    "sdc": [
      "constraints/caf_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
