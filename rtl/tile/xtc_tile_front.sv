// Sample history, skew alignment and fractional-delay interpolator of one wire.
module xtc_tile_front (
  input  logic              clk,
  input  logic [23:0]       adc_sample,
  input  logic [31:0]       tx_symbol,
  input  logic [3:0]        skew,
  input  logic [3:0]        phase,
  output logic signed [7:0] y_s4 [4],
  output logic signed [7:0] y_west_s4 [4],
  output logic [1:0]        ua_s4 [4][4]      // [wire][lane], level code
);

  localparam int HIST = 22;                   // x[4T-18] to x[4T+3]
  localparam int TX_HIST = 21;                // u[4T-17] to u[4T+3]

  // Cubic Lagrange taps by PHASE, on a[n-1], a[n], a[n+1] and a[n+2]
  localparam logic signed [7:0] INTERP_TABLE [16][4] = '{
    '{ 8'sd0, 8'sd64,  8'sd0,  8'sd0},
    '{-8'sd1, 8'sd62,  8'sd4, -8'sd1},
    '{-8'sd2, 8'sd59,  8'sd8, -8'sd1},
    '{-8'sd3, 8'sd56, 8'sd13, -8'sd2},
    '{-8'sd4, 8'sd53, 8'sd18, -8'sd3},
    '{-8'sd4, 8'sd49, 8'sd22, -8'sd3},
    '{-8'sd4, 8'sd44, 8'sd27, -8'sd3},
    '{-8'sd4, 8'sd41, 8'sd31, -8'sd4},
    '{-8'sd4, 8'sd36, 8'sd36, -8'sd4},
    '{-8'sd4, 8'sd31, 8'sd41, -8'sd4},
    '{-8'sd3, 8'sd27, 8'sd44, -8'sd4},
    '{-8'sd3, 8'sd22, 8'sd49, -8'sd4},
    '{-8'sd3, 8'sd18, 8'sd53, -8'sd4},
    '{-8'sd2, 8'sd13, 8'sd56, -8'sd3},
    '{-8'sd1,  8'sd8, 8'sd59, -8'sd2},
    '{-8'sd1,  8'sd4, 8'sd62, -8'sd1}
  };

  logic signed [5:0]  hist_s2 [HIST];
  logic [1:0]         tx_hist_s2 [4][TX_HIST];
  logic signed [5:0]  aligned [7];            // a[4T-3] to a[4T+3]
  logic signed [3:0]  coef_outer [2];         // taps 0 and 3
  logic signed [7:0]  coef_inner [2];         // taps 1 and 2
  logic signed [8:0]  interp_outer_s3 [4][2];
  logic signed [11:0] interp_inner_s3 [4][2];
  logic [1:0]         ua_s3 [4][4];
  logic signed [12:0] interp_sum [4];
  logic signed [12:0] interp_biased [4];
  logic signed [8:0]  interp_rounded [4];
  logic signed [7:0]  y_next [4];

  // STAGE 2 HISTORY
  always_ff @(posedge clk) begin
    for (int i = 0; i < HIST - 4; i++) begin
      hist_s2[i] <= hist_s2[i + 4];
    end
    for (int lane = 0; lane < 4; lane++) begin
      hist_s2[HIST - 4 + lane] <= adc_sample[6 * lane +: 6];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < TX_HIST - 4; i++) begin
        tx_hist_s2[m][i] <= tx_hist_s2[m][i + 4];
      end
      for (int lane = 0; lane < 4; lane++) begin
        tx_hist_s2[m][TX_HIST - 4 + lane] <= tx_symbol[8 * m + 2 * lane +: 2];
      end
    end
  end

  // SKEW SELECT
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      aligned[j] = hist_s2[15 + j - int'(skew)];
    end
  end

  // INTERPOLATOR TABLE
  always_comb begin
    coef_outer[0] = 4'(INTERP_TABLE[phase][0]);
    coef_inner[0] = INTERP_TABLE[phase][1];
    coef_inner[1] = INTERP_TABLE[phase][2];
    coef_outer[1] = 4'(INTERP_TABLE[phase][3]);
  end

  // STAGE 3 PRODUCTS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      interp_outer_s3[lane][0] <= 9'(coef_outer[0]) * 9'(aligned[lane]);
      interp_inner_s3[lane][0] <= 12'(coef_inner[0]) * 12'(aligned[lane + 1]);
      interp_inner_s3[lane][1] <= 12'(coef_inner[1]) * 12'(aligned[lane + 2]);
      interp_outer_s3[lane][1] <= 9'(coef_outer[1]) * 9'(aligned[lane + 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int lane = 0; lane < 4; lane++) begin
        ua_s3[m][lane] <= tx_hist_s2[m][15 + lane - int'(skew)];
      end
    end
  end

  // STAGE 4 SUM, ROUND AND SATURATE
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      interp_sum[lane] = 13'(interp_outer_s3[lane][0]) + 13'(interp_inner_s3[lane][0])
                       + 13'(interp_inner_s3[lane][1]) + 13'(interp_outer_s3[lane][1]);
      interp_biased[lane] = interp_sum[lane] + 13'sd7 + 13'(!interp_sum[lane][12]);
      interp_rounded[lane] = 9'(interp_biased[lane] >>> 4);
      if (interp_rounded[lane][8] != interp_rounded[lane][7]) begin
        y_next[lane] = {interp_rounded[lane][8], {7{!interp_rounded[lane][8]}}};
      end else begin
        y_next[lane] = interp_rounded[lane][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      y_s4[lane] <= y_next[lane];
      y_west_s4[lane] <= y_next[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int lane = 0; lane < 4; lane++) begin
        ua_s4[m][lane] <= ua_s3[m][lane];
      end
    end
  end

endmodule
