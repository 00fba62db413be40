// ----------------------------------------------------------------------------
// tb_sram.sv
// Both SRAM wrappers against a reference array
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_sram;

  localparam PERIOD = 12.5;
  localparam CYCLES = 20000;

  reg clk = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------

  reg         port0_enable = 1'b0;
  reg         port0_write = 1'b0;
  reg  [8:0]  port0_address = 9'd0;
  reg  [31:0] port0_write_data = 32'd0;
  reg         port1_enable = 1'b0;
  reg  [8:0]  port1_address = 9'd0;

  wire [31:0] large_port0_read_data;
  wire [31:0] large_port1_read_data;
  wire [31:0] small_port0_read_data;
  wire [31:0] small_port1_read_data;

  dsu_sram_512x32 u_large (
    .clk              (clk),
    .port0_enable     (port0_enable),
    .port0_write      (port0_write),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (large_port0_read_data),
    .port1_enable     (port1_enable),
    .port1_address    (port1_address),
    .port1_read_data  (large_port1_read_data)
  );

  dsu_sram_256x32 u_small (
    .clk              (clk),
    .port0_enable     (port0_enable),
    .port0_write      (port0_write),
    .port0_address    (port0_address[7:0]),
    .port0_write_data (port0_write_data),
    .port0_read_data  (small_port0_read_data),
    .port1_enable     (port1_enable),
    .port1_address    (port1_address[7:0]),
    .port1_read_data  (small_port1_read_data)
  );

  // --------------------------------------------------------------------------
  // Reference and checks
  // --------------------------------------------------------------------------

  reg  [31:0] large_reference [0:511];
  reg  [31:0] small_reference [0:255];
  reg         known [0:511];
  reg         small_known [0:255];
  reg  [31:0] large_port0_expected;
  reg  [31:0] large_port1_expected;
  reg  [31:0] small_port0_expected;
  reg  [31:0] small_port1_expected;
  reg         port0_check = 1'b0;
  reg         port1_check = 1'b0;
  reg         port0_small_known;
  reg         port1_small_known;
  integer     misses = 0;
  integer     reads = 0;
  integer     cycle;
  integer     k;

  task automatic miss(input string what, input [31:0] wanted, input [31:0] seen);
    misses = misses + 1;
    if (misses <= 20) begin
      $display("MISS cycle %0d %s: expected %h got %h", cycle, what, wanted, seen);
    end
  endtask

  // Read data of the cycle after the address is checked at the rising edge
  // that ends that cycle, where the capture registers take it.
  always @(posedge clk) begin
    if (port0_check) begin
      reads = reads + 1;
      if (large_port0_read_data !== large_port0_expected) miss("512x32 port 0", large_port0_expected, large_port0_read_data);
      if (port0_small_known && small_port0_read_data !== small_port0_expected) miss("256x32 port 0", small_port0_expected, small_port0_read_data);
    end
    if (port1_check) begin
      reads = reads + 1;
      if (large_port1_read_data !== large_port1_expected) miss("512x32 port 1", large_port1_expected, large_port1_read_data);
      if (port1_small_known && small_port1_read_data !== small_port1_expected) miss("256x32 port 1", small_port1_expected, small_port1_read_data);
    end
  end

  initial begin
    for (k = 0; k < 512; k = k + 1) begin
      known[k] = 1'b0;
    end
    for (k = 0; k < 256; k = k + 1) begin
      small_known[k] = 1'b0;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);

      // expectations for the accesses registered at the last rising edge
      port0_check          = port0_enable && !port0_write && known[port0_address];
      port1_check          = port1_enable && known[port1_address] && !(port0_enable && port0_write && port0_address == port1_address);
      port0_small_known    = small_known[port0_address[7:0]];
      port1_small_known    = small_known[port1_address[7:0]] && !(port0_enable && port0_write && port0_address[7:0] == port1_address[7:0]);
      large_port0_expected = large_reference[port0_address];
      large_port1_expected = large_reference[port1_address];
      small_port0_expected = small_reference[port0_address[7:0]];
      small_port1_expected = small_reference[port1_address[7:0]];
      if (port0_enable && port0_write) begin
        large_reference[port0_address] = port0_write_data;
        known[port0_address]           = 1'b1;
      end
      if (port0_enable && port0_write) begin
        small_reference[port0_address[7:0]] = port0_write_data;
        small_known[port0_address[7:0]]     = 1'b1;
      end

      // next accesses, the small macro taking address bits 7:0
      port0_enable     = $urandom_range(0, 3) != 0;
      port0_write      = cycle < 600 ? 1'b1 : $urandom_range(0, 3) == 0;
      port0_address    = cycle < 600 ? 9'(cycle % 512) : 9'($urandom_range(0, 511));
      port0_write_data = $urandom;
      port1_enable     = $urandom_range(0, 1) != 0;
      port1_address    = 9'($urandom_range(0, 511));
    end

    $display("sram: %0d reads checked, %0d misses", reads, misses);
    if (misses == 0 && reads > CYCLES / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
