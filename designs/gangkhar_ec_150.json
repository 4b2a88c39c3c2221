{
  "top": "gangkhar_ec",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_ram_2p256x32.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_bank_init.sv",
    "rtl/ec_pass_control.sv",
    "rtl/ec_history.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_lane_sum.sv",
    "rtl/ec_error_former.sv",
    "rtl/ec_update_store.sv",
    "rtl/ec_status.sv",
    "rtl/ec_partition.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_reset_stage.sv",
    "rtl/ec_ram_1p64x64.sv",
    "rtl/ec_corr_update.sv",
    "rtl/ec_det.sv",
    "rtl/ec_divider.sv",
    "rtl/ec_error_queue.sv",
    "rtl/ec_noise.sv",
    "rtl/ec_normalize.sv",
    "rtl/ec_reg_core.sv",
    "rtl/ec_reg_port.sv",
    "rtl/ec_regfile.sv",
    "rtl/ec_solver.sv",
    "rtl/ec_step.sv",
    "rtl/ec_top_init.sv",
    "rtl/gangkhar_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gangkhar_ec_tb",
    "files": [
      "tb/gangkhar_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=traffic",
      "+test=impulse",
      "+test=correlated",
      "+test=neighbours",
      "+test=protocol",
      "+test=bounds",
      "+test=deadline",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regport"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ec_partition"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gangkhar_ec_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecmodel.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_cancelled_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
