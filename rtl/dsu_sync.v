// ----------------------------------------------------------------------------
// dsu_sync.v
// Two-flop synchronizer for pointers, flags and resets
// ----------------------------------------------------------------------------

module dsu_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

    // Stage 1 feeds only stage 2, so keep both names for the crossing check
    reg [WIDTH-1:0] stage_1_reg;
    reg [WIDTH-1:0] stage_2_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1_reg <= {WIDTH{1'b0}};
            stage_2_reg <= {WIDTH{1'b0}};
        end else begin
            stage_1_reg <= data_in;
            stage_2_reg <= stage_1_reg;
        end
    end

    assign data_out = stage_2_reg;

endmodule
