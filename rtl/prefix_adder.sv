// Sklansky parallel-prefix adder, sum = a + b + carry_in modulo 2^WIDTH
module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  // The carry out of the top bit and the last level's propagate terms are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] carry;

  // bit generate and propagate
  assign propagate = a ^ b;
  assign generate_bit = a & b;

  // carry_in enters as the generate of bit 0
  assign group_generate[0][0] = generate_bit[0] | (propagate[0] & carry_in);
  assign group_propagate[0][0] = propagate[0];
  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign group_generate[0][i] = generate_bit[i];
    assign group_propagate[0][i] = propagate[i];
  end

  // prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if ((i / SPAN) % 2 == 1) begin : g_combine
        localparam int LOWER = (i / SPAN) * SPAN - 1;
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][LOWER]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][LOWER];
      end else begin : g_pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // sum
  assign carry[0] = carry_in;
  if (WIDTH > 1) begin : g_carry
    assign carry[WIDTH-1:1] = group_generate[LEVELS][WIDTH-2:0];
  end
  assign sum = propagate ^ carry;

endmodule
