// ============================================================================
// dsu_tb.sv
// Self-checking top-level testbench of the DSU
// ============================================================================

module dsu_tb;

  // --------------------------------------------------------------------------
  // Sizes and case file codes
  // --------------------------------------------------------------------------

  localparam int  STIMULUS_DEPTH = 65536;
  localparam int  SCORE_DEPTH    = 262144;
  localparam int  RECORD_DEPTH   = 8192;
  localparam int  QUEUE_DEPTH    = 64;
  localparam int  LATENCY        = 38;
  localparam int  ERROR_LIMIT    = 12;
  localparam int  QUIET_CYCLES   = 2000;
  localparam int  DRAIN_LIMIT    = 60000;
  localparam int  WAIT_LIMIT     = 100000;
  localparam int  LOST_LIMIT     = 10;
  localparam int  KEPT_LIMIT     = 3;
  localparam int  OFFER_EDGE     = 5;
  localparam int  LEAVE_EDGE     = 8;
  localparam real REC_PERIOD_NS  = 20.0;
  localparam real REC_PHASE_NS   = 7.3;

  // stimulus operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WORDS       = 8'h01;
  localparam logic [7:0] OP_IDLE        = 8'h02;
  localparam logic [7:0] OP_NOISE       = 8'h03;
  localparam logic [7:0] OP_NOISE_PAIR  = 8'h04;
  localparam logic [7:0] OP_PX_RESET    = 8'h10;
  localparam logic [7:0] OP_REC_RESET   = 8'h11;
  localparam logic [7:0] OP_READY       = 8'h12;
  localparam logic [7:0] OP_WAIT_SHEET  = 8'h13;
  localparam logic [7:0] OP_WAIT_RECORD = 8'h14;
  localparam logic [7:0] OP_TEST_MODE   = 8'h15;
  localparam logic [7:0] OP_LIMIT       = 8'h20;

  // score entries
  localparam logic [3:0] SCORE_END  = 4'h0;
  localparam logic [3:0] SCORE_WORD = 4'h1;
  localparam logic [3:0] SCORE_SKIP = 4'h2;

  // record entries
  localparam logic [7:0] RECORD_END       = 8'h00;
  localparam logic [7:0] RECORD_EXACT     = 8'h01;
  localparam logic [7:0] RECORD_PREFIX    = 8'h03;
  localparam logic [7:0] RECORD_SUMMARY   = 8'h04;

  // summary flags
  localparam int FLAG_LOST_FROM_BENCH     = 0;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk_px     = 1'b0;
  logic        clk_rec    = 1'b0;
  logic        rst_px_n   = 1'b1;
  logic        rst_rec_n  = 1'b1;
  logic        px_in_valid = 1'b0;
  logic [55:0] px_in_data  = '0;
  logic        score_out_valid;
  logic [15:0] score_out_data;
  logic        rec_tvalid;
  logic        rec_tready = 1'b0;
  logic [31:0] rec_tdata;
  logic        rec_tlast;
  logic        rec_tuser;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [159:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [47:0]  scores   [0:SCORE_DEPTH-1];
  logic [255:0] records  [0:RECORD_DEPTH-1];

  string test_name;
  real   period_px_ns;
  bit    started;

  function automatic bit file_exists(string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  initial begin
    started = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_px_ns))
      period_px_ns = 12.5;

    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < SCORE_DEPTH; i++)
      scores[i] = '0;
    for (int i = 0; i < RECORD_DEPTH; i++)
      records[i] = '0;

    if (!file_exists({"tests/cases/", test_name, ".stim"}) ||
        !file_exists({"tests/cases/", test_name, ".score"}) ||
        !file_exists({"tests/cases/", test_name, ".rec"})) begin
      $display("ERROR case files of test %s are missing under tests/cases", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".score"}, scores);
    $readmemh({"tests/cases/", test_name, ".rec"}, records);

    $display("test %s, clk_px %0.3f ns, clk_rec %0.3f ns", test_name, period_px_ns, REC_PERIOD_NS);
    started = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    wait (started);
    forever begin
      #(period_px_ns / 2.0) clk_px = 1'b1;
      #(period_px_ns / 2.0) clk_px = 1'b0;
    end
  end

  // Both resets fall just after time zero, so that an edge reaches every
  // asynchronously reset register whatever its starting value.
  initial begin
    wait (started);
    #(0.5);
    rst_px_n  = 1'b0;
    rst_rec_n = 1'b0;
  end

  // The record clock starts at an odd offset so that its edges drift against
  // the pixel clock instead of lining up with it.
  initial begin
    wait (started);
    #(REC_PHASE_NS);
    forever begin
      #(REC_PERIOD_NS / 2.0) clk_rec = 1'b1;
      #(REC_PERIOD_NS / 2.0) clk_rec = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int  error_count;
  bit  finished;

  task automatic report_error(string message);
    error_count++;
    $display("ERROR %s", message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Random sources
  // --------------------------------------------------------------------------

  // Noise pixels use the same xorshift32 sequence as the case generator.
  logic [31:0] noise_state   = 32'h2545_f491;
  logic [31:0] garbage_state = 32'h9e37_79b9;
  logic [31:0] ready_state   = 32'h6d2b_79f5;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Score expectations
  // --------------------------------------------------------------------------

  int unsigned score_index;
  logic [3:0]  score_kind;
  int unsigned score_left;
  logic [15:0] score_value;

  longint      queue_due   [0:QUEUE_DEPTH-1];
  logic [15:0] queue_score [0:QUEUE_DEPTH-1];
  longint      queue_word  [0:QUEUE_DEPTH-1];
  int          queue_head;
  int          queue_tail;
  int          queue_count;

  longint      cycle;
  longint      word_index;
  longint      scores_seen;
  longint      first_score_cycle;
  longint      last_score_cycle;
  longint      first_scored_word_cycle;
  bit          score_list_done;

  task automatic expect_score(logic [55:0] word);
    while (score_left == 0 && !score_list_done) begin
      score_kind  = scores[score_index][47:44];
      score_left  = scores[score_index][43:16];
      score_value = scores[score_index][15:0];
      score_index++;
      if (score_kind == SCORE_END)
        score_list_done = 1'b1;
    end
    if (score_list_done) begin
      report_error($sformatf("word %0d (%014h) has no entry in the score list", word_index, word));
      return;
    end
    score_left--;
    if (score_kind != SCORE_WORD)
      return;
    if (queue_count == QUEUE_DEPTH) begin
      report_error("score queue overflow");
      return;
    end
    if (first_scored_word_cycle < 0)
      first_scored_word_cycle = cycle;
    queue_due[queue_tail]   = cycle + LATENCY;
    queue_score[queue_tail] = score_value;
    queue_word[queue_tail]  = word_index;
    queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    queue_count++;
  endtask

  // Outputs sampled at an edge belong to the cycle that the edge ends.
  task automatic check_scores();
    bit due;
    due = queue_count > 0 && queue_due[queue_head] == cycle;
    if (score_out_valid) begin
      scores_seen++;
      if (first_score_cycle < 0)
        first_score_cycle = cycle;
      last_score_cycle = cycle;
    end
    if (due) begin
      if (!score_out_valid)
        report_error($sformatf("word %0d: score %04h missing in cycle %0d", queue_word[queue_head],
                               queue_score[queue_head], cycle));
      else if (score_out_data !== queue_score[queue_head])
        report_error($sformatf("word %0d: score expected %04h got %04h (delta_e %0d, defect %0d)",
                               queue_word[queue_head], queue_score[queue_head], score_out_data,
                               score_out_data[14:0], score_out_data[15]));
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
    end else if (score_out_valid) begin
      report_error($sformatf("unexpected score %04h in cycle %0d", score_out_data, cycle));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus sequencer
  // --------------------------------------------------------------------------

  int unsigned stimulus_index;
  logic [7:0]  op_code;
  int unsigned op_left;
  logic [63:0] op_arg;
  logic [55:0] op_data;
  bit          stimulus_done;
  longint      watchdog_limit = 4000000;
  longint      wait_cycles;
  longint      wait_target;
  longint      drain_cycles;
  longint      quiet_cycles;

  // requests to the reset and ready processes
  event        px_reset_event;
  real         px_reset_delay_ns;
  logic        px_reset_level;
  event        rec_reset_event;
  real         rec_reset_delay_ns;
  logic [7:0]  rec_reset_mode;
  int unsigned rec_reset_length;
  logic [7:0]  ready_mode     = 8'd0;
  logic [7:0]  ready_fraction = 8'd128;

  longint      summaries_received;
  longint      records_received;

  task automatic fetch_operation();
    logic [159:0] entry;
    entry   = stimulus[stimulus_index];
    stimulus_index++;
    op_code = entry[159:152];
    op_left = entry[151:128];
    op_arg  = entry[127:64];
    op_data = entry[55:0];
    wait_cycles = 0;

    case (op_code)
      OP_END: begin
        stimulus_done = 1'b1;
        op_left = 0;
      end
      OP_WORDS, OP_IDLE, OP_NOISE, OP_NOISE_PAIR: begin
      end
      OP_WAIT_SHEET: begin
        wait_target = op_arg;
        if (op_left == 0)
          op_left = 1;
      end
      OP_WAIT_RECORD: begin
        wait_target = records_received + 1;
        if (op_left == 0)
          op_left = 1;
      end
      OP_PX_RESET: begin
        px_reset_level    = op_arg[32];
        px_reset_delay_ns = period_px_ns * real'(op_arg[31:0]) / 1000.0;
        -> px_reset_event;
        op_left = 0;
      end
      OP_REC_RESET: begin
        rec_reset_mode     = op_arg[63:56];
        rec_reset_delay_ns = REC_PERIOD_NS * real'(op_arg[31:0]) / 1000.0;
        rec_reset_length   = op_left;
        -> rec_reset_event;
        op_left = 0;
      end
      OP_READY: begin
        ready_mode     = op_arg[7:0];
        ready_fraction = op_arg[15:8];
        op_left = 0;
      end
      OP_LIMIT: begin
        watchdog_limit = op_left;
        op_left = 0;
      end
      OP_TEST_MODE: begin
        test_mode <= op_arg[0];
        op_left = 0;
      end
      default: begin
        report_error($sformatf("stimulus entry %0d has unknown operation %02h", stimulus_index - 1, op_code));
        stimulus_done = 1'b1;
        op_left = 0;
      end
    endcase
  endtask

  task automatic drive_idle();
    garbage_state = xorshift(garbage_state);
    px_in_valid <= 1'b0;
    px_in_data  <= {garbage_state[23:0], garbage_state};
  endtask

  task automatic drive_word(logic [55:0] word);
    px_in_valid <= 1'b1;
    px_in_data  <= word;
    expect_score(word);
    word_index++;
  endtask

  task automatic step_stimulus();
    logic [63:0] random_bits;
    bit          waiting_done;

    while (op_left == 0 && !stimulus_done)
      fetch_operation();

    if (stimulus_done) begin
      drive_idle();
      return;
    end

    case (op_code)
      OP_WORDS: begin
        drive_word(op_data);
        op_left--;
      end
      OP_NOISE: begin
        noise_state = xorshift(noise_state);
        random_bits[63:32] = noise_state;
        noise_state = xorshift(noise_state);
        random_bits[31:0] = noise_state;
        drive_word(op_data ^ (random_bits[55:0] & op_arg[55:0]));
        op_left--;
      end
      // One random colour on both sides, with its own offset on the scan side
      OP_NOISE_PAIR: begin
        noise_state = xorshift(noise_state);
        random_bits[63:32] = noise_state;
        noise_state = xorshift(noise_state);
        random_bits[31:0] = noise_state;
        drive_word(op_data ^ {8'd0, random_bits[55:32] & op_arg[23:0], random_bits[55:32] & op_arg[23:0]}
                           ^ {8'd0, random_bits[23:0] & op_arg[47:24], 24'd0});
        op_left--;
      end
      OP_IDLE: begin
        drive_idle();
        op_left--;
      end
      OP_WAIT_SHEET, OP_WAIT_RECORD: begin
        drive_idle();
        wait_cycles++;
        if (op_code == OP_WAIT_SHEET)
          waiting_done = summaries_received >= wait_target;
        else
          waiting_done = records_received >= wait_target;
        if (op_left > 1)
          op_left--;
        else if (waiting_done)
          op_left = 0;
        else if (wait_cycles > WAIT_LIMIT) begin
          report_error($sformatf("stimulus entry %0d waited %0d cycles for %0s %0d", stimulus_index - 1, wait_cycles,
                                 op_code == OP_WAIT_SHEET ? "summary" : "record", wait_target));
          finish_run();
        end
      end
      default: begin
        drive_idle();
        op_left = 0;
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Pixel clock process
  // --------------------------------------------------------------------------

  initial begin
    error_count             = 0;
    finished                = 1'b0;
    cycle                   = 0;
    word_index              = 0;
    scores_seen             = 0;
    first_score_cycle       = -1;
    last_score_cycle        = -1;
    first_scored_word_cycle = -1;
    score_index             = 0;
    score_left              = 0;
    score_list_done         = 1'b0;
    queue_head              = 0;
    queue_tail              = 0;
    queue_count             = 0;
    stimulus_index          = 0;
    op_left                 = 0;
    stimulus_done           = 1'b0;
    drain_cycles            = 0;
    quiet_cycles            = 0;
  end

  always @(posedge clk_px) begin
    if (started && !finished) begin
      if (cycle >= 2)
        check_scores();
      cycle++;
      step_stimulus();

      if (cycle > watchdog_limit) begin
        report_error($sformatf("watchdog: run passed %0d clk_px cycles", watchdog_limit));
        finish_run();
      end

      if (stimulus_done) begin
        drain_cycles++;
        if (scores_pending() || records_pending())
          quiet_cycles = 0;
        else
          quiet_cycles++;
        if (quiet_cycles >= QUIET_CYCLES)
          finish_run();
        else if (drain_cycles > DRAIN_LIMIT) begin
          report_pending();
          finish_run();
        end
      end
    end
  end

  function automatic bit scores_pending();
    return queue_count > 0;
  endfunction

  // --------------------------------------------------------------------------
  // Reset processes
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      @(px_reset_event);
      #(px_reset_delay_ns);
      rst_px_n = px_reset_level;
      if (!px_reset_level) begin
        open_reset_window();
        #(0.2);
        if (score_out_valid)
          report_error("score_out_valid high while rst_px_n is low");
      end
    end
  end

  bit          lost_window;
  int          rec_release_guard;

  initial begin
    lost_window       = 1'b0;
    rec_release_guard = 0;
    forever begin
      @(rec_reset_event);
      case (rec_reset_mode)
        8'd0: begin
          @(posedge clk_rec);
          #(rec_reset_delay_ns);
          assert_rec_reset();
        end
        8'd1: begin
          @(posedge clk_rec);
          #(rec_reset_delay_ns);
          release_rec_reset();
        end
        default: begin
          // Assert in the middle of a blob record, one or two beats sent.
          do begin
            @(posedge clk_rec);
            #(rec_reset_delay_ns);
          end while (!(beat_count > 0 && !record_user));
          lost_window = 1'b1;
          assert_rec_reset();
          repeat (rec_reset_length) @(posedge clk_rec);
          #(rec_reset_delay_ns);
          ready_mode = 8'd1;
          rec_tready = 1'b1;
          release_rec_reset();
        end
      endcase
    end
  end

  task automatic assert_rec_reset();
    rst_rec_n = 1'b0;
    #(0.2);
    if (rec_tvalid)
      report_error("rec_tvalid high while rst_rec_n is low");
  endtask

  // The two samples after the release (edges R1 and R2) must show no beat.
  task automatic release_rec_reset();
    rst_rec_n = 1'b1;
    rec_release_guard = 2;
  endtask

  // --------------------------------------------------------------------------
  // Record monitor
  // --------------------------------------------------------------------------

  int          beat_count;
  logic [31:0] record_beat [0:2];
  logic        record_user;
  bit          hold_pending;
  logic [31:0] hold_data;
  logic        hold_last;
  logic        hold_user;

  int unsigned record_index;
  longint      lost_since_summary;
  longint      lost_in_window;
  longint      prefix_missing;

  initial begin
    rec_edges           = 0;
    beat_count          = 0;
    record_user         = 1'b0;
    hold_pending        = 1'b0;
    record_index        = 0;
    lost_since_summary  = 0;
    lost_in_window      = 0;
    prefix_missing      = 0;
    summaries_received  = 0;
    records_received    = 0;
  end

  int rec_edges;

  always @(posedge clk_rec) begin
    if (started && !finished) begin
      rec_edges++;
      count_reset_edge();
      if (rec_edges > 2)
        monitor_record_port();
      drive_ready();
    end
  end

  task automatic drive_ready();
    case (ready_mode)
      8'd0: rec_tready <= 1'b0;
      8'd1: rec_tready <= 1'b1;
      default: begin
        ready_state = xorshift(ready_state);
        rec_tready <= ready_state[7:0] < ready_fraction;
      end
    endcase
  endtask

  task automatic monitor_record_port();
    if (!rst_rec_n || rec_release_guard > 0) begin
      if (rec_tvalid)
        report_error(rst_rec_n ? "rec_tvalid high in the first cycles after the record reset ends"
                               : "rec_tvalid high while rst_rec_n is low");
      if (rst_rec_n)
        rec_release_guard--;
      beat_count   = 0;
      hold_pending = 1'b0;
      offer_seen   = 1'b0;
      return;
    end

    if (rec_tvalid && beat_count == 0 && !offer_seen) begin
      offer_seen  = 1'b1;
      offer_epoch = px_resets;
      offer_edge  = fall_edges - 1;
    end

    if (hold_pending) begin
      if (!rec_tvalid)
        report_error("rec_tvalid fell before its beat was transferred");
      else if (rec_tdata !== hold_data || rec_tlast !== hold_last || rec_tuser !== hold_user)
        report_error($sformatf("beat changed while rec_tready was low: %08h last %0d user %0d became %08h last %0d user %0d",
                               hold_data, hold_last, hold_user, rec_tdata, rec_tlast, rec_tuser));
    end

    hold_pending = rec_tvalid && !rec_tready;
    hold_data    = rec_tdata;
    hold_last    = rec_tlast;
    hold_user    = rec_tuser;

    if (rec_tvalid && rec_tready)
      take_beat();
  endtask

  task automatic take_beat();
    if (beat_count == 0)
      record_user = rec_tuser;
    else if (rec_tuser !== record_user)
      report_error($sformatf("rec_tuser changed within a record at beat %0d", beat_count));
    if (rec_tlast !== (beat_count == 2))
      report_error($sformatf("rec_tlast is %0d on beat %0d of record %0d", rec_tlast, beat_count,
                             records_received));
    record_beat[beat_count] = rec_tdata;
    beat_count++;
    if (beat_count == 3 || rec_tlast) begin
      beat_count = 0;
      offer_seen = 1'b0;
      match_record();
    end
  endtask

  // --------------------------------------------------------------------------
  // Records kept by a pixel-domain reset
  // --------------------------------------------------------------------------

  // Edges count from the fall of rst_px_n, and a beat seen at edge n was
  // offered from edge n - 1. The epoch of an entry counts the resets before
  // its record was written.
  int  px_resets;
  int  fall_edges;
  int  kept_count;
  bit  later_seen;
  bit  ready_held;
  bit  offer_seen;
  int  offer_epoch;
  int  offer_edge;
  int  kept_worst;
  int  offer_worst;
  int  leave_worst;

  initial begin
    px_resets   = 0;
    fall_edges  = 0;
    kept_count  = 0;
    later_seen  = 1'b0;
    ready_held  = 1'b0;
    offer_seen  = 1'b0;
    offer_epoch = 0;
    offer_edge  = 0;
    kept_worst  = 0;
    offer_worst = -1;
    leave_worst = -1;
  end

  task automatic open_reset_window();
    px_resets++;
    fall_edges = 0;
    kept_count = 0;
    later_seen = 1'b0;
    ready_held = 1'b1;
  endtask

  task automatic count_reset_edge();
    fall_edges++;
    if (fall_edges <= LEAVE_EDGE && (!rec_tready || !rst_rec_n))
      ready_held = 1'b0;
  endtask

  function automatic int entry_epoch(int unsigned index);
    return records[index][207:192];
  endfunction

  task automatic check_reset_window(int unsigned index);
    if (px_resets == 0)
      return;
    if (entry_epoch(index) >= px_resets) begin
      later_seen = 1'b1;
      return;
    end

    kept_count++;
    if (kept_count > kept_worst)
      kept_worst = kept_count;
    if (later_seen)
      report_error($sformatf("record %0d, written before px reset %0d, left after a record written after it",
                             records_received, px_resets));
    if (kept_count > KEPT_LIMIT)
      report_error($sformatf("record %0d is record %0d written before px reset %0d to leave after it, at most %0d",
                             records_received, kept_count, px_resets, KEPT_LIMIT));
    if (offer_epoch == px_resets) begin
      if (offer_edge > offer_worst)
        offer_worst = offer_edge;
      if (offer_edge > OFFER_EDGE)
        report_error($sformatf("record %0d, written before px reset %0d, first offered from clk_rec edge %0d after the fall",
                               records_received, px_resets, offer_edge));
    end
    if (ready_held) begin
      if (fall_edges > leave_worst)
        leave_worst = fall_edges;
      if (fall_edges > LEAVE_EDGE)
        report_error($sformatf("record %0d, written before px reset %0d, left at clk_rec edge %0d with rec_tready high",
                               records_received, px_resets, fall_edges));
    end
  endtask

  // --------------------------------------------------------------------------
  // Record matching
  // --------------------------------------------------------------------------

  function automatic logic [7:0] entry_class(int unsigned index);
    return records[index][255:248];
  endfunction

  function automatic bit entry_equal(int unsigned index);
    return records[index][191:160] == record_beat[0] &&
           records[index][159:128] == record_beat[1] &&
           records[index][127:96]  == record_beat[2];
  endfunction

  function automatic string blob_text(logic [31:0] beat0, logic [31:0] beat1, logic [31:0] beat2);
    return $sformatf("x %0d..%0d y %0d..%0d peak %0d area %0d sum %0d<<%0d",
                     beat0[11:0], beat0[23:12], beat1[11:0], beat1[23:12], beat0[31:24],
                     {beat1[31:24], beat2[11:0]}, beat2[31:16], beat2[15:12]);
  endfunction

  function automatic string received_text();
    return $sformatf("%08h %08h %08h user %0d (%s)", record_beat[0], record_beat[1], record_beat[2],
                     record_user, blob_text(record_beat[0], record_beat[1], record_beat[2]));
  endfunction

  function automatic string expected_text(int unsigned index);
    return $sformatf("%08h %08h %08h class %0d (%s)", records[index][191:160], records[index][159:128],
                     records[index][127:96], entry_class(index),
                     blob_text(records[index][191:160], records[index][159:128], records[index][127:96]));
  endfunction

  task automatic match_record();
    logic [7:0] kind;
    bit         matched;
    records_received++;
    matched = 1'b0;

    while (!matched) begin
      kind = entry_class(record_index);

      if (kind == RECORD_END) begin
        report_error($sformatf("record %0d arrived after the last expected one: %s", records_received,
                               received_text()));
        return;
      end

      if (record_user) begin
        if (kind == RECORD_SUMMARY) begin
          close_lost_window();
          check_reset_window(record_index);
          check_summary(record_index);
          record_index++;
          matched = 1'b1;
        end else if (kind == RECORD_PREFIX) begin
          skip_prefix_group();
        end else if (lost_window && lost_in_window < LOST_LIMIT) begin
          lost_in_window++;
          lost_since_summary++;
          record_index++;
        end else begin
          report_error($sformatf("record %0d is a summary where entry %0d expects %s", records_received,
                                 record_index, expected_text(record_index)));
          skip_to_summary();
          return;
        end
      end else begin
        if ((kind == RECORD_EXACT || kind == RECORD_PREFIX) && entry_equal(record_index)) begin
          check_reset_window(record_index);
          record_index++;
          close_lost_window();
          matched = 1'b1;
        end else if (kind == RECORD_PREFIX) begin
          skip_prefix_group();
        end else if (kind == RECORD_EXACT && lost_window && lost_in_window < LOST_LIMIT) begin
          lost_in_window++;
          lost_since_summary++;
          record_index++;
        end else begin
          report_error($sformatf("record %0d mismatch at entry %0d: expected %s, got %s", records_received,
                                 record_index, expected_text(record_index), received_text()));
          if (kind != RECORD_SUMMARY)
            record_index++;
          return;
        end
      end
    end
  endtask

  // The record cut by a clk_rec reset is lost with the FIFO, never sent again.
  task automatic close_lost_window();
    if (lost_window && lost_in_window == 0)
      report_error($sformatf("record %0d: the record cut by the clk_rec reset arrived again", records_received));
    lost_window    = 1'b0;
    lost_in_window = 0;
  endtask

  // A reset of the pixel domain may cut a sheet's records short, never
  // reorder them. The flags field numbers the reset that cut the group.
  task automatic skip_prefix_group();
    logic [7:0] group;
    group = records[record_index][247:240];
    while (entry_class(record_index) == RECORD_PREFIX && records[record_index][247:240] == group) begin
      prefix_missing++;
      record_index++;
    end
  endtask

  task automatic skip_to_summary();
    while (entry_class(record_index) != RECORD_SUMMARY && entry_class(record_index) != RECORD_END)
      record_index++;
    if (entry_class(record_index) == RECORD_SUMMARY)
      record_index++;
  endtask

  task automatic check_field(string name, longint got, longint expected);
    if (got != expected)
      report_error($sformatf("summary %0d: %s expected %0d got %0d", summaries_received + 1, name, expected, got));
  endtask

  task automatic check_summary(int unsigned index);
    logic [31:0] expected [0:2];
    logic [7:0]  flags;
    longint      lost;

    expected[0] = records[index][191:160];
    expected[1] = records[index][159:128];
    expected[2] = records[index][127:96];
    flags       = records[index][247:240];

    lost = expected[2][23:16];
    if (flags[FLAG_LOST_FROM_BENCH])
      lost = lost_since_summary > 255 ? 255 : lost_since_summary;

    check_field("blobs_sent",       record_beat[0][15:0],  expected[0][15:0]);
    check_field("blobs_suppressed", record_beat[0][31:16], expected[0][31:16]);
    check_field("runs_no_label",    record_beat[1][15:0],  expected[1][15:0]);
    check_field("runs_over_limit",  record_beat[1][31:16], expected[1][31:16]);
    check_field("words_dropped",    record_beat[2][15:0],  expected[2][15:0]);
    check_field("records_lost",     record_beat[2][23:16], lost);
    check_field("sheets_unlabeled", record_beat[2][31:24], expected[2][31:24]);

    $display("summary %0d: sent %0d suppressed %0d no_label %0d over_limit %0d dropped %0d lost %0d unlabeled %0d",
             summaries_received + 1, record_beat[0][15:0], record_beat[0][31:16], record_beat[1][15:0],
             record_beat[1][31:16], record_beat[2][15:0], record_beat[2][23:16], record_beat[2][31:24]);
    summaries_received++;
    lost_since_summary = 0;
  endtask

  function automatic bit records_pending();
    int unsigned index;
    if (beat_count != 0)
      return 1'b1;
    index = record_index;
    while (entry_class(index) == RECORD_PREFIX)
      index++;
    return entry_class(index) != RECORD_END;
  endfunction

  task automatic report_pending();
    int unsigned index;
    if (queue_count > 0)
      report_error($sformatf("word %0d: score %04h never arrived", queue_word[queue_head], queue_score[queue_head]));
    index = record_index;
    while (entry_class(index) == RECORD_PREFIX)
      index++;
    if (entry_class(index) != RECORD_END)
      report_error($sformatf("record entry %0d never arrived: %s", index, expected_text(index)));
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    longint window;
    if (finished)
      return;
    finished = 1'b1;

    if (stimulus_done && !score_list_done && (score_left != 0 || scores[score_index][47:44] != SCORE_END))
      report_error($sformatf("score list holds entries beyond the last stimulus word %0d", word_index));

    $display("words %0d, scores %0d, records %0d, summaries %0d, cut by reset %0d",
             word_index, scores_seen, records_received, summaries_received, prefix_missing);
    if (px_resets > 0)
      $display("px resets %0d: at most %0d earlier records after one, first offered by edge %0d, left by edge %0d",
               px_resets, kept_worst, offer_worst, leave_worst);
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload" && first_score_cycle >= 0) begin
      window = last_score_cycle - first_score_cycle + 1;
      $display("FIGURE pixels_per_kcycle %0d", (scores_seen * 1000) / window);
      $display("FIGURE latency_cycles %0d", first_score_cycle - first_scored_word_cycle);
    end

    if (error_count == 0 && stimulus_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
