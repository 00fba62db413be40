// ===========================================================================
// xcheck_tb.sv
// Four-state reset testbench for the DSU control outputs
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam PX_PERIOD  = 12.5;
  localparam REC_PERIOD = 20.0;
  localparam SKEW       = 2.0;
  localparam WIDTH      = 4096;

  localparam KIND_PIXEL  = 4'd0;
  localparam KIND_START  = 4'd1;
  localparam KIND_END    = 4'd2;
  localparam KIND_CONFIG = 4'd3;

  localparam TOL_BASE      = 20'h00000;
  localparam MIN_AREA      = 20'h00010;
  localparam MIN_PEAK      = 20'h00011;
  localparam SCAN_NODE     = 20'h01000;
  localparam REF_NODE      = 20'h02000;

  reg         clk_px      = 1'b0;
  reg         clk_rec     = 1'b0;
  reg         rst_px_n    = 1'b1;
  reg         rst_rec_n   = 1'b1;
  reg         px_in_valid = 1'b0;
  reg  [55:0] px_in_data  = 56'd0;
  reg         rec_tready  = 1'b0;
  wire        score_out_valid;
  wire [15:0] score_out_data;
  wire        rec_tvalid;
  wire [31:0] rec_tdata;
  wire        rec_tlast;
  wire        rec_tuser;
  wire [7:0]  scan_out;

  dsu dut (
    .clk_px          (clk_px),
    .clk_rec         (clk_rec),
    .rst_px_n        (rst_px_n),
    .rst_rec_n       (rst_rec_n),
    .px_in_valid     (px_in_valid),
    .px_in_data      (px_in_data),
    .score_out_valid (score_out_valid),
    .score_out_data  (score_out_data),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tdata       (rec_tdata),
    .rec_tlast       (rec_tlast),
    .rec_tuser       (rec_tuser),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always #(PX_PERIOD / 2) clk_px = ~clk_px;

  initial begin
    #(3.1);
    forever #(REC_PERIOD / 2) clk_rec = ~clk_rec;
  end

  // ------------------------------------------------------------------------
  // Unknown watch
  // ------------------------------------------------------------------------

  // Watching starts as both resets are asserted. Outputs are launched on the
  // rising edge, so each is judged at the falling edge of its own clock,
  // clear of zero-delay settling.
  reg     watching   = 1'b0;
  integer unknowns   = 0;
  integer px_cycles  = 0;
  integer rec_cycles = 0;
  integer scores     = 0;
  integer records    = 0;
  integer summaries  = 0;
  integer beat       = 0;

  task automatic unknown(input [8*16-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns < 8) begin
        $display("xcheck miss %0s is %b at %0.1f ns", name, value, $realtime);
      end
      unknowns = unknowns + 1;
    end
  endtask

  always @(negedge clk_px) begin
    if (watching) begin
      px_cycles = px_cycles + 1;
      unknown("score_out_valid", score_out_valid);
      if (score_out_valid === 1'b1) scores = scores + 1;
    end
  end

  always @(negedge clk_rec) begin
    if (watching) begin
      rec_cycles = rec_cycles + 1;
      unknown("rec_tvalid", rec_tvalid);
      unknown("rec_tlast", rec_tlast);
      unknown("rec_tuser", rec_tuser);
    end
  end

  // Beats are counted where they are transferred
  always @(posedge clk_rec) begin
    if (watching && rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      beat = beat + 1;
      if (rec_tlast === 1'b1) begin
        if (rec_tuser === 1'b1) summaries = summaries + 1;
        else records = records + 1;
        beat = 0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  task automatic send(input [55:0] word);
    @(posedge clk_px);
    #(SKEW);
    px_in_valid = 1'b1;
    px_in_data  = word;
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) begin
      @(posedge clk_px);
      #(SKEW);
      px_in_valid = 1'b0;
      px_in_data  = 56'd0;
    end
  endtask

  task automatic configure(input [19:0] address, input [31:0] data);
    send({KIND_CONFIG, address, data});
  endtask

  task automatic pixel(input [23:0] scan_rgb, input [23:0] reference_rgb);
    send({KIND_PIXEL, 4'd0, scan_rgb, reference_rgb});
  endtask

  // Node word of grid point (r, g, b): L*, a*, b* in units of 0.25
  function automatic [31:0] node(input integer r, input integer g, input integer b);
    integer lightness;
    integer red_green;
    integer yellow_blue;
    lightness   = (r + g + b) * 16;
    red_green   = (r - g) * 24;
    yellow_blue = (g - b) * 24;
    node = {2'b00, lightness[9:0], red_green[9:0], yellow_blue[9:0]};
  endfunction

  integer index;
  integer r;
  integer g;
  integer b;
  integer x;
  integer wait_cycles;
  reg [8*8-1:0] level;

  initial begin
    if (!$value$plusargs("level=%s", level)) level = "rtl";

    // Both domains in reset, released apart
    #(PX_PERIOD * 2.3);
    rst_px_n  = 1'b0;
    rst_rec_n = 1'b0;
    #(1.0);
    watching  = 1'b1;
    #(REC_PERIOD * 4);
    rst_px_n  = 1'b1;
    #(REC_PERIOD * 1.7);
    rst_rec_n = 1'b1;
    rec_tready = 1'b1;
    idle(8);

    // Tolerances and thresholds
    for (index = 0; index < 16; index = index + 1) begin
      configure(TOL_BASE + index, {8'd0, 8'h10, 4'd0, 12'h030});
    end
    configure(MIN_AREA, 32'd4);
    configure(MIN_PEAK, 32'd1);

    // Both colour tables, every node. Reset does not clear the tables, so a
    // read of a node never written would carry unknowns into the scores.
    for (r = 0; r < 9; r = r + 1)
      for (g = 0; g < 9; g = g + 1)
        for (b = 0; b < 9; b = b + 1) begin
          configure(SCAN_NODE + 81 * r + 9 * g + b, node(r, g, b));
          configure(REF_NODE + 81 * r + 9 * g + b, node(r, g, b));
        end
    idle(4);

    // One short sheet: a full row and part of a second, with one blob
    send({KIND_START, 52'd0});
    for (x = 0; x < WIDTH + 64; x = x + 1) begin
      if ((x >= 100 && x < 112) || (x >= WIDTH + 98 && x < WIDTH + 108))
        pixel(24'hE01040, 24'h2080C0);
      else
        pixel(24'h606060, 24'h606060);
      if (x % 512 == 511) idle(1);
    end
    send({KIND_END, 52'd0});
    idle(1);

    // Drain with back-pressure now and then
    wait_cycles = 0;
    while (summaries == 0 && wait_cycles < 2000) begin
      @(posedge clk_rec);
      #(SKEW);
      rec_tready  = (wait_cycles % 5) != 3;
      wait_cycles = wait_cycles + 1;
    end
    idle(40);

    // Verdict
    if (unknowns == 0 && scores > 0 && summaries > 0) begin
      $display("xcheck PASS %0s: no unknown control output over %0d clk_px and %0d clk_rec cycles from reset on, %0d scores, %0d blob records, %0d summaries",
               level, px_cycles, rec_cycles, scores, records, summaries);
    end else if (unknowns != 0) begin
      $display("xcheck FAIL %0s: %0d unknown control output samples from reset on", level, unknowns);
    end else begin
      $display("xcheck FAIL %0s: the sheet gave %0d scores and %0d summaries, so the outputs were not exercised",
               level, scores, summaries);
    end
    $finish;
  end

endmodule
