// Two-stage pass-through of the switch core's transmit-data bus.
module xtc_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] data_in,
  output logic [287:0] data_out
);

  logic         rst_n_q;
  logic [287:0] west_stage;

  // RESET
  // Registered once and applied to the east stage only, so that the reset
  // moves with the data and the first word after release is not lost.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // WEST STAGE
  always_ff @(posedge clk) begin
    west_stage <= data_in;
  end

  // EAST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      data_out <= '0;
    end else begin
      data_out <= west_stage;
    end
  end

endmodule
