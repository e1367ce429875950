{
  "top": "thp_codec",
  "files": [
    "rtl/thp_pkg.sv",
    "rtl/thp_sync.sv",
    "rtl/thp_reset_sync.sv",
    "rtl/thp_clock_gate.sv",
    "rtl/thp_reset_ctrl.sv",
    "rtl/thp_reg_port.sv",
    "rtl/thp_reg_file.sv",
    "rtl/thp_tx_encoder.sv",
    "rtl/thp_qam_mapper.sv",
    "rtl/thp_tap_bank.sv",
    "rtl/thp_precoder.sv",
    "rtl/thp_rx_front.sv",
    "rtl/thp_branch_metric.sv",
    "rtl/thp_acs.sv",
    "rtl/thp_lms.sv",
    "rtl/thp_survivor_ram.sv",
    "rtl/thp_survivor_ctrl.sv",
    "rtl/thp_traceback.sv",
    "rtl/thp_rx_output.sv",
    "rtl/thp_codec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ctl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sym_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thp_codec_tb",
    "files": [
      "tb/thp_model_pkg.sv",
      "tb/thp_codec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes +seed=2",
      "+test=gaps +seed=3",
      "+test=regs +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=12",
      "+test=banks +seed=6",
      "+test=banks +seed=13",
      "+test=lms +seed=7",
      "+test=noise +seed=8",
      "+test=scan +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/thp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_latency_cycles",
    "claimed": 265
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
