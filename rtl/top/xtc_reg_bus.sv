// Pipelined register bus to the sixteen tiles and their merged read return.
module xtc_reg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [4:0]   req_target,
  input  logic [4:0]   req_addr,
  input  logic [14:0]  req_wdata,
  output logic [15:0]  reg_valid,    // one per tile, w = 4g + i
  output logic         reg_write,
  output logic [4:0]   reg_addr,
  output logic [14:0]  reg_wdata,
  input  logic [239:0] tile_rdata,   // tile w at [15w +: 15]
  input  logic [14:0]  top_rdata,
  output logic [14:0]  read_data
);

  localparam logic [4:0] AllTiles = 5'd31;

  logic [15:0] tile_select;
  logic [14:0] merged_rdata;

  // REQUEST
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      tile_select[w] = req_valid & ((req_target == 5'(w)) | (req_write & (req_target == AllTiles)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= '0;
    end else begin
      reg_valid <= tile_select;
    end
  end

  always_ff @(posedge clk) begin
    reg_write <= req_write;
    reg_addr <= req_addr;
    reg_wdata <= req_wdata;
  end

  // READ RETURN
  // Idle tiles and the idle top sample drive zero, so an OR merges them.
  always_comb begin
    merged_rdata = top_rdata;
    for (int w = 0; w < 16; w++) begin
      merged_rdata = merged_rdata | tile_rdata[15*w +: 15];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= merged_rdata;
  end

endmodule
