// Exchange registers and MIMO FIR row of the tile, from stage 5 to the z output register.
module xtc_tile_fir #(
  parameter int CROSS_TAPS = 2,
  parameter int NQ = 3 + 3 * CROSS_TAPS + 8
) (
  input  logic              clk,
  input  logic signed [7:0] y_s4 [4],
  input  logic [95:0]       xchg_i,
  input  logic [1:0]        ua_s4 [4][4],
  input  logic signed [7:0] coef_s14 [NQ],
  output logic signed [7:0] y_prev_s5 [4][4],  // [source][lane]
  output logic [1:0]        ua_prev_s5 [4][4], // [wire][lane]
  output logic [39:0]       eq_data
);

  localparam int NY = 3 + 3 * CROSS_TAPS;      // own and cross taps
  localparam int SUM_W = 19;                   // exact for CROSS_TAPS up to 3

  logic signed [7:0]       y_s5 [4][4];        // [source][lane], source 0 is own
  logic [1:0]              ua_s5 [4][4];
  logic signed [7:0]       y_window [4][8];    // y[4T-6] to y[4T+1]
  logic [1:0]              ua_window [4][8];
  logic signed [7:0]       y_regressor [4][NY];
  logic [1:0]              tx_code [4][8];
  logic signed [2:0]       tx_level [4][8];
  logic signed [15:0]      fir_prod_s6 [4][NY];
  logic signed [9:0]       fir_tx_prod_s6 [4][8];  // coefficient times level, weight 16
  logic [SUM_W-1:0]        addend [4][NQ];
  logic [SUM_W-1:0]        tree_sum [4];
  logic [SUM_W-1:0]        tree_carry [4];
  logic [SUM_W-1:0]        fir_sum_s7 [4];
  logic [SUM_W-1:2]        fir_carry_s7 [4];   // low two bits are always zero
  logic signed [SUM_W-1:0] fir_total [4];
  logic signed [SUM_W-1:0] fir_biased [4];
  logic signed [12:0]      z_rounded [4];
  logic signed [9:0]       z_next [4];
  logic signed [9:0]       z_s8 [4];

  // STAGE 5 EXCHANGE AND OWN Y
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      y_s5[0][lane] <= y_s4[lane];
      for (int slot = 1; slot < 4; slot++) begin
        y_s5[slot][lane] <= xchg_i[32 * (slot - 1) + 8 * lane +: 8];
      end
      for (int source = 0; source < 4; source++) begin
        y_prev_s5[source][lane] <= y_s5[source][lane];
      end
      for (int m = 0; m < 4; m++) begin
        ua_s5[m][lane] <= ua_s4[m][lane];
        ua_prev_s5[m][lane] <= ua_s5[m][lane];
      end
    end
  end

  // REGRESSORS OF Z WORD T-1
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int source = 0; source < 4; source++) begin
        y_window[source][k] = y_prev_s5[source][k];
        y_window[source][k + 4] = y_s5[source][k];
      end
      for (int m = 0; m < 4; m++) begin
        ua_window[m][k] = ua_prev_s5[m][k];
        ua_window[m][k + 4] = ua_s5[m][k];
      end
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

  // Level code 0 to 3 maps to -3, -1, +1, +3
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int t = 0; t < 8; t++) begin
        tx_level[lane][t] = {!tx_code[lane][t][1], tx_code[lane][t][0], 1'b1};
      end
    end
  end

  // STAGE 6 PRODUCTS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int q = 0; q < NY; q++) begin
        fir_prod_s6[lane][q] <= 16'(coef_s14[q]) * 16'(y_regressor[lane][q]);
      end
      for (int t = 0; t < 8; t++) begin
        fir_tx_prod_s6[lane][t] <= 10'(coef_s14[NY + t]) * 10'(tx_level[lane][t]);
      end
    end
  end

  // STAGE 7 CARRY-SAVE SUMS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int q = 0; q < NY; q++) begin
        addend[lane][q] = SUM_W'(fir_prod_s6[lane][q]);
      end
      for (int t = 0; t < 8; t++) begin
        addend[lane][NY + t] = {(SUM_W-4)'(fir_tx_prod_s6[lane][t]), 4'd0};
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    xtc_tile_csa #(
      .TERMS (NQ),
      .WIDTH (SUM_W)
    ) u_csa (
      .addend (addend[lane]),
      .sum    (tree_sum[lane]),
      .carry  (tree_carry[lane])
    );
  end

  // Every carry row is shifted left by one, and the last level of the tree
  // meets at most one row with a nonzero bit 0, so the two low carry bits
  // are always zero and are not stored.

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      fir_sum_s7[lane] <= tree_sum[lane];
      fir_carry_s7[lane] <= tree_carry[lane][SUM_W-1:2];
    end
  end

  // STAGE 8 FINAL ADD, ROUND AND SATURATE
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fir_total[lane] = fir_sum_s7[lane] + {fir_carry_s7[lane], 2'b00};
      fir_biased[lane] = fir_total[lane] + SUM_W'(31) + SUM_W'(!fir_total[lane][SUM_W-1]);
      z_rounded[lane] = 13'(fir_biased[lane] >>> 6);
      if (z_rounded[lane][12:9] != {4{z_rounded[lane][12]}}) begin
        z_next[lane] = {z_rounded[lane][12], {9{!z_rounded[lane][12]}}};
      end else begin
        z_next[lane] = z_rounded[lane][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      z_s8[lane] <= z_next[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      eq_data[10 * lane +: 10] = z_s8[lane];
    end
  end

endmodule
