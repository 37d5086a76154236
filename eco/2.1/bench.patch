--- a/tb/xtc_tb_pkg.sv
+++ b/tb/xtc_tb_pkg.sv
@@ -17,10 +17,13 @@
   localparam int A_MU        = 2;
   localparam int MU_LARGEST  = 4;
   localparam int A_ADAPT     = 3;
+  localparam int A_STATUS    = 4;
   localparam int A_INTEG     = 8;
   localparam int A_GROUP     = 0;
   localparam int A_TARGET    = 4;
   localparam int TARGET_RESET = 128;
+  localparam int A_REVISION  = 8;
+  localparam int REVISION    = 'h21;
 
   // ARITHMETIC
   function automatic int rnd_shift(int v, int k);
--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -253,6 +253,8 @@
       A_PHASE: return h_phase[c][j];
       A_MU:    return h_mu[c][j];
       A_ADAPT: return h_adapt[c][j];
+      // the registered grp_en and the stage 8 valid, as they stand after the sampling edge
+      A_STATUS: return {m_en[j / 4], m_vt[j][8]};
       default: begin
         if (a >= A_INTEG && a < A_INTEG + TAPS) return h_integ[c][j][a - A_INTEG] & 'h7fff;
         return 0;
@@ -264,6 +266,10 @@
     return (a <= A_ADAPT) || (a >= A_INTEG && a < A_INTEG + TAPS);
   endfunction
 
+  function automatic bit tile_addr_read(int a);
+    return tile_addr_used(a) || a == A_STATUS;
+  endfunction
+
   // z, s and d of stream word w, at stage 8
   function automatic void compute_z(int w);
     int wi;
@@ -495,11 +501,11 @@
           rd_target = t;
           rd_addr = a;
           reads_issued++;
-          if (t < 16 && tile_addr_used(a)) begin
+          if (t < 16 && tile_addr_read(a)) begin
             rc_valid[(e + 2) & RMASK] = 1'b1;
             rc_tile[(e + 2) & RMASK] = t;
             rc_addr[(e + 2) & RMASK] = a;
-          end else if (t == T_TOP && a < 8) begin
+          end else if (t == T_TOP && (a < 8 || a == A_REVISION)) begin
             top_capture = 1'b1;
             top_capture_addr = a;
           end else begin
@@ -703,7 +709,8 @@
     end
     rc_valid[c] = 1'b0;
     if (top_capture) begin
-      rd_value = (top_capture_addr < 4) ? m_ctrl[top_capture_addr] : h_target[c][top_capture_addr - 4];
+      if (top_capture_addr == A_REVISION) rd_value = REVISION;
+      else rd_value = (top_capture_addr < 4) ? m_ctrl[top_capture_addr] : h_target[c][top_capture_addr - 4];
       rd_known = 1'b1;
     end
 
@@ -1714,7 +1721,7 @@
 
     // reads that no register answers, each followed by a normal read
     targets = '{T_ALL, 17, 23, 30, T_TOP, T_TOP, 3, 3, 3, 3};
-    addrs = '{0, 0, 3, 8, 8, 31, 4, 7, 25, 31};
+    addrs = '{0, 0, 3, 8, 9, 31, 5, 7, 25, 31};
     for (int k = 0; k < 10; k++) begin
       expect_reg(targets[k], addrs[k], 0, "read with no register behind it", SEC_MEET);
       expect_reg(3, A_MU, 1, "read after one with no register behind it", SEC_MEET);
@@ -2049,6 +2056,147 @@
         bench_error($sformatf("group %0d: the refill after the last restart was not checked", g));
   endtask
 
