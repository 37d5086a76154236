// Carry-save adder tree that reduces a set of addends to a sum and a carry vector.
module xtc_tile_csa #(
  parameter int TERMS = 17,
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] addend [TERMS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < TERMS; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] row [LEVELS + 1][TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_input
    assign row[0][k] = addend[k];
  end

  // COMPRESSOR ROWS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int GROUPS = ROWS / 3;
    localparam int REST = ROWS - 3 * GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = row[level][3 * group];
      assign b = row[level][3 * group + 1];
      assign c = row[level][3 * group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign row[level + 1][REST + 2 * group] = a ^ b ^ c;
      assign row[level + 1][REST + 2 * group + 1] = {majority, 1'b0};
    end

    // Left-over rows go first, so that the last level mixes them with fresh sums
    for (genvar k = 3 * GROUPS; k < ROWS; k++) begin : g_pass
      assign row[level + 1][k - 3 * GROUPS] = row[level][k];
    end
  end

  assign sum = row[LEVELS][0];
  assign carry = row[LEVELS][1];

endmodule
