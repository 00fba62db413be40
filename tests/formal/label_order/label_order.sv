// ----------------------------------------------------------------------------
// label_order.sv
// Label order of the labeler and blob store
// ----------------------------------------------------------------------------

module label_order #(
  parameter [23:0] CHECKS  = 24'hFFFFFF,
  parameter        SAME    = 0,
  parameter        CONTROL = 0
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        run_pixel_valid,
  input  wire [11:0] run_pixel_x,
  input  wire        run_pixel_in_run,
  input  wire        run_row_last,
  input  wire        run_end_valid,
  input  wire [7:0]  run_end_index,
  input  wire [11:0] run_end_start,
  input  wire [11:0] run_end_last,
  input  wire [12:0] run_end_area,
  input  wire [19:0] run_end_sum,
  input  wire [7:0]  run_end_peak,
  input  wire        run_over_limit,
  input  wire        run_sheet_start,
  input  wire        run_sheet_end,
  input  wire        run_word_dropped,
  input  wire [19:0] run_min_area,
  input  wire [7:0]  run_min_peak,
  input  wire [31:0] line_port1_read_data,
  input  wire [95:0] blob_port1_read_data,
  input  wire        record_ready,
  input  wire        records_lost_valid,
  input  wire [3:0]  records_lost_count
);

  // --------------------------------------------------------------------------
  // Labeler and blob store, joined as in dsu
  // --------------------------------------------------------------------------

  wire        line_port0_enable;
  wire        line_port0_write;
  wire [8:0]  line_port0_address;
  wire [31:0] line_port0_write_data;
  wire        line_port1_enable;
  wire [8:0]  line_port1_address;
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
  wire        blob_port0_enable;
  wire        blob_port0_write;
  wire [7:0]  blob_port0_address;
  wire [95:0] blob_port0_write_data;
  wire        blob_port1_enable;
  wire [7:0]  blob_port1_address;
  wire        record_valid;
  wire [95:0] record_data;
  wire        record_summary;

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
  // Codes
  // --------------------------------------------------------------------------

  localparam KIND_FOLD   = 2'd0;
  localparam KIND_COMMIT = 2'd1;
  localparam KIND_RETIRE = 2'd2;
  localparam KIND_SEND   = 2'd3;

  localparam ITEM_PASS   = 3'd0;
  localparam ITEM_MERGE  = 3'd1;
  localparam ITEM_END    = 3'd2;
  localparam ITEM_ROW    = 3'd3;
  localparam ITEM_SHEET  = 3'd4;

  // The label under proof. It holds its value from the first cycle, so the
  // proof covers every label at once.
  reg  [7:0]  label;

  always @(posedge clk) begin
    label <= label;
  end

  // --------------------------------------------------------------------------
  // Input rule A, as the mutant proof states it
  // --------------------------------------------------------------------------

  wire        fold_or_send_before = u_blob_store.stage1_valid
                                  & ((u_blob_store.stage1_kind == KIND_FOLD) | (u_blob_store.stage1_kind == KIND_SEND));
  wire        rule_a = ~(fold_or_send_before & request_valid & (request_label == u_blob_store.stage1_label))
                     | ((request_kind == KIND_COMMIT) & request_new)
                     | (u_blob_store.stage1_label != label);

  // --------------------------------------------------------------------------
  // Where the label stands
  // --------------------------------------------------------------------------

  // Map entries
  wire [255:0] previous_equal;
  wire [255:0] current_equal;

  genvar entry;
  generate
    for (entry = 0; entry < 256; entry = entry + 1) begin : entry_match
      assign previous_equal[entry] = u_labeler.map_previous[8*entry +: 8] == label;
      assign current_equal[entry]  = u_labeler.map_entry[entry].label_current == label;
    end
  endgenerate

  wire        in_previous = |(u_labeler.valid_previous & previous_equal);
  wire        in_current  = |(u_labeler.valid_current & current_equal);
  wire        in_map      = in_previous | in_current;

  // A flush has checked the label once it is neither the label of this
  // cycle's check nor pending.
  wire        checked = u_labeler.is_sheet & ~u_labeler.flush_setup & ~u_labeler.flush_pending[label]
                      & ~(u_labeler.flush_any & (u_labeler.flush_label == label));

  // Waiting records
  wire [255:0] waiting_at;

  genvar slot;
  generate
    for (slot = 0; slot < 256; slot = slot + 1) begin : waiting_match
      wire [7:0] offset = slot[7:0] - u_labeler.waiting_read;
      assign waiting_at[slot] = ({1'b0, offset} < u_labeler.waiting_count)
                              & (u_labeler.waiting_entry[slot] == label);
    end
  endgenerate

  wire        waiting_head  = u_labeler.waiting_head_valid & (u_labeler.waiting_head == label);
  wire        waiting_array = |waiting_at;
  wire        waiting_twice = (waiting_at & (waiting_at - 256'd1)) != 256'd0;

  // Retirement, waiting and sending, in this order
  wire        retire0 = u_labeler.operation_valid & (u_labeler.operation_kind == KIND_RETIRE)
                      & (u_labeler.operation_label == label);
  wire        retire1 = u_blob_store.stage1_valid & (u_blob_store.stage1_kind == KIND_RETIRE)
                      & (u_blob_store.stage1_label == label);
  wire        retire2 = u_blob_store.stage2_valid & (u_blob_store.stage2_kind == KIND_RETIRE)
                      & (u_blob_store.stage2_label == label);
  wire        outcome = (u_blob_store.push_valid | u_blob_store.suppress_valid)
                      & (u_blob_store.outcome_label == label);
  wire        sending = u_labeler.send_busy & ~u_labeler.send_summary & (u_labeler.send_label == label);
  wire [6:0]  chain   = {retire0, retire1, retire2, outcome, waiting_head, waiting_array, sending};
  wire        retired = chain != 7'd0;

  // Folds of a merged-away label
  wire        fold0 = u_labeler.operation_valid & (u_labeler.operation_kind == KIND_FOLD)
                    & (u_labeler.operation_label == label);
  wire        fold1 = u_blob_store.stage1_valid & (u_blob_store.stage1_kind == KIND_FOLD)
                    & (u_blob_store.stage1_label == label);
  wire        commit0 = u_labeler.operation_valid & (u_labeler.operation_kind == KIND_COMMIT)
                      & (u_labeler.operation_label == label);

  wire        free = u_labeler.free_map[label];
  wire        candidate = u_labeler.candidate_valid & ~u_labeler.allocated_before
                        & (u_labeler.candidate == label);

  // Labels of items in the merge and lookup stages
  wire        merge_item  = u_labeler.merge_valid & (u_labeler.merge_kind <= ITEM_END);
  wire        merge_first = merge_item & u_labeler.merge_first_valid & (u_labeler.merge_first_label == label);
  wire        merge_second = u_labeler.merge_valid & (u_labeler.merge_kind == ITEM_MERGE)
                           & u_labeler.merge_second_valid & (u_labeler.merge_second_label == label);
  wire        lookup_item = u_labeler.lookup_valid & (u_labeler.lookup_kind <= ITEM_END);
  wire        lookup_first = lookup_item & ~u_labeler.lookup_first_run & u_labeler.lookup_first_used
                           & u_labeler.lookup_first_valid & (u_labeler.first_aged == label);
  wire        lookup_second = u_labeler.lookup_valid & (u_labeler.lookup_kind == ITEM_MERGE)
                            & u_labeler.lookup_second_valid & (u_labeler.second_aged == label);

  // The run label counts only when the next item that reads a label takes
  // it, or, with no such item on its way, when the walk's open run has it.
  reg         run_label_read;
  reg         found;
  integer     position;
  reg [121:0] bundle;
  reg [5:0]   items;

  always @(*) begin
    found = 1'b0;
    run_label_read = 1'b0;
    if (u_labeler.lookup_valid & ((u_labeler.lookup_kind == ITEM_MERGE) | (u_labeler.lookup_kind == ITEM_END))) begin
      found = 1'b1;
      run_label_read = u_labeler.lookup_first_run;
    end else if (u_labeler.chosen_valid & ((u_labeler.chosen_kind == ITEM_MERGE) | (u_labeler.chosen_kind == ITEM_END))) begin
      found = 1'b1;
      run_label_read = u_labeler.chosen_first_run;
    end
    for (position = 0; position < 4; position = position + 1) begin
      bundle = u_labeler.queue_entry[(u_labeler.queue_read + position) % 4];
      items = {bundle[121], bundle[120], bundle[111], bundle[27], bundle[9], bundle[0]};
      if (position == 0) begin
        items = items & ~u_labeler.head_done;
      end
      if (!found && position < u_labeler.queue_count) begin
        if (items[1]) begin
          found = 1'b1;
          run_label_read = bundle[10];
        end else if (items[2]) begin
          found = 1'b1;
          run_label_read = bundle[37:36] == 2'd2;
        end
      end
    end
    if (!found) begin
      run_label_read = u_labeler.labeling & (u_labeler.source_kind == 2'd2);
    end
  end

  wire        run_held = run_label_read & u_labeler.run_label_valid_next & (u_labeler.run_label_next == label);

  wire        held = merge_first | merge_second | lookup_first | lookup_second | run_held | commit0;

  // --------------------------------------------------------------------------
  // Sheet item and send order
  // --------------------------------------------------------------------------

  reg         sheet_queued;
  reg         after_sheet;
  reg         bundle_empty;

  always @(*) begin
    sheet_queued = 1'b0;
    after_sheet = 1'b0;
    bundle_empty = 1'b0;
    for (position = 0; position < 4; position = position + 1) begin
      bundle = u_labeler.queue_entry[(u_labeler.queue_read + position) % 4];
      items = {bundle[121], bundle[120], bundle[111], bundle[27], bundle[9], bundle[0]};
      if (position == 0) begin
        items = items & ~u_labeler.head_done;
      end
      if (position < u_labeler.queue_count) begin
        if (items == 6'd0) begin
          bundle_empty = 1'b1;
        end
        if (sheet_queued) begin
          after_sheet = 1'b1;
        end
        if (items[5]) begin
          sheet_queued = 1'b1;
        end
      end
    end
  end

  wire        sheet_merge  = u_labeler.merge_valid & (u_labeler.merge_kind == ITEM_SHEET);
  wire        sheet_lookup = u_labeler.lookup_valid & (u_labeler.lookup_kind == ITEM_SHEET);
  wire        sheet_chosen = u_labeler.chosen_valid & (u_labeler.chosen_kind == ITEM_SHEET);
  wire        sheet_any    = sheet_merge | sheet_lookup | sheet_chosen | sheet_queued;
  wire        queue_empty  = u_labeler.queue_count == 3'd0;

  wire        send1 = u_blob_store.stage1_valid & (u_blob_store.stage1_kind == KIND_SEND);
  wire        send2 = u_blob_store.stage2_valid & (u_blob_store.stage2_kind == KIND_SEND);

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  wire        j_chain_once   = (chain & (chain - 7'd1)) == 7'd0 & ~waiting_twice;
  wire        j_retired      = ~retired | (~free & ~held & (~in_map | checked));
  wire        j_free         = ~free | (~held & (~in_map | checked));
  wire        j_candidate    = ~candidate | free;
  // The control leaves out the candidate term, which the step needs.
  wire        j_fold0        = ~fold0 | (free & (CONTROL | ~(u_labeler.candidate_valid & (u_labeler.candidate == label))));
  wire        j_fold1        = ~fold1 | (free & ~fold0);

  wire        j_waiting      = (u_labeler.waiting_write == u_labeler.waiting_read + u_labeler.waiting_count[7:0])
                             & (u_labeler.waiting_count <= 9'd256)
                             & (u_labeler.waiting_head_valid | (u_labeler.waiting_count == 9'd0));
  wire        j_outcome      = ~(u_blob_store.push_valid & u_blob_store.suppress_valid);
  wire        j_send1        = ~send1 | (u_labeler.send_busy & ~u_labeler.send_summary & ~send2 & ~record_valid
                                         & (u_labeler.send_label == u_blob_store.stage1_label));
  wire        j_send2        = ~send2 | (u_labeler.send_busy & ~u_labeler.send_summary & ~record_valid
                                         & (u_labeler.send_label == u_blob_store.stage2_label));
  wire        j_record       = ~record_valid | (u_labeler.send_busy & (record_summary == u_labeler.send_summary));
  wire        j_busy         = ~u_labeler.send_busy
                             | (u_labeler.send_summary ? (record_valid & record_summary) : (send1 | send2 | record_valid));

  wire        j_summary      = ~(u_labeler.send_busy & u_labeler.send_summary)
                             | (u_labeler.summary_pending & u_labeler.flush_done);
  wire        j_operation    = (u_labeler.operation_kind != KIND_SEND)
                             & (~u_labeler.operation_fixed | (u_labeler.operation_kind <= KIND_COMMIT))
                             & (~(u_labeler.operation_pass | u_labeler.operation_flush)
                                | (~u_labeler.operation_fixed & (u_labeler.operation_kind == KIND_RETIRE)))
                             & ~(u_labeler.operation_pass & u_labeler.operation_flush);
  wire        j_relabel      = ~u_labeler.merge_relabel
                             | (u_labeler.merge_valid & (u_labeler.merge_kind == ITEM_MERGE)
                                & u_labeler.merge_first_valid & u_labeler.merge_second_valid
                                & (u_labeler.merge_first_label != u_labeler.merge_second_label)
                                & (((u_labeler.merge_winner == u_labeler.merge_first_label)
                                    & (u_labeler.merge_loser == u_labeler.merge_second_label))
                                   | ((u_labeler.merge_winner == u_labeler.merge_second_label)
                                      & (u_labeler.merge_loser == u_labeler.merge_first_label))));
  wire        j_compare      = (~(u_labeler.merge_valid & (u_labeler.merge_kind == ITEM_MERGE))
                                | (u_labeler.merge_compare == u_labeler.merge_loser))
                             & (~(u_labeler.merge_valid & (u_labeler.merge_kind == ITEM_PASS))
                                | (u_labeler.merge_compare == u_labeler.merge_first_label))
                             & (~(u_labeler.is_sheet & ~u_labeler.flush_setup)
                                | (u_labeler.merge_compare == u_labeler.flush_label));
  wire        j_first_run    = (~u_labeler.lookup_valid | ~u_labeler.lookup_first_run
                                | (~u_labeler.lookup_first_used
                                   & ((u_labeler.lookup_kind == ITEM_MERGE) | (u_labeler.lookup_kind == ITEM_END))))
                             & (~u_labeler.chosen_valid | ~u_labeler.chosen_first_run
                                | (~u_labeler.chosen_first_used
                                   & ((u_labeler.chosen_kind == ITEM_MERGE) | (u_labeler.chosen_kind == ITEM_END))));
  wire        j_flush_order  = ~(u_labeler.is_sheet & ~u_labeler.flush_setup & u_labeler.flush_any
                                 & u_labeler.flush_pending[label])
                             | (label > u_labeler.flush_label);
  wire        j_stall        = ~u_labeler.allocated_before | ~u_labeler.relabel_before;
  wire        j_queue        = (u_labeler.queue_write == u_labeler.queue_read + u_labeler.queue_count[1:0])
                             & (u_labeler.queue_count <= 3'd4)
                             & ((u_labeler.queue_count != 3'd0) | (u_labeler.head_done == 6'd0))
                             & ~bundle_empty;
  wire        j_labeling     = ~(u_labeler.labeling & u_labeler.summary_pending);
  wire        j_setup        = ~u_labeler.flush_setup | sheet_merge;
  wire        j_sheet        = ~sheet_any | (~u_labeler.labeling & u_labeler.summary_pending & ~u_labeler.flush_done
                                             & ~after_sheet
                                             & (~sheet_merge | (~u_labeler.lookup_valid & ~u_labeler.chosen_valid & queue_empty))
                                             & (~sheet_lookup | (~u_labeler.chosen_valid & queue_empty))
                                             & (~sheet_chosen | queue_empty));

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------

  // Both resets are asserted together at power-up.
  reg         started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Run events as the run builder gives them: a start and an end of sheet
  // come from different words.
  wire        one_word = ~(run_sheet_start & run_sheet_end);

  // Room in the item queue and the waiting records. Neither is proved here.
  wire        queue_room = ~(u_labeler.walk_bundle & (u_labeler.queue_count == 3'd4));
  wire        array_room = ~(u_labeler.push_to_array & (u_labeler.waiting_count == 9'd256));

  // Walk rule, not proved here: a pass that retires a label finds it in no
  // current-row entry, no item of the lookup stages and not as the open
  // run's label.
  wire [7:0]  passed = u_labeler.merge_first_label;
  wire [255:0] passed_current;

  generate
    for (entry = 0; entry < 256; entry = entry + 1) begin : passed_match
      assign passed_current[entry] = u_labeler.map_entry[entry].label_current == passed;
    end
  endgenerate

  wire        pass_retires = u_labeler.pass_check & (u_labeler.others_groups == 16'd0);
  wire        chosen_reads = u_labeler.advancing & (u_labeler.chosen_kind <= ITEM_END)
                           & ((u_labeler.run_j_valid & (u_labeler.run_j_label == passed))
                              | ((u_labeler.chosen_kind == ITEM_MERGE) & u_labeler.run_k_valid
                                 & (u_labeler.run_k_label == passed)));
  wire        lookup_holds = u_labeler.lookup_valid & (u_labeler.lookup_kind <= ITEM_END)
                           & ((u_labeler.lookup_first_valid & (u_labeler.first_aged == passed))
                              | ((u_labeler.lookup_kind == ITEM_MERGE) & u_labeler.lookup_second_valid
                                 & (u_labeler.second_aged == passed)));
  wire        run_holds = run_label_read & u_labeler.run_label_valid_next & (u_labeler.run_label_next == passed);
  wire        walk_rule = ~pass_retires
                        | (~|(u_labeler.valid_current & passed_current) & ~chosen_reads & ~lookup_holds & ~run_holds);

  // Label searches of the labeler, proved for every state in
  // label_search.sv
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

  always @(*) begin
    if (!started && !SAME) begin
      assume (!rst_n);
    end
    assume (search_free);
    assume (search_used);
    assume (search_pending);
    assume (one_word);
    assume (queue_room);
    assume (array_room);
    assume (walk_rule);
  end

  // Every term at once, or the terms in CHECKS with every term taken from
  // the cycle before. SAME checks A against the terms of the same cycle.
  wire [23:0] checks = {j_sheet, j_setup, j_labeling, j_queue, j_stall, j_flush_order,
                        j_first_run, j_compare, j_relabel, j_operation, j_summary, j_busy,
                        j_record, j_send2, j_send1, j_outcome, j_waiting, j_fold1, j_fold0,
                        j_candidate, j_free, j_retired, j_chain_once, rule_a};

  reg         checks_before;

  always @(posedge clk) begin
    checks_before <= ~started | (&checks);
  end

  always @(*) begin
    if (SAME) begin
      assume (&checks[23:1]);
      assert (rule_a);
    end else if (started) begin
      if (&CHECKS) begin
        assert (&checks);
      end else begin
        assume (checks_before);
        assert (&(checks | ~CHECKS));
      end
    end
  end

endmodule
