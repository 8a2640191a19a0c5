// Delay generator: coarse delay and phase for three elements per cycle.
//
// A range sample takes 1,024 steps (beams 0 to 63, j = 0 to 15), and each step covers
// elements j, 16 + j and 32 + j. While one beam runs, we fetch the next beam's steering
// and focus and its zone's inverse range from the geometry table and form P. The last
// beam fetches for sample m + 1, so a start in the cycle after done issues at once,
// and a start for any other zone waits six cycles for its own fetch.
module delay_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [11:0] m,
  input  logic [15:0] d0,
  input  logic [15:0] kappa,
  output logic [7:0]  geo_addr,
  output logic        geo_cs,
  // Only bits 15 to 0 of a geometry word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] geo_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        issue_valid,
  output logic [11:0] issue_m,
  output logic [5:0]  issue_beam,
  output logic [3:0]  issue_j,
  output logic        issue_last,
  output logic [3:0]  coarse0,
  output logic [3:0]  coarse1,
  output logic [3:0]  coarse2,
  output logic [9:0]  phase0,
  output logic [9:0]  phase1,
  output logic [9:0]  phase2,
  output logic        clip,
  output logic        busy,
  output logic        done
);

  localparam int LANES = 3;
  localparam logic [2:0] PROLOGUE = 3'd5;

  // element position v = 2e - 47 and its square for lane l, step j
  function automatic logic [6:0] position_of(input int lane, input logic [3:0] j);
    logic [6:0] value;
    value = '0;
    for (int k = 0; k < 16; k++) begin
      if (j == 4'(k)) begin
        value = 7'(32 * lane + 2 * k - 47);
      end
    end
    return value;
  endfunction

  function automatic logic [11:0] square_of(input int lane, input logic [3:0] j);
    logic [11:0] value;
    value = '0;
    for (int k = 0; k < 16; k++) begin
      if (j == 4'(k)) begin
        value = 12'((32 * lane + 2 * k - 47) * (32 * lane + 2 * k - 47));
      end
    end
    return value;
  endfunction

  // step counter
  logic running_q;
  logic [5:0] beam_q;
  logic [3:0] j_q;
  logic [11:0] sample_q;
  logic [2:0] prologue_q;
  logic idle;
  logic start_taken;
  logic prefetch_hit;
  logic launch;
  logic slow_start;
  logic step_valid;
  logic [11:0] step_m;
  logic [6:0] next_zone;
  logic beam_first;
  logic beam_load;
  logic sample_last;

  // geometry fetch
  logic [4:0] fetch_q;
  logic [5:0] fetch_beam_q;
  logic prefetch_valid_q;
  logic [6:0] prefetch_zone_q;
  logic fetch_trigger;
  logic [5:0] fetch_beam;
  logic [6:0] fetch_zone;
  logic [7:0] geo_addr_q;
  logic geo_cs_q;
  logic [15:0] rho_q;
  logic [15:0] focus_q;
  logic [15:0] steer_next_q;
  // The low eight bits of F_b * rho_z are shifted out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] focus_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] steer_q;
  logic [23:0] focus_term_q;

  // step pipeline, stage b to g
  logic valid_b_q;
  logic valid_c_q;
  logic valid_d_q;
  logic valid_e_q;
  logic valid_f_q;
  logic valid_g_q;
  logic [5:0] beam_b_q;
  logic [5:0] beam_c_q;
  logic [5:0] beam_d_q;
  logic [5:0] beam_e_q;
  logic [5:0] beam_f_q;
  logic [5:0] beam_g_q;
  logic [3:0] j_b_q;
  logic [3:0] j_c_q;
  logic [3:0] j_d_q;
  logic [3:0] j_e_q;
  logic [3:0] j_f_q;
  logic [3:0] j_g_q;
  logic [11:0] issue_m_q;
  logic [LANES-1:0] clip_f_q;
  logic clip_q;
  logic done_q;
  logic [LANES-1:0][3:0] coarse_g_q;
  logic [LANES-1:0][9:0] phase_g;

  // start and step
  assign idle = !running_q && prologue_q == 3'd0;
  assign start_taken = start && idle;
  assign prefetch_hit = prefetch_valid_q && fetch_q == 5'd0 && prefetch_zone_q == m[11:5];
  assign launch = start_taken && prefetch_hit;
  assign slow_start = start_taken && !prefetch_hit;
  assign step_valid = running_q || launch;
  assign step_m = running_q ? sample_q : m;
  assign next_zone = step_m[11:5] + {6'd0, step_m[4:0] == 5'd31};
  assign beam_first = step_valid && j_q == 4'd0;
  assign sample_last = beam_q == 6'd63 && j_q == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      beam_q <= 6'd0;
      j_q <= 4'd0;
      prologue_q <= 3'd0;
      done_q <= 1'b0;
    end else if (clear) begin
      running_q <= 1'b0;
      beam_q <= 6'd0;
      j_q <= 4'd0;
      prologue_q <= 3'd0;
      done_q <= 1'b0;
    end else begin
      // done is high while the last step is in the counter, so a start registered on it
      // gives the next sample's first step in the following cycle.
      done_q <= step_valid && beam_q == 6'd63 && j_q == 4'd14;
      if (step_valid) begin
        j_q <= j_q + 4'd1;
        if (j_q == 4'd15) begin
          beam_q <= beam_q + 6'd1;
        end
        running_q <= !sample_last;
      end else if (slow_start) begin
        prologue_q <= PROLOGUE;
      end else if (prologue_q != 3'd0) begin
        prologue_q <= prologue_q - 3'd1;
        running_q <= prologue_q == 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      sample_q <= m;
    end
  end

  // geometry fetch: rho, focus, steering
  assign fetch_trigger = beam_first || slow_start;
  assign fetch_beam = slow_start ? 6'd0 : beam_q + 6'd1;
  assign fetch_zone = slow_start ? m[11:5] : (beam_q == 6'd63 ? next_zone : step_m[11:5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= 5'd0;
      geo_cs_q <= 1'b0;
      prefetch_valid_q <= 1'b0;
    end else if (clear) begin
      fetch_q <= 5'd0;
      geo_cs_q <= 1'b0;
      prefetch_valid_q <= 1'b0;
    end else begin
      fetch_q <= {fetch_q[3:0], fetch_trigger};
      if (fetch_trigger) begin
        geo_cs_q <= 1'b1;
        prefetch_valid_q <= fetch_beam == 6'd0;
      end else if (fetch_q[2]) begin
        geo_cs_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_trigger) begin
      geo_addr_q <= {1'b1, fetch_zone};
      fetch_beam_q <= fetch_beam;
      prefetch_zone_q <= fetch_zone;
    end else if (fetch_q[0]) begin
      geo_addr_q <= {2'b01, fetch_beam_q};
    end else if (fetch_q[1]) begin
      geo_addr_q <= {2'b00, fetch_beam_q};
    end
  end

  // read data, captured at the port
  always_ff @(posedge clk) begin
    if (fetch_q[1]) begin
      rho_q <= geo_rdata[15:0];
    end
    if (fetch_q[2]) begin
      focus_q <= geo_rdata[15:0];
    end
    if (fetch_q[3]) begin
      steer_next_q <= geo_rdata[15:0];
    end
  end

  assign geo_addr = geo_addr_q;
  assign geo_cs = geo_cs_q;

  // focus term of the next beam, settled one cycle after fetch_q[4]
  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b1)
  ) u_focus_product (
    .clk     (clk),
    .a       (rho_q),
    .b       (focus_q),
    .product (focus_product)
  );

  // Loading also while idle keeps the start path free of the 40 load enables.
  assign beam_load = !running_q || j_q == 4'd0;

  always_ff @(posedge clk) begin
    if (beam_load) begin
      steer_q <= steer_next_q;
      focus_term_q <= focus_product[31:8];
    end
  end

  // step valid, stages b to g
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b_q <= 1'b0;
      valid_c_q <= 1'b0;
      valid_d_q <= 1'b0;
      valid_e_q <= 1'b0;
      valid_f_q <= 1'b0;
      valid_g_q <= 1'b0;
      clip_q <= 1'b0;
    end else if (clear) begin
      valid_b_q <= 1'b0;
      valid_c_q <= 1'b0;
      valid_d_q <= 1'b0;
      valid_e_q <= 1'b0;
      valid_f_q <= 1'b0;
      valid_g_q <= 1'b0;
      clip_q <= 1'b0;
    end else begin
      valid_b_q <= step_valid;
      valid_c_q <= valid_b_q;
      valid_d_q <= valid_c_q;
      valid_e_q <= valid_d_q;
      valid_f_q <= valid_e_q;
      valid_g_q <= valid_f_q;
      clip_q <= valid_f_q && clip_f_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    beam_b_q <= beam_q;
    beam_c_q <= beam_b_q;
    beam_d_q <= beam_c_q;
    beam_e_q <= beam_d_q;
    beam_f_q <= beam_e_q;
    beam_g_q <= beam_f_q;
    j_b_q <= j_q;
    j_c_q <= j_b_q;
    j_d_q <= j_c_q;
    j_e_q <= j_d_q;
    j_f_q <= j_e_q;
    j_g_q <= j_f_q;
  end

  // sample_q holds until the next start, a full sample later, so step 0 can pick it up here.
  always_ff @(posedge clk) begin
    if (valid_f_q && beam_f_q == 6'd0 && j_f_q == 4'd0) begin
      issue_m_q <= sample_q;
    end
  end

  // per-lane delay and phase
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [6:0] position_b_q;
    logic [11:0] square_b_q;
    logic [22:0] steer_product;
    // The low seven bits fall below the tau fraction and are shifted out.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] focus_product_v2;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0][29:0] tau_terms;
    logic [29:0] tau_sum_row;
    logic [29:0] tau_carry_row;
    logic [29:0] tau;
    logic [29:0] tau_q;
    logic coarse_negative;
    logic coarse_over;
    logic [3:0] coarse_f_q;
    // Only product bits 27 to 18 form the phase.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] phase_product;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      position_b_q <= position_of(l, j_q);
      square_b_q <= square_of(l, j_q);
    end

    // stages c and d: S_b * v and P * v^2
    csa_multiplier #(
      .A_WIDTH  (16),
      .B_WIDTH  (7),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b1)
    ) u_steer_product (
      .clk     (clk),
      .a       (steer_q),
      .b       (position_b_q),
      .product (steer_product)
    );

    csa_multiplier #(
      .A_WIDTH  (24),
      .B_WIDTH  (12),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_focus_product (
      .clk     (clk),
      .a       (focus_term_q),
      .b       (square_b_q),
      .product (focus_product_v2)
    );

    // stage e: tau = 4 S_b v + (P v^2 >>> 7) + 256 D0
    assign tau_terms[0] = {{5{steer_product[22]}}, steer_product, 2'b00};
    assign tau_terms[1] = {focus_product_v2[35], focus_product_v2[35:7]};
    assign tau_terms[2] = {{6{d0[15]}}, d0, 8'd0};

    csa_tree #(
      .ROWS  (3),
      .WIDTH (30)
    ) u_tau_tree (
      .rows      (tau_terms),
      .sum_row   (tau_sum_row),
      .carry_row (tau_carry_row)
    );

    prefix_adder #(
      .WIDTH (30)
    ) u_tau_adder (
      .a        (tau_sum_row),
      .b        (tau_carry_row),
      .carry_in (1'b0),
      .sum      (tau)
    );

    always_ff @(posedge clk) begin
      tau_q <= tau;
    end

    // stages f and g: phase = (tau * KAPPA) >>> 18, low 28 bits of the product only
    csa_multiplier #(
      .A_WIDTH  (28),
      .B_WIDTH  (16),
      .A_SIGNED (1'b0),
      .B_SIGNED (1'b0)
    ) u_phase_product (
      .clk     (clk),
      .a       (tau_q[27:0]),
      .b       (kappa),
      .product (phase_product)
    );

    assign phase_g[l] = phase_product[27:18];

    // coarse delay saturated to 0..11
    assign coarse_negative = tau_q[29];
    assign coarse_over = !tau_q[29] && (tau_q[28:20] != 9'd0 || tau_q[19:16] > 4'd11);

    always_ff @(posedge clk) begin
      if (coarse_negative) begin
        coarse_f_q <= 4'd0;
      end else if (coarse_over) begin
        coarse_f_q <= 4'd11;
      end else begin
        coarse_f_q <= tau_q[19:16];
      end
      clip_f_q[l] <= coarse_negative || coarse_over;
      coarse_g_q[l] <= coarse_f_q;
    end
  end

  // issue bus
  assign issue_valid = valid_g_q;
  assign issue_m = issue_m_q;
  assign issue_beam = beam_g_q;
  assign issue_j = j_g_q;
  assign issue_last = j_g_q == 4'd15;
  assign coarse0 = coarse_g_q[0];
  assign coarse1 = coarse_g_q[1];
  assign coarse2 = coarse_g_q[2];
  assign phase0 = phase_g[0];
  assign phase1 = phase_g[1];
  assign phase2 = phase_g[2];
  assign clip = clip_q;
  assign done = done_q;
  assign busy = !idle || fetch_q != 5'd0 || valid_b_q || valid_c_q || valid_d_q || valid_e_q || valid_f_q || valid_g_q;

endmodule
