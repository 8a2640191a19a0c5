// Sum lane: delayed read, phase rotation and 16-element accumulation for one delay-line bank.
//
// Each issued step reads element j of sample m - coarse from the bank, rotates it by
// e^(-j theta) from the phasor table and adds it to the beam's accumulator. A step
// with m < coarse would reach back before the ping, so it reads nothing and adds
// zero. The sum is valid for one cycle, six cycles after the beam's last step.
module sum_lane #(
  // The three lanes are identical, and LANE only tells them apart in the hierarchy.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        issue_valid,
  input  logic [11:0] issue_m,
  input  logic [5:0]  issue_beam,
  input  logic [3:0]  issue_j,
  input  logic        issue_last,
  input  logic [3:0]  coarse,
  input  logic [9:0]  phase,
  output logic [7:0]  dline_addr,
  output logic        dline_cs,
  input  logic [31:0] dline_rdata,
  output logic        sum_valid,
  output logic [11:0] sum_m,
  output logic [5:0]  sum_beam,
  output logic [32:0] sum_i,
  output logic [32:0] sum_q,
  output logic        busy
);

  logic before_ping;
  logic [3:0] slot;
  logic [7:0] dline_addr_q;
  logic dline_cs_q;
  logic read_pending_q;
  logic [9:0] phase_q;
  logic [11:0] cosine;
  logic [11:0] sine;
  logic [15:0] sample_i_q;
  logic [15:0] sample_q_q;
  logic [27:0] product_ic;
  logic [27:0] product_qs;
  logic [27:0] product_qc;
  logic [27:0] product_is;
  logic [4:0] valid_q;
  logic [4:0] first_q;
  logic [4:0] last_q;
  logic [32:0] base_i;
  logic [32:0] base_q;
  logic [2:0][32:0] terms_i;
  logic [2:0][32:0] terms_q;
  logic [32:0] sum_row_i;
  logic [32:0] carry_row_i;
  logic [32:0] sum_row_q;
  logic [32:0] carry_row_q;
  logic [32:0] next_i;
  logic [32:0] next_q;
  logic [32:0] accumulator_i_q;
  logic [32:0] accumulator_q_q;
  logic sum_valid_q;
  logic [11:0] sum_m_q;
  logic [5:0] sum_beam_q;

  // stage 1: read address, zero before the ping
  assign before_ping = issue_m[11:4] == 8'd0 && issue_m[3:0] < coarse;
  assign slot = issue_m[3:0] - coarse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dline_cs_q <= 1'b0;
      read_pending_q <= 1'b0;
      valid_q <= '0;
      sum_valid_q <= 1'b0;
    end else if (clear) begin
      dline_cs_q <= 1'b0;
      read_pending_q <= 1'b0;
      valid_q <= '0;
      sum_valid_q <= 1'b0;
    end else begin
      dline_cs_q <= issue_valid && !before_ping;
      read_pending_q <= dline_cs_q;
      valid_q <= {valid_q[3:0], issue_valid};
      sum_valid_q <= valid_q[4] && last_q[4];
    end
  end

  always_ff @(posedge clk) begin
    dline_addr_q <= {slot, issue_j};
    phase_q <= phase;
    first_q <= {first_q[3:0], issue_j == 4'd0};
    last_q <= {last_q[3:0], issue_last};
  end

  assign dline_addr = dline_addr_q;
  assign dline_cs = dline_cs_q;

  // stages 2 and 3: phasor
  phasor_rom u_phasor (
    .clk    (clk),
    .phase  (phase_q),
    .cosine (cosine),
    .sine   (sine)
  );

  // stage 3: read data, captured at the port
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      sample_i_q <= dline_rdata[31:16];
      sample_q_q <= dline_rdata[15:0];
    end else begin
      sample_i_q <= 16'd0;
      sample_q_q <= 16'd0;
    end
  end

  // stages 4 and 5: rotation products
  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (12),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1)
  ) u_product_ic (
    .clk     (clk),
    .a       (sample_i_q),
    .b       (cosine),
    .product (product_ic)
  );

  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (12),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1)
  ) u_product_qs (
    .clk     (clk),
    .a       (sample_q_q),
    .b       (sine),
    .product (product_qs)
  );

  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (12),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1)
  ) u_product_qc (
    .clk     (clk),
    .a       (sample_q_q),
    .b       (cosine),
    .product (product_qc)
  );

  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (12),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1)
  ) u_product_is (
    .clk     (clk),
    .a       (sample_i_q),
    .b       (sine),
    .product (product_is)
  );

  // stage 6: accumulate, I + xI c + xQ s and Q + xQ c - xI s
  assign base_i = first_q[4] ? 33'd0 : accumulator_i_q;
  assign base_q = first_q[4] ? 33'd0 : accumulator_q_q;
  assign terms_i[0] = base_i;
  assign terms_i[1] = {{5{product_ic[27]}}, product_ic};
  assign terms_i[2] = {{5{product_qs[27]}}, product_qs};
  assign terms_q[0] = base_q;
  assign terms_q[1] = {{5{product_qc[27]}}, product_qc};
  assign terms_q[2] = ~{{5{product_is[27]}}, product_is};

  csa_tree #(
    .ROWS  (3),
    .WIDTH (33)
  ) u_tree_i (
    .rows      (terms_i),
    .sum_row   (sum_row_i),
    .carry_row (carry_row_i)
  );

  csa_tree #(
    .ROWS  (3),
    .WIDTH (33)
  ) u_tree_q (
    .rows      (terms_q),
    .sum_row   (sum_row_q),
    .carry_row (carry_row_q)
  );

  prefix_adder #(
    .WIDTH (33)
  ) u_adder_i (
    .a        (sum_row_i),
    .b        (carry_row_i),
    .carry_in (1'b0),
    .sum      (next_i)
  );

  // The carry in completes the negation of xI s.
  prefix_adder #(
    .WIDTH (33)
  ) u_adder_q (
    .a        (sum_row_q),
    .b        (carry_row_q),
    .carry_in (1'b1),
    .sum      (next_q)
  );

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      accumulator_i_q <= next_i;
      accumulator_q_q <= next_q;
    end
  end

  // Beams are 16 steps apart, so the tags of the last step are held until the sum leaves.
  always_ff @(posedge clk) begin
    if (issue_valid && issue_last) begin
      sum_m_q <= issue_m;
      sum_beam_q <= issue_beam;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum_m = sum_m_q;
  assign sum_beam = sum_beam_q;
  assign sum_i = accumulator_i_q;
  assign sum_q = accumulator_q_q;
  assign busy = valid_q != 5'd0 || sum_valid_q;

endmodule
