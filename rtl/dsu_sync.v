// ===========================================================================
// dsu_sync.v
// Two-stage synchronizer
// ===========================================================================

module dsu_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] stage_1;
  reg [WIDTH-1:0] stage_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= {WIDTH{1'b0}};
      stage_2 <= {WIDTH{1'b0}};
    end else begin
      stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
