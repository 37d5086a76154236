--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -225,6 +225,8 @@
   int          stray_words;
   int          dropped_writes;
   int          write_conflicts;
+  int          align_same;                // SKEW or PHASE writes of the present value, per tile
+  int          align_changed;             // SKEW or PHASE writes that change the value, per tile
   int          count_ysat_pos;
   int          count_ysat_neg;
   int          count_zsat;
@@ -389,7 +391,7 @@
     int  t;
     int  a;
     int  v;
-    bit  sp_write [WIRES];
+    bit  sp_change [WIRES];          // SKEW or PHASE changes at this edge
     bit  iw [WIRES][TAPS];
     int  iw_val [WIRES][TAPS];
     bit  restart [WIRES];
@@ -541,7 +543,7 @@
 
     // tile registers
     for (int j = 0; j < n_wires; j++) begin
-      sp_write[j] = 1'b0;
+      sp_change[j] = 1'b0;
       for (int q = 0; q < n_taps; q++) begin
         iw[j][q] = 1'b0;
         iw_val[j][q] = 0;
@@ -555,11 +557,15 @@
           case (a)
             A_SKEW: begin
               h_skew[c][j] = v & 15;
-              sp_write[j] = 1'b1;
+              sp_change[j] = (v & 15) != h_skew[p][j];
+              if (sp_change[j]) align_changed++;
+              else align_same++;
             end
             A_PHASE: begin
               h_phase[c][j] = v & 15;
-              sp_write[j] = 1'b1;
+              sp_change[j] = (v & 15) != h_phase[p][j];
+              if (sp_change[j]) align_changed++;
+              else align_same++;
             end
             A_MU:    h_mu[c][j] = ((v & 7) > MU_LARGEST) ? MU_LARGEST : (v & 7);
             A_ADAPT: h_adapt[c][j] = v & 127;
@@ -583,7 +589,7 @@
 
     // restarts and the tile valid pipeline
     for (int j = 0; j < n_wires; j++) begin
-      restart[j] = tile_rst || !en_p[j / 4] || sp_write[j];
+      restart[j] = tile_rst || !en_p[j / 4] || sp_change[j];
       v11_p[j] = m_v11[j];
       for (int s = 0; s < 9; s++) vt_p[j][s] = m_vt[j][s];
       for (int k = 0; k < 3; k++) v12_p[j][k] = m_v12[j][k];
@@ -905,6 +911,8 @@
 
   // CHECKS AFTER EACH EDGE
   int restart_check_edge [GROUPS];        // expected R of an announced restart, or -1
+  bit steady_check [GROUPS];              // dec_valid must stay high
+  int steady_edges [GROUPS];
 
   task automatic check_outputs(int e);
     int  w;
@@ -951,6 +959,12 @@
           restart_check_edge[g] = -1;
         end
       end
