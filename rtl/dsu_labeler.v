// ----------------------------------------------------------------------------
// dsu_labeler.v
// Overlap walk, label maps, merge, retirement and summary
// ----------------------------------------------------------------------------

module dsu_labeler (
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

  output wire        line_port0_enable,
  output wire        line_port0_write,
  output wire [8:0]  line_port0_address,
  output wire [31:0] line_port0_write_data,
  output wire        line_port1_enable,
  output wire [8:0]  line_port1_address,
  input  wire [31:0] line_port1_read_data,

  output wire        request_valid,
  output wire [1:0]  request_kind,
  output wire [7:0]  request_label,
  output wire        request_new,
  output wire [11:0] request_row,
  output wire [11:0] request_start,
  output wire [11:0] request_last,
  output wire [12:0] request_area,
  output wire [19:0] request_sum,
  output wire [7:0]  request_peak,
  output reg  [19:0] active_min_area,
  output reg  [7:0]  active_min_peak,
  output wire        summary_load,
  output wire [95:0] summary_data,

  input  wire        store_busy,
  input  wire        store_push_valid,
  input  wire [7:0]  store_push_label,
  input  wire        store_suppress_valid,
  input  wire [7:0]  store_suppress_label,
  input  wire        record_accepted,

  input  wire        records_lost_valid,
  input  wire [3:0]  records_lost_count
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

  localparam SOURCE_NONE     = 2'd0;
  localparam SOURCE_PREVIOUS = 2'd1;
  localparam SOURCE_RUN      = 2'd2;

  // Lower overlap bound of a run, start - 1 held at 0
  function [12:0] low_of;
    input [11:0] start;
    begin
      low_of = (start == 12'd0) ? 13'd0 : {1'b0, start - 12'd1};
    end
  endfunction

  // Lowest set bit of sixteen, by halves
  function [3:0] lowest_of_16;
    input [15:0] bits;
    reg   [7:0]  half;
    reg   [3:0]  quarter;
    reg          lowest_bit;
    reg          upper;
    reg          upper_quarter;
    reg          upper_eighth;
    begin
      upper = ~|bits[7:0];
      half = upper ? bits[15:8] : bits[7:0];
      upper_quarter = ~|half[3:0];
      quarter = upper_quarter ? half[7:4] : half[3:0];
      upper_eighth = ~|quarter[1:0];
      lowest_bit = upper_eighth ? quarter[2] : quarter[0];
      lowest_of_16 = {upper, upper_quarter, upper_eighth, ~lowest_bit};
    end
  endfunction

  // Lowest set bit of 256, as {found, index}, from sixteen groups formed in
  // parallel
  function [8:0] lowest_set;
    input [255:0] bits;
    reg   [15:0]  group_any;
    reg   [63:0]  group_low;
    reg   [3:0]   group_pick;
    integer       group;
    begin
      for (group = 0; group < 16; group = group + 1) begin
        group_any[group] = |bits[16*group +: 16];
        group_low[4*group +: 4] = lowest_of_16(bits[16*group +: 16]);
      end
      group_pick = lowest_of_16(group_any);
      lowest_set = {|group_any, group_pick, group_low[4*group_pick +: 4]};
    end
  endfunction

  // Set bits below each bit of sixteen, a prefix OR by doubling
  function [15:0] below_of_16;
    input [15:0] bits;
    reg   [15:0] prefix;
    begin
      prefix = bits << 1;
      prefix = prefix | (prefix << 1);
      prefix = prefix | (prefix << 2);
      prefix = prefix | (prefix << 4);
      prefix = prefix | (prefix << 8);
      below_of_16 = prefix;
    end
  endfunction

  // Set of 256 with its lowest bit cleared, from a prefix within each
  // group of sixteen and a prefix across the groups
  function [255:0] without_lowest;
    input [255:0] bits;
    reg   [15:0]  group_any;
    reg   [15:0]  group_below;
    reg   [15:0]  slice;
    integer       group;
    begin
      for (group = 0; group < 16; group = group + 1) begin
        group_any[group] = |bits[16*group +: 16];
      end
      group_below = below_of_16(group_any);
      for (group = 0; group < 16; group = group + 1) begin
        slice = bits[16*group +: 16];
        without_lowest[16*group +: 16] = slice & (below_of_16(slice) | {16{group_below[group]}});
      end
    end
  endfunction

  // More than one bit set of sixteen, by halves
  function several_of_16;
    input [15:0] bits;
    reg   [7:0]  pair_many;
    reg   [7:0]  pair_any;
    reg   [3:0]  quad_many;
    reg   [3:0]  quad_any;
    reg   [1:0]  half_many;
    reg   [1:0]  half_any;
    integer      position;
    begin
      for (position = 0; position < 8; position = position + 1) begin
        pair_many[position] = bits[2*position] & bits[2*position + 1];
        pair_any[position] = bits[2*position] | bits[2*position + 1];
      end
      for (position = 0; position < 4; position = position + 1) begin
        quad_many[position] = pair_many[2*position] | pair_many[2*position + 1]
                            | (pair_any[2*position] & pair_any[2*position + 1]);
        quad_any[position] = pair_any[2*position] | pair_any[2*position + 1];
      end
      for (position = 0; position < 2; position = position + 1) begin
        half_many[position] = quad_many[2*position] | quad_many[2*position + 1]
                            | (quad_any[2*position] & quad_any[2*position + 1]);
        half_any[position] = quad_any[2*position] | quad_any[2*position + 1];
      end
      several_of_16 = half_many[0] | half_many[1] | (half_any[0] & half_any[1]);
    end
  endfunction

  // More than one bit set of 256
  function more_than_one;
    input [255:0] bits;
    reg   [15:0]  group_any;
    reg   [15:0]  group_many;
    reg   [15:0]  slice;
    integer       group;
    begin
      for (group = 0; group < 16; group = group + 1) begin
        slice = bits[16*group +: 16];
        group_any[group] = |slice;
        group_many[group] = several_of_16(slice);
      end
      more_than_one = several_of_16(group_any) | (|group_many);
    end
  endfunction

  // ==========================================================================
  // Input control and stream counters
  // ==========================================================================

  reg         labeling;
  reg         summary_pending;
  reg         flush_done;
  reg  [15:0] count_words;
  reg  [15:0] count_over;
  reg  [7:0]  count_unlabeled;
  reg  [15:0] summary_words;
  reg  [15:0] summary_over;
  reg  [7:0]  summary_unlabeled;

  wire        summary_accepted;
  wire        flush_finishing;

  wire        start_labeled   = run_sheet_start & ~summary_pending;
  wire        start_unlabeled = run_sheet_start & summary_pending;
  wire        sheet_closing   = run_sheet_end & labeling;

  wire [15:0] words_next     = count_words + {15'd0, run_word_dropped & (count_words != 16'hFFFF)};
  wire [15:0] over_next      = count_over + {15'd0, run_over_limit & (count_over != 16'hFFFF)};
  wire [7:0]  unlabeled_next = count_unlabeled + {7'd0, start_unlabeled & (count_unlabeled != 8'hFF)};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labeling <= 1'b0;
      summary_pending <= 1'b0;
      flush_done <= 1'b0;
      count_words <= 16'd0;
      count_over <= 16'd0;
      count_unlabeled <= 8'd0;
      summary_words <= 16'd0;
      summary_over <= 16'd0;
      summary_unlabeled <= 8'd0;
      active_min_area <= 20'd1;
      active_min_peak <= 8'd0;
    end else begin
      if (start_labeled) begin
        labeling <= 1'b1;
        active_min_area <= run_min_area;
        active_min_peak <= run_min_peak;
      end else if (sheet_closing) begin
        labeling <= 1'b0;
      end

      if (sheet_closing) begin
        summary_pending <= 1'b1;
      end else if (summary_accepted) begin
        summary_pending <= 1'b0;
      end

      if (sheet_closing | summary_accepted) begin
        flush_done <= 1'b0;
      end else if (flush_finishing) begin
        flush_done <= 1'b1;
      end

      if (sheet_closing) begin
        summary_words <= words_next;
        summary_over <= over_next;
        summary_unlabeled <= unlabeled_next;
        count_words <= 16'd0;
        count_over <= 16'd0;
        count_unlabeled <= 8'd0;
      end else begin
        count_words <= words_next;
        count_over <= over_next;
        count_unlabeled <= unlabeled_next;
      end
    end
  end

  // ==========================================================================
  // Overlap walk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Walk registers
  // --------------------------------------------------------------------------

  reg         walk_half;
  reg  [8:0]  previous_count;
  reg  [8:0]  current_count;
  reg  [11:0] first0_start;
  reg  [11:0] first0_last;
  reg  [11:0] first1_start;
  reg  [11:0] first1_last;

  reg         head0_valid;
  reg  [12:0] head0_low;
  reg  [12:0] head0_high;
  reg  [12:0] head0_pass;
  reg         head0_touched;
  reg         head0_paired;
  reg         head1_valid;
  reg  [12:0] head1_low;
  reg  [12:0] head1_high;
  reg  [12:0] head1_pass;
  reg         head1_touched;
  reg         head1_paired;
  reg  [7:0]  head_index;

  reg  [1:0]  source_kind;
  reg  [7:0]  source_index;

  // Prefetch of the previous row
  reg  [8:0]  fetch_index;
  reg         read_pending;
  reg         read_ready;
  reg  [23:0] line_read_data;
  reg  [2:0]  buffer_valid;
  reg  [11:0] buffer_start [0:2];
  reg  [11:0] buffer_last [0:2];

  // --------------------------------------------------------------------------
  // Pass and overlap tests
  // --------------------------------------------------------------------------

  // Each head holds its overlap bounds (start - 1, end + 1) and the pixel
  // that passes it (end + 2). x advances by one a pixel and a head is
  // loaded before its pass pixel, so the pass test is an equality.
  wire [12:0] x_wide      = {1'b0, run_pixel_x};
  wire        pixel_walk  = labeling & run_pixel_valid;
  wire        row_switch  = pixel_walk & run_row_last;
  wire        defect_walk = labeling & run_pixel_in_run;

  wire        passing     = pixel_walk & head0_valid & (x_wide == head0_pass);
  wire        within0     = defect_walk & head0_valid & (x_wide >= head0_low) & (x_wide <= head0_high);
  wire        within1     = defect_walk & head1_valid & (x_wide >= head1_low) & (x_wide <= head1_high);

  wire        near0_valid   = passing ? head1_valid : head0_valid;
  wire        near0_touched = passing ? head1_touched : head0_touched;
  wire        near0_paired  = passing ? head1_paired : head0_paired;
  wire [7:0]  near0_index   = head_index + {7'd0, passing};
  wire [7:0]  near1_index   = near0_index + 8'd1;

  // The run after the one that passes starts at least two pixels beyond
  // this one, so the far head takes no overlap in a passing cycle.
  wire        over0 = passing ? within1 : within0;
  wire        over1 = ~passing & within1;
  wire        new0  = over0 & ~near0_paired;
  wire        new1  = over1 & ~head1_paired;

  // --------------------------------------------------------------------------
  // Items of this pixel
  // --------------------------------------------------------------------------

  wire        source_none   = (source_kind == SOURCE_NONE);
  wire        item_pass     = passing & ~head0_touched;
  wire        item_merge    = (new0 & new1) | ((new0 | new1) & ~source_none);
  wire        merge_two     = new0 & new1;
  wire        merge_from_run = ~merge_two & (source_kind == SOURCE_RUN);
  wire [7:0]  merge_first   = merge_two ? near0_index : source_index;
  wire [7:0]  merge_second  = new1 ? near1_index : near0_index;

  reg  [1:0]  source_kind_now;
  reg  [7:0]  source_index_now;

  always @(*) begin
    source_kind_now = source_kind;
    source_index_now = source_index;
    if (item_merge) begin
      source_kind_now = SOURCE_RUN;
    end else if (new0) begin
      source_kind_now = SOURCE_PREVIOUS;
      source_index_now = near0_index;
    end else if (new1) begin
      source_kind_now = SOURCE_PREVIOUS;
      source_index_now = near1_index;
    end
  end

  wire        item_end        = labeling & run_end_valid;
  wire        near0_touched_now = near0_touched | over0;
  wire        item_final_pass = row_switch & near0_valid & ~near0_touched_now;
  wire        walk_bundle     = item_pass | item_merge | item_end | row_switch | sheet_closing;

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------

  wire [8:0]  count_with_end = current_count + {8'd0, item_end};
  wire        end_first0     = item_end & (run_end_index == 8'd0);
  wire        end_first1     = item_end & (run_end_index == 8'd1);

  wire        fetched_from_buffer = buffer_valid[0];
  wire        fetched_valid       = buffer_valid[0] | read_ready;
  wire [11:0] fetched_start       = buffer_valid[0] ? buffer_start[0] : line_read_data[23:12];
  wire [11:0] fetched_last        = buffer_valid[0] ? buffer_last[0] : line_read_data[11:0];
  wire        consume          = passing & head1_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_half <= 1'b0;
      previous_count <= 9'd0;
      current_count <= 9'd0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      head0_touched <= 1'b0;
      head1_touched <= 1'b0;
      head0_paired <= 1'b0;
      head1_paired <= 1'b0;
      head_index <= 8'd0;
      source_kind <= SOURCE_NONE;
      source_index <= 8'd0;
    end else if (start_labeled) begin
      previous_count <= 9'd0;
      current_count <= 9'd0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      head_index <= 8'd0;
      source_kind <= SOURCE_NONE;
    end else if (row_switch) begin
      walk_half <= ~walk_half;
      previous_count <= count_with_end;
      current_count <= 9'd0;
      head0_valid <= count_with_end != 9'd0;
      head1_valid <= count_with_end > 9'd1;
      head0_touched <= 1'b0;
      head1_touched <= 1'b0;
      head0_paired <= 1'b0;
      head1_paired <= 1'b0;
      head_index <= 8'd0;
      source_kind <= SOURCE_NONE;
    end else begin
      current_count <= count_with_end;
      if (item_end) begin
        source_kind <= SOURCE_NONE;
      end else begin
        source_kind <= source_kind_now;
        source_index <= source_index_now;
      end
      if (passing) begin
        head0_valid <= head1_valid;
        head0_touched <= head1_touched | over0;
        head0_paired <= (head1_paired | over0) & ~item_end;
        head1_valid <= head1_valid & fetched_valid;
        head1_touched <= 1'b0;
        head1_paired <= 1'b0;
        head_index <= head_index + 8'd1;
      end else begin
        head0_touched <= head0_touched | over0;
        head0_paired <= (head0_paired | over0) & ~item_end;
        head1_touched <= head1_touched | over1;
        head1_paired <= (head1_paired | over1) & ~item_end;
      end
    end
  end

  always @(posedge clk) begin
    if (end_first0) begin
      first0_start <= run_end_start;
      first0_last <= run_end_last;
    end
    if (end_first1) begin
      first1_start <= run_end_start;
      first1_last <= run_end_last;
    end
    if (row_switch) begin
      head0_low <= low_of(end_first0 ? run_end_start : first0_start);
      head0_high <= {1'b0, end_first0 ? run_end_last : first0_last} + 13'd1;
      head0_pass <= {1'b0, end_first0 ? run_end_last : first0_last} + 13'd2;
      head1_low <= low_of(end_first1 ? run_end_start : first1_start);
      head1_high <= {1'b0, end_first1 ? run_end_last : first1_last} + 13'd1;
      head1_pass <= {1'b0, end_first1 ? run_end_last : first1_last} + 13'd2;
    end else if (passing) begin
      head0_low <= head1_low;
      head0_high <= head1_high;
      head0_pass <= head1_pass;
      head1_low <= low_of(fetched_start);
      head1_high <= {1'b0, fetched_last} + 13'd1;
      head1_pass <= {1'b0, fetched_last} + 13'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  assign line_port0_enable     = item_end;
  assign line_port0_write      = 1'b1;
  assign line_port0_address    = {walk_half, run_end_index};
  assign line_port0_write_data = {8'd0, run_end_start, run_end_last};

  wire [1:0]  buffer_count = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]} + {1'b0, buffer_valid[2]};
  wire [2:0]  buffer_load  = {1'b0, buffer_count} + {2'd0, read_pending} + {2'd0, read_ready};
  wire        fetching     = labeling & ~row_switch & ~start_labeled & (fetch_index < previous_count)
                           & (buffer_load < 3'd3);

  assign line_port1_enable  = fetching;
  assign line_port1_address = {~walk_half, fetch_index[7:0]};

  // Read data is captured with no logic in front of the register.
  always @(posedge clk) begin
    line_read_data <= line_port1_read_data[23:0];
  end

  // Prefetch queue, oldest entry first
  wire        take_read  = consume & ~fetched_from_buffer;
  wire        take_first = consume & fetched_from_buffer;
  wire        keep_read  = read_ready & ~take_read;

  wire [2:0]  buffer_valid_shift = take_first ? {1'b0, buffer_valid[2:1]} : buffer_valid;
  wire [11:0] buffer_start_shift0 = take_first ? buffer_start[1] : buffer_start[0];
  wire [11:0] buffer_start_shift1 = take_first ? buffer_start[2] : buffer_start[1];
  wire [11:0] buffer_last_shift0  = take_first ? buffer_last[1] : buffer_last[0];
  wire [11:0] buffer_last_shift1  = take_first ? buffer_last[2] : buffer_last[1];
  wire        fill0 = keep_read & ~buffer_valid_shift[0];
  wire        fill1 = keep_read & buffer_valid_shift[0] & ~buffer_valid_shift[1];
  wire        fill2 = keep_read & buffer_valid_shift[0] & buffer_valid_shift[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= 9'd0;
      read_pending <= 1'b0;
      read_ready <= 1'b0;
      buffer_valid <= 3'd0;
    end else if (start_labeled | row_switch) begin
      fetch_index <= 9'd2;
      read_pending <= 1'b0;
      read_ready <= 1'b0;
      buffer_valid <= 3'd0;
    end else begin
      read_pending <= fetching;
      read_ready <= read_pending;
      if (fetching) begin
        fetch_index <= fetch_index + 9'd1;
      end
      buffer_valid <= buffer_valid_shift | {fill2, fill1, fill0};
    end
  end

  always @(posedge clk) begin
    buffer_start[0] <= fill0 ? line_read_data[23:12] : buffer_start_shift0;
    buffer_last[0] <= fill0 ? line_read_data[11:0] : buffer_last_shift0;
    buffer_start[1] <= fill1 ? line_read_data[23:12] : buffer_start_shift1;
    buffer_last[1] <= fill1 ? line_read_data[11:0] : buffer_last_shift1;
    if (fill2) begin
      buffer_start[2] <= line_read_data[23:12];
      buffer_last[2] <= line_read_data[11:0];
    end
  end

  // ==========================================================================
  // Item queue
  // ==========================================================================

  // Bundle layout, one pixel's items
  localparam B_PASS        = 0;
  localparam B_PASS_INDEX  = 1;
  localparam B_MERGE       = 9;
  localparam B_MERGE_RUN   = 10;
  localparam B_MERGE_FIRST = 11;
  localparam B_MERGE_SECOND = 19;
  localparam B_END         = 27;
  localparam B_END_INDEX   = 28;
  localparam B_END_SOURCE  = 36;
  localparam B_END_FROM    = 38;
  localparam B_END_START   = 46;
  localparam B_END_LAST    = 58;
  localparam B_END_AREA    = 70;
  localparam B_END_SUM     = 83;
  localparam B_END_PEAK    = 103;
  localparam B_FINAL       = 111;
  localparam B_FINAL_INDEX = 112;
  localparam B_ROW         = 120;
  localparam B_SHEET       = 121;
  localparam BUNDLE_WIDTH  = 122;

  wire [BUNDLE_WIDTH-1:0] bundle_in;

  assign bundle_in[B_PASS]                        = item_pass;
  assign bundle_in[B_PASS_INDEX +: 8]             = head_index;
  assign bundle_in[B_MERGE]                       = item_merge;
  assign bundle_in[B_MERGE_RUN]                   = merge_from_run;
  assign bundle_in[B_MERGE_FIRST +: 8]            = merge_first;
  assign bundle_in[B_MERGE_SECOND +: 8]           = merge_second;
  assign bundle_in[B_END]                         = item_end;
  assign bundle_in[B_END_INDEX +: 8]              = run_end_index;
  assign bundle_in[B_END_SOURCE +: 2]             = source_kind_now;
  assign bundle_in[B_END_FROM +: 8]               = source_index_now;
  assign bundle_in[B_END_START +: 12]             = run_end_start;
  assign bundle_in[B_END_LAST +: 12]              = run_end_last;
  assign bundle_in[B_END_AREA +: 13]              = run_end_area;
  assign bundle_in[B_END_SUM +: 20]               = run_end_sum;
  assign bundle_in[B_END_PEAK +: 8]               = run_end_peak;
  assign bundle_in[B_FINAL]                       = item_final_pass;
  assign bundle_in[B_FINAL_INDEX +: 8]            = near0_index;
  assign bundle_in[B_ROW]                         = row_switch;
  assign bundle_in[B_SHEET]                       = sheet_closing;

  reg  [BUNDLE_WIDTH-1:0] queue_entry [0:3];
  reg  [1:0]  queue_read;
  reg  [1:0]  queue_write;
  reg  [2:0]  queue_count;
  reg  [5:0]  head_done;

  wire [BUNDLE_WIDTH-1:0] bundle = queue_entry[queue_read];
  wire        queue_any = queue_count != 3'd0;

  wire [5:0]  bundle_items = {bundle[B_SHEET], bundle[B_ROW], bundle[B_FINAL],
                              bundle[B_END], bundle[B_MERGE], bundle[B_PASS]};
  wire [5:0]  pending      = bundle_items & ~head_done;
  wire [5:0]  pick         = pending & ~(pending - 6'd1);
  wire [5:0]  remaining    = pending & ~pick;

  wire        merge_free_next;
  wire        pulling;
  wire        advancing;
  reg         chosen_valid;
  wire        selecting = queue_any & (~chosen_valid | advancing);
  wire        popping   = selecting & (remaining == 6'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      head_done <= 6'd0;
    end else begin
      if (walk_bundle) begin
        queue_write <= queue_write + 2'd1;
      end
      if (popping) begin
        queue_read <= queue_read + 2'd1;
        head_done <= 6'd0;
      end else if (selecting) begin
        head_done <= head_done | pick;
      end
      queue_count <= queue_count + {2'd0, walk_bundle} - {2'd0, popping};
    end
  end

  // The tail entry takes the bundle every cycle, so its enable does not
  // wait for the items; only the pointer follows walk_bundle.
  always @(posedge clk) begin
    if (queue_count != 3'd4) begin
      queue_entry[queue_write] <= bundle_in;
    end
  end

  // ==========================================================================
  // Label maps
  // ==========================================================================

  // The previous-row map is a copy of the current-row map taken at the row
  // end, so every lookup reads one fixed array.
  reg  [11:0] row;

  wire [7:0]  compare_label;
  wire [7:0]  map_data;
  wire        relabel;
  wire        map_write;
  wire        pass_clear;
  wire        row_copy;
  wire        flush_clear;
  wire [255:0] index_select;

  wire [2047:0] map_previous;
  wire [255:0]  valid_previous;
  wire [255:0]  valid_current;
  wire [255:0]  equal_previous;
  wire [255:0]  equal_current;

  genvar entry;
  generate
    for (entry = 0; entry < 256; entry = entry + 1) begin : map_entry
      reg  [7:0] label_previous;
      reg  [7:0] label_current;
      reg        valid_previous_bit;
      reg        valid_current_bit;

      wire       match_previous = label_previous == compare_label;
      wire       match_current  = label_current == compare_label;
      wire       write_current  = map_write & index_select[entry];

      always @(posedge clk) begin
        if (row_copy) begin
          label_previous <= label_current;
        end else if (relabel & match_previous) begin
          label_previous <= map_data;
        end
        if ((relabel & match_current) | write_current) begin
          label_current <= map_data;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_previous_bit <= 1'b0;
          valid_current_bit <= 1'b0;
        end else if (flush_clear) begin
          valid_previous_bit <= 1'b0;
          valid_current_bit <= 1'b0;
        end else if (row_copy) begin
          valid_previous_bit <= valid_current_bit;
          valid_current_bit <= 1'b0;
        end else begin
          if (pass_clear & index_select[entry]) begin
            valid_previous_bit <= 1'b0;
          end
          if (write_current) begin
            valid_current_bit <= 1'b1;
          end
        end
      end

      assign map_previous[8*entry +: 8] = label_previous;
      assign valid_previous[entry]      = valid_previous_bit;
      assign valid_current[entry]       = valid_current_bit;
      assign equal_previous[entry]      = match_previous;
      assign equal_current[entry]       = match_current;
    end
  endgenerate

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  reg         merge_valid;
  reg  [2:0]  merge_kind;
  reg         merge_first_valid;
  reg  [7:0]  merge_first_label;
  reg         merge_second_valid;
  reg  [7:0]  merge_second_label;
  reg  [7:0]  merge_index;
  reg  [11:0] merge_start;
  reg  [11:0] merge_last;
  reg  [12:0] merge_area;
  reg  [19:0] merge_sum;
  reg  [7:0]  merge_peak;
  reg         flush_setup;
  reg  [255:0] flush_pending;
  reg  [7:0]  flush_label;
  reg         flush_any;
  reg         flush_more;

  reg  [2:0]  pick_kind;
  reg         pick_first_run;
  reg         pick_first_used;
  reg  [7:0]  pick_first_index;
  reg  [7:0]  pick_index;

  always @(*) begin
    pick_kind = ITEM_SHEET;
    pick_first_run = 1'b0;
    pick_first_used = 1'b0;
    pick_first_index = bundle[B_PASS_INDEX +: 8];
    pick_index = bundle[B_PASS_INDEX +: 8];
    if (pick[0]) begin
      pick_kind = ITEM_PASS;
      pick_first_used = 1'b1;
    end else if (pick[1]) begin
      pick_kind = ITEM_MERGE;
      pick_first_run = bundle[B_MERGE_RUN];
      pick_first_used = ~bundle[B_MERGE_RUN];
      pick_first_index = bundle[B_MERGE_FIRST +: 8];
    end else if (pick[2]) begin
      pick_kind = ITEM_END;
      pick_first_run = bundle[B_END_SOURCE +: 2] == SOURCE_RUN;
      pick_first_used = bundle[B_END_SOURCE +: 2] == SOURCE_PREVIOUS;
      pick_first_index = bundle[B_END_FROM +: 8];
      pick_index = bundle[B_END_INDEX +: 8];
    end else if (pick[3]) begin
      pick_kind = ITEM_PASS;
      pick_first_used = 1'b1;
      pick_first_index = bundle[B_FINAL_INDEX +: 8];
      pick_index = bundle[B_FINAL_INDEX +: 8];
    end else if (pick[4]) begin
      pick_kind = ITEM_ROW;
    end
  end

  wire [7:0]  pick_lookup = pick_first_run ? bundle[B_MERGE_SECOND +: 8] : pick_first_index;

  // Select stage, the chosen item in registers ahead of the lookup
  reg  [2:0]  chosen_kind;
  reg         chosen_first_run;
  reg         chosen_first_used;
  reg         chosen_odd_first;
  reg  [6:0]  chosen_even_index;
  reg  [6:0]  chosen_odd_index;
  reg  [7:0]  chosen_index;
  reg  [11:0] chosen_start;
  reg  [11:0] chosen_last;
  reg  [12:0] chosen_area;
  reg  [19:0] chosen_sum;
  reg  [7:0]  chosen_peak;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (selecting) begin
      chosen_valid <= 1'b1;
    end else if (advancing) begin
      chosen_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (selecting) begin
      chosen_kind <= pick_kind;
      chosen_first_run <= pick_first_run;
      chosen_first_used <= pick_first_used;
      chosen_odd_first <= pick_lookup[0];
      chosen_even_index <= pick_lookup[7:1] + {6'd0, pick_lookup[0]};
      chosen_odd_index <= pick_lookup[7:1];
      chosen_index <= pick_index;
      chosen_start <= bundle[B_END_START +: 12];
      chosen_last <= bundle[B_END_LAST +: 12];
      chosen_area <= bundle[B_END_AREA +: 13];
      chosen_sum <= bundle[B_END_SUM +: 20];
      chosen_peak <= bundle[B_END_PEAK +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // First lookup stage
  // --------------------------------------------------------------------------

  // One lookup reads run j and run j + 1 from the even and odd entries. A
  // merge from a previous-row run always names two neighbours, and a merge
  // from the run's own label needs only its second run, read as run j. The
  // group is selected here as well, so the compare path of the second stage
  // starts at the two label registers.
  wire [6:0]  even_index = chosen_even_index;
  wire [6:0]  odd_index  = chosen_odd_index;

  wire [63:0] group_even_label;
  wire [63:0] group_odd_label;
  wire [7:0]  group_even_valid;
  wire [7:0]  group_odd_valid;

  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : lookup_group
      wire [127:0] even_labels;
      wire [127:0] odd_labels;
      wire [15:0]  even_valids;
      wire [15:0]  odd_valids;
      genvar slot;
      for (slot = 0; slot < 16; slot = slot + 1) begin : lookup_slot
        assign even_labels[8*slot +: 8] = map_previous[8*(32*group + 2*slot) +: 8];
        assign odd_labels[8*slot +: 8]  = map_previous[8*(32*group + 2*slot + 1) +: 8];
        assign even_valids[slot]        = valid_previous[32*group + 2*slot];
        assign odd_valids[slot]         = valid_previous[32*group + 2*slot + 1];
      end
      assign group_even_label[8*group +: 8] = even_labels[8*even_index[3:0] +: 8];
      assign group_odd_label[8*group +: 8]  = odd_labels[8*odd_index[3:0] +: 8];
      assign group_even_valid[group]        = even_valids[even_index[3:0]];
      assign group_odd_valid[group]         = odd_valids[odd_index[3:0]];
    end
  endgenerate

  // Group, then run j and the second run
  wire [7:0]  even_label = group_even_label[8*even_index[6:4] +: 8];
  wire [7:0]  odd_label  = group_odd_label[8*odd_index[6:4] +: 8];
  wire        even_valid = group_even_valid[even_index[6:4]];
  wire        odd_valid  = group_odd_valid[odd_index[6:4]];

  wire [7:0]  run_j_label  = chosen_odd_first ? odd_label : even_label;
  wire        run_j_valid  = chosen_odd_first ? odd_valid : even_valid;
  wire [7:0]  run_k_label  = chosen_odd_first ? even_label : odd_label;
  wire        run_k_valid  = chosen_odd_first ? even_valid : odd_valid;

  reg         lookup_valid;
  reg  [2:0]  lookup_kind;
  reg         lookup_first_run;
  reg         lookup_first_used;
  reg  [7:0]  lookup_first_label;
  reg         lookup_first_valid;
  reg  [7:0]  lookup_second_label;
  reg         lookup_second_valid;
  reg  [7:0]  lookup_item_index;
  reg  [11:0] lookup_start;
  reg  [11:0] lookup_last;
  reg  [12:0] lookup_area;
  reg  [19:0] lookup_sum;
  reg  [7:0]  lookup_peak;

  wire        is_row;

  // No read while a row end is in this stage or in the merge stage, because
  // the previous-row map is copied when the row end merges.
  wire        lookup_row = lookup_valid & (lookup_kind == ITEM_ROW);
  assign advancing = chosen_valid & (~lookup_valid | pulling) & ~lookup_row & ~is_row;
  assign pulling   = lookup_valid & merge_free_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (advancing) begin
      lookup_valid <= 1'b1;
    end else if (pulling) begin
      lookup_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (advancing) begin
      lookup_kind <= chosen_kind;
      lookup_first_run <= chosen_first_run;
      lookup_first_used <= chosen_first_used;
      lookup_first_label <= run_j_label;
      lookup_first_valid <= run_j_valid;
      lookup_second_label <= chosen_first_run ? run_j_label : run_k_label;
      lookup_second_valid <= chosen_first_run ? run_j_valid : run_k_valid;
      lookup_item_index <= chosen_index;
      lookup_start <= chosen_start;
      lookup_last <= chosen_last;
      lookup_area <= chosen_area;
      lookup_sum <= chosen_sum;
      lookup_peak <= chosen_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Second lookup stage
  // --------------------------------------------------------------------------

  // The labels were read a cycle ago, so the relabel of the last cycle is
  // applied first and the relabel of this cycle after it.
  wire [7:0]  winner;
  wire [7:0]  loser;
  reg         relabel_before;
  reg  [7:0]  winner_before;
  reg  [7:0]  loser_before;

  wire [7:0]  first_aged   = (relabel_before & (lookup_first_label == loser_before)) ? winner_before : lookup_first_label;
  wire [7:0]  second_aged  = (relabel_before & (lookup_second_label == loser_before)) ? winner_before : lookup_second_label;
  wire [7:0]  first_looked  = (relabel & (first_aged == loser)) ? winner : first_aged;
  wire [7:0]  second_looked = (relabel & (second_aged == loser)) ? winner : second_aged;

  // ==========================================================================
  // Merge stage
  // ==========================================================================

  reg  [7:0]  run_label;
  reg         run_label_valid;
  reg  [255:0] free_map;
  reg  [7:0]  candidate;
  reg         candidate_valid;

  wire        is_pass  = merge_valid & (merge_kind == ITEM_PASS);
  wire        is_merge = merge_valid & (merge_kind == ITEM_MERGE);
  wire        is_end   = merge_valid & (merge_kind == ITEM_END);
  assign      is_row   = merge_valid & (merge_kind == ITEM_ROW);
  wire        is_sheet = merge_valid & (merge_kind == ITEM_SHEET);

  // The first label arrives resolved, the run's own label included.
  wire        first_valid  = merge_first_valid;
  wire [7:0]  first_label  = merge_first_label;

  // Winner and loser come compared from the lookup stage, so the merge
  // cycle holds only the broadcast, the equality tests and the writes.
  reg         merge_relabel;
  reg  [7:0]  merge_winner;
  reg  [7:0]  merge_loser;
  reg  [7:0]  merge_compare;

  assign relabel = merge_relabel;
  assign winner  = merge_winner;
  assign loser   = merge_loser;

  // The compare operand is a register of its own: the loser of a merge, the
  // label of a pass, and during a flush the label being checked.
  assign compare_label = merge_compare;

  // Run end. The candidate is one cycle old, so an end that needs a new
  // label right after another allocation waits one cycle.
  reg         allocated_before;
  wire        alloc_stall = is_end & ~first_valid & allocated_before;
  wire        allocating  = is_end & ~first_valid & candidate_valid & ~allocated_before;
  wire [7:0]  end_label   = first_valid ? first_label : candidate;
  assign map_write        = is_end & (first_valid | (candidate_valid & ~allocated_before));
  assign index_select    = {255'd0, 1'b1} << merge_index;
  assign map_data        = relabel ? winner : end_label;
  wire        no_label    = is_end & ~first_valid & ~candidate_valid & ~allocated_before;

  // Pass of a previous-row run
  // The 256-input match trees end in sixteen group results here, and the
  // request stage finishes them.
  wire [255:0] others_bits    = valid_previous & equal_previous & ~index_select;
  wire [255:0] current_bits   = valid_current & equal_current;
  wire [255:0] previous_bits  = valid_previous & equal_previous;
  wire [15:0]  others_groups;
  wire [15:0]  current_groups;
  wire [15:0]  previous_groups;

  genvar tree;
  generate
    for (tree = 0; tree < 16; tree = tree + 1) begin : match_tree
      assign others_groups[tree]   = |others_bits[16*tree +: 16];
      assign current_groups[tree]  = |current_bits[16*tree +: 16];
      assign previous_groups[tree] = |previous_bits[16*tree +: 16];
    end
  endgenerate

  wire        pass_check  = is_pass & merge_first_valid;
  assign pass_clear      = is_pass;

  // End-of-sheet flush: the first cycle takes the labels in use, then
  // each cycle checks one of them in label order. The label found is
  // cleared from the scan before flush_pending takes it, which keeps a
  // decode of the registered flush_label out of the search loop. Both
  // sets are searched side by side and flush_setup selects the results,
  // which keeps its 256 loads off the head of the search.
  wire        flush_step    = is_sheet & ~flush_setup;
  wire [255:0] used_labels  = ~free_map;
  wire [8:0]  used_next     = lowest_set(used_labels);
  wire [255:0] used_rest    = without_lowest(used_labels);
  wire        used_more     = more_than_one(used_labels);
  wire [8:0]  pending_next  = lowest_set(flush_pending);
  wire [255:0] pending_rest = without_lowest(flush_pending);
  wire        pending_more  = more_than_one(flush_pending);
  wire [8:0]  flush_next    = flush_setup ? used_next : pending_next;
  wire [255:0] flush_rest   = flush_setup ? used_rest : pending_rest;
  wire        flush_several = flush_setup ? used_more : pending_more;
  wire        flush_check   = flush_step & flush_any;
  wire        flush_last    = flush_step & (~flush_any | ~flush_more);
  assign flush_finishing  = flush_last;
  assign flush_clear      = flush_last;
  assign row_copy         = is_row;

  // The cycle after a row end carries no lookup, because the previous-row
  // map is copied at that edge.
  wire        merge_done  = (~is_sheet | flush_last) & ~alloc_stall;
  assign merge_free_next = ~merge_valid | merge_done;

  // Next run label, which the lookup stage hands to an item of the same run
  reg  [7:0]  run_label_next;
  reg         run_label_valid_next;

  always @(*) begin
    run_label_next = run_label;
    run_label_valid_next = run_label_valid;
    if (relabel) begin
      run_label_next = winner;
      run_label_valid_next = 1'b1;
    end else if (is_merge & first_valid) begin
      run_label_next = first_label;
      run_label_valid_next = 1'b1;
    end else if (is_merge & merge_second_valid) begin
      run_label_next = merge_second_label;
      run_label_valid_next = 1'b1;
    end else if (is_merge | (is_end & ~alloc_stall) | flush_last) begin
      run_label_valid_next = 1'b0;
    end
  end

  // Labels of the item entering the merge stage
  wire        pair_first_valid   = lookup_first_run ? run_label_valid_next : (lookup_first_used & lookup_first_valid);
  wire [7:0]  pair_first_label   = lookup_first_run ? run_label_next : first_looked;
  wire        pair_first_smaller = pair_first_label < second_looked;
  wire [7:0]  pair_loser         = pair_first_smaller ? second_looked : pair_first_label;
  wire        pair_relabel       = (lookup_kind == ITEM_MERGE) & pair_first_valid & lookup_second_valid
                                 & (pair_first_label != second_looked);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_relabel <= 1'b0;
      merge_kind <= ITEM_PASS;
      flush_setup <= 1'b0;
      row <= 12'd0;
      run_label_valid <= 1'b0;
      run_label <= 8'd0;
    end else begin
      merge_relabel <= pulling & pair_relabel;
      if (pulling) begin
        merge_valid <= 1'b1;
        merge_kind <= lookup_kind;
      end else if (merge_done) begin
        merge_valid <= 1'b0;
      end

      flush_setup <= pulling & (lookup_kind == ITEM_SHEET);

      if (is_row) begin
        row <= row + 12'd1;
      end else if (flush_last) begin
        row <= 12'd0;
      end

      run_label <= run_label_next;
      run_label_valid <= run_label_valid_next;
    end
  end

  always @(posedge clk) begin
    if (pulling) begin
      merge_compare <= (lookup_kind == ITEM_MERGE) ? pair_loser : pair_first_label;
    end else if (is_sheet) begin
      merge_compare <= flush_next[7:0];
    end
    if (is_sheet) begin
      flush_pending <= flush_rest;
      flush_label <= flush_next[7:0];
      flush_any <= flush_next[8];
      flush_more <= flush_several;
    end
    relabel_before <= relabel;
    winner_before <= winner;
    loser_before <= loser;
    if (pulling) begin
      merge_first_valid <= pair_first_valid;
      merge_first_label <= pair_first_label;
      merge_winner <= pair_first_smaller ? pair_first_label : second_looked;
      merge_loser <= pair_loser;
      merge_second_valid <= lookup_second_valid;
      merge_second_label <= second_looked;
      merge_index <= lookup_item_index;
      merge_start <= lookup_start;
      merge_last <= lookup_last;
      merge_area <= lookup_area;
      merge_sum <= lookup_sum;
      merge_peak <= lookup_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------

  // A retirement is decided here from the registered results of the
  // 256-input match trees, which keeps those trees off the request path.
  reg         operation_fixed;
  reg         operation_pass;
  reg         operation_flush;
  reg  [15:0] operation_others;
  reg  [15:0] operation_in_current;
  reg  [15:0] operation_in_previous;
  reg  [1:0]  operation_kind;
  reg  [7:0]  operation_label;
  reg         operation_new;
  reg  [11:0] operation_row;
  reg  [11:0] operation_row_now;
  reg  [11:0] operation_start;
  reg  [11:0] operation_last;
  reg  [12:0] operation_area;
  reg  [19:0] operation_sum;
  reg  [7:0]  operation_peak;

  wire [11:0] row_before = row - 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_fixed <= 1'b0;
      operation_pass <= 1'b0;
      operation_flush <= 1'b0;
    end else begin
      operation_fixed <= relabel | map_write;
      operation_pass <= pass_check;
      operation_flush <= flush_check;
    end
  end

  always @(posedge clk) begin
    operation_others <= others_groups;
    operation_in_current <= current_groups;
    operation_in_previous <= previous_groups;
    operation_new <= allocating;
    operation_row_now <= row;
    operation_start <= merge_start;
    operation_last <= merge_last;
    operation_area <= merge_area;
    operation_sum <= merge_sum;
    operation_peak <= merge_peak;
    if (relabel) begin
      operation_kind <= KIND_FOLD;
      operation_label <= loser;
    end else if (map_write) begin
      operation_kind <= KIND_COMMIT;
      operation_label <= end_label;
      operation_row <= row;
    end else if (pass_check) begin
      operation_kind <= KIND_RETIRE;
      operation_label <= merge_first_label;
      operation_row <= row_before;
    end else begin
      operation_kind <= KIND_RETIRE;
      operation_label <= flush_label;
      operation_row <= row_before;
    end
  end

  wire        operation_current = |operation_in_current;
  wire        operation_valid   = operation_fixed
                                | (operation_pass & ~(|operation_others))
                                | (operation_flush & (operation_current | (|operation_in_previous)));
  wire [11:0] operation_y       = (operation_flush & operation_current) ? operation_row_now : operation_row;

  // ==========================================================================
  // Free map and next label
  // ==========================================================================

  reg  [7:0]   send_label;
  reg          send_busy;
  reg          send_summary;

  wire         blob_accepted = record_accepted & ~send_summary;
  assign summary_accepted  = record_accepted & send_summary;

  // Each decode is gated by its valid before the shift, so an unknown
  // label with its valid low leaves the free map known in simulation.
  wire [255:0] allocate_one = allocating ? ({255'd0, 1'b1} << candidate) : 256'd0;
  wire [255:0] merge_one    = relabel ? ({255'd0, 1'b1} << loser) : 256'd0;
  wire [255:0] suppress_one = store_suppress_valid ? ({255'd0, 1'b1} << store_suppress_label) : 256'd0;
  wire [255:0] accept_one   = blob_accepted ? ({255'd0, 1'b1} << send_label) : 256'd0;
  wire [8:0]   lowest = lowest_set(free_map);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
      candidate <= 8'd0;
      candidate_valid <= 1'b1;
      allocated_before <= 1'b0;
    end else begin
      free_map <= (free_map & ~allocate_one) | merge_one | suppress_one | accept_one;
      candidate <= lowest[7:0];
      candidate_valid <= lowest[8];
      allocated_before <= allocating;
    end
  end

  // ==========================================================================
  // Waiting records
  // ==========================================================================

  reg  [7:0]  waiting_entry [0:255];
  reg  [7:0]  waiting_read;
  reg  [7:0]  waiting_write;
  reg  [8:0]  waiting_count;
  reg         waiting_head_valid;
  reg  [7:0]  waiting_head;

  wire        send_issue   = ~operation_valid & ~send_busy & waiting_head_valid;
  wire        summary_go   = ~operation_valid & ~send_busy & ~waiting_head_valid & summary_pending
                           & flush_done & ~store_busy;
  wire        array_empty  = waiting_count == 9'd0;
  wire [7:0]  waiting_next = waiting_entry[waiting_read];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_read <= 8'd0;
      waiting_write <= 8'd0;
      waiting_count <= 9'd0;
      waiting_head_valid <= 1'b0;
    end else begin
      if (store_push_valid & (~waiting_head_valid | (send_issue & array_empty))) begin
        waiting_head_valid <= 1'b1;
      end else if (send_issue) begin
        waiting_head_valid <= ~array_empty;
        if (!array_empty) begin
          waiting_read <= waiting_read + 8'd1;
        end
        if (!array_empty & ~store_push_valid) begin
          waiting_count <= waiting_count - 9'd1;
        end
        if (store_push_valid & ~array_empty) begin
          waiting_write <= waiting_write + 8'd1;
        end
      end else if (store_push_valid) begin
        waiting_write <= waiting_write + 8'd1;
        waiting_count <= waiting_count + 9'd1;
      end
    end
  end

  wire        push_to_head  = store_push_valid & (~waiting_head_valid | (send_issue & array_empty));
  wire        push_to_array = store_push_valid & ~push_to_head;

  always @(posedge clk) begin
    if (push_to_head) begin
      waiting_head <= store_push_label;
    end else if (send_issue & ~array_empty) begin
      waiting_head <= waiting_next;
    end
    if (push_to_array) begin
      waiting_entry[waiting_write] <= store_push_label;
    end
  end

  // --------------------------------------------------------------------------
  // Record output control
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_summary <= 1'b0;
      send_label <= 8'd0;
    end else begin
      if (send_issue) begin
        send_busy <= 1'b1;
        send_summary <= 1'b0;
        send_label <= waiting_head;
      end else if (summary_go) begin
        send_busy <= 1'b1;
        send_summary <= 1'b1;
      end else if (record_accepted) begin
        send_busy <= 1'b0;
      end
    end
  end

  assign request_valid = operation_valid | send_issue;
  assign request_kind  = operation_valid ? operation_kind : KIND_SEND;
  assign request_label = operation_valid ? operation_label : waiting_head;
  assign request_new   = operation_new;
  assign request_row   = operation_y;
  assign request_start = operation_start;
  assign request_last  = operation_last;
  assign request_area  = operation_area;
  assign request_sum   = operation_sum;
  assign request_peak  = operation_peak;

  // ==========================================================================
  // Blob counters and summary record
  // ==========================================================================

  reg  [15:0] count_sent;
  reg  [15:0] count_suppressed;
  reg  [15:0] count_no_label;
  reg  [7:0]  count_lost;

  wire [8:0]  lost_sum = {1'b0, count_lost} + {5'd0, records_lost_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_sent <= 16'd0;
      count_suppressed <= 16'd0;
      count_no_label <= 16'd0;
      count_lost <= 8'd0;
    end else if (summary_go) begin
      count_sent <= 16'd0;
      count_suppressed <= 16'd0;
      count_no_label <= 16'd0;
      count_lost <= records_lost_valid ? {4'd0, records_lost_count} : 8'd0;
    end else begin
      if (store_push_valid & (count_sent != 16'hFFFF)) begin
        count_sent <= count_sent + 16'd1;
      end
      if (store_suppress_valid & (count_suppressed != 16'hFFFF)) begin
        count_suppressed <= count_suppressed + 16'd1;
      end
      if (no_label & (count_no_label != 16'hFFFF)) begin
        count_no_label <= count_no_label + 16'd1;
      end
      if (records_lost_valid) begin
        count_lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
      end
    end
  end

  assign summary_load = summary_go;
  assign summary_data = {summary_unlabeled, count_lost, summary_words,
                         summary_over, count_no_label,
                         count_suppressed, count_sent};

endmodule
