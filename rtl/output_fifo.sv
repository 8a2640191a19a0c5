// Output FIFO, four records behind the det_* output registers. det_ready from the pin moves the
// head into the output registers in the same cycle that the writer takes the current record, so
// a record is offered once per transfer. ready_q keeps det_ready for the stall logic.
module output_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [39:0] push_record,

  input  logic        det_ready,
  output logic        det_valid,
  output logic [39:0] det_record,

  output logic        ready_q,
  output logic        empty
);

  logic [39:0] entry_q [4];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic        det_valid_q;
  logic [39:0] det_record_q;
  logic        ready_capture_q;

  logic        output_free;
  logic        move;

  // Output stage
  assign output_free = det_ready || !det_valid_q;
  assign move = output_free && (count_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid_q <= 1'b0;
    end else if (output_free) begin
      det_valid_q <= count_q != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      det_record_q <= entry_q[read_ptr_q];
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= push_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (move) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'b00, push} - {2'b00, move};
    end
  end

  // Stall capture at the east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_capture_q <= 1'b0;
    end else begin
      ready_capture_q <= det_ready;
    end
  end

  // Storage never overflows
  // Records leave the peak selector at most one per 16 engine cycles, and the engine stops two
  // edges after det_ready falls.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count_q == 3'd4 && !move));

  assign det_valid = det_valid_q;
  assign det_record = det_record_q;
  assign ready_q = ready_capture_q;
  assign empty = (count_q == 3'd0) && !det_valid_q;

endmodule
