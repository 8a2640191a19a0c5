// Input stage. Element samples are captured at the west port, numbered from in_first, scaled by
// their apodization weight with rounding and saturation to 16 bits, and written to the delay bank
// of their lane. A sample ends at element 47 or, if cut short, at the next in_first; that end
// travels down the pipeline so that sample_written rises once its last element has been written.
module input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,

  input  logic        in_open,
  input  logic        sample_accept,
  input  logic [3:0]  sample_slot,
  output logic        sample_begin,
  output logic        sample_end,
  output logic        sample_written,
  output logic        busy,

  input  logic        apod_we,
  input  logic [5:0]  apod_index,
  input  logic [15:0] apod_wdata,
  input  logic [5:0]  apod_read_index,
  output logic [15:0] apod_rdata,

  output logic [2:0]  dline_cs,
  output logic [7:0]  dline_addr,
  output logic [31:0] dline_wdata
);

  localparam logic [5:0] NO_SAMPLE = 6'd48;

  logic              capture_valid_q;
  logic              capture_first_q;
  logic [31:0]       capture_data_q;
  logic [5:0]        next_element_q;
  logic [3:0]        slot_q;

  logic [15:0]       weight_q [48];
  logic [47:0]       weight_load;
  logic [15:0]       weight_load_value;

  logic              weight_valid_q;
  logic              weight_end_q;
  logic [5:0]        weight_element_q;
  logic [3:0]        weight_slot_q;
  logic [31:0]       weight_data_q;
  logic [15:0]       weight_value_q;

  logic [1:0]        multiply_valid_q;
  logic [1:0]        multiply_end_q;
  logic [1:0][5:0]   multiply_element_q;
  logic [1:0][3:0]   multiply_slot_q;

  logic [2:0]        dline_cs_q;
  logic [7:0]        dline_addr_q;
  logic [31:0]       dline_wdata_q;
  logic              written_q;

  logic              continuing;
  logic              element_write;
  logic [5:0]        element;
  logic [3:0]        slot;
  logic [31:0]       product_i;
  logic [31:0]       product_q;
  logic [16:0]       rounded_i;
  logic [16:0]       rounded_q;
  logic [15:0]       scaled_i;
  logic [15:0]       scaled_q;

  // Capture at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_first_q <= 1'b0;
    end else begin
      capture_valid_q <= in_valid && in_open;
      capture_first_q <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    capture_data_q <= in_data;
  end

  // Element numbering
  assign sample_begin = capture_valid_q && capture_first_q;
  assign continuing = capture_valid_q && !capture_first_q && (next_element_q != NO_SAMPLE);
  assign sample_end = (continuing && next_element_q == 6'd47) || (sample_begin && next_element_q != NO_SAMPLE);
  assign element_write = sample_accept || continuing;
  assign element = capture_first_q ? 6'd0 : next_element_q;
  assign slot = sample_accept ? sample_slot : slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_element_q <= NO_SAMPLE;
      slot_q <= 4'd0;
    end else if (sample_accept) begin
      next_element_q <= 6'd1;
      slot_q <= sample_slot;
    end else if (sample_begin) begin
      next_element_q <= NO_SAMPLE;
    end else if (continuing) begin
      next_element_q <= next_element_q + 6'd1;
    end
  end

  // Apodization weights
  // Reset is taken synchronously through the shared load value, so each weight bit maps to an
  // enable flop without its own hold mux. The G_IN gate is open throughout a core reset.
  assign weight_load_value = rst_n ? apod_wdata : 16'h8000;

  for (genvar k = 0; k < 48; k++) begin : g_weight
    assign weight_load[k] = !rst_n || (apod_we && apod_index == 6'(k));

    always_ff @(posedge clk) begin
      if (weight_load[k]) begin
        weight_q[k] <= weight_load_value;
      end
    end
  end

  assign apod_rdata = weight_q[apod_read_index];

  // Weight lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid_q <= 1'b0;
      weight_end_q <= 1'b0;
    end else begin
      weight_valid_q <= element_write;
      weight_end_q <= sample_end;
    end
  end

  always_ff @(posedge clk) begin
    weight_element_q <= element;
    weight_slot_q <= slot;
    weight_data_q <= capture_data_q;
    weight_value_q <= weight_q[element];
  end

  // Apodization multipliers, weight unsigned
  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (0)
  ) u_multiply_i (
    .clk     (clk),
    .a       (weight_data_q[31:16]),
    .b       (weight_value_q),
    .product (product_i)
  );

  csa_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (0)
  ) u_multiply_q (
    .clk     (clk),
    .a       (weight_data_q[15:0]),
    .b       (weight_value_q),
    .product (product_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 2'b00;
      multiply_end_q <= 2'b00;
    end else begin
      multiply_valid_q <= {multiply_valid_q[0], weight_valid_q};
      multiply_end_q <= {multiply_end_q[0], weight_end_q};
    end
  end

  always_ff @(posedge clk) begin
    multiply_element_q <= {multiply_element_q[0], weight_element_q};
    multiply_slot_q <= {multiply_slot_q[0], weight_slot_q};
  end

  // Round half up and saturate
  // (p + 2^14) >>> 15 equals (p >>> 15) plus bit 14, so one increment does the rounding.
  prefix_adder #(
    .WIDTH (17)
  ) u_round_i (
    .a        (product_i[31:15]),
    .b        (17'd0),
    .carry_in (product_i[14]),
    .sum      (rounded_i)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_round_q (
    .a        (product_q[31:15]),
    .b        (17'd0),
    .carry_in (product_q[14]),
    .sum      (rounded_q)
  );

  assign scaled_i = (rounded_i[16] != rounded_i[15]) ? {rounded_i[16], {15{!rounded_i[16]}}} : rounded_i[15:0];
  assign scaled_q = (rounded_q[16] != rounded_q[15]) ? {rounded_q[16], {15{!rounded_q[16]}}} : rounded_q[15:0];

  // Delay bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dline_cs_q <= 3'b000;
      written_q <= 1'b0;
    end else begin
      dline_cs_q[0] <= multiply_valid_q[1] && (multiply_element_q[1][5:4] == 2'd0);
      dline_cs_q[1] <= multiply_valid_q[1] && (multiply_element_q[1][5:4] == 2'd1);
      dline_cs_q[2] <= multiply_valid_q[1] && (multiply_element_q[1][5:4] == 2'd2);
      written_q <= multiply_end_q[1];
    end
  end

  always_ff @(posedge clk) begin
    dline_addr_q <= {multiply_slot_q[1], multiply_element_q[1][3:0]};
    dline_wdata_q <= {scaled_i, scaled_q};
  end

  assign busy = capture_valid_q || weight_valid_q || weight_end_q || (|multiply_valid_q) || (|multiply_end_q)
                || (|dline_cs_q) || written_q;
  assign sample_written = written_q;
  assign dline_cs = dline_cs_q;
  assign dline_addr = dline_addr_q;
  assign dline_wdata = dline_wdata_q;

endmodule