+  // RUN: STATUS AND REVISION
+  int status_seen [4];                    // STATUS replies by value
+  int revision_reads;
+
+  task automatic read_status(int j);
+    int value;
+    read_reg(j, A_STATUS, value);
+    if (value >= 0 && value < 4) status_seen[value]++;
+  endtask
+
+  task automatic read_revision(string what);
+    revision_reads++;
+    expect_reg(T_TOP, A_REVISION, REVISION, what, SEC_REGS);
+  endtask
+
+  // STATUS of tile j, back to back, until the given edge
+  task automatic status_until(int j, int last_edge);
+    while (rx_edge < last_edge) read_status(j);
+  endtask
+
+  task automatic status_of_all();
+    for (int j = 0; j < n_wires; j++) read_status(j);
+  endtask
+
+  // A read header cannot be accepted at the edge of the data word that disables a group, so no read samples
+  // the one edge at which grp_en is low and eq_valid still high. The SKEW, PHASE and GROUP_CTRL changes below
+  // are each followed by reads that start one cycle later than the time before, so that over the loop a read
+  // samples every edge around the return of eq_valid.
+  task automatic run_status();
+    int value;
+    int start;
+    int j;
+    traffic = TR_RANDOM;
+
+    // first cycle after both resets
+    fork
+      rx_reset(20);
+      fab_reset(6);
+    join
+    read_revision("REVISION in the first cycle after reset");
+    read_status(0);
+    read_status(15);
+    for (int w = 0; w < n_wires; w++) set_tile(w, (3 * w + 1) % 16, (7 * w + 2) % 16, 2, 7 | (2 << 3));
+    wait_queue();
+    status_of_all();
+
+    // groups enabled one by one, read while they fill
+    for (int g = 0; g < n_groups; g++) begin
+      write_reg(T_TOP, A_GROUP + g, 1);
+      wait_queue();
+      start = last_accept_edge;
+      cycles(g);
+      status_until(4 * g + g, start + 24);
+    end
+    cycles(20);
+    status_of_all();
+    read_revision("REVISION in traffic");
+
+    // SKEW and PHASE changes
+    for (int k = 0; k < 8; k++) begin
+      j = (5 * k + 2) % WIRES;
+      if (k % 2 == 0) write_reg(j, A_SKEW, (h_skew[rx_edge & RMASK][j] + 3 + k) % 16);
+      else write_reg(j, A_PHASE, (h_phase[rx_edge & RMASK][j] + 5 + k) % 16);
+      wait_queue();
+      start = last_accept_edge;
+      cycles(k);
+      status_until(j, start + 26);
+      read_status(4 * ((j / 4 + 1) % 4));
+    end
+
+    // group 2 off and on
+    for (int k = 0; k < 8; k++) begin
+      j = 8 + k % 4;
+      write_reg(T_TOP, A_GROUP + 2, 0);
+      wait_queue();
+      start = last_accept_edge;
+      cycles(k);
+      status_until(j, start + 12);
+      read_status(0);
+      write_reg(T_TOP, A_GROUP + 2, 1);
+      wait_queue();
+      start = last_accept_edge;
+      cycles(k);
+      status_until(j, start + 26);
+    end
+    write_reg(T_TOP, A_GROUP + 1, 0);
+    cycles(20);
+    status_of_all();
+    write_reg(T_TOP, A_GROUP + 1, 1);
+    cycles(30);
+
+    // writes to STATUS and REVISION are dropped, and restart nothing
+    hold_valid(4'hf);
+    write_reg(6, A_STATUS, 'h7fff);
+    write_reg(T_ALL, A_STATUS, 0);
+    write_reg(T_TOP, A_REVISION, 0);
+    write_reg(T_TOP, A_REVISION, 'h7ffe);
+    wait_queue();
+    cycles(20);
+    read_status(6);
+    read_status(11);
+    read_revision("REVISION after writes to it");
+    expect_reg(T_TOP, A_GROUP + 0, 1, "GROUP_CTRL0 after writes to REVISION", SEC_MEET);
+    expect_reg(T_TOP, A_TARGET + 0, TARGET_RESET, "TARGET0 after writes to REVISION", SEC_MEET);
+    expect_reg(6, A_ADAPT, 7 | (2 << 3), "ADAPT after writes to STATUS", SEC_MEET);
+    expect_reg(6, A_SKEW, h_skew[rx_edge & RMASK][6], "SKEW after writes to STATUS", SEC_MEET);
+    hold_valid(4'h0);
+
+    // broadcast, unused targets and the neighbouring addresses
+    expect_reg(T_ALL, A_STATUS, 0, "broadcast read of STATUS", SEC_MEET);
+    expect_reg(T_ALL, A_REVISION, 0, "broadcast read at the REVISION address", SEC_MEET);
+    expect_reg(20, A_STATUS, 0, "read of STATUS at an unused target", SEC_MEET);
+    expect_reg(17, A_REVISION, 0, "read of REVISION at an unused target", SEC_MEET);
+    for (int a = 0; a < 32; a++) if (a != A_STATUS) read_reg(9, a, value);
+    for (int a = 0; a < 32; a++) if (a != A_REVISION) read_reg(T_TOP, a, value);
+
+    // fab_rst_n alone, read in its first cycle after it rises
+    fab_reset(4);
+    read_status(3);
+    read_revision("REVISION in the first cycle after fab_rst_n");
+    status_of_all();
+
+    // rx_rst_n alone, read in its first cycle after it rises
+    rx_reset(16);
+    read_status(12);
+    read_revision("REVISION in the first cycle after rx_rst_n");
+    status_of_all();
+    enable_groups(4'b1010);
+    wait_queue();
+    start = last_accept_edge;
+    status_until(5, start + 24);
+    status_of_all();
+    wait_idle();
+
+    $display("status: %0d STATUS reads, %0d %0d %0d %0d of values 0 to 3, %0d REVISION reads", status_seen[0] +
+             status_seen[1] + status_seen[2] + status_seen[3], status_seen[0], status_seen[1], status_seen[2],
+             status_seen[3], revision_reads);
+    if (status_seen[0] == 0 || status_seen[2] == 0 || status_seen[3] == 0)
+      bench_error("a STATUS value that the run sets up was never read");
+  endtask
+
   // START AND FINISH
   task automatic init_bench();
     n_wires = WIRES;
@@ -2092,6 +2240,8 @@
     write_conflicts = 0;
     align_same = 0;
     align_changed = 0;
+    status_seen = '{0, 0, 0, 0};
+    revision_reads = 0;
     count_ysat_pos = 0;
     count_ysat_neg = 0;
     count_zsat = 0;
@@ -2225,6 +2375,7 @@
       "group":        run_group();
       "extremes":     run_extremes();
       "refresh":      run_refresh();
+      "status":       run_status();
       default:        bench_error($sformatf("unknown run %s", test_name));
     endcase
     ->run_finished;
