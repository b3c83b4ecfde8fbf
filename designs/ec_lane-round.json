{
  "top": "ec_lane",
  "files": [
    "build/eco/src/rtl/common/ec_size_pkg.sv",
    "build/eco/src/rtl/common/ec_clock_gate.sv",
    "build/eco/src/rtl/common/ec_divider.sv",
    "build/eco/src/rtl/lane/ec_coef_store.sv",
    "build/eco/src/rtl/lane/ec_history.sv",
    "build/eco/src/rtl/lane/ec_lane.sv",
    "build/eco/src/rtl/lane/ec_lane_ctrl.sv",
    "build/eco/src/rtl/lane/ec_mac.sv",
    "build/eco/src/rtl/lane/ec_output.sv",
    "build/eco/src/rtl/lane/ec_regfile.sv",
    "build/eco/src/rtl/lane/ec_save.sv",
    "build/eco/src/rtl/lane/ec_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mac",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ec_top_tb",
    "files": [
      "build/eco/src/rtl/top/ec_backup.sv",
      "build/eco/src/rtl/top/ec_backup_ram.sv",
      "build/eco/src/rtl/top/ec_cfg_decoder.sv",
      "build/eco/src/rtl/top/ec_cfg_regs.sv",
      "build/eco/src/rtl/top/ec_clock_pipe.sv",
      "build/eco/src/rtl/top/ec_east_stage.sv",
      "build/eco/src/rtl/top/ec_reset_sync.sv",
      "build/eco/src/rtl/top/ec_startup.sv",
      "build/eco/src/rtl/top/ec_top.sv",
      "build/eco/src/rtl/top/ec_west_stage.sv",
      "build/eco/src/model/ec_model.sv",
      "build/eco/src/tb/ec_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=adapt_5g",
      "+test=adapt_2g5",
      "+test=reset_mid",
      "+test=soft_reset",
      "+test=sync",
      "+test=rate_change",
      "+test=save_restore",
      "+test=config",
      "+test=saturation",
      "+test=overrun"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/ec_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ec_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
