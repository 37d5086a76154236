// Top level of the Maratea-XTC skew and crosstalk canceller.
module xtc_top (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [383:0] adc_sample,
  input  logic [127:0] tx_symbol,
  output logic [47:0]  dec_data,
  output logic [3:0]   dec_valid,
  input  logic [15:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [15:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [287:0] pt_in_data,
  output logic [287:0] pt_out_data,
  input  logic         scan_en,
  input  logic [66:0]  scan_in,         // chain 16g + 4w + k is chain k of tile w of group g; 64 to 66 the top's own
  output logic [66:0]  scan_out
);

  logic         rst_n_early;
  logic         rst_n;
  logic [383:0] adc_sample_q;
  logic [127:0] tx_symbol_q;
  logic [31:0]  xchg_east [16];
  logic [31:0]  xchg_west [16];
  logic [639:0] eq_data;          // tile w at [40w +: 40]
  logic [15:0]  eq_valid;
  logic [127:0] err_sign;         // tile w at [8w +: 8]
  logic [3:0]   err_valid;
  logic [47:0]  decision;
  logic [3:0]   group_valid;
  logic [3:0]   group_ctrl;
  logic [3:0]   grp_en;
  logic [43:0]  target;
  logic         req_valid;
  logic         req_write;
  logic [4:0]   req_target;
  logic [4:0]   req_addr;
  logic [14:0]  req_wdata;
  logic [15:0]  reg_valid;
  logic         reg_write;
  logic [4:0]   reg_addr;
  logic [14:0]  reg_wdata;
  logic [239:0] tile_rdata;       // tile w at [15w +: 15]
  logic [14:0]  top_rdata;
  logic [14:0]  read_data;

  // RESET
  xtc_reset_retime u_reset_retime (
    .clk         (rx_clk),
    .rst_n_in    (rx_rst_n),
    .rst_n_early (rst_n_early),
    .rst_n       (rst_n)
  );

  // INPUT BAND
  xtc_input_band u_input_band (
    .clk          (rx_clk),
    .adc_sample   (adc_sample),
    .tx_symbol    (tx_symbol),
    .adc_sample_q (adc_sample_q),
    .tx_symbol_q  (tx_symbol_q)
  );

  // GROUP 0 TILES
  xtc_tile u_tile_g0_w0 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[0]),
    .adc_sample (adc_sample_q[0+:24]),
    .tx_symbol  (tx_symbol_q[0+:32]),
    .xchg_e_o   (xchg_east[0]),
    .xchg_w_o   (xchg_west[0]),
    .xchg_i     ({xchg_west[3], xchg_west[2], xchg_west[1]}),
    .eq_data    (eq_data[0+:40]),
    .eq_valid   (eq_valid[0]),
    .err_sign   (err_sign[0+:8]),
    .err_valid  (err_valid[0]),
    .reg_valid  (reg_valid[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[0+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g0_w1 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[0]),
    .adc_sample (adc_sample_q[24+:24]),
    .tx_symbol  (tx_symbol_q[0+:32]),
    .xchg_e_o   (xchg_east[1]),
    .xchg_w_o   (xchg_west[1]),
    .xchg_i     ({xchg_east[0], xchg_west[3], xchg_west[2]}),
    .eq_data    (eq_data[40+:40]),
    .eq_valid   (eq_valid[1]),
    .err_sign   (err_sign[8+:8]),
    .err_valid  (err_valid[0]),
    .reg_valid  (reg_valid[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[15+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g0_w2 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[0]),
    .adc_sample (adc_sample_q[48+:24]),
    .tx_symbol  (tx_symbol_q[0+:32]),
    .xchg_e_o   (xchg_east[2]),
    .xchg_w_o   (xchg_west[2]),
    .xchg_i     ({xchg_east[1], xchg_east[0], xchg_west[3]}),
    .eq_data    (eq_data[80+:40]),
    .eq_valid   (eq_valid[2]),
    .err_sign   (err_sign[16+:8]),
    .err_valid  (err_valid[0]),
    .reg_valid  (reg_valid[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[30+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g0_w3 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[0]),
    .adc_sample (adc_sample_q[72+:24]),
    .tx_symbol  (tx_symbol_q[0+:32]),
    .xchg_e_o   (xchg_east[3]),
    .xchg_w_o   (xchg_west[3]),
    .xchg_i     ({xchg_east[2], xchg_east[1], xchg_east[0]}),
    .eq_data    (eq_data[120+:40]),
    .eq_valid   (eq_valid[3]),
    .err_sign   (err_sign[24+:8]),
    .err_valid  (err_valid[0]),
    .reg_valid  (reg_valid[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[45+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12+:4]),
    .scan_out   ()
  );

  // GROUP 1 TILES
  xtc_tile u_tile_g1_w0 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[1]),
    .adc_sample (adc_sample_q[96+:24]),
    .tx_symbol  (tx_symbol_q[32+:32]),
    .xchg_e_o   (xchg_east[4]),
    .xchg_w_o   (xchg_west[4]),
    .xchg_i     ({xchg_west[7], xchg_west[6], xchg_west[5]}),
    .eq_data    (eq_data[160+:40]),
    .eq_valid   (eq_valid[4]),
    .err_sign   (err_sign[32+:8]),
    .err_valid  (err_valid[1]),
    .reg_valid  (reg_valid[4]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[60+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g1_w1 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[1]),
    .adc_sample (adc_sample_q[120+:24]),
    .tx_symbol  (tx_symbol_q[32+:32]),
    .xchg_e_o   (xchg_east[5]),
    .xchg_w_o   (xchg_west[5]),
    .xchg_i     ({xchg_east[4], xchg_west[7], xchg_west[6]}),
    .eq_data    (eq_data[200+:40]),
    .eq_valid   (eq_valid[5]),
    .err_sign   (err_sign[40+:8]),
    .err_valid  (err_valid[1]),
    .reg_valid  (reg_valid[5]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[75+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g1_w2 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[1]),
    .adc_sample (adc_sample_q[144+:24]),
    .tx_symbol  (tx_symbol_q[32+:32]),
    .xchg_e_o   (xchg_east[6]),
    .xchg_w_o   (xchg_west[6]),
    .xchg_i     ({xchg_east[5], xchg_east[4], xchg_west[7]}),
    .eq_data    (eq_data[240+:40]),
    .eq_valid   (eq_valid[6]),
    .err_sign   (err_sign[48+:8]),
    .err_valid  (err_valid[1]),
    .reg_valid  (reg_valid[6]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[90+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g1_w3 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[1]),
    .adc_sample (adc_sample_q[168+:24]),
    .tx_symbol  (tx_symbol_q[32+:32]),
    .xchg_e_o   (xchg_east[7]),
    .xchg_w_o   (xchg_west[7]),
    .xchg_i     ({xchg_east[6], xchg_east[5], xchg_east[4]}),
    .eq_data    (eq_data[280+:40]),
    .eq_valid   (eq_valid[7]),
    .err_sign   (err_sign[56+:8]),
    .err_valid  (err_valid[1]),
    .reg_valid  (reg_valid[7]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[105+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[28+:4]),
    .scan_out   ()
  );

  // GROUP 2 TILES
  xtc_tile u_tile_g2_w0 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[2]),
    .adc_sample (adc_sample_q[192+:24]),
    .tx_symbol  (tx_symbol_q[64+:32]),
    .xchg_e_o   (xchg_east[8]),
    .xchg_w_o   (xchg_west[8]),
    .xchg_i     ({xchg_west[11], xchg_west[10], xchg_west[9]}),
    .eq_data    (eq_data[320+:40]),
    .eq_valid   (eq_valid[8]),
    .err_sign   (err_sign[64+:8]),
    .err_valid  (err_valid[2]),
    .reg_valid  (reg_valid[8]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[120+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[32+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g2_w1 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[2]),
    .adc_sample (adc_sample_q[216+:24]),
    .tx_symbol  (tx_symbol_q[64+:32]),
    .xchg_e_o   (xchg_east[9]),
    .xchg_w_o   (xchg_west[9]),
    .xchg_i     ({xchg_east[8], xchg_west[11], xchg_west[10]}),
    .eq_data    (eq_data[360+:40]),
    .eq_valid   (eq_valid[9]),
    .err_sign   (err_sign[72+:8]),
    .err_valid  (err_valid[2]),
    .reg_valid  (reg_valid[9]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[135+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[36+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g2_w2 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[2]),
    .adc_sample (adc_sample_q[240+:24]),
    .tx_symbol  (tx_symbol_q[64+:32]),
    .xchg_e_o   (xchg_east[10]),
    .xchg_w_o   (xchg_west[10]),
    .xchg_i     ({xchg_east[9], xchg_east[8], xchg_west[11]}),
    .eq_data    (eq_data[400+:40]),
    .eq_valid   (eq_valid[10]),
    .err_sign   (err_sign[80+:8]),
    .err_valid  (err_valid[2]),
    .reg_valid  (reg_valid[10]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[150+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[40+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g2_w3 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[2]),
    .adc_sample (adc_sample_q[264+:24]),
    .tx_symbol  (tx_symbol_q[64+:32]),
    .xchg_e_o   (xchg_east[11]),
    .xchg_w_o   (xchg_west[11]),
    .xchg_i     ({xchg_east[10], xchg_east[9], xchg_east[8]}),
    .eq_data    (eq_data[440+:40]),
    .eq_valid   (eq_valid[11]),
    .err_sign   (err_sign[88+:8]),
    .err_valid  (err_valid[2]),
    .reg_valid  (reg_valid[11]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[165+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[44+:4]),
    .scan_out   ()
  );

  // GROUP 3 TILES
  xtc_tile u_tile_g3_w0 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[3]),
    .adc_sample (adc_sample_q[288+:24]),
    .tx_symbol  (tx_symbol_q[96+:32]),
    .xchg_e_o   (xchg_east[12]),
    .xchg_w_o   (xchg_west[12]),
    .xchg_i     ({xchg_west[15], xchg_west[14], xchg_west[13]}),
    .eq_data    (eq_data[480+:40]),
    .eq_valid   (eq_valid[12]),
    .err_sign   (err_sign[96+:8]),
    .err_valid  (err_valid[3]),
    .reg_valid  (reg_valid[12]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[180+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[48+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g3_w1 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[3]),
    .adc_sample (adc_sample_q[312+:24]),
    .tx_symbol  (tx_symbol_q[96+:32]),
    .xchg_e_o   (xchg_east[13]),
    .xchg_w_o   (xchg_west[13]),
    .xchg_i     ({xchg_east[12], xchg_west[15], xchg_west[14]}),
    .eq_data    (eq_data[520+:40]),
    .eq_valid   (eq_valid[13]),
    .err_sign   (err_sign[104+:8]),
    .err_valid  (err_valid[3]),
    .reg_valid  (reg_valid[13]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[195+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[52+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g3_w2 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[3]),
    .adc_sample (adc_sample_q[336+:24]),
    .tx_symbol  (tx_symbol_q[96+:32]),
    .xchg_e_o   (xchg_east[14]),
    .xchg_w_o   (xchg_west[14]),
    .xchg_i     ({xchg_east[13], xchg_east[12], xchg_west[15]}),
    .eq_data    (eq_data[560+:40]),
    .eq_valid   (eq_valid[14]),
    .err_sign   (err_sign[112+:8]),
    .err_valid  (err_valid[3]),
    .reg_valid  (reg_valid[14]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[210+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[56+:4]),
    .scan_out   ()
  );

  xtc_tile u_tile_g3_w3 (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rst_n),
    .grp_en     (group_ctrl[3]),
    .adc_sample (adc_sample_q[360+:24]),
    .tx_symbol  (tx_symbol_q[96+:32]),
    .xchg_e_o   (xchg_east[15]),
    .xchg_w_o   (xchg_west[15]),
    .xchg_i     ({xchg_east[14], xchg_east[13], xchg_east[12]}),
    .eq_data    (eq_data[600+:40]),
    .eq_valid   (eq_valid[15]),
    .err_sign   (err_sign[120+:8]),
    .err_valid  (err_valid[3]),
    .reg_valid  (reg_valid[15]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (),
    .reg_rdata  (tile_rdata[225+:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[60+:4]),
    .scan_out   ()
  );
  // GROUP LOGIC
  xtc_group u_group_g0 (
    .clk         (rx_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grp_en      (grp_en[0]),
    .target      (target[10:0]),
    .eq_data     (eq_data[159:0]),
    .eq_valid    (eq_valid[3:0]),
    .decision    (decision[11:0]),
    .group_valid (group_valid[0]),
    .err_sign    (err_sign[31:0]),
    .err_valid   (err_valid[0])
  );

  xtc_group u_group_g1 (
    .clk         (rx_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grp_en      (grp_en[1]),
    .target      (target[21:11]),
    .eq_data     (eq_data[319:160]),
    .eq_valid    (eq_valid[7:4]),
    .decision    (decision[23:12]),
    .group_valid (group_valid[1]),
    .err_sign    (err_sign[63:32]),
    .err_valid   (err_valid[1])
  );

  xtc_group u_group_g2 (
    .clk         (rx_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grp_en      (grp_en[2]),
    .target      (target[32:22]),
    .eq_data     (eq_data[479:320]),
    .eq_valid    (eq_valid[11:8]),
    .decision    (decision[35:24]),
    .group_valid (group_valid[2]),
    .err_sign    (err_sign[95:64]),
    .err_valid   (err_valid[2])
  );

  xtc_group u_group_g3 (
    .clk         (rx_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grp_en      (grp_en[3]),
    .target      (target[43:33]),
    .eq_data     (eq_data[639:480]),
    .eq_valid    (eq_valid[15:12]),
    .decision    (decision[47:36]),
    .group_valid (group_valid[3]),
    .err_sign    (err_sign[127:96]),
    .err_valid   (err_valid[3])
  );

  // DECISION BAND
  xtc_decision_band u_decision_band (
    .clk         (rx_clk),
    .rst_n       (rst_n),
    .decision    (decision),
    .group_valid (group_valid),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid)
  );

  // CONFIGURATION
  xtc_cfg_decoder u_cfg_decoder (
    .clk           (rx_clk),
    .rst_n_early   (rst_n_early),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .top_rdata     (top_rdata),
    .read_data     (read_data),
    .group_ctrl    (group_ctrl),
    .grp_en        (grp_en),
    .target        (target)
  );

  xtc_reg_bus u_reg_bus (
    .clk        (rx_clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_target (req_target),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .tile_rdata (tile_rdata),
    .top_rdata  (top_rdata),
    .read_data  (read_data)
  );

  // PASS-THROUGH
  xtc_passthrough u_passthrough (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .data_in  (pt_in_data),
    .data_out (pt_out_data)
  );

  // SCAN
  // Tied low here and rewired when the chains are stitched: each tile's scan outputs go to their own ports, and
  // the top's own flops form chains 64 to 66.
  assign scan_out = '0;

endmodule
