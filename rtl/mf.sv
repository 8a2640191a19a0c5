// Matched-filter controller with one correlator lane per Doppler hypothesis.
// A beam start latches its range and beam index, and over the next 16 cycles we issue taps k = 0..15, reading the
// beam's history word at range m - 15 + k from the macro of the beam's parity and the replica word {pulse, k} from
// every replica macro. Taps before range 0 enter the lanes as zero. The next beam's reads follow right behind the
// last tap while the lanes are still summing, and each lane's sum is presented with y_valid for one cycle.
module mf #(
  parameter  int DOPPLER_HYPS = 4,
  localparam int REPLICA_MACROS = (DOPPLER_HYPS + 1) / 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  input  logic                                 beam_valid,
  input  logic [11:0]                          beam_m,
  input  logic [5:0]                           beam_b,
  input  logic [3:0]                           pulse,

  output logic                                 hist0_cs,
  output logic [8:0]                           hist0_addr,
  input  logic [31:0]                          hist0_rdata,
  output logic                                 hist1_cs,
  output logic [8:0]                           hist1_addr,
  input  logic [31:0]                          hist1_rdata,

  output logic [REPLICA_MACROS-1:0]            rep_cs,
  output logic [REPLICA_MACROS-1:0][7:0]       rep_addr,
  input  logic [REPLICA_MACROS-1:0][31:0]      rep_rdata,

  output logic                                 y_valid,
  output logic [11:0]                          y_m,
  output logic [5:0]                           y_b,
  output logic [DOPPLER_HYPS-1:0][28:0]        y_i,
  output logic [DOPPLER_HYPS-1:0][28:0]        y_q,
  output logic                                 busy
);

  // Tap issue
  logic        issue_active;
  logic [3:0]  issue_tap;
  logic [11:0] beam_range;
  logic [5:0]  beam_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_tap <= 4'd0;
    end else if (clear) begin
      issue_active <= 1'b0;
      issue_tap <= 4'd0;
    end else if (beam_valid) begin
      issue_active <= 1'b1;
      issue_tap <= 4'd0;
    end else if (issue_active) begin
      issue_active <= (issue_tap != 4'd15);
      issue_tap <= issue_tap + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      beam_range <= beam_m;
      beam_index <= beam_b;
    end
  end

  // A new beam may start only in the cycle that issues the last tap of the previous one.
  assert property (@(posedge clk) !(beam_valid && !clear && issue_active && issue_tap != 4'd15));

  // History address {b[5:1], (m - 15 + k) mod 16}, zero when m - 15 + k < 0
  logic [3:0] tap_slot;
  logic [4:0] tap_offset;
  logic       tap_zero;

  assign tap_slot = beam_range[3:0] + 4'd1 + issue_tap;
  assign tap_offset = {1'b0, beam_range[3:0]} + {1'b0, issue_tap};
  assign tap_zero = (beam_range[11:4] == 8'd0) && (tap_offset < 5'd15);

  // History address registers (stage 1)
  logic       stage1_valid;
  logic [3:0] stage1_tap;
  logic       stage1_zero;
  logic       stage1_odd;
  logic       stage1_first;
  logic       stage1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      hist0_cs <= 1'b0;
      hist1_cs <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      hist0_cs <= 1'b0;
      hist1_cs <= 1'b0;
    end else begin
      stage1_valid <= issue_active;
      hist0_cs <= issue_active && !beam_index[0];
      hist1_cs <= issue_active && beam_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_active && !beam_index[0]) begin
      hist0_addr <= {beam_index[5:1], tap_slot};
    end
    if (issue_active && beam_index[0]) begin
      hist1_addr <= {beam_index[5:1], tap_slot};
    end
    stage1_tap <= issue_tap;
    stage1_zero <= tap_zero;
    stage1_odd <= beam_index[0];
    stage1_first <= (issue_tap == 4'd0);
    stage1_last <= (issue_tap == 4'd15);
  end

  // Replica address registers (stage 2), one cycle behind so that replica data meet the history operand
  logic stage2_valid;
  logic stage2_zero;
  logic stage2_odd;
  logic stage2_first;
  logic stage2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      rep_cs <= '0;
    end else if (clear) begin
      stage2_valid <= 1'b0;
      rep_cs <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      rep_cs <= {REPLICA_MACROS{stage1_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REPLICA_MACROS; r++) begin
      if (stage1_valid) begin
        rep_addr[r] <= {pulse, stage1_tap};
      end
    end
    stage2_zero <= stage1_zero;
    stage2_odd <= stage1_odd;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
  end

  // History read data captured at the macro pins (stage 3)
  logic        stage3_valid;
  logic        stage3_zero;
  logic        stage3_odd;
  logic        stage3_first;
  logic        stage3_last;
  logic [31:0] hist0_capture;
  logic [31:0] hist1_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (clear) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist0_capture <= hist0_rdata;
    hist1_capture <= hist1_rdata;
    stage3_zero <= stage2_zero;
    stage3_odd <= stage2_odd;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
  end

  // History operand and replica read data, both at the multiplier inputs (stage 4)
  logic                              stage4_valid;
  logic                              stage4_first;
  logic                              stage4_last;
  logic [31:0]                       history_operand;
  logic [REPLICA_MACROS-1:0][31:0]   rep_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (clear) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_zero) begin
      history_operand <= 32'd0;
    end else if (stage3_odd) begin
      history_operand <= hist1_capture;
    end else begin
      history_operand <= hist0_capture;
    end
    rep_capture <= rep_rdata;
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
  end

  // Flags alongside the lane multipliers (stages 5 and 6)
  logic stage5_valid;
  logic stage5_first;
  logic stage5_last;
  logic stage6_valid;
  logic stage6_first;
  logic stage6_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else if (clear) begin
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_first <= stage4_first;
    stage5_last <= stage4_last;
    stage6_first <= stage5_first;
    stage6_last <= stage5_last;
  end

  // Lanes
  logic tap_first;

  assign tap_first = stage4_valid && stage4_first;

  mf_lane u_lane0 (
    .clk        (clk),
    .history    (history_operand),
    .replica    (rep_capture[0][15:0]),
    .tap_first  (tap_first),
    .y_i        (y_i[0]),
    .y_q        (y_q[0])
  );

  mf_lane u_lane1 (
    .clk        (clk),
    .history    (history_operand),
    .replica    (rep_capture[0][31:16]),
    .tap_first  (tap_first),
    .y_i        (y_i[1]),
    .y_q        (y_q[1])
  );

  mf_lane u_lane2 (
    .clk        (clk),
    .history    (history_operand),
    .replica    (rep_capture[1][15:0]),
    .tap_first  (tap_first),
    .y_i        (y_i[2]),
    .y_q        (y_q[2])
  );

  if (DOPPLER_HYPS > 3) begin : g_lane3
    mf_lane u_lane3 (
      .clk        (clk),
      .history    (history_operand),
      .replica    (rep_capture[1][31:16]),
      .tap_first  (tap_first),
      .y_i        (y_i[3]),
      .y_q        (y_q[3])
    );
  end

  if (DOPPLER_HYPS > 4) begin : g_lane4
    mf_lane u_lane4 (
      .clk        (clk),
      .history    (history_operand),
      .replica    (rep_capture[2][15:0]),
      .tap_first  (tap_first),
      .y_i        (y_i[4]),
      .y_q        (y_q[4])
    );
  end

  // Output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else if (clear) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= stage6_valid && stage6_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid && stage6_first) begin
      y_m <= beam_range;
      y_b <= beam_index;
    end
  end

  assign busy = issue_active || stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid || stage6_valid || y_valid;

endmodule
