// ----------------------------------------------------------------------------
// dsu_reset_sync.v
// Reset synchronizer, asynchronous assertion and two-edge release
// ----------------------------------------------------------------------------

module dsu_reset_sync (
    input  clk,
    input  reset_in_n,
    input  test_mode,
    output reset_out_n
);

    reg stage_1_reg;
    reg stage_2_reg;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_1_reg <= 1'b0;
            stage_2_reg <= 1'b0;
        end else begin
            stage_1_reg <= 1'b1;
            stage_2_reg <= stage_1_reg;
        end
    end

    // Test mode bypass, so that reset is controlled from its port
    assign reset_out_n = test_mode ? reset_in_n : stage_2_reg;

endmodule
