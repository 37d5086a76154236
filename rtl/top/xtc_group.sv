// Group logic: inverse Hadamard, slicers and the error signs of one wire group.
module xtc_group (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grp_en,
  input  logic [10:0]  target,       // TARGET of the group
  input  logic [159:0] eq_data,      // tile i at [40i +: 40]
  input  logic [3:0]   eq_valid,
  output logic [11:0]  decision,     // lane l, subchannel k at 3l+k-1
  output logic         group_valid,
  output logic [31:0]  err_sign,     // tile i at [8i +: 8]
  output logic         err_valid
);

  logic [1:0]         grp_en_hold;
  logic               gate_enable;
  logic               group_clk;
  logic signed [11:0] z [4][4];          // lane, tile
  logic signed [11:0] sub_sum_next [4][3];
  logic signed [11:0] sub_sum [4][3];    // s_k of lane l at [l][k-1]
  logic signed [11:0] target_ext;
  logic signed [11:0] error [4][3];
  logic [13:0]        error_ext [4][3];
  logic [13:0]        csa_a [4][4];      // lane, tile
  logic [13:0]        csa_b [4][4];
  logic [13:0]        csa_c [4][4];
  logic [13:0]        csa_sum [4][4];
  logic [13:0]        csa_carry [4][4];
  logic [13:0]        total [4][4];
  logic               total_zero [4][4];
  logic [31:0]        err_sign_next;

  // CLOCK GATE
  // The gate stays open for two edges after grp_en falls, so that the last
  // word already at stage 8 still reaches stage 9 and 9b with its valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_en_hold <= '0;
    end else begin
      grp_en_hold <= {grp_en_hold[0], grp_en};
    end
  end

  assign gate_enable = grp_en | (|grp_en_hold) | !rst_n;

  xtc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // STAGE 9 INVERSE HADAMARD
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        z[l][j] = 12'(signed'(eq_data[40*j+10*l +: 10]));
      end
      sub_sum_next[l][0] = z[l][0] - z[l][1] + z[l][2] - z[l][3];
      sub_sum_next[l][1] = z[l][0] + z[l][1] - z[l][2] - z[l][3];
      sub_sum_next[l][2] = z[l][0] - z[l][1] - z[l][2] + z[l][3];
    end
  end

  always_ff @(posedge group_clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 3; k++) begin
        sub_sum[l][k] <= sub_sum_next[l][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= &eq_valid;
    end
  end

  // SLICERS
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 3; k++) begin
        decision[3*l+k] = !sub_sum[l][k][11];
      end
    end
  end

  // STAGE 9B ERROR SIGNS
  // e_k needs no 13th bit: A is added only to a negative s_k and subtracted
  // only from a non-negative one, so e_k stays within -2048 to 2047.
  assign target_ext = signed'({1'b0, target});

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (sub_sum[l][k][11]) begin
          error[l][k] = sub_sum[l][k] + target_ext;
        end else begin
          error[l][k] = sub_sum[l][k] - target_ext;
        end
        error_ext[l][k] = 14'(error[l][k]);
      end
    end
  end

  // CARRY-SAVE ERROR MAP
  // ew_1 to ew_3 are formed negated (e_a + e_b - e_c), so that every sum has
  // one inverted operand at most and its +1 fits the free carry bit. The
  // zero test works on the carry-save pair, in parallel with the final add.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      csa_a[l][0] = error_ext[l][0];
      csa_b[l][0] = error_ext[l][1];
      csa_c[l][0] = error_ext[l][2];
      csa_a[l][1] = error_ext[l][0];
      csa_b[l][1] = error_ext[l][2];
      csa_c[l][1] = ~error_ext[l][1];
      csa_a[l][2] = error_ext[l][1];
      csa_b[l][2] = error_ext[l][2];
      csa_c[l][2] = ~error_ext[l][0];
      csa_a[l][3] = error_ext[l][0];
      csa_b[l][3] = error_ext[l][1];
      csa_c[l][3] = ~error_ext[l][2];
      for (int j = 0; j < 4; j++) begin
        csa_sum[l][j] = csa_a[l][j] ^ csa_b[l][j] ^ csa_c[l][j];
        csa_carry[l][j][13:1] = (csa_a[l][j][12:0] & csa_b[l][j][12:0]) | (csa_a[l][j][12:0] & csa_c[l][j][12:0]) | (csa_b[l][j][12:0] & csa_c[l][j][12:0]);
        csa_carry[l][j][0] = j != 0;
        total[l][j] = csa_sum[l][j] + csa_carry[l][j];
        total_zero[l][j] = (csa_sum[l][j] ^ csa_carry[l][j]) == {csa_sum[l][j][12:0] | csa_carry[l][j][12:0], 1'b0};
      end
    end
  end

  // SIGN CODES
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      err_sign_next[2*l] = !total_zero[l][0];
      err_sign_next[2*l+1] = total[l][0][13];
      for (int j = 1; j < 4; j++) begin
        err_sign_next[8*j+2*l] = !total_zero[l][j];
        err_sign_next[8*j+2*l+1] = !total[l][j][13] & !total_zero[l][j];
      end
    end
  end

  always_ff @(posedge group_clk) begin
    err_sign <= err_sign_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= group_valid;
    end
  end

endmodule
