// ----------------------------------------------------------------------------
// tb_ingress_sheet.sv
// Ingress over a full 4,096-row sheet and beyond
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_ingress_sheet;

  localparam PERIOD      = 12.5;
  localparam SHEET_WORDS = 4096 * 4096;
  localparam EXTRA_WORDS = 5000;

  localparam [3:0] KIND_PIXEL  = 4'd0;
  localparam [3:0] KIND_START  = 4'd1;
  localparam [3:0] KIND_END    = 4'd2;
  localparam [3:0] KIND_CONFIG = 4'd3;

  reg         clk = 1'b1;
  reg         rst_n = 1'b1;
  reg         px_in_valid = 1'b0;
  reg  [55:0] px_in_data = 56'd0;

  always #(PERIOD / 2) clk = ~clk;

  wire        pixel_valid;
  wire        sheet_start;
  wire        sheet_end;
  wire        word_dropped;
  wire [3:0]  region;
  wire [14:0] scan_fraction;
  wire [2:0]  scan_order;
  wire [7:0]  scan_base_word;
  wire [1:0]  scan_base_bank;
  wire [14:0] reference_fraction;
  wire [2:0]  reference_order;
  wire [7:0]  reference_base_word;
  wire [1:0]  reference_base_bank;
  wire        scan_table_write;
  wire        reference_table_write;
  wire [9:0]  table_node;
  wire        tolerance_write;
  wire [3:0]  tolerance_index;
  wire        min_area_write;
  wire        min_peak_write;
  wire [31:0] config_data;

  dsu_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .px_in_valid           (px_in_valid),
    .px_in_data            (px_in_data),
    .pixel_valid           (pixel_valid),
    .sheet_start           (sheet_start),
    .sheet_end             (sheet_end),
    .word_dropped          (word_dropped),
    .region                (region),
    .scan_fraction         (scan_fraction),
    .scan_order            (scan_order),
    .scan_base_word        (scan_base_word),
    .scan_base_bank        (scan_base_bank),
    .reference_fraction    (reference_fraction),
    .reference_order       (reference_order),
    .reference_base_word   (reference_base_word),
    .reference_base_bank   (reference_base_bank),
    .scan_table_write      (scan_table_write),
    .reference_table_write (reference_table_write),
    .table_node            (table_node),
    .tolerance_write       (tolerance_write),
    .tolerance_index       (tolerance_index),
    .min_area_write        (min_area_write),
    .min_peak_write        (min_peak_write),
    .config_data           (config_data)
  );

  // --------------------------------------------------------------------------
  // Expected stage 1 outcome of the word presented one cycle earlier
  // --------------------------------------------------------------------------

  localparam [2:0] OUTCOME_NONE    = 3'd0;
  localparam [2:0] OUTCOME_PIXEL   = 3'd1;
  localparam [2:0] OUTCOME_START   = 3'd2;
  localparam [2:0] OUTCOME_END     = 3'd3;
  localparam [2:0] OUTCOME_TOL     = 3'd4;
  localparam [2:0] OUTCOME_DROPPED = 3'd5;

  reg  [2:0]  pending_outcome = OUTCOME_NONE;
  reg  [55:0] pending_word = 56'd0;
  integer     misses = 0;
  integer     pixels_taken = 0;
  integer     words_dropped = 0;
  integer     cycle = 0;
  reg  [31:0] lfsr = 32'h1234_5678;

  function automatic [9:0] base_node(input [7:0] red, input [7:0] green, input [7:0] blue);
    base_node = 10'd81 * red[7:5] + 10'd9 * green[7:5] + {7'd0, blue[7:5]};
  endfunction

  task automatic miss(input string what);
    misses = misses + 1;
    if (misses <= 20) begin
      $display("MISS cycle %0d word %h: %s", cycle, pending_word, what);
    end
  endtask

  task automatic check;
    reg [9:0] scan_node;
    reg [9:0] reference_node;
    begin
      if (pixel_valid !== (pending_outcome == OUTCOME_PIXEL)) miss("pixel_valid");
      if (sheet_start !== (pending_outcome == OUTCOME_START)) miss("sheet_start");
      if (sheet_end !== (pending_outcome == OUTCOME_END)) miss("sheet_end");
      if (tolerance_write !== (pending_outcome == OUTCOME_TOL)) miss("tolerance_write");
      if (word_dropped !== (pending_outcome == OUTCOME_DROPPED)) miss("word_dropped");
      if (scan_table_write | reference_table_write | min_area_write | min_peak_write) miss("other write");
      if (pixel_valid) begin
        pixels_taken = pixels_taken + 1;
        scan_node      = base_node(pending_word[47:40], pending_word[39:32], pending_word[31:24]);
        reference_node = base_node(pending_word[23:16], pending_word[15:8], pending_word[7:0]);
        if (region !== pending_word[51:48]) miss("region");
        if ({scan_base_word, scan_base_bank} !== scan_node) miss("scan base node");
        if ({reference_base_word, reference_base_bank} !== reference_node) miss("reference base node");
        if (scan_fraction !== {pending_word[44:40], pending_word[36:32], pending_word[28:24]}) miss("scan fraction");
        if (scan_order !== {pending_word[44:40] >= pending_word[36:32], pending_word[44:40] >= pending_word[28:24],
                            pending_word[36:32] >= pending_word[28:24]}) miss("scan order");
        if (reference_order !== {pending_word[20:16] >= pending_word[12:8], pending_word[20:16] >= pending_word[4:0],
                                 pending_word[12:8] >= pending_word[4:0]}) miss("reference order");
      end
      if (tolerance_write && (tolerance_index !== pending_word[35:32] || config_data !== pending_word[31:0])) begin
        miss("tolerance write fields");
      end
      if (word_dropped) begin
        words_dropped = words_dropped + 1;
      end
    end
  endtask

  // one word in one cycle, checked at stage 1 in the next
  task automatic present(input [55:0] word, input [2:0] outcome);
    begin
      @(negedge clk);
      check();
      cycle = cycle + 1;
      px_in_valid     = 1'b1;
      px_in_data      = word;
      pending_word    = word;
      pending_outcome = outcome;
    end
  endtask

  task automatic gap;
    begin
      @(negedge clk);
      check();
      cycle = cycle + 1;
      px_in_valid     = 1'b0;
      px_in_data      = {lfsr, lfsr[23:0]};
      pending_outcome = OUTCOME_NONE;
    end
  endtask

  function automatic [55:0] pixel;
    input [31:0] random;
    begin
      pixel = {KIND_PIXEL, random[31:28], random[23:0], random[27:4]};
    end
  endfunction

  integer k;

  initial begin
    // reset, then a configuration write in the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    present({KIND_CONFIG, 20'h00007, 32'h0042_0123}, OUTCOME_TOL);
    present({KIND_PIXEL, 52'd0}, OUTCOME_DROPPED);
    present({KIND_END, 52'd0}, OUTCOME_DROPPED);

    // a full sheet of 4,096 rows and then more pixels
    present({KIND_START, 52'd0}, OUTCOME_START);
    for (k = 0; k < SHEET_WORDS + EXTRA_WORDS; k = k + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      present(pixel(lfsr), k < SHEET_WORDS ? OUTCOME_PIXEL : OUTCOME_DROPPED);
      if (k % 1000003 == 7) begin
        present({KIND_CONFIG, 20'h00001, 32'd0}, OUTCOME_DROPPED);
        present({KIND_START, 52'd0}, OUTCOME_DROPPED);
        gap();
      end
    end
    present({KIND_END, 52'd0}, OUTCOME_END);
    present({KIND_PIXEL, 52'd0}, OUTCOME_DROPPED);

    // a new sheet restarts the count
    present({KIND_START, 52'd0}, OUTCOME_START);
    for (k = 0; k < 100; k = k + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      present(pixel(lfsr), OUTCOME_PIXEL);
    end
    present({KIND_END, 52'd0}, OUTCOME_END);
    gap();
    gap();

    $display("ingress sheet: %0d pixels taken, %0d words dropped, %0d misses", pixels_taken, words_dropped, misses);
    if (misses == 0 && pixels_taken == SHEET_WORDS + 100 && words_dropped == EXTRA_WORDS + 2 * 17 + 3) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
