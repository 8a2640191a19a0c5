// Four-state simulation of the gate netlist: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module four_state_tb;

  // Two synchronizer flops release the reset, and checking starts three edges later.
  localparam integer SETTLE_EDGES = 5;
  localparam integer ACK_TIMEOUT = 200;
  localparam integer REPORT_LIMIT = 10;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h001;
  localparam [11:0] ADDR_STATUS = 12'h002;
  localparam [11:0] ADDR_SCALE = 12'h004;
  localparam [11:0] ADDR_APOD = 12'h040;
  localparam [11:0] ADDR_GEO = 12'h100;

  // Clocks
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_scan = 1'b0;

  always #6.25 clk_core = ~clk_core;
  always #20.0 clk_scan = ~clk_scan;

  initial begin
    #7.3;
    forever #25.0 clk_cfg = ~clk_cfg;
  end

  // Device under test, every input defined
  reg         rst_core_n = 1'b0;
  reg         rst_cfg_n = 1'b0;
  reg         in_valid = 1'b0;
  reg         in_first = 1'b0;
  reg  [31:0] in_data = 32'h0;
  reg         det_ready = 1'b1;
  reg         cfg_req = 1'b0;
  reg         cfg_write = 1'b0;
  reg  [11:0] cfg_addr = 12'h0;
  reg  [31:0] cfg_wdata = 32'h0;
  wire        det_valid;
  wire [39:0] det_record;
  wire        cfg_ack;
  wire        cfg_error;
  wire [31:0] cfg_rdata;
  wire [8:0]  scan_out;

  // KATSURA_TOP and DOPPLER_HYPS come from the level, with no default.
  `KATSURA_TOP dut (
    .clk_core   (clk_core),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .det_valid  (det_valid),
    .det_record (det_record),
    .det_ready  (det_ready),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_error  (cfg_error),
    .cfg_rdata  (cfg_rdata),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'h000),
    .scan_out   (scan_out)
  );

  // Edges since each reset was last released
  integer core_edges = 0;
  integer cfg_edges = 0;
  reg     core_checking = 1'b0;
  reg     cfg_checking = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_edges = 0;
    else core_edges = core_edges + 1;
    if (core_edges >= SETTLE_EDGES) core_checking = 1'b1;
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) cfg_edges = 0;
    else cfg_edges = cfg_edges + 1;
    if (cfg_edges >= SETTLE_EDGES) cfg_checking = 1'b1;
  end

  // Output samples
  integer samples = 0;
  integer unknown = 0;
  integer errors = 0;

  always @(posedge clk_core) begin
    if (core_checking) begin
      samples = samples + 1;
      if (^{det_valid, scan_out[7:0]} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= REPORT_LIMIT)
          $display("UNKNOWN at %0.1f ns: det_valid %b scan_out[7:0] %b", $realtime, det_valid, scan_out[7:0]);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_checking) begin
      samples = samples + 1;
      if (^{cfg_ack, cfg_error, scan_out[8]} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= REPORT_LIMIT)
          $display("UNKNOWN at %0.1f ns: cfg_ack %b cfg_error %b scan_out[8] %b", $realtime, cfg_ack, cfg_error,
                   scan_out[8]);
      end
    end
  end

  // Register port host: fields change at falling edges, cfg_ack is sampled at falling edges
  reg [31:0] read_data;
  reg        read_error;

  task access(input write, input [11:0] addr, input [31:0] wdata);
    integer waited;
    begin
      @(negedge clk_cfg);
      cfg_req <= 1'b1;
      cfg_write <= write;
      cfg_addr <= addr;
      cfg_wdata <= wdata;
      waited = 0;
      @(negedge clk_cfg);
      while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk_cfg);
      end
      if (cfg_ack !== 1'b1) begin
        $display("ERROR no cfg_ack within %0d cycles for address 0x%03h", ACK_TIMEOUT, addr);
        errors = errors + 1;
      end
      read_data = cfg_rdata;
      read_error = cfg_error;
      cfg_req <= 1'b0;
    end
  endtask

  task expect_read(input [11:0] addr, input [31:0] expected);
    begin
      access(1'b0, addr, 32'h0);
      if (read_error !== 1'b0 || read_data !== expected) begin
        $display("ERROR read of 0x%03h gave %h, error %b, expected %h", addr, read_data, read_error, expected);
        errors = errors + 1;
      end
    end
  endtask

  task expect_write(input [11:0] addr, input [31:0] data);
    begin
      access(1'b1, addr, data);
      if (read_error !== 1'b0) begin
        $display("ERROR write of 0x%03h gave error %b", addr, read_error);
        errors = errors + 1;
      end
    end
  endtask

  // Filler element samples, which an unarmed block ignores
  task stream(input integer elements);
    integer e;
    begin
      for (e = 0; e < elements; e = e + 1) begin
        @(negedge clk_core);
        in_valid <= 1'b1;
        in_first <= e % 48 == 0;
        in_data <= 32'h1357_9BDF ^ (e * 32'h0101_0101);
      end
      @(negedge clk_core);
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end
  endtask

  integer id_expected;

  initial begin
    // Power-up reset with the clocks running
    repeat (4) @(negedge clk_cfg);
    #3.1;
    rst_cfg_n = 1'b1;
    #17.9;
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // Register traffic
    access(1'b0, ADDR_ID, 32'h0);
    id_expected = 32'h4B42_0000 + `DOPPLER_HYPS;
    if (read_data !== id_expected) begin
      $display("ERROR ID reads %h, expected %h", read_data, id_expected);
      errors = errors + 1;
    end
    expect_write(ADDR_SCALE, 32'h0000_0A05);
    expect_read(ADDR_SCALE, 32'h0000_0A05);
    expect_write(ADDR_APOD + 12'd3, 32'h0000_4321);
    expect_read(ADDR_APOD + 12'd3, 32'h0000_4321);
    expect_write(ADDR_GEO + 12'd17, 32'hCAFE_0123);
    expect_read(ADDR_GEO + 12'd17, 32'hCAFE_0123);
    expect_read(ADDR_STATUS, 32'h0);
    stream(96);
    det_ready <= 1'b0;
    repeat (20) @(negedge clk_core);
    det_ready <= 1'b1;

    // Core reset alone, then cfg reset alone
    #2.2;
    rst_core_n = 1'b0;
    #51.3;
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    expect_read(ADDR_SCALE, 32'h0);
    expect_read(ADDR_CTRL, 32'h0);
    #11.0;
    rst_cfg_n = 1'b0;
    #88.8;
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_cfg);
    expect_read(ADDR_ID, id_expected);
    stream(48);
    repeat (40) @(negedge clk_core);

    if (!core_checking || !cfg_checking) begin
      $display("ERROR checking never started");
      errors = errors + 1;
    end
    $display("RESULT samples %0d unknown %0d errors %0d", samples, unknown, errors);
    $finish;
  end

endmodule
