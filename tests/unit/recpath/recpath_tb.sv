// ----------------------------------------------------------------------------
// recpath_tb.sv
// Record FIFO and transmitter testbench on two unrelated clocks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module recpath_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    reg [8*16-1:0] test_name;
    integer        seed;
    integer        write_percent;
    integer        ready_percent;
    integer        errors;
    integer        spin;
    integer        event_index;
    integer        gap_ps;
    integer        length_ps;
    real           mark_time;
    integer        figure_min;
    integer        figure_max;
    integer        measured;
    integer        forced_mark;
    integer        lost_min;
    integer        lost_max;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk_rec wanders by up to 40 ps a half period, so its phase against
    // clk_px sweeps through every relation during a run
    reg     clk_px;
    reg     clk_rec;
    integer wobble;
    integer wobble_step;
    integer rec_half_ps;

    initial begin
        clk_px = 1'b0;
        forever #6.25 clk_px = ~clk_px;
    end

    initial begin
        clk_rec = 1'b0;
        wobble = 0;
        wobble_step = 1;
        #(0.001 * (17 + (seed % 19000)));
        forever begin
            rec_half_ps = 10000 + wobble + ($random(seed) % 5);
            #(0.001 * rec_half_ps) clk_rec = ~clk_rec;
            if (wobble >= 40 || wobble <= -40) begin
                wobble_step = -wobble_step;
            end
            wobble = wobble + wobble_step;
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         rst_px_n;
    reg         rst_rec_n;
    reg         scan_en;
    reg         test_mode;
    wire        px_reset_n;
    wire        rec_reset_n;

    reg         record_valid;
    reg  [95:0] record_data;
    reg         record_summary;
    wire        record_ready;
    wire        records_lost_valid;
    wire [3:0]  records_lost_count;

    wire        read_valid;
    wire        read_take;
    wire        read_done;
    wire [95:0] read_data;
    wire        read_summary;

    wire        rec_tvalid;
    reg         rec_tready;
    wire [31:0] rec_tdata;
    wire        rec_tlast;
    wire        rec_tuser;

    dsu_reset_sync u_reset_px (
        .clk         (clk_px),
        .reset_in_n  (rst_px_n),
        .test_mode   (test_mode),
        .reset_out_n (px_reset_n)
    );

    dsu_reset_sync u_reset_rec (
        .clk         (clk_rec),
        .reset_in_n  (rst_rec_n),
        .test_mode   (test_mode),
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
        .scan_en            (scan_en)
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
    // Record contents
    // ------------------------------------------------------------------------

    function [95:0] record_word;
        input [31:0] sequence_number;
        begin
            record_word = {~sequence_number + 32'h1357_9BDF,
                           {sequence_number[15:0], sequence_number[31:16]} ^ 32'hA5A5_5A5A,
                           sequence_number};
        end
    endfunction

    function record_flag;
        input [31:0] sequence_number;
        begin
            record_flag = (sequence_number % 5) == 3;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    localparam MAX_RECORDS = 40000;

    reg [31:0] accepted_sequence [0:MAX_RECORDS-1];
    integer    accepted_px_resets [0:MAX_RECORDS-1];
    integer    accepted_lost_pulses [0:MAX_RECORDS-1];
    real       accepted_time [0:MAX_RECORDS-1];
    real       px_reset_time;
    integer    accepted_count;
    integer    received_count;
    integer    expect_index;
    integer    skipped_count;
    integer    px_reset_count;
    integer    rec_reset_count;
    integer    lost_pulse_count;
    integer    lost_reported;
    integer    px_reset_mark;
    integer    old_after_px_reset;
    integer    old_after_px_reset_worst;
    reg [31:0] next_sequence;
    reg        writer_enable;
    reg        force_record;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("%0t ns ERROR %0s", $time, message);
            end
        end
    endtask

    // A record missing from the port is allowed only if a px reset or a
    // records_lost pulse came after it entered the FIFO
    task skip_to;
        input [31:0] sequence_number;
        begin
            while (expect_index < accepted_count && accepted_sequence[expect_index] < sequence_number) begin
                if (accepted_px_resets[expect_index] == px_reset_count
                    && accepted_lost_pulses[expect_index] == lost_pulse_count) begin
                    $display("%0t ns record %0d accepted at %0t ns is missing with no reset after it",
                             $time, accepted_sequence[expect_index], accepted_time[expect_index]);
                    fail("record lost without a reset");
                end
                skipped_count = skipped_count + 1;
                expect_index = expect_index + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Writer, reset with the px domain like the labeler's port register
    // ------------------------------------------------------------------------

    always @(posedge clk_px or negedge px_reset_n) begin
        if (!px_reset_n) begin
            record_valid   <= 1'b0;
            record_data    <= 96'd0;
            record_summary <= 1'b0;
        end else begin
            if (record_valid && record_ready) begin
                if (accepted_count < MAX_RECORDS) begin
                    accepted_sequence[accepted_count]    = record_data[31:0];
                    // a px reset at this very edge counts as coming after the write
                    accepted_px_resets[accepted_count]   = px_reset_count - (px_reset_time == $realtime);
                    accepted_lost_pulses[accepted_count] = lost_pulse_count;
                    accepted_time[accepted_count]        = $realtime;
                    accepted_count = accepted_count + 1;
                end
            end
            if (!record_valid || record_ready) begin
                if (writer_enable && ($random(seed) & 32'h7FFF_FFFF) % 100 < write_percent) begin
                    record_valid   <= 1'b1;
                    record_data    <= record_word(next_sequence);
                    record_summary <= record_flag(next_sequence);
                    next_sequence = next_sequence + 1;
                end else begin
                    record_valid <= 1'b0;
                end
            end
        end
    end

    // A record driven past the writer's own registers, held until taken
    task offer_forced;
        begin
            force record_valid   = 1'b1;
            force record_data    = record_word(next_sequence);
            force record_summary = record_flag(next_sequence);
            force_record = 1'b1;
        end
    endtask

    task wait_forced_taken;
        input integer limit_edges;
        begin
            forced_mark = accepted_count;
            spin = 0;
            while (accepted_count == forced_mark && spin < limit_edges) begin
                @(posedge clk_px);
                #0.05;
                spin = spin + 1;
            end
            if (accepted_count == forced_mark) fail("forced record never taken");
            next_sequence = next_sequence + 1;
            // a released reg keeps the forced value until it is next assigned
            release record_valid;
            release record_data;
            release record_summary;
            record_valid = 1'b0;
            force_record = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reader and stream rules
    // ------------------------------------------------------------------------

    reg [31:0] beat_word [0:2];
    integer    beat_count;
    reg        beat_user;
    reg        held_valid;
    reg [31:0] held_data;
    reg        held_last;
    reg        held_user;
    reg [31:0] last_sequence;
    reg        have_last;
    integer    beats_transferred;

    // First offer of beat 0 in clk_rec edges after the last px reset fell
    integer    px_fall_edges;
    reg        first_beat_seen;
    integer    first_beat_epoch;
    integer    first_beat_edge;
    integer    old_first_beat_latest;

    always @(posedge clk_rec) begin
        px_fall_edges = px_fall_edges + 1;
        if (rec_reset_n && rec_tvalid && beat_count == 0 && !first_beat_seen) begin
            first_beat_seen = 1'b1;
            first_beat_epoch = px_reset_count;
            first_beat_edge = px_fall_edges - 1;
        end

        // held beat must not change until it is transferred
        if (held_valid && rec_reset_n) begin
            if (rec_tvalid !== 1'b1) fail("rec_tvalid fell before its beat was transferred");
            if (rec_tdata !== held_data || rec_tlast !== held_last || rec_tuser !== held_user)
                fail("beat changed while rec_tvalid was high");
        end
        held_valid = rec_reset_n && rec_tvalid && !rec_tready;
        held_data = rec_tdata;
        held_last = rec_tlast;
        held_user = rec_tuser;

        if (!rec_reset_n && rec_tvalid !== 1'b0) fail("rec_tvalid high in clk_rec reset");

        if (rec_reset_n && rec_tvalid && rec_tready) begin
            beats_transferred = beats_transferred + 1;
            if (rec_tlast !== (beat_count == 2)) fail("rec_tlast not on beat 2 alone");
            if (beat_count == 0) beat_user = rec_tuser;
            else if (rec_tuser !== beat_user) fail("rec_tuser changed within a record");
            beat_word[beat_count] = rec_tdata;
            if (beat_count == 2) begin
                beat_count = 0;
                first_beat_seen = 1'b0;
                if ({beat_word[2], beat_word[1], beat_word[0]} !== record_word(beat_word[0]))
                    fail("record corrupt");
                else if (beat_user !== record_flag(beat_word[0]))
                    fail("rec_tuser wrong for the record");
                else begin
                    if (have_last && beat_word[0] <= last_sequence) begin
                        $display("%0t ns record %0d after record %0d", $time, beat_word[0], last_sequence);
                        fail("record repeated or out of order");
                    end
                    skip_to(beat_word[0]);
                    if (expect_index >= accepted_count || accepted_sequence[expect_index] !== beat_word[0]) begin
                        $display("%0t ns record %0d was never accepted", $time, beat_word[0]);
                        fail("record sent that never entered the FIFO");
                    end else begin
                        if (expect_index < px_reset_mark) begin
                            old_after_px_reset = old_after_px_reset + 1;
                            if (old_after_px_reset > old_after_px_reset_worst)
                                old_after_px_reset_worst = old_after_px_reset;
                            if (first_beat_epoch == px_reset_count) begin
                                if (first_beat_edge > old_first_beat_latest)
                                    old_first_beat_latest = first_beat_edge;
                                if (first_beat_edge > 5) begin
                                    $display("%0t ns record %0d first offered at clk_rec edge %0d after the px reset",
                                             $time, beat_word[0], first_beat_edge);
                                    fail("older record offered after the fifth clk_rec edge of a px reset");
                                end
                            end
                        end
                        expect_index = expect_index + 1;
                    end
                    last_sequence = beat_word[0];
                    have_last = 1'b1;
                    received_count = received_count + 1;
                end
            end else begin
                beat_count = beat_count + 1;
            end
        end
        if (ready_percent >= 0) rec_tready <= ($random(seed) & 32'h7FFF_FFFF) % 100 < ready_percent;
    end

    // A clk_rec reset drops the beat at once and cuts the record being sent
    always @(negedge rst_rec_n) begin
        rec_reset_count = rec_reset_count + 1;
        #0.01;
        if (rec_tvalid !== 1'b0) fail("rec_tvalid not low at once in a clk_rec reset");
        beat_count = 0;
        held_valid = 1'b0;
        first_beat_seen = 1'b0;
    end

    always @(negedge rst_px_n) begin
        px_reset_count = px_reset_count + 1;
        px_reset_time = $realtime;
        px_fall_edges = 0;
        px_reset_mark = accepted_count;
        old_after_px_reset = 0;
    end

    always @(posedge clk_px) begin
        if (records_lost_valid === 1'b1) begin
            lost_pulse_count = lost_pulse_count + 1;
            lost_reported = lost_reported + records_lost_count;
            if (records_lost_count > 8) fail("records_lost_count above the FIFO depth");
        end
        if (!px_reset_n && record_ready !== 1'b0) fail("record_ready high in clk_px reset");
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    task random_delay;
        input integer max_ns;
        begin
            gap_ps = ($random(seed) & 32'h7FFF_FFFF) % (max_ns * 1000);
            #(0.001 * gap_ps);
        end
    endtask

    task px_reset_pulse;
        input integer max_ns;
        begin
            length_ps = 300 + ($random(seed) & 32'h7FFF_FFFF) % (max_ns * 1000);
            rst_px_n = 1'b0;
            #(0.001 * length_ps);
            rst_px_n = 1'b1;
        end
    endtask

    task rec_reset_pulse;
        input integer max_ns;
        begin
            length_ps = 300 + ($random(seed) & 32'h7FFF_FFFF) % (max_ns * 1000);
            rst_rec_n = 1'b0;
            #(0.001 * length_ps);
            rst_rec_n = 1'b1;
        end
    endtask

    // Waits until the FIFO takes records again, or fails
    task wait_running;
        input integer limit_edges;
        begin
            spin = 0;
            while (!(record_ready === 1'b1) && spin < limit_edges) begin
                @(posedge clk_px);
                spin = spin + 1;
            end
            if (record_ready !== 1'b1) fail("record_ready never returned");
        end
    endtask

    // Stops the writer and waits until every record has left
    task drain;
        begin
            writer_enable = 1'b0;
            ready_percent = 100;
            spin = 0;
            while ((record_valid || read_valid || rec_tvalid || u_fifo.occupancy != 0) && spin < 20000) begin
                @(posedge clk_px);
                spin = spin + 1;
            end
            repeat (40) @(posedge clk_px);
            if (record_valid || read_valid || rec_tvalid) fail("FIFO did not drain");
            skip_to(32'hFFFF_FFFF);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task test_stream;
        begin
            write_percent = 70;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 30; event_index = event_index + 1) begin
                ready_percent = (event_index % 3 == 0) ? 100 : (event_index % 3 == 1) ? 55 : 15;
                repeat (400) @(posedge clk_rec);
            end
            drain;
            if (skipped_count != 0) fail("records lost with no reset");
        end
    endtask

    task test_full;
        begin
            for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
                ready_percent = 0;
                write_percent = 100;
                writer_enable = 1'b1;
                mark_time = accepted_count;
                repeat (240) @(posedge clk_px);
                if (accepted_count - mark_time != 8) begin
                    $display("%0t ns %0d records taken with rec_tready low", $time, accepted_count - mark_time);
                    fail("FIFO did not fill at exactly 8 records");
                end
                if (record_ready !== 1'b0) fail("record_ready high with the FIFO full");
                if (rec_tvalid !== 1'b1) fail("first record not offered while full");
                writer_enable = 1'b0;
                repeat (3) @(posedge clk_px);
                ready_percent = 100;
                drain;
                if (read_valid !== 1'b0 || rec_tvalid !== 1'b0 || record_ready !== 1'b1) fail("FIFO not empty after the drain");
                if (u_fifo.write_pointer !== u_fifo.write_pointer_published) fail("pointers differ when empty");
                random_delay(100);
            end
            if (skipped_count != 0) fail("records lost with no reset");
        end
    endtask

    task test_backpressure;
        begin
            write_percent = 100;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 24; event_index = event_index + 1) begin
                ready_percent = 0;
                random_delay(2000);
                ready_percent = 100;
                random_delay(800);
                ready_percent = 50;
                random_delay(400);
            end
            // sustained rate: one beat every clk_rec edge with the FIFO full
            ready_percent = 0;
            repeat (100) @(posedge clk_rec);
            ready_percent = 100;
            repeat (3) @(posedge clk_rec);
            measured = beats_transferred;
            repeat (3000) @(posedge clk_rec);
            measured = beats_transferred - measured;
            $display("FIGURE beats_in_3000_rec_cycles %0d", measured);
            if (measured < 2998) fail("record port idles with records waiting");
            drain;
            if (skipped_count != 0) fail("records lost with no reset");
        end
    endtask

    task test_px_reset;
        begin
            write_percent = 80;
            ready_percent = 70;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 60; event_index = event_index + 1) begin
                random_delay(3000);
                if (event_index % 4 == 3) ready_percent = 0;
                else ready_percent = 70;
                px_reset_pulse(event_index % 2 ? 40 : 400);
                wait_running(400);
            end
            ready_percent = 70;
            random_delay(2000);
            drain;
            // the record being sent, and at most two that the transmitter takes
            // before request A reaches it
            $display("FIGURE worst_records_sent_after_px_reset %0d", old_after_px_reset_worst);
            if (old_after_px_reset_worst > 3) fail("more than three older records sent after a px reset");
            if (lost_reported != 0) fail("records_lost reported for a px reset alone");
        end
    endtask

    task test_rec_reset;
        begin
            write_percent = 80;
            ready_percent = 70;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 60; event_index = event_index + 1) begin
                random_delay(3000);
                if (event_index % 4 == 3) ready_percent = 0;
                else ready_percent = 70;
                measured = lost_pulse_count;
                rst_rec_n = 1'b0;
                // the FIFO looks full to the writer until the reader is out of reset
                repeat (20) @(posedge clk_px);
                repeat (10) begin
                    @(posedge clk_px);
                    if (record_ready !== 1'b0) fail("record_ready high while the reader is in reset");
                end
                random_delay(300);
                rst_rec_n = 1'b1;
                wait_running(400);
                if (lost_pulse_count != measured + 1) fail("not one records_lost pulse for the reset");
            end
            drain;
            $display("FIGURE records_lost_reported %0d records_missing %0d", lost_reported, skipped_count);
            if (lost_reported != skipped_count) fail("records_lost total differs from the records missing");
        end
    endtask

    task test_both_resets;
        begin
            write_percent = 80;
            ready_percent = 70;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 80; event_index = event_index + 1) begin
                random_delay(2500);
                case (event_index % 5)
                    0: begin
                        rst_px_n = 1'b0;
                        rst_rec_n = 1'b0;
                        random_delay(500);
                        rst_px_n = 1'b1;
                        random_delay(60);
                        rst_rec_n = 1'b1;
                    end
                    1: begin
                        rst_rec_n = 1'b0;
                        random_delay(60);
                        rst_px_n = 1'b0;
                        random_delay(60);
                        rst_rec_n = 1'b1;
                        random_delay(60);
                        rst_px_n = 1'b1;
                    end
                    2: begin
                        px_reset_pulse(30);
                        random_delay(150);
                        rec_reset_pulse(30);
                    end
                    3: begin
                        rec_reset_pulse(30);
                        random_delay(150);
                        px_reset_pulse(30);
                    end
                    default: begin
                        fork
                            px_reset_pulse(200);
                            rec_reset_pulse(200);
                        join
                    end
                endcase
                wait_running(600);
            end
            random_delay(2000);
            drain;
            $display("FIGURE records_lost_reported %0d records_missing %0d", lost_reported, skipped_count);
        end
    endtask

    task test_first_cycle;
        begin
            write_percent = 60;
            ready_percent = 80;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 24; event_index = event_index + 1) begin
                // a record offered in the first cycle after the px reset ends
                random_delay(2000);
                writer_enable = 1'b0;
                rst_px_n = 1'b0;
                random_delay(100);
                rst_px_n = 1'b1;
                @(posedge px_reset_n);
                #0.1;
                offer_forced;
                mark_time = accepted_count;
                @(posedge clk_px);
                #0.05;
                if (accepted_count != mark_time) fail("record taken in the first cycle after the px reset");
                wait_forced_taken(400);
                writer_enable = 1'b1;

                // rec_tready high in the first cycle after the clk_rec reset ends
                random_delay(2000);
                rst_rec_n = 1'b0;
                random_delay(100);
                rst_rec_n = 1'b1;
                @(posedge rec_reset_n);
                #0.1;
                rec_tready = 1'b1;
                measured = beats_transferred;
                @(posedge clk_rec);
                if (rec_tvalid !== 1'b0) fail("beat offered in the first cycle after the clk_rec reset");
                #0.1;
                if (beats_transferred != measured) fail("beat taken in the first cycle after the clk_rec reset");
                wait_running(400);
            end
            drain;
        end
    endtask

    // A second reset while the clear of the first one closes, at every gap
    // from 0 to 600 ns, so a restart meets each phase of the other request
    task test_reset_pairs;
        begin
            write_percent = 80;
            ready_percent = 70;
            writer_enable = 1'b1;
            for (event_index = 0; event_index < 480; event_index = event_index + 1) begin
                random_delay(400);
                case (event_index % 4)
                    0: rec_reset_pulse(60);
                    1: px_reset_pulse(60);
                    2: rec_reset_pulse(60);
                    default: px_reset_pulse(60);
                endcase
                #(5.0 * (event_index / 4) + 0.001 * (($random(seed) & 32'h7FFF_FFFF) % 5000));
                case (event_index % 4)
                    0: rec_reset_pulse(40);
                    1: px_reset_pulse(40);
                    2: px_reset_pulse(40);
                    default: rec_reset_pulse(40);
                endcase
                wait_running(800);
            end
            random_delay(2000);
            drain;
            $display("FIGURE records_lost_reported %0d records_missing %0d", lost_reported, skipped_count);
        end
    endtask

    // Handshake cycle counts, printed as figures
    task count_px_release;
        begin
            writer_enable = 1'b0;
            ready_percent = 100;
            repeat (200) @(posedge clk_px);
            figure_min = 1000;
            figure_max = 0;
            lost_min = 1000;
            lost_max = 0;
            for (event_index = 0; event_index < 40; event_index = event_index + 1) begin
                random_delay(300);
                rst_px_n = 1'b0;
                // clk_rec edges until the reader has stopped for request A
                measured = 0;
                while (u_fifo.rec_running === 1'b1 && measured < 100) begin
                    @(posedge clk_rec);
                    #0.1;
                    measured = measured + 1;
                end
                if (measured < lost_min) lost_min = measured;
                if (measured > lost_max) lost_max = measured;
                #30;
                rst_px_n = 1'b1;
                @(posedge px_reset_n);
                measured = 0;
                while (record_ready !== 1'b1 && measured < 500) begin
                    @(posedge clk_px);
                    measured = measured + 1;
                end
                if (measured < figure_min) figure_min = measured;
                if (measured > figure_max) figure_max = measured;
            end
            $display("FIGURE px_release_to_ready_px_edges min %0d max %0d", figure_min, figure_max);
            $display("FIGURE px_reset_to_reader_stop_rec_edges min %0d max %0d", lost_min, lost_max);
        end
    endtask

    task count_rec_reset;
        begin
            lost_min = 1000;
            lost_max = 0;
            writer_enable = 1'b0;
            ready_percent = 100;
            figure_min = 1000;
            figure_max = 0;
            for (event_index = 0; event_index < 40; event_index = event_index + 1) begin
                random_delay(300);
                rst_rec_n = 1'b0;
                @(posedge clk_px);
                measured = 0;
                while (record_ready !== 1'b0 && measured < 500) begin
                    @(posedge clk_px);
                    measured = measured + 1;
                end
                if (measured < figure_min) figure_min = measured;
                if (measured > figure_max) figure_max = measured;
                while (records_lost_valid !== 1'b1 && measured < 500) begin
                    @(posedge clk_px);
                    measured = measured + 1;
                end
                if (measured < lost_min) lost_min = measured;
                if (measured > lost_max) lost_max = measured;
                random_delay(200);
                rst_rec_n = 1'b1;
                wait_running(400);
            end
            $display("FIGURE rec_reset_to_full_px_edges min %0d max %0d", figure_min, figure_max);
            $display("FIGURE rec_reset_to_lost_pulse_px_edges min %0d max %0d", lost_min, lost_max);
            figure_min = 1000;
            figure_max = 0;
            for (event_index = 0; event_index < 40; event_index = event_index + 1) begin
                random_delay(300);
                rst_rec_n = 1'b0;
                #150;
                random_delay(200);
                rst_rec_n = 1'b1;
                @(posedge rec_reset_n);
                measured = 0;
                while (record_ready !== 1'b1 && measured < 2000) begin
                    @(posedge clk_rec);
                    measured = measured + 1;
                end
                if (measured < figure_min) figure_min = measured;
                if (measured > figure_max) figure_max = measured;
            end
            $display("FIGURE rec_release_to_ready_rec_edges min %0d max %0d", figure_min, figure_max);
        end
    endtask

    task count_latency;
        begin
            // write to rec_tvalid, FIFO empty and transmitter idle
            ready_percent = 100;
            figure_min = 1000;
            figure_max = 0;
            for (event_index = 0; event_index < 60; event_index = event_index + 1) begin
                random_delay(200);
                @(posedge clk_px);
                #0.1;
                offer_forced;
                wait_forced_taken(100);
                measured = 0;
                while (rec_tvalid !== 1'b1 && measured < 100) begin
                    @(posedge clk_rec);
                    #0.1;
                    measured = measured + 1;
                end
                if (measured < figure_min) figure_min = measured;
                if (measured > figure_max) figure_max = measured;
                repeat (10) @(posedge clk_rec);
            end
            $display("FIGURE write_to_tvalid_rec_edges min %0d max %0d", figure_min, figure_max);

            // last beat to a free entry seen by the writer, FIFO full
            figure_min = 1000;
            figure_max = 0;
            for (event_index = 0; event_index < 40; event_index = event_index + 1) begin
                ready_percent = 0;
                write_percent = 100;
                writer_enable = 1'b1;
                repeat (150) @(posedge clk_px);
                writer_enable = 1'b0;
                random_delay(100);
                // one record out, by hand
                ready_percent = -1;
                @(posedge clk_rec);
                #0.1;
                rec_tready = 1'b1;
                @(posedge clk_rec);
                #0.1;
                while (!(rec_tvalid && rec_tlast)) begin
                    @(posedge clk_rec);
                    #0.1;
                end
                @(posedge clk_rec);
                #0.1;
                rec_tready = 1'b0;
                measured = 0;
                while (u_fifo.record_ready !== 1'b1 && measured < 100) begin
                    @(posedge clk_px);
                    measured = measured + 1;
                end
                if (measured < figure_min) figure_min = measured;
                if (measured > figure_max) figure_max = measured;
                drain;
            end
            $display("FIGURE last_beat_to_ready_px_edges min %0d max %0d", figure_min, figure_max);
        end
    endtask

    task test_timing;
        begin
            count_px_release;
            count_rec_reset;
            count_latency;
            drain;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "stream";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        errors = 0;
        accepted_count = 0;
        received_count = 0;
        expect_index = 0;
        skipped_count = 0;
        px_reset_count = 0;
        px_reset_time = -1.0;
        rec_reset_count = 0;
        lost_pulse_count = 0;
        lost_reported = 0;
        px_reset_mark = 0;
        old_after_px_reset = 0;
        old_after_px_reset_worst = 0;
        next_sequence = 32'd1;
        writer_enable = 1'b0;
        force_record = 1'b0;
        write_percent = 0;
        ready_percent = 100;
        beat_count = 0;
        held_valid = 1'b0;
        have_last = 1'b0;
        beats_transferred = 0;
        px_fall_edges = 0;
        first_beat_seen = 1'b0;
        first_beat_epoch = -1;
        first_beat_edge = 0;
        old_first_beat_latest = -1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        rec_tready = 1'b0;

        // power-up, both resets together
        rst_px_n = 1'b0;
        rst_rec_n = 1'b0;
        random_delay(200);
        #100;
        rst_rec_n = 1'b1;
        random_delay(40);
        rst_px_n = 1'b1;
        @(posedge px_reset_n);
        wait_running(400);
        $display("FIGURE power_up_px_release_to_ready_px_edges %0d", spin);
        if (read_valid !== 1'b0 || rec_tvalid !== 1'b0) fail("FIFO not empty after power-up");
        if ((^{record_ready, records_lost_valid, records_lost_count, read_valid, read_take, read_done,
               rec_tvalid, rec_tlast, rec_tuser}) === 1'bx)
            fail("control output unknown after power-up");

        case (test_name)
            "stream":       test_stream;
            "full":         test_full;
            "backpressure": test_backpressure;
            "px_reset":     test_px_reset;
            "rec_reset":    test_rec_reset;
            "both_resets":  test_both_resets;
            "first_cycle":  test_first_cycle;
            "reset_pairs":  test_reset_pairs;
            "timing":       test_timing;
            default:        fail("unknown test");
        endcase

        $display("FIGURE records_accepted %0d records_received %0d records_missing %0d",
                 accepted_count, received_count, skipped_count);
        if (px_reset_count > 1)
            $display("FIGURE latest_older_first_beat_rec_edge %0d", old_first_beat_latest);
        if (received_count == 0) fail("no record received");
        if (errors == 0) $display("TEST PASS %0s", test_name);
        else $display("TEST FAIL %0s with %0d errors", test_name, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #4000000;
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
