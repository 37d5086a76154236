--- a/rtl/tile/xtc_tile_regs.sv
+++ b/rtl/tile/xtc_tile_regs.sv
@@ -10,6 +10,8 @@
   input  logic [4:0]         reg_addr,
   input  logic [14:0]        reg_wdata,
   input  logic signed [13:0] integ_s13 [NQ],
+  input  logic               eq_valid,
+  input  logic               grp_en,
   output logic [3:0]         skew,
   output logic [3:0]         phase,
   output logic [2:0]         mu,
@@ -28,6 +30,7 @@
   // Steps beyond a shift of 8 round every update of a 14-bit integrator to zero.
   localparam logic [2:0] MuLargest  = 3'd4;
   localparam logic [4:0] ADDR_ADAPT = 5'd3;
+  localparam logic [4:0] ADDR_STATUS = 5'd4;
   localparam int         ADDR_INTEG = 8;
 
   logic        req_valid;
@@ -97,6 +100,7 @@
       ADDR_PHASE: read_value = {11'd0, phase};
       ADDR_MU:    read_value = {12'd0, mu};
       ADDR_ADAPT: read_value = {8'd0, adapt};
+      ADDR_STATUS: read_value = {13'd0, grp_en, eq_valid};
       default: begin
         for (int q = 0; q < NQ; q++) begin
           if (req_addr == 5'(ADDR_INTEG + q)) begin
--- a/rtl/tile/xtc_tile.sv
+++ b/rtl/tile/xtc_tile.sv
@@ -96,6 +96,8 @@
     .reg_addr         (reg_addr),
     .reg_wdata        (reg_wdata),
     .integ_s13        (integ_s13),
+    .eq_valid         (eq_valid),
+    .grp_en           (grp_en_q),
     .skew             (skew),
     .phase            (phase),
     .mu               (mu),
--- a/rtl/top/xtc_cfg_decoder.sv
+++ b/rtl/top/xtc_cfg_decoder.sv
@@ -24,6 +24,7 @@
 
   localparam logic [4:0] TopTarget = 5'd16;
   localparam logic [10:0] TargetReset = 11'd128;
+  localparam logic [7:0] Revision = 8'h21;       // major 2, minor 1
 
   logic        accept;
   logic        header_accept;
@@ -290,6 +291,7 @@
       5'd5: top_value = {4'd0, target1};
       5'd6: top_value = {4'd0, target2};
       5'd7: top_value = {4'd0, target3};
+      5'd8: top_value = {7'd0, Revision};
       default: top_value = '0;
     endcase
   end