+      if (steady_check[g]) begin
+        steady_edges[g]++;
+        if (ob_dv[g] !== 1'b1)
+          mismatch("no restart", e, $sformatf("group %0d, whose SKEW and PHASE writes keep their values", g),
+                   "dec_valid 1", $sformatf("%b", ob_dv[g]), SEC_MEET);
+      end
 
       // The group's clocks stop after edge D + 2, so dec_data holds the decision of word D - 7 up to edge
       // E + 1. The words left in stages 5 to 8 then leave after edges E + 2 to E + 5, invalid but exact.
@@ -1252,7 +1266,7 @@
   endfunction
 
   // Each group's first valid word is set either by its GROUP_CTRL write alone, with the data word at
-  // S0 + W0 - 7, or by an earlier GROUP_CTRL write and a SKEW rewrite of the group's wire 0 at S0 + W0 - 8,
+  // S0 + W0 - 7, or by an earlier GROUP_CTRL write and a SKEW write of the group's wire 0 at S0 + W0 - 8,
   // which restarts that tile later. The second form is needed where two groups' writes would collide.
   function automatic bit plan_enables(int first [GROUPS], output int ctrl_at [GROUPS], output int skew_at [GROUPS]);
     int choice [GROUPS];
@@ -1292,6 +1306,7 @@
     string files [6];
     int    ctrl_at [GROUPS];
     int    skew_at [GROUPS];
+    int    case_skew [GROUPS];
     int    w_end;
     int    c0;
     int    s0;
@@ -1346,6 +1361,15 @@
       if (skew_at[g] > -1000 && skew_at[g] - 1 < first_at) first_at = skew_at[g] - 1;
     end
     wait_queue();
+
+    // A write of the present value does not restart a tile, so a wire 0 that needs the timed SKEW write is
+    // first set to another value, and the timed write restores the case's value.
+    cycles(4);
+    for (int g = 0; g < n_groups; g++) begin
+      case_skew[g] = h_skew[rx_edge & RMASK][4 * g];
+      if (skew_at[g] > -1000) write_reg(4 * g, A_SKEW, case_skew[g] ^ 1);
+    end
+    wait_queue();
     if (rx_edge >= s0 + first_at - 1) begin
       bench_error($sformatf("case %s: the setup ends at edge %0d, after the first enable at %0d", name, rx_edge,
                             s0 + first_at));
@@ -1361,7 +1385,7 @@
         end
         if (skew_at[g] == at) begin
           send_at(header(1'b1, 4 * g, A_SKEW), s0 + at - 1);
-          send_at(data_word(h_skew[rx_edge & RMASK][4 * g]), s0 + at);
+          send_at(data_word(case_skew[g]), s0 + at);
         end
       end
     end
@@ -1640,7 +1664,7 @@
     write_reg_edge(10, A_PHASE, 3, data_edge);
     restart_check_edge[2] = data_edge + 3;
     cycles(25);
-    write_reg_edge(0, A_SKEW, 0, data_edge);
+    write_reg_edge(0, A_SKEW, 14, data_edge);
     restart_check_edge[0] = data_edge + 3;
     cycles(25);
     write_reg_edge(T_ALL, A_PHASE, 6, data_edge);
@@ -1648,13 +1672,13 @@
     cycles(30);
 
     // One tile of each group at a time, because a group's valid hides a tile that fails to restart when its
-    // neighbours restart with it. SKEW is rewritten with its present value.
+    // neighbours restart with it. Every value differs from the present one, which would not restart the tile.
     for (int i = 0; i < 4; i++) begin
       for (int g = 0; g < n_groups; g++) begin
         int j;
         j = 4 * g + i;
-        if (i % 2 == 0) write_reg_edge(j, A_SKEW, h_skew[rx_edge & RMASK][j], data_edge);
-        else write_reg_edge(j, A_PHASE, (5 * j + 3) % 16, data_edge);
+        if (i % 2 == 0) write_reg_edge(j, A_SKEW, (h_skew[rx_edge & RMASK][j] + 1 + j % 15) % 16, data_edge);
+        else write_reg_edge(j, A_PHASE, (h_phase[rx_edge & RMASK][j] + 1 + j % 15) % 16, data_edge);
         restart_check_edge[g] = data_edge + 3;
       end
       cycles(20);
@@ -1924,6 +1948,107 @@
       bench_error("the extremes run did not reach every saturation");
   endtask
 
+  // RUN: REFRESH
+  function automatic void hold_valid(bit [3:0] groups);
+    for (int g = 0; g < n_groups; g++) steady_check[g] = groups[g];
+  endfunction
+
+  // Every register is rewritten with the value it holds, by broadcast and then tile by tile with the unused
+  // bits of the data word set.
+  task automatic refresh_round(int skew, int phase);
+    int c;
+    c = rx_edge & RMASK;
+    for (int j = 0; j < n_wires; j++)
+      if (h_skew[c][j] != skew || h_phase[c][j] != phase)
+        bench_error($sformatf("tile %0d holds SKEW %0d PHASE %0d before a broadcast refresh of %0d and %0d", j,
+                              h_skew[c][j], h_phase[c][j], skew, phase));
+    write_reg(T_ALL, A_SKEW, skew);
+    write_reg(T_ALL, A_PHASE, phase);
+    for (int j = 0; j < n_wires; j++) begin
+      write_reg(j, A_SKEW, skew | ((j * 'h2b50) & 'h7ff0));
+      write_reg(j, A_PHASE, phase | ((j * 'h1d30 + 'h10) & 'h7ff0));
+    end
+    wait_queue();
+  endtask
+
+  task automatic run_refresh();
+    int value;
+    int data_edge;
+    int same_before;
+    traffic = TR_RANDOM;
+    boot(20, 6);
+    for (int j = 0; j < n_wires; j++) set_tile(j, 5, 10, 2, 7 | (2 << 3));
+    enable_groups(4'hf);
+    wait_queue();
+    cycles(40);
+
+    // present values, no group may drop a word
+    hold_valid(4'hf);
+    refresh_round(5, 10);
+    read_reg(3, A_INTEG + 1, value);
+    read_reg(12, A_INTEG + 10, value);
+    expect_reg(9, A_SKEW, 5, "SKEW after a refresh", SEC_REGS);
+    expect_reg(9, A_PHASE, 10, "PHASE after a refresh", SEC_REGS);
+    cycles(20);
+
+    // tile 6 takes the value of its PHASE, and its rewrite during the refill does not restart it again
+    hold_valid(4'b1101);
+    write_reg_edge(6, A_SKEW, 10, data_edge);
+    restart_check_edge[1] = data_edge + 3;
+    same_before = align_same;
+    write_reg(6, A_SKEW, 10);
+    cycles(20);
+    if (align_same != same_before + 1) bench_error("the rewrite of tile 6 during its refill did not land");
+
+    // PHASE of tiles 8 to 14 takes the value of their SKEW, so that the PHASE broadcast below changes no tile
+    // of group 2 and only tile 15 of group 3
+    hold_valid(4'b0011);
+    for (int j = 8; j < 15; j++) begin
+      write_reg_edge(j, A_PHASE, 5, data_edge);
+      restart_check_edge[j / 4] = data_edge + 3;
+    end
+    cycles(20);
+
+    // broadcasts that change some tiles: PHASE leaves group 2 alone, SKEW changes all but tile 6
+    hold_valid(4'b0100);
+    write_reg_edge(T_ALL, A_PHASE, 5, data_edge);
+    for (int g = 0; g < n_groups; g++) if (g != 2) restart_check_edge[g] = data_edge + 3;
+    cycles(20);
+    hold_valid(4'b0000);
+    write_reg_edge(T_ALL, A_SKEW, 10, data_edge);
+    for (int g = 0; g < n_groups; g++) restart_check_edge[g] = data_edge + 3;
+    cycles(20);
+
+    // present values again, with every bit at its other level
+    hold_valid(4'hf);
+    refresh_round(10, 5);
+    read_reg(0, A_INTEG + 4, value);
+    read_reg(15, A_INTEG + 1, value);
+    cycles(20);
+
+    // a change of one bit in one tile of each group, bit g in group g
+    hold_valid(4'b0000);
+    for (int g = 0; g < n_groups; g++) begin
+      write_reg_edge(5 * g, A_SKEW, 10 ^ (1 << g), data_edge);
+      restart_check_edge[g] = data_edge + 3;
+    end
+    cycles(20);
+    for (int g = 0; g < n_groups; g++) begin
+      write_reg_edge(3 * g + 3, A_PHASE, 5 ^ (1 << g), data_edge);
+      restart_check_edge[g] = data_edge + 3;
+    end
+    cycles(20);
+    wait_idle();
+
+    $display("refresh: %0d tile writes of the present SKEW or PHASE, %0d that change it", align_same, align_changed);
+    $display("refresh: dec_valid held high over %0d %0d %0d %0d edges in groups 0 to 3", steady_edges[0],
+             steady_edges[1], steady_edges[2], steady_edges[3]);
+    if (align_same < 2 * (4 * WIRES) + 1) bench_error("fewer present-value writes landed than were sent");
+    for (int g = 0; g < n_groups; g++)
+      if (restart_check_edge[g] >= 0)
+        bench_error($sformatf("group %0d: the refill after the last restart was not checked", g));
+  endtask
+
   // START AND FINISH
   task automatic init_bench();
     n_wires = WIRES;
@@ -1965,6 +2090,8 @@
     stray_words = 0;
     dropped_writes = 0;
     write_conflicts = 0;
+    align_same = 0;
+    align_changed = 0;
     count_ysat_pos = 0;
     count_ysat_neg = 0;
     count_zsat = 0;
@@ -2035,6 +2162,8 @@
       m_en[g] = 1'b0;
       m_gv9b[g] = 1'b0;
       restart_check_edge[g] = -1;
+      steady_check[g] = 1'b0;
+      steady_edges[g] = 0;
       clock_stop_edge[g] = -1;
       clock_start_edge[g] = -1;
       stop_checked[g] = '{0, 0};
@@ -2095,6 +2224,7 @@
       "backpressure": run_backpressure();
       "group":        run_group();
       "extremes":     run_extremes();
+      "refresh":      run_refresh();
       default:        bench_error($sformatf("unknown run %s", test_name));
     endcase
     ->run_finished;
