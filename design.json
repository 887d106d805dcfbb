{
  "top": "rcb_top",
  "files": [
    "rtl/rcb_clock_gate.v",
    "rtl/rcb_sync.v",
    "rtl/rcb_reset_sync.v",
    "rtl/rcb_sram_buf.v",
    "rtl/rcb_input.v",
    "rtl/rcb_diff.v",
    "rtl/rcb_screen_weight.v",
    "rtl/rcb_screen_entry.v",
    "rtl/rcb_screen.v",
    "rtl/rcb_phasor.v",
    "rtl/rcb_lane.v",
    "rtl/rcb_bank_seq.v",
    "rtl/rcb_bank.v",
    "rtl/rcb_bin.v",
    "rtl/rcb_output.v",
    "rtl/rcb_ctrl.v",
    "rtl/rcb_regs.v",
    "rtl/rcb_regport.v",
    "rtl/rcb_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcb_tb",
    "files": [
      "tb/rcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=onestart",
      "+test=backpressure +seed=1",
      "+test=framing",
      "+test=saturation",
      "+test=contention",
      "+test=wrap",
      "+test=regport",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=2",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
