{
  "top": "xtc_tile",
  "files": [
    "rtl/common/xtc_clock_gate.sv",
    "rtl/tile/xtc_tile_csa.sv",
    "rtl/tile/xtc_tile_ctrl.sv",
    "rtl/tile/xtc_tile_front.sv",
    "rtl/tile/xtc_tile_fir.sv",
    "rtl/tile/xtc_tile_lms.sv",
    "rtl/tile/xtc_tile_regs.sv",
    "rtl/tile/xtc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/top/xtc_reset_retime.sv",
      "rtl/top/xtc_input_band.sv",
      "rtl/top/xtc_group.sv",
      "rtl/top/xtc_decision_band.sv",
      "rtl/top/xtc_cfg_decoder.sv",
      "rtl/top/xtc_reg_bus.sv",
      "rtl/top/xtc_passthrough.sv",
      "rtl/top/xtc_top.sv",
      "tb/models/icg_model.sv",
      "tb/xtc_tb_pkg.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_g0_w0",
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
  "spec": "doc/spec.rst",
  "model": "model/xtc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/xtc_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
