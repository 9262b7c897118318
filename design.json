{
  "top": "capon_bf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/input_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/config_regs.sv",
    "rtl/state_bank.sv",
    "rtl/exponent_store.sv",
    "rtl/steering_store.sv",
    "rtl/cmac_lane.sv",
    "rtl/reciprocal.sv",
    "rtl/update_engine.sv",
    "rtl/steering_scan.sv",
    "rtl/output_stream.sv",
    "rtl/capon_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_in",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capon_bf_tb",
    "files": [
      "tb/capon_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +append=bias_carry",
      "+test=back_to_back +append=held_boundary",
      "+test=configuration +append=held_scan_end",
      "+test=malformed +append=scan_handover",
      "+test=reset_core +seed=1 +append=idle_resets",
      "+test=reset_input +seed=2 +append=restart_resets",
      "+test=reset_both +seed=3 +append=restart_small",
      "+test=small_gates +append=same_gate",
      "+test=full_gates +append=restart_large",
      "+test=backpressure +seed=4 +append=pending_configuration",
      "+test=strong_source",
      "+test=reset_both +seed=6 +append=small_back_to_back"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/stream.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
