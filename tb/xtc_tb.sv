`timescale 1ns/1ps

module xtc_tb;
  import xtc_tb_pkg::*;

  // PINS
  logic         rx_clk;
  logic         fab_clk;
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
  logic [66:0]  scan_in;
  wire  [66:0]  scan_out;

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

  // DOCUMENT SECTIONS NAMED IN MISMATCH REPORTS
  localparam string SEC_PIPE   = "Maratea-XTC specification, Pipeline and latency";
  localparam string SEC_VALID  = "Maratea-XTC specification, Valid, reset and restarts";
  localparam string SEC_RESETS = "Maratea-XTC specification, Resets";
  localparam string SEC_GROUP  = "Maratea-XTC specification, Clock gating and group enable";
  localparam string SEC_CFG    = "Maratea-XTC specification, Configuration";
  localparam string SEC_PT     = "Maratea-XTC specification, Pass-through";
  localparam string SEC_TIMING = "Maratea-XTC interface, Request timing";
  localparam string SEC_MEET   = "Maratea-XTC interface, Requests that meet";
  localparam string SEC_REGS   = "Maratea-XTC interface, Configuration registers";
  localparam string SEC_FIG    = "Maratea-XTC specification, Verification figures";

  // Model loops run to these variables rather than to the constants, so that the simulator does not unroll
  // and inline them into one very large function.
  int n_wires;
  int n_groups;
  int n_lanes;
  int n_taps;
  int n_ring;

  // RUN CONTROL
  string       test_name;
  int unsigned seed;
  int          errors;
  int          category_count [string];
  bit          run_done;

  function automatic void mismatch(string category, int edge_index, string what, string expected, string got,
                                   string section);
    errors++;
    if (!category_count.exists(category)) category_count[category] = 0;
    category_count[category]++;
    if (category_count[category] <= 8)
      $display("MISMATCH test=%s edge=%0d %s: %s expected %s got %s [%s]", test_name, edge_index, category, what,
               expected, got, section);
  endfunction

  function automatic void bench_error(string what);
    errors++;
    $display("BENCH ERROR test=%s: %s", test_name, what);
  endfunction

  // CLOCKS
  real rx_period_ns;
  real rx_high_ns;
  real rx_low_ns;
  int  rx_period_ps;

  initial begin
    rx_period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", rx_period_ns));
    rx_period_ps = int'(rx_period_ns * 1000.0);
    rx_high_ns = (rx_period_ps / 2) / 1000.0;
    rx_low_ns = (rx_period_ps - rx_period_ps / 2) / 1000.0;
    rx_clk = 1'b0;
    forever begin
      #(rx_low_ns);
      rx_clk = 1'b1;
      #(rx_high_ns);
      rx_clk = 1'b0;
    end
  end

  // fab_clk starts 0.3 ns late so that its edges do not line up with rx_clk at the start
  initial begin
    fab_clk = 1'b0;
    #0.3;
    forever begin
      #0.5;
      fab_clk = 1'b1;
      #0.5;
      fab_clk = 1'b0;
    end
  end

  // INPUT CAPTURE AT THE RISING EDGE
  int        rx_edge;
  int        cap_x [RING][WIRES][LANES];
  int        cap_u [RING][WIRES][LANES];
  bit        cap_rst [RING];
  bit        cap_cv [RING];
  bit [15:0] cap_cd [RING];
  bit        cap_or [RING];

  always @(posedge rx_clk) begin
    int c;
    rx_edge = rx_edge + 1;
    c = rx_edge & RMASK;
    for (int w = 0; w < n_wires; w++) begin
      for (int l = 0; l < n_lanes; l++) begin
        cap_x[c][w][l] = sext(int'(adc_sample[24 * w + 6 * l +: 6]), 6);
        cap_u[c][w][l] = 32 * int'(tx_symbol[8 * w + 2 * l +: 2]) - 48;
      end
    end
    cap_rst[c] = (rx_rst_n === 1'b1);
    cap_cv[c] = (cfg_in_valid === 1'b1);
    cap_cd[c] = cfg_in_data;
    cap_or[c] = (cfg_out_ready === 1'b1);
  end

  // OBSERVED OUTPUTS, AFTER THE CURRENT AND THE PREVIOUS EDGE
  logic        ob_ready;
  logic        ob_ready_p;
  logic [3:0]  ob_dv;
  logic [47:0] ob_dd;
  logic        ob_ov;
  logic        ob_ov_p;
  logic [15:0] ob_od;
  logic [15:0] ob_od_p;

  // MODEL STATE
  bit          check_on;
  bit          m_rst1;
  bit          m_rst2;
  bit          m_rst3;
  bit          m_ready_forced;            // cfg_in_ready held low by the retiming flops
  bit          m_reply_open;              // a reply may still show at the first edge of a receive reset
  int unsigned m_leak;
  bit          m_ctrl [GROUPS];
  bit          m_en [GROUPS];
  int          m_cnt [WIRES];
  bit          m_vt [WIRES][9];           // tile valid, stages 3 to 8
  bit          m_v11 [WIRES];
  bit          m_v12 [WIRES][3];          // update register valid per tap class
  int          m_upd [WIRES][TAPS];
  bit          m_gv9 [5][GROUPS];         // group valid variants, see group_clear()
  bit          m_gv10 [5][GROUPS];
  bit          m_gv9b [GROUPS];
  bit          m_pending;
  bit [15:0]   m_hdr;
  int          clock_stop_edge [GROUPS];  // edge D at which a refilled group's grp_en fell, or -1
  int          clock_start_edge [GROUPS]; // edge E at which it rose again after the clocks stopped, or -1
  bit [11:0]   stop_dec [GROUPS][5];      // decisions of words D-7 to D-3
  int          stop_checked [GROUPS][2];  // edges compared while stopped and after the restart

  int          h_skew [RING][WIRES];
  int          h_phase [RING][WIRES];
  int          h_mu [RING][WIRES];
  int          h_adapt [RING][WIRES];
  int          h_integ [RING][WIRES][TAPS];
  int          h_target [RING][GROUPS];

  // scheduled register accesses, indexed by the edge at which they act
  bit          wt_valid [RING];
  int          wt_tile [RING];
  int          wt_addr [RING];
  int          wt_data [RING];
  bit          wp_valid [RING];
  int          wp_addr [RING];
  int          wp_data [RING];
  bit          rc_valid [RING];
  int          rc_tile [RING];
  int          rc_addr [RING];

  // outstanding read
  bit          rd_busy;
  int          rd_accept_edge;
  int          rd_valid_edge;
  bit          rd_known;
  int          rd_value;
  int          rd_target;
  int          rd_addr;

  // per stream word
  int          z_hist [RING][WIRES][LANES];
  int          s_hist [RING][GROUPS][3][LANES];
  bit [11:0]   d_hist [RING][GROUPS];
  int          sgn_hist [RING][WIRES][LANES];
  int          r_hist [RING][WIRES][TAPS][LANES];

  // bookkeeping for the runs
  int          accepts;
  int          last_accept_edge;
  bit [15:0]   last_accept_word;
  int          replies;
  bit [15:0]   last_reply;
  int          reads_issued;
  int          stray_words;
  int          reset_replies_due;         // replies due or held at the first edge of a receive reset
  int          reset_replies_shown;
  int          dropped_writes;
  int          write_conflicts;
  int          align_same;                // SKEW or PHASE writes of the present value, per tile
  int          align_changed;             // SKEW or PHASE writes that change the value, per tile
  int          count_ysat_pos;
  int          count_ysat_neg;
  int          count_zsat;
  int          count_isat;
  int          isat_tile [TAPS][2];       // first tile whose integrator q saturated low or high, or -1
  int          count_csat;
  int          variant_miss [4];
  int          rx_reset_first;            // first edge that samples rx_rst_n low, of the latest reset
  int          rx_reset_edges;            // edges that sampled rx_rst_n low since the run began
  int          rx_reset_last;             // last such edge

  // RECEIVE MODEL
  function automatic int x_at(int w, int n);
    return cap_x[(n >>> 2) & RMASK][w][n & 3];
  endfunction

  function automatic int u_at(int w, int n);
    return cap_u[(n >>> 2) & RMASK][w][n & 3];
  endfunction

  function automatic int tile_read(int j, int a, int c);
    case (a)
      A_SKEW:  return h_skew[c][j];
      A_PHASE: return h_phase[c][j];
      A_MU:    return h_mu[c][j];
      A_ADAPT: return h_adapt[c][j];
      // the registered grp_en and the stage 8 valid, as they stand after the sampling edge
      A_STATUS: return {m_en[j / 4], m_vt[j][8]};
      default: begin
        if (a >= A_INTEG && a < A_INTEG + TAPS) return h_integ[c][j][a - A_INTEG] & 'h7fff;
        return 0;
      end
    endcase
  endfunction

  function automatic bit tile_addr_used(int a);
    return (a <= A_ADAPT) || (a >= A_INTEG && a < A_INTEG + TAPS);
  endfunction

  function automatic bit tile_addr_read(int a);
    return tile_addr_used(a) || a == A_STATUS;
  endfunction

  // z, s and d of stream word w, at stage 8
  function automatic void compute_z(int w);
    int wi;
    int cs;
    int ci;
    int y [4][6];
    int r [TAPS];
    int coef [TAPS];
    int acc;
    int raw;
    int s;
    int n;
    int j;
    int z [4][LANES];
    wi = w & RMASK;
    cs = (w + 2) & RMASK;
    ci = (w + 4) & RMASK;
    for (int g = 0; g < n_groups; g++) begin
      for (int i = 0; i < 4; i++) begin
        j = 4 * g + i;
        for (int t = 0; t < 6; t++) begin
          n = 4 * w - 1 + t;
          acc = 0;
          for (int k = 0; k < 4; k++) acc += interp(h_phase[cs][j], k) * x_at(j, n - 1 + k - h_skew[cs][j]);
          raw = rnd_shift(acc, 4);
          y[i][t] = sat(raw, 8);
          if (m_vt[j][8] && t >= 1 && t <= 4) begin
            if (raw > 127) count_ysat_pos++;
            if (raw < -128) count_ysat_neg++;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        j = 4 * g + i;
        s = h_skew[cs][j];
        for (int q = 0; q < n_taps; q++) begin
          raw = rnd_shift(h_integ[ci][j][q], 6);
          coef[q] = sat(raw, 8);
          if (m_vt[j][8] && saturates(raw, 8)) count_csat++;
        end
        for (int l = 0; l < n_lanes; l++) begin
          n = 4 * w + l;
          r[0] = y[i][l + 2];
          r[1] = y[i][l + 1];
          r[2] = y[i][l];
          for (int k = 1; k < 4; k++)
            for (int d = 0; d < 2; d++)
              r[3 + (k - 1) * 2 + d] = y[(i + k) & 3][l + 1 - d];
          for (int m = 0; m < 4; m++)
            for (int e = 0; e < 2; e++)
              r[9 + 2 * m + e] = u_at(4 * g + m, n + 1 - e - s);
          acc = 0;
          for (int q = 0; q < n_taps; q++) begin
            acc += coef[q] * r[q];
            r_hist[wi][j][q][l] = r[q];
          end
          raw = rnd_shift(acc, 6);
          z[i][l] = sat(raw, 10);
          if (m_vt[j][8] && saturates(raw, 10)) count_zsat++;
          z_hist[wi][j][l] = z[i][l];
        end
      end
      for (int l = 0; l < n_lanes; l++) begin
        for (int k = 1; k < 4; k++) begin
          acc = 0;
          for (int i = 0; i < 4; i++) acc += had(k, i) * z[i][l];
          s_hist[wi][g][k - 1][l] = acc;
          d_hist[wi][g][3 * l + k - 1] = (acc >= 0);
        end
      end
    end
  endfunction

  // error signs of stream word w, at stage 9b, with the targets held before that edge
  function automatic void compute_err(int w, int tc);
    int wi;
    int a;
    int s;
    int e [3];
    int ew;
    wi = w & RMASK;
    for (int g = 0; g < n_groups; g++) begin
      a = h_target[tc][g];
      for (int l = 0; l < n_lanes; l++) begin
        for (int k = 0; k < 3; k++) begin
          s = s_hist[wi][g][k][l];
          e[k] = (s >= 0) ? s - a : s + a;
        end
        for (int i = 0; i < 4; i++) begin
          ew = 0;
          for (int k = 0; k < 3; k++) ew += had(k + 1, i) * e[k];
          sgn_hist[wi][4 * g + i][l] = (ew > 0) ? 1 : ((ew < 0) ? -1 : 0);
        end
      end
    end
  endfunction

  // Group valid variants. The documents leave open whether the top's own valid bits clear on the first
  // retiming flop or the second, and whether a group disable clears them or only the tiles' bits. Variants
  // 0 to 3 cover these choices and dec_valid must follow one of them at every edge; variant 4 clears
  // nothing at the top and says whether a valid word left the tiles.
  function automatic bit group_clear(int v, bit rst1_p, bit rst2_p, bit en_p);
    case (v)
      0: return !rst2_p || !en_p;
      1: return !rst1_p || !rst2_p || !en_p;
      2: return !rst2_p;
      3: return !rst1_p || !rst2_p;
      default: return 1'b0;
    endcase
  endfunction

  task automatic model_step(int e);
    int  c;
    int  p;
    bit  rst1_p;
    bit  rst2_p;
    bit  rst3_p;
    bit  tile_rst;
    bit  top_rst;
    bit  dec_rst;
    bit  ctrl_p [GROUPS];
    bit  en_p [GROUPS];
    bit  accepted;
    bit [15:0] word;
    int  t;
    int  a;
    int  v;
    bit  sp_change [WIRES];          // SKEW or PHASE changes at this edge
    bit  iw [WIRES][TAPS];
    int  iw_val [WIRES][TAPS];
    bit  restart [WIRES];
    bit  vt_p [WIRES][9];
    bit  v11_p [WIRES];
    bit  v12_p [WIRES][3];
    int  upd_p [WIRES][TAPS];
    bit  gv9_p [5][GROUPS];
    bit  gv9b_p [GROUPS];
    int  cnt_p;
    int unsigned leak_p;
    bit  top_capture;
    int  top_capture_addr;
    bit  all8;
    int  leak_bits;
    int unsigned mask;
    bit  tick;
    int  integ;
    int  lk;
    int  raw;
    int  sum;
    int  w;
    int  wi;
    int  g;

    c = e & RMASK;
    p = (e - 1) & RMASK;

    // retiming flops
    rst1_p = m_rst1;
    rst2_p = m_rst2;
    rst3_p = m_rst3;
    m_rst1 = cap_rst[c];
    m_rst2 = rst1_p;
    m_rst3 = rst2_p;
    tile_rst = !rst3_p;
    top_rst = !rst2_p;
    dec_rst = !rst1_p || !rst2_p;
    m_ready_forced = dec_rst;
    if (!cap_rst[c]) begin
      rx_reset_edges++;
      if (cap_rst[p]) rx_reset_first = e;
      rx_reset_last = e;
    end

    leak_p = m_leak;
    m_leak = tile_rst ? 0 : m_leak + 1;

    for (int j = 0; j < n_wires; j++) begin
      h_skew[c][j] = h_skew[p][j];
      h_phase[c][j] = h_phase[p][j];
      h_mu[c][j] = h_mu[p][j];
      h_adapt[c][j] = h_adapt[p][j];
      for (int q = 0; q < n_taps; q++) h_integ[c][j][q] = h_integ[p][j][q];
    end
    for (int gg = 0; gg < n_groups; gg++) begin
      h_target[c][gg] = h_target[p][gg];
      ctrl_p[gg] = m_ctrl[gg];
      en_p[gg] = m_en[gg];
    end

    // reply taken at this edge
    if (cap_or[c] && ob_ov_p === 1'b1) begin
      replies++;
      last_reply = ob_od_p;
      if (!rd_busy && check_on)
        mismatch("reply", e, "reply taken with no read outstanding", "none", $sformatf("%04h", ob_od_p), SEC_CFG);
      rd_busy = 1'b0;
    end

    // configuration decoder
    accepted = cap_cv[c] && (ob_ready_p === 1'b1);
    top_capture = 1'b0;
    top_capture_addr = 0;
    if (accepted) begin
      accepts++;
      last_accept_edge = e;
      last_accept_word = cap_cd[c];
    end
    // The documents leave open whether a reply due or held at the edge where the first retiming flop alone is
    // low still shows. The model allows it for that one edge and drops the read at the next, where the
    // decoder's own reset acts.
    m_reply_open = dec_rst && !top_rst && rd_busy;
    if (dec_rst) begin
      m_pending = 1'b0;
      if (top_rst) rd_busy = 1'b0;
    end else if (accepted) begin
      word = cap_cd[c];
      if (word[15]) begin
        m_pending = 1'b0;
        if (word[14]) begin
          m_pending = 1'b1;
          m_hdr = word;
        end else begin
          if (rd_busy && check_on)
            mismatch("ready", e, "read header accepted while a read is outstanding", "cfg_in_ready low", "accepted",
                     SEC_CFG);
          t = word[13:9];
          a = word[4:0];
          rd_busy = 1'b1;
          rd_accept_edge = e;
          rd_valid_edge = e + 5;
          rd_known = 1'b0;
          rd_value = 0;
          rd_target = t;
          rd_addr = a;
          reads_issued++;
          if (t < 16 && tile_addr_read(a)) begin
            rc_valid[(e + 2) & RMASK] = 1'b1;
            rc_tile[(e + 2) & RMASK] = t;
            rc_addr[(e + 2) & RMASK] = a;
          end else if (t == T_TOP && (a < 8 || a == A_REVISION)) begin
            top_capture = 1'b1;
            top_capture_addr = a;
          end else begin
            rd_known = 1'b1;
          end
        end
      end else if (m_pending) begin
        m_pending = 1'b0;
        t = m_hdr[13:9];
        a = m_hdr[4:0];
        v = word[14:0];
        if ((t < 16 || t == T_ALL) && tile_addr_used(a)) begin
          wt_valid[(e + 3) & RMASK] = 1'b1;
          wt_tile[(e + 3) & RMASK] = t;
          wt_addr[(e + 3) & RMASK] = a;
          wt_data[(e + 3) & RMASK] = v;
        end else if (t == T_TOP && a < 8) begin
          wp_valid[(e + 1) & RMASK] = 1'b1;
          wp_addr[(e + 1) & RMASK] = a;
          wp_data[(e + 1) & RMASK] = v;
        end else begin
          dropped_writes++;
        end
      end else begin
        stray_words++;
      end
    end

    // top registers and the registered group enable
    for (int gg = 0; gg < n_groups; gg++) m_en[gg] = top_rst ? 1'b0 : ctrl_p[gg];
    if (top_rst) begin
      for (int gg = 0; gg < n_groups; gg++) begin
        m_ctrl[gg] = 1'b0;
        h_target[c][gg] = TARGET_RESET;
      end
    end else if (wp_valid[c]) begin
      if (wp_addr[c] < 4) m_ctrl[wp_addr[c]] = wp_data[c] & 1;
      else h_target[c][wp_addr[c] - 4] = wp_data[c] & 'h7ff;
    end
    wp_valid[c] = 1'b0;

    // tile registers
    for (int j = 0; j < n_wires; j++) begin
      sp_change[j] = 1'b0;
      for (int q = 0; q < n_taps; q++) begin
        iw[j][q] = 1'b0;
        iw_val[j][q] = 0;
      end
    end
    if (wt_valid[c]) begin
      for (int j = 0; j < n_wires; j++) begin
        if (wt_tile[c] == j || wt_tile[c] == T_ALL) begin
          a = wt_addr[c];
          v = wt_data[c];
          case (a)
            A_SKEW: begin
              h_skew[c][j] = v & 15;
              sp_change[j] = (v & 15) != h_skew[p][j];
              if (sp_change[j]) align_changed++;
              else align_same++;
            end
            A_PHASE: begin
              h_phase[c][j] = v & 15;
              sp_change[j] = (v & 15) != h_phase[p][j];
              if (sp_change[j]) align_changed++;
              else align_same++;
            end
            A_MU:    h_mu[c][j] = ((v & 7) > MU_LARGEST) ? MU_LARGEST : (v & 7);
            A_ADAPT: h_adapt[c][j] = v & 127;
            default: begin
              iw[j][a - A_INTEG] = 1'b1;
              iw_val[j][a - A_INTEG] = sext(v, 14);
            end
          endcase
        end
      end
    end
    wt_valid[c] = 1'b0;
    if (tile_rst) begin
      for (int j = 0; j < n_wires; j++) begin
        h_skew[c][j] = 0;
        h_phase[c][j] = 0;
        h_mu[c][j] = 0;
        h_adapt[c][j] = 0;
      end
    end

    // restarts and the tile valid pipeline
    for (int j = 0; j < n_wires; j++) begin
      restart[j] = tile_rst || !en_p[j / 4] || sp_change[j];
      v11_p[j] = m_v11[j];
      for (int s = 0; s < 9; s++) vt_p[j][s] = m_vt[j][s];
      for (int k = 0; k < 3; k++) v12_p[j][k] = m_v12[j][k];
      for (int q = 0; q < n_taps; q++) upd_p[j][q] = m_upd[j][q];
    end
    for (int gg = 0; gg < n_groups; gg++) begin
      gv9b_p[gg] = m_gv9b[gg];
      for (int vv = 0; vv < 5; vv++) gv9_p[vv][gg] = m_gv9[vv][gg];
    end
    for (int j = 0; j < n_wires; j++) begin
      g = j / 4;
      // A restart clears the valid bits of stages 3 to 8 only. Error words already past stage 8 keep their
      // update, and only the tile's reset clears the err_sign and update registers (stages 11 and 12).
      if (restart[j]) begin
        m_cnt[j] = 0;
        for (int s = 0; s < 9; s++) m_vt[j][s] = 1'b0;
      end else begin
        cnt_p = m_cnt[j];
        m_vt[j][3] = (cnt_p == 7);
        for (int s = 4; s < 9; s++) m_vt[j][s] = vt_p[j][s - 1];
        m_cnt[j] = (cnt_p < 7) ? cnt_p + 1 : 7;
      end
      if (tile_rst) begin
        m_v11[j] = 1'b0;
        for (int k = 0; k < 3; k++) m_v12[j][k] = 1'b0;
      end else begin
        m_v11[j] = gv9b_p[g];
        for (int k = 0; k < 3; k++) m_v12[j][k] = v11_p[j] && en_p[g] && h_adapt[p][j][k];
      end
    end

    // group valid pipeline
    for (int gg = 0; gg < n_groups; gg++) begin
      all8 = 1'b1;
      for (int i = 0; i < 4; i++) all8 &= vt_p[4 * gg + i][8];
      for (int vv = 0; vv < 5; vv++) begin
        m_gv9[vv][gg] = !group_clear(vv, rst1_p, rst2_p, en_p[gg]) && all8;
        m_gv10[vv][gg] = !group_clear(vv, rst1_p, rst2_p, en_p[gg]) && gv9_p[vv][gg];
      end
      m_gv9b[gg] = !group_clear(0, rst1_p, rst2_p, en_p[gg]) && gv9_p[0][gg];
      // Where the readings of a group disable differ, the error word follows what dec_valid showed for the
      // same word, because both come from the same stage 9 valid.
      if (check_on && m_gv10[0][gg] != m_gv10[2][gg]) m_gv9b[gg] = (ob_dv[gg] === 1'b1) && m_gv10[4][gg];
    end

    // integrators, from the update registered at the previous edge
    for (int j = 0; j < n_wires; j++) begin
      leak_bits = (h_adapt[p][j] >> 3) & 15;
      mask = (32'd1 << (leak_bits + 4)) - 1;
      tick = (leak_bits != 0) && ((leak_p & mask) == mask);
      for (int q = 0; q < n_taps; q++) begin
        integ = h_integ[p][j][q];
        if (tile_rst) begin
          integ = integ_reset(q);
        end else if (iw[j][q]) begin
          if (v12_p[j][tap_class(q)] && (upd_p[j][q] != 0 || (tick && integ != integ_reset(q)))) write_conflicts++;
          integ = iw_val[j][q];
        end else if (v12_p[j][tap_class(q)]) begin
          lk = 0;
          if (tick) lk = (integ < integ_reset(q)) ? 1 : ((integ > integ_reset(q)) ? -1 : 0);
          raw = integ - upd_p[j][q] + lk;
          if (saturates(raw, 14)) begin
            count_isat++;
            if (check_on && isat_tile[q][raw > 0] < 0) isat_tile[q][raw > 0] = j;
          end
          integ = sat(raw, 14);
        end
        h_integ[c][j][q] = integ;
      end
    end

    // update register, stream word e - 12
    w = e - 12;
    wi = w & RMASK;
    for (int j = 0; j < n_wires; j++) begin
      for (int q = 0; q < n_taps; q++) begin
        sum = 0;
        for (int l = 0; l < n_lanes; l++) sum += sgn_hist[wi][j][l] * r_hist[wi][j][q][l];
        m_upd[j][q] = rnd_shift(sum, h_mu[p][j] + 4);
      end
    end

    compute_z(e - 8);
    compute_err(e - 10, p);

    // stopped datapath clocks of a disabled group
    for (int gg = 0; gg < n_groups; gg++) begin
      bit refilled;
      if (tile_rst || top_rst || (clock_start_edge[gg] >= 0 && e > clock_start_edge[gg] + 5)) begin
        clock_stop_edge[gg] = -1;
        clock_start_edge[gg] = -1;
      end
      if (en_p[gg] && !m_en[gg] && !top_rst) begin
        refilled = 1'b1;
        for (int i = 0; i < 4; i++) for (int s = 3; s < 9; s++) refilled &= m_vt[4 * gg + i][s];
        clock_stop_edge[gg] = (check_on && refilled) ? e : -1;
        clock_start_edge[gg] = -1;
      end else if (clock_stop_edge[gg] >= 0 && clock_start_edge[gg] < 0 && !en_p[gg] && m_en[gg]) begin
        // A group off for two edges or fewer keeps its clocks running.
        if (e >= clock_stop_edge[gg] + 3) clock_start_edge[gg] = e;
        else clock_stop_edge[gg] = -1;
      end
      if (clock_stop_edge[gg] >= 0 && e >= clock_stop_edge[gg] + 1 && e <= clock_stop_edge[gg] + 5)
        stop_dec[gg][e - clock_stop_edge[gg] - 1] = d_hist[(e - 8) & RMASK][gg];
    end

    // read sampling
    if (rd_busy && rc_valid[c]) begin
      rd_value = tile_read(rc_tile[c], rc_addr[c], c);
      rd_known = 1'b1;
    end
    rc_valid[c] = 1'b0;
    if (top_capture) begin
      if (top_capture_addr == A_REVISION) rd_value = REVISION;
      else rd_value = (top_capture_addr < 4) ? m_ctrl[top_capture_addr] : h_target[c][top_capture_addr - 4];
      rd_known = 1'b1;
    end

    // The model's retiming flops start from the bench's own random state, so checking waits until the
    // reset has been sampled through all three stages.
    if (!check_on && rx_reset_edges >= 3 && !m_rst1 && !m_rst2 && !m_rst3) check_on = 1'b1;
  endtask

  // STIMULUS
  localparam int TR_RANDOM  = 0;
  localparam int TR_CHANNEL = 1;
  localparam int TR_EXTREME = 2;
  localparam int TR_CASE    = 3;

  int          traffic;
  int unsigned rng_rx;
  int unsigned rng_fab;
  int unsigned rng_seq;

  function automatic int unsigned rx_word();
    rng_rx = xs_step(rng_rx);
    return rng_rx;
  endfunction

  function automatic int unsigned fab_word();
    rng_fab = xs_step(rng_fab);
    return rng_fab;
  endfunction

  function automatic int unsigned seq_word();
    rng_seq = xs_step(rng_seq);
    return rng_seq;
  endfunction

  function automatic int rx_rand(int range);
    return int'(rx_word() % range);
  endfunction

  function automatic int seq_rand(int range);
    return int'(seq_word() % range);
  endfunction

  // channel: Hadamard-coded levels with skew, far-end and near-end coupling and noise, in 1/16 ADC LSB
  int       ch_gain;
  int       ch_fext [WIRES][3][2];
  int       ch_next [WIRES][4];
  int       ch_noise;
  int       ch_skew [WIRES];
  int       ch_phase [WIRES];
  bit [2:0] ch_bits [GROUPS][UI_RING];
  int       ch_tx [WIRES][UI_RING];
  int       ch_made;

  function automatic int ch_level(int g, int i, int n);
    int v;
    v = 0;
    for (int k = 1; k < 4; k++) v += had(k, i) * (ch_bits[g][n & UI_MASK][k - 1] ? 1 : -1);
    return v;
  endfunction

  function automatic void ch_extend(int upto);
    while (ch_made <= upto) begin
      for (int g = 0; g < n_groups; g++) ch_bits[g][ch_made & UI_MASK] = 3'(rx_rand(8));
      for (int w = 0; w < n_wires; w++) ch_tx[w][ch_made & UI_MASK] = 2 * rx_rand(4) - 3;
      ch_made++;
    end
  endfunction

  // case files
  localparam int CASE_MAX = 2048;
  logic [383:0] case_adc [CASE_MAX];
  logic [127:0] case_tx [CASE_MAX];
  logic [47:0]  case_dec [CASE_MAX];
  logic [31:0]  case_meta [8];
  logic [31:0]  case_setup [1024];
  logic [15:0]  case_integ [WIRES * TAPS];
  int           case_s0;
  int           case_words;
  int           case_first [GROUPS];
  bit           case_on;
  int           case_checked;

  function automatic void drive_traffic(int next_edge);
    int v;
    int n;
    int s;
    int pattern;
    int w;
    case (traffic)
      TR_CHANNEL: begin
        ch_extend(4 * next_edge + 3 + 17);
        for (int g = 0; g < n_groups; g++) begin
          for (int i = 0; i < 4; i++) begin
            int j;
            j = 4 * g + i;
            s = ch_skew[j];
            for (int l = 0; l < n_lanes; l++) begin
              n = 4 * next_edge + l;
              v = ch_gain * ch_level(g, i, n + s);
              for (int k = 1; k < 4; k++)
                for (int d = 0; d < 2; d++)
                  v += ch_fext[j][k - 1][d] * ch_level(g, (i + k) & 3, n + s - d);
              for (int m = 0; m < 4; m++) v += ch_next[j][m] * ch_tx[4 * g + m][n & UI_MASK];
              if (ch_noise > 0) v += rx_rand(2 * ch_noise + 1) - ch_noise;
              v = rnd_shift(v, 4);
              if (v > 31) v = 31;
              if (v < -32) v = -32;
              adc_sample[24 * j + 6 * l +: 6] = 6'(v);
              tx_symbol[8 * j + 2 * l +: 2] = 2'((ch_tx[j][n & UI_MASK] + 3) / 2);
            end
          end
        end
      end
      TR_EXTREME: begin
        for (int j = 0; j < n_wires; j++) begin
          pattern = rx_rand(6);
          for (int l = 0; l < n_lanes; l++) begin
            case (pattern)
              0: v = rx_rand(64) - 32;
              1: v = -32;
              2: v = 31;
              3: v = (l & 1) ? 31 : -32;
              default: v = rx_rand(2) ? 31 : -32;
            endcase
            adc_sample[24 * j + 6 * l +: 6] = 6'(v);
            tx_symbol[8 * j + 2 * l +: 2] = rx_rand(2) ? 2'd3 : 2'd0;
          end
        end
      end
      TR_CASE: begin
        w = next_edge - case_s0;
        if (w >= 0 && w < case_words) begin
          adc_sample = case_adc[w];
          tx_symbol = case_tx[w];
        end else begin
          adc_sample = '0;
          tx_symbol = '0;
        end
      end
      default: begin
        for (int k = 0; k < 12; k++) adc_sample[32 * k +: 32] = rx_word();
        for (int k = 0; k < 4; k++) tx_symbol[32 * k +: 32] = rx_word();
      end
    endcase
  endfunction

  // configuration request queue; a word with a time is offered at that edge only
  bit [15:0] cq_word [$];
  int        cq_at [$];
  int        out_ready_mode;              // 0 always, 1 random, 2 held low

  function automatic void drive_config(int e, bit accepted);
    if (accepted && cq_word.size() > 0) begin
      void'(cq_word.pop_front());
      void'(cq_at.pop_front());
    end
    while (cq_at.size() > 0 && cq_at[0] >= 0 && cq_at[0] <= e) begin
      bench_error($sformatf("word %04h was due at edge %0d and was not accepted", cq_word[0], cq_at[0]));
      void'(cq_word.pop_front());
      void'(cq_at.pop_front());
    end
    cfg_in_valid = 1'b0;
    cfg_in_data = 16'(rx_word());
    if (cq_word.size() > 0 && (cq_at[0] < 0 || cq_at[0] == e + 1)) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = cq_word[0];
    end
    case (out_ready_mode)
      1: cfg_out_ready = rx_rand(2);
      2: cfg_out_ready = 1'b0;
      default: cfg_out_ready = 1'b1;
    endcase
  endfunction

  // STATISTICS FOR THE FIGURES
  bit   stats_on;
  int   stat_cycles;
  int   stat_bits;
  int   stat_match [8:14];
  int   stat_words;
  int   stat_errors;
  int   model_errors;

  function automatic void collect_stats(int e);
    int w;
    bit [11:0] sent;
    stat_cycles++;
    for (int g = 0; g < n_groups; g++) begin
      w = e - 10;
      if (m_gv10[0][g]) begin
        for (int l = 0; l < n_lanes; l++) sent[3 * l +: 3] = ch_bits[g][(4 * w + l) & UI_MASK];
        if (d_hist[w & RMASK][g] != sent) model_errors++;
      end
      if (ob_dv[g] !== 1'b1) continue;
      stat_bits += 12;
      stat_words++;
      for (int dd = 8; dd <= 14; dd++) begin
        w = e - dd;
        for (int l = 0; l < n_lanes; l++) sent[3 * l +: 3] = ch_bits[g][(4 * w + l) & UI_MASK];
        if (ob_dd[12 * g +: 12] === sent) stat_match[dd]++;
        else if (dd == 10) stat_errors++;
      end
    end
  endfunction

  // CHECKS AFTER EACH EDGE
  int restart_check_edge [GROUPS];        // expected R of an announced restart, or -1
  bit steady_check [GROUPS];              // dec_valid must stay high
  int steady_edges [GROUPS];

  task automatic check_outputs(int e);
    int  w;
    bit  any;
    bit  exp_ready;
    logic [15:0] exp_reply;
    for (int g = 0; g < n_groups; g++) begin
      w = e - 10;
      any = 1'b0;
      for (int vv = 0; vv < 4; vv++) begin
        if (ob_dv[g] === m_gv10[vv][g]) any = 1'b1;
        else variant_miss[vv]++;
      end
      if (!any)
        mismatch("dec_valid", e, $sformatf("group %0d word %0d", g, w), $sformatf("%0d", m_gv10[0][g]),
                 $sformatf("%b", ob_dv[g]), SEC_VALID);
      if (ob_dv[g] === 1'b1 && m_gv10[4][g] && ob_dd[12 * g +: 12] !== d_hist[w & RMASK][g])
        mismatch("dec_data", e, $sformatf("group %0d word %0d", g, w), $sformatf("%03h", d_hist[w & RMASK][g]),
                 $sformatf("%03h", ob_dd[12 * g +: 12]), SEC_PIPE);
      if (case_on && ob_dv[g] === 1'b1 && w - case_s0 >= case_first[g] && w - case_s0 <= case_words - 2) begin
        case_checked++;
        if (ob_dd[12 * g +: 12] !== case_dec[w - case_s0][12 * g +: 12])
          mismatch("case dec", e, $sformatf("group %0d stream word %0d", g, w - case_s0),
                   $sformatf("%03h", case_dec[w - case_s0][12 * g +: 12]), $sformatf("%03h", ob_dd[12 * g +: 12]),
                   SEC_PIPE);
        if (d_hist[w & RMASK][g] !== case_dec[w - case_s0][12 * g +: 12])
          mismatch("reference", e, $sformatf("bench model against case file, group %0d stream word %0d", g,
                   w - case_s0), $sformatf("%03h", case_dec[w - case_s0][12 * g +: 12]),
                   $sformatf("%03h", d_hist[w & RMASK][g]), SEC_PIPE);
      end
      if (case_on && w - case_s0 >= case_first[g] && w - case_s0 <= case_words - 2 && ob_dv[g] !== 1'b1)
        mismatch("case dec", e, $sformatf("group %0d stream word %0d", g, w - case_s0), "valid",
                 $sformatf("dec_valid %b", ob_dv[g]), SEC_VALID);
      if (restart_check_edge[g] >= 0) begin
        int r;
        r = restart_check_edge[g];
        if (e >= r + 2 && e <= r + 14 && ob_dv[g] !== 1'b0)
          mismatch("refill", e, $sformatf("group %0d after a restart at edge %0d", g, r), "dec_valid 0",
                   $sformatf("%b", ob_dv[g]), SEC_VALID);
        if (e == r + 15) begin
          if (ob_dv[g] !== 1'b1)
            mismatch("refill", e, $sformatf("group %0d, first word after a restart at edge %0d", g, r),
                     "dec_valid 1", $sformatf("%b", ob_dv[g]), SEC_VALID);
          restart_check_edge[g] = -1;
        end
      end
      if (steady_check[g]) begin
        steady_edges[g]++;
        if (ob_dv[g] !== 1'b1)
          mismatch("no restart", e, $sformatf("group %0d, whose SKEW and PHASE writes keep their values", g),
                   "dec_valid 1", $sformatf("%b", ob_dv[g]), SEC_MEET);
      end

      // The group's clocks stop after edge D + 2, so dec_data holds the decision of word D - 7 up to edge
      // E + 1. The words left in stages 5 to 8 then leave after edges E + 2 to E + 5, invalid but exact.
      if (clock_stop_edge[g] >= 0) begin
        int k;
        k = -1;
        if (e >= clock_stop_edge[g] + 3 && (clock_start_edge[g] < 0 || e <= clock_start_edge[g] + 1)) k = 0;
        else if (clock_start_edge[g] >= 0 && e >= clock_start_edge[g] + 2) k = e - clock_start_edge[g] - 1;
        if (k >= 0) stop_checked[g][k > 0]++;
        if (k >= 0 && ob_dd[12 * g +: 12] !== stop_dec[g][k])
          mismatch("stopped clocks", e, k == 0 ?
                   $sformatf("group %0d off since edge %0d, decision held on dec_data", g, clock_stop_edge[g]) :
                   $sformatf("group %0d restarted at edge %0d, word %0d left in its pipeline", g, clock_start_edge[g],
                             clock_stop_edge[g] - 7 + k), $sformatf("%03h", stop_dec[g][k]),
                   $sformatf("%03h", ob_dd[12 * g +: 12]), SEC_GROUP);
      end
    end

    exp_ready = !m_ready_forced && !rd_busy;
    if (ob_ready !== exp_ready)
      mismatch("cfg_in_ready", e, rd_busy ? "read outstanding" : (m_ready_forced ? "in reset" : "idle"),
               $sformatf("%0d", exp_ready), $sformatf("%b", ob_ready), m_ready_forced ? SEC_RESETS : SEC_CFG);

    if (rd_busy && e >= rd_valid_edge) begin
      if (!rd_known) bench_error("read value not sampled");
      exp_reply = {1'b0, 15'(rd_value)};
      if (m_reply_open) begin
        reset_replies_due++;
        if (ob_ov === 1'b1) reset_replies_shown++;
      end
      if ((ob_ov !== 1'b1 || ob_od !== exp_reply) && !(m_reply_open && ob_ov === 1'b0))
        mismatch("reply", e, $sformatf("read of target %0d address %0d accepted at edge %0d", rd_target, rd_addr,
                 rd_accept_edge), $sformatf("valid %04h", exp_reply),
                 $sformatf("valid %b data %04h", ob_ov, ob_od), SEC_TIMING);
    end else if (ob_ov !== 1'b0) begin
      mismatch("reply", e, rd_busy ? $sformatf("read accepted at edge %0d, reply before edge %0d", rd_accept_edge,
               rd_valid_edge) : "no read outstanding", "cfg_out_valid 0", $sformatf("%b", ob_ov),
               m_ready_forced ? SEC_RESETS : SEC_TIMING);
    end
  endtask

  // RECEIVE STEP, AT THE FALLING EDGE
  event rx_tick;

  always @(negedge rx_clk) begin
    int  e;
    bit  accepted;
    e = rx_edge;
    if (e > 0) begin
      ob_ready = cfg_in_ready;
      ob_dv = dec_valid;
      ob_dd = dec_data;
      ob_ov = cfg_out_valid;
      ob_od = cfg_out_data;
      accepted = cap_cv[e & RMASK] && (ob_ready_p === 1'b1);
      model_step(e);
      if (check_on) check_outputs(e);
      if (stats_on) collect_stats(e);
      drive_config(e, accepted);
      drive_traffic(e + 1);
      ob_ready_p = ob_ready;
      ob_ov_p = ob_ov;
      ob_od_p = ob_od;
    end
    ->rx_tick;
  end

  // PASS-THROUGH
  int           fab_edge;
  bit           fcap_rst [RING];
  logic [287:0] fcap_in [RING];
  logic [287:0] pt_out;
  int           pt_match [0:3];
  int           pt_checked;
  int           fab_reset_last;
  event         fab_tick;

  always @(posedge fab_clk) begin
    fab_edge = fab_edge + 1;
    fcap_rst[fab_edge & RMASK] = (fab_rst_n === 1'b1);
    fcap_in[fab_edge & RMASK] = pt_in_data;
    if (fab_rst_n !== 1'b1) fab_reset_last = fab_edge;
  end

  always @(negedge fab_clk) begin
    int           k;
    logic [287:0] expected;
    k = fab_edge;
    if (k >= 2) begin
      pt_out = pt_out_data;
      expected = fcap_rst[(k - 1) & RMASK] ? fcap_in[(k - 1) & RMASK] : '0;
      pt_checked++;
      if (pt_out !== expected)
        mismatch("pt_out_data", k, fcap_rst[(k - 1) & RMASK] ? "word of the previous fab_clk edge" :
                 "zero while the registered reset is low", $sformatf("%h", expected[63:0]),
                 $sformatf("%h", pt_out[63:0]), fcap_rst[(k - 1) & RMASK] ? SEC_PT : SEC_RESETS);
      if (k >= 5 && fcap_rst[k & RMASK] && fcap_rst[(k - 3) & RMASK])
        for (int d = 0; d < 4; d++)
          if (pt_out === fcap_in[(k - d) & RMASK]) pt_match[d]++;
    end
    for (int i = 0; i < 9; i++) pt_in_data[32 * i +: 32] = fab_word();
    ->fab_tick;
  end

  // SEQUENCE HELPERS
  task automatic cycles(int n);
    repeat (n) @(rx_tick);
  endtask

  task automatic send(bit [15:0] word);
    cq_word.push_back(word);
    cq_at.push_back(-1);
  endtask

  task automatic send_at(bit [15:0] word, int at_edge);
    cq_word.push_back(word);
    cq_at.push_back(at_edge);
  endtask

  task automatic write_reg(int target, int addr, int value);
    send(header(1'b1, target, addr));
    send(data_word(value));
  endtask

  task automatic wait_queue();
    int limit;
    limit = 0;
    while (cq_word.size() > 0 && limit < 4000) begin
      @(rx_tick);
      limit++;
    end
    if (cq_word.size() > 0) bench_error("configuration queue did not drain");
  endtask

  task automatic wait_idle();
    int limit;
    wait_queue();
    limit = 0;
    while (rd_busy && limit < 4000) begin
      @(rx_tick);
      limit++;
    end
    if (rd_busy) bench_error("read reply never taken");
  endtask

  task automatic read_reg(int target, int addr, output int value);
    int count_before;
    int limit;
    count_before = replies;
    send(header(1'b0, target, addr));
    limit = 0;
    while (replies == count_before && limit < 4000) begin
      @(rx_tick);
      limit++;
    end
    if (replies == count_before) bench_error($sformatf("no reply to the read of target %0d address %0d", target, addr));
    value = last_reply[14:0];
  endtask

  // the model has already compared the reply; this names the expectation in the log as well
  task automatic expect_reg(int target, int addr, int expected, string what, string section);
    int got;
    read_reg(target, addr, got);
    if (got != (expected & 'h7fff))
      mismatch("register", rx_edge, $sformatf("%s (target %0d address %0d)", what, target, addr),
               $sformatf("%04h", expected & 'h7fff), $sformatf("%04h", got), section);
  endtask

  task automatic rx_reset(int length);
    rx_rst_n = 1'b0;
    cycles(length);
    rx_rst_n = 1'b1;
  endtask

  task automatic fab_reset(int length);
    fab_rst_n = 1'b0;
    repeat (length) @(fab_tick);
    fab_rst_n = 1'b1;
  endtask

  task automatic boot(int rx_length, int fab_length);
    fork
      rx_reset(rx_length);
      fab_reset(fab_length);
    join
    cycles(3);
  endtask

  task automatic set_tile(int j, int skew, int phase, int mu, int adapt);
    write_reg(j, A_SKEW, skew);
    write_reg(j, A_PHASE, phase);
    write_reg(j, A_MU, mu);
    write_reg(j, A_ADAPT, adapt);
  endtask

  task automatic enable_groups(bit [3:0] mask);
    for (int g = 0; g < n_groups; g++) write_reg(T_TOP, A_GROUP + g, mask[g]);
  endtask

  // edge at which the data word of the last packet was accepted
  task automatic write_reg_edge(int target, int addr, int value, output int data_edge);
    write_reg(target, addr, value);
    wait_queue();
    data_edge = last_accept_edge;
  endtask

  function automatic void channel_setup();
    ch_gain = 112;
    ch_noise = 6;
    for (int j = 0; j < n_wires; j++) begin
      for (int k = 0; k < 3; k++) begin
        ch_fext[j][k][0] = 0;
        ch_fext[j][k][1] = 0;
      end
      ch_fext[j][0][0] = 14;
      ch_fext[j][2][1] = 8;
      ch_fext[j][1][0] = -6;
      for (int m = 0; m < 4; m++) ch_next[j][m] = 0;
      ch_next[j][j & 3] = 16;
      ch_next[j][(j + 2) & 3] = -8;
      ch_skew[j] = ((j & 3) == 0) ? 0 : (3 * j + 5 * (j / 4)) % 16;
      ch_phase[j] = j % 3;
    end
  endfunction

  function automatic void print_figure(string name, int numerator, int denominator);
    if (denominator <= 0) begin
      bench_error($sformatf("FIGURE %s has no samples", name));
      return;
    end
    if (numerator % denominator == 0) $display("FIGURE %s %0d", name, numerator / denominator);
    else $display("FIGURE %s %0.3f", name, real'(numerator) / real'(denominator));
  endfunction

  function automatic int best_latency();
    int best;
    best = 8;
    for (int dd = 8; dd <= 14; dd++) if (stat_match[dd] > stat_match[best]) best = dd;
    return best;
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    int value;
    int lat;
    int pt_best;
    int cycles_in_window;
    traffic = TR_CHANNEL;
    channel_setup();
    boot(20, 6);

    write_reg(T_ALL, A_MU, 2);
    write_reg(T_ALL, A_ADAPT, 7 | (2 << 3));
    for (int j = 0; j < n_wires; j++) begin
      write_reg(j, A_SKEW, ch_skew[j]);
      write_reg(j, A_PHASE, ch_phase[j]);
    end
    // one main tap starts well off its target
    write_reg(13, A_INTEG + 1, 3000);
    enable_groups(4'hf);
    wait_queue();

    cycles(900);
    stats_on = 1'b1;
    for (int k = 0; k < 12; k++) begin
      read_reg((5 * k) % WIRES, A_INTEG + (k * 7) % TAPS, value);
      cycles(60);
    end
    cycles(200);
    stats_on = 1'b0;
    wait_idle();

    lat = best_latency();
    pt_best = 0;
    for (int d = 1; d < 4; d++) if (pt_match[d] > pt_match[pt_best]) pt_best = d;
    print_figure("rx_bits_per_cycle", stat_bits, stat_cycles);
    $display("FIGURE rx_latency_cycles %0d", lat + 1);
    $display("FIGURE pt_latency_cycles %0d", pt_best + 1);
    $display("workload: %0d cycles measured, %0d group words, %0d decision errors against the sent bits, %0d in the bench model",
             stat_cycles, stat_words, stat_errors, model_errors);

    if (stat_bits != 48 * stat_cycles)
      mismatch("throughput", rx_edge, "valid decision bits per cycle", "48",
               $sformatf("%0.3f", real'(stat_bits) / real'(stat_cycles)), SEC_FIG);
    if (lat + 1 != 11 || stat_match[lat] != stat_words)
      mismatch("latency", rx_edge, "receive latency from the latest wire's ADC pins to dec_data", "11 cycles",
               $sformatf("%0d cycles, %0d of %0d words matching", lat + 1, stat_match[lat], stat_words), SEC_PIPE);
    if (pt_best != 1 || pt_match[1] == 0)
      mismatch("latency", fab_edge, "pass-through latency", "2 cycles", $sformatf("%0d cycles", pt_best + 1), SEC_PT);
    if (stat_errors != 0 || model_errors != 0)
      mismatch("convergence", rx_edge, "decision errors after convergence", "0",
               $sformatf("%0d at the ports, %0d in the bench model", stat_errors, model_errors),
               "Maratea-XTC specification, Sign-error LMS");
  endtask

  // RUN: CASE FILE REPLAY
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Each group's first valid word is set either by its GROUP_CTRL write alone, with the data word at
  // S0 + W0 - 7, or by an earlier GROUP_CTRL write and a SKEW write of the group's wire 0 at S0 + W0 - 8,
  // which restarts that tile later. The second form is needed where two groups' writes would collide.
  function automatic bit plan_enables(int first [GROUPS], output int ctrl_at [GROUPS], output int skew_at [GROUPS]);
    int choice [GROUPS];
    int used [$];
    bit clash;
    int combos;
    int rest;
    combos = 14 * 14 * 14 * 14;
    for (int combo = 0; combo < combos; combo++) begin
      rest = combo;
      for (int g = 0; g < n_groups; g++) begin
        choice[g] = rest % 14;
        rest = rest / 14;
      end
      used.delete();
      for (int g = 0; g < n_groups; g++) begin
        ctrl_at[g] = first[g] - 7 - choice[g];
        skew_at[g] = (choice[g] == 0) ? -1000 : first[g] - 8;
        used.push_back(ctrl_at[g]);
        used.push_back(ctrl_at[g] - 1);
        if (choice[g] != 0) begin
          used.push_back(skew_at[g]);
          used.push_back(skew_at[g] - 1);
        end
      end
      clash = 1'b0;
      for (int x = 0; x < used.size(); x++)
        for (int y = x + 1; y < used.size(); y++)
          if (used[x] == used[y]) clash = 1'b1;
      if (!clash) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_case(string name);
    string dir;
    string files [6];
    int    ctrl_at [GROUPS];
    int    skew_at [GROUPS];
    int    case_skew [GROUPS];
    int    w_end;
    int    c0;
    int    s0;
    int    first_at;
    int    value;
    int    index;
    int    count_before;
    int    wrong;
    int    order [$];
    dir = {"tests/cases/", name, "/"};
    files = '{"setup.hex", "adc.hex", "tx.hex", "dec.hex", "meta.hex", "integ.hex"};
    foreach (files[f]) begin
      if (!file_exists({dir, files[f]})) begin
        bench_error($sformatf("case %s: %s%s is missing, so the replay cannot run", name, dir, files[f]));
        return;
      end
    end
    for (int k = 0; k < 1024; k++) case_setup[k] = 32'h10000;
    for (int k = 0; k < 8; k++) case_meta[k] = '0;
    $readmemh({dir, "meta.hex"}, case_meta);
    $readmemh({dir, "setup.hex"}, case_setup);
    $readmemh({dir, "adc.hex"}, case_adc);
    $readmemh({dir, "tx.hex"}, case_tx);
    $readmemh({dir, "dec.hex"}, case_dec);
    $readmemh({dir, "integ.hex"}, case_integ);
    case_words = case_meta[0];
    for (int g = 0; g < n_groups; g++) case_first[g] = case_meta[1 + g];
    w_end = case_meta[5];
    c0 = case_meta[6];
    $display("case %s: N %0d, first words %0d %0d %0d %0d, last update %0d, leak count %0d", name, case_words,
             case_first[0], case_first[1], case_first[2], case_first[3], w_end, c0);
    if (case_words < 32 || case_words > CASE_MAX) begin
      bench_error($sformatf("case %s: stream length %0d out of range", name, case_words));
      return;
    end
    if (!plan_enables(case_first, ctrl_at, skew_at)) begin
      bench_error($sformatf("case %s: no order of configuration words gives these first valid words, because the port accepts one word a cycle",
                            name));
      return;
    end

    traffic = TR_CASE;
    case_s0 = 1 << 30;
    rx_reset(16);
    // the leak counter holds C0 after edge S0; its last reset edge is three edges after the last low sample
    s0 = rx_reset_last + 3 + c0;
    case_s0 = s0;
    for (int k = 0; k < 1024 && !case_setup[k][16]; k++) send(case_setup[k][15:0]);
    first_at = 1 << 30;
    for (int g = 0; g < n_groups; g++) begin
      if (ctrl_at[g] - 1 < first_at) first_at = ctrl_at[g] - 1;
      if (skew_at[g] > -1000 && skew_at[g] - 1 < first_at) first_at = skew_at[g] - 1;
    end
    wait_queue();

    // A write of the present value does not restart a tile, so a wire 0 that needs the timed SKEW write is
    // first set to another value, and the timed write restores the case's value.
    cycles(4);
    for (int g = 0; g < n_groups; g++) begin
      case_skew[g] = h_skew[rx_edge & RMASK][4 * g];
      if (skew_at[g] > -1000) write_reg(4 * g, A_SKEW, case_skew[g] ^ 1);
    end
    wait_queue();
    if (rx_edge >= s0 + first_at - 1) begin
      bench_error($sformatf("case %s: the setup ends at edge %0d, after the first enable at %0d", name, rx_edge,
                            s0 + first_at));
      return;
    end

    // timed enables in edge order
    for (int at = first_at; at <= 40; at++) begin
      for (int g = 0; g < n_groups; g++) begin
        if (ctrl_at[g] == at) begin
          send_at(header(1'b1, T_TOP, A_GROUP + g), s0 + at - 1);
          send_at(data_word(1), s0 + at);
        end
        if (skew_at[g] == at) begin
          send_at(header(1'b1, 4 * g, A_SKEW), s0 + at - 1);
          send_at(data_word(case_skew[g]), s0 + at);
        end
      end
    end
    send_at(header(1'b1, T_ALL, A_ADAPT), s0 + w_end + 8);
    send_at(data_word(0), s0 + w_end + 9);
    case_on = 1'b1;
    wait_queue();
    while (rx_edge < s0 + case_words + 12) @(rx_tick);
    case_on = 1'b0;

    wrong = 0;
    for (int j = 0; j < n_wires; j++) begin
      for (int q = 0; q < n_taps; q++) begin
        read_reg(j, A_INTEG + q, value);
        index = j * TAPS + q;
        if ((value & 'h3fff) != case_integ[index] || ((value >> 14) & 1) != ((value >> 13) & 1)) begin
          wrong++;
          mismatch("case integ", rx_edge, $sformatf("case %s tile %0d INTEG%0d", name, j, q),
                   $sformatf("%04h", case_integ[index]), $sformatf("%04h", value),
                   "Maratea-XTC specification, Sign-error LMS");
        end
        if ((h_integ[rx_edge & RMASK][j][q] & 'h3fff) != case_integ[index])
          mismatch("reference", rx_edge, $sformatf("bench model against case %s, tile %0d INTEG%0d", name, j, q),
                   $sformatf("%04h", case_integ[index]), $sformatf("%04h", h_integ[rx_edge & RMASK][j][q] & 'h3fff),
                   "Maratea-XTC specification, Sign-error LMS");
      end
    end
    $display("case %s: %0d group words compared with dec.hex, %0d of %0d integrators differ", name, case_checked,
             wrong, WIRES * TAPS);
    if (case_checked == 0) bench_error($sformatf("case %s: no decision was compared", name));
    traffic = TR_RANDOM;
  endtask

  task automatic run_model();
    string cases [$];
    string one;
    if ($value$plusargs("case=%s", one)) cases.push_back(one);
    else cases = '{"converge", "leak"};
    fab_reset(6);
    foreach (cases[k]) begin
      case_checked = 0;
      run_case(cases[k]);
    end
  endtask

  // RUN: RECEIVE RESET
  task automatic program_everything();
    for (int j = 0; j < n_wires; j++) set_tile(j, (j * 5 + 3) % 16, (j * 7 + 1) % 16, 1 + j % 7, 7 | ((1 + j % 3) << 3));
    for (int q = 0; q < n_taps; q++) write_reg(T_ALL, A_INTEG + q, 40 * q - 300 + (q == 1 ? 4000 : 0));
    write_reg(6, A_INTEG + 4, -2000);
    for (int g = 0; g < n_groups; g++) write_reg(T_TOP, A_TARGET + g, 100 + 7 * g);
    enable_groups(4'hf);
  endtask

  task automatic read_all_reset_values();
    for (int j = 0; j < n_wires; j++) begin
      for (int a = 0; a <= A_ADAPT; a++)
        expect_reg(j, a, (j == 9 && a == A_PHASE) ? 7 : 0, "register after reset", SEC_REGS);
      for (int q = 0; q < n_taps; q++) expect_reg(j, A_INTEG + q, integ_reset(q), "integrator after reset", SEC_REGS);
    end
    for (int g = 0; g < n_groups; g++) begin
      expect_reg(T_TOP, A_GROUP + g, 0, "GROUP_CTRL after reset", SEC_REGS);
      expect_reg(T_TOP, A_TARGET + g, TARGET_RESET, "TARGET after reset", SEC_REGS);
    end
  endtask

  // The first tick of LEAK 9 comes 8,192 edges after the reset, so a counter that does not start from zero
  // ticks early, by 4,096 edges where bit 12 is set. One integrator per tile is written far from its reset
  // value just before edge 4,096, so that a tick there moves it, and read back after it. The check relies on
  // the long read-back of reset values before it to reach that edge cheaply.
  function automatic int leak_tap(int j);
    case (j % 3)
      0: return 0;
      1: return 4;
      default: return 12;
    endcase
  endfunction

  task automatic leak_tick_check();
    int value;
    bit updating;
    if (m_leak > 4096 - 100) begin
      bench_error($sformatf("the LEAK 9 check starts at leak count %0d, too late to set up before 4096", m_leak));
      return;
    end
    $display("reset_rx: LEAK 9 set at leak count %0d", m_leak);
    while (m_leak < 4096 - 60) @(rx_tick);
    for (int j = 0; j < n_wires; j++)
      write_reg(j, A_INTEG + leak_tap(j), integ_reset(leak_tap(j)) + ((j & 1) ? 2500 : -2500));
    wait_queue();
    if (m_leak > 4095 - 4) bench_error("integrator writes still landing at edge 4096 of the leak count");
    while (m_leak < 4095) @(rx_tick);
    updating = 1'b1;
    for (int j = 0; j < n_wires; j++) for (int k = 0; k < 3; k++) updating &= m_v12[j][k];
    if (!updating) bench_error("an update register is idle at edge 4096 of the leak count, so a tick goes unseen");
    cycles(2);
    for (int j = 0; j < n_wires; j++) read_reg(j, A_INTEG + leak_tap(j), value);
  endtask

  task automatic run_reset_rx();
    int release_edge;
    int start_edge;
    traffic = TR_RANDOM;
    boot(20, 6);
    program_everything();
    wait_queue();
    cycles(80);

    // header of a write that the reset interrupts
    send(header(1'b1, 5, A_MU));
    wait_queue();
    cycles(2);
    start_edge = rx_edge + 1;
    rx_rst_n = 1'b0;
    cycles(16);
    rx_rst_n = 1'b1;
    release_edge = rx_edge;
    // offered in the first cycle after the reset, while cfg_in_ready is still low
    write_reg(9, A_PHASE, 7);
    wait_queue();
    if (last_accept_edge - 2 > release_edge + 4)
      mismatch("reset access", last_accept_edge, "write offered in the first cycle after reset",
               $sformatf("header accepted by edge %0d", release_edge + 4),
               $sformatf("data accepted at edge %0d", last_accept_edge), SEC_RESETS);
    $display("reset_rx: rx_rst_n low at edges %0d to %0d, first word after it accepted at edge %0d", start_edge,
             release_edge, last_accept_edge - 1);
    read_all_reset_values();

    // first LEAK 9 tick after the reset
    program_everything();
    write_reg(T_ALL, A_ADAPT, 7 | (9 << 3));
    wait_queue();
    leak_tick_check();

    // a reset between a header and its data word, then the lone data word after it
    cycles(60);
    send(header(1'b1, 2, A_ADAPT));
    wait_queue();
    cycles(1);
    rx_reset(16);
    send(data_word(16'h55));
    write_reg(3, A_SKEW, 4);
    wait_queue();
    expect_reg(2, A_ADAPT, 0, "register of a write cut by reset", SEC_MEET);
    expect_reg(3, A_SKEW, 4, "first write after reset", SEC_MEET);
    expect_reg(9, A_PHASE, 0, "register after a second reset", SEC_REGS);

    // rx_rst_n first sampled 1 to 10 edges after a read header, a held reply or a write header
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 10; k++) begin
        case (kind)
          0: send(header(1'b0, (3 * k) % 16, A_STATUS));
          1: send(header(1'b0, T_TOP, A_REVISION));
          2: begin
            out_ready_mode = 2;
            send(header(1'b0, T_TOP, A_TARGET + k % 4));
          end
          default: send(header(1'b1, T_TOP, A_GROUP + k % 4));
        endcase
        wait_queue();
        cycles(k);
        rx_reset(16);
        out_ready_mode = 0;
        send(data_word(1));
        expect_reg(T_TOP, A_REVISION, REVISION, "REVISION after a reset that cut a request", SEC_REGS);
        expect_reg(T_TOP, A_GROUP + k % 4, 0, "GROUP_CTRL after a reset that cut a request", SEC_MEET);
        enable_groups(4'hf);
        wait_queue();
        cycles(10);
      end
    end
    $display("reset_rx: %0d replies due or held at the first edge of a reset, %0d of them shown",
             reset_replies_due, reset_replies_shown);
    if (reset_replies_due < 9) bench_error("fewer resets met a due or held reply than the sweep sets up");

    // normal traffic again
    program_everything();
    wait_queue();
    cycles(120);
    wait_idle();
    if (stray_words == 0) bench_error("the stray data word was not seen by the decoder model");
  endtask

  // RUN: PASS-THROUGH RESET
  task automatic run_reset_fab();
    int lengths [4];
    traffic = TR_RANDOM;
    boot(20, 6);
    for (int j = 0; j < n_wires; j++) set_tile(j, j % 16, (3 * j) % 16, 3, 7 | (1 << 3));
    enable_groups(4'hf);
    wait_queue();
    cycles(40);

    lengths = '{4, 5, 4, 9};
    for (int k = 0; k < 4; k++) begin
      fab_reset(lengths[k]);
      repeat (2) @(fab_tick);
      if (pt_out !== fcap_in[(fab_reset_last + 1) & RMASK])
        mismatch("pt reset", fab_edge, "word presented in the first cycle after fab_rst_n rises",
                 $sformatf("%h at edge %0d", fcap_in[(fab_reset_last + 1) & RMASK][31:0], fab_reset_last + 2),
                 $sformatf("%h", pt_out[31:0]), SEC_RESETS);
      cycles(37 + 11 * k);
    end
    for (int g = 0; g < n_groups; g++)
      if (!m_gv10[0][g]) mismatch("fab reset", rx_edge, $sformatf("group %0d", g), "receive path undisturbed",
                                 "dec_valid low", SEC_RESETS);
    write_reg(T_ALL, A_MU, 0);
    cycles(100);
    wait_idle();
  endtask

  // RUN: BOTH RESETS FROM A RANDOM START
  task automatic randomize_start();
    for (int k = 0; k < 12; k++) adc_sample[32 * k +: 32] = seq_word();
    for (int k = 0; k < 4; k++) tx_symbol[32 * k +: 32] = seq_word();
    for (int k = 0; k < 9; k++) pt_in_data[32 * k +: 32] = seq_word();
    cfg_in_data = 16'(seq_word());
    cfg_in_valid = seq_word() & 1;
    cfg_out_ready = seq_word() & 1;
    m_rst1 = seq_word() & 1;
    m_rst2 = seq_word() & 1;
    m_rst3 = seq_word() & 1;
    m_leak = seq_word();
    for (int j = 0; j < n_wires; j++) begin
      m_cnt[j] = seq_word() & 7;
      m_v11[j] = seq_word() & 1;
      for (int s = 0; s < 9; s++) m_vt[j][s] = seq_word() & 1;
      for (int k = 0; k < 3; k++) m_v12[j][k] = seq_word() & 1;
      for (int q = 0; q < n_taps; q++) m_upd[j][q] = seq_rand(64) - 32;
      for (int r = 0; r < n_ring; r++) begin
        h_skew[r][j] = seq_rand(16);
        h_phase[r][j] = seq_rand(16);
        h_mu[r][j] = seq_rand(MU_LARGEST + 1);
        h_adapt[r][j] = seq_rand(128);
        for (int q = 0; q < n_taps; q++) h_integ[r][j][q] = seq_rand(16384) - 8192;
      end
    end
    for (int g = 0; g < n_groups; g++) begin
      m_ctrl[g] = seq_word() & 1;
      m_en[g] = seq_word() & 1;
      for (int r = 0; r < n_ring; r++) h_target[r][g] = seq_rand(2048);
    end
    rng_rx = seq_word() | 1;
    rng_fab = seq_word() | 1;
  endtask

  task automatic run_reset_both();
    traffic = TR_RANDOM;
    fork
      rx_reset(16);
      fab_reset(4);
      begin
        // junk on the request port while the decoder is in reset
        for (int k = 0; k < 16; k++) begin
          @(rx_tick);
          if (rx_rst_n === 1'b0) begin
            cfg_in_valid = seq_rand(2);
            cfg_in_data = 16'(seq_rand(65536));
          end
        end
      end
    join
    cfg_in_valid = 1'b0;
    cycles(1);
    expect_reg(T_TOP, A_GROUP + 2, 0, "GROUP_CTRL after reset", SEC_REGS);
    expect_reg(7, A_INTEG + 1, 4096, "main integrator after reset", SEC_REGS);
    expect_reg(12, A_INTEG + 5, 0, "integrator after reset", SEC_REGS);
    expect_reg(3, A_ADAPT, 0, "ADAPT after reset", SEC_REGS);
    for (int j = 0; j < n_wires; j++) set_tile(j, (7 * j) % 16, (5 * j) % 16, j % 4, 7 | (3 << 3));
    enable_groups(4'hf);
    wait_queue();
    cycles(150);

    // both together at their minimum lengths, in mid-traffic
    fork
      rx_reset(16);
      fab_reset(4);
    join
    cycles(4);
    for (int j = 0; j < n_wires; j++) set_tile(j, (3 * j + 1) % 16, (9 * j) % 16, 2, 7);
    enable_groups(4'hb);
    wait_queue();
    cycles(150);
    wait_idle();
  endtask

  // RUN: CONFIGURATION
  task automatic run_config();
    int value;
    int data_edge;
    int targets [10];
    int addrs [10];
    traffic = TR_RANDOM;
    boot(20, 6);
    for (int j = 0; j < n_wires; j++) set_tile(j, (j * 11) % 16, (j * 13 + 2) % 16, 0, 7 | (1 << 3));
    enable_groups(4'hf);
    wait_queue();
    cycles(40);

    // SKEW and PHASE mid-traffic
    write_reg_edge(5, A_SKEW, 9, data_edge);
    restart_check_edge[1] = data_edge + 3;
    cycles(25);
    write_reg_edge(10, A_PHASE, 3, data_edge);
    restart_check_edge[2] = data_edge + 3;
    cycles(25);
    write_reg_edge(0, A_SKEW, 14, data_edge);
    restart_check_edge[0] = data_edge + 3;
    cycles(25);
    write_reg_edge(T_ALL, A_PHASE, 6, data_edge);
    for (int g = 0; g < n_groups; g++) restart_check_edge[g] = data_edge + 3;
    cycles(30);

    // One tile of each group at a time, because a group's valid hides a tile that fails to restart when its
    // neighbours restart with it. Every value differs from the present one, which would not restart the tile.
    for (int i = 0; i < 4; i++) begin
      for (int g = 0; g < n_groups; g++) begin
        int j;
        j = 4 * g + i;
        if (i % 2 == 0) write_reg_edge(j, A_SKEW, (h_skew[rx_edge & RMASK][j] + 1 + j % 15) % 16, data_edge);
        else write_reg_edge(j, A_PHASE, (h_phase[rx_edge & RMASK][j] + 1 + j % 15) % 16, data_edge);
        restart_check_edge[g] = data_edge + 3;
      end
      cycles(20);
    end

    // integrator writes against the running update, each read back at once
    for (int k = 0; k < 9; k++) begin
      int j;
      int q;
      j = (3 * k + 2) % WIRES;
      q = (5 * k + 1) % TAPS;
      write_reg(j, A_INTEG + q, 1000 - 300 * k);
      expect_reg(j, A_INTEG + q, 1000 - 300 * k, "integrator written during adaptation", SEC_MEET);
    end
    for (int k = 0; k < 8; k++) begin
      read_reg((7 * k) % WIRES, A_INTEG + (3 * k) % TAPS, value);
      cycles(k);
    end

    // back-to-back packets and broadcast writes
    for (int j = 0; j < n_wires; j++) write_reg(j, A_MU, j % 8);
    write_reg(T_TOP, A_TARGET + 1, 96);
    wait_queue();
    expect_reg(4, A_MU, 4, "back-to-back write", SEC_MEET);
    expect_reg(3, A_MU, 3, "back-to-back write", SEC_MEET);
    expect_reg(15, A_MU, MU_LARGEST, "MU written above its range", SEC_REGS);
    expect_reg(T_TOP, A_TARGET + 1, 96, "top write", SEC_MEET);
    write_reg(T_ALL, A_MU, 1);
    write_reg(T_ALL, A_INTEG + 6, -77);
    expect_reg(0, A_MU, 1, "broadcast write", SEC_MEET);
    expect_reg(13, A_MU, 1, "broadcast write", SEC_MEET);
    read_reg(9, A_INTEG + 6, value);

    // reads that no register answers, each followed by a normal read
    targets = '{T_ALL, 17, 23, 30, T_TOP, T_TOP, 3, 3, 3, 3};
    addrs = '{0, 0, 3, 8, 9, 31, 5, 7, 25, 31};
    for (int k = 0; k < 10; k++) begin
      expect_reg(targets[k], addrs[k], 0, "read with no register behind it", SEC_MEET);
      expect_reg(3, A_MU, 1, "read after one with no register behind it", SEC_MEET);
    end

    // writes that must be dropped
    write_reg(20, A_SKEW, 1);
    write_reg(T_TOP, 9, 55);
    write_reg(6, 5, 'h1234);
    write_reg(6, 26, 77);
    expect_reg(6, 5, 0, "unused address after a write", SEC_MEET);
    expect_reg(T_TOP, A_GROUP + 0, 1, "GROUP_CTRL0 after dropped writes", SEC_MEET);

    // stray data word, then a header that aborts a pending write
    send(data_word('h2a));
    write_reg(1, A_MU, 2);
    expect_reg(1, A_MU, 2, "write after a stray data word", SEC_MEET);
    send(header(1'b1, 4, A_MU));
    write_reg(4, A_ADAPT, 'h0f);
    expect_reg(4, A_MU, 1, "register of an aborted write", SEC_MEET);
    expect_reg(4, A_ADAPT, 'h0f, "write after an aborted header", SEC_MEET);
    send(header(1'b1, 9, A_SKEW));
    expect_reg(9, A_MU, 1, "read that aborts a pending write", SEC_MEET);
    send(data_word(5));
    expect_reg(9, A_SKEW, (9 * 11) % 16, "SKEW after a data word with no header", SEC_MEET);

    // targets and steps mid-traffic
    write_reg(T_TOP, A_TARGET + 3, 150);
    write_reg(T_ALL, A_MU, 0);
    cycles(60);
    for (int a = 0; a < 32; a++) read_reg(11, a, value);
    for (int a = 0; a < 8; a++) read_reg(T_TOP, a, value);
    wait_idle();
    if (write_conflicts == 0) bench_error("no integrator write met a nonzero update, so write-wins went unchecked");
    if (stray_words < 2 || dropped_writes < 4) bench_error("the decoder model did not see every dropped word");
  endtask

  // RUN: REPLY BACKPRESSURE
  task automatic run_backpressure();
    int value;
    int count_before;
    traffic = TR_RANDOM;
    boot(20, 6);
    for (int j = 0; j < n_wires; j++) set_tile(j, j % 5, j % 16, 1, 7 | (2 << 3));
    enable_groups(4'h5);
    wait_queue();
    cycles(40);

    // a reply held for a long time, with more words waiting behind it
    out_ready_mode = 2;
    count_before = replies;
    send(header(1'b0, 2, A_INTEG + 1));
    write_reg(2, A_MU, 3);
    send(header(1'b0, 2, A_MU));
    cycles(300);
    if (replies != count_before) bench_error("reply taken while cfg_out_ready was low");
    out_ready_mode = 0;
    wait_idle();
    if (replies != count_before + 2) mismatch("backpressure", rx_edge, "replies after the hold", "2",
                                        $sformatf("%0d", replies - count_before), SEC_MEET);
    if (last_reply[14:0] != 3) mismatch("backpressure", rx_edge, "read queued behind a held reply", "3",
                                        $sformatf("%0d", last_reply[14:0]), SEC_MEET);

    // random backpressure over many reads
    out_ready_mode = 1;
    count_before = replies;
    for (int k = 0; k < 40; k++) begin
      if (k % 5 == 0) write_reg(k % WIRES, A_INTEG + k % TAPS, 50 * k - 900);
      send(header(1'b0, (k * 3) % WIRES, A_INTEG + (k * 5) % TAPS));
      if (k % 7 == 0) send(header(1'b0, T_TOP, A_TARGET + k % 4));
    end
    wait_idle();
    if (replies != count_before + 46) mismatch("backpressure", rx_edge, "replies under random cfg_out_ready", "46",
                                         $sformatf("%0d", replies - count_before), SEC_MEET);

    // a second long hold on an adapting integrator
    out_ready_mode = 2;
    send(header(1'b0, 8, A_INTEG + 3));
    cycles(200);
    out_ready_mode = 0;
    wait_idle();
    cycles(20);
  endtask

  // RUN: GROUP ENABLE
  task automatic run_group();
    int snapshot [TAPS];
    int value;
    int data_edge;
    traffic = TR_RANDOM;
    boot(20, 6);
    for (int j = 0; j < n_wires; j++) set_tile(j, (5 * j) % 16, (3 * j + 4) % 16, 3, 7 | (2 << 3));
    enable_groups(4'hf);
    wait_queue();
    cycles(100);

    write_reg_edge(T_TOP, A_GROUP + 1, 0, data_edge);
    cycles(20);
    for (int q = 0; q < n_taps; q++) read_reg(5, A_INTEG + q, snapshot[q]);
    cycles(150);
    for (int q = 0; q < n_taps; q++) begin
      read_reg(5, A_INTEG + q, value);
      if (value != snapshot[q])
        mismatch("group off", rx_edge, $sformatf("tile 5 INTEG%0d while group 1 is off", q),
                 $sformatf("%04h", snapshot[q]), $sformatf("%04h", value), SEC_GROUP);
    end
    // a write still lands while the group is off
    write_reg(6, A_INTEG + 2, 321);
    expect_reg(6, A_INTEG + 2, 321, "integrator written while its group is off", SEC_TIMING);

    write_reg_edge(T_TOP, A_GROUP + 1, 1, data_edge);
    restart_check_edge[1] = data_edge + 2;
    cycles(150);

    // a short disable pulse on group 2
    send(header(1'b1, T_TOP, A_GROUP + 2));
    send(data_word(0));
    send(header(1'b1, T_TOP, A_GROUP + 2));
    send(data_word(1));
    wait_queue();
    restart_check_edge[2] = last_accept_edge + 2;
    cycles(60);

    // a three-edge disable pulse on group 2, with a stray data word between the packets
    send(header(1'b1, T_TOP, A_GROUP + 2));
    send(data_word(0));
    send(data_word(0));
    send(header(1'b1, T_TOP, A_GROUP + 2));
    send(data_word(1));
    wait_queue();
    restart_check_edge[2] = last_accept_edge + 2;
    cycles(20);
    for (int j = 8; j < 12; j++) for (int q = 0; q < n_taps; q++) read_reg(j, A_INTEG + q, value);
    cycles(20);

    // group 0 off and on with an integrator write between
    write_reg(T_TOP, A_GROUP + 0, 0);
    cycles(40);
    write_reg(1, A_INTEG + 0, -600);
    write_reg_edge(T_TOP, A_GROUP + 0, 1, data_edge);
    restart_check_edge[0] = data_edge + 2;
    cycles(120);
    for (int q = 0; q < n_taps; q += 4) read_reg(1, A_INTEG + q, value);

    // groups 2 and 3 stopped together
    write_reg(T_TOP, A_GROUP + 2, 0);
    write_reg(T_TOP, A_GROUP + 3, 0);
    cycles(30);
    write_reg_edge(T_TOP, A_GROUP + 3, 1, data_edge);
    restart_check_edge[3] = data_edge + 2;
    write_reg_edge(T_TOP, A_GROUP + 2, 1, data_edge);
    restart_check_edge[2] = data_edge + 2;
    cycles(40);
    wait_idle();
    // group 2 is stopped twice, by the three-edge pulse and with group 3
    for (int g = 0; g < n_groups; g++)
      if (stop_checked[g][0] == 0 || stop_checked[g][1] != ((g == 2) ? 8 : 4))
        bench_error($sformatf("group %0d: %0d edges compared with its clocks stopped, %0d after the restart", g,
                              stop_checked[g][0], stop_checked[g][1]));
  endtask

  // RUN: EXTREMES
  // TARGET 2047 lies above every |s_k| (at most 2,044), so each update pushes the taps of the one adapting
  // tile of a group over the rail they were written at. The first tile to saturate a tap each way is read
  // back, because a wrong saturated value shows first there.
  task automatic integrator_rails();
    int value;
    int j;
    int rail;

    // all tiles idle at zero
    write_reg(T_ALL, A_ADAPT, 0);
    for (int q = 0; q < n_taps; q++) write_reg(T_ALL, A_INTEG + q, 0);
    for (int g = 0; g < n_groups; g++) write_reg(T_TOP, A_TARGET + g, 2047);
    wait_queue();
    cycles(4);
    for (int q = 0; q < n_taps; q++) isat_tile[q] = '{-1, -1};

    // one tile a group at its rails
    for (int g = 0; g < n_groups; g++) begin
      j = 5 * g;
      for (int q = 0; q < n_taps; q++) begin
        rail = (q + g) % 2 == 0 ? 8191 : -8192;
        write_reg(j, A_INTEG + q, rail);
      end
      write_reg(j, A_ADAPT, 7);
    end
    wait_queue();
    cycles(40);

    // first saturation each way
    for (int q = 0; q < n_taps; q++) begin
      for (int high = 0; high < 2; high++) begin
        if (isat_tile[q][high] < 0)
          bench_error(high ? $sformatf("INTEG%0d never saturated high", q) : $sformatf("INTEG%0d never saturated low", q));
        else
          read_reg(isat_tile[q][high], A_INTEG + q, value);
      end
    end
    wait_idle();
  endtask

  task automatic run_extremes();
    int value;
    int skews [WIRES];
    int phases [WIRES];
    traffic = TR_EXTREME;
    boot(20, 6);
    skews = '{0, 15, 0, 15, 15, 15, 0, 0, 0, 5, 10, 15, 3, 12, 7, 9};
    phases = '{0, 15, 8, 8, 15, 0, 15, 0, 8, 8, 8, 8, 1, 14, 7, 9};
    for (int j = 0; j < n_wires; j++) set_tile(j, skews[j], phases[j], 0, 7 | (1 << 3));
    write_reg(T_TOP, A_TARGET + 0, 0);
    write_reg(T_TOP, A_TARGET + 1, 1023);
    write_reg(T_TOP, A_TARGET + 3, 600);
    for (int q = 0; q < n_taps; q++) begin
      write_reg(0, A_INTEG + q, 8191);
      write_reg(1, A_INTEG + q, -8192);
      write_reg(2, A_INTEG + q, (q & 1) ? 8160 : -8160);
      write_reg(3, A_INTEG + q, (q & 1) ? 8159 : -8161);
      write_reg(8, A_INTEG + q, (q % 3 == 0) ? 8191 : -8192);
    end
    enable_groups(4'hf);
    wait_queue();
    cycles(300);
    for (int q = 0; q < n_taps; q += 3) read_reg(0, A_INTEG + q, value);
    for (int q = 1; q < n_taps; q += 3) read_reg(1, A_INTEG + q, value);

    write_reg(T_ALL, A_SKEW, 15);
    write_reg(T_ALL, A_PHASE, 15);
    cycles(200);
    write_reg(T_ALL, A_SKEW, 0);
    write_reg(T_ALL, A_PHASE, 8);
    write_reg(T_ALL, A_INTEG + 1, 8191);
    cycles(200);
    for (int j = 0; j < n_wires; j += 5) read_reg(j, A_INTEG + 1, value);
    write_reg(T_ALL, A_PHASE, 0);
    write_reg(T_ALL, A_INTEG + 4, -8192);
    cycles(150);
    wait_idle();
    integrator_rails();
    $display("extremes: saturation seen: y high %0d, y low %0d, z %0d, integrators %0d, coefficients %0d",
             count_ysat_pos, count_ysat_neg, count_zsat, count_isat, count_csat);
    if (count_ysat_pos == 0 || count_ysat_neg == 0 || count_zsat == 0 || count_isat == 0 || count_csat == 0)
      bench_error("the extremes run did not reach every saturation");
  endtask

  // RUN: REFRESH
  function automatic void hold_valid(bit [3:0] groups);
    for (int g = 0; g < n_groups; g++) steady_check[g] = groups[g];
  endfunction

  // Every register is rewritten with the value it holds, by broadcast and then tile by tile with the unused
  // bits of the data word set.
  task automatic refresh_round(int skew, int phase);
    int c;
    c = rx_edge & RMASK;
    for (int j = 0; j < n_wires; j++)
      if (h_skew[c][j] != skew || h_phase[c][j] != phase)
        bench_error($sformatf("tile %0d holds SKEW %0d PHASE %0d before a broadcast refresh of %0d and %0d", j,
                              h_skew[c][j], h_phase[c][j], skew, phase));
    write_reg(T_ALL, A_SKEW, skew);
    write_reg(T_ALL, A_PHASE, phase);
    for (int j = 0; j < n_wires; j++) begin
      write_reg(j, A_SKEW, skew | ((j * 'h2b50) & 'h7ff0));
      write_reg(j, A_PHASE, phase | ((j * 'h1d30 + 'h10) & 'h7ff0));
    end
    wait_queue();
  endtask

  task automatic run_refresh();
    int value;
    int data_edge;
    int same_before;
    traffic = TR_RANDOM;
    boot(20, 6);
    for (int j = 0; j < n_wires; j++) set_tile(j, 5, 10, 2, 7 | (2 << 3));
    enable_groups(4'hf);
    wait_queue();
    cycles(40);

    // present values, no group may drop a word
    hold_valid(4'hf);
    refresh_round(5, 10);
    read_reg(3, A_INTEG + 1, value);
    read_reg(12, A_INTEG + 10, value);
    expect_reg(9, A_SKEW, 5, "SKEW after a refresh", SEC_REGS);
    expect_reg(9, A_PHASE, 10, "PHASE after a refresh", SEC_REGS);
    cycles(20);

    // tile 6 takes the value of its PHASE, and its rewrite during the refill does not restart it again
    hold_valid(4'b1101);
    write_reg_edge(6, A_SKEW, 10, data_edge);
    restart_check_edge[1] = data_edge + 3;
    same_before = align_same;
    write_reg(6, A_SKEW, 10);
    cycles(20);
    if (align_same != same_before + 1) bench_error("the rewrite of tile 6 during its refill did not land");

    // PHASE of tiles 8 to 14 takes the value of their SKEW, so that the PHASE broadcast below changes no tile
    // of group 2 and only tile 15 of group 3
    hold_valid(4'b0011);
    for (int j = 8; j < 15; j++) begin
      write_reg_edge(j, A_PHASE, 5, data_edge);
      restart_check_edge[j / 4] = data_edge + 3;
    end
    cycles(20);

    // broadcasts that change some tiles: PHASE leaves group 2 alone, SKEW changes all but tile 6
    hold_valid(4'b0100);
    write_reg_edge(T_ALL, A_PHASE, 5, data_edge);
    for (int g = 0; g < n_groups; g++) if (g != 2) restart_check_edge[g] = data_edge + 3;
    cycles(20);
    hold_valid(4'b0000);
    write_reg_edge(T_ALL, A_SKEW, 10, data_edge);
    for (int g = 0; g < n_groups; g++) restart_check_edge[g] = data_edge + 3;
    cycles(20);

    // present values again, with every bit at its other level
    hold_valid(4'hf);
    refresh_round(10, 5);
    read_reg(0, A_INTEG + 4, value);
    read_reg(15, A_INTEG + 1, value);
    cycles(20);

    // a change of one bit in one tile of each group, bit g in group g
    hold_valid(4'b0000);
    for (int g = 0; g < n_groups; g++) begin
      write_reg_edge(5 * g, A_SKEW, 10 ^ (1 << g), data_edge);
      restart_check_edge[g] = data_edge + 3;
    end
    cycles(20);
    for (int g = 0; g < n_groups; g++) begin
      write_reg_edge(3 * g + 3, A_PHASE, 5 ^ (1 << g), data_edge);
      restart_check_edge[g] = data_edge + 3;
    end
    cycles(20);
    wait_idle();

    $display("refresh: %0d tile writes of the present SKEW or PHASE, %0d that change it", align_same, align_changed);
    $display("refresh: dec_valid held high over %0d %0d %0d %0d edges in groups 0 to 3", steady_edges[0],
             steady_edges[1], steady_edges[2], steady_edges[3]);
    if (align_same < 2 * (4 * WIRES) + 1) bench_error("fewer present-value writes landed than were sent");
    for (int g = 0; g < n_groups; g++)
      if (restart_check_edge[g] >= 0)
        bench_error($sformatf("group %0d: the refill after the last restart was not checked", g));
  endtask

  // RUN: STATUS AND REVISION
  int status_seen [4];                    // STATUS replies by value
  int revision_reads;

  task automatic read_status(int j);
    int value;
    read_reg(j, A_STATUS, value);
    if (value >= 0 && value < 4) status_seen[value]++;
  endtask

  task automatic read_revision(string what);
    revision_reads++;
    expect_reg(T_TOP, A_REVISION, REVISION, what, SEC_REGS);
  endtask

  // STATUS of tile j, back to back, until the given edge
  task automatic status_until(int j, int last_edge);
    while (rx_edge < last_edge) read_status(j);
  endtask

  task automatic status_of_all();
    for (int j = 0; j < n_wires; j++) read_status(j);
  endtask

  // A read header cannot be accepted at the edge of the data word that disables a group, so no read samples
  // the one edge at which grp_en is low and eq_valid still high. The SKEW, PHASE and GROUP_CTRL changes below
  // are each followed by reads that start one cycle later than the time before, so that over the loop a read
  // samples every edge around the return of eq_valid.
  task automatic run_status();
    int value;
    int start;
    int j;
    traffic = TR_RANDOM;

    // first cycle after both resets
    fork
      rx_reset(20);
      fab_reset(6);
    join
    read_revision("REVISION in the first cycle after reset");
    read_status(0);
    read_status(15);
    for (int w = 0; w < n_wires; w++) set_tile(w, (3 * w + 1) % 16, (7 * w + 2) % 16, 2, 7 | (2 << 3));
    wait_queue();
    status_of_all();

    // groups enabled one by one, read while they fill
    for (int g = 0; g < n_groups; g++) begin
      write_reg(T_TOP, A_GROUP + g, 1);
      wait_queue();
      start = last_accept_edge;
      cycles(g);
      status_until(4 * g + g, start + 24);
    end
    cycles(20);
    status_of_all();
    read_revision("REVISION in traffic");

    // SKEW and PHASE changes
    for (int k = 0; k < 8; k++) begin
      j = (5 * k + 2) % WIRES;
      if (k % 2 == 0) write_reg(j, A_SKEW, (h_skew[rx_edge & RMASK][j] + 3 + k) % 16);
      else write_reg(j, A_PHASE, (h_phase[rx_edge & RMASK][j] + 5 + k) % 16);
      wait_queue();
      start = last_accept_edge;
      cycles(k);
      status_until(j, start + 26);
      read_status(4 * ((j / 4 + 1) % 4));
    end

    // group 2 off and on
    for (int k = 0; k < 8; k++) begin
      j = 8 + k % 4;
      write_reg(T_TOP, A_GROUP + 2, 0);
      wait_queue();
      start = last_accept_edge;
      cycles(k);
      status_until(j, start + 12);
      read_status(0);
      write_reg(T_TOP, A_GROUP + 2, 1);
      wait_queue();
      start = last_accept_edge;
      cycles(k);
      status_until(j, start + 26);
    end
    write_reg(T_TOP, A_GROUP + 1, 0);
    cycles(20);
    status_of_all();
    write_reg(T_TOP, A_GROUP + 1, 1);
    cycles(30);

    // writes to STATUS and REVISION are dropped, and restart nothing
    hold_valid(4'hf);
    write_reg(6, A_STATUS, 'h7fff);
    write_reg(T_ALL, A_STATUS, 0);
    write_reg(T_TOP, A_REVISION, 0);
    write_reg(T_TOP, A_REVISION, 'h7ffe);
    wait_queue();
    cycles(20);
    read_status(6);
    read_status(11);
    read_revision("REVISION after writes to it");
    expect_reg(T_TOP, A_GROUP + 0, 1, "GROUP_CTRL0 after writes to REVISION", SEC_MEET);
    expect_reg(T_TOP, A_TARGET + 0, TARGET_RESET, "TARGET0 after writes to REVISION", SEC_MEET);
    expect_reg(6, A_ADAPT, 7 | (2 << 3), "ADAPT after writes to STATUS", SEC_MEET);
    expect_reg(6, A_SKEW, h_skew[rx_edge & RMASK][6], "SKEW after writes to STATUS", SEC_MEET);
    hold_valid(4'h0);

    // broadcast, unused targets and the neighbouring addresses
    expect_reg(T_ALL, A_STATUS, 0, "broadcast read of STATUS", SEC_MEET);
    expect_reg(T_ALL, A_REVISION, 0, "broadcast read at the REVISION address", SEC_MEET);
    expect_reg(20, A_STATUS, 0, "read of STATUS at an unused target", SEC_MEET);
    expect_reg(17, A_REVISION, 0, "read of REVISION at an unused target", SEC_MEET);
    for (int a = 0; a < 32; a++) if (a != A_STATUS) read_reg(9, a, value);
    for (int a = 0; a < 32; a++) if (a != A_REVISION) read_reg(T_TOP, a, value);

    // fab_rst_n alone, read in its first cycle after it rises
    fab_reset(4);
    read_status(3);
    read_revision("REVISION in the first cycle after fab_rst_n");
    status_of_all();

    // rx_rst_n alone, read in its first cycle after it rises
    rx_reset(16);
    read_status(12);
    read_revision("REVISION in the first cycle after rx_rst_n");
    status_of_all();
    enable_groups(4'b1010);
    wait_queue();
    start = last_accept_edge;
    status_until(5, start + 24);
    status_of_all();
    wait_idle();

    $display("status: %0d STATUS reads, %0d %0d %0d %0d of values 0 to 3, %0d REVISION reads", status_seen[0] +
             status_seen[1] + status_seen[2] + status_seen[3], status_seen[0], status_seen[1], status_seen[2],
             status_seen[3], revision_reads);
    if (status_seen[0] == 0 || status_seen[2] == 0 || status_seen[3] == 0)
      bench_error("a STATUS value that the run sets up was never read");
  endtask

  // START AND FINISH
  task automatic init_bench();
    n_wires = WIRES;
    n_groups = GROUPS;
    n_lanes = LANES;
    n_taps = TAPS;
    n_ring = RING;
    rx_edge = 0;
    fab_edge = 0;
    errors = 0;
    run_done = 1'b0;
    check_on = 1'b0;
    rx_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    adc_sample = '0;
    tx_symbol = '0;
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    pt_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ob_ready_p = 1'b0;
    ob_ov_p = 1'b0;
    ob_od_p = '0;
    m_rst1 = 1'b1;
    m_rst2 = 1'b1;
    m_rst3 = 1'b1;
    m_ready_forced = 1'b0;
    m_reply_open = 1'b0;
    m_leak = 0;
    m_pending = 1'b0;
    m_hdr = '0;
    rd_busy = 1'b0;
    rd_known = 1'b0;
    rd_value = 0;
    accepts = 0;
    replies = 0;
    reads_issued = 0;
    stray_words = 0;
    reset_replies_due = 0;
    reset_replies_shown = 0;
    dropped_writes = 0;
    write_conflicts = 0;
    align_same = 0;
    align_changed = 0;
    status_seen = '{0, 0, 0, 0};
    revision_reads = 0;
    count_ysat_pos = 0;
    count_ysat_neg = 0;
    count_zsat = 0;
    count_isat = 0;
    count_csat = 0;
    stats_on = 1'b0;
    stat_cycles = 0;
    stat_bits = 0;
    stat_words = 0;
    stat_errors = 0;
    model_errors = 0;
    case_on = 1'b0;
    case_s0 = 1 << 30;
    case_checked = 0;
    rx_reset_first = 0;
    rx_reset_edges = 0;
    rx_reset_last = 0;
    fab_reset_last = 0;
    pt_checked = 0;
    out_ready_mode = 0;
    traffic = TR_RANDOM;
    ch_made = 0;
    ch_gain = 112;
    ch_noise = 0;
    for (int d = 8; d <= 14; d++) stat_match[d] = 0;
    for (int d = 0; d < 4; d++) pt_match[d] = 0;
    for (int vv = 0; vv < 4; vv++) variant_miss[vv] = 0;
    for (int r = 0; r < n_ring; r++) begin
      cap_rst[r] = 1'b0;
      cap_cv[r] = 1'b0;
      cap_cd[r] = '0;
      cap_or[r] = 1'b0;
      wt_valid[r] = 1'b0;
      wp_valid[r] = 1'b0;
      rc_valid[r] = 1'b0;
      fcap_rst[r] = 1'b0;
      fcap_in[r] = '0;
      for (int g = 0; g < n_groups; g++) begin
        h_target[r][g] = TARGET_RESET;
        d_hist[r][g] = '0;
        for (int k = 0; k < 3; k++) for (int l = 0; l < n_lanes; l++) s_hist[r][g][k][l] = 0;
      end
      for (int j = 0; j < n_wires; j++) begin
        h_skew[r][j] = 0;
        h_phase[r][j] = 0;
        h_mu[r][j] = 0;
        h_adapt[r][j] = 0;
        for (int q = 0; q < n_taps; q++) h_integ[r][j][q] = integ_reset(q);
        for (int l = 0; l < n_lanes; l++) begin
          cap_x[r][j][l] = 0;
          cap_u[r][j][l] = 0;
          z_hist[r][j][l] = 0;
          sgn_hist[r][j][l] = 0;
          for (int q = 0; q < n_taps; q++) r_hist[r][j][q][l] = 0;
        end
      end
    end
    for (int q = 0; q < n_taps; q++) isat_tile[q] = '{-1, -1};
    for (int j = 0; j < n_wires; j++) begin
      m_cnt[j] = 0;
      m_v11[j] = 1'b0;
      for (int s = 0; s < 9; s++) m_vt[j][s] = 1'b0;
      for (int k = 0; k < 3; k++) m_v12[j][k] = 1'b0;
      for (int q = 0; q < n_taps; q++) m_upd[j][q] = 0;
    end
    for (int g = 0; g < n_groups; g++) begin
      m_ctrl[g] = 1'b0;
      m_en[g] = 1'b0;
      m_gv9b[g] = 1'b0;
      restart_check_edge[g] = -1;
      steady_check[g] = 1'b0;
      steady_edges[g] = 0;
      clock_stop_edge[g] = -1;
      clock_start_edge[g] = -1;
      stop_checked[g] = '{0, 0};
      for (int vv = 0; vv < 5; vv++) begin
        m_gv9[vv][g] = 1'b0;
        m_gv10[vv][g] = 1'b0;
      end
    end
    cq_word.delete();
    cq_at.delete();
    rng_rx = 32'h1234_5678 ^ seed;
    rng_fab = 32'h9abc_def1 ^ (seed * 3);
    rng_seq = 32'h0f1e_2d3c ^ (seed * 7);
    if (rng_rx == 0) rng_rx = 1;
    if (rng_fab == 0) rng_fab = 1;
    if (rng_seq == 0) rng_seq = 1;
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", rx_edge);
    $display("%s: %0d receive edges, %0d pass-through edges checked, %0d words accepted, %0d replies",
             test_name, rx_edge, pt_checked, accepts, replies);
    if (variant_miss[0] != 0)
      $display("%s: dec_valid left the main valid reading at %0d edges (variants missed: %0d %0d %0d %0d)", test_name,
               variant_miss[0], variant_miss[0], variant_miss[1], variant_miss[2], variant_miss[3]);
    if (!check_on) bench_error("the receive reset never completed, nothing was checked");
    if (pt_checked == 0) bench_error("the pass-through was never checked");
    foreach (category_count[name]) $display("%s: %0d mismatches of %s", test_name, category_count[name], name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // Start, sequence and finish run as separate processes, and the sequence starts after the start block has
  // set every variable. This keeps the simulator from folding start values into the code of the sequence.
  event run_finished;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    init_bench();
    if (test_name == "reset_both") randomize_start();
  end

  initial begin
    #0.1;
    case (test_name)
      "workload":     run_workload();
      "model":        run_model();
      "reset_rx":     run_reset_rx();
      "reset_fab":    run_reset_fab();
      "reset_both":   run_reset_both();
      "config":       run_config();
      "backpressure": run_backpressure();
      "group":        run_group();
      "extremes":     run_extremes();
      "refresh":      run_refresh();
      "status":       run_status();
      default:        bench_error($sformatf("unknown run %s", test_name));
    endcase
    ->run_finished;
  end

  initial begin
    @(run_finished);
    finish_run();
  end

  initial begin
    #15000;
    bench_error("watchdog: the run did not end within 15 us");
    finish_run();
  end

endmodule
