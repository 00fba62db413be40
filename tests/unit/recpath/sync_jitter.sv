// ----------------------------------------------------------------------------
// sync_jitter.sv
// Testbench dsu_sync that resolves late edges either way
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Same ports and stages as rtl/dsu_sync.v. A bit that changed less than
// WINDOW_NS before the edge is taken old or new at random, as a first stage
// that goes metastable can settle either way. Only the unit testbench uses it.
module dsu_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

    localparam real WINDOW_NS = 3.0;

    reg [WIDTH-1:0] stage_1_reg;
    reg [WIDTH-1:0] stage_2_reg;
    reg [WIDTH-1:0] before_change;
    reg [WIDTH-1:0] last_value;
    real            change_time [0:WIDTH-1];
    reg [WIDTH-1:0] sampled;
    integer         bit_index;

    initial begin
        last_value = {WIDTH{1'bx}};
        before_change = {WIDTH{1'bx}};
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            change_time[bit_index] = -100.0;
        end
    end

    always @(data_in) begin
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (data_in[bit_index] !== last_value[bit_index]) begin
                before_change[bit_index] = last_value[bit_index];
                change_time[bit_index] = $realtime;
            end
        end
        last_value = data_in;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1_reg <= {WIDTH{1'b0}};
            stage_2_reg <= {WIDTH{1'b0}};
        end else begin
            sampled = data_in;
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                if ($realtime - change_time[bit_index] < WINDOW_NS && ($random & 1)) begin
                    sampled[bit_index] = before_change[bit_index];
                end
            end
            stage_1_reg <= sampled;
            stage_2_reg <= stage_1_reg;
        end
    end

    assign data_out = stage_2_reg;

endmodule
