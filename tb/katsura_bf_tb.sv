// Self-checking testbench of KATSURA-BF at any level: one scenario per +test run, every detection
// record compared bit-exactly with the reference model's cases for the hypothesis count in ID.
`timescale 1ns/1ps

// Range tag hand-over between the sum lanes and the beam combine, filled by the probes bound
// into the RTL at the end of this file. RTL_PROBES is defined by tb/bench.mk alone, because
// sign-off builds this bench on the RTL, the gate-level netlists and mutated netlists, where no
// bench may reach inside the design.
`ifdef RTL_PROBES
package range_tag;

  // Lane 0's tag register also feeds its own hold path, so an inverted output would toggle on
  // every G_DS edge it holds. The tag comes through intact only after an odd count.
  localparam int HELD_EDGES = 5;
  localparam int LANES = 3;

  // a tag is {range, beam}
  typedef struct {
    realtime at;
    logic [17:0] tag;
  } take_t;

  function automatic string describe(input logic [17:0] tag);
    return $sformatf("range %0d beam %0d", tag[17:6], tag[5:0]);
  endfunction

  int lanes_bound = 0;
  int combines_bound = 0;
  int sequencers_bound = 0;
  realtime core_period = 12.5;
  realtime last_abort = -1.0;

  // every edge at which the beam combine takes lane 0's tag, with the tag it takes
  take_t takes [$];

  // tag in flight and the fate of every load, per lane
  bit in_flight [LANES] = '{default: 1'b0};
  int held [LANES] = '{default: 0};
  logic [17:0] tag [LANES] = '{default: '0};
  realtime loaded_at [LANES] = '{default: 0.0};
  realtime last_clear [LANES] = '{default: -1.0};
  int next_take [LANES] = '{default: 0};
  int loads [LANES] = '{default: 0};
  int taken [LANES] = '{default: 0};
  int taken_stopped [LANES] = '{default: 0};
  int taken_at_clear [LANES] = '{default: 0};
  int longest_stop [LANES] = '{default: 0};
  int dropped_abort [LANES] = '{default: 0};
  int dropped_reset [LANES] = '{default: 0};
  int frozen [LANES] = '{default: 0};

