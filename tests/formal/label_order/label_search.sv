// ----------------------------------------------------------------------------
// label_search.sv
// Label searches of the labeler in every state
// ----------------------------------------------------------------------------

module label_search (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run_pixel_valid,
  input  wire [11:0] run_pixel_x,
  input  wire        run_pixel_in_run,
  input  wire        run_row_last,
  input  wire        run_end_valid,
  input  wire [7:0]  run_end_index,
  input  wire        run_sheet_start,
  input  wire        run_sheet_end,
  input  wire [31:0] line_port1_read_data,
  input  wire        store_busy,
  input  wire        store_push_valid,
  input  wire [7:0]  store_push_label,
  input  wire        store_suppress_valid,
  input  wire [7:0]  store_suppress_label,
  input  wire        record_accepted
);

  dsu_labeler u_labeler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .run_pixel_valid       (run_pixel_valid),
    .run_pixel_x           (run_pixel_x),
    .run_pixel_in_run      (run_pixel_in_run),
    .run_row_last          (run_row_last),
    .run_end_valid         (run_end_valid),
    .run_end_index         (run_end_index),
    .run_end_start         (12'd0),
    .run_end_last          (12'd0),
    .run_end_area          (13'd0),
    .run_end_sum           (20'd0),
    .run_end_peak          (8'd0),
    .run_over_limit        (1'b0),
    .run_sheet_start       (run_sheet_start),
    .run_sheet_end         (run_sheet_end),
    .run_word_dropped      (1'b0),
    .run_min_area          (20'd0),
    .run_min_peak          (8'd0),
    .line_port0_enable     (),
    .line_port0_write      (),
    .line_port0_address    (),
    .line_port0_write_data (),
    .line_port1_enable     (),
    .line_port1_address    (),
    .line_port1_read_data  (line_port1_read_data),
    .request_valid         (),
    .request_kind          (),
    .request_label         (),
    .request_new           (),
    .request_row           (),
    .request_start         (),
    .request_last          (),
    .request_area          (),
    .request_sum           (),
    .request_peak          (),
    .active_min_area       (),
    .active_min_peak       (),
    .summary_load          (),
    .summary_data          (),
    .store_busy            (store_busy),
    .store_push_valid      (store_push_valid),
    .store_push_label      (store_push_label),
    .store_suppress_valid  (store_suppress_valid),
    .store_suppress_label  (store_suppress_label),
    .record_accepted       (record_accepted),
    .records_lost_valid    (1'b0),
    .records_lost_count    (4'd0)
  );

  reg  [7:0]  label;

  always @(posedge clk) begin
    label <= label;
  end

  // Same terms as in label_order.sv
  wire        search_free    = (u_labeler.lowest[8] == (u_labeler.free_map != 256'd0))
                             & (~u_labeler.lowest[8] | u_labeler.free_map[u_labeler.lowest[7:0]]);
  wire        search_used    = (u_labeler.used_next[8] == (u_labeler.used_labels != 256'd0))
                             & (~u_labeler.used_next[8] | u_labeler.used_labels[u_labeler.used_next[7:0]])
                             & (u_labeler.used_rest[label]
                                == (u_labeler.used_labels[label] & (label != u_labeler.used_next[7:0])))
                             & (~u_labeler.used_rest[label] | (label > u_labeler.used_next[7:0]));
  wire        search_pending = (u_labeler.pending_next[8] == (u_labeler.flush_pending != 256'd0))
                             & (~u_labeler.pending_next[8] | u_labeler.flush_pending[u_labeler.pending_next[7:0]])
                             & (u_labeler.pending_rest[label]
                                == (u_labeler.flush_pending[label] & (label != u_labeler.pending_next[7:0])))
                             & (~u_labeler.pending_rest[label] | (label > u_labeler.pending_next[7:0]));

  // Every register is free in the first cycle of a bounded run, so one
  // cycle covers every state.
  always @(*) begin
    assert (search_free);
    assert (search_used);
    assert (search_pending);
  end

endmodule
