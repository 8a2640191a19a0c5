// Three-flop reset synchronizer: asserts with the reset and releases on the third clock edge after it
module reset_sync_3ff (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  assign rst_n_out = stage3_q;

endmodule
