// Scan shift of all nine chains at once on a gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam real PERIOD_NS = 40.0;

  // Shift conditions
  logic clk_scan = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  always #(PERIOD_NS / 2) clk_scan = ~clk_scan;

  // KATSURA_TOP names the level's top, with no default.
  `KATSURA_TOP dut (
    .clk_core   (1'b0),
    .clk_scan   (clk_scan),
    .rst_core_n (1'b1),
    .in_valid   (1'b0),
    .in_first   (1'b0),
    .in_data    (32'h0),
    .det_valid  (),
    .det_record (),
    .det_ready  (1'b1),
    .clk_cfg    (1'b0),
    .rst_cfg_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (12'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (),
    .cfg_error  (),
    .cfg_rdata  (),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pattern in, scan_out back
  // Both happen in the clock's low phase, halfway between the falling and the rising edge, so that
  // neither races a flop of either edge.
  logic [8:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        cycles < 1 || cycles >= MAX_CYCLES) begin
      $display("HARNESS ERROR: needs +pattern=FILE and +cycles=N below %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    #(PERIOD_NS * 1.25);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) $display("OUT %0d %b", cycle, scan_out);
      if (cycle < cycles) scan_in = pattern[cycle];
      #(PERIOD_NS);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
