// ----------------------------------------------------------------------------
// dsu_rec_fifo.v
// Asynchronous record FIFO from clk_px to clk_rec
// ----------------------------------------------------------------------------

module dsu_rec_fifo (
    input         clk_px,
    input         rst_px_sync_n,
    input         record_valid,
    output        record_ready,
    input  [95:0] record_data,
    input         record_summary,
    output        records_lost_valid,
    output [3:0]  records_lost_count,

    input         clk_rec,
    input         rst_rec_sync_n,
    output        read_valid,
    input         read_take,
    input         read_done,
    output [95:0] read_data,
    output        read_summary,

    input         scan_en
);

    // Edges for which a requester ignores the acknowledge after its reset,
    // so that a restart never takes the answer to an earlier request. Three
    // on each side are the least that pass the clear's state check, and
    // these values leave twice that or more.
    localparam [3:0] HOLD_PX  = 4'd8;
    localparam [2:0] HOLD_REC = 3'd6;

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    function [3:0] binary_to_gray;
        input [3:0] binary;
        begin
            binary_to_gray = binary ^ {1'b0, binary[3:1]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    reg        px_request;
    reg        px_acknowledge;
    reg  [3:0] write_pointer_published;
    reg        rec_request;
    reg        rec_acknowledge;
    reg  [3:0] read_pointer;

    wire       px_reset_released;
    wire       rec_request_px;
    wire       rec_acknowledge_px;
    wire [3:0] read_pointer_px;
    wire       rec_reset_released;
    wire       px_request_rec;
    wire       px_acknowledge_rec;
    wire [3:0] write_pointer_rec;

    // The sequencers read their own reset through a synchronizer, and no
    // handshake register takes an asynchronous reset, so every crossing
    // changes one bit at a time on a clock edge.
    dsu_sync #(.WIDTH(1)) u_px_reset_seen (
        .clk      (clk_px),
        .rst_n    (1'b1),
        .data_in  (rst_px_sync_n),
        .data_out (px_reset_released)
    );

    dsu_sync #(.WIDTH(1)) u_rec_request_px (
        .clk      (clk_px),
        .rst_n    (1'b1),
        .data_in  (rec_request),
        .data_out (rec_request_px)
    );

    dsu_sync #(.WIDTH(1)) u_rec_acknowledge_px (
        .clk      (clk_px),
        .rst_n    (1'b1),
        .data_in  (rec_acknowledge),
        .data_out (rec_acknowledge_px)
    );

    dsu_sync #(.WIDTH(4)) u_read_pointer_px (
        .clk      (clk_px),
        .rst_n    (1'b1),
        .data_in  (read_pointer),
        .data_out (read_pointer_px)
    );

    dsu_sync #(.WIDTH(1)) u_rec_reset_seen (
        .clk      (clk_rec),
        .rst_n    (1'b1),
        .data_in  (rst_rec_sync_n),
        .data_out (rec_reset_released)
    );

    dsu_sync #(.WIDTH(1)) u_px_request_rec (
        .clk      (clk_rec),
        .rst_n    (1'b1),
        .data_in  (px_request),
        .data_out (px_request_rec)
    );

    dsu_sync #(.WIDTH(1)) u_px_acknowledge_rec (
        .clk      (clk_rec),
        .rst_n    (1'b1),
        .data_in  (px_acknowledge),
        .data_out (px_acknowledge_rec)
    );

    dsu_sync #(.WIDTH(4)) u_write_pointer_rec (
        .clk      (clk_rec),
        .rst_n    (1'b1),
        .data_in  (write_pointer_published),
        .data_out (write_pointer_rec)
    );

    // ------------------------------------------------------------------------
    // Write side, clk_px
    // ------------------------------------------------------------------------

    reg  [3:0] px_hold_count;
    reg        px_request_done;
    reg        px_reset_pending;
    reg        px_acknowledge_pending;
    reg        px_reset_sample;
    reg  [3:0] write_pointer;
    reg        lost_valid;
    reg  [3:0] lost_count;

    wire px_restart = ~px_reset_released;
    wire px_holding = |px_hold_count;

    // The reset sample is low at the release edge of every px reset, so it
    // covers the edge before the restart takes over, which a late first
    // stage of the reset view can leave uncovered.
    wire px_live = rst_px_sync_n & px_reset_sample & ~px_restart;

    // Clear on the grant of request A or on request B
    wire px_clear_on_grant = ~px_restart & ~px_holding & ~px_request_done & px_request & rec_acknowledge_px;
    wire px_clear_on_request = ~px_restart & ~px_acknowledge_pending & ~px_acknowledge & rec_request_px;
    wire px_clear = px_clear_on_grant | px_clear_on_request;

    wire px_running = px_live
                    & ~px_request
                    & ~px_request_done
                    & ~rec_acknowledge_px
                    & ~rec_request_px
                    & ~px_acknowledge
                    & ~px_acknowledge_pending;

    // Sequencer
    always @(posedge clk_px) begin
        if (px_restart) begin
            px_request             <= 1'b1;
            px_hold_count          <= HOLD_PX;
            px_request_done        <= 1'b0;
            px_reset_pending       <= 1'b1;
            px_acknowledge         <= 1'b0;
            px_acknowledge_pending <= 1'b0;
        end else begin
            if (px_holding) begin
                px_hold_count <= px_hold_count - 4'd1;
            end

            if (px_request_done) begin
                px_request       <= 1'b0;
                px_request_done  <= 1'b0;
                px_reset_pending <= 1'b0;
            end else if (px_clear_on_grant) begin
                px_request_done <= 1'b1;
            end

            if (px_acknowledge_pending) begin
                px_acknowledge         <= 1'b1;
                px_acknowledge_pending <= 1'b0;
            end else if (px_clear_on_request) begin
                px_acknowledge_pending <= 1'b1;
            end else if (~rec_request_px) begin
                px_acknowledge <= 1'b0;
            end
        end
    end

    // Write pointer and occupancy
    wire [3:0] write_binary = gray_to_binary(write_pointer);
    wire [3:0] read_binary_px = gray_to_binary(read_pointer_px);
    wire [3:0] occupancy = write_binary - read_binary_px;

    assign record_ready = px_running & ~occupancy[3];

    wire write_enable = record_valid & record_ready;

    // A px reset that falls near an edge can leave a half-written entry,
    // because the writer's own registers reset at the same time. The
    // pointer the reader sees therefore follows one edge later, and never
    // from such an edge until request A has cleared both pointers.
    wire publish_enable = px_live & ~px_request;

    always @(posedge clk_px) begin
        px_reset_sample <= rst_px_sync_n;
    end

    always @(posedge clk_px) begin
        if (px_clear) begin
            write_pointer           <= 4'd0;
            write_pointer_published <= 4'd0;
        end else begin
            if (write_enable) begin
                write_pointer <= binary_to_gray(write_binary + 4'd1);
            end
            if (publish_enable) begin
                write_pointer_published <= write_pointer;
            end
        end
    end

    // Records lost to a clk_rec reset, reported unless a px reset intervened.
    // The count is zero outside its pulse.
    wire lost_report = px_clear_on_request & px_live & ~px_reset_pending & ~px_request;

    always @(posedge clk_px) begin
        lost_valid <= lost_report;
        lost_count <= lost_report ? occupancy : 4'd0;
    end

    assign records_lost_valid = lost_valid;
    assign records_lost_count = lost_count;

    // Storage, one clock gate per entry
    wire [96:0]  write_word = {record_summary, record_data};
    wire [775:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : storage_entry
            wire       entry_clock;
            reg [96:0] entry_word;

            dsu_clock_gate u_clock_gate (
                .clk         (clk_px),
                .enable      (write_enable & (write_binary[2:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_word <= write_word;
            end

            assign storage[entry * 97 +: 97] = entry_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side, clk_rec
    // ------------------------------------------------------------------------

    reg  [2:0] rec_hold_count;
    reg        rec_request_done;
    reg        rec_acknowledge_pending;
    reg        rec_reset_sample;
    reg        read_held;

    wire rec_restart = ~rec_reset_released;
    wire rec_holding = |rec_hold_count;
    wire rec_live = rst_rec_sync_n & rec_reset_sample & ~rec_restart;

    // Clear on the grant of request B or on request A
    wire rec_clear_on_grant = ~rec_restart & ~rec_holding & ~rec_request_done & rec_request & px_acknowledge_rec;
    wire rec_clear_on_request = ~rec_restart & ~rec_acknowledge_pending & ~rec_acknowledge & px_request_rec;
    wire rec_clear = rec_clear_on_grant | rec_clear_on_request;

    wire rec_running = rec_live
                     & ~rec_request
                     & ~rec_request_done
                     & ~px_acknowledge_rec
                     & ~px_request_rec
                     & ~rec_acknowledge
                     & ~rec_acknowledge_pending;

    always @(posedge clk_rec) begin
        rec_reset_sample <= rst_rec_sync_n;
    end

    // Sequencer
    always @(posedge clk_rec) begin
        if (rec_restart) begin
            rec_request             <= 1'b1;
            rec_hold_count          <= HOLD_REC;
            rec_request_done        <= 1'b0;
            rec_acknowledge         <= 1'b0;
            rec_acknowledge_pending <= 1'b0;
        end else begin
            if (rec_holding) begin
                rec_hold_count <= rec_hold_count - 3'd1;
            end

            if (rec_request_done) begin
                rec_request      <= 1'b0;
                rec_request_done <= 1'b0;
            end else if (rec_clear_on_grant) begin
                rec_request_done <= 1'b1;
            end

            if (rec_acknowledge_pending) begin
                rec_acknowledge         <= 1'b1;
                rec_acknowledge_pending <= 1'b0;
            end else if (rec_clear_on_request) begin
                rec_acknowledge_pending <= 1'b1;
            end else if (~px_request_rec) begin
                rec_acknowledge <= 1'b0;
            end
        end
    end

    // Read pointer. The entry of the record being sent stays occupied until
    // its third beat, so a clk_rec reset counts it among the records lost.
    wire [3:0] read_binary = gray_to_binary(read_pointer);
    wire [3:0] load_binary = read_binary + {3'd0, read_held};
    wire [3:0] write_binary_rec = gray_to_binary(write_pointer_rec);

    assign read_valid = rec_running & (load_binary != write_binary_rec);

    wire read_release = read_done & read_held & rec_running;

    always @(posedge clk_rec) begin
        if (rec_clear) begin
            read_pointer <= 4'd0;
            read_held    <= 1'b0;
        end else begin
            if (read_release) begin
                read_pointer <= binary_to_gray(read_binary + 4'd1);
            end
            if (read_take) begin
                read_held <= 1'b1;
            end else if (read_done) begin
                read_held <= 1'b0;
            end
        end
    end

    // Read word, qualified by the synchronized write pointer
    wire [96:0] read_word = storage[load_binary[2:0] * 97 +: 97];

    assign read_data    = read_word[95:0];
    assign read_summary = read_word[96];

endmodule
