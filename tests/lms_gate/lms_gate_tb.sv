`timescale 1ns/1ps

// LMS registers around a group disable, in one tile.
//
// The tile's error word comes back from the top on the free clock: the
// group logic registers the four tiles' eq_valid at stage 9 and again with
// the error signs, so err_valid after edge e is eq_valid after edge e - 2.
// This bench models those two flops, drives random error signs and samples,
// and pulses grp_en low for 1 to 12 edges at several offsets. At every edge
// it checks, through the tile's hierarchy:
//
// * fresh: where err_valid is high before the edge (the word enters stage
//   11 with its valid), err_sign_s11 takes err_sign, the regressor line's
//   stage 11 words take the word before them and the oldest words take the
//   stage 11 words; where the update's qualifier is high before the edge,
//   upd_s12 and upd_tx_s12 take the update computed from the registers
//   before the edge;
// * stopped: from the fourth edge after the registered grp_en falls until
//   the edge at which it rises again, err_sign_s11 holds its value, so the
//   LMS gate is closed.
//
// The result is one line, LMSGATE PASS or LMSGATE FAIL.
module lms_gate_tb;

  localparam int ResetCycles = 16;
  localparam int MaxReports  = 8;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n;
  logic        grp_en;
  logic [23:0] adc_sample;
  logic [31:0] tx_symbol;
  wire  [31:0] xchg_e_o;
  wire  [31:0] xchg_w_o;
  logic [95:0] xchg_i;
  wire  [39:0] eq_data;
  wire         eq_valid;
  logic [7:0]  err_sign;
  logic        err_valid;
  wire         reg_rvalid;
  wire  [14:0] reg_rdata;
  wire  [3:0]  scan_out;

  xtc_tile dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .grp_en     (grp_en),
    .adc_sample (adc_sample),
    .tx_symbol  (tx_symbol),
    .xchg_e_o   (xchg_e_o),
    .xchg_w_o   (xchg_w_o),
    .xchg_i     (xchg_i),
    .eq_data    (eq_data),
    .eq_valid   (eq_valid),
    .err_sign   (err_sign),
    .err_valid  (err_valid),
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (5'd0),
    .reg_wdata  (15'd0),
    .reg_rvalid (reg_rvalid),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #0.5 rx_clk = !rx_clk;

  // THE TOP'S TWO VALID FLOPS
  logic group_valid;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      group_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      group_valid <= eq_valid;
      err_valid <= group_valid;
    end
  end

  // STIMULUS
  // Inputs change just after each edge, so the values before an edge are
  // those seen at the previous negative edge.
  int edge_count;
  int errors;
  int fresh_checks;
  int stopped_checks;
  int pulses;

  task automatic randomize_inputs();
    adc_sample = $urandom;
    tx_symbol = $urandom;
    xchg_i = {$urandom, $urandom, $urandom};
    err_sign = $urandom;
  endtask

  task automatic report(string what);
    errors++;
    if (errors <= MaxReports) $display("LMSGATE: edge %0d: %s", edge_count, what);
  endtask

  // CHECKS
  // Values before the edge, sampled at the negative edge before it.
  logic [7:0]        err_sign_before;
  logic              err_valid_before;
  logic              qualifier_before;
  logic              grp_en_q_before;
  logic signed [7:0] y_stage10_before [4][4];
  logic [1:0]        ua_stage10_before [4][4];
  logic signed [7:0] y_stage11_before [4][4];
  logic [1:0]        ua_stage11_before [4][4];
  logic signed [4:0] tx_step_before [8];
  logic signed [6:0] y_step_before [9];
  logic [7:0]        err_sign_s11_before;
  int                fall_edge;           // edge at which the registered grp_en fell
  logic              in_reset;

  always @(negedge rx_clk) begin
    err_sign_before = err_sign;
    err_valid_before = err_valid;
    qualifier_before = dut.u_lms.err_valid_s11 & dut.grp_en_q;
    grp_en_q_before = dut.grp_en_q;
    y_stage10_before = dut.u_lms.y_line[3];
    ua_stage10_before = dut.u_lms.ua_line[3];
    y_stage11_before = dut.u_lms.y_line_s11;
    ua_stage11_before = dut.u_lms.ua_line_s11;
    tx_step_before = dut.u_lms.tx_step;
    y_step_before = dut.u_lms.y_step;
    err_sign_s11_before = dut.u_lms.err_sign_s11;
  end

  always @(posedge rx_clk) begin
    edge_count++;
    #0.1;
    if (!in_reset) begin
      if (err_valid_before) begin
        fresh_checks++;
        if (dut.u_lms.err_sign_s11 !== err_sign_before)
          report($sformatf("err_sign_s11 %02h, not the error signs %02h that enter with err_valid",
                           dut.u_lms.err_sign_s11, err_sign_before));
        if (dut.u_lms.y_line_s11 !== y_stage10_before || dut.u_lms.ua_line_s11 !== ua_stage10_before)
          report("the regressor line's stage 11 word did not take the word before it with err_valid");
        // The oldest word keeps only the lanes that stage 12 reads.
        for (int source = 0; source < 4; source++) begin
          for (int lane = 1; lane < 4; lane++) begin
            if (dut.u_lms.y_line_old[source][lane] !== y_stage11_before[source][lane])
              report($sformatf("y_line_old[%0d][%0d] did not take the stage 11 word with err_valid", source, lane));
          end
          for (int lane = 2; lane < 4; lane++) begin
            if (dut.u_lms.ua_line_old[source][lane] !== ua_stage11_before[source][lane])
              report($sformatf("ua_line_old[%0d][%0d] did not take the stage 11 word with err_valid", source, lane));
          end
        end
      end
      if (qualifier_before) begin
        fresh_checks++;
        if (dut.u_lms.upd_s12 !== y_step_before || dut.u_lms.upd_tx_s12 !== tx_step_before)
          report("upd_s12 or upd_tx_s12 is not the update of the registers before the edge that qualifies it");
      end
      // The registered grp_en before this edge against after it.
      if (grp_en_q_before && !dut.grp_en_q) fall_edge = edge_count;
      if (!grp_en_q_before && fall_edge > 0 && edge_count >= fall_edge + 4) begin
        stopped_checks++;
        if (dut.u_lms.err_sign_s11 !== err_sign_s11_before)
          report($sformatf("err_sign_s11 changed %0d edges after the registered grp_en fell",
                           edge_count - fall_edge));
      end
      if (!grp_en_q_before && dut.grp_en_q) fall_edge = 0;
    end
    randomize_inputs();
  end

  // SEQUENCE
  initial begin
    edge_count = 0;
    errors = 0;
    fresh_checks = 0;
    stopped_checks = 0;
    pulses = 0;
    fall_edge = 0;
    in_reset = 1'b1;
    rx_rst_n = 1'b0;
    grp_en = 1'b1;
    randomize_inputs();
    repeat (ResetCycles) @(posedge rx_clk);
    #0.2 rx_rst_n = 1'b1;
    repeat (3) @(posedge rx_clk);
    #0.2 in_reset = 1'b0;
    // Disables of 1 to 12 edges, each after a full refill, at offsets that
    // step through the valid pipeline.
    for (int length = 1; length <= 12; length++) begin
      for (int offset = 0; offset < 4; offset++) begin
        repeat (20 + offset) @(posedge rx_clk);
        #0.2 grp_en = 1'b0;
        repeat (length) @(posedge rx_clk);
        #0.2 grp_en = 1'b1;
        pulses++;
      end
    end
    repeat (30) @(posedge rx_clk);
    $display("LMSGATE: %0d disable pulses, %0d edges, %0d fresh and %0d stopped checks",
             pulses, edge_count, fresh_checks, stopped_checks);
    if (errors == 0 && fresh_checks > 0 && stopped_checks > 0) $display("LMSGATE PASS");
    else $display("LMSGATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
