`timescale 1ns/1ps

module reset4_tb;

  localparam int RxResetCycles  = 16;
  localparam int FabResetCycles = 4;
  localparam int IdleCycles     = 200;   // rx_clk cycles watched after the release
  localparam int MaxReports     = 8;

  // PINS
  logic         rx_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rx_rst_n;
  logic         fab_rst_n;
  logic [383:0] adc_sample;
  logic [127:0] tx_symbol;
  wire  [47:0]  dec_data;
  wire  [3:0]   dec_valid;
  logic [15:0]  cfg_in_data;
  logic         cfg_in_valid;
  wire          cfg_in_ready;
  wire  [15:0]  cfg_out_data;
  wire          cfg_out_valid;
  logic         cfg_out_ready;
  logic [287:0] pt_in_data;
  wire  [287:0] pt_out_data;
  logic         scan_en;
  logic [5:0]   scan_in;
  wire  [5:0]   scan_out;

  xtc_top dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .adc_sample    (adc_sample),
    .tx_symbol     (tx_symbol),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .pt_in_data    (pt_in_data),
    .pt_out_data   (pt_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.4445 rx_clk = !rx_clk;
  always #0.5 fab_clk = !fab_clk;

  // STIMULUS
  // Data inputs stay unknown while their domain is in reset. cfg_in_valid is
  // held low from the start, as an idle host holds it, because an unknown
  // valid makes the gated clocks unknown and an unknown edge loads the reset
  // value, which would hide a gate whose enable misses the reset.
  int rx_edge = 0;
  int fab_edge = 0;

  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    rx_rst_n = 1'b0;
    adc_sample = 'x;
    tx_symbol = 'x;
    cfg_in_data = 'x;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'bx;
    repeat (RxResetCycles) @(posedge rx_clk);
    #0.1;
    rx_rst_n = 1'b1;
    adc_sample = '0;
    tx_symbol = '0;
    cfg_out_ready = 1'b1;
  end

  initial begin
    fab_rst_n = 1'b0;
    pt_in_data = 'x;
    repeat (FabResetCycles) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    pt_in_data = '0;
  end

  // CHECKS
  // Outputs are read at the falling edge, so edge N below means "after rising
  // edge N". With rx_rst_n first sampled low at edge 1 and first sampled high
  // at edge R, cfg_in_ready is low from edge 2 and high by edge R + 2, and
  // cfg_out_valid and dec_valid are low from edge 3. With every group
  // disabled and no read issued, all three then hold those values to the end.
  // pt_out_data is zero from fab edge 2 until the first word after the
  // release leaves.
  localparam int RxRelease  = RxResetCycles + 1;
  localparam int FabRelease = FabResetCycles + 1;

  int errors = 0;
  int ready_edge = 0;

  function automatic void report(string what);
    errors++;
    if (errors <= MaxReports) begin
      $display("reset4: %s", what);
    end
  endfunction

  always @(negedge rx_clk) begin
    rx_edge++;
    if (rx_edge >= 2) begin
      if ($isunknown(cfg_in_ready)) begin
        report($sformatf("cfg_in_ready is %b after rx edge %0d", cfg_in_ready, rx_edge));
      end else if (cfg_in_ready && rx_edge <= RxRelease + 1) begin
        report($sformatf("cfg_in_ready is high after rx edge %0d, inside the reset", rx_edge));
      end else if (cfg_in_ready && ready_edge == 0) begin
        ready_edge = rx_edge;
      end else if (!cfg_in_ready && ready_edge != 0) begin
        report($sformatf("cfg_in_ready falls after rx edge %0d with no read issued", rx_edge));
      end
    end
    if (rx_edge >= 3) begin
      if ($isunknown(cfg_out_valid)) begin
        report($sformatf("cfg_out_valid is %b after rx edge %0d", cfg_out_valid, rx_edge));
      end else if (cfg_out_valid) begin
        report($sformatf("cfg_out_valid is high after rx edge %0d with no read issued", rx_edge));
      end
      if ($isunknown(dec_valid)) begin
        report($sformatf("dec_valid is %b after rx edge %0d", dec_valid, rx_edge));
      end else if (dec_valid != '0) begin
        report($sformatf("dec_valid is %b after rx edge %0d with every group disabled", dec_valid, rx_edge));
      end
    end
  end

  always @(negedge fab_clk) begin
    fab_edge++;
    if (fab_edge >= 2) begin
      if ($isunknown(pt_out_data)) begin
        report($sformatf("pt_out_data has unknown bits after fab edge %0d", fab_edge));
      end else if (fab_edge <= FabRelease && pt_out_data != '0) begin
        report($sformatf("pt_out_data is not zero after fab edge %0d, inside the reset", fab_edge));
      end
    end
  end

  // RESULT
  initial begin
    wait (rx_edge == RxRelease + IdleCycles);
    if (ready_edge == 0 || ready_edge > RxRelease + 2) begin
      report($sformatf("cfg_in_ready rose at rx edge %0d, release at %0d", ready_edge, RxRelease));
    end
    if (errors == 0) begin
      $display("RESET4 PASS: control outputs known from rx edge 2 to %0d, cfg_in_ready high at edge %0d, pt_out_data known from fab edge 2 to %0d",
               rx_edge, ready_edge, fab_edge);
      $finish;
    end
    $display("RESET4 FAIL: %0d unknown or wrong control output samples", errors);
    $fatal(1, "reset4 failed");
  end

  // WATCHDOG
  initial begin
    #1000;
    $display("RESET4 FAIL: no result after 1000 ns");
    $fatal(1, "reset4 watchdog");
  end

endmodule
