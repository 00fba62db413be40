// ----------------------------------------------------------------------------
// dsu_score_out.v
// Score stream output register at the east edge
// ----------------------------------------------------------------------------

module dsu_score_out (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        score_valid,
  input  wire [15:0] score_data,

  output reg         score_out_valid,
  output reg  [15:0] score_out_data
);

  // The data is held at zero between scores, so the port never shows the
  // undefined table read data of cycles without a pixel.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_out_valid <= 1'b0;
      score_out_data  <= 16'd0;
    end else begin
      score_out_valid <= score_valid;
      score_out_data  <= {16{score_valid}} & score_data;
    end
  end

endmodule