endpackage
`endif

module katsura_bf_tb;

  localparam int ELEMENTS = 48;
  localparam int BEAMS = 64;
  localparam int SAMPLE_CYCLES = 1280;
  localparam int CONFIG_MAX = 2048;
  localparam int SAMPLES_MAX = 64 * ELEMENTS;
  localparam int RECORDS_MAX = 64 * BEAMS;
  localparam int PING_SAMPLES_MAX = 128;
  localparam int RECORDS_LOGGED = PING_SAMPLES_MAX * BEAMS;
  localparam int CFG_TIMEOUT = 400;
  localparam int FIFO_RECORDS = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_PING_LEN = 12'h003;
  localparam logic [11:0] ADDR_SCALE = 12'h004;
  localparam logic [11:0] ADDR_D0 = 12'h005;
  localparam logic [11:0] ADDR_KAPPA = 12'h006;
  localparam logic [11:0] ADDR_PULSE = 12'h007;
  localparam logic [11:0] ADDR_APOD = 12'h040;
  localparam logic [11:0] ADDR_GEO = 12'h100;
  localparam logic [11:0] ADDR_REP0 = 12'h200;
  localparam logic [11:0] ADDR_REP1 = 12'h300;
  localparam logic [11:0] ADDR_REP2 = 12'h400;

  localparam logic [31:0] STATUS_ACTIVE = 32'h1;
  localparam logic [31:0] STATUS_OVERRUN = 32'h2;
  localparam logic [31:0] STATUS_CLIP = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h8;

  localparam int READY_LEVEL = 0;
  localparam int READY_RANDOM = 1;

  // Clocks
  // clk_cfg runs at 50.2 ns, 0.4% slow, so its phase against clk_core drifts through every
  // value within about 60 of its cycles.
  localparam real CFG_HALF = 25.1;
  localparam real CFG_START = 7.3;
  localparam real SCAN_HALF = 20.0;

  real core_period = 12.5;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(CFG_START);
    forever begin
      clk_cfg = ~clk_cfg;
      #(CFG_HALF);
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF);
      clk_scan = ~clk_scan;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Device under test
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [31:0] in_data = '0;
  logic det_valid;
  logic [39:0] det_record;
  logic det_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;

  // The level's top module comes from its design description, so one bench serves every level.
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

  // Run state
  string test_name = "workload";
  bit checks_on = 1'b0;
  bit failed = 1'b0;
  longint watchdog_cycles = 400000;
  int hyps = 0;
  int pings_checked = 0;
  int records_checked = 0;
  int cfg_accesses = 0;
  int bench_notes = 0;
  int acks_after_release = 0;
  int acks_before_release = 0;
  int abandoned_landed = 0;
  int abandoned_dropped = 0;
  bit verbose = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", test_name, message, $realtime, cycle);
    end
    $finish;
  endtask

  function automatic string describe(input logic [39:0] record);
    return $sformatf("%010h (range %0d beam %0d hyp %0d mag %0d)", record, record[39:28], record[27:22],
                     record[21:19], record[18:0]);
  endfunction

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
  end

  // Pseudo-random numbers
  // Our own generator, so that a run draws the same stimulus whatever the simulator seeds.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Test case files
  string case_name = "";
  logic [43:0] case_config [CONFIG_MAX];
  logic [31:0] case_samples [SAMPLES_MAX];
  logic [39:0] case_expect [RECORDS_MAX];
  logic [31:0] case_counts [6];
  int case_config_words = 0;
  int case_sample_count = 0;
  int case_record_count = 0;
  bit case_clip = 1'b0;
  int case_ping_len = 0;
  int case_pulse = 0;

  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot read ", path, " (the bench runs from the project root)"});
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = $sformatf("tests/cases/h%0d/%s/", hyps, name);
    check_file({folder, "counts.hex"});
    check_file({folder, "config.hex"});
    check_file({folder, "samples.hex"});
    check_file({folder, "expect.hex"});
    case_name = name;
    $readmemh({folder, "counts.hex"}, case_counts);
    case_config_words = int'(case_counts[0]);
    case_sample_count = int'(case_counts[1]);
    case_record_count = int'(case_counts[2]);
    case_clip = case_counts[3][0];
    case_ping_len = int'(case_counts[5]);
    if (case_config_words > CONFIG_MAX || case_sample_count * ELEMENTS > SAMPLES_MAX || case_record_count > RECORDS_MAX)
      fail($sformatf("case %s is larger than the bench's arrays", name));
    if (int'(case_counts[4]) != hyps)
      fail($sformatf("case %s was made for DOPPLER_HYPS %0d but ID reports %0d", name, case_counts[4], hyps));
    if (case_record_count != BEAMS * (case_ping_len + 1) || case_sample_count < case_ping_len + 1)
      fail($sformatf("case %s: counts do not agree with PING_LEN %0d", name, case_ping_len));
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "expect.hex"}, case_expect);
    case_pulse = 0;
    for (int i = 0; i < case_config_words; i++) begin
      if (case_config[i][43:32] == ADDR_PULSE) case_pulse = int'(case_config[i][3:0]);
      if (case_config[i][43:32] == ADDR_PING_LEN && int'(case_config[i][11:0]) != case_ping_len)
        fail($sformatf("case %s writes PING_LEN %0d but counts say %0d", name, case_config[i][11:0], case_ping_len));
    end
  endtask

  function automatic logic [31:0] config_value(input logic [11:0] addr);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < case_config_words; i++) begin
      if (case_config[i][43:32] == addr) value = case_config[i][31:0];
    end
    return value;
  endfunction

  // Element stream
  // A front end sends the 48 elements of a sample back to back, one sample every fe_period cycles.
  // Between pings it may keep sending filler samples, which the block must ignore.
  int fe_period = SAMPLE_CYCLES;
  bit fe_filler = 1'b0;
  int fe_next = 0;
  int fe_left = 0;
  int fe_element = ELEMENTS;
  bit fe_from_case = 1'b0;
  int fe_sample = 0;
  int fe_case_done = 0;
  longint fe_last_start = -100000;
  realtime fe_last_start_time = 0.0;
  realtime fe_start_time [PING_SAMPLES_MAX];
  longint fe_end_cycle [PING_SAMPLES_MAX];

  // A ping may run past its case's samples, and those samples are random.
  function automatic logic [31:0] fe_word(input int sample, input int element);
    if (sample < case_sample_count) return case_samples[sample * ELEMENTS + element];
    return random_word();
  endfunction

  always @(negedge clk_core) begin
    if (fe_element < ELEMENTS) begin
      in_valid <= 1'b1;
      in_first <= 1'b0;
      in_data <= fe_from_case ? fe_word(fe_sample, fe_element) : random_word();
      fe_element++;
      if (fe_element == ELEMENTS && fe_from_case) begin
        fe_end_cycle[fe_sample] = cycle;
        fe_case_done++;
      end
    end else if (cycle - fe_last_start >= fe_period && (fe_left > 0 || fe_filler)) begin
      fe_from_case = fe_left > 0;
      if (fe_from_case) begin
        fe_sample = fe_next;
        fe_next++;
        fe_left--;
        fe_start_time[fe_sample] = $realtime;
      end
      fe_last_start = cycle;
      fe_last_start_time = $realtime;
      in_valid <= 1'b1;
      in_first <= 1'b1;
      in_data <= fe_from_case ? fe_word(fe_sample, 0) : random_word();
      fe_element = 1;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end
  end

  // Queued at a rising edge, so that the stream process picks it up at a known falling edge
  task automatic fe_queue(input int first, input int count, input int period);
    @(posedge clk_core);
    fe_next = first;
    fe_left = count;
    fe_period = period;
    fe_case_done = first;
  endtask

  // Image-memory writer
  int ready_mode = READY_LEVEL;
  bit ready_level = 1'b1;
  int ready_low_left = 0;

  always @(negedge clk_core) begin
    if (ready_mode == READY_RANDOM) begin
      if (ready_low_left > 0) begin
        det_ready <= 1'b0;
        ready_low_left--;
      end else if (random_word() % 96 == 0) begin
        logic [31:0] draw;
        draw = random_word();
        ready_low_left = draw[0] ? int'(draw[9:8]) : 4 + int'(draw[15:8] % 36);
        det_ready <= 1'b0;
      end else begin
        det_ready <= 1'b1;
      end
    end else begin
      det_ready <= ready_level;
    end
  end

  // Changed at a rising edge: det_ready follows at the next falling edge and the block sees it
  // at the rising edge after that.
  task automatic set_ready(input bit level);
    @(posedge clk_core);
    ready_level = level;
  endtask

  // Record scoreboard
  // Transfers are judged at the falling edge: det_valid and det_record as they stood through
  // the cycle, and det_ready before the writer changes it.
  int expect_total = 0;
  int received = 0;
  int best_checked [8] = '{default: 0};
  int saturated_checked = 0;
  longint record_cycle [RECORDS_LOGGED];
  longint record_ready [RECORDS_LOGGED];
  longint ready_cycles = 0;
  bit score_prev_valid = 1'b0;
  logic [39:0] score_prev_record = '0;
  bit score_reset_seen = 1'b0;

  always @(negedge rst_core_n) score_reset_seen = 1'b1;

  // A ping longer than its case has its later records checked for order alone.
  always @(negedge clk_core) begin
    if (det_ready === 1'b1) ready_cycles++;
    if (checks_on && rst_core_n && !score_reset_seen && score_prev_valid && det_ready === 1'b1) begin
      if (received >= expect_total)
        fail($sformatf("unexpected record %s after %0d records of case %s", describe(score_prev_record),
                       received, case_name));
      else if (received < case_record_count && score_prev_record !== case_expect[received])
        fail($sformatf("case %s record %0d: expected %s, got %s", case_name, received,
                       describe(case_expect[received]), describe(score_prev_record)));
      else if (received >= case_record_count
               && (score_prev_record[39:22] !== {12'(received / BEAMS), 6'(received % BEAMS)}
                   || int'(score_prev_record[21:19]) >= hyps))
        fail($sformatf("record %0d past case %s: expected range %0d beam %0d, got %s", received, case_name,
                       received / BEAMS, received % BEAMS, describe(score_prev_record)));
      if (received < RECORDS_LOGGED) begin
        record_cycle[received] = cycle;
        record_ready[received] = ready_cycles;
      end
      received++;
      records_checked++;
      best_checked[score_prev_record[21:19]]++;
      if (score_prev_record[18:0] == '1) saturated_checked++;
    end
    if (checks_on && !rst_core_n && det_valid !== 1'b0) fail("det_valid is not 0 while rst_core_n is asserted");
    score_reset_seen = !rst_core_n;
    score_prev_valid = det_valid === 1'b1;
    score_prev_record = det_record;
  end

  task automatic expect_records(input int total);
    @(posedge clk_core);
    expect_total = total;
    received = 0;
  endtask

  // No further record may arrive until the next expect_records
  task automatic expect_no_more();
    @(posedge clk_core);
    expect_total = received;
  endtask

  task automatic wait_records(input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (received < count) begin
      @(negedge clk_core);
      if (cycle > deadline)
        fail($sformatf("case %s: only %0d of %0d records arrived within %0d cycles", case_name, received, count, limit));
    end
  endtask

  bit writer_check = 1'b0;

  det_checker u_det_checker (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .enable       (checks_on),
    .writer_check (writer_check),
    .det_valid    (det_valid),
    .det_record   (det_record),
    .det_ready    (det_ready)
  );

  // Register port host
  // The request and its fields change at falling edges of clk_cfg (or at a reset release) and
  // cfg_ack is sampled at falling edges.
  // The next request may follow in the cycle after cfg_ack.
  bit host_busy = 1'b0;
  bit host_abandoned = 1'b0;
  bit host_start_now = 1'b0;
  realtime host_free_time = -1.0;
  int last_ack_latency = 0;
  realtime last_ack_time = 0.0;

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    if (host_start_now) host_start_now = 1'b0;
    else if ($realtime != host_free_time) @(negedge clk_cfg);
    while (rst_cfg_n !== 1'b1) @(negedge clk_cfg);
    host_abandoned = 1'b0;
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    host_busy = 1'b1;
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    waited = 0;
    while (!done && !host_abandoned) begin
      @(negedge clk_cfg);
      waited++;
      if (!host_abandoned && cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        error = cfg_error;
        done = 1'b1;
        last_ack_latency = waited;
        last_ack_time = $realtime;
      end else if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for the %s of 0x%03h", CFG_TIMEOUT,
                       write ? "write" : "read", addr));
      end
    end
    if (done) begin
      cfg_req <= 1'b0;
      host_busy = 1'b0;
    end
    host_free_time = $realtime;
    cfg_accesses++;
    if (verbose)
      $display("%0.1f ns: cfg %s 0x%03h %08h -> %s error %0d rdata %08h", $realtime, write ? "write" : "read", addr,
               wdata, done ? "ack" : "abandoned", error, rdata);
  endtask

  // A cfg reset takes the host down with the port: the request drops and the fields are left
  // at a write of all ones to SCALE, so a port that uses them unqualified is seen to.
  always @(negedge rst_cfg_n) begin
    host_abandoned = 1'b1;
    host_busy = 1'b0;
    cfg_req <= 1'b0;
    cfg_write <= 1'b1;
    cfg_addr <= ADDR_SCALE;
    cfg_wdata <= '1;
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                           input string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    cfg_access(1'b1, addr, data, rdata, error, done);
    if (!done) fail($sformatf("%s: write of 0x%03h abandoned", what, addr));
    if (error !== expect_error)
      fail($sformatf("%s: write of %08h to 0x%03h gave cfg_error %0d, expected %0d", what, data, addr, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error,
                          input string what);
    bit error;
    bit done;
    cfg_access(1'b0, addr, 32'h0, data, error, done);
    if (!done) fail($sformatf("%s: read of 0x%03h abandoned", what, addr));
    if (error !== expect_error)
      fail($sformatf("%s: read of 0x%03h gave cfg_error %0d, expected %0d", what, addr, error, expect_error));
    if (expect_error && data !== 32'h0)
      fail($sformatf("%s: failed read of 0x%03h returned %08h, expected 0", what, addr, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data, 1'b0, what);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // cfg_ack rules: one cycle, only for an outstanding request, never from a port in reset.
  int core_reset_cfg_edges = 0;
  bit ack_prev = 1'b0;
  bit busy_at_edge = 1'b0;

  always @(posedge clk_cfg) begin
    core_reset_cfg_edges <= rst_core_n ? 0 : core_reset_cfg_edges + 1;
    busy_at_edge <= host_busy;
  end

  always @(negedge clk_cfg) begin
    if (checks_on && cfg_ack !== 1'b0) begin
      if (cfg_ack !== 1'b1) fail("cfg_ack is unknown");
      if (rst_cfg_n !== 1'b1) fail("cfg_ack while rst_cfg_n is asserted");
      if (ack_prev) fail("cfg_ack high for more than one cycle");
      if (!busy_at_edge) fail("cfg_ack without an outstanding request");
      if (core_reset_cfg_edges >= 3) fail("cfg_ack while the core is in reset");
    end
    ack_prev = cfg_ack === 1'b1;
  end

  // The assertion of rst_core_n takes cfg_ack down at once, and no acknowledge may leave until
  // the release has passed a clk_cfg synchronizer of at least two flops. A reset pulse between
  // two edges counts, so the edges are counted from a flag and not from the level alone.
  localparam real ACK_PROBE_NS = 0.5;
  int edges_since_core_release = 1000;
  bit core_reset_since_edge = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_since_edge = 1'b1;
    #(ACK_PROBE_NS);
    if (checks_on && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b %0.1f ns after rst_core_n asserted", cfg_ack, ACK_PROBE_NS));
  end

  always @(posedge clk_cfg) begin
    if (rst_core_n !== 1'b1) edges_since_core_release = 0;
    else if (core_reset_since_edge) edges_since_core_release = 1;
    else if (edges_since_core_release < 1000) edges_since_core_release++;
    core_reset_since_edge = rst_core_n !== 1'b1;
    #(ACK_PROBE_NS);
    if (checks_on && cfg_ack === 1'b1 && edges_since_core_release == 0)
      fail("cfg_ack raised at a clk_cfg edge while rst_core_n is asserted");
    else if (checks_on && cfg_ack === 1'b1 && edges_since_core_release <= 2)
      fail($sformatf("cfg_ack raised at clk_cfg edge %0d after the release of rst_core_n, before its synchronizer",
                     edges_since_core_release));
  end

  // Register file helpers
  function automatic bit table_word_used(input logic [11:0] addr);
    int index;
    index = int'(addr[7:0]);
    if (addr >= ADDR_GEO && addr < ADDR_REP0) return index < 128 || index <= 128 + (case_ping_len >> 5);
    if (addr >= ADDR_REP0 && addr < ADDR_REP2 + 12'h100) return int'(addr[7:4]) == case_pulse;
    return 1'b1;
  endfunction

  // Table words that the ping never reads are skipped unless +full_tables is given, because the
  // register port is slow against the core and every core reset calls for a reload.
  bit full_tables = 1'b0;

  function automatic logic [31:0] setting_mask(input logic [11:0] addr);
    case (addr)
      ADDR_PING_LEN: return 32'h0000_0FFF;
      ADDR_SCALE: return 32'h0000_1F0F;
      ADDR_D0, ADDR_KAPPA: return 32'h0000_FFFF;
      ADDR_PULSE: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  task automatic load_config();
    for (int i = 0; i < case_config_words; i++) begin
      if (full_tables || table_word_used(case_config[i][43:32]))
        reg_write(case_config[i][43:32], case_config[i][31:0], 1'b0, {"config of ", case_name});
    end
    for (logic [11:0] addr = ADDR_PING_LEN; addr <= ADDR_PULSE; addr++)
      reg_expect(addr, config_value(addr) & setting_mask(addr), {"config of ", case_name});
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    reg_expect(ADDR_STATUS, expected, what);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, 32'h4B42_0000 + hyps, what);
    reg_expect(ADDR_CTRL, 32'h0, what);
    reg_expect(ADDR_STATUS, 32'h0, what);
    reg_expect(ADDR_PING_LEN, 32'h0, what);
    reg_expect(ADDR_SCALE, 32'h0, what);
    reg_expect(ADDR_D0, 32'h0, what);
    reg_expect(ADDR_KAPPA, 32'h0, what);
    reg_expect(ADDR_PULSE, 32'h0, what);
    for (int e = 0; e < ELEMENTS; e++) reg_expect(ADDR_APOD + 12'(e), 32'h8000, what);
  endtask

  // Pings
  // The arm is written just after a sample has gone by, so that no in_first can meet it.
  task automatic arm_ping(input int count, input int period);
    longint start_before;
    if (fe_filler || fe_left > 0 || fe_element < ELEMENTS) begin
      while (fe_element < ELEMENTS || cycle - fe_last_start > SAMPLE_CYCLES - 400) @(negedge clk_core);
    end
    start_before = fe_last_start;
    reg_write(ADDR_CTRL, 32'h1, 1'b0, {"arm for ", case_name});
    if (fe_last_start != start_before) fail("an element sample started while the arm was in flight");
    fe_queue(0, count, period);
  endtask

  task automatic start_ping(input string name, input bit check_writer);
    load_case(name);
    load_config();
    reg_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_CLIP, 1'b0, "status clear");
    check_status(32'h0, {"status before ", name});
    expect_records(case_record_count);
    writer_check = check_writer;
    arm_ping(case_sample_count, SAMPLE_CYCLES);
  endtask

  bit keep_clip = 1'b0;

  task automatic finish_ping();
    logic [31:0] value;
    int polls;
    longint limit;
    limit = longint'(case_sample_count + 4) * SAMPLE_CYCLES * (ready_mode == READY_RANDOM ? 2 : 1);
    wait_records(case_record_count, limit);
    polls = 0;
    value = 32'h1;
    while (value[0]) begin
      reg_read(ADDR_CTRL, value, 1'b0, "ping end");
      if (++polls > 20) fail($sformatf("case %s: CTRL still reads 1 after its last record", case_name));
    end
    writer_check = 1'b0;
    check_status(case_clip ? STATUS_CLIP : 32'h0, {"status after ", case_name});
    if (case_clip && !keep_clip) reg_write(ADDR_STATUS, STATUS_CLIP, 1'b0, "clip clear");
    pings_checked++;
    $display("ping %s: %0d records exact", case_name, case_record_count);
  endtask

  task automatic run_ping(input string name, input bit check_writer);
    start_ping(name, check_writer);
    finish_ping();
  endtask

  // Resets
  task automatic core_reset_pulse(input real hold_ns);
    if (verbose) $display("%0.1f ns: rst_core_n asserted for %0.1f ns", $realtime, hold_ns);
    rst_core_n = 1'b0;
    #(hold_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] id;
    #(1.0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    #(3.1);
    rst_cfg_n = 1'b1;
    #(17.9);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    checks_on = 1'b1;
    reg_read(ADDR_ID, id, 1'b0, "ID after power-up");
    if (id[31:16] != 16'h4B42 || id[15:0] < 3 || id[15:0] > 5) fail($sformatf("ID reads %08h", id));
    hyps = int'(id[15:0]);
  endtask

  // Workload: two pings with an idle window between them, for throughput and power
  task automatic test_workload();
    longint busy_cycles;
    real per_record;
    real per_record_max;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    longint idle_slot;
    string names [2];
    names[0] = "workload_a";
    names[1] = "workload_b";
    watchdog_cycles = 220000;
    fe_filler = 1'b1;
    busy_cycles = 0;
    per_record_max = 0.0;
    for (int p = 0; p < 2; p++) begin
      if (p == 1) begin
        // idle window of four whole sample periods of filler
        idle_slot = fe_last_start;
        while (fe_last_start == idle_slot) @(negedge clk_core);
        idle_start = fe_last_start_time;
        idle_slot = fe_last_start;
        while (fe_last_start < idle_slot + 4 * SAMPLE_CYCLES) @(negedge clk_core);
        idle_end = fe_last_start_time;
      end
      start_ping(names[p], 1'b1);
      wait_records(case_record_count, longint'(case_sample_count + 4) * SAMPLE_CYCLES);
      for (int m = 0; m <= case_ping_len; m++) begin
        longint span;
        span = record_cycle[m * BEAMS + BEAMS - 1] - record_cycle[m * BEAMS];
        span = span + (span + BEAMS - 2) / (BEAMS - 1);
        if (span > busy_cycles) busy_cycles = span;
      end
      per_record = real'(record_cycle[case_record_count - 1] - record_cycle[0]) / real'(case_record_count - 1);
      if (per_record > per_record_max) per_record_max = per_record;
      if (p == 0) begin
        busy_start = fe_start_time[1];
        busy_end = fe_start_time[case_sample_count - 1];
      end
      finish_ping();
    end
    $display("FIGURE busy_cycles %0d", busy_cycles);
    $display("FIGURE cycles_per_record %0.2f", per_record_max);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // Backpressure: a random writer that keeps the port contract
  task automatic test_backpressure();
    watchdog_cycles = 160000;
    ready_mode = READY_RANDOM;
    run_ping("workload_b", 1'b1);
    ready_mode = READY_LEVEL;
  endtask

  // det_ready falls at every phase of the record spacing, for stops of several lengths
  task automatic test_stop_phases();
    int lengths [5];
    int events;
    lengths = '{1, 2, 3, 5, 20};
    watchdog_cycles = 80000;
    start_ping("saturation", 1'b1);
    events = 0;
    foreach (lengths[i]) begin
      for (int phase = 0; phase < 16; phase++) begin
        int seen;
        longint mark;
        seen = received;
        while (received == seen) @(negedge clk_core);
        mark = record_cycle[received - 1];
        while (cycle < mark + 2 + phase) @(posedge clk_core);
        ready_level = 1'b0;
        repeat (lengths[i]) @(posedge clk_core);
        ready_level = 1'b1;
        repeat ((5 * lengths[i] > 100) ? 5 * lengths[i] : 100) @(posedge clk_core);
        events++;
        if (received >= case_record_count - 2) fail("stop_phases: the ping ended before every stop was made");
      end
    end
    $display("stop_phases: %0d stops made", events);
    finish_ping();
  endtask

  // Overrun
  int trials_done = 0;

  // One aborted ping. The stop comes either a number of cycles after the first record (to meet
  // every phase of the record spacing) or after the last element of sample 0 (to meet the end of
  // the sample's issue). Then samples 1 to 3 bring the lag to 3, and sample 4 aborts.
  task automatic overrun_trial(input bit at_sample_end, input int offset);
    longint stop;
    int at_stop;
    bit valid_at_stop;
    logic [31:0] value;
    string what;
    what = $sformatf("overrun trial %0d (%s + %0d)", trials_done, at_sample_end ? "sample end" : "first record", offset);
    reg_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_CLIP, 1'b0, what);
    expect_records(case_record_count);
    arm_ping(1, SAMPLE_CYCLES);
    while (fe_case_done < 1) @(negedge clk_core);
    if (at_sample_end) begin
      stop = fe_end_cycle[0] + offset;
    end else begin
      wait_records(1, 4 * SAMPLE_CYCLES);
      stop = record_cycle[0] + 2 + offset;
    end
    if (cycle >= stop) fail($sformatf("%s: stop point %0d already passed", what, stop));
    while (cycle < stop) @(posedge clk_core);
    ready_level = 1'b0;
    repeat (3) @(negedge clk_core);
    at_stop = received;
    valid_at_stop = det_valid === 1'b1;
    repeat (8) @(negedge clk_core);
    fe_queue(1, 3, ELEMENTS);
    while (fe_case_done < 4) @(negedge clk_core);
    repeat (16) @(negedge clk_core);
    reg_expect(ADDR_CTRL, 32'h1, {what, ", lag 3"});
    reg_read(ADDR_STATUS, value, 1'b0, what);
    if (value[2:0] != 3'b001) fail($sformatf("%s: STATUS %08h with the lag at 3, expected active and no overrun", what, value));
    fe_queue(4, 1, ELEMENTS);
    while (fe_case_done < 5) @(negedge clk_core);
    repeat (8) @(negedge clk_core);
    check_status(STATUS_OVERRUN, {what, ", after the abort"});
    reg_expect(ADDR_CTRL, 32'h0, {what, ", after the abort"});
    set_ready(1'b1);
    repeat (64) @(negedge clk_core);
    if (received - at_stop > FIFO_RECORDS + 1)
      fail($sformatf("%s: %0d records arrived after the stop, more than the FIFO holds", what, received - at_stop));
    if (valid_at_stop && received == at_stop) fail($sformatf("%s: the record waiting at the stop was lost", what));
    expect_no_more();
    reg_write(ADDR_STATUS, STATUS_OVERRUN, 1'b0, what);
    check_status(32'h0, {what, ", after clearing overrun"});
    trials_done++;
  endtask

  int phase_trials = 16;
  int end_first = 1018;
  int end_trials = 32;

  task automatic test_overrun();
    watchdog_cycles = 300000;
    void'($value$plusargs("end_first=%d", end_first));
    void'($value$plusargs("end_trials=%d", end_trials));
    load_case("workload_b");
    load_config();
    for (int offset = 0; offset < phase_trials; offset++) overrun_trial(1'b0, offset);
    for (int offset = end_first; offset < end_first + end_trials; offset++) overrun_trial(1'b1, offset);
    $display("overrun: %0d aborted pings, every delivered record a prefix of the expected ones", trials_done);
    run_ping("short", 1'b1);
  endtask

  // Backlog
  // A sample that waits behind another starts as that one is issued, so records stay 16 cycles
  // apart across the boundary. Range sample 0 meets an idle engine and gives the latency from
  // element 47 to the first record, and we call a sample waiting when its element 47 went in at
  // least 64 cycles before the one ahead had been issued. Only cycles with det_ready high count.
  localparam int BACKLOG_STALL = 3000;
  localparam int LONG_PING = 100;
  localparam int LONG_STALL = 3990;
  localparam int LONG_STALL_AFTER = 100;
  localparam int LONG_STALL_SAMPLE = 6;

  task automatic check_backlog_spacing(input longint stall_end);
    int waiting;
    int spacing;
    longint latency;
    latency = record_cycle[0] - fe_end_cycle[0];
    waiting = 0;
    for (int m = 1; m <= case_ping_len; m++) begin
      int first;
      first = m * BEAMS;
      if (fe_end_cycle[m] + latency + 64 >= record_cycle[first - BEAMS] + 1024 || record_cycle[first - BEAMS] <= stall_end)
        continue;
      waiting++;
      for (int r = first - BEAMS + 1; r < first + BEAMS; r++) begin
        spacing = int'(record_ready[r] - record_ready[r - 1]);
        if (spacing != 16)
          fail($sformatf("record %0d of range sample %0d came %0d cycles after the one before, expected 16 (range sample %0d waiting)",
                         r % BEAMS, r / BEAMS, spacing, m));
      end
      spacing = int'(record_ready[first] - record_ready[first - BEAMS]);
      if (spacing != 1024)
        fail($sformatf("range sample %0d started %0d cycles after range sample %0d while waiting for it, expected 1024",
                       m, spacing, m - 1));
    end
    if (failed) return;
    $display("backlog: %0d range samples waited for the one before, every boundary 16 cycles (latency %0d)", waiting,
             latency);
    if (waiting < 8) fail($sformatf("only %0d range samples waited behind another, expected at least 8", waiting));
  endtask

  task automatic test_backlog();
    logic [31:0] value;
    longint stall_end;
    longint stall_at;
    longint last_progress;
    int seen;
    int polls;
    bit pattern_on;
    bit pattern_done;
    watchdog_cycles = 240000;

    // A stall early in the ping, then det_ready high
    start_ping("workload_b", 1'b0);
    wait_records(BEAMS + 1, 3 * SAMPLE_CYCLES);
    while (cycle < record_cycle[BEAMS] + 2) @(posedge clk_core);
    ready_level = 1'b0;
    repeat (BACKLOG_STALL) @(posedge clk_core);
    ready_level = 1'b1;
    stall_end = cycle + 4;
    finish_ping();
    check_backlog_spacing(stall_end);

    // A long ping in steady state meets one long stall, and det_ready is high for exactly
    // 1,024 of every 1,280 cycles after it. The lag the stall leaves is never made up, so the
    // engine must lose no cycle between samples. Records past the case are checked for order.
    load_case("workload_a");
    load_config();
    reg_write(ADDR_PING_LEN, 32'(LONG_PING - 1), 1'b0, "long ping length");
    for (int zone = 0; zone <= (LONG_PING - 1) >> 5; zone++)
      reg_write(ADDR_GEO + 12'd128 + 12'(zone), config_value(ADDR_GEO + 12'd128 + 12'(zone)), 1'b0, "long ping zones");
    reg_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_CLIP, 1'b0, "status clear");
    check_status(32'h0, "status before the long ping");
    expect_records(LONG_PING * BEAMS);
    writer_check = 1'b0;
    arm_ping(LONG_PING, SAMPLE_CYCLES);
    while (fe_case_done <= LONG_STALL_SAMPLE) @(negedge clk_core);
    stall_at = fe_end_cycle[LONG_STALL_SAMPLE] + LONG_STALL_AFTER;
    pattern_on = 1'b1;
    pattern_done = 1'b0;
    fork
      begin
        while (cycle < stall_at) @(posedge clk_core);
        ready_level = 1'b0;
        repeat (LONG_STALL) @(posedge clk_core);
        for (longint c = 0; pattern_on; c++) begin
          ready_level = c % SAMPLE_CYCLES < 1024;
          @(posedge clk_core);
        end
        ready_level = 1'b1;
        pattern_done = 1'b1;
      end
    join_none
    seen = received;
    last_progress = cycle;
    while (received < LONG_PING * BEAMS) begin
      @(negedge clk_core);
      if (received != seen) begin
        seen = received;
        last_progress = cycle;
      end else if (cycle - last_progress > 4 * SAMPLE_CYCLES) begin
        reg_read(ADDR_STATUS, value, 1'b0, "long ping");
        fail($sformatf("records stopped after %0d of %0d (range sample %0d) in the long ping, STATUS %08h%s",
                       received, LONG_PING * BEAMS, received / BEAMS, value, value[1] ? ", overrun set" : ""));
      end
    end
    pattern_on = 1'b0;
    wait (pattern_done);
    polls = 0;
    value = 32'h1;
    while (value[0]) begin
      reg_read(ADDR_CTRL, value, 1'b0, "end of the long ping");
      if (++polls > 20) fail("CTRL still reads 1 after the last record of the long ping");
    end
    reg_read(ADDR_STATUS, value, 1'b0, "after the long ping");
    if ((value & ~STATUS_CLIP) !== 32'h0) fail($sformatf("STATUS %08h after the long ping, expected 0 apart from clip", value));
    reg_write(ADDR_STATUS, STATUS_CLIP, 1'b0, "clip clear");
    pings_checked++;
    $display("backlog: long ping of %0d range samples, %0d records exact and %0d in order", LONG_PING,
             case_record_count, LONG_PING * BEAMS - case_record_count);
  endtask

  // Core reset
  // An access overlapping a core reset must complete. When its acknowledge comes after the
  // release it was performed after the release, so a write holds and a read sees reset values.
  task automatic core_reset_during_access(input int index);
    logic [31:0] rdata;
    logic [31:0] pattern;
    bit error;
    bit done;
    bit write;
    real offset;
    real hold;
    realtime release_time;
    bit after_release;
    write = index % 2 == 0;
    pattern = 32'h0000_1357 + 32'(index) * 32'h1111;
    offset = 3.7 + 41.3 * index;
    hold = 37.5 + 93.1 * (index % 3);
    if (!write) reg_write(ADDR_PING_LEN, 32'h0000_0123, 1'b0, "core reset setup");
    fork
      cfg_access(write, write ? ADDR_D0 : ADDR_PING_LEN, pattern, rdata, error, done);
      begin
        @(negedge clk_cfg);
        #(offset);
        core_reset_pulse(hold);
        release_time = $realtime;
      end
    join
    if (!done || error) fail($sformatf("core reset during access %0d: done %0d error %0d", index, done, error));
    after_release = last_ack_time > release_time;
    if (after_release) acks_after_release++;
    else acks_before_release++;
    if (write) begin
      reg_read(ADDR_D0, rdata, 1'b0, "core reset during a write");
      if (rdata !== (after_release ? pattern : 32'h0))
        fail($sformatf("core reset %0.1f ns into a write of D0 %08h, acknowledged %s the release: D0 reads %08h",
                       offset, pattern, after_release ? "after" : "before", rdata));
    end else begin
      if (rdata !== (after_release ? 32'h0 : 32'h123))
        fail($sformatf("core reset %0.1f ns into a read of PING_LEN 123, acknowledged %s the release: read %08h",
                       offset, after_release ? "after" : "before", rdata));
    end
  endtask

  // Core reset alone, then an access presented at the release
  task automatic core_reset_then_access(input real hold, input logic [11:0] addr, input logic [31:0] expected);
    core_reset_pulse(hold);
    host_start_now = 1'b1;
    reg_expect(addr, expected, "access in the first cycle after a core reset");
  endtask

  // Core reset on an idle port, then an access well after the release
  // By then the release has long passed the port's synchronizers, so the access must be as quick
  // as one made before the reset. One cycle of slack covers the drift of clk_cfg against clk_core.
  task automatic core_reset_then_late_access(input real hold);
    int settled_latency;
    repeat (16) @(negedge clk_cfg);
    reg_expect(ADDR_ID, 32'h4B42_0000 + hyps, "access before an idle core reset");
    settled_latency = last_ack_latency;
    repeat (4) @(negedge clk_cfg);
    #(6.1);
    core_reset_pulse(hold);
    repeat (16) @(negedge clk_cfg);
    reg_expect(ADDR_ID, 32'h4B42_0000 + hyps, "access well after an idle core reset");
    if (last_ack_latency > settled_latency + 1)
      fail($sformatf("an access well after an idle core reset took %0d clk_cfg cycles, %0d before the reset",
                     last_ack_latency, settled_latency));
  endtask

  // det_ready falls just before the next record is due, so that it waits at the port
  task automatic stall_with_record_waiting();
    for (int tries = 0; tries < 8; tries++) begin
      int seen;
      longint mark;
      seen = received;
      while (received == seen) @(negedge clk_core);
      mark = record_cycle[received - 1];
      while (cycle < mark + 14) @(posedge clk_core);
      ready_level = 1'b0;
      repeat (24) @(negedge clk_core);
      if (det_valid === 1'b1) return;
      set_ready(1'b1);
    end
    fail("no record could be kept waiting at the port");
  endtask

  int tag_reset_phase = 4;

  task automatic test_reset_core();
    watchdog_cycles = 100000;
    fe_filler = 1'b1;

    // During a ping, with a record waiting at the port
    start_ping("workload_b", 1'b0);
    wait_records(BEAMS + 10, 3 * SAMPLE_CYCLES);
    stall_with_record_waiting();
    #(3.3);
    fork
      core_reset_pulse(163.9);
      expect_no_more();
    join
    fe_queue(0, 0, SAMPLE_CYCLES);
    set_ready(1'b1);
    host_start_now = 1'b1;
    reg_expect(ADDR_PING_LEN, 32'h0, "access in the first cycle after a core reset");
    check_reset_values("registers after a core reset in a ping");

    // While the engine runs, with a range tag between its load in the sum lanes and its take at
    // the beam combine. The lanes hold one in flight from 1 to 6 cycles after a record, so the
    // reset comes at 4.
    void'($value$plusargs("tag_reset_phase=%d", tag_reset_phase));
    start_ping("short", 1'b0);
    wait_records(BEAMS + 8, 3 * SAMPLE_CYCLES);
    while (cycle < record_cycle[BEAMS + 7] + tag_reset_phase) @(posedge clk_core);
    #(2.9);
    fork
      core_reset_pulse(71.3);
      expect_no_more();
    join
    fe_queue(0, 0, SAMPLE_CYCLES);
    host_start_now = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0, "access in the first cycle after a core reset");

    // During register requests, at phases across the handshake
    for (int i = 0; i < 8; i++) core_reset_during_access(i);

    // Idle, then an access at the release
    @(negedge clk_core);
    #(2.2);
    core_reset_then_access(51.3, ADDR_ID, 32'h4B42_0000 + hyps);
    @(negedge clk_cfg);
    #(11.0);
    core_reset_then_access(88.8, ADDR_CTRL, 32'h0);
    core_reset_then_late_access(63.4);
    check_reset_values("registers after core resets during requests");

    // During a ping, in the middle of an element sample
    start_ping("dr7_clip", 1'b0);
    wait_records(2 * BEAMS + 5, 4 * SAMPLE_CYCLES);
    while (fe_element != 20) @(negedge clk_core);
    #(1.9);
    fork
      core_reset_pulse(40.6);
      expect_no_more();
    join
    fe_queue(0, 0, SAMPLE_CYCLES);
    host_start_now = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0, "access in the first cycle after a core reset");
    check_reset_values("registers after a core reset in an element sample");

    // Tables reloaded with other data
    run_ping("short", 1'b1);
    $display("reset_core: %0d overlapped accesses acknowledged after the release, %0d before it",
             acks_after_release, acks_before_release);
  endtask

  // Core reset against the register handshake
  // This host samples cfg_ack just before each rising clk_cfg edge, as a host clocked by clk_cfg
  // does, or at the falling edge like cfg_access. It raises a request at the current time and
  // returns at the first point where the next request may be presented.
  realtime edge_ack_launch = 0.0;
  realtime edge_ack_seen = 0.0;

  function automatic string pick(input bit choice, input string chosen, input string other);
    return choice ? chosen : other;
  endfunction

  task automatic edge_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    host_busy = 1'b1;
  endtask

  task automatic edge_drop();
    cfg_req <= 1'b0;
    host_busy = 1'b0;
    host_free_time = -1.0;
  endtask

  task automatic edge_access(input bit at_fall, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error);
    int waited;
    edge_request(write, addr, wdata);
    waited = 0;
    forever begin
      @(negedge clk_cfg);
      if (!at_fall) #(CFG_HALF - ACK_PROBE_NS);
      if (cfg_ack === 1'b1) break;
      if (++waited > CFG_TIMEOUT)
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for the %s of 0x%03h", CFG_TIMEOUT,
                       pick(write, "write", "read"), addr));
    end
    rdata = cfg_rdata;
    error = cfg_error;
    edge_ack_seen = $realtime;
    edge_ack_launch = $realtime - (at_fall ? CFG_HALF : 2.0 * CFG_HALF - ACK_PROBE_NS);
    cfg_accesses++;
    if (verbose)
      $display("%0.1f ns: edge host %s 0x%03h %08h -> error %0d rdata %08h (launched %0.1f ns)", $realtime,
               pick(write, "write", "read"), addr, wdata, error, rdata, edge_ack_launch);
    if (!at_fall) @(negedge clk_cfg);
  endtask

  task automatic edge_expect(input bit at_fall, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit error;
    edge_access(at_fall, write, addr, wdata, rdata, error);
    if (error !== 1'b0 || rdata !== expected)
      fail($sformatf("%s: %s of 0x%03h acknowledged with cfg_error %0d and cfg_rdata %08h, expected 0 and %08h", what,
                     pick(write, "write", "read"), addr, error, rdata, expected));
  endtask

  // clk_cfg cycles after which clk_cfg and clk_core return to the same phase (125 at 12.5 ns),
  // so that an access repeated that many cycles later is acknowledged at the same edge
  int phase_cycles = 0;

  function automatic int find_phase_cycles();
    for (int n = 16; n <= 400; n++) begin
      real cores;
      cores = n * 2.0 * CFG_HALF / core_period;
      if (cores - $floor(cores) < 1.0e-6 || $ceil(cores) - cores < 1.0e-6) return n;
    end
    return 125;
  endfunction

  int handshake_trials = 0;
  int handshake_after_release = 0;
  int handshake_aligned = 0;

  // One access with a core reset pulse placed against the edge that would launch its
  // acknowledge: a probe finds that edge, and the trial repeats the access at the same phase.
  // kind 0 writes SCALE, 1 reads REP0[1] and 2 reads APOD[5]. Requests that follow the trial's
  // acknowledge at once must each get their own reply.
  task automatic handshake_trial(input int kind, input real offset, input real hold, input bit at_fall);
    logic [11:0] addr;
    logic [31:0] prior;
    logic [31:0] settled;
    logic [31:0] probe_data;
    logic [31:0] trial_data;
    logic [31:0] rdata;
    logic [31:0] kappa;
    logic [31:0] word;
    bit error;
    bit write;
    bit seen_before;
    realtime probe_start;
    realtime assert_at;
    string what;
    write = kind == 0;
    case (kind)
      0: addr = ADDR_SCALE;
      1: addr = ADDR_REP0 + 12'd1;
      default: addr = ADDR_APOD + 12'd5;
    endcase
    what = $sformatf("core reset of %0.1f ns at %0.1f ns from the edge that launches the acknowledge of the %s of 0x%03h (%s host)",
                     hold, offset, pick(write, "write", "read"), addr, pick(at_fall, "falling-edge", "rising-edge"));
    probe_data = 32'h0000_0A05 + 32'(handshake_trials % 5) * 32'h0101;
    trial_data = probe_data ^ 32'h0000_1302;
    prior = 32'h0000_1234 + 32'(handshake_trials) * 32'h0010;
    if (kind == 1) prior = random_word();
    if (kind != 0) reg_write(addr, prior, 1'b0, what);

    // probe, from a port that has long been idle, as the trial's is
    repeat (16) @(negedge clk_cfg);
    probe_start = $realtime;
    edge_access(at_fall, write, addr, probe_data, rdata, error);
    edge_drop();
    if (error !== 1'b0 || rdata !== (write ? 32'h0 : prior))
      fail($sformatf("%s: the probe got cfg_error %0d and cfg_rdata %08h", what, error, rdata));
    assert_at = edge_ack_launch + phase_cycles * 2.0 * CFG_HALF + offset;
    while ($realtime < probe_start + phase_cycles * 2.0 * CFG_HALF - 1.0) @(negedge clk_cfg);

    // trial
    // When the pulse comes after the predicted edge, cfg_ack is looked at just after that edge
    // to confirm the prediction.
    fork
      begin
        if (offset > 2.0 * ACK_PROBE_NS) begin
          #(assert_at - offset + ACK_PROBE_NS - $realtime);
          if (cfg_ack === 1'b1) handshake_aligned++;
          else begin
            $display("note: %s: no acknowledge at the edge that the probe predicts", what);
            bench_notes++;
          end
        end
        #(assert_at - $realtime);
        core_reset_pulse(hold);
      end
    join_none
    edge_access(at_fall, write, addr, trial_data, rdata, error);
    seen_before = edge_ack_seen < assert_at;
    if (!seen_before) handshake_after_release++;
    if (error !== 1'b0) fail($sformatf("%s: acknowledged with cfg_error 1", what));
    if (write) begin
      if (rdata !== 32'h0) fail($sformatf("%s: the write was acknowledged with cfg_rdata %08h, expected 0", what, rdata));
      settled = seen_before ? 32'h0 : trial_data & setting_mask(ADDR_SCALE);
      edge_expect(at_fall, 1'b0, ADDR_SCALE, 32'h0, settled,
                  $sformatf("%s, acknowledged %s the assertion", what, pick(seen_before, "before", "after")));
    end else begin
      if (kind == 2 && rdata !== (seen_before ? prior : 32'h8000))
        fail($sformatf("%s: read %08h, acknowledged %s the assertion, expected %08h", what, rdata,
                       pick(seen_before, "before", "after"), seen_before ? prior : 32'h8000));
      if (kind == 1 && seen_before && rdata !== prior)
        fail($sformatf("%s: read %08h, acknowledged before the assertion, expected %08h", what, rdata, prior));
    end

    // requests that follow at once
    kappa = 32'h0000_3000 + 32'(handshake_trials) * 32'h0107;
    word = random_word();
    edge_expect(at_fall, 1'b1, ADDR_KAPPA, kappa, 32'h0, {what, ", next request"});
    edge_expect(at_fall, 1'b0, ADDR_KAPPA, 32'h0, kappa & 32'hFFFF, {what, ", next request"});
    edge_expect(at_fall, 1'b1, ADDR_REP0 + 12'd2, word, 32'h0, {what, ", next request"});
    edge_expect(at_fall, 1'b0, ADDR_REP0 + 12'd2, 32'h0, word, {what, ", next request"});
    edge_expect(at_fall, 1'b0, ADDR_ID, 32'h0, 32'h4B42_0000 + hyps, {what, ", next request"});
    edge_expect(at_fall, 1'b0, ADDR_APOD + 12'd6, 32'h0, 32'h8000, {what, ", next request"});
    edge_expect(at_fall, 1'b0, ADDR_PING_LEN, 32'h0, 32'h0, {what, ", next request"});
    edge_drop();

    // no stray acknowledge may follow
    repeat (12) @(negedge clk_cfg);
    if (rst_core_n !== 1'b1) fail($sformatf("%s: the reset pulse outlasted the trial", what));
    handshake_trials++;
  endtask

  // Core reset on an idle port, then a write raised at the release or in the cycle after
  task automatic release_then_write(input real hold, input bit wait_fall, input bit at_fall,
                                    input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    string what;
    what = $sformatf("write raised %s a core reset of %0.1f ns", pick(wait_fall, "in the cycle after", "at the release of"),
                     hold);
    repeat (4) @(negedge clk_cfg);
    #(9.7 + hold / 7.0);
    core_reset_pulse(hold);
    if (wait_fall) @(negedge clk_cfg);
    edge_access(at_fall, 1'b1, ADDR_SCALE, value, rdata, error);
    if (error !== 1'b0 || rdata !== 32'h0)
      fail($sformatf("%s: acknowledged with cfg_error %0d and cfg_rdata %08h", what, error, rdata));
    edge_expect(at_fall, 1'b0, ADDR_SCALE, 32'h0, value & setting_mask(ADDR_SCALE), what);
    edge_drop();
    repeat (12) @(negedge clk_cfg);
  endtask

  // Core reset swept across an access
  // kind 0 arms a ping (write 1 to CTRL), 1 writes APOD[9] and 2 reads PING_LEN. A probe of the same
  // kind measures the undisturbed acknowledge, and the trial repeats the access phase_cycles later,
  // at the same phase of the two clocks, with a reset pulse starting offset ns from that
  // acknowledge. The arm probe writes 0 to CTRL, which takes the same path and arms nothing.
  int sweep_trials [3] = '{default: 0};
  int sweep_after_assert [3] = '{default: 0};
  real sweep_ack_min = 1.0e9;
  real sweep_ack_max = 0.0;

  task automatic reset_sweep_trial(input int kind, input real offset, input real hold);
    logic [11:0] addr;
    logic [31:0] prior;
    logic [31:0] probe_data;
    logic [31:0] trial_data;
    logic [31:0] rdata;
    logic [31:0] after;
    logic [31:0] expected;
    bit error;
    bit after_error;
    bit write;
    bit seen_before;
    real ack_delay;
    realtime probe_start;
    realtime trial_start;
    realtime assert_at;
    string name;
    string what;

    write = kind != 2;
    prior = 32'h0;
    case (kind)
      0: begin
        addr = ADDR_CTRL;
        name = "ARM";
        probe_data = 32'h0;
        trial_data = 32'h1;
      end
      1: begin
        addr = ADDR_APOD + 12'd9;
        name = "write of APOD[9]";
        probe_data = 32'h0000_2A00 + 32'(sweep_trials[kind] % 7);
        trial_data = 32'h0000_5C31 + 32'(sweep_trials[kind]) * 32'h0013;
      end
      default: begin
        addr = ADDR_PING_LEN;
        name = "read of PING_LEN";
        probe_data = 32'h0;
        trial_data = 32'h0;
        prior = 32'h0000_0100 + 32'(sweep_trials[kind] % 200) * 32'h000B;
      end
    endcase
    if (kind == 2) reg_write(ADDR_PING_LEN, prior, 1'b0, {"setup of the ", name});

    // probe
    repeat (16) @(negedge clk_cfg);
    probe_start = $realtime;
    edge_access(1'b1, write, addr, probe_data, rdata, error);
    edge_drop();
    ack_delay = edge_ack_seen - probe_start;
    what = $sformatf("%s with a core reset of %0.1f ns from %0.1f ns before its acknowledge (%0.1f ns after the request)",
                     name, hold, -offset, ack_delay + offset);
    if (error !== 1'b0 || rdata !== prior)
      fail($sformatf("%s: the probe got cfg_error %0d and cfg_rdata %08h", what, error, rdata));
    if (ack_delay < sweep_ack_min) sweep_ack_min = ack_delay;
    if (ack_delay > sweep_ack_max) sweep_ack_max = ack_delay;

    // trial
    while ($realtime < probe_start + phase_cycles * 2.0 * CFG_HALF - 1.0) @(negedge clk_cfg);
    trial_start = $realtime;
    assert_at = trial_start + ack_delay + offset;
    fork
      begin
        #(assert_at - $realtime);
        core_reset_pulse(hold);
      end
    join_none
    edge_access(1'b1, write, addr, trial_data, rdata, error);
    seen_before = edge_ack_seen < assert_at;
    if (!seen_before) sweep_after_assert[kind]++;
    what = {what, pick(seen_before, ", acknowledged before the assertion", ", acknowledged after the assertion")};

    // read back, as the next request
    if (kind == 0) edge_access(1'b1, 1'b0, ADDR_CTRL, 32'h0, after, after_error);
    if (kind == 1) edge_access(1'b1, 1'b0, addr, 32'h0, after, after_error);
    edge_drop();
    if (kind != 2 && after_error !== 1'b0) fail($sformatf("%s: the read back got cfg_error 1", what));

    // A ping armed before the reset ends with it, so CTRL reads 1 only after an arm performed
    // after the release, and such an arm must not be reported as refused.
    case (kind)
      0: begin
        expected = seen_before ? 32'h0 : 32'h1;
        if (error !== 1'b0)
          fail($sformatf("%s: refused with cfg_error 1 and cfg_rdata %08h, and CTRL then reads %08h", what, rdata,
                         after));
        if (rdata !== 32'h0) fail($sformatf("%s: acknowledged with cfg_rdata %08h, expected 0", what, rdata));
        if (after !== expected) fail($sformatf("%s: CTRL then reads %08h, expected %08h", what, after, expected));
      end
      1: begin
        expected = seen_before ? 32'h8000 : trial_data & 32'hFFFF;
        if (error !== 1'b0 || rdata !== 32'h0)
          fail($sformatf("%s: acknowledged with cfg_error %0d and cfg_rdata %08h, expected 0 and 0", what, error,
                         rdata));
        if (after !== expected)
          fail($sformatf("%s of %04h: the weight then reads %08h, expected %08h", what, trial_data[15:0], after,
                         expected));
      end
      default: begin
        expected = seen_before ? prior : 32'h0;
        if (error !== 1'b0 || rdata !== expected)
          fail($sformatf("%s holding %08h: acknowledged with cfg_error %0d and cfg_rdata %08h, expected 0 and %08h",
                         what, prior, error, rdata, expected));
      end
    endcase

    // A ping left armed is ended by another core reset, because no element sample comes.
    if (kind == 0 && after[0]) begin
      @(negedge clk_cfg);
      #(9.4);
      core_reset_pulse(31.0);
    end
    repeat (4) @(negedge clk_cfg);
    if (rst_core_n !== 1'b1) fail($sformatf("%s: the reset pulse outlasted the trial", what));
    sweep_trials[kind]++;
  endtask

  // The sweep runs with no element stream, so an armed ping never starts and sends no record.
  // Offsets step by 10.3 ns to drift against both clocks' edges.
  task automatic reset_sweep();
    localparam int STEPS = 24;
    localparam real FIRST_OFFSET = -246.3;
    localparam real STEP = 10.3;
    real widths [5];
    bit filler;
    widths = '{2.3, 9.0, 21.7, 38.1, 61.6};
    filler = fe_filler;
    fe_filler = 1'b0;
    while (fe_element < ELEMENTS) @(negedge clk_core);
    watchdog_cycles += longint'(3 * STEPS * $size(widths)) * (phase_cycles * 8 + 400);

    // writes, reads, then arms
    for (int kind = 1; kind <= 3; kind++) begin
      for (int step = 0; step < STEPS; step++) begin
        foreach (widths[i]) reset_sweep_trial(kind % 3, FIRST_OFFSET + STEP * step, widths[i]);
      end
    end

    fe_filler = filler;
    $display("reset_core: %0d arms, %0d writes and %0d reads with a core reset of %0.1f to %0.1f ns from %0.1f to %0.1f ns before the acknowledge (undisturbed %0.1f to %0.1f ns), %0d acknowledged after the assertion",
             sweep_trials[0], sweep_trials[1], sweep_trials[2], widths[0], widths[$size(widths) - 1], -FIRST_OFFSET,
             -(FIRST_OFFSET + STEP * (STEPS - 1)), sweep_ack_min, sweep_ack_max,
             sweep_after_assert[0] + sweep_after_assert[1] + sweep_after_assert[2]);
  endtask

  task automatic test_reset_core_handshake();
    real after_launch [5];
    real before_launch [11];
    real widths [4];
    watchdog_cycles = cycle + 200000;
    phase_cycles = find_phase_cycles();
    after_launch = '{1.0, 5.0, 15.0, 25.0, 40.0};
    before_launch = '{-1.0, -5.0, -15.0, -25.0, -40.0, -49.0, -51.0, -60.0, -75.0, -90.0, -100.0};
    widths = '{7.0, 1.0, 25.0, 40.0};

    // A write whose acknowledge the reset meets, held 4 to 12 core cycles
    foreach (after_launch[i]) handshake_trial(0, after_launch[i], (4 + 2 * i) * core_period, 1'b0);
    foreach (before_launch[i]) handshake_trial(0, before_launch[i], (4 + (i % 5) * 2) * core_period, 1'b0);

    // Short pulses against a table read and a weight read, from two edges before the
    // acknowledge to after it
    for (int kind = 1; kind <= 2; kind++) begin
      for (int edges = -2; edges <= 0; edges++) begin
        foreach (after_launch[i]) begin
          handshake_trial(kind, after_launch[i] + edges * 2.0 * CFG_HALF, 7.0, 1'b0);
          handshake_trial(kind, after_launch[i] + edges * 2.0 * CFG_HALF, widths[(i + edges + 2) % 3 + 1], 1'b1);
        end
      end
    end

    // Writes raised at the release and in the cycle after
    release_then_write(61.3, 1'b0, 1'b0, 32'h0000_0B07);
    release_then_write(98.7, 1'b1, 1'b0, 32'h0000_0C03);
    release_then_write(47.9, 1'b0, 1'b1, 32'h0000_1D0E);
    release_then_write(150.0, 1'b1, 1'b1, 32'h0000_0601);

    $display("reset_core_handshake: %0d trials, %0d acknowledged after the release, %0d met the predicted edge",
             handshake_trials, handshake_after_release, handshake_aligned);
    if (handshake_aligned == 0) fail("no trial found the acknowledge at the edge its probe predicts");

    // Short pulses from 250 ns before the acknowledge of a write, a read and an arm
    reset_sweep();
    run_ping("short", 1'b1);
  endtask

  // ARM raised at a short core reset
  // The host raises the ARM at its first drive after the release, or at a drive while the pulse
  // is still low. PING_LEN is back at 0, so each ping takes one sample from the front end and
  // ends by itself. The tables are undefined after the reset and cannot be loaded before such an
  // ARM, so the records of these pings are checked for order alone.
  realtime cfg_rise_time = 0.0;

  always @(posedge clk_cfg) cfg_rise_time = $realtime;

  int arm_trials = 150;
  int arm_raised [2] = '{default: 0};
  int arm_refused [2] = '{default: 0};
  real arm_hold_min [2] = '{default: 1.0e9};
  real arm_hold_max [2] = '{default: 0.0};
  real arm_phase_min [2] = '{default: 1.0e9};
  real arm_phase_max [2] = '{default: 0.0};
  real arm_gap_min [2] = '{default: 1.0e9};
  real arm_gap_max [2] = '{default: 0.0};

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(random_word() % 10001) / 10000.0;
  endfunction

  task automatic arm_reset_trial(input bit during_pulse);
    int set;
    real hold;
    real lead;
    real phase;
    real gap;
    realtime release_at;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit done;
    int polls;
    string what;

    // pulse
    set = int'(during_pulse);
    hold = random_ns(2.0, 62.0);
    @(negedge clk_cfg);
    if (during_pulse) begin
      lead = random_ns(0.5, (hold < 2.0 * CFG_HALF ? hold : 2.0 * CFG_HALF) - 0.5);
      #(2.0 * CFG_HALF - lead);
    end else begin
      #(random_ns(0.0, 2.0 * CFG_HALF - 0.01));
    end
    phase = $realtime - cfg_rise_time;
    release_at = $realtime + hold;
    if (during_pulse) begin
      fork
        core_reset_pulse(hold);
      join_none
    end else begin
      core_reset_pulse(hold);
    end

    // ARM
    @(negedge clk_cfg);
    if (during_pulse && rst_core_n !== 1'b0) fail("the ARM meant for the reset pulse came after its release");
    gap = during_pulse ? release_at - $realtime : $realtime - release_at;
    what = $sformatf("ARM raised %0.2f ns %s a core reset of %0.2f ns, asserted %0.2f ns after a clk_cfg rising edge",
                     gap, pick(during_pulse, "before the release of", "after the release of"), hold, phase);
    host_start_now = 1'b1;
    cfg_access(1'b1, ADDR_CTRL, 32'h1, rdata, error, done);
    if (!done) fail({what, ": abandoned"});
    if (error !== 1'b0) begin
      arm_refused[set]++;
      $display("%s: refused with cfg_error %0d and cfg_rdata %08h", what, error, rdata);
    end else if (rdata !== 32'h0) begin
      fail($sformatf("%s: acknowledged with cfg_rdata %08h, expected 0", what, rdata));
    end
    reg_expect(ADDR_CTRL, 32'h1, what);

    // one-sample ping, run to its end
    expect_records(BEAMS);
    fe_queue(0, 1, ELEMENTS);
    wait_records(BEAMS, 4 * SAMPLE_CYCLES);
    polls = 0;
    value = 32'h1;
    while (value[0]) begin
      reg_read(ADDR_CTRL, value, 1'b0, {what, ", ping end"});
      if (++polls > 20) fail({what, ": CTRL still reads 1 after the last record"});
    end
    pings_checked++;

    // ranges covered
    arm_raised[set]++;
    if (hold < arm_hold_min[set]) arm_hold_min[set] = hold;
    if (hold > arm_hold_max[set]) arm_hold_max[set] = hold;
    if (phase < arm_phase_min[set]) arm_phase_min[set] = phase;
    if (phase > arm_phase_max[set]) arm_phase_max[set] = phase;
    if (gap < arm_gap_min[set]) arm_gap_min[set] = gap;
    if (gap > arm_gap_max[set]) arm_gap_max[set] = gap;
  endtask

  // Every third trial raises its ARM during the pulse.
  task automatic test_reset_core_arm();
    bit filler;
    void'($value$plusargs("arm_trials=%d", arm_trials));
    watchdog_cycles = cycle + longint'(arm_trials) * 3000 + 10000;
    case_name = "reset_core_arm";
    case_record_count = 0;
    case_sample_count = 0;
    case_ping_len = 0;
    filler = fe_filler;
    fe_filler = 1'b0;
    while (fe_element < ELEMENTS) @(negedge clk_core);

    for (int trial = 0; trial < arm_trials; trial++) arm_reset_trial(trial % 3 == 2);

    fe_filler = filler;

    $display("reset_core_arm: %0d trials, core reset pulses of %0.2f to %0.2f ns", arm_trials,
             arm_hold_min[0] < arm_hold_min[1] ? arm_hold_min[0] : arm_hold_min[1],
             arm_hold_max[0] > arm_hold_max[1] ? arm_hold_max[0] : arm_hold_max[1]);
    $display("reset_core_arm: %0d ARMs at the first drive after the release (%0.2f to %0.2f ns after it), pulses asserted %0.2f to %0.2f ns after a clk_cfg rising edge, %0d refused",
             arm_raised[0], arm_gap_min[0], arm_gap_max[0], arm_phase_min[0], arm_phase_max[0], arm_refused[0]);
    $display("reset_core_arm: %0d ARMs during the pulse (%0.2f to %0.2f ns before the release), pulses asserted %0.2f to %0.2f ns after a clk_cfg rising edge, %0d refused",
             arm_raised[1], arm_gap_min[1], arm_gap_max[1], arm_phase_min[1], arm_phase_max[1], arm_refused[1]);
    if (arm_refused[0] + arm_refused[1] > 0)
      fail($sformatf("%0d of %0d ARMs raised at the first drive after a core reset and %0d of %0d raised during it were refused",
                     arm_refused[0], arm_raised[0], arm_refused[1], arm_raised[1]));
  endtask

  // cfg reset
  // An access abandoned by a cfg reset may still be performed once; the access presented at
  // the release must complete with its own result.
  task automatic cfg_reset_during_access(input int index, input bit write, input logic [11:0] addr,
                                         input logic [31:0] data, input logic [11:0] check_addr,
                                         input logic [31:0] check_value);
    logic [31:0] rdata;
    bit error;
    bit done;
    real offset;
    offset = 2.9 + 27.7 * index;
    fork
      cfg_access(write, addr, data, rdata, error, done);
      begin
        @(negedge clk_cfg);
        #(offset);
        rst_cfg_n = 1'b0;
        #(60.7 + 25.0 * (index % 3));
        rst_cfg_n = 1'b1;
      end
    join
    if (done && !write && !error && addr == check_addr && rdata !== check_value)
      fail($sformatf("cfg reset %0.1f ns into a read of 0x%03h: read %08h", offset, addr, rdata));
    host_start_now = 1'b1;
    reg_expect(check_addr, check_value, "access in the first cycle after a cfg reset");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] settings [8];
    int repeat_after;
    watchdog_cycles = 100000;

    // Mid-handshake resets during a ping
    start_ping("short", 1'b1);
    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0: cfg_reset_during_access(i, 1'b0, ADDR_PING_LEN, 32'h0, ADDR_PING_LEN, 32'(case_ping_len));
        1: cfg_reset_during_access(i, 1'b1, ADDR_D0, 32'h0000_7777, ADDR_CTRL, 32'h1);
        default: cfg_reset_during_access(i, 1'b0, ADDR_ID, 32'h0, ADDR_SCALE, config_value(ADDR_SCALE) & setting_mask(ADDR_SCALE));
      endcase
    end
    reg_expect(ADDR_D0, config_value(ADDR_D0) & setting_mask(ADDR_D0), "D0 after abandoned writes in a ping");
    finish_ping();

    // Mid-handshake resets while idle: the abandoned write lands once or not at all, and
    // nothing else changes
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      pattern = 32'h0000_2461 + 32'(i * 32'h0101);
      for (int a = 3; a < 8; a++) reg_read(12'(a), settings[a], 1'b0, "settings before a cfg reset");
      cfg_reset_during_access(i, 1'b1, ADDR_KAPPA, pattern, ADDR_ID, 32'h4B42_0000 + hyps);
      reg_read(ADDR_KAPPA, value, 1'b0, "KAPPA after an abandoned write");
      if (value !== settings[6] && value !== pattern[15:0])
        fail($sformatf("abandoned write of KAPPA %04h left %08h (was %08h)", pattern[15:0], value, settings[6]));
      if (value === pattern[15:0]) abandoned_landed++;
      else abandoned_dropped++;
      for (int a = 3; a < 8; a++) begin
        if (a != 6) reg_expect(12'(a), settings[a], "settings after an abandoned write");
      end
      reg_expect(ADDR_APOD, config_value(ADDR_APOD) & 32'hFFFF, "APOD[0] after an abandoned write");
    end

    $display("reset_cfg: %0d abandoned writes landed once, %0d did not", abandoned_landed, abandoned_dropped);

    // An arm whose acknowledge is lost, repeated later in the ping
    load_case("saturation");
    load_config();
    reg_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_CLIP, 1'b0, "status clear");
    reg_read(ADDR_ID, value, 1'b0, "latency probe");
    expect_records(case_record_count);
    writer_check = 1'b1;
    begin
      logic [31:0] rdata;
      bit error;
      bit done;
      int latency;
      latency = last_ack_latency;
      fork
        cfg_access(1'b1, ADDR_CTRL, 32'h1, rdata, error, done);
        begin
          wait (cfg_req === 1'b1);
          repeat (latency - 2) @(negedge clk_cfg);
          #(5.0);
          rst_cfg_n = 1'b0;
          #(70.0);
          rst_cfg_n = 1'b1;
        end
      join
      if (done) begin
        $display("note: the arm was acknowledged before the cfg reset (latency %0d)", latency);
        bench_notes++;
      end
    end
    host_start_now = 1'b1;
    reg_read(ADDR_CTRL, value, 1'b0, "CTRL after an arm lost to a cfg reset");
    if (value !== 32'h1) begin
      $display("note: the arm was not performed before the cfg reset (latency %0d); arming again", last_ack_latency);
      bench_notes++;
      reg_write(ADDR_CTRL, 32'h1, 1'b0, "arm");
    end
    fe_queue(0, case_sample_count, SAMPLE_CYCLES);
    repeat_after = case_sample_count / 2;
    wait_records(repeat_after * BEAMS, longint'(repeat_after + 2) * SAMPLE_CYCLES);
    reg_write(ADDR_CTRL, 32'h1, 1'b1, "arm repeated during the ping");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a repeated arm");
    finish_ping();
  endtask

  // Registers
  task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[i]) begin
      reg_write(addr, patterns[i], 1'b0, name);
      reg_expect(addr, patterns[i] & mask, name);
    end
  endtask

  task automatic check_table(input logic [11:0] base, input string name);
    int index [4];
    logic [31:0] data [4];
    index = '{0, 255, 37, 170};
    foreach (index[i]) begin
      data[i] = random_word();
      reg_write(base + 12'(index[i]), data[i], 1'b0, name);
    end
    foreach (index[i]) reg_expect(base + 12'(index[i]), data[i], name);
  endtask

  task automatic check_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data, 1'b1, "unmapped address");
    reg_write(addr, 32'hFFFF_FFFF, 1'b1, "unmapped address");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [15];
    logic [11:0] frozen_addr [12];
    logic [31:0] frozen_value [12];
    watchdog_cycles = 60000;

    check_reset_values("reset value");
    reg_write(ADDR_ID, 32'h0, 1'b1, "write to ID");
    reg_expect(ADDR_ID, 32'h4B42_0000 + hyps, "ID after a write");

    check_rw(ADDR_PING_LEN, 32'h0000_0FFF, "PING_LEN");
    check_rw(ADDR_SCALE, 32'h0000_1F0F, "SCALE");
    check_rw(ADDR_D0, 32'h0000_FFFF, "D0");
    check_rw(ADDR_KAPPA, 32'h0000_FFFF, "KAPPA");
    check_rw(ADDR_PULSE, 32'h0000_000F, "PULSE");
    for (int e = 0; e < ELEMENTS; e++) reg_write(ADDR_APOD + 12'(e), 32'hFFFF_0000 | (32'(e) * 32'h0531 + 32'h0107), 1'b0, "APOD");
    for (int e = 0; e < ELEMENTS; e++) reg_expect(ADDR_APOD + 12'(e), (32'(e) * 32'h0531 + 32'h0107) & 32'hFFFF, "APOD");
    reg_write(ADDR_APOD + 12'd5, 32'h0000_0000, 1'b0, "APOD");
    reg_expect(ADDR_APOD + 12'd5, 32'h0, "APOD");
    reg_write(ADDR_APOD + 12'd5, 32'h0000_FFFF, 1'b0, "APOD");
    reg_expect(ADDR_APOD + 12'd5, 32'hFFFF, "APOD");

    reg_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL write 0");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL write without ARM");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL without ARM");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones");

    check_table(ADDR_GEO, "GEO");
    check_table(ADDR_REP0, "REP0");
    check_table(ADDR_REP1, "REP1");
    if (hyps == 5) check_table(ADDR_REP2, "REP2");

    unmapped = '{12'h008, 12'h00F, 12'h010, 12'h03F, 12'h070, 12'h07F, 12'h080, 12'h0FF, 12'h400, 12'h4FF,
                 12'h500, 12'h7FF, 12'h800, 12'hABC, 12'hFFF};
    foreach (unmapped[i]) begin
      if (hyps != 5 || unmapped[i][11:8] != 4'h4) check_unmapped(unmapped[i]);
    end
    reg_expect(ADDR_ID, 32'h4B42_0000 + hyps, "ID after unmapped writes");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    reg_expect(ADDR_PULSE, 32'h5A5A_A5A5 & 32'hF, "PULSE after unmapped writes");
    reg_expect(ADDR_APOD + 12'd5, 32'hFFFF, "APOD after unmapped writes");

    // Writes during a ping, armed but before its first sample and again mid-ping
    start_ping("short", 1'b1);
    check_status(STATUS_ACTIVE, "STATUS of an armed ping");
    frozen_addr = '{ADDR_PING_LEN, ADDR_SCALE, ADDR_D0, ADDR_KAPPA, ADDR_PULSE, ADDR_APOD + 12'd10,
                    ADDR_GEO + 12'd5, ADDR_GEO + 12'd73, ADDR_GEO + 12'd128,
                    ADDR_REP0 + 12'(case_pulse * 16 + 3), ADDR_REP1 + 12'(case_pulse * 16 + 7), ADDR_CTRL};
    foreach (frozen_addr[i]) reg_read(frozen_addr[i], frozen_value[i], 1'b0, "value before a ping");
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        bit busy_seen;
        busy_seen = 1'b0;
        while (!busy_seen) begin
          reg_read(ADDR_STATUS, value, 1'b0, "STATUS during a ping");
          if (value[0] !== 1'b1 || value[2:1] !== 2'b00) fail($sformatf("STATUS %08h during a ping", value));
          busy_seen = value[3];
          if (!busy_seen && received >= case_record_count - BEAMS)
            fail("STATUS never showed the engine busy during a ping");
        end
      end
      foreach (frozen_addr[i]) begin
        reg_write(frozen_addr[i], frozen_addr[i] == ADDR_CTRL ? 32'h1 : ~frozen_value[i], 1'b1, "write during a ping");
        reg_expect(frozen_addr[i], frozen_value[i], "value after a write during a ping");
      end
      reg_write(ADDR_CTRL, 32'h0, 1'b1, "CTRL write 0 during a ping");
      reg_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_CLIP, 1'b0, "STATUS write during a ping");
    end

    // ... and in its drain, after the last sample has gone in
    while (fe_case_done < case_sample_count) @(negedge clk_core);
    reg_write(ADDR_D0, 32'h0000_1111, 1'b1, "write during the drain");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL during the drain");
    finish_ping();
    reg_write(ADDR_D0, 32'h0000_1111, 1'b0, "write after the ping");
    reg_expect(ADDR_D0, 32'h0000_1111, "write after the ping");
  endtask

  // Delay lines before the first sample
  task automatic test_dr1();
    watchdog_cycles = 160000;
    run_ping("dr1_first_ping", 1'b1);
    run_ping("dr1_second_ping", 1'b1);
  endtask

  // Coarse delay clamp
  task automatic test_dr7();
    watchdog_cycles = 60000;
    keep_clip = 1'b1;
    run_ping("dr7_clip", 1'b1);
    if (!case_clip) fail("dr7_clip is expected to clip");
    reg_write(ADDR_STATUS, STATUS_OVERRUN | STATUS_ACTIVE | STATUS_BUSY, 1'b0, "STATUS write without clip");
    reg_write(ADDR_STATUS, 32'h0, 1'b0, "STATUS write of 0");
    check_status(STATUS_CLIP, "clip is sticky");
    reg_write(ADDR_STATUS, STATUS_CLIP, 1'b0, "clip clear");
    check_status(32'h0, "STATUS after clearing clip");
  endtask

  task automatic test_saturation();
    watchdog_cycles = 60000;
    run_ping("saturation", 1'b1);
    if (saturated_checked == 0) fail("no record of the saturation case has its magnitude saturated");
  endtask

  // Ties between neighbouring hypotheses, where the lower index must win
  task automatic test_ties();
    watchdog_cycles = 60000;
    run_ping("tie_lower", 1'b1);
    run_ping("tie_upper", 1'b1);
  endtask

  // Records checked per hypothesis code
  task automatic best_summary();
    string counts;
    counts = "";
    for (int h = 0; h < hyps; h++) counts = {counts, $sformatf(" %0d", best_checked[h])};
    $display("best hypothesis codes 0 to %0d checked:%s; saturated magnitudes %0d", hyps - 1, counts, saturated_checked);
    if (test_name == "workload") begin
      for (int h = 0; h < hyps; h++) begin
        if (best_checked[h] == 0) fail($sformatf("no checked record has best hypothesis %0d", h));
      end
    end
  endtask

  // Range tag hand-over
  // Every run that arms a ping must see tags taken in each lane, and the runs that stop, abort
  // or reset the engine must meet a tag in flight there.
  task automatic range_tag_summary();
`ifdef RTL_PROBES
    int stopped;
    int aborted;
    int reset;
    if (range_tag::lanes_bound != range_tag::LANES || range_tag::combines_bound != 1 || range_tag::sequencers_bound != 1)
      fail($sformatf("range tag: probes bound to %0d sum lanes, %0d beam combines and %0d sequencers, expected 3, 1 and 1",
                     range_tag::lanes_bound, range_tag::combines_bound, range_tag::sequencers_bound));
    stopped = 0;
    aborted = 0;
    reset = 0;
    for (int lane = 0; lane < range_tag::LANES; lane++) begin
      if (range_tag::in_flight[lane]) begin
        if (range_tag::last_abort < range_tag::loaded_at[lane])
          fail($sformatf("range tag: lane %0d, %s loaded at %0.1f ns was never taken", lane,
                         range_tag::describe(range_tag::tag[lane]), range_tag::loaded_at[lane]));
        range_tag::frozen[lane]++;
      end
      $display("%s%s", $sformatf("range tag: lane %0d, %0d loads: %0d taken after %0d held G_DS edges ", lane,
                                 range_tag::loads[lane], range_tag::taken[lane], range_tag::HELD_EDGES),
               $sformatf("(%0d across a stop, longest %0d cycles, %0d on a clear edge), %0d dropped by abort (%0d still frozen), %0d by reset",
                         range_tag::taken_stopped[lane], range_tag::longest_stop[lane], range_tag::taken_at_clear[lane],
                         range_tag::dropped_abort[lane] + range_tag::frozen[lane], range_tag::frozen[lane],
                         range_tag::dropped_reset[lane]));
      if (range_tag::loads[lane] != range_tag::taken[lane] + range_tag::dropped_abort[lane] + range_tag::frozen[lane]
                                    + range_tag::dropped_reset[lane])
        fail($sformatf("range tag: lane %0d, loads do not add up", lane));
      if (range_tag::taken[lane] == 0) fail($sformatf("range tag: lane %0d, no tag was taken", lane));
      if (range_tag::next_take[lane] != range_tag::takes.size())
        fail($sformatf("range tag: lane %0d judged %0d of the beam combine's %0d takes", lane, range_tag::next_take[lane],
                       range_tag::takes.size()));
      stopped += range_tag::taken_stopped[lane];
      aborted += range_tag::dropped_abort[lane] + range_tag::frozen[lane];
      reset += range_tag::dropped_reset[lane];
    end
    case (test_name)
      "backpressure", "stop_phases":
        if (stopped == 0) fail("range tag: no tag was held across a G_DS stop");
      "overrun":
        if (aborted == 0) fail("range tag: no abort met a tag in flight");
      "reset_core":
        if (reset == 0) fail("range tag: no core reset met a tag in flight");
      default: ;
    endcase
