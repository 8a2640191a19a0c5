// KATSURA-BF top level: clock roots and regional gates, reset synchronizers, memories and units.
module katsura_bf #(
  parameter int DOPPLER_HYPS = 3
) (
  input  logic        clk_core,
  input  logic        clk_scan,
  input  logic        rst_core_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,

  output logic        det_valid,
  output logic [39:0] det_record,
  input  logic        det_ready,

  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int REP_MACROS = (DOPPLER_HYPS + 1) / 2;

  // Clocks and resets
  logic clk_core_root;
  logic clk_cfg_root;
  logic clk_in;
  logic clk_ds;
  logic clk_mf;
  logic core_rst_n;
  logic cfg_rst_n;

  // Register port crossing
  logic        req_level;
  logic        reset_level;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        reply_error;
  logic [31:0] reply_rdata;

  // Configuration
  logic [11:0] ping_len;
  logic [3:0]  beam_shift;
  logic [4:0]  mag_shift;
  logic [15:0] d0;
  logic [15:0] kappa;
  logic [3:0]  pulse;
  logic        arm;
  logic        ping_active;
  logic        engine_busy;
  logic        overrun_event;
  logic        clip_event;

  // Apodization weights
  logic        apod_we;
  logic [5:0]  apod_index;
  logic [15:0] apod_wdata;
  logic [5:0]  apod_read_index;
  logic [15:0] apod_rdata;

  // Table load port
  logic                          geo_load_cs;
  logic                          geo_load_we;
  logic [31:0]                   geo_load_rdata;
  logic [REP_MACROS-1:0]         rep_load_cs;
  logic [REP_MACROS-1:0]         rep_load_we;
  logic [REP_MACROS-1:0][31:0]   rep_load_rdata;
  logic [7:0]                    table_addr;
  logic [31:0]                   table_wdata;

  // Gate enables and sequencing
  logic        in_en_q;
  logic        ds_en_q;
  logic        mf_en_q;
  logic        clear;
  logic        in_open;
  logic        in_busy;
  logic        sample_begin;
  logic        sample_end;
  logic        sample_written;
  logic        sample_accept;
  logic [3:0]  sample_slot;
  logic        start;
  logic [11:0] start_m;
  logic        ready_q;
  logic        fifo_empty;
  logic        rec_push;
  logic        mf_work;

  // Delay bank write
  logic [2:0]  dline_write_cs;
  logic [7:0]  dline_write_addr;
  logic [31:0] dline_write_data;

  // Delay generator
  logic        geo_cs;
  logic [7:0]  geo_addr;
  logic [31:0] geo_rdata;
  logic        issue_valid;
  logic [11:0] issue_m;
  logic [5:0]  issue_beam;
  logic [3:0]  issue_j;
  logic        issue_last;
  logic [2:0][3:0] coarse;
  logic [2:0][9:0] phase;
  logic        clip;
  logic        delay_busy;
  logic        done;

  // Sum lanes
  logic [2:0]        dline_cs;
  logic [2:0][7:0]   dline_addr;
  logic [2:0][31:0]  dline_rdata;
  logic [2:0]        sum_valid;
  logic [2:0][11:0]  sum_m;
  logic [2:0][5:0]   sum_beam;
  logic [2:0][32:0]  sum_i;
  logic [2:0][32:0]  sum_q;
  logic [2:0]        lane_busy;

  // Beam combine
  logic        hist_we0;
  logic        hist_we1;
  logic [8:0]  hist_waddr;
  logic [31:0] hist_wdata;
  logic        beam_valid;
  logic [11:0] beam_m;
  logic [5:0]  beam_b;
  logic        combine_busy;

  // Matched filter and peak selector
  logic                               hist0_cs;
  logic [8:0]                         hist0_addr;
  logic [31:0]                        hist0_rdata;
  logic                               hist1_cs;
  logic [8:0]                         hist1_addr;
  logic [31:0]                        hist1_rdata;
  logic [REP_MACROS-1:0]              rep_cs;
  logic [REP_MACROS-1:0][7:0]         rep_addr;
  logic [REP_MACROS-1:0][31:0]        rep_rdata;
  logic                               y_valid;
  logic [11:0]                        y_m;
  logic [5:0]                         y_b;
  logic [DOPPLER_HYPS-1:0][28:0]      y_i;
  logic [DOPPLER_HYPS-1:0][28:0]      y_q;
  logic                               mf_busy;
  logic                               rec_valid;
  logic [39:0]                        rec;
  logic                               peak_busy;

  // Clock roots
  clock_mux u_clk_core_mux (
    .clk0   (clk_core),
    .clk1   (clk_scan),
    .select (scan_mode),
    .clk    (clk_core_root)
  );

  clock_mux u_clk_cfg_mux (
    .clk0   (clk_cfg),
    .clk1   (clk_scan),
    .select (scan_mode),
    .clk    (clk_cfg_root)
  );

  // Reset synchronizers
  reset_sync u_rst_core_sync (
    .clk       (clk_core_root),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg_root),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n)
  );

  // Regional clock gates, held open by scan_en
  clock_gate u_gate_in (
    .clk         (clk_core_root),
    .enable      (in_en_q),
    .test_enable (scan_en),
    .gclk        (clk_in)
  );

  clock_gate u_gate_ds (
    .clk         (clk_core_root),
    .enable      (ds_en_q),
    .test_enable (scan_en),
    .gclk        (clk_ds)
  );

  clock_gate u_gate_mf (
    .clk         (clk_core_root),
    .enable      (mf_en_q),
    .test_enable (scan_en),
    .gclk        (clk_mf)
  );

  // Register port
  reg_port_cfg u_cfg (
    .clk         (clk_cfg_root),
    .rst_n       (cfg_rst_n),
    .core_rst_n  (core_rst_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .req_level   (req_level),
    .reset_level (reset_level),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_level   (ack_level),
    .reply_error (reply_error),
    .reply_rdata (reply_rdata)
  );

  reg_port_core #(
    .DOPPLER_HYPS (DOPPLER_HYPS)
  ) u_regs (
    .clk           (clk_core_root),
    .rst_n         (core_rst_n),
    .req_level     (req_level),
    .reset_level   (reset_level),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .reply_error   (reply_error),
    .reply_rdata   (reply_rdata),
    .ping_len      (ping_len),
    .beam_shift    (beam_shift),
    .mag_shift     (mag_shift),
    .d0            (d0),
    .kappa         (kappa),
    .pulse         (pulse),
    .arm           (arm),
    .ping_active   (ping_active),
    .engine_busy   (engine_busy),
    .overrun_event (overrun_event),
    .clip_event    (clip_event),
    .apod_we       (apod_we),
    .apod_index    (apod_index),
    .apod_wdata    (apod_wdata),
    .apod_read_index (apod_read_index),
    .in_en_q       (in_en_q),
    .apod_rdata    (apod_rdata),
    .geo_cs        (geo_load_cs),
    .geo_we        (geo_load_we),
    .geo_rdata     (geo_load_rdata),
    .rep_cs        (rep_load_cs),
    .rep_we        (rep_load_we),
    .rep_rdata     (rep_load_rdata),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata)
  );

  // Sequencer
  sequencer u_seq (
    .clk            (clk_core_root),
    .rst_n          (core_rst_n),
    .arm            (arm),
    .ping_len       (ping_len),
    .apod_pending   (apod_we),
    .ping_active    (ping_active),
    .engine_busy    (engine_busy),
    .overrun_event  (overrun_event),
    .clip_event     (clip_event),
    .in_busy        (in_busy),
    .sample_begin   (sample_begin),
    .sample_end     (sample_end),
    .sample_written (sample_written),
    .in_open        (in_open),
    .sample_accept  (sample_accept),
    .sample_slot    (sample_slot),
    .start          (start),
    .start_m        (start_m),
    .done           (done),
    .clip           (clip),
    .beam_valid     (beam_valid),
    .rec_valid      (rec_valid),
    .ds_unit_busy   ({combine_busy, lane_busy, delay_busy}),
    .mf_unit_busy   ({peak_busy, mf_busy}),
    .ready_q        (ready_q),
    .fifo_empty     (fifo_empty),
    .rec_push       (rec_push),
    .in_en_q        (in_en_q),
    .ds_en_q        (ds_en_q),
    .mf_en_q        (mf_en_q),
    .clear          (clear),
    .mf_work        (mf_work)
  );

  // Input stage
  input_stage u_input (
    .clk             (clk_in),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_open         (in_open),
    .sample_accept   (sample_accept),
    .sample_slot     (sample_slot),
    .sample_begin    (sample_begin),
    .sample_end      (sample_end),
    .sample_written  (sample_written),
    .busy            (in_busy),
    .apod_we         (apod_we),
    .apod_index      (apod_index),
    .apod_wdata      (apod_wdata),
    .apod_read_index (apod_read_index),
    .apod_rdata      (apod_rdata),
    .dline_cs        (dline_write_cs),
    .dline_addr      (dline_write_addr),
    .dline_wdata     (dline_write_data)
  );

  // Delay banks
  sram_256x32 u_dline0 (
    .clk0   (clk_in),
    .cs0    (dline_write_cs[0]),
    .we0    (dline_write_cs[0]),
    .addr0  (dline_write_addr),
    .wdata0 (dline_write_data),
    .rdata0 (),
    .clk1   (clk_ds),
    .cs1    (dline_cs[0]),
    .addr1  (dline_addr[0]),
    .rdata1 (dline_rdata[0])
  );

  sram_256x32 u_dline1 (
    .clk0   (clk_in),
    .cs0    (dline_write_cs[1]),
    .we0    (dline_write_cs[1]),
    .addr0  (dline_write_addr),
    .wdata0 (dline_write_data),
    .rdata0 (),
    .clk1   (clk_ds),
    .cs1    (dline_cs[1]),
    .addr1  (dline_addr[1]),
    .rdata1 (dline_rdata[1])
  );

  sram_256x32 u_dline2 (
    .clk0   (clk_in),
    .cs0    (dline_write_cs[2]),
    .we0    (dline_write_cs[2]),
    .addr0  (dline_write_addr),
    .wdata0 (dline_write_data),
    .rdata0 (),
    .clk1   (clk_ds),
    .cs1    (dline_cs[2]),
    .addr1  (dline_addr[2]),
    .rdata1 (dline_rdata[2])
  );

  // Geometry table
  sram_256x32 u_geo (
    .clk0   (clk_core_root),
    .cs0    (geo_load_cs),
    .we0    (geo_load_we),
    .addr0  (table_addr),
    .wdata0 (table_wdata),
    .rdata0 (geo_load_rdata),
    .clk1   (clk_ds),
    .cs1    (geo_cs),
    .addr1  (geo_addr),
    .rdata1 (geo_rdata)
  );

  // Delay-and-sum engine
  delay_gen u_delay (
    .clk         (clk_ds),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .start       (start),
    .m           (start_m),
    .d0          (d0),
    .kappa       (kappa),
    .geo_cs      (geo_cs),
    .geo_addr    (geo_addr),
    .geo_rdata   (geo_rdata),
    .issue_valid (issue_valid),
    .issue_m     (issue_m),
    .issue_beam  (issue_beam),
    .issue_j     (issue_j),
    .issue_last  (issue_last),
    .coarse0     (coarse[0]),
    .coarse1     (coarse[1]),
    .coarse2     (coarse[2]),
    .phase0      (phase[0]),
    .phase1      (phase[1]),
    .phase2      (phase[2]),
    .clip        (clip),
    .busy        (delay_busy),
    .done        (done)
  );

  sum_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk         (clk_ds),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .issue_valid (issue_valid),
    .issue_m     (issue_m),
    .issue_beam  (issue_beam),
    .issue_j     (issue_j),
    .issue_last  (issue_last),
    .coarse      (coarse[0]),
    .phase       (phase[0]),
    .dline_cs    (dline_cs[0]),
    .dline_addr  (dline_addr[0]),
    .dline_rdata (dline_rdata[0]),
    .sum_valid   (sum_valid[0]),
    .sum_m       (sum_m[0]),
    .sum_beam    (sum_beam[0]),
    .sum_i       (sum_i[0]),
    .sum_q       (sum_q[0]),
    .busy        (lane_busy[0])
  );

  sum_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk         (clk_ds),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .issue_valid (issue_valid),
    .issue_m     (issue_m),
    .issue_beam  (issue_beam),
    .issue_j     (issue_j),
    .issue_last  (issue_last),
    .coarse      (coarse[1]),
    .phase       (phase[1]),
    .dline_cs    (dline_cs[1]),
    .dline_addr  (dline_addr[1]),
    .dline_rdata (dline_rdata[1]),
    .sum_valid   (sum_valid[1]),
    .sum_m       (sum_m[1]),
    .sum_beam    (sum_beam[1]),
    .sum_i       (sum_i[1]),
    .sum_q       (sum_q[1]),
    .busy        (lane_busy[1])
  );

  sum_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk         (clk_ds),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .issue_valid (issue_valid),
    .issue_m     (issue_m),
    .issue_beam  (issue_beam),
    .issue_j     (issue_j),
    .issue_last  (issue_last),
    .coarse      (coarse[2]),
    .phase       (phase[2]),
    .dline_cs    (dline_cs[2]),
    .dline_addr  (dline_addr[2]),
    .dline_rdata (dline_rdata[2]),
    .sum_valid   (sum_valid[2]),
    .sum_m       (sum_m[2]),
    .sum_beam    (sum_beam[2]),
    .sum_i       (sum_i[2]),
    .sum_q       (sum_q[2]),
    .busy        (lane_busy[2])
  );

  beam_combine u_combine (
    .clk        (clk_ds),
    .rst_n      (core_rst_n),
    .clear      (clear),
    .sum_valid  (sum_valid[0]),
    .sum_m      (sum_m[0]),
    .sum_beam   (sum_beam[0]),
    .sum_i0     (sum_i[0]),
    .sum_q0     (sum_q[0]),
    .sum_i1     (sum_i[1]),
    .sum_q1     (sum_q[1]),
    .sum_i2     (sum_i[2]),
    .sum_q2     (sum_q[2]),
    .beam_shift (beam_shift),
    .hist_we0   (hist_we0),
    .hist_we1   (hist_we1),
    .hist_addr  (hist_waddr),
    .hist_wdata (hist_wdata),
    .beam_valid (beam_valid),
    .beam_m     (beam_m),
    .beam_b     (beam_b),
    .busy       (combine_busy)
  );

  // Beam history, even and odd beams
  sram_512x32 u_hist0 (
    .clk0   (clk_ds),
    .cs0    (hist_we0),
    .we0    (hist_we0),
    .addr0  (hist_waddr),
    .wdata0 (hist_wdata),
    .rdata0 (),
    .clk1   (clk_mf),
    .cs1    (hist0_cs),
    .addr1  (hist0_addr),
    .rdata1 (hist0_rdata)
  );

  sram_512x32 u_hist1 (
    .clk0   (clk_ds),
    .cs0    (hist_we1),
    .we0    (hist_we1),
    .addr0  (hist_waddr),
    .wdata0 (hist_wdata),
    .rdata0 (),
    .clk1   (clk_mf),
    .cs1    (hist1_cs),
    .addr1  (hist1_addr),
    .rdata1 (hist1_rdata)
  );

  // Replica tables, two hypotheses per word
  sram_256x32 u_rep0 (
    .clk0   (clk_core_root),
    .cs0    (rep_load_cs[0]),
    .we0    (rep_load_we[0]),
    .addr0  (table_addr),
    .wdata0 (table_wdata),
    .rdata0 (rep_load_rdata[0]),
    .clk1   (clk_mf),
    .cs1    (rep_cs[0]),
    .addr1  (rep_addr[0]),
    .rdata1 (rep_rdata[0])
  );

  sram_256x32 u_rep1 (
    .clk0   (clk_core_root),
    .cs0    (rep_load_cs[1]),
    .we0    (rep_load_we[1]),
    .addr0  (table_addr),
    .wdata0 (table_wdata),
    .rdata0 (rep_load_rdata[1]),
    .clk1   (clk_mf),
    .cs1    (rep_cs[1]),
    .addr1  (rep_addr[1]),
    .rdata1 (rep_rdata[1])
  );

  if (REP_MACROS > 2) begin : g_rep2
    sram_256x32 u_rep2 (
      .clk0   (clk_core_root),
      .cs0    (rep_load_cs[2]),
      .we0    (rep_load_we[2]),
      .addr0  (table_addr),
      .wdata0 (table_wdata),
      .rdata0 (rep_load_rdata[2]),
      .clk1   (clk_mf),
      .cs1    (rep_cs[2]),
      .addr1  (rep_addr[2]),
      .rdata1 (rep_rdata[2])
    );
  end

  // Matched filter and peak selector
  mf #(
    .DOPPLER_HYPS (DOPPLER_HYPS)
  ) u_mf (
    .clk         (clk_mf),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .beam_valid  (beam_valid),
    .beam_m      (beam_m),
    .beam_b      (beam_b),
    .pulse       (pulse),
    .hist0_cs    (hist0_cs),
    .hist0_addr  (hist0_addr),
    .hist0_rdata (hist0_rdata),
    .hist1_cs    (hist1_cs),
    .hist1_addr  (hist1_addr),
    .hist1_rdata (hist1_rdata),
    .rep_cs      (rep_cs),
    .rep_addr    (rep_addr),
    .rep_rdata   (rep_rdata),
    .y_valid     (y_valid),
    .y_m         (y_m),
    .y_b         (y_b),
    .y_i         (y_i),
    .y_q         (y_q),
    .busy        (mf_busy)
  );

  peak_select #(
    .DOPPLER_HYPS (DOPPLER_HYPS)
  ) u_peak (
    .clk       (clk_mf),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .y_valid   (y_valid),
    .y_m       (y_m),
    .y_b       (y_b),
    .y_i       (y_i),
    .y_q       (y_q),
    .mag_shift (mag_shift),
    .rec_valid (rec_valid),
    .rec       (rec),
    .busy      (peak_busy)
  );

  // Output FIFO and det_* registers at the east port
  output_fifo u_fifo (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .push        (rec_push),
    .push_record (rec),
    .det_ready   (det_ready),
    .det_valid   (det_valid),
    .det_record  (det_record),
    .ready_q     (ready_q),
    .empty       (fifo_empty)
  );

  // Chains are stitched by the scan insertion step
  assign scan_out = 9'd0;

  // Backpressure
  // The last matched-filter edge is the second one that samples det_ready low, and while work is
  // pending the clock runs again two edges after the first one that samples it high. The arming
  // clear is the one exception, and so are the two edges after a reset release, because the
  // enables reset open so that the gated flops see the reset.
  assert property (@(posedge clk_core_root) disable iff (!core_rst_n)
    !($past(core_rst_n, 2) && !$past(det_ready, 1) && !$past(det_ready, 2) && mf_en_q && !clear));

  assert property (@(posedge clk_core_root) disable iff (!core_rst_n)
    !($past(det_ready, 2) && $past(mf_work, 1) && !mf_en_q));

endmodule
