// Tile reset flop, restart counter and receive valid pipeline.
module xtc_tile_ctrl (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic grp_en,
  input  logic align_write,        // SKEW or PHASE change at this edge
  output logic reset,
  output logic grp_en_q,
  output logic data_clock_enable,
  output logic lms_clock_enable,
  output logic eq_valid
);

  logic       rst_n_q;
  logic       grp_en_d1;
  logic       grp_en_d2;
  logic       grp_en_d3;
  logic       restart;
  logic [2:0] fill_count;          // words entered since the restart
  logic       valid_s3;
  logic       valid_s4;
  logic       valid_s5;
  logic       valid_s6;
  logic       valid_s7;
  logic       valid_s8;

  // RESET FLOP
  always_ff @(posedge rx_clk) begin
    rst_n_q <= rx_rst_n;
  end

  assign reset = !rst_n_q;

  // GROUP ENABLE
  // The pin comes straight from the top's GROUP_CTRL flop. Registering it
  // here keeps the pin off the clock gate's enable, whose setup is taken
  // ahead of the tile's clock tree.
  always_ff @(posedge rx_clk) begin
    grp_en_q <= grp_en;
  end

  // RESTART
  assign restart = reset | !grp_en_q | align_write;

  always_ff @(posedge rx_clk) begin
    if (restart) begin
      fill_count <= 3'd0;
    end else if (fill_count != 3'd7) begin
      fill_count <= fill_count + 3'd1;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge rx_clk) begin
    if (restart) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
    end else begin
      valid_s3 <= fill_count == 3'd7;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
    end
  end

  assign eq_valid = valid_s8;

  // DATAPATH CLOCK ENABLE
  always_ff @(posedge rx_clk) begin
    grp_en_d1 <= grp_en_q;
    grp_en_d2 <= grp_en_d1;
    grp_en_d3 <= grp_en_d2;
  end

  assign data_clock_enable = grp_en_q | grp_en_d1 | grp_en_d2 | reset;

  // LMS CLOCK ENABLE
  // err_valid comes back from the top on the free clock, and the last valid
  // word reaches stage 11 at the third edge after the registered grp_en
  // falls, when the datapath clock may already be stopped. The gate of the
  // LMS stage 11 registers (error signs and the regressor line's last word
  // and oldest word) stays open one edge longer, so that they hold the word
  // that their valid bits name.
  assign lms_clock_enable = grp_en_q | grp_en_d1 | grp_en_d2 | grp_en_d3 | reset;

endmodule
