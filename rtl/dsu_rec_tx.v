// ----------------------------------------------------------------------------
// dsu_rec_tx.v
// Three-beat AXI4-Stream record transmitter on clk_rec
// ----------------------------------------------------------------------------

module dsu_rec_tx (
    input         clk_rec,
    input         rst_rec_sync_n,
    input         read_valid,
    output        read_take,
    output        read_done,
    input  [95:0] read_data,
    input         read_summary,

    output        rec_tvalid,
    input         rec_tready,
    output [31:0] rec_tdata,
    output        rec_tlast,
    output        rec_tuser
);

    reg        beat_valid;
    reg  [1:0] beat_index;
    reg        beat_summary;
    reg [95:0] beat_data;

    // Handshake
    wire beat_transfer = beat_valid & rec_tready;
    wire record_end = beat_transfer & beat_index[1];
    wire record_accept = ~beat_valid | record_end;

    assign read_take = read_valid & record_accept;
    assign read_done = record_end;

    // Beat control
    always @(posedge clk_rec or negedge rst_rec_sync_n) begin
        if (!rst_rec_sync_n) begin
            beat_valid   <= 1'b0;
            beat_index   <= 2'd0;
            beat_summary <= 1'b0;
        end else if (read_take) begin
            beat_valid   <= 1'b1;
            beat_index   <= 2'd0;
            beat_summary <= read_summary;
        end else if (record_end) begin
            beat_valid   <= 1'b0;
            beat_index   <= 2'd0;
            beat_summary <= 1'b0;
        end else if (beat_transfer) begin
            beat_index <= beat_index + 2'd1;
        end
    end

    // Whole record, shifted down one beat per transfer
    always @(posedge clk_rec) begin
        if (read_take) begin
            beat_data <= read_data;
        end else if (beat_transfer) begin
            beat_data[63:0] <= beat_data[95:32];
        end
    end

    assign rec_tvalid = beat_valid;
    assign rec_tdata  = beat_data[31:0];
    assign rec_tlast  = beat_index[1];
    assign rec_tuser  = beat_summary;

endmodule
