// Two-flop retiming of the receive reset.
module xtc_reset_retime (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_early,  // first flop, clears cfg_in_ready a cycle early
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n_early <= rst_n_in;
    rst_n <= rst_n_early;
  end

endmodule
