// ----------------------------------------------------------------------------
// wrappers_tb.sv
// Synchronizer, reset synchronizer and clock gate testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrappers_tb;

    reg     clk;
    integer errors;
    integer edges;
    integer index;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            $display("%0t ns ERROR %0s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg        reset_in_n;
    reg        test_mode;
    wire       reset_out_n;
    reg        sync_rst_n;
    reg  [2:0] sync_in;
    wire [2:0] sync_out;
    reg        enable;
    reg        test_enable;
    wire       gated_clk;
    integer    gated_edges;

    dsu_reset_sync u_reset_sync (
        .clk         (clk),
        .reset_in_n  (reset_in_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_out_n)
    );

    dsu_sync #(.WIDTH(3)) u_sync (
        .clk      (clk),
        .rst_n    (sync_rst_n),
        .data_in  (sync_in),
        .data_out (sync_out)
    );

    dsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges = gated_edges + 1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    initial begin
        errors = 0;
        gated_edges = 0;
        test_mode = 1'b0;
        reset_in_n = 1'b0;
        sync_rst_n = 1'b0;
        sync_in = 3'd0;
        enable = 1'b0;
        test_enable = 1'b0;
        repeat (3) @(posedge clk);

        // Reset synchronizer: assertion at once, release at the second edge
        for (index = 0; index < 8; index = index + 1) begin
            #(1.0 + index);
            reset_in_n = 1'b1;
            @(posedge clk);
            #0.1;
            if (reset_out_n !== 1'b0) fail("reset released at the first edge");
            @(posedge clk);
            #0.1;
            if (reset_out_n !== 1'b1) fail("reset not released at the second edge");
            #(0.3 + 0.5 * index);
            reset_in_n = 1'b0;
            #0.01;
            if (reset_out_n !== 1'b0) fail("reset not asserted at once");
            @(posedge clk);
        end

        // A pulse shorter than a cycle still resets for two edges
        reset_in_n = 1'b1;
        repeat (3) @(posedge clk);
        #2;
        reset_in_n = 1'b0;
        #0.5;
        reset_in_n = 1'b1;
        if (reset_out_n !== 1'b0) fail("short reset pulse lost");
        @(posedge clk);
        #0.1;
        if (reset_out_n !== 1'b0) fail("short reset released at the first edge");
        @(posedge clk);
        #0.1;
        if (reset_out_n !== 1'b1) fail("short reset not released at the second edge");

        // Test mode: the output follows the port both ways
        test_mode = 1'b1;
        #3;
        reset_in_n = 1'b0;
        #0.01;
        if (reset_out_n !== 1'b0) fail("test mode reset not asserted from the port");
        #2;
        reset_in_n = 1'b1;
        #0.01;
        if (reset_out_n !== 1'b1) fail("test mode reset not released from the port");
        test_mode = 1'b0;
        reset_in_n = 1'b1;

        // Synchronizer: two edges of latency, cleared by its reset
        sync_rst_n = 1'b1;
        @(posedge clk);
        for (index = 1; index < 8; index = index + 1) begin
            #2;
            sync_in = index;
            @(posedge clk);
            #0.1;
            if (sync_out === sync_in) fail("synchronizer passed data in one edge");
            @(posedge clk);
            #0.1;
            if (sync_out !== sync_in) fail("synchronizer took more than two edges");
        end
        #2;
        sync_rst_n = 1'b0;
        #0.01;
        if (sync_out !== 3'd0) fail("synchronizer not cleared by its reset");
        sync_rst_n = 1'b1;

        // Clock gate: edges only when enabled or in test
        gated_edges = 0;
        repeat (5) @(posedge clk);
        if (gated_edges != 0) fail("gated clock ran while disabled");
        @(negedge clk);
        enable = 1'b1;
        edges = gated_edges;
        repeat (5) @(posedge clk);
        #0.1;
        if (gated_edges - edges != 5) fail("gated clock missed edges while enabled");

        // enable dropped in the high phase takes effect at the next edge
        @(posedge clk);
        #1;
        enable = 1'b0;
        #0.1;
        if (gated_clk !== 1'b1) fail("gated clock cut short in its high phase");
        edges = gated_edges;
        repeat (4) @(posedge clk);
        #0.1;
        if (gated_edges != edges) fail("gated clock ran after the enable fell");

        // enable raised in the high phase waits for the low phase
        @(posedge clk);
        #1;
        enable = 1'b1;
        #0.1;
        if (gated_clk !== 1'b0) fail("gated clock glitched in the high phase");
        enable = 1'b0;

        test_enable = 1'b1;
        edges = gated_edges;
        repeat (4) @(posedge clk);
        #0.1;
        if (gated_edges - edges != 4) fail("test enable did not open the gate");
        test_enable = 1'b0;

        if (errors == 0) $display("TEST PASS wrappers");
        else $display("TEST FAIL wrappers with %0d errors", errors);
        $finish;
    end

endmodule
