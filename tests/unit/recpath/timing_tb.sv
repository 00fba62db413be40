// ----------------------------------------------------------------------------
// timing_tb.sv
// Record path replay of a model schedule, cycle trace
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module timing_tb;

    // Model cycle 0 starts at the clk_px edge at START_NS. Both clocks repeat
    // every 100 ns, so clk_rec keeps the model's phase there.
    localparam real    START_NS   = 2000.0;
    localparam real    REC_OFFSET = 7.0;
    localparam integer MAX_CYCLES = 65536;

    // clk_px rises at every multiple of 12.5 ns, clk_rec at REC_OFFSET + 20 k
    reg clk_px    = 1'b1;
    reg clk_rec   = 1'b0;
    reg rst_px_n  = 1'b0;
    reg rst_rec_n = 1'b0;

    always #6.25 clk_px = ~clk_px;

    initial begin
        #(REC_OFFSET);
        clk_rec = 1'b1;
        forever #10.0 clk_rec = ~clk_rec;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire        px_reset_n;
    wire        rec_reset_n;
    reg         record_valid   = 1'b0;
    wire        record_ready;
    reg  [95:0] record_data    = 96'd0;
    reg         record_summary = 1'b0;
    wire        records_lost_valid;
    wire [3:0]  records_lost_count;
    wire        read_valid;
    wire        read_take;
    wire        read_done;
    wire [95:0] read_data;
    wire        read_summary;
    wire        rec_tvalid;
    reg         rec_tready = 1'b0;
    wire [31:0] rec_tdata;
    wire        rec_tlast;
    wire        rec_tuser;

    dsu_reset_sync u_reset_px (
        .clk         (clk_px),
        .reset_in_n  (rst_px_n),
        .test_mode   (1'b0),
        .reset_out_n (px_reset_n)
    );

    dsu_reset_sync u_reset_rec (
        .clk         (clk_rec),
        .reset_in_n  (rst_rec_n),
        .test_mode   (1'b0),
        .reset_out_n (rec_reset_n)
    );

    dsu_rec_fifo u_fifo (
        .clk_px             (clk_px),
        .rst_px_sync_n      (px_reset_n),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_data        (record_data),
        .record_summary     (record_summary),
        .records_lost_valid (records_lost_valid),
        .records_lost_count (records_lost_count),
        .clk_rec            (clk_rec),
        .rst_rec_sync_n     (rec_reset_n),
        .read_valid         (read_valid),
        .read_take          (read_take),
        .read_done          (read_done),
        .read_data          (read_data),
        .read_summary       (read_summary),
        .scan_en            (1'b0)
    );

    dsu_rec_tx u_tx (
        .clk_rec        (clk_rec),
        .rst_rec_sync_n (rec_reset_n),
        .read_valid     (read_valid),
        .read_take      (read_take),
        .read_done      (read_done),
        .read_data      (read_data),
        .read_summary   (read_summary),
        .rec_tvalid     (rec_tvalid),
        .rec_tready     (rec_tready),
        .rec_tdata      (rec_tdata),
        .rec_tlast      (rec_tlast),
        .rec_tuser      (rec_tuser)
    );

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Bit 0 offers a record, bit 1 is the rec_tready level, bit 2 a clk_px
    // reset pulse and bit 3 a clk_rec reset pulse at the start of the cycle
    reg [3:0] schedule [0:MAX_CYCLES-1];
    reg [8*256-1:0] schedule_file;
    integer   cycles;
    integer   cycle;
    integer   sequence_number;
    integer   errors;
    reg       accepted;
    reg [1:0] beat;
    reg [31:0] beat_word [0:2];

    function [95:0] record_word;
        input [31:0] number;
        begin
            record_word = {number ^ 32'h5A5A_0F0F, ~number, number};
        end
    endfunction

    // The pulses fall 0.5 ns after the clk_px edge and rise 0.5 ns later, a
    // gap in which no clk_rec edge lies at the model's phase.
    event px_pulse;
    event rec_pulse;

    always @(px_pulse) begin
        #0.3;
        rst_px_n = 1'b0;
        #0.5;
        rst_px_n = 1'b1;
    end

    always @(rec_pulse) begin
        #0.3;
        rst_rec_n = 1'b0;
        #0.5;
        rst_rec_n = 1'b1;
    end

    // Port monitor
    always @(posedge clk_rec) begin
        if (rec_tvalid && rec_tready && rec_reset_n) begin
            beat_word[beat] = rec_tdata;
            if (rec_tlast !== (beat == 2'd2)) begin
                $display("ERROR rec_tlast on beat %0d", beat);
                errors = errors + 1;
            end
            if (beat == 2'd2) begin
                if ({beat_word[2], beat_word[1], beat_word[0]} !== record_word(beat_word[0])) begin
                    $display("ERROR record %0d corrupt", beat_word[0]);
                    errors = errors + 1;
                end
                $display("S %0d %0d", $rtoi(($realtime - START_NS) * 10.0 + 0.5), beat_word[0]);
                beat = 2'd0;
            end else begin
                beat = beat + 2'd1;
            end
        end
        if (!rec_reset_n) begin
            beat = 2'd0;
        end
    end

    initial begin
        errors = 0;
        beat = 2'd0;
        sequence_number = 0;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
        if (!$value$plusargs("schedule=%s", schedule_file)) schedule_file = "timing_schedule.hex";
        $readmemh(schedule_file, schedule);
        if (cycles <= 0 || cycles > MAX_CYCLES) begin
            $display("TEST FAIL timing replay, no schedule length");
            $finish;
        end

        // power-up with both resets
        #100.0;
        rst_px_n  = 1'b1;
        rst_rec_n = 1'b1;
        #(START_NS - 100.0 - 1.0);
        @(posedge clk_px);
        #0.2;
        if (record_ready !== 1'b1) begin
            $display("ERROR record_ready low at the start");
            errors = errors + 1;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            rec_tready = schedule[cycle][1];
            if (schedule[cycle][2]) begin
                -> px_pulse;
                record_valid = 1'b0;
            end
            if (schedule[cycle][3]) -> rec_pulse;
            if (!record_valid && schedule[cycle][0]) begin
                record_valid = 1'b1;
                record_data = record_word(sequence_number);
                sequence_number = sequence_number + 1;
            end

            // trace just before the edge that ends the cycle
            #12.2;
            accepted = record_valid && record_ready;
            $display("C %0d %0d %0d %0d %0d", cycle, record_ready, accepted, records_lost_valid,
                     records_lost_count);
            @(posedge clk_px);
            #0.2;
            if (accepted) record_valid = 1'b0;
        end

        if (errors == 0) $display("TEST PASS timing replay");
        else             $display("TEST FAIL timing replay, %0d errors", errors);
        $finish;
    end

endmodule
