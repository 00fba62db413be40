// =============================================================================
// tb_de2000.v
// Self-checking testbench of dsu_de2000 against model vectors
// =============================================================================

`timescale 1ns/1ps

module tb_de2000;

  parameter DE_FRAC_BITS = 10;
  parameter VECTORS = 4000;
  localparam LATENCY = 30;
  localparam OUT_BITS = 8 + DE_FRAC_BITS;

  reg clk = 1'b0;
  always #6.25 clk = ~clk;

  reg [127:0] vector [0:VECTORS-1];
  reg [8*256-1:0] vector_file;

  reg [14:0] ref_l;
  reg signed [14:0] ref_a;
  reg signed [14:0] ref_b;
  reg [14:0] scan_l;
  reg signed [14:0] scan_a;
  reg signed [14:0] scan_b;
  wire [OUT_BITS-1:0] delta_e;

  dsu_de2000 #(
    .DE_FRAC_BITS(DE_FRAC_BITS)
  ) dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b1),
    .ref_l(ref_l),
    .ref_a(ref_a),
    .ref_b(ref_b),
    .scan_l(scan_l),
    .scan_a(scan_a),
    .scan_b(scan_b),
    .delta_e(delta_e)
  );

  integer cycle;
  integer checked;
  integer errors;
  reg [31:0] expected;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("BENCH FAIL no +vectors= file given");
      $finish;
    end
    $readmemh(vector_file, vector);
    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < VECTORS + LATENCY; cycle = cycle + 1) begin
      @(posedge clk);
      #1;
      // output after edge k belongs to the pixel applied after edge k - 30
      if (cycle >= LATENCY) begin
        expected = vector[cycle - LATENCY][31:0];
        checked = checked + 1;
        if (delta_e !== expected[OUT_BITS-1:0]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("MISS pixel %0d: got %h expected %h inputs %h", cycle - LATENCY, delta_e,
                     expected[OUT_BITS-1:0], vector[cycle - LATENCY][127:32]);
        end
      end
      if (cycle < VECTORS) begin
        ref_l = vector[cycle][126:112];
        ref_a = vector[cycle][110:96];
        ref_b = vector[cycle][94:80];
        scan_l = vector[cycle][78:64];
        scan_a = vector[cycle][62:48];
        scan_b = vector[cycle][46:32];
      end else begin
        ref_l = 15'h7fff;
        ref_a = 15'h7fff;
        ref_b = 15'h7fff;
        scan_l = 15'h7fff;
        scan_a = 15'h7fff;
        scan_b = 15'h7fff;
      end
    end
    $display("DE_FRAC_BITS %0d: %0d pixels checked at latency %0d, %0d misses",
             DE_FRAC_BITS, checked, LATENCY, errors);
    if (errors == 0 && checked == VECTORS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
