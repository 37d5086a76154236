{
  "top": "xtc_top",
  "files": [
    "build/release_2_1/src/rtl/common/xtc_clock_gate.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile_csa.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile_ctrl.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile_front.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile_fir.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile_lms.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile_regs.sv",
    "build/release_2_1/src/rtl/tile/xtc_tile.sv",
    "build/release_2_1/src/rtl/top/xtc_reset_retime.sv",
    "build/release_2_1/src/rtl/top/xtc_input_band.sv",
    "build/release_2_1/src/rtl/top/xtc_group.sv",
    "build/release_2_1/src/rtl/top/xtc_decision_band.sv",
    "build/release_2_1/src/rtl/top/xtc_cfg_decoder.sv",
    "build/release_2_1/src/rtl/top/xtc_reg_bus.sv",
    "build/release_2_1/src/rtl/top/xtc_passthrough.sv",
    "build/release_2_1/src/rtl/top/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "build/release_2_1/src/tb/models/icg_model.sv",
      "build/release_2_1/src/tb/xtc_tb_pkg.sv",
      "build/release_2_1/src/tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_2_1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=reset_rx",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=config",
      "+test=backpressure",
      "+test=group",
      "+test=extremes",
      "+test=refresh",
      "+test=status"
    ]
  },
  "spec": "build/release_2_1/src/doc/spec.rst",
  "model": "build/release_2_1/src/model/xtc_model.py",
  "macros": [
    "xtc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/xtc_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
