// Gate-level harness around the unmodified testbench: activity windows and G_MF stop and restart
`timescale 1ns/1ps

module gate_top;

  import "DPI-C" function void activity_open(input string path);
  import "DPI-C" function void activity_close();

  localparam int BEAMS = 64;

  katsura_bf_tb bench ();

  // Activity windows
  // Each window goes to its own SAIF file, opened and closed by the simulator's main loop.
  string activity_dir = "";
  string window_name [2] = '{"busy", "idle"};
  longint window_from [2];
  longint window_to [2];
  int order [2] = '{0, 1};

  initial begin
    if ($value$plusargs("activity_dir=%s", activity_dir)) begin
      if (!$value$plusargs("busy_from_ns=%d", window_from[0]) || !$value$plusargs("busy_to_ns=%d", window_to[0]) ||
          !$value$plusargs("idle_from_ns=%d", window_from[1]) || !$value$plusargs("idle_to_ns=%d", window_to[1])) begin
        $display("HARNESS ERROR: activity windows need busy_from_ns, busy_to_ns, idle_from_ns and idle_to_ns");
        $finish;
      end
      if (window_from[1] < window_from[0]) order = '{1, 0};
      if (window_to[order[0]] <= window_from[order[0]] || window_to[order[1]] <= window_from[order[1]] ||
          window_from[order[1]] < window_to[order[0]]) begin
        $display("HARNESS ERROR: activity windows are empty or overlap");
        $finish;
      end
      foreach (order[k]) begin
        #(real'(window_from[order[k]]) - $realtime);
        activity_open({activity_dir, "/", window_name[order[k]], ".saif"});
        #(real'(window_to[order[k]]) - $realtime);
        activity_close();
        $display("HARNESS window %s %0d %0d", window_name[order[k]], window_from[order[k]], window_to[order[k]]);
      end
    end
  end

  // G_MF stop and restart
  // Edges are numbered from 1 at the clk_core edge that first samples det_ready at its new level.
  // A stop counts the gated edges from there while det_ready stays low. A restart counts up to
  // the first gated edge, and is judged only when work is certainly pending: a sample has been
  // complete for a while and more of its records are missing than the port and FIFO can hold.
  localparam int LAST_EDGE = 32;
  localparam int RESTART_LIMIT = 3;
  localparam int SAMPLE_SETTLE = 16;
  localparam int RECORDS_IN_FLIGHT = 8;
  localparam int SETTLE_EDGES = 8;

  // +watch_gate=in watches G_IN instead, whose clock runs on through a stall.
  string watch_gate = "mf";
  initial void'($value$plusargs("watch_gate=%s", watch_gate));

  wire gated_clock = watch_gate == "in" ? bench.dut.\u_gate_in.u_cell .GCLK : bench.dut.\u_gate_mf.u_cell .GCLK;
  wire core_clock = bench.clk_core;

  // Rising edges of the gated clock, marked against the core clock edge they come with
  int gated_edges = 0;
  always @(posedge gated_clock) gated_edges++;

  bit ready_seen = 1'b1;
  int edges_after_reset = 0;
  int stops = 0;
  int stops_running = 0;
  int worst_stop = 0;
  int restarts = 0;
  int restarts_judged = 0;
  int worst_restart = 0;
  bit stop_open = 1'b0;
  int stop_count = 0;
  bit restart_open = 1'b0;
  int restart_edge = 0;
  int gated_before = 0;

  function automatic bit work_pending();
    int complete;
    complete = bench.fe_case_done;
    if (complete > 0 && bench.cycle < bench.fe_end_cycle[complete - 1] + SAMPLE_SETTLE) complete--;
    return BEAMS * complete - bench.received >= RECORDS_IN_FLIGHT;
  endfunction

  // The gated clock has no delay against clk_core in a zero-delay netlist, so each core edge
  // looks back at whether a gated edge came with it.
  always @(posedge core_clock) begin
    bit ready;
    bit gated;
    #0.001;
    gated = gated_edges != gated_before;
    gated_before = gated_edges;
    ready = bench.det_ready === 1'b1;
    if (bench.rst_core_n !== 1'b1) begin
      edges_after_reset = 0;
      stop_open = 1'b0;
      restart_open = 1'b0;
    end else begin
      edges_after_reset++;
    end

    if (stop_open && gated) stop_count++;
    if (restart_open) begin
      restart_edge++;
      if (gated) begin
        if (restart_edge > worst_restart) worst_restart = restart_edge;
        restarts_judged++;
        restart_open = 1'b0;
      end else if (restart_edge >= LAST_EDGE) begin
        worst_restart = LAST_EDGE;
        restarts_judged++;
        restart_open = 1'b0;
      end
    end

    if (edges_after_reset > SETTLE_EDGES && ready != ready_seen) begin
      if (!ready) begin
        stops++;
        stop_open = 1'b1;
        stop_count = gated ? 1 : 0;
        // A restart cut short by the next stop is judged only once it is already late.
        if (restart_open && restart_edge >= RESTART_LIMIT) begin
          if (restart_edge + 1 > worst_restart) worst_restart = restart_edge + 1;
          restarts_judged++;
        end
        restart_open = 1'b0;
      end else begin
        restarts++;
        if (stop_open) begin
          if (stop_count > worst_stop) worst_stop = stop_count;
          if (stop_count > 0) stops_running++;
        end
        stop_open = 1'b0;
        if (work_pending()) begin
          restart_open = 1'b1;
          restart_edge = 1;
          if (gated) begin
            restarts_judged++;
            if (worst_restart < 1) worst_restart = 1;
            restart_open = 1'b0;
          end
        end
      end
    end
    ready_seen = ready;
  end

  final begin
    if (stop_open && stop_count > worst_stop) worst_stop = stop_count;
    $display("GATE_MF stops %0d running %0d worst_stop %0d restarts %0d judged %0d worst_restart %0d",
             stops, stops_running, worst_stop, restarts, restarts_judged, worst_restart);
  end

endmodule
