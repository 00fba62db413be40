// ===========================================================================
// dsu_reset_sync.v
// Reset synchronizer with test-mode bypass
// ===========================================================================

module dsu_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg stage_1;
  reg stage_2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Test mode hands reset to its port so scan controls it
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
