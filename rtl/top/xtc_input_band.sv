// Stage 1 input registers for the ADC samples and transmit symbols.
module xtc_input_band (
  input  logic         clk,
  input  logic [383:0] adc_sample,
  input  logic [127:0] tx_symbol,
  output logic [383:0] adc_sample_q,
  output logic [127:0] tx_symbol_q
);

  always_ff @(posedge clk) begin
    adc_sample_q <= adc_sample;
    tx_symbol_q <= tx_symbol;
  end

endmodule
