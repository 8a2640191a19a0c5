// Matched-filter lane for one Doppler hypothesis, summing beam samples times the conjugate replica over 16 taps
module mf_lane (
  input  logic        clk,
  input  logic [31:0] history,
  input  logic [15:0] replica,
  input  logic        tap_first,
  output logic [28:0] y_i,
  output logic [28:0] y_q
);

  logic [23:0] product_ii;
  logic [23:0] product_qq;
  logic [23:0] product_qi;
  logic [23:0] product_iq;

  // Partial products
  csa_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (8),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1)
  ) u_multiply_ii (
    .clk    (clk),
    .a      (history[31:16]),
    .b      (replica[15:8]),
    .product(product_ii)
  );

  csa_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (8),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1)
  ) u_multiply_qq (
    .clk    (clk),
    .a      (history[15:0]),
    .b      (replica[7:0]),
    .product(product_qq)
  );

  csa_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (8),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1)
  ) u_multiply_qi (
    .clk    (clk),
    .a      (history[15:0]),
    .b      (replica[15:8]),
    .product(product_qi)
  );

  csa_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (8),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1)
  ) u_multiply_iq (
    .clk    (clk),
    .a      (history[31:16]),
    .b      (replica[7:0]),
    .product(product_iq)
  );

  // First-tap flag, delayed to meet its products
  logic first_delayed;
  logic sum_restart;

  always_ff @(posedge clk) begin
    first_delayed <= tap_first;
    sum_restart <= first_delayed;
  end

  // Accumulator operands
  logic [28:0] base_i;
  logic [28:0] base_q;
  logic [28:0] addend_ii;
  logic [28:0] addend_qq;
  logic [28:0] addend_qi;
  logic [28:0] addend_iq_inverted;

  assign base_i = sum_restart ? 29'd0 : y_i;
  assign base_q = sum_restart ? 29'd0 : y_q;
  assign addend_ii = {{5{product_ii[23]}}, product_ii};
  assign addend_qq = {{5{product_qq[23]}}, product_qq};
  assign addend_qi = {{5{product_qi[23]}}, product_qi};
  assign addend_iq_inverted = ~{{5{product_iq[23]}}, product_iq};

  // In-phase sum base + ii + qq
  logic [28:0] save_i;
  logic [28:0] carry_i;
  logic [28:0] next_i;

  assign save_i = base_i ^ addend_ii ^ addend_qq;
  assign carry_i = {(base_i[27:0] & addend_ii[27:0]) | (base_i[27:0] & addend_qq[27:0]) | (addend_ii[27:0] & addend_qq[27:0]), 1'b0};

  prefix_adder #(
    .WIDTH(29)
  ) u_add_i (
    .a       (save_i),
    .b       (carry_i),
    .carry_in(1'b0),
    .sum     (next_i)
  );

  // Quadrature sum base + qi - iq, negated through the carry in
  logic [28:0] save_q;
  logic [28:0] carry_q;
  logic [28:0] next_q;

  assign save_q = base_q ^ addend_qi ^ addend_iq_inverted;
  assign carry_q = {(base_q[27:0] & addend_qi[27:0]) | (base_q[27:0] & addend_iq_inverted[27:0]) | (addend_qi[27:0] & addend_iq_inverted[27:0]), 1'b0};

  prefix_adder #(
    .WIDTH(29)
  ) u_add_q (
    .a       (save_q),
    .b       (carry_q),
    .carry_in(1'b1),
    .sum     (next_q)
  );

  // Running sums, valid for one cycle after the last tap
  always_ff @(posedge clk) begin
    y_i <= next_i;
    y_q <= next_q;
  end

endmodule
