// 256x32 SRAM, port 0 read/write, port 1 read-only
module sram_256x32 (
  input  logic        clk0,
  input  logic        cs0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        cs1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic chip_select0_n;
  logic write_enable0_n;
  logic chip_select1_n;

  assign chip_select0_n = ~cs0;
  assign write_enable0_n = ~we0;
  assign chip_select1_n = ~cs1;

  // Read data appears after the falling edge and must be captured at the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE(0)
  ) u_macro (
    .clk0   (clk0),
    .csb0   (chip_select0_n),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1),
    .csb1   (chip_select1_n),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
