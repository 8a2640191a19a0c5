// Carry-save reduction of ROWS addends to a sum row and a carry row, modulo 2^WIDTH
module csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // rows left after each level of 3:2 compressors
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int first_node(int level);
    int index;
    index = 0;
    for (int l = 0; l < level; l++) begin
      index = index + rows_at(l);
    end
    return index;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = first_node(LEVELS + 1);
  localparam int LAST = first_node(LEVELS);

  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE_IN = first_node(level);
    localparam int BASE_OUT = first_node(level + 1);

    // full adders, three rows to two
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      // The top carry leaves the word and is dropped.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] majority;
      /* verilator lint_on UNUSEDSIGNAL */

      assign x = node[BASE_IN + 3 * g];
      assign y = node[BASE_IN + 3 * g + 1];
      assign z = node[BASE_IN + 3 * g + 2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign node[BASE_OUT + 2 * g] = x ^ y ^ z;
      assign node[BASE_OUT + 2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    // rows left over pass to the next level
    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign node[BASE_OUT + 2 * GROUPS + r] = node[BASE_IN + 3 * GROUPS + r];
    end
  end

  assign sum_row = node[LAST];
  if (rows_at(LEVELS) == 2) begin : g_two
    assign carry_row = node[LAST + 1];
  end else begin : g_one
    assign carry_row = '0;
  end

endmodule
