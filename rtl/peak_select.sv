// Peak selector, which keeps the strongest Doppler hypothesis of each beam and range cell.
// On y_valid we keep the upper 21 bits of every hypothesis' I and Q sums and square them one per cycle on a single
// shared squarer, I before Q, hypothesis 0 first. Each I and Q pair is summed and compared with the best so far
// (only a strictly greater magnitude wins, so the lowest index keeps a tie), and the winner is shifted, saturated
// to 19 bits and packed into the record.
module peak_select #(
  parameter  int DOPPLER_HYPS = 4,
  localparam int INDEX_BITS = (DOPPLER_HYPS > 4) ? 3 : 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,

  input  logic                          y_valid,
  input  logic [11:0]                   y_m,
  input  logic [5:0]                    y_b,
  input  logic [DOPPLER_HYPS-1:0][28:0] y_i,
  input  logic [DOPPLER_HYPS-1:0][28:0] y_q,
  input  logic [4:0]                    mag_shift,

  output logic                          rec_valid,
  output logic [39:0]                   rec,
  output logic                          busy
);

  // Filter outputs, arithmetic shift right by 8
  logic [DOPPLER_HYPS-1:0][20:0] part_i;
  logic [DOPPLER_HYPS-1:0][20:0] part_q;
  logic [11:0]                   record_range;
  logic [5:0]                    record_beam;

  for (genvar h = 0; h < DOPPLER_HYPS; h++) begin : g_part
    always_ff @(posedge clk) begin
      if (y_valid) begin
        part_i[h] <= y_i[h][28:8];
        part_q[h] <= y_q[h][28:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      record_range <= y_m;
      record_beam <= y_b;
    end
  end

  // Square sequence (0, I), (0, Q), (1, I) and so on
  logic                  step_active;
  logic [INDEX_BITS-1:0] step_index;
  logic                  step_quadrature;
  logic                  step_last;

  assign step_last = step_quadrature && (step_index == INDEX_BITS'(DOPPLER_HYPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_index <= '0;
      step_quadrature <= 1'b0;
    end else if (clear) begin
      step_active <= 1'b0;
      step_index <= '0;
      step_quadrature <= 1'b0;
    end else if (y_valid) begin
      step_active <= 1'b1;
      step_index <= '0;
      step_quadrature <= 1'b0;
    end else if (step_active) begin
      step_active <= !step_last;
      step_quadrature <= !step_quadrature;
      if (step_quadrature) begin
        step_index <= step_index + 1'b1;
      end
    end
  end

  // A new filter output must not arrive before the previous one has been fully read.
  assert property (@(posedge clk) !(y_valid && !clear && step_active));

  // Operand register
  logic                  operand_valid;
  logic [20:0]           operand;
  logic [INDEX_BITS-1:0] operand_index;
  logic                  operand_quadrature;
  logic                  operand_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (clear) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= step_active;
    end
  end

  always_ff @(posedge clk) begin
    if (step_quadrature) begin
      operand <= part_q[step_index];
    end else begin
      operand <= part_i[step_index];
    end
    operand_index <= step_index;
    operand_quadrature <= step_quadrature;
    operand_last <= step_last;
  end

  // Squarer, two register stages
  // With x = a ^ {20{sign}} we have a*a = x*x + sign*(2x + 1). The x*x array holds each diagonal bit x[i] at column
  // 2i and each cross product x[i]&x[j], i < j, once at column i + j + 1, stacked so that no column is deeper than 11.
  localparam int ROOT_BITS = 20;
  localparam int SQUARE_BITS = 41;
  localparam int SQUARE_ROWS = 12;

  logic                                    operand_sign;
  logic [ROOT_BITS-1:0]                    root;
  logic [SQUARE_ROWS-1:0][SQUARE_BITS-1:0] square_terms;
  logic [SQUARE_BITS-1:0]                  tree_sum;
  logic [SQUARE_BITS-1:0]                  tree_carry;
  logic [SQUARE_BITS-1:0]                  tree_sum_q;
  logic [SQUARE_BITS-1:0]                  tree_carry_q;
  logic [SQUARE_BITS-1:0]                  square_total;
  logic [SQUARE_BITS-1:0]                  square;

  assign operand_sign = operand[20];
  assign root = operand[19:0] ^ {ROOT_BITS{operand_sign}};

  for (genvar c = 0; c < SQUARE_BITS; c++) begin : g_column
    localparam bit DIAGONAL = (c % 2 == 0) && (c / 2 < ROOT_BITS);
    localparam int LOWEST = (c > ROOT_BITS) ? c - ROOT_BITS : 0;

    for (genvar e = 0; e < SQUARE_ROWS - 1; e++) begin : g_term
      localparam int PAIR = e - (DIAGONAL ? 1 : 0);
      localparam int LOW = LOWEST + PAIR;
      localparam int HIGH = c - 1 - LOW;

      if (DIAGONAL && e == 0) begin : g_diagonal
        assign square_terms[e][c] = root[c/2];
      end else if (PAIR >= 0 && LOW < HIGH) begin : g_cross
        assign square_terms[e][c] = root[LOW] & root[HIGH];
      end else begin : g_empty
        assign square_terms[e][c] = 1'b0;
      end
    end

    if (c == 0) begin : g_sign_one
      assign square_terms[SQUARE_ROWS-1][c] = operand_sign;
    end else if (c <= ROOT_BITS) begin : g_sign_root
      assign square_terms[SQUARE_ROWS-1][c] = operand_sign & root[c-1];
    end else begin : g_sign_empty
      assign square_terms[SQUARE_ROWS-1][c] = 1'b0;
    end
  end

  csa_tree #(
    .ROWS (SQUARE_ROWS),
    .WIDTH(SQUARE_BITS)
  ) u_square_tree (
    .rows     (square_terms),
    .sum_row  (tree_sum),
    .carry_row(tree_carry)
  );

  always_ff @(posedge clk) begin
    tree_sum_q <= tree_sum;
    tree_carry_q <= tree_carry;
  end

  prefix_adder #(
    .WIDTH(SQUARE_BITS)
  ) u_square_add (
    .a       (tree_sum_q),
    .b       (tree_carry_q),
    .carry_in(1'b0),
    .sum     (square_total)
  );

  always_ff @(posedge clk) begin
    square <= square_total;
  end

  // Step flags alongside the squarer
  logic                  tree_valid;
  logic [INDEX_BITS-1:0] tree_index;
  logic                  tree_quadrature;
  logic                  tree_last;
  logic                  square_valid;
  logic [INDEX_BITS-1:0] square_index;
  logic                  square_quadrature;
  logic                  square_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      square_valid <= 1'b0;
    end else if (clear) begin
      tree_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      tree_valid <= operand_valid;
      square_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_index <= operand_index;
    tree_quadrature <= operand_quadrature;
    tree_last <= operand_last;
    square_index <= tree_index;
    square_quadrature <= tree_quadrature;
    square_last <= tree_last;
  end

  // Magnitude a*a + c*c, below 2^39 because every filter sum lies within +-2^27
  // The I square is added to zero and the Q square to it, so the register holds the magnitude after every Q step.
  logic [40:0]           magnitude_base;
  logic [40:0]           magnitude_sum;
  logic [40:0]           magnitude;
  logic                  magnitude_valid;
  logic [INDEX_BITS-1:0] magnitude_index;
  logic                  magnitude_last;

  assign magnitude_base = square_quadrature ? magnitude : 41'd0;

  prefix_adder #(
    .WIDTH(41)
  ) u_add_magnitude (
    .a       (magnitude_base),
    .b       (square),
    .carry_in(1'b0),
    .sum     (magnitude_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else if (clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= square_valid && square_quadrature;
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= magnitude_sum;
    magnitude_index <= square_index;
    magnitude_last <= square_last;
  end

  // Compare with the best so far
  // Bit 41 of best - magnitude is the borrow, and the only bit we use.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0]           difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  greater;
  logic [40:0]           best_magnitude;
  logic [INDEX_BITS-1:0] best_index;
  logic                  best_done;

  prefix_adder #(
    .WIDTH(42)
  ) u_compare (
    .a       ({1'b0, best_magnitude}),
    .b       ({1'b1, ~magnitude}),
    .carry_in(1'b1),
    .sum     (difference)
  );

  assign greater = difference[41];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_done <= 1'b0;
    end else if (clear) begin
      best_done <= 1'b0;
    end else begin
      best_done <= magnitude_valid && magnitude_last;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid && (magnitude_index == '0 || greater)) begin
      best_magnitude <= magnitude;
      best_index <= magnitude_index;
    end
  end

  // Record
  logic [40:0] shifted;
  logic [18:0] mag19;

  assign shifted = best_magnitude >> mag_shift;
  assign mag19 = (shifted[40:19] != 22'd0) ? 19'h7FFFF : shifted[18:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (clear) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= best_done;
    end
  end

  always_ff @(posedge clk) begin
    rec <= {record_range, record_beam, 3'(best_index), mag19};
  end

  assign busy = step_active || operand_valid || tree_valid || square_valid || magnitude_valid || best_done || rec_valid;

endmodule
