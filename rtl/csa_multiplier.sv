// Two-stage radix-4 Booth multiplier with a compressor tree and a prefix final adder.
//
// The narrower operand is recoded into digits -2..2, each selecting a row of 0, +-a or
// +-2a, and a negative row is formed as the complement plus a negate bit. We invert each
// row's sign bit and add one constant row to cancel the offset, so no row needs sign
// extension. The tree reduces all rows to two, which are registered and then added.
module csa_multiplier #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1,
  parameter bit B_SIGNED = 1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // operand roles
  localparam bit SWAP = B_WIDTH > A_WIDTH;
  localparam int MCAND_WIDTH = SWAP ? B_WIDTH : A_WIDTH;
  localparam bit MCAND_SIGNED = SWAP ? B_SIGNED : A_SIGNED;
  localparam int MPLIER_WIDTH = SWAP ? A_WIDTH : B_WIDTH;
  localparam bit MPLIER_SIGNED = SWAP ? A_SIGNED : B_SIGNED;

  // row and digit sizes
  localparam int ROW_WIDTH = MCAND_WIDTH + (MCAND_SIGNED ? 1 : 2);
  localparam int MPLIER_EXTENDED = MPLIER_WIDTH + (MPLIER_SIGNED ? 0 : 1);
  localparam int DIGITS = (MPLIER_EXTENDED + 1) / 2;
  localparam bit MERGE = (2 * DIGITS - 2) < (ROW_WIDTH - 1);
  localparam int ROWS = DIGITS + (MERGE ? 1 : 2);

  // Each inverted row sign bit stands for its true value plus 2^(sign position).
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (ROW_WIDTH - 1 + 2 * k < WIDTH) begin
        offset = offset - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
      end
    end
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic [MCAND_WIDTH-1:0] multiplicand;
  logic [MPLIER_WIDTH-1:0] multiplier;
  logic [ROW_WIDTH-1:0] multiplicand_extended;
  logic [2*DIGITS:0] multiplier_extended;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] sum_row_q;
  logic [WIDTH-1:0] carry_row_q;
  logic [WIDTH-1:0] full_sum;

  if (SWAP) begin : g_swap
    assign multiplicand = b;
    assign multiplier = a;
  end else begin : g_keep
    assign multiplicand = a;
    assign multiplier = b;
  end

  // operand extension
  assign multiplicand_extended = {{(ROW_WIDTH - MCAND_WIDTH){MCAND_SIGNED & multiplicand[MCAND_WIDTH-1]}}, multiplicand};
  assign multiplier_extended[0] = 1'b0;
  for (genvar p = 0; p < 2 * DIGITS; p++) begin : g_multiplier_bit
    if (p < MPLIER_WIDTH) begin : g_value
      assign multiplier_extended[p+1] = multiplier[p];
    end else begin : g_extend
      assign multiplier_extended[p+1] = MPLIER_SIGNED & multiplier[MPLIER_WIDTH-1];
    end
  end

  // Booth digits and their rows
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [ROW_WIDTH-1:0] magnitude;
    // Bits of the top rows that land above the product width are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ROW_WIDTH-1:0] selected;
    /* verilator lint_on UNUSEDSIGNAL */

    assign digit_one[k] = multiplier_extended[2*k+1] ^ multiplier_extended[2*k];
    assign digit_two[k] = (multiplier_extended[2*k+2] ^ multiplier_extended[2*k+1]) & ~digit_one[k];
    assign digit_negative[k] = multiplier_extended[2*k+2];
    assign magnitude = ({ROW_WIDTH{digit_one[k]}} & multiplicand_extended) | ({ROW_WIDTH{digit_two[k]}} & {multiplicand_extended[ROW_WIDTH-2:0], 1'b0});
    assign selected = magnitude ^ {ROW_WIDTH{digit_negative[k]}};

    for (genvar p = 0; p < WIDTH; p++) begin : g_bit
      if (p >= 2 * k && p < 2 * k + ROW_WIDTH - 1) begin : g_body
        assign rows[k][p] = selected[p-2*k];
      end else if (p == 2 * k + ROW_WIDTH - 1) begin : g_sign
        assign rows[k][p] = ~selected[ROW_WIDTH-1];
      end else begin : g_zero
        assign rows[k][p] = 1'b0;
      end
    end
  end

  // negate bits, sharing a row with the constant when they do not overlap
  for (genvar p = 0; p < WIDTH; p++) begin : g_negate
    if (p % 2 == 0 && p / 2 < DIGITS) begin : g_digit_bit
      assign rows[DIGITS][p] = digit_negative[p/2];
    end else if (MERGE) begin : g_constant_bit
      assign rows[DIGITS][p] = CORRECTION[p];
    end else begin : g_zero
      assign rows[DIGITS][p] = 1'b0;
    end
  end
  if (!MERGE) begin : g_constant_row
    assign rows[DIGITS+1] = CORRECTION;
  end

  // stage 1: compressor tree
  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  always_ff @(posedge clk) begin
    sum_row_q <= sum_row;
    carry_row_q <= carry_row;
  end

  // stage 2: final adder
  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (sum_row_q),
    .b        (carry_row_q),
    .carry_in (1'b0),
    .sum      (full_sum)
  );

  always_ff @(posedge clk) begin
    product <= full_sum;
  end

endmodule