`else
    $display("range tag: distance check not run, the bench is built without RTL_PROBES");
`endif
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    full_tables = $test$plusargs("full_tables");
    verbose = $test$plusargs("verbose");
    power_up();
`ifdef RTL_PROBES
    range_tag::core_period = core_period;
`endif
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "stop_phases": test_stop_phases();
      "overrun": test_overrun();
      "backlog": test_backlog();
      // The ARM trials also run on their own, but the sign-off takes at most 12 runs, so the
      // reset_core run carries them.
      "reset_core": begin
        test_reset_core();
        test_reset_core_handshake();
        test_reset_core_arm();
      end
      "reset_core_arm": test_reset_core_arm();
      "reset_cfg": test_reset_cfg();
      "registers": test_registers();
      "dr1": test_dr1();
      "dr7": test_dr7();
      "saturation": test_saturation();
      "ties": test_ties();
      default: fail({"unknown +test=", test_name});
    endcase

    // no record may follow
    repeat (200) @(negedge clk_core);
    if (received != expect_total) fail($sformatf("%0d records arrived, %0d expected", received, expect_total));
    range_tag_summary();
    best_summary();
    $display("SUMMARY test=%s pings=%0d records=%0d cfg_accesses=%0d cycles=%0d notes=%0d", test_name,
             pings_checked, records_checked, cfg_accesses, cycle, bench_notes);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// Valid/ready rules of the detection port, and the writer's side of its contract
