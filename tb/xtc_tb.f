rtl/common/xtc_clock_gate.sv
rtl/tile/xtc_tile_csa.sv
rtl/tile/xtc_tile_ctrl.sv
rtl/tile/xtc_tile_front.sv
rtl/tile/xtc_tile_fir.sv
rtl/tile/xtc_tile_lms.sv
rtl/tile/xtc_tile_regs.sv
rtl/tile/xtc_tile.sv
rtl/top/xtc_reset_retime.sv
rtl/top/xtc_input_band.sv
rtl/top/xtc_group.sv
rtl/top/xtc_decision_band.sv
rtl/top/xtc_cfg_decoder.sv
rtl/top/xtc_reg_bus.sv
rtl/top/xtc_passthrough.sv
rtl/top/xtc_top.sv
tb/models/icg_model.sv
tb/xtc_tb_pkg.sv
tb/xtc_tb.sv
