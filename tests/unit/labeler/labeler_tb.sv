// ----------------------------------------------------------------------------
// labeler_tb.sv
// Unit testbench of run builder, labeler and blob store
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module labeler_tb;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // One word a cycle: [2:0] event (0 none, 1 pixel, 2 start, 3 end,
  // 4 dropped, 5 clk_px reset), [3] defect, [11:4] severity, [12] record
  // ready, [13] records lost, [17:14] lost count, [51:32] min_area,
  // [59:52] min_peak.
  localparam DEPTH = 1 << 21;

  reg  [63:0] stimulus [0:DEPTH-1];
  integer     cycles;
  integer     cycle;
  reg  [1023:0] stimulus_file;

  reg         clk;
  reg         rst_n;
  reg         pixel_valid;
  reg         sheet_start;
  reg         sheet_end;
  reg         word_dropped;
  reg         defect;
  reg  [7:0]  severity;
  reg  [19:0] min_area;
  reg  [7:0]  min_peak;
  reg         record_ready;
  reg         records_lost_valid;
  reg  [3:0]  records_lost_count;

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  wire        run_pixel_valid;
  wire [11:0] run_pixel_x;
  wire        run_pixel_in_run;
  wire        run_row_last;
  wire        run_end_valid;
  wire [7:0]  run_end_index;
  wire [11:0] run_end_start;
  wire [11:0] run_end_last;
  wire [12:0] run_end_area;
  wire [19:0] run_end_sum;
  wire [7:0]  run_end_peak;
  wire        run_over_limit;
  wire        run_sheet_start;
  wire        run_sheet_end;
  wire        run_word_dropped;
  wire [19:0] run_min_area;
  wire [7:0]  run_min_peak;

  dsu_runs u_runs (
    .clk              (clk),
    .rst_n            (rst_n),
    .pixel_valid      (pixel_valid),
    .sheet_start      (sheet_start),
    .sheet_end        (sheet_end),
    .word_dropped     (word_dropped),
    .defect           (defect),
    .severity         (severity),
    .min_area         (min_area),
    .min_peak         (min_peak),
    .run_pixel_valid  (run_pixel_valid),
    .run_pixel_x      (run_pixel_x),
    .run_pixel_in_run (run_pixel_in_run),
    .run_row_last     (run_row_last),
    .run_end_valid    (run_end_valid),
    .run_end_index    (run_end_index),
    .run_end_start    (run_end_start),
    .run_end_last     (run_end_last),
    .run_end_area     (run_end_area),
    .run_end_sum      (run_end_sum),
    .run_end_peak     (run_end_peak),
    .run_over_limit   (run_over_limit),
    .run_sheet_start  (run_sheet_start),
    .run_sheet_end    (run_sheet_end),
    .run_word_dropped (run_word_dropped),
    .run_min_area     (run_min_area),
    .run_min_peak     (run_min_peak)
  );

  wire        line_port0_enable;
  wire        line_port0_write;
  wire [8:0]  line_port0_address;
  wire [31:0] line_port0_write_data;
  wire [31:0] line_port0_read_data;
  wire        line_port1_enable;
  wire [8:0]  line_port1_address;
  wire [31:0] line_port1_read_data;

  wire        request_valid;
  wire [1:0]  request_kind;
  wire [7:0]  request_label;
  wire        request_new;
  wire [11:0] request_row;
  wire [11:0] request_start;
  wire [11:0] request_last;
  wire [12:0] request_area;
  wire [19:0] request_sum;
  wire [7:0]  request_peak;
  wire [19:0] active_min_area;
  wire [7:0]  active_min_peak;
  wire        summary_load;
  wire [95:0] summary_data;
  wire        store_busy;
  wire        store_push_valid;
  wire [7:0]  store_push_label;
  wire        store_suppress_valid;
  wire [7:0]  store_suppress_label;
  wire        record_accepted;

  dsu_labeler u_labeler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .run_pixel_valid       (run_pixel_valid),
    .run_pixel_x           (run_pixel_x),
    .run_pixel_in_run      (run_pixel_in_run),
    .run_row_last          (run_row_last),
    .run_end_valid         (run_end_valid),
    .run_end_index         (run_end_index),
    .run_end_start         (run_end_start),
    .run_end_last          (run_end_last),
    .run_end_area          (run_end_area),
    .run_end_sum           (run_end_sum),
    .run_end_peak          (run_end_peak),
    .run_over_limit        (run_over_limit),
    .run_sheet_start       (run_sheet_start),
    .run_sheet_end         (run_sheet_end),
    .run_word_dropped      (run_word_dropped),
    .run_min_area          (run_min_area),
    .run_min_peak          (run_min_peak),
    .line_port0_enable     (line_port0_enable),
    .line_port0_write      (line_port0_write),
    .line_port0_address    (line_port0_address),
    .line_port0_write_data (line_port0_write_data),
    .line_port1_enable     (line_port1_enable),
    .line_port1_address    (line_port1_address),
    .line_port1_read_data  (line_port1_read_data),
    .request_valid         (request_valid),
    .request_kind          (request_kind),
    .request_label         (request_label),
    .request_new           (request_new),
    .request_row           (request_row),
    .request_start         (request_start),
    .request_last          (request_last),
    .request_area          (request_area),
    .request_sum           (request_sum),
    .request_peak          (request_peak),
    .active_min_area       (active_min_area),
    .active_min_peak       (active_min_peak),
    .summary_load          (summary_load),
    .summary_data          (summary_data),
    .store_busy            (store_busy),
    .store_push_valid      (store_push_valid),
    .store_push_label      (store_push_label),
    .store_suppress_valid  (store_suppress_valid),
    .store_suppress_label  (store_suppress_label),
    .record_accepted       (record_accepted),
    .records_lost_valid    (records_lost_valid),
    .records_lost_count    (records_lost_count)
  );

  wire        blob_port0_enable;
  wire        blob_port0_write;
  wire [7:0]  blob_port0_address;
  wire [95:0] blob_port0_write_data;
  wire [95:0] blob_port0_read_data;
  wire        blob_port1_enable;
  wire [7:0]  blob_port1_address;
  wire [95:0] blob_port1_read_data;
  wire        record_valid;
  wire [95:0] record_data;
  wire        record_summary;

  dsu_blob_store u_blob_store (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .request_valid         (request_valid),
    .request_kind          (request_kind),
    .request_label         (request_label),
    .request_new           (request_new),
    .request_row           (request_row),
    .request_start         (request_start),
    .request_last          (request_last),
    .request_area          (request_area),
    .request_sum           (request_sum),
    .request_peak          (request_peak),
    .active_min_area       (active_min_area),
    .active_min_peak       (active_min_peak),
    .summary_load          (summary_load),
    .summary_data          (summary_data),
    .store_busy            (store_busy),
    .store_push_valid      (store_push_valid),
    .store_push_label      (store_push_label),
    .store_suppress_valid  (store_suppress_valid),
    .store_suppress_label  (store_suppress_label),
    .record_accepted       (record_accepted),
    .blob_port0_enable     (blob_port0_enable),
    .blob_port0_write      (blob_port0_write),
    .blob_port0_address    (blob_port0_address),
    .blob_port0_write_data (blob_port0_write_data),
    .blob_port1_enable     (blob_port1_enable),
    .blob_port1_address    (blob_port1_address),
    .blob_port1_read_data  (blob_port1_read_data),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_data           (record_data),
    .record_summary        (record_summary)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  dsu_sram_512x32 u_line_buffer (
    .clk              (clk),
    .port0_enable     (line_port0_enable),
    .port0_write      (line_port0_write),
    .port0_address    (line_port0_address),
    .port0_write_data (line_port0_write_data),
    .port0_read_data  (line_port0_read_data),
    .port1_enable     (line_port1_enable),
    .port1_address    (line_port1_address),
    .port1_read_data  (line_port1_read_data)
  );

  genvar word;
  generate
    for (word = 0; word < 3; word = word + 1) begin : record_word
      dsu_sram_256x32 u_blob_rec (
        .clk              (clk),
        .port0_enable     (blob_port0_enable),
        .port0_write      (blob_port0_write),
        .port0_address    (blob_port0_address),
        .port0_write_data (blob_port0_write_data[32*word +: 32]),
        .port0_read_data  (blob_port0_read_data[32*word +: 32]),
        .port1_enable     (blob_port1_enable),
        .port1_address    (blob_port1_address),
        .port1_read_data  (blob_port1_read_data[32*word +: 32])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Same-cycle read and write of one record word
  // --------------------------------------------------------------------------

  integer collisions;

  always @(posedge clk) begin
    if (blob_port0_enable & blob_port0_write & blob_port1_enable & (blob_port0_address == blob_port1_address)) begin
      collisions = collisions + 1;
      $display("COLLISION %0d %0d", cycle, blob_port0_address);
    end
  end

  // --------------------------------------------------------------------------
  // Drive and observe
  // --------------------------------------------------------------------------

  reg  [63:0] word_now;
  reg         observing;
  integer     observed;

  // The edge that ends cycle c reports c, counted here so that the report
  // does not race the stimulus loop.
  always @(posedge clk) begin
    if (observing) begin
      if (rst_n & record_valid & record_ready) begin
        $display("RECORD %0d %08x %08x %08x %0d", observed, record_data[31:0], record_data[63:32],
                 record_data[95:64], record_summary);
      end
      observed <= observed + 1;
    end
  end

  initial begin
    collisions = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("ERROR no stimulus");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR no cycle count");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    rst_n = 1'b0;
    pixel_valid = 1'b0;
    sheet_start = 1'b0;
    sheet_end = 1'b0;
    word_dropped = 1'b0;
    defect = 1'b0;
    severity = 8'd0;
    min_area = 20'd1;
    min_peak = 8'd0;
    record_ready = 1'b0;
    records_lost_valid = 1'b0;
    records_lost_count = 4'd0;
    cycle = -1;
    observing = 1'b0;
    observed = 0;
    repeat (4) @(posedge clk);
    observing <= 1'b1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      word_now = stimulus[cycle];
      rst_n <= (word_now[2:0] != 3'd5);
      pixel_valid <= (word_now[2:0] == 3'd1);
      sheet_start <= (word_now[2:0] == 3'd2);
      sheet_end <= (word_now[2:0] == 3'd3);
      word_dropped <= (word_now[2:0] == 3'd4);
      defect <= word_now[3];
      severity <= word_now[11:4];
      record_ready <= word_now[12];
      records_lost_valid <= word_now[13];
      records_lost_count <= word_now[17:14];
      min_area <= word_now[51:32];
      min_peak <= word_now[59:52];
      @(posedge clk);
    end
    $display("DONE %0d %0d", cycles, collisions);
    $finish;
  end

endmodule
