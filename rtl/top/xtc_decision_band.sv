// Stage 10 decision output registers.
module xtc_decision_band (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] decision,     // d_k of stage 9 in dec_data order
  input  logic [3:0]  group_valid,
  output logic [47:0] dec_data,
  output logic [3:0]  dec_valid
);

  // DATA
  always_ff @(posedge clk) begin
    dec_data <= decision;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= group_valid;
    end
  end

endmodule
