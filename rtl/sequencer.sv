// Ping sequencer. It accepts samples into the input stage, starts the engine on each complete range
// sample, counts the lag and aborts the ping on overrun, and ends the ping once every record has
// left the output FIFO. It also drives the three registered gate enables; signals from a gated
// region are taken only in a cycle when that region's clock runs, and never in the clear cycle,
// the only cycle between an abort and the next arm's clear edge in which the enables are high.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arm,
  input  logic [11:0] ping_len,
  input  logic        apod_pending,
  output logic        ping_active,
  output logic        engine_busy,
  output logic        overrun_event,
  output logic        clip_event,

  input  logic        in_busy,
  input  logic        sample_begin,
  input  logic        sample_end,
  input  logic        sample_written,
  output logic        in_open,
  output logic        sample_accept,
  output logic [3:0]  sample_slot,

  output logic        start,
  output logic [11:0] start_m,
  input  logic        done,
  input  logic        clip,
  input  logic        beam_valid,
  input  logic        rec_valid,
  input  logic [4:0]  ds_unit_busy,
  input  logic [1:0]  mf_unit_busy,

  input  logic        ready_q,
  input  logic        fifo_empty,
  output logic        rec_push,

  output logic        in_en_q,
  output logic        ds_en_q,
  output logic        mf_en_q,
  output logic        clear,
  output logic        mf_work
);

  logic        active_q;
  logic        arm_pending_q;
  logic        running_q;
  logic        in_open_q;
  logic        clear_q;
  logic [12:0] accept_count_q;
  logic [2:0]  lag_q;
  logic [2:0]  written_q;
  logic        start_pending_q;
  logic        issuing_q;
  logic [11:0] start_m_q;
  logic [5:0]  ds_beam_q;
  logic [1:0]  ds_samples_q;
  logic [2:0]  mf_beams_q;
  logic [5:0]  rec_beam_q;
  logic [11:0] rec_m_q;
  logic        all_pushed_q;
  logic        overrun_q;
  logic        clip_q;

  logic        arm_go;
  logic        in_take;
  logic        ds_take;
  logic        mf_take;
  logic        begin_taken;
  logic        end_taken;
  logic        written_taken;
  logic        accept_more;
  logic        lag_full;
  logic        abort;
  logic        start_taken;
  logic        done_taken;
  logic        beam_taken;
  logic        clip_taken;
  logic        last_beam_taken;
  logic        last_record;
  logic        ping_end;
  logic        ds_busy;
  logic        mf_busy;
  logic        mf_run;
  logic        in_en_next;
  logic        ds_en_next;
  logic        mf_en_next;

  // Take rules for signals out of the gated regions
  // After an abort the enables stay low until the clear cycle, whose frozen pulses are ignored.
  assign in_take = in_en_q && running_q;
  assign ds_take = ds_en_q && !clear_q;
  assign mf_take = mf_en_q && !clear_q;

  // Arming
  // The engine clear waits until the input pipeline has drained, so no element of an aborted
  // ping is counted in the new one.
  assign arm_go = arm_pending_q && !in_busy;

  // Sample acceptance at the input capture stage
  // A cut-short sample ends at the next in_first, so the lag must count it before the test.
  assign begin_taken = sample_begin && in_take && in_open_q;
  assign end_taken = sample_end && in_take;
  assign written_taken = sample_written && in_take;
  assign accept_more = ({1'b0, ping_len} >= accept_count_q);
  assign lag_full = (lag_q + {2'b00, end_taken}) >= 3'd3;
  assign abort = begin_taken && accept_more && lag_full;
  assign sample_accept = begin_taken && accept_more && !lag_full;

  // Engine hand-off
  assign start_taken = start_pending_q && ds_en_q;
  assign done_taken = done && ds_take;
  assign beam_taken = beam_valid && ds_take;
  assign clip_taken = clip && ds_take;
  assign last_beam_taken = beam_taken && (ds_beam_q == 6'd63);
  assign rec_push = rec_valid && mf_take;
  assign last_record = rec_push && (rec_beam_q == 6'd63) && (rec_m_q == ping_len);
  assign ping_end = running_q && all_pushed_q && fifo_empty;

  // Ping state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      arm_pending_q <= 1'b0;
      running_q <= 1'b0;
      in_open_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      clear_q <= arm_go;
      if (arm) begin
        active_q <= 1'b1;
        arm_pending_q <= 1'b1;
      end else if (arm_go) begin
        arm_pending_q <= 1'b0;
        running_q <= 1'b1;
        in_open_q <= 1'b1;
      end else if (abort || ping_end) begin
        active_q <= 1'b0;
        running_q <= 1'b0;
        in_open_q <= 1'b0;
      end else if (end_taken && accept_count_q == {1'b0, ping_len} + 13'd1) begin
        in_open_q <= 1'b0;
      end
    end
  end

  // Input counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_count_q <= 13'd0;
      lag_q <= 3'd0;
      written_q <= 3'd0;
    end else if (arm_go || abort) begin
      accept_count_q <= 13'd0;
      lag_q <= 3'd0;
      written_q <= 3'd0;
    end else begin
      if (sample_accept) begin
        accept_count_q <= accept_count_q + 13'd1;
      end
      lag_q <= lag_q + {2'b00, end_taken} - {2'b00, start_taken};
      written_q <= written_q + {2'b00, written_taken} - {2'b00, start_taken};
    end
  end

  // Engine start
  // start is held until a cycle in which the delay-and-sum clock runs. A waiting sample is
  // flagged in the cycle of done already, so its first step follows the last one without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      issuing_q <= 1'b0;
      start_m_q <= 12'd0;
    end else if (arm_go || abort) begin
      start_pending_q <= 1'b0;
      issuing_q <= 1'b0;
      start_m_q <= 12'd0;
    end else if (start_taken) begin
      start_pending_q <= 1'b0;
      issuing_q <= 1'b1;
    end else begin
      if (done_taken) begin
        issuing_q <= 1'b0;
        start_m_q <= start_m_q + 12'd1;
      end
      if (running_q && !start_pending_q && (!issuing_q || done_taken) && written_q != 3'd0) begin
        start_pending_q <= 1'b1;
      end
    end
  end

  // Work in flight
  // ds_samples counts started samples whose 64th beam has not yet reached the history, and
  // mf_beams counts beams handed to the matched filter whose record has not been pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_beam_q <= 6'd0;
      ds_samples_q <= 2'd0;
      mf_beams_q <= 3'd0;
    end else if (arm_go || abort) begin
      ds_beam_q <= 6'd0;
      ds_samples_q <= 2'd0;
      mf_beams_q <= 3'd0;
    end else begin
      if (beam_taken) begin
        ds_beam_q <= ds_beam_q + 6'd1;
      end
      ds_samples_q <= ds_samples_q + {1'b0, start_taken} - {1'b0, last_beam_taken};
      mf_beams_q <= mf_beams_q + {2'b00, beam_taken} - {2'b00, rec_push};
    end
  end

  // Record count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_beam_q <= 6'd0;
      rec_m_q <= 12'd0;
      all_pushed_q <= 1'b0;
    end else if (arm_go) begin
      rec_beam_q <= 6'd0;
      rec_m_q <= 12'd0;
      all_pushed_q <= 1'b0;
    end else if (rec_push) begin
      rec_beam_q <= rec_beam_q + 6'd1;
      if (rec_beam_q == 6'd63) begin
        rec_m_q <= rec_m_q + 12'd1;
      end
      if (last_record) begin
        all_pushed_q <= 1'b1;
      end
    end
  end

  // Events for STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
      clip_q <= 1'b0;
    end else begin
      overrun_q <= abort;
      clip_q <= clip_taken;
    end
  end

  // Gate enables
  // Stall: ready_q low closes G_DS and G_MF together on the next edge. The clear cycle opens
  // both whatever ready_q says, and G_MF runs whenever G_DS does so it never misses a beam.
  // The units' own busy levels are frozen with their clock, and an abort overrides them.
  assign ds_busy = start_pending_q || (ds_samples_q != 2'd0) || (|ds_unit_busy);
  assign mf_busy = (mf_beams_q != 3'd0) || (|mf_unit_busy);
  assign mf_run = running_q && !abort && (ds_busy || mf_busy);
  assign in_en_next = in_open_q || in_busy || apod_pending || arm_go;
  assign ds_en_next = arm_go || (running_q && !abort && ds_busy && ready_q);
  assign mf_en_next = arm_go || (mf_run && ready_q);

  // The gates stay open during reset so that gated flops also see their reset on clock edges,
  // which simulators that start from 0 without a reset edge depend on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_en_q <= 1'b1;
      ds_en_q <= 1'b1;
      mf_en_q <= 1'b1;
    end else begin
      in_en_q <= in_en_next;
      ds_en_q <= ds_en_next;
      mf_en_q <= mf_en_next;
    end
  end

  assign ping_active = active_q;
  assign engine_busy = running_q && (ds_busy || mf_busy);
  assign overrun_event = overrun_q;
  assign clip_event = clip_q;
  assign in_open = in_open_q;
  assign sample_slot = accept_count_q[3:0];
  assign start = start_pending_q;
  assign start_m = start_m_q;
  assign clear = clear_q;
  assign mf_work = mf_run;

endmodule
