// Regressor delay line, sign-error LMS update, integrators and coefficient registers.
module xtc_tile_lms #(
  parameter int CROSS_TAPS = 2,
  parameter int NQ = 3 + 3 * CROSS_TAPS + 8
) (
  input  logic               rx_clk,
  input  logic               clk,
  input  logic               lms_clk,             // stage 11: clk, open one edge longer after grp_en falls
  input  logic               integ_clk,
  input  logic               reset,
  input  logic               grp_en,
  input  logic [7:0]         err_sign,
  input  logic               err_valid,
  input  logic signed [7:0]  y_prev_s5 [4][4],
  input  logic [1:0]         ua_prev_s5 [4][4],
  input  logic [2:0]         mu,
  input  logic [6:0]         adapt,
  input  logic [NQ-1:0]      integ_write,
  input  logic [13:0]        integ_wdata,
  output logic signed [13:0] integ_s13 [NQ],
  output logic signed [7:0]  coef_s14 [NQ],
  output logic               integ_clock_enable
);

  localparam int NY = 3 + 3 * CROSS_TAPS;
  localparam int LINE = 4;                     // word T at stages 7 to 10
  localparam int LEAK_W = 19;                  // LEAK + 4 bits for LEAK up to 15

  logic signed [7:0]  y_line [LINE][4][4];     // [depth][source][lane]
  logic signed [7:0]  y_line_s11 [4][4];       // word T at stage 11
  logic signed [7:0]  y_line_old [4][4];       // word T-1 at stage 11
  logic [1:0]         ua_line [LINE][4][4];    // [depth][wire][lane]
  logic [1:0]         ua_line_s11 [4][4];
  logic [1:0]         ua_line_old [4][4];
  logic [7:0]         err_sign_s11;
  logic               err_valid_s11;
  logic signed [7:0]  y_window [4][8];
  logic [1:0]         ua_window [4][8];
  logic               err_plus [4];
  logic               err_minus [4];
  logic signed [7:0]  y_regressor [4][NY];
  logic [1:0]         tx_code [4][8];
  logic signed [2:0]  tx_level [4][8];
  logic signed [10:0] y_corr [NY];
  logic signed [11:0] y_biased [NY];
  logic signed [6:0]  y_step [NY];
  logic signed [4:0]  tx_corr [8];
  logic signed [7:0]  tx_biased [8];
  logic signed [4:0]  tx_step [8];
  logic signed [6:0]  upd_s12 [NY];            // rnd(S / 2^(MU+4)) of own and cross taps
  logic signed [4:0]  upd_tx_s12 [8];          // rnd(S / 2^(MU+4)) of transmit taps
  logic [2:0]         upd_valid_s12;           // own, cross, transmit
  logic [LEAK_W-1:0]  leak_count;
  logic [3:0]         leak;
  logic               leak_tick;
  logic signed [14:0] integ_step [NQ];
  logic signed [14:0] integ_sum [NQ];
  logic signed [13:0] integ_next [NQ];
  logic signed [14:0] coef_biased [NQ];
  logic signed [8:0]  coef_rounded [NQ];
  logic signed [7:0]  coef_next [NQ];

  // Main own tap starts at 1.0
  function automatic logic signed [13:0] reset_value(int q);
    if (q == 1) begin
      return 14'sd4096;
    end
    return 14'sd0;
  endfunction

  function automatic int tap_class(int q);
    if (q < 3) begin
      return 0;
    end else if (q < NY) begin
      return 1;
    end
    return 2;
  endfunction

  // REGRESSOR DELAY LINE
  // Stages 7 to 10 run on clk. The stage 11 words, word T and the oldest word
  // T-1, run on lms_clk; only the lanes that stage 12 reads are kept in the
  // oldest word.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int source = 0; source < 4; source++) begin
        y_line[0][source][lane] <= y_prev_s5[source][lane];
        for (int depth = 1; depth < LINE; depth++) begin
          y_line[depth][source][lane] <= y_line[depth - 1][source][lane];
        end
      end
      for (int m = 0; m < 4; m++) begin
        ua_line[0][m][lane] <= ua_prev_s5[m][lane];
        for (int depth = 1; depth < LINE; depth++) begin
          ua_line[depth][m][lane] <= ua_line[depth - 1][m][lane];
        end
      end
    end
  end

  always_ff @(posedge lms_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int source = 0; source < 4; source++) begin
        y_line_s11[source][lane] <= y_line[LINE - 1][source][lane];
      end
      for (int m = 0; m < 4; m++) begin
        ua_line_s11[m][lane] <= ua_line[LINE - 1][m][lane];
      end
    end
  end

  always_ff @(posedge lms_clk) begin
    for (int lane = 1; lane < 4; lane++) begin
      y_line_old[0][lane] <= y_line_s11[0][lane];
    end
    for (int source = 1; source < 4; source++) begin
      for (int lane = 3 - CROSS_TAPS; lane < 4; lane++) begin
        y_line_old[source][lane] <= y_line_s11[source][lane];
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int lane = 2; lane < 4; lane++) begin
        ua_line_old[m][lane] <= ua_line_s11[m][lane];
      end
    end
  end

  // STAGE 11 ERROR SIGNS
  always_ff @(posedge lms_clk) begin
    err_sign_s11 <= err_sign;
  end

  always_ff @(posedge rx_clk) begin
    if (reset) begin
      err_valid_s11 <= 1'b0;
    end else begin
      err_valid_s11 <= err_valid;
    end
  end

  // STAGE 12 UPDATE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int source = 0; source < 4; source++) begin
        y_window[source][k] = y_line_old[source][k];
        y_window[source][k + 4] = y_line_s11[source][k];
      end
      for (int m = 0; m < 4; m++) begin
        ua_window[m][k] = ua_line_old[m][k];
        ua_window[m][k + 4] = ua_line_s11[m][k];
      end
    end
  end

  // Code 01 is plus one, 11 minus one, 00 and 10 zero
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      err_plus[lane] = err_sign_s11[2 * lane +: 2] == 2'b01;
      err_minus[lane] = err_sign_s11[2 * lane +: 2] == 2'b11;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < 3; tap++) begin
        y_regressor[lane][tap] = y_window[0][lane + 3 - tap];
      end
      for (int slot = 1; slot < 4; slot++) begin
        for (int lag = 0; lag < CROSS_TAPS; lag++) begin
          y_regressor[lane][3 + (slot - 1) * CROSS_TAPS + lag] = y_window[slot][lane + 2 - lag];
        end
      end
      for (int m = 0; m < 4; m++) begin
        for (int lag = 0; lag < 2; lag++) begin
          tx_code[lane][2 * m + lag] = ua_window[m][lane + 3 - lag];
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NY; q++) begin
      y_corr[q] = 11'sd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (err_plus[lane]) begin
          y_corr[q] = y_corr[q] + 11'(y_regressor[lane][q]);
        end else if (err_minus[lane]) begin
          y_corr[q] = y_corr[q] - 11'(y_regressor[lane][q]);
        end
      end
      y_biased[q] = 12'(y_corr[q]) + (12'sd8 << mu) - 12'(y_corr[q][10]);
      y_step[q] = 7'(y_biased[q] >>> (4'(mu) + 4'd4));
    end
  end

  // Transmit regressors are 16 times the level, so the shift drops by 4
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int t = 0; t < 8; t++) begin
        tx_level[lane][t] = {!tx_code[lane][t][1], tx_code[lane][t][0], 1'b1};
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tx_corr[t] = 5'sd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (err_plus[lane]) begin
          tx_corr[t] = tx_corr[t] + 5'(tx_level[lane][t]);
        end else if (err_minus[lane]) begin
          tx_corr[t] = tx_corr[t] - 5'(tx_level[lane][t]);
        end
      end
      if (mu == 3'd0) begin
        tx_biased[t] = 8'(tx_corr[t]);
      end else begin
        tx_biased[t] = 8'(tx_corr[t]) + 8'((8'sd1 << mu) >>> 1) - 8'(tx_corr[t][4]);
      end
      tx_step[t] = 5'(tx_biased[t] >>> mu);
    end
  end

  // An update is qualified only after an edge at which grp_en_q is high, so
  // clk runs at every edge that registers one.
  always_ff @(posedge clk) begin
    for (int q = 0; q < NY; q++) begin
      upd_s12[q] <= y_step[q];
    end
    for (int t = 0; t < 8; t++) begin
      upd_tx_s12[t] <= tx_step[t];
    end
  end

  // Qualifier runs on the free clock so that it never holds a stale update
  always_ff @(posedge rx_clk) begin
    if (reset) begin
      upd_valid_s12 <= 3'd0;
    end else begin
      upd_valid_s12 <= {3{err_valid_s11 & grp_en}} & adapt[2:0];
    end
  end

  // LEAK
  always_ff @(posedge rx_clk) begin
    if (reset) begin
      leak_count <= '0;
    end else begin
      leak_count <= leak_count + 1'b1;
    end
  end

  assign leak = adapt[6:3];

  always_comb begin
    leak_tick = leak != 4'd0;
    for (int bit_index = 0; bit_index < LEAK_W; bit_index++) begin
      if (bit_index < int'(leak) + 4 && !leak_count[bit_index]) begin
        leak_tick = 1'b0;
      end
    end
  end

  // STAGE 13 INTEGRATORS
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      if (q < NY) begin
        integ_step[q] = 15'(upd_s12[q]);
      end else begin
        integ_step[q] = 15'(upd_tx_s12[q - NY]);
      end
      integ_sum[q] = 15'(integ_s13[q]) - integ_step[q];
      if (leak_tick && integ_s13[q] < reset_value(q)) begin
        integ_sum[q] = integ_sum[q] + 15'sd1;
      end else if (leak_tick && integ_s13[q] > reset_value(q)) begin
        integ_sum[q] = integ_sum[q] - 15'sd1;
      end
      if (integ_sum[q][14] != integ_sum[q][13]) begin
        integ_next[q] = {integ_sum[q][14], {13{!integ_sum[q][14]}}};
      end else begin
        integ_next[q] = integ_sum[q][13:0];
      end
    end
  end

  always_ff @(posedge integ_clk) begin
    for (int q = 0; q < NQ; q++) begin
      if (reset) begin
        integ_s13[q] <= reset_value(q);
      end else if (integ_write[q]) begin
        integ_s13[q] <= integ_wdata;
      end else if (upd_valid_s12[tap_class(q)]) begin
        integ_s13[q] <= integ_next[q];
      end
    end
  end

  assign integ_clock_enable = (|upd_valid_s12) | (|integ_write) | reset;

  // STAGE 14 COEFFICIENTS
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      coef_biased[q] = 15'(integ_s13[q]) + 15'sd31 + 15'(!integ_s13[q][13]);
      coef_rounded[q] = 9'(coef_biased[q] >>> 6);
      if (coef_rounded[q][8] != coef_rounded[q][7]) begin
        coef_next[q] = {coef_rounded[q][8], {7{!coef_rounded[q][8]}}};
      end else begin
        coef_next[q] = coef_rounded[q][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      coef_s14[q] <= coef_next[q];
    end
  end

endmodule
