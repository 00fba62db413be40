// ----------------------------------------------------------------------------
// dsu_sram_256x32.v
// 256 x 32 two-port SRAM wrapper around the kit macro
// ----------------------------------------------------------------------------

module dsu_sram_256x32 (
  input  wire        clk,

  input  wire        port0_enable,
  input  wire        port0_write,
  input  wire [7:0]  port0_address,
  input  wire [31:0] port0_write_data,
  output wire [31:0] port0_read_data,

  input  wire        port1_enable,
  input  wire [7:0]  port1_address,
  output wire [31:0] port1_read_data
);

  // Address and controls are registered on the rising edge, the write is
  // done at the falling edge, and read data is valid from shortly after the
  // falling edge until just after the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
