// ----------------------------------------------------------------------------
// tb_front.sv
// Front-end units against model vectors, cycle by cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_front #(
  parameter DE_FRAC_BITS = 10
);

  localparam PERIOD = 12.5;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  reg [83:0]  stimulus [0:99999];
  reg [175:0] expected [0:99999];
  integer     cycles;
  string      stimulus_file;
  string      expected_file;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  reg                       clk = 1'b1;
  reg                       rst_n = 1'b1;
  reg                       px_in_valid = 1'b0;
  reg  [55:0]               px_in_data = 56'd0;
  reg  [8+DE_FRAC_BITS-1:0] delta_e = 0;

  always #(PERIOD / 2) clk = ~clk;

  wire        pixel_valid_1;
  wire        sheet_start_1;
  wire        sheet_end_1;
  wire        word_dropped_1;
  wire [3:0]  region_1;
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
    .pixel_valid           (pixel_valid_1),
    .sheet_start           (sheet_start_1),
    .sheet_end             (sheet_end_1),
    .word_dropped          (word_dropped_1),
    .region                (region_1),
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

  wire [191:0] tolerance_shadow;
  wire [127:0] gain_shadow;
  wire [19:0]  min_area;
  wire [7:0]   min_peak;

  dsu_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tolerance_write  (tolerance_write),
    .tolerance_index  (tolerance_index),
    .min_area_write   (min_area_write),
    .min_peak_write   (min_peak_write),
    .config_data      (config_data),
    .tolerance_shadow (tolerance_shadow),
    .gain_shadow      (gain_shadow),
    .min_area         (min_area),
    .min_peak         (min_peak)
  );

  // one interpolator with its two macros
  wire [14:0] scan_l;
  wire [14:0] scan_a;
  wire [14:0] scan_b;
  wire [14:0] reference_l;
  wire [14:0] reference_a;
  wire [14:0] reference_b;

  `define TETRA_WITH_TABLES(SIDE, READ_FRACTION, ORDER, WORD, BANK, WRITE, L, A, B) \
    wire        SIDE``_0_p0_enable; \
    wire        SIDE``_0_p0_write; \
    wire [8:0]  SIDE``_0_p0_address; \
    wire [31:0] SIDE``_0_p0_write_data; \
    wire [31:0] SIDE``_0_p0_read_data; \
    wire        SIDE``_0_p1_enable; \
    wire [8:0]  SIDE``_0_p1_address; \
    wire [31:0] SIDE``_0_p1_read_data; \
    wire        SIDE``_1_p0_enable; \
    wire        SIDE``_1_p0_write; \
    wire [8:0]  SIDE``_1_p0_address; \
    wire [31:0] SIDE``_1_p0_write_data; \
    wire [31:0] SIDE``_1_p0_read_data; \
    wire        SIDE``_1_p1_enable; \
    wire [8:0]  SIDE``_1_p1_address; \
    wire [31:0] SIDE``_1_p1_read_data; \
    dsu_tetra u_tetra_``SIDE ( \
      .clk (clk), .read (pixel_valid_1), .fraction (READ_FRACTION), .order (ORDER), \
      .base_word (WORD), .base_bank (BANK), \
      .table_write (WRITE), .table_node (table_node), .table_data (config_data), \
      .table0_port0_enable (SIDE``_0_p0_enable), .table0_port0_write (SIDE``_0_p0_write), \
      .table0_port0_address (SIDE``_0_p0_address), .table0_port0_write_data (SIDE``_0_p0_write_data), \
      .table0_port0_read_data (SIDE``_0_p0_read_data), .table0_port1_enable (SIDE``_0_p1_enable), \
      .table0_port1_address (SIDE``_0_p1_address), .table0_port1_read_data (SIDE``_0_p1_read_data), \
      .table1_port0_enable (SIDE``_1_p0_enable), .table1_port0_write (SIDE``_1_p0_write), \
      .table1_port0_address (SIDE``_1_p0_address), .table1_port0_write_data (SIDE``_1_p0_write_data), \
      .table1_port0_read_data (SIDE``_1_p0_read_data), .table1_port1_enable (SIDE``_1_p1_enable), \
      .table1_port1_address (SIDE``_1_p1_address), .table1_port1_read_data (SIDE``_1_p1_read_data), \
      .lab_l (L), .lab_a (A), .lab_b (B)); \
    dsu_sram_512x32 u_table_``SIDE``_0 ( \
      .clk (clk), .port0_enable (SIDE``_0_p0_enable), .port0_write (SIDE``_0_p0_write), \
      .port0_address (SIDE``_0_p0_address), .port0_write_data (SIDE``_0_p0_write_data), \
      .port0_read_data (SIDE``_0_p0_read_data), .port1_enable (SIDE``_0_p1_enable), \
      .port1_address (SIDE``_0_p1_address), .port1_read_data (SIDE``_0_p1_read_data)); \
    dsu_sram_512x32 u_table_``SIDE``_1 ( \
      .clk (clk), .port0_enable (SIDE``_1_p0_enable), .port0_write (SIDE``_1_p0_write), \
      .port0_address (SIDE``_1_p0_address), .port0_write_data (SIDE``_1_p0_write_data), \
      .port0_read_data (SIDE``_1_p0_read_data), .port1_enable (SIDE``_1_p1_enable), \
      .port1_address (SIDE``_1_p1_address), .port1_read_data (SIDE``_1_p1_read_data));

  `TETRA_WITH_TABLES(scan, scan_fraction, scan_order, scan_base_word, scan_base_bank, scan_table_write,
                     scan_l, scan_a, scan_b)
  `TETRA_WITH_TABLES(ref, reference_fraction, reference_order, reference_base_word, reference_base_bank,
                     reference_table_write, reference_l, reference_a, reference_b)

  wire        score_valid;
  wire [15:0] score;
  wire        pixel_valid;
  wire        sheet_start;
  wire        sheet_end;
  wire        word_dropped;
  wire        defect;
  wire [7:0]  severity;

  dsu_tolerance #(.DE_FRAC_BITS(DE_FRAC_BITS)) u_tolerance (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .ingress_pixel_valid  (pixel_valid_1),
    .ingress_sheet_start  (sheet_start_1),
    .ingress_sheet_end    (sheet_end_1),
    .ingress_word_dropped (word_dropped_1),
    .ingress_region       (region_1),
    .tolerance_shadow     (tolerance_shadow),
    .gain_shadow          (gain_shadow),
    .delta_e              (delta_e),
    .score_valid          (score_valid),
    .score                (score),
    .pixel_valid          (pixel_valid),
    .sheet_start          (sheet_start),
    .sheet_end            (sheet_end),
    .word_dropped         (word_dropped),
    .defect               (defect),
    .severity             (severity)
  );

  wire        score_out_valid;
  wire [15:0] score_out_data;

  dsu_score_out u_score_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .score_valid     (score_valid),
    .score_data      (score),
    .score_out_valid (score_out_valid),
    .score_out_data  (score_out_data)
  );

  // --------------------------------------------------------------------------
  // Drive and check at the falling edge
  // --------------------------------------------------------------------------

  integer cycle;
  integer misses;
  integer checks;
  reg [175:0] want;
  reg [175:0] got;

  task automatic miss(input string what, input [63:0] wanted, input [63:0] seen);
    misses = misses + 1;
    if (misses <= 20) begin
      $display("MISS cycle %0d %s: expected %h got %h", cycle, what, wanted, seen);
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("BENCH FAIL: +stimulus= and +expected= are needed");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("BENCH FAIL: +cycles= is needed");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    misses = 0;
    checks = 0;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      rst_n = stimulus[cycle][80];
      #0.5;

      want = expected[cycle];
      if (want[172]) begin
        checks = checks + 1;
        if (scan_l !== want[170:156]) miss("scan L", want[170:156], scan_l);
        if (scan_a !== want[154:140]) miss("scan a", want[154:140], scan_a);
        if (scan_b !== want[138:124]) miss("scan b", want[138:124], scan_b);
        if (reference_l !== want[122:108]) miss("reference L", want[122:108], reference_l);
        if (reference_a !== want[106:92]) miss("reference a", want[106:92], reference_a);
        if (reference_b !== want[90:76]) miss("reference b", want[90:76], reference_b);
      end
      if (pixel_valid !== want[72]) miss("pixel_valid", want[72], pixel_valid);
      if (sheet_start !== want[68]) miss("sheet_start", want[68], sheet_start);
      if (sheet_end !== want[64]) miss("sheet_end", want[64], sheet_end);
      if (word_dropped !== want[60]) miss("word_dropped", want[60], word_dropped);
      if (defect !== want[56]) miss("defect", want[56], defect);
      if (want[72] && severity !== want[55:48]) miss("severity", want[55:48], severity);
      if (score_out_valid !== want[44]) miss("score_out_valid", want[44], score_out_valid);
      if (score_out_data !== want[43:28]) miss("score_out_data", want[43:28], score_out_data);
      if (min_area !== want[27:8]) miss("min_area", want[27:8], min_area);
      if (min_peak !== want[7:0]) miss("min_peak", want[7:0], min_peak);

      px_in_valid = stimulus[cycle][76];
      px_in_data  = stimulus[cycle][75:20];
      delta_e     = stimulus[cycle][8+DE_FRAC_BITS-1:0];
    end

    $display("front: %0d cycles, %0d colour checks, %0d misses", cycles, checks, misses);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
