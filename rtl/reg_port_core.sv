// Register port, core side, with the register file. A request is taken once its level has passed
// the synchronizer, decoded and performed on the registers, the apodization weights or port 0 of a
// table macro, and the reply is held with the acknowledge level until the request level falls.
// Out of reset the port waits until the clk_cfg side's reset level has risen and fallen, which is when
// that side has abandoned any request that met the reset, and then, as after a reply, until it has seen
// the request level low. A request that met a core reset, or was raised just after a short one, is so
// performed only by the handshake that the clk_cfg side starts again.
// The address decode is registered in a cycle of its own (DECODE), the weights' index is a register of
// its own, a weight read takes the table's read sequence with the read mux's output captured before
// the reply, and the configuration registers' write strobes are registered, so that no single cycle
// holds the decode, the index's fan-out, the read mux or the long enable wires together (see the
// specification, section "RTL freeze").
// Writes other than STATUS are refused while a ping is active, so every accepted write is idempotent.
module reg_port_core #(
  parameter int DOPPLER_HYPS = 4,
  parameter int REP_MACROS = (DOPPLER_HYPS + 1) / 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       req_level,
  input  logic                       reset_level,
  input  logic                       req_write,
  input  logic [11:0]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       ack_level,
  output logic                       reply_error,
  output logic [31:0]                reply_rdata,

  output logic [11:0]                ping_len,
  output logic [3:0]                 beam_shift,
  output logic [4:0]                 mag_shift,
  output logic [15:0]                d0,
  output logic [15:0]                kappa,
  output logic [3:0]                 pulse,
  output logic                       arm,
  input  logic                       ping_active,
  input  logic                       engine_busy,
  input  logic                       overrun_event,
  input  logic                       clip_event,

  output logic                       apod_we,
  output logic [5:0]                 apod_index,
  output logic [15:0]                apod_wdata,
  output logic [5:0]                 apod_read_index,
  input  logic                       in_en_q,
  input  logic [15:0]                apod_rdata,

  output logic                       geo_cs,
  output logic                       geo_we,
  input  logic [31:0]                geo_rdata,
  output logic [REP_MACROS-1:0]      rep_cs,
  output logic [REP_MACROS-1:0]      rep_we,
  input  logic [REP_MACROS-1:0][31:0] rep_rdata,
  output logic [7:0]                 table_addr,
  output logic [31:0]                table_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B42_0000 + 32'(DOPPLER_HYPS);

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h001;
  localparam logic [11:0] ADDR_STATUS   = 12'h002;
  localparam logic [11:0] ADDR_PING_LEN = 12'h003;
  localparam logic [11:0] ADDR_SCALE    = 12'h004;
  localparam logic [11:0] ADDR_D0       = 12'h005;
  localparam logic [11:0] ADDR_KAPPA    = 12'h006;
  localparam logic [11:0] ADDR_PULSE    = 12'h007;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE_ISSUE,
    TABLE_READ,
    TABLE_REPLY,
    APOD_WAIT,
    DONE,
    RESET_WAIT,
    RESET_CLEAR
  } state_t;

  state_t                       state_q;
  logic                         req_sync;
  logic                         ack_level_q;
  logic                         cmd_write_q;
  logic [11:0]                  cmd_addr_q;
  logic [31:0]                  cmd_wdata_q;

  logic [11:0]                  ping_len_q;
  logic [3:0]                   beam_shift_q;
  logic [4:0]                   mag_shift_q;
  logic [15:0]                  d0_q;
  logic [15:0]                  kappa_q;
  logic [3:0]                   pulse_q;
  logic                         overrun_q;
  logic                         clip_q;
  logic                         arm_q;
  logic                         apod_we_q;
  logic                         apod_read_q;
  logic [5:0]                   apod_index_q;
  logic [15:0]                  apod_capture_q;

  logic                         geo_cs_q;
  logic [REP_MACROS-1:0]        rep_cs_q;
  logic                         table_we_q;
  logic                         geo_read_q;
  logic [REP_MACROS-1:0]        rep_read_q;
  logic [31:0]                  geo_capture_q;
  logic [REP_MACROS-1:0][31:0]  rep_capture_q;

  logic                         sel_id;
  logic                         sel_ctrl;
  logic                         sel_status;
  logic                         sel_ping_len;
  logic                         sel_scale;
  logic                         sel_d0;
  logic                         sel_kappa;
  logic                         sel_pulse;
  logic                         sel_apod;
  logic                         sel_geo;
  logic [REP_MACROS-1:0]        sel_rep;
  logic                         sel_id_d;
  logic                         sel_ctrl_d;
  logic                         sel_status_d;
  logic                         sel_ping_len_d;
  logic                         sel_scale_d;
  logic                         sel_d0_d;
  logic                         sel_kappa_d;
  logic                         sel_pulse_d;
  logic                         sel_apod_d;
  logic                         sel_geo_d;
  logic [REP_MACROS-1:0]        sel_rep_d;
  logic                         sel_table;
  logic                         apod_read;
  logic                         sel_any;
  logic                         sel_any_d;
  logic                         write_ping_len_q;
  logic                         write_scale_q;
  logic                         write_d0_q;
  logic                         write_kappa_q;
  logic                         write_pulse_q;
  logic                         engine_busy_q;
  logic                         refused;
  logic                         register_write;
  logic [31:0]                  register_rdata;
  logic [31:0]                  table_rdata;

  // Request level
  // Synchronized as "idle" so that it reads 1 out of a core reset until the real level is sampled.
  logic req_idle_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~req_level),
    .q     (req_idle_sync)
  );

  assign req_sync = ~req_idle_sync;

  // Reset level of the clk_cfg side
  // It reads 0 out of a core reset, so the wait below ends only on the real level's rise and fall.
  logic reset_sync;

  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_level),
    .q     (reset_sync)
  );

  // Command registers
  // The held fields are sampled once, on the first cycle the synchronized level is seen.
  always_ff @(posedge clk) begin
    if (state_q == IDLE && req_sync) begin
      cmd_write_q <= req_write;
      cmd_addr_q <= req_addr;
      cmd_wdata_q <= req_wdata;
    end
  end

  // Address decode
  assign sel_id_d = (cmd_addr_q == ADDR_ID);
  assign sel_ctrl_d = (cmd_addr_q == ADDR_CTRL);
  assign sel_status_d = (cmd_addr_q == ADDR_STATUS);
  assign sel_ping_len_d = (cmd_addr_q == ADDR_PING_LEN);
  assign sel_scale_d = (cmd_addr_q == ADDR_SCALE);
  assign sel_d0_d = (cmd_addr_q == ADDR_D0);
  assign sel_kappa_d = (cmd_addr_q == ADDR_KAPPA);
  assign sel_pulse_d = (cmd_addr_q == ADDR_PULSE);
  assign sel_apod_d = (cmd_addr_q[11:6] == 6'h01) && (cmd_addr_q[5:0] < 6'd48);
  assign sel_geo_d = (cmd_addr_q[11:8] == 4'h1);

  for (genvar r = 0; r < REP_MACROS; r++) begin : g_rep_decode
    assign sel_rep_d[r] = (cmd_addr_q[11:8] == 4'(r + 2));
  end

  // The selects are registered: they follow the command address a cycle late, and the command is
  // performed one cycle after it is taken (DECODE), so they are valid in EXECUTE and after.
  always_ff @(posedge clk) begin
    sel_id <= sel_id_d;
    sel_ctrl <= sel_ctrl_d;
    sel_status <= sel_status_d;
    sel_ping_len <= sel_ping_len_d;
    sel_scale <= sel_scale_d;
    sel_d0 <= sel_d0_d;
    sel_kappa <= sel_kappa_d;
    sel_pulse <= sel_pulse_d;
    sel_apod <= sel_apod_d;
    sel_geo <= sel_geo_d;
    sel_rep <= sel_rep_d;
    sel_any <= sel_any_d;
  end

  assign sel_table = sel_geo || (|sel_rep);
  assign apod_read = sel_apod && !cmd_write_q;
  assign sel_any_d = sel_id_d || sel_ctrl_d || sel_status_d || sel_ping_len_d || sel_scale_d || sel_d0_d
                     || sel_kappa_d || sel_pulse_d || sel_apod_d || sel_geo_d || (|sel_rep_d);

  // Writes to ID, to unmapped addresses and, during a ping, to anything but STATUS are refused.
  assign refused = !sel_any || (cmd_write_q && sel_id) || (cmd_write_q && ping_active && !sel_status);
  assign register_write = (state_q == EXECUTE) && cmd_write_q && !refused;

  // Read data
  always_comb begin
    register_rdata = 32'd0;
    if (sel_id) begin
      register_rdata = ID_VALUE;
    end
    if (sel_ctrl) begin
      register_rdata[0] = ping_active;
    end
    if (sel_status) begin
      register_rdata[3:0] = {engine_busy_q, clip_q, overrun_q, ping_active};
    end
    if (sel_ping_len) begin
      register_rdata[11:0] = ping_len_q;
    end
    if (sel_scale) begin
      register_rdata[12:8] = mag_shift_q;
      register_rdata[3:0] = beam_shift_q;
    end
    if (sel_d0) begin
      register_rdata[15:0] = d0_q;
    end
    if (sel_kappa) begin
      register_rdata[15:0] = kappa_q;
    end
    if (sel_pulse) begin
      register_rdata[3:0] = pulse_q;
    end
  end

  always_comb begin
    table_rdata = 32'd0;
    if (apod_read_q) begin
      table_rdata[15:0] = apod_capture_q;
    end
    if (geo_read_q) begin
      table_rdata = geo_capture_q;
    end
    for (int r = 0; r < REP_MACROS; r++) begin
      if (rep_read_q[r]) begin
        table_rdata = rep_capture_q[r];
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RESET_WAIT;
      ack_level_q <= 1'b0;
      geo_cs_q <= 1'b0;
      rep_cs_q <= '0;
      table_we_q <= 1'b0;
      geo_read_q <= 1'b0;
      rep_read_q <= '0;
      apod_we_q <= 1'b0;
      apod_read_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_sync) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (refused) begin
            state_q <= DONE;
            ack_level_q <= 1'b1;
          end else if (sel_table || apod_read) begin
            // a weight read selects no macro and takes the same three cycles as a table read
            state_q <= TABLE_ISSUE;
            geo_cs_q <= sel_geo;
            rep_cs_q <= sel_rep;
            table_we_q <= cmd_write_q;
            geo_read_q <= sel_geo && !cmd_write_q;
            rep_read_q <= sel_rep & {REP_MACROS{!cmd_write_q}};
            apod_read_q <= apod_read;
          end else if (sel_apod && cmd_write_q) begin
            state_q <= APOD_WAIT;
            apod_we_q <= 1'b1;
          end else begin
            state_q <= DONE;
            ack_level_q <= 1'b1;
          end
        end
        TABLE_ISSUE: begin
          state_q <= TABLE_READ;
          geo_cs_q <= 1'b0;
          rep_cs_q <= '0;
          table_we_q <= 1'b0;
        end
        TABLE_READ: begin
          state_q <= TABLE_REPLY;
        end
        TABLE_REPLY: begin
          state_q <= DONE;
          ack_level_q <= 1'b1;
          geo_read_q <= 1'b0;
          rep_read_q <= '0;
          apod_read_q <= 1'b0;
        end
        APOD_WAIT: begin
          // the weight register is written on this edge when the input clock runs
          if (in_en_q) begin
            state_q <= DONE;
            ack_level_q <= 1'b1;
            apod_we_q <= 1'b0;
          end
        end
        DONE: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_level_q <= 1'b0;
          end
        end
        RESET_WAIT: begin
          if (reset_sync) begin
            state_q <= RESET_CLEAR;
          end
        end
        RESET_CLEAR: begin
          if (!reset_sync) begin
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= IDLE;
          ack_level_q <= 1'b0;
        end
      endcase
    end
  end

  // Table read capture, one register per macro beside its pins
  always_ff @(posedge clk) begin
    if (state_q == TABLE_READ && geo_read_q) begin
      geo_capture_q <= geo_rdata;
    end
  end

  for (genvar r = 0; r < REP_MACROS; r++) begin : g_rep_capture
    always_ff @(posedge clk) begin
      if (state_q == TABLE_READ && rep_read_q[r]) begin
        rep_capture_q[r] <= rep_rdata[r];
      end
    end
  end

  // The weights' index follows the command address a cycle late (valid from DECODE on), so the
  // input stage's write decode and 48-way read mux hang off registers of their own and not off the
  // command address that the port decodes. A weight read's mux output is captured at the end of
  // TABLE_ISSUE and replied at the end of TABLE_REPLY. Both registers run free: the weights change only
  // through this port's writes, which are not in flight during a read, or in reset, which also resets
  // the sequence.
  always_ff @(posedge clk) begin
    apod_index_q <= cmd_addr_q[5:0];
    apod_capture_q <= apod_rdata;
  end

  // Reply, held until the request level falls
  always_ff @(posedge clk) begin
    if (state_q == EXECUTE && refused) begin
      reply_error <= 1'b1;
      reply_rdata <= 32'd0;
    end else if (state_q == EXECUTE && !sel_table && !apod_read) begin
      reply_error <= 1'b0;
      reply_rdata <= cmd_write_q ? 32'd0 : register_rdata;
    end else if (state_q == TABLE_REPLY) begin
      reply_error <= 1'b0;
      reply_rdata <= table_rdata;
    end
  end

  // Configuration registers
  // Each register's write strobe is registered in EXECUTE and the register is written in the cycle
  // after (the first cycle of DONE), while the command's data is still held. The configuration
  // registers sit by the units that read them, across the die from the port's decode, so that the
  // decode, the refusal and the long enable wires do not share one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ping_len_q <= 1'b0;
      write_scale_q <= 1'b0;
      write_d0_q <= 1'b0;
      write_kappa_q <= 1'b0;
      write_pulse_q <= 1'b0;
    end else begin
      write_ping_len_q <= register_write && sel_ping_len;
      write_scale_q <= register_write && sel_scale;
      write_d0_q <= register_write && sel_d0;
      write_kappa_q <= register_write && sel_kappa;
      write_pulse_q <= register_write && sel_pulse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_len_q <= 12'd0;
      beam_shift_q <= 4'd0;
      mag_shift_q <= 5'd0;
      d0_q <= 16'd0;
      kappa_q <= 16'd0;
      pulse_q <= 4'd0;
    end else begin
      if (write_ping_len_q) begin
        ping_len_q <= cmd_wdata_q[11:0];
      end
      if (write_scale_q) begin
        beam_shift_q <= cmd_wdata_q[3:0];
        mag_shift_q <= cmd_wdata_q[12:8];
      end
      if (write_d0_q) begin
        d0_q <= cmd_wdata_q[15:0];
      end
      if (write_kappa_q) begin
        kappa_q <= cmd_wdata_q[15:0];
      end
      if (write_pulse_q) begin
        pulse_q <= cmd_wdata_q[3:0];
      end
    end
  end

  // Arm pulse and sticky status
  // A new event wins over a clear written in the same cycle. The engine's busy level comes from the
  // delay generator and the matched filter across the die and is read one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_q <= 1'b0;
      arm_q <= 1'b0;
      overrun_q <= 1'b0;
      clip_q <= 1'b0;
    end else begin
      engine_busy_q <= engine_busy;
      arm_q <= register_write && sel_ctrl && cmd_wdata_q[0];
      if (overrun_event) begin
        overrun_q <= 1'b1;
      end else if (register_write && sel_status && cmd_wdata_q[1]) begin
        overrun_q <= 1'b0;
      end
      if (clip_event) begin
        clip_q <= 1'b1;
      end else if (register_write && sel_status && cmd_wdata_q[2]) begin
        clip_q <= 1'b0;
      end
    end
  end

  assign ack_level = ack_level_q;
  assign ping_len = ping_len_q;
  assign beam_shift = beam_shift_q;
  assign mag_shift = mag_shift_q;
  assign d0 = d0_q;
  assign kappa = kappa_q;
  assign pulse = pulse_q;
  assign arm = arm_q;
  assign apod_we = apod_we_q;
  assign apod_index = apod_index_q;
  assign apod_wdata = cmd_wdata_q[15:0];
  assign apod_read_index = apod_index_q;
  assign geo_cs = geo_cs_q;
  assign geo_we = table_we_q;
  assign rep_cs = rep_cs_q;
  assign rep_we = {REP_MACROS{table_we_q}};
  assign table_addr = cmd_addr_q[7:0];
  assign table_wdata = cmd_wdata_q;

endmodule
