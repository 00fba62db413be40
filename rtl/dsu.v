// ===========================================================================
// dsu.v
// DSU top level: pixel path, labeler and record port
// ===========================================================================

module dsu #(
  parameter DE_FRAC_BITS = 8
) (
  input  wire        clk_px,
  input  wire        clk_rec,
  input  wire        rst_px_n,
  input  wire        rst_rec_n,

  input  wire        px_in_valid,
  input  wire [55:0] px_in_data,

  output wire        score_out_valid,
  output wire [15:0] score_out_data,

  output wire        rec_tvalid,
  input  wire        rec_tready,
  output wire [31:0] rec_tdata,
  output wire        rec_tlast,
  output wire        rec_tuser,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  wire px_reset_n;
  wire rec_reset_n;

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

  // ------------------------------------------------------------------------
  // Ingress and configuration
  // ------------------------------------------------------------------------

  wire         ingress_pixel_valid;
  wire         ingress_sheet_start;
  wire         ingress_sheet_end;
  wire         ingress_word_dropped;
  wire [3:0]   ingress_region;
  wire [14:0]  scan_fraction;
  wire [2:0]   scan_order;
  wire [7:0]   scan_base_word;
  wire [1:0]   scan_base_bank;
  wire [14:0]  reference_fraction;
  wire [2:0]   reference_order;
  wire [7:0]   reference_base_word;
  wire [1:0]   reference_base_bank;
  wire         scan_table_write;
  wire         reference_table_write;
  wire [9:0]   table_node;
  wire         tolerance_write;
  wire [3:0]   tolerance_index;
  wire         min_area_write;
  wire         min_peak_write;
  wire [31:0]  config_data;

  dsu_ingress u_ingress (
    .clk                   (clk_px),
    .rst_n                 (px_reset_n),
    .px_in_valid           (px_in_valid),
    .px_in_data            (px_in_data),
    .pixel_valid           (ingress_pixel_valid),
    .sheet_start           (ingress_sheet_start),
    .sheet_end             (ingress_sheet_end),
    .word_dropped          (ingress_word_dropped),
    .region                (ingress_region),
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
    .clk              (clk_px),
    .rst_n            (px_reset_n),
    .scan_en          (scan_en),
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
  // ------------------------------------------------------------------------
  // Colour conversion
  // ------------------------------------------------------------------------

  // scan colour table
  wire         scan_table0_port0_enable;
  wire         scan_table0_port0_write;
  wire [8:0]   scan_table0_port0_address;
  wire [31:0]  scan_table0_port0_write_data;
  wire [31:0]  scan_table0_port0_read_data;
  wire         scan_table0_port1_enable;
  wire [8:0]   scan_table0_port1_address;
  wire [31:0]  scan_table0_port1_read_data;
  wire         scan_table1_port0_enable;
  wire         scan_table1_port0_write;
  wire [8:0]   scan_table1_port0_address;
  wire [31:0]  scan_table1_port0_write_data;
  wire [31:0]  scan_table1_port0_read_data;
  wire         scan_table1_port1_enable;
  wire [8:0]   scan_table1_port1_address;
  wire [31:0]  scan_table1_port1_read_data;
  wire [14:0]  scan_lab_l;
  wire [14:0]  scan_lab_a;
  wire [14:0]  scan_lab_b;

  dsu_tetra u_tetra_scan (
    .clk                     (clk_px),
    .read                    (ingress_pixel_valid),
    .fraction                (scan_fraction),
    .order                   (scan_order),
    .base_word               (scan_base_word),
    .base_bank               (scan_base_bank),
    .table_write             (scan_table_write),
    .table_node              (table_node),
    .table_data              (config_data),
    .table0_port0_enable     (scan_table0_port0_enable),
    .table0_port0_write      (scan_table0_port0_write),
    .table0_port0_address    (scan_table0_port0_address),
    .table0_port0_write_data (scan_table0_port0_write_data),
    .table0_port0_read_data  (scan_table0_port0_read_data),
    .table0_port1_enable     (scan_table0_port1_enable),
    .table0_port1_address    (scan_table0_port1_address),
    .table0_port1_read_data  (scan_table0_port1_read_data),
    .table1_port0_enable     (scan_table1_port0_enable),
    .table1_port0_write      (scan_table1_port0_write),
    .table1_port0_address    (scan_table1_port0_address),
    .table1_port0_write_data (scan_table1_port0_write_data),
    .table1_port0_read_data  (scan_table1_port0_read_data),
    .table1_port1_enable     (scan_table1_port1_enable),
    .table1_port1_address    (scan_table1_port1_address),
    .table1_port1_read_data  (scan_table1_port1_read_data),
    .lab_l                   (scan_lab_l),
    .lab_a                   (scan_lab_a),
    .lab_b                   (scan_lab_b)
  );

  dsu_sram_512x32 u_table_scan_0 (
    .clk              (clk_px),
    .port0_enable     (scan_table0_port0_enable),
    .port0_write      (scan_table0_port0_write),
    .port0_address    (scan_table0_port0_address),
    .port0_write_data (scan_table0_port0_write_data),
    .port0_read_data  (scan_table0_port0_read_data),
    .port1_enable     (scan_table0_port1_enable),
    .port1_address    (scan_table0_port1_address),
    .port1_read_data  (scan_table0_port1_read_data)
  );

  dsu_sram_512x32 u_table_scan_1 (
    .clk              (clk_px),
    .port0_enable     (scan_table1_port0_enable),
    .port0_write      (scan_table1_port0_write),
    .port0_address    (scan_table1_port0_address),
    .port0_write_data (scan_table1_port0_write_data),
    .port0_read_data  (scan_table1_port0_read_data),
    .port1_enable     (scan_table1_port1_enable),
    .port1_address    (scan_table1_port1_address),
    .port1_read_data  (scan_table1_port1_read_data)
  );

  // reference colour table
  wire         reference_table0_port0_enable;
  wire         reference_table0_port0_write;
  wire [8:0]   reference_table0_port0_address;
  wire [31:0]  reference_table0_port0_write_data;
  wire [31:0]  reference_table0_port0_read_data;
  wire         reference_table0_port1_enable;
  wire [8:0]   reference_table0_port1_address;
  wire [31:0]  reference_table0_port1_read_data;
  wire         reference_table1_port0_enable;
  wire         reference_table1_port0_write;
  wire [8:0]   reference_table1_port0_address;
  wire [31:0]  reference_table1_port0_write_data;
  wire [31:0]  reference_table1_port0_read_data;
  wire         reference_table1_port1_enable;
  wire [8:0]   reference_table1_port1_address;
  wire [31:0]  reference_table1_port1_read_data;
  wire [14:0]  reference_lab_l;
  wire [14:0]  reference_lab_a;
  wire [14:0]  reference_lab_b;

  dsu_tetra u_tetra_ref (
    .clk                     (clk_px),
    .read                    (ingress_pixel_valid),
    .fraction                (reference_fraction),
    .order                   (reference_order),
    .base_word               (reference_base_word),
    .base_bank               (reference_base_bank),
    .table_write             (reference_table_write),
    .table_node              (table_node),
    .table_data              (config_data),
    .table0_port0_enable     (reference_table0_port0_enable),
    .table0_port0_write      (reference_table0_port0_write),
    .table0_port0_address    (reference_table0_port0_address),
    .table0_port0_write_data (reference_table0_port0_write_data),
    .table0_port0_read_data  (reference_table0_port0_read_data),
    .table0_port1_enable     (reference_table0_port1_enable),
    .table0_port1_address    (reference_table0_port1_address),
    .table0_port1_read_data  (reference_table0_port1_read_data),
    .table1_port0_enable     (reference_table1_port0_enable),
    .table1_port0_write      (reference_table1_port0_write),
    .table1_port0_address    (reference_table1_port0_address),
    .table1_port0_write_data (reference_table1_port0_write_data),
    .table1_port0_read_data  (reference_table1_port0_read_data),
    .table1_port1_enable     (reference_table1_port1_enable),
    .table1_port1_address    (reference_table1_port1_address),
    .table1_port1_read_data  (reference_table1_port1_read_data),
    .lab_l                   (reference_lab_l),
    .lab_a                   (reference_lab_a),
    .lab_b                   (reference_lab_b)
  );

  dsu_sram_512x32 u_table_ref_0 (
    .clk              (clk_px),
    .port0_enable     (reference_table0_port0_enable),
    .port0_write      (reference_table0_port0_write),
    .port0_address    (reference_table0_port0_address),
    .port0_write_data (reference_table0_port0_write_data),
    .port0_read_data  (reference_table0_port0_read_data),
    .port1_enable     (reference_table0_port1_enable),
    .port1_address    (reference_table0_port1_address),
    .port1_read_data  (reference_table0_port1_read_data)
  );

  dsu_sram_512x32 u_table_ref_1 (
    .clk              (clk_px),
    .port0_enable     (reference_table1_port0_enable),
    .port0_write      (reference_table1_port0_write),
    .port0_address    (reference_table1_port0_address),
    .port0_write_data (reference_table1_port0_write_data),
    .port0_read_data  (reference_table1_port0_read_data),
    .port1_enable     (reference_table1_port1_enable),
    .port1_address    (reference_table1_port1_address),
    .port1_read_data  (reference_table1_port1_read_data)
  );

  // ------------------------------------------------------------------------
  // Colour difference, tolerance and score
  // ------------------------------------------------------------------------

  wire [8+DE_FRAC_BITS-1:0] delta_e;

  dsu_de2000 #(
    .DE_FRAC_BITS (DE_FRAC_BITS)
  ) u_de2000 (
    .clk      (clk_px),
    .rst_n    (px_reset_n),
    .in_valid (1'b1),
    .ref_l    (reference_lab_l),
    .ref_a    (reference_lab_a),
    .ref_b    (reference_lab_b),
    .scan_l   (scan_lab_l),
    .scan_a   (scan_lab_a),
    .scan_b   (scan_lab_b),
    .delta_e  (delta_e)
  );

  wire         score_valid;
  wire [15:0]  score;
  wire         pixel_valid;
  wire         sheet_start;
  wire         sheet_end;
  wire         word_dropped;
  wire         defect;
  wire [7:0]   severity;

  dsu_tolerance #(
    .DE_FRAC_BITS (DE_FRAC_BITS)
  ) u_tolerance (
    .clk                  (clk_px),
    .rst_n                (px_reset_n),
    .scan_en              (scan_en),
    .ingress_pixel_valid  (ingress_pixel_valid),
    .ingress_sheet_start  (ingress_sheet_start),
    .ingress_sheet_end    (ingress_sheet_end),
    .ingress_word_dropped (ingress_word_dropped),
    .ingress_region       (ingress_region),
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

  dsu_score_out u_score_out (
    .clk             (clk_px),
    .rst_n           (px_reset_n),
    .score_valid     (score_valid),
    .score_data      (score),
    .score_out_valid (score_out_valid),
    .score_out_data  (score_out_data)
  );

  // ------------------------------------------------------------------------
  // Runs, labels and blob records
  // ------------------------------------------------------------------------

  wire         run_pixel_valid;
  wire [11:0]  run_pixel_x;
  wire         run_pixel_in_run;
  wire         run_row_last;
  wire         run_end_valid;
  wire [7:0]   run_end_index;
  wire [11:0]  run_end_start;
  wire [11:0]  run_end_last;
  wire [12:0]  run_end_area;
  wire [19:0]  run_end_sum;
  wire [7:0]   run_end_peak;
  wire         run_over_limit;
  wire         run_sheet_start;
  wire         run_sheet_end;
  wire         run_word_dropped;
  wire [19:0]  run_min_area;
  wire [7:0]   run_min_peak;

  dsu_runs u_runs (
    .clk              (clk_px),
    .rst_n            (px_reset_n),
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

  wire         line_port0_enable;
  wire         line_port0_write;
  wire [8:0]   line_port0_address;
  wire [31:0]  line_port0_write_data;
  wire         line_port1_enable;
  wire [8:0]   line_port1_address;
  wire [31:0]  line_port1_read_data;
  wire         request_valid;
  wire [1:0]   request_kind;
  wire [7:0]   request_label;
  wire         request_new;
  wire [11:0]  request_row;
  wire [11:0]  request_start;
  wire [11:0]  request_last;
  wire [12:0]  request_area;
  wire [19:0]  request_sum;
  wire [7:0]   request_peak;
  wire [19:0]  active_min_area;
  wire [7:0]   active_min_peak;
  wire         summary_load;
  wire [95:0]  summary_data;
  wire         store_busy;
  wire         store_push_valid;
  wire [7:0]   store_push_label;
  wire         store_suppress_valid;
  wire [7:0]   store_suppress_label;
  wire         record_accepted;
  wire         records_lost_valid;
  wire [3:0]   records_lost_count;

  dsu_labeler u_labeler (
    .clk                   (clk_px),
    .rst_n                 (px_reset_n),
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

  dsu_sram_512x32 u_line_buffer (
    .clk              (clk_px),
    .port0_enable     (line_port0_enable),
    .port0_write      (line_port0_write),
    .port0_address    (line_port0_address),
    .port0_write_data (line_port0_write_data),
    .port0_read_data  (),
    .port1_enable     (line_port1_enable),
    .port1_address    (line_port1_address),
    .port1_read_data  (line_port1_read_data)
  );

  wire         blob_port0_enable;
  wire         blob_port0_write;
  wire [7:0]   blob_port0_address;
  wire [95:0]  blob_port0_write_data;
  wire         blob_port1_enable;
  wire [7:0]   blob_port1_address;
  wire [95:0]  blob_port1_read_data;
  wire         record_valid;
  wire         record_ready;
  wire [95:0]  record_data;
  wire         record_summary;

  dsu_blob_store u_blob_store (
    .clk                   (clk_px),
    .rst_n                 (px_reset_n),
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

  dsu_sram_256x32 u_blob_rec_0 (
    .clk              (clk_px),
    .port0_enable     (blob_port0_enable),
    .port0_write      (blob_port0_write),
    .port0_address    (blob_port0_address),
    .port0_write_data (blob_port0_write_data[31:0]),
    .port0_read_data  (),
    .port1_enable     (blob_port1_enable),
    .port1_address    (blob_port1_address),
    .port1_read_data  (blob_port1_read_data[31:0])
  );

  dsu_sram_256x32 u_blob_rec_1 (
    .clk              (clk_px),
    .port0_enable     (blob_port0_enable),
    .port0_write      (blob_port0_write),
    .port0_address    (blob_port0_address),
    .port0_write_data (blob_port0_write_data[63:32]),
    .port0_read_data  (),
    .port1_enable     (blob_port1_enable),
    .port1_address    (blob_port1_address),
    .port1_read_data  (blob_port1_read_data[63:32])
  );

  dsu_sram_256x32 u_blob_rec_2 (
    .clk              (clk_px),
    .port0_enable     (blob_port0_enable),
    .port0_write      (blob_port0_write),
    .port0_address    (blob_port0_address),
    .port0_write_data (blob_port0_write_data[95:64]),
    .port0_read_data  (),
    .port1_enable     (blob_port1_enable),
    .port1_address    (blob_port1_address),
    .port1_read_data  (blob_port1_read_data[95:64])
  );

  // ------------------------------------------------------------------------
  // Record FIFO and record port
  // ------------------------------------------------------------------------

  wire         fifo_read_valid;
  wire         fifo_read_take;
  wire         fifo_read_done;
  wire [95:0]  fifo_read_data;
  wire         fifo_read_summary;

  dsu_rec_fifo u_rec_fifo (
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
    .read_valid         (fifo_read_valid),
    .read_take          (fifo_read_take),
    .read_done          (fifo_read_done),
    .read_data          (fifo_read_data),
    .read_summary       (fifo_read_summary),
    .scan_en            (scan_en)
  );

  dsu_rec_tx u_rec_tx (
    .clk_rec        (clk_rec),
    .rst_rec_sync_n (rec_reset_n),
    .read_valid     (fifo_read_valid),
    .read_take      (fifo_read_take),
    .read_done      (fifo_read_done),
    .read_data      (fifo_read_data),
    .read_summary   (fifo_read_summary),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .rec_tlast      (rec_tlast),
    .rec_tuser      (rec_tuser)
  );

endmodule
