// Skew and crosstalk canceller tile for one wire of a group.
module xtc_tile #(
  parameter int CROSS_TAPS = 2
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        grp_en,
  input  logic [23:0] adc_sample,
  input  logic [31:0] tx_symbol,
  output logic [31:0] xchg_e_o,
  output logic [31:0] xchg_w_o,
  input  logic [95:0] xchg_i,
  output logic [39:0] eq_data,
  output logic        eq_valid,
  input  logic [7:0]  err_sign,
  input  logic        err_valid,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  input  logic [14:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [14:0] reg_rdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int NQ = 3 + 3 * CROSS_TAPS + 8;

  logic               reset;
  logic               grp_en_q;
  logic               data_clock_enable;
  logic               lms_clock_enable;
  logic               integ_clock_enable;
  logic               cfg_clock_enable;
  logic               data_clk;
  logic               lms_clk;
  logic               integ_clk;
  logic               cfg_clk;
  logic [3:0]         skew;
  logic [3:0]         phase;
  logic [2:0]         mu;
  logic [6:0]         adapt;
  logic               align_write;
  logic [NQ-1:0]      integ_write;
  logic [13:0]        integ_wdata;
  logic signed [13:0] integ_s13 [NQ];
  logic signed [7:0]  coef_s14 [NQ];
  logic signed [7:0]  y_s4 [4];
  logic signed [7:0]  y_west_s4 [4];
  logic [1:0]         ua_s4 [4][4];
  logic signed [7:0]  y_prev_s5 [4][4];
  logic [1:0]         ua_prev_s5 [4][4];

  // CONTROL
  xtc_tile_ctrl u_ctrl (
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .grp_en            (grp_en),
    .align_write       (align_write),
    .reset             (reset),
    .grp_en_q          (grp_en_q),
    .data_clock_enable (data_clock_enable),
    .lms_clock_enable  (lms_clock_enable),
    .eq_valid          (eq_valid)
  );

  // CLOCK GATES
  xtc_clock_gate u_gate_data (
    .clk         (rx_clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  xtc_clock_gate u_gate_lms (
    .clk         (rx_clk),
    .enable      (lms_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lms_clk)
  );

  xtc_clock_gate u_gate_integ (
    .clk         (rx_clk),
    .enable      (integ_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (integ_clk)
  );

  xtc_clock_gate u_gate_cfg (
    .clk         (rx_clk),
    .enable      (cfg_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // REGISTERS
  xtc_tile_regs #(
    .NQ (NQ)
  ) u_regs (
    .rx_clk           (rx_clk),
    .cfg_clk          (cfg_clk),
    .reset            (reset),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .integ_s13        (integ_s13),
    .eq_valid         (eq_valid),
    .grp_en           (grp_en_q),
    .skew             (skew),
    .phase            (phase),
    .mu               (mu),
    .adapt            (adapt),
    .align_write      (align_write),
    .cfg_clock_enable (cfg_clock_enable),
    .integ_write      (integ_write),
    .integ_wdata      (integ_wdata),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata)
  );

  // ALIGNMENT AND INTERPOLATOR
  xtc_tile_front u_front (
    .clk        (data_clk),
    .adc_sample (adc_sample),
    .tx_symbol  (tx_symbol),
    .skew       (skew),
    .phase      (phase),
    .y_s4       (y_s4),
    .y_west_s4  (y_west_s4),
    .ua_s4      (ua_s4)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      xchg_e_o[8 * lane +: 8] = y_s4[lane];
      xchg_w_o[8 * lane +: 8] = y_west_s4[lane];
    end
  end

  // FIR
  xtc_tile_fir #(
    .CROSS_TAPS (CROSS_TAPS),
    .NQ         (NQ)
  ) u_fir (
    .clk        (data_clk),
    .y_s4       (y_s4),
    .xchg_i     (xchg_i),
    .ua_s4      (ua_s4),
    .coef_s14   (coef_s14),
    .y_prev_s5  (y_prev_s5),
    .ua_prev_s5 (ua_prev_s5),
    .eq_data    (eq_data)
  );

  // LMS
  xtc_tile_lms #(
    .CROSS_TAPS (CROSS_TAPS),
    .NQ         (NQ)
  ) u_lms (
    .rx_clk             (rx_clk),
    .clk                (data_clk),
    .lms_clk            (lms_clk),
    .integ_clk          (integ_clk),
    .reset              (reset),
    .grp_en             (grp_en_q),
    .err_sign           (err_sign),
    .err_valid          (err_valid),
    .y_prev_s5          (y_prev_s5),
    .ua_prev_s5         (ua_prev_s5),
    .mu                 (mu),
    .adapt              (adapt),
    .integ_write        (integ_write),
    .integ_wdata        (integ_wdata),
    .integ_s13          (integ_s13),
    .coef_s14           (coef_s14),
    .integ_clock_enable (integ_clock_enable)
  );

  // SCAN
  // The four chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