module det_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        writer_check,
  input logic        det_valid,
  input logic [39:0] det_record,
  input logic        det_ready
);

  localparam int WAIT_LIMIT = 64;

  bit prev_valid = 1'b0;
  bit prev_check = 1'b0;
  logic [39:0] prev_record = '0;
  bit reset_seen = 1'b0;
  longint window_cycles = 0;
  longint window_high = 0;
  int low_run = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL det_* protocol: %s (at %0.1f ns)", message, $realtime);
    $finish;
  endtask

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(negedge clk) begin
    if (enable && rst_n && !reset_seen) begin
      if (det_valid !== 1'b0 && det_valid !== 1'b1) fail("det_valid is unknown");
      if (prev_valid && det_ready === 1'b0) begin
        if (det_valid !== 1'b1) fail("det_valid fell without a transfer");
        else if (det_record !== prev_record)
          fail($sformatf("det_record changed from %010h to %010h while waiting for det_ready", prev_record, det_record));
      end
    end

    // Writer side: no waiting for det_valid, and at least 1,024 ready cycles in 1,280
    if (writer_check) begin
      window_cycles++;
      if (det_ready === 1'b1) window_high++;
      low_run = (det_ready !== 1'b1 && det_valid !== 1'b1) ? low_run + 1 : 0;
      if (low_run > WAIT_LIMIT) fail($sformatf("the writer held det_ready low for %0d cycles with no record", low_run));
    end else if (prev_check) begin
      if (window_high * 1280 < window_cycles * 1024)
        fail($sformatf("the writer kept det_ready high for only %0d of %0d cycles", window_high, window_cycles));
      $display("writer: det_ready high for %0d of %0d cycles", window_high, window_cycles);
      window_cycles = 0;
      window_high = 0;
      low_run = 0;
    end
    prev_check = writer_check;

    reset_seen = !rst_n;
    prev_valid = det_valid === 1'b1;
    prev_record = det_record;
  end

endmodule

// Range tag probes
`ifdef RTL_PROBES
bind sequencer range_tag_abort u_range_tag (
  .clk   (clk),
  .rst_n (rst_n),
  .abort (abort)
);

bind beam_combine range_tag_take u_range_tag (
  .clk       (clk),
  .sum_valid (sum_valid),
  .sum_m     (sum_m),
  .sum_beam  (sum_beam),
  .beam_m_q  (beam_m_q),
  .beam_b_q  (beam_b_q)
);

bind sum_lane range_tag_lane #(
  .LANE (LANE)
) u_range_tag (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .issue_valid (issue_valid),
  .issue_last  (issue_last),
  .issue_m     (issue_m),
  .issue_beam  (issue_beam),
  .sum_m_q     (sum_m_q),
  .sum_beam_q  (sum_beam_q)
);

module range_tag_abort (
  input logic clk,
  input logic rst_n,
  input logic abort
);

  initial range_tag::sequencers_bound++;

  always @(posedge clk) begin
    if (rst_n && abort) range_tag::last_abort = $realtime;
  end

endmodule

// The beam combine loads lane 0's tag into beam_m_q and beam_b_q at every G_DS edge with
// sum_valid high, and takes the sums of lanes 1 and 2 on the same edge.
module range_tag_take (
  input logic        clk,
  input logic        sum_valid,
  input logic [11:0] sum_m,
  input logic [5:0]  sum_beam,
  input logic [11:0] beam_m_q,
  input logic [5:0]  beam_b_q
);

  range_tag::take_t take;
  bit taken_once = 1'b0;

  initial range_tag::combines_bound++;

  always @(posedge clk) begin
    // The tag registers may change only on the takes seen here.
    if (taken_once) begin
      a_take_steady: assert ({beam_m_q, beam_b_q} == take.tag)
        else $error("range tag: the beam combine holds %s at %0.1f ns, but its last take at %0.1f ns was %s",
                    range_tag::describe({beam_m_q, beam_b_q}), $realtime, take.at, range_tag::describe(take.tag));
    end

    if (sum_valid) begin
      take.at = $realtime;
      take.tag = {sum_m, sum_beam};
      range_tag::takes.push_back(take);
      taken_once = 1'b1;
    end
  end

endmodule

// One sum lane: the G_DS edges that sum_m_q holds between each load and its take.
// The edge is sampled on the rise and judged on the fall, when the beam combine's take of the
// same edge has been posted whatever order the simulator ran the two probes in.
module range_tag_lane #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        issue_valid,
  input logic        issue_last,
  input logic [11:0] issue_m,
  input logic [5:0]  issue_beam,
  input logic [11:0] sum_m_q,
  input logic [5:0]  sum_beam_q
);

  import range_tag::*;

  bit edge_seen = 1'b0;
  bit reset_seen = 1'b0;
  realtime edge_at;
  bit clear_at_edge;
  bit load_at_edge;
  logic [17:0] load_tag;
  logic [17:0] held_tag;
  bit take_at_edge;
  logic [17:0] take_tag;
  bit loaded_once = 1'b0;
  logic [17:0] last_loaded;
  realtime last_load_at;
  int stop;

  initial lanes_bound++;

  always @(posedge clk) begin
    if (rst_n) begin
      edge_seen = 1'b1;
      edge_at = $realtime;
      clear_at_edge = clear;
      load_at_edge = issue_valid && issue_last;
      load_tag = {issue_m, issue_beam};
      held_tag = {sum_m_q, sum_beam_q};
    end
  end

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(negedge clk) begin
    // takes posted since the last edge
    take_at_edge = 1'b0;
    while (next_take[LANE] < takes.size()) begin
      if (edge_seen && takes[next_take[LANE]].at == edge_at) begin
        take_at_edge = 1'b1;
        take_tag = takes[next_take[LANE]].tag;
      end else begin
        $error("range tag: lane %0d, the beam combine takes a tag at %0.1f ns, which is no G_DS edge of the lane", LANE,
               takes[next_take[LANE]].at);
      end
      next_take[LANE]++;
    end

    if (edge_seen) begin
      // The register may change only on the loads seen here, or the count below misses one.
      if (loaded_once) begin
        a_tag_steady: assert (held_tag == last_loaded)
          else $error("range tag: lane %0d holds %s at %0.1f ns, but its last load at %0.1f ns was %s", LANE,
                      describe(held_tag), edge_at, last_load_at, describe(last_loaded));
      end

      // take, counting the edges held before this one
      if (take_at_edge) begin
        if (!in_flight[LANE]) begin
          $error("range tag: lane %0d, the beam combine takes %s at %0.1f ns with no load in flight", LANE,
                 describe(take_tag), edge_at);
        end else begin
          a_tag_held: assert (held[LANE] == HELD_EDGES)
            else $error("range tag: lane %0d, %s loaded at %0.1f ns is taken at %0.1f ns after %0d held G_DS edges, not %0d",
                        LANE, describe(tag[LANE]), loaded_at[LANE], edge_at, held[LANE], HELD_EDGES);
          a_tag_value: assert (held_tag == tag[LANE] && (LANE != 0 || take_tag == tag[LANE]))
            else $error("range tag: lane %0d, %s loaded at %0.1f ns reads %s in the lane and %s at the beam combine when taken",
                        LANE, describe(tag[LANE]), loaded_at[LANE], describe(held_tag), describe(take_tag));
          stop = int'((edge_at - loaded_at[LANE]) / core_period) - (HELD_EDGES + 1);
          if (stop > 0) taken_stopped[LANE]++;
          if (stop > longest_stop[LANE]) longest_stop[LANE] = stop;
          if (clear_at_edge) taken_at_clear[LANE]++;
          taken[LANE]++;
          in_flight[LANE] = 1'b0;
        end
      end

      // The clear of an arm finds a tag in flight only after an abort froze the engine. A load
      // on the clear edge itself comes from the issue stage that the abort froze.
      if (clear_at_edge) begin
        if (in_flight[LANE] || load_at_edge) begin
          a_tag_abort: assert (last_abort > last_clear[LANE])
            else $error("range tag: lane %0d, the clear at %0.1f ns drops a tag with no abort since the last clear",
                        LANE, edge_at);
          dropped_abort[LANE] += int'(in_flight[LANE]) + int'(load_at_edge);
        end
        in_flight[LANE] = 1'b0;
        last_clear[LANE] = edge_at;
      end

      if (in_flight[LANE]) held[LANE]++;

      if (load_at_edge) begin
        loads[LANE]++;
        loaded_once = 1'b1;
        last_loaded = load_tag;
        last_load_at = edge_at;
        if (!clear_at_edge) begin
          a_tag_free: assert (!in_flight[LANE])
            else $error("range tag: lane %0d, %s loaded at %0.1f ns is overwritten at %0.1f ns before it is taken",
                        LANE, describe(tag[LANE]), loaded_at[LANE], edge_at);
          in_flight[LANE] = 1'b1;
          held[LANE] = 0;
          tag[LANE] = load_tag;
          loaded_at[LANE] = edge_at;
        end
      end
    end

    // The valid flags reset under the tag, so it is never taken.
    if (reset_seen && in_flight[LANE]) begin
      dropped_reset[LANE]++;
      in_flight[LANE] = 1'b0;
    end

    edge_seen = 1'b0;
    reset_seen = 1'b0;
  end

endmodule
`endif
