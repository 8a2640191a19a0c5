// Register port, clk_cfg side. The host request is held in registers and handed to the core with a
// four-phase level handshake. The reply is captured when the acknowledge level arrives, and cfg_ack
// is given three cycles later if the core is not in reset. A core reset seen at any point of the
// handshake drops the request level instead, and the host's request, still held, is started again as
// a new handshake once the core is out of reset and has settled. A core reset too recent for the
// synchronized flag removes cfg_ack at the pin, and the request is started again in the same way.
// The synchronized flag also goes back to the core as reset_level, and the core takes no request until
// it has seen that level rise and fall, so a request that this side will abandon is never performed.
module reg_port_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        reset_level,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT1,
    WAIT2,
    DECIDE
  } state_t;

  state_t      state_q;
  logic        req_level_q;
  logic        cfg_ack_q;
  logic        cfg_error_q;
  logic [31:0] cfg_rdata_q;
  logic [1:0]  settle_q;
  logic        core_reset_flag_q;
  logic        core_up_sync;
  logic        core_in_reset;
  logic        core_ack_enable;
  logic        ack_busy_sync;
  logic        ack_sync;
  logic        start_request;
  logic        capture_reply;
  logic        give_ack;

  // Core-in-reset flag
  // Set asynchronously by the core reset. Nothing reads it before the two synchronizer flops below,
  // so every flop of the port sees the same value.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag_q <= 1'b1;
    end else begin
      core_reset_flag_q <= 1'b0;
    end
  end

  sync_2ff u_core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~core_reset_flag_q),
    .q     (core_up_sync)
  );

  assign core_in_reset = ~core_up_sync;

  // Acknowledge mask
  // A reset that asserts within two cycles of the decision is not yet in core_in_reset, so cfg_ack is
  // removed from the assertion until the third edge after the release, one edge after the decision
  // can have seen it. This chain drives nothing but the pin.
  reset_sync_3ff u_ack_mask_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_ack_enable)
  );

  // Acknowledge level
  // Synchronized as "busy" so that it reads 1 out of a cfg reset, and a request cannot start
  // before the core's real level has been sampled.
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~ack_level),
    .q     (ack_busy_sync)
  );

  assign ack_sync = ~ack_busy_sync;

  // Settle time after a cfg or core reset
  // A request abandoned by a cfg reset may still be caught by the core and acknowledged up to about
  // eight core cycles after req_level fell. New requests wait three more cycles after either reset,
  // so that such a late acknowledge is never taken for them, and the request level stays low long
  // enough for a core leaving reset to see it fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else if (core_in_reset) begin
      settle_q <= 2'd0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  // Handshake control
  assign start_request = (state_q == IDLE) && cfg_req && !ack_sync && !cfg_ack_q && !core_in_reset && (settle_q == 2'd3);
  assign capture_reply = (state_q == REQUEST) && ack_sync;
  assign give_ack = (state_q == DECIDE) && !core_in_reset;

  // A core reset seen while a request is out abandons it. The core leaving reset waits until this
  // side has seen the reset and then for the level to fall, so the restarted handshake is the one it
  // performs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_level_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= give_ack;
      if (state_q != IDLE && core_in_reset) begin
        state_q <= IDLE;
        req_level_q <= 1'b0;
      end else begin
        case (state_q)
          IDLE: begin
            if (start_request) begin
              state_q <= REQUEST;
              req_level_q <= 1'b1;
            end
          end
          REQUEST: begin
            if (capture_reply) begin
              state_q <= WAIT1;
            end
          end
          WAIT1: begin
            state_q <= WAIT2;
          end
          WAIT2: begin
            state_q <= DECIDE;
          end
          DECIDE: begin
            state_q <= IDLE;
            req_level_q <= 1'b0;
          end
          default: begin
            state_q <= IDLE;
            req_level_q <= 1'b0;
          end
        endcase
      end
    end
  end

  // Held request fields
  // No reset, so a cfg reset cannot disturb fields that the core may still be sampling. They load
  // only when a new request starts, after the previous handshake has finished.
  always_ff @(posedge clk) begin
    if (start_request) begin
      req_write <= cfg_write;
      req_addr <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
  end

  // Reply capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error_q <= 1'b0;
      cfg_rdata_q <= 32'd0;
    end else if (capture_reply) begin
      cfg_error_q <= reply_error;
      cfg_rdata_q <= reply_rdata;
    end
  end

  assign req_level = req_level_q;
  assign reset_level = core_in_reset;
  assign cfg_ack = cfg_ack_q && core_ack_enable;
  assign cfg_error = cfg_error_q;
  assign cfg_rdata = cfg_rdata_q;

endmodule
