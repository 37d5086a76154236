--- a/rtl/tile/xtc_tile_ctrl.sv
+++ b/rtl/tile/xtc_tile_ctrl.sv
@@ -3,7 +3,7 @@
   input  logic rx_clk,
   input  logic rx_rst_n,
   input  logic grp_en,
-  input  logic align_write,        // SKEW or PHASE write at this edge
+  input  logic align_write,        // SKEW or PHASE change at this edge
   output logic reset,
   output logic grp_en_q,
   output logic data_clock_enable,
--- a/rtl/tile/xtc_tile_regs.sv
+++ b/rtl/tile/xtc_tile_regs.sv
@@ -35,6 +35,7 @@
   logic [4:0]  req_addr;
   logic [13:0] req_wdata;          // bit 14 is never stored
   logic        cfg_write;
+  logic        align_change;
   logic        read;
   logic [14:0] read_value;
 
@@ -55,7 +56,10 @@
 
   // WRITE STROBES
   assign cfg_write = req_valid & req_write & (req_addr[4:2] == 3'd0);
-  assign align_write = req_valid & req_write & (req_addr[4:1] == 4'd0);
+  // A SKEW or PHASE write restarts the tile only where it changes the stored value, so that a refresh from the
+  // management engine's shadow copy keeps the decisions running.
+  assign align_change = req_addr[0] ? (req_wdata[3:0] != phase) : (req_wdata[3:0] != skew);
+  assign align_write = req_valid & req_write & (req_addr[4:1] == 4'd0) & align_change;
   assign cfg_clock_enable = cfg_write | reset;
 
   always_comb begin
