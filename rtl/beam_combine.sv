// Beam combine: adds the three lane sums, rounds, shifts by 11 + BEAM_SHIFT and saturates to
// 16-bit I and Q, then writes the beam to the history bank of its parity.
module beam_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        sum_valid,
  input  logic [11:0] sum_m,
  input  logic [5:0]  sum_beam,
  input  logic [32:0] sum_i0,
  input  logic [32:0] sum_q0,
  input  logic [32:0] sum_i1,
  input  logic [32:0] sum_q1,
  input  logic [32:0] sum_i2,
  input  logic [32:0] sum_q2,
  input  logic [3:0]  beam_shift,
  output logic        hist_we0,
  output logic        hist_we1,
  output logic [8:0]  hist_addr,
  output logic [31:0] hist_wdata,
  output logic        beam_valid,
  output logic [11:0] beam_m,
  output logic [5:0]  beam_b,
  output logic        busy
);

  // sat16(total >>> (11 + shift)), given total >>> 11
  function automatic logic [15:0] scale(input logic [23:0] total, input logic [3:0] shift);
    logic [23:0] shifted;
    shifted = signed'(total) >>> shift;
    if (shifted[23:15] == 9'h000 || shifted[23:15] == 9'h1FF) begin
      return shifted[15:0];
    end
    return shifted[23] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [34:0] round_bit;
  logic [3:0][34:0] terms_i;
  logic [3:0][34:0] terms_q;
  logic [34:0] sum_row_i;
  logic [34:0] carry_row_i;
  logic [34:0] sum_row_q;
  logic [34:0] carry_row_q;
  // Bits 10 to 0 of the totals always shift out, since s is at least 11.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] total_i;
  logic [34:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] total_i_q;
  logic [23:0] total_q_q;
  logic valid_q;
  logic [11:0] beam_m_q;
  logic [5:0] beam_b_q;
  logic [15:0] beam_i;
  logic [15:0] beam_q;
  logic hist_we0_q;
  logic hist_we1_q;
  logic [8:0] hist_addr_q;
  logic [31:0] hist_wdata_q;
  logic beam_valid_q;

  // stage 1: lane sum plus 2^(s-1), s = 11 + beam_shift
  assign round_bit = 35'd1 << (5'd10 + {1'b0, beam_shift});
  assign terms_i[0] = {{2{sum_i0[32]}}, sum_i0};
  assign terms_i[1] = {{2{sum_i1[32]}}, sum_i1};
  assign terms_i[2] = {{2{sum_i2[32]}}, sum_i2};
  assign terms_i[3] = round_bit;
  assign terms_q[0] = {{2{sum_q0[32]}}, sum_q0};
  assign terms_q[1] = {{2{sum_q1[32]}}, sum_q1};
  assign terms_q[2] = {{2{sum_q2[32]}}, sum_q2};
  assign terms_q[3] = round_bit;

  csa_tree #(
    .ROWS  (4),
    .WIDTH (35)
  ) u_tree_i (
    .rows      (terms_i),
    .sum_row   (sum_row_i),
    .carry_row (carry_row_i)
  );

  csa_tree #(
    .ROWS  (4),
    .WIDTH (35)
  ) u_tree_q (
    .rows      (terms_q),
    .sum_row   (sum_row_q),
    .carry_row (carry_row_q)
  );

  prefix_adder #(
    .WIDTH (35)
  ) u_adder_i (
    .a        (sum_row_i),
    .b        (carry_row_i),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  prefix_adder #(
    .WIDTH (35)
  ) u_adder_q (
    .a        (sum_row_q),
    .b        (carry_row_q),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  always_ff @(posedge clk) begin
    total_i_q <= total_i[34:11];
    total_q_q <= total_q[34:11];
  end

  // Beams arrive 16 cycles apart, so the tags are held from sum_valid to beam_valid.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      beam_m_q <= sum_m;
      beam_b_q <= sum_beam;
    end
  end

  // stage 2: shift, saturate and write
  assign beam_i = scale(total_i_q, beam_shift);
  assign beam_q = scale(total_q_q, beam_shift);

  always_ff @(posedge clk) begin
    hist_addr_q <= {beam_b_q[5:1], beam_m_q[3:0]};
    hist_wdata_q <= {beam_i, beam_q};
  end

  // write enables, then beam valid once the macro has taken the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      hist_we0_q <= 1'b0;
      hist_we1_q <= 1'b0;
      beam_valid_q <= 1'b0;
    end else if (clear) begin
      valid_q <= 1'b0;
      hist_we0_q <= 1'b0;
      hist_we1_q <= 1'b0;
      beam_valid_q <= 1'b0;
    end else begin
      valid_q <= sum_valid;
      hist_we0_q <= valid_q && !beam_b_q[0];
      hist_we1_q <= valid_q && beam_b_q[0];
      beam_valid_q <= hist_we0_q || hist_we1_q;
    end
  end

  assign hist_we0 = hist_we0_q;
  assign hist_we1 = hist_we1_q;
  assign hist_addr = hist_addr_q;
  assign hist_wdata = hist_wdata_q;
  assign beam_valid = beam_valid_q;
  assign beam_m = beam_m_q;
  assign beam_b = beam_b_q;
  assign busy = valid_q || hist_we0_q || hist_we1_q || beam_valid_q;

endmodule
