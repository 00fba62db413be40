// ----------------------------------------------------------------------------
// dsu_blob_store.v
// Blob record read-modify-write with forwarding
// ----------------------------------------------------------------------------

module dsu_blob_store (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        request_valid,
  input  wire [1:0]  request_kind,
  input  wire [7:0]  request_label,
  input  wire        request_new,
  input  wire [11:0] request_row,
  input  wire [11:0] request_start,
  input  wire [11:0] request_last,
  input  wire [12:0] request_area,
  input  wire [19:0] request_sum,
  input  wire [7:0]  request_peak,
  input  wire [19:0] active_min_area,
  input  wire [7:0]  active_min_peak,
  input  wire        summary_load,
  input  wire [95:0] summary_data,

  output wire        store_busy,
  output wire        store_push_valid,
  output wire [7:0]  store_push_label,
  output wire        store_suppress_valid,
  output wire [7:0]  store_suppress_label,
  output wire        record_accepted,

  output wire        blob_port0_enable,
  output wire        blob_port0_write,
  output wire [7:0]  blob_port0_address,
  output wire [95:0] blob_port0_write_data,
  output wire        blob_port1_enable,
  output wire [7:0]  blob_port1_address,
  input  wire [95:0] blob_port1_read_data,

  output reg         record_valid,
  input  wire        record_ready,
  output reg  [95:0] record_data,
  output reg         record_summary
);

  // --------------------------------------------------------------------------
  // Codes and neutral record
  // --------------------------------------------------------------------------

  localparam KIND_FOLD   = 2'd0;
  localparam KIND_COMMIT = 2'd1;
  localparam KIND_RETIRE = 2'd2;
  localparam KIND_SEND   = 2'd3;

  // Internal record words: {peak, x_max, x_min}, {area[19:0], y_min},
  // {sum, area[23:20]}. The neutral record leaves every field unchanged.
  localparam [95:0] NEUTRAL = {28'd0, 4'd0, 20'd0, 12'hFFF, 8'd0, 12'd0, 12'hFFF};

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  reg         write_valid;
  reg  [7:0]  write_label;
  reg  [95:0] write_data;

  wire        needs_read = (request_kind != KIND_COMMIT) | ~request_new;

  // A read never addresses the word that port 0 writes in the same cycle;
  // the forwarding path supplies that word instead.
  assign blob_port1_enable  = request_valid & needs_read & ~(write_valid & (write_label == request_label));
  assign blob_port1_address = request_label;

  reg         stage1_valid;
  reg  [1:0]  stage1_kind;
  reg  [7:0]  stage1_label;
  reg         stage1_new;
  reg  [11:0] stage1_row;
  reg  [95:0] stage1_run;

  reg         stage2_valid;
  reg  [1:0]  stage2_kind;
  reg  [7:0]  stage2_label;
  reg         stage2_new;
  reg  [11:0] stage2_row;
  reg  [95:0] stage2_run;

  wire [95:0] request_run = {8'd0, request_sum, 11'd0, request_area[12], request_area[11:0], request_row,
                             request_peak, request_last, request_start};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    stage1_kind <= request_kind;
    stage1_label <= request_label;
    stage1_new <= request_new;
    stage1_row <= request_row;
    stage1_run <= request_run;
    stage2_kind <= stage1_kind;
    stage2_label <= stage1_label;
    stage2_new <= stage1_new;
    stage2_row <= stage1_row;
    stage2_run <= stage1_run;
  end

  // Read data is captured with no logic in front of the register.
  reg  [95:0] read_data;

  always @(posedge clk) begin
    read_data <= blob_port1_read_data;
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // Writes presented in the last three cycles are not yet visible to the
  // read of the record in the compute stage, so the newest matching one is
  // taken instead. The three matches are formed a cycle ahead.
  reg         history1_valid;
  reg  [7:0]  history1_label;
  reg  [95:0] history1_data;
  reg  [95:0] history2_data;
  reg         hit_write;
  reg         hit_history1;
  reg         hit_history2;

  wire        stage2_writes = stage2_valid & ((stage2_kind == KIND_COMMIT) | (stage2_kind == KIND_RETIRE));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_write <= 1'b0;
      hit_history1 <= 1'b0;
      hit_history2 <= 1'b0;
    end else begin
      hit_write <= stage2_writes & (stage2_label == stage1_label);
      hit_history1 <= write_valid & (write_label == stage1_label);
      hit_history2 <= history1_valid & (history1_label == stage1_label);
    end
  end

  wire [95:0] record = hit_write ? write_data :
                       hit_history1 ? history1_data :
                       hit_history2 ? history2_data :
                       read_data;

  // --------------------------------------------------------------------------
  // Compute stage
  // --------------------------------------------------------------------------

  reg  [95:0] accumulator;

  wire        is_fold   = stage2_valid & (stage2_kind == KIND_FOLD);
  wire        is_commit = stage2_valid & (stage2_kind == KIND_COMMIT);
  wire        is_retire = stage2_valid & (stage2_kind == KIND_RETIRE);
  wire        is_send   = stage2_valid & (stage2_kind == KIND_SEND);

  wire [95:0] base  = (is_commit & stage2_new) ? NEUTRAL : record;
  wire [95:0] extra = is_commit ? stage2_run : NEUTRAL;

  // Fields of the three records
  wire [11:0] base_x_min  = base[11:0];
  wire [11:0] base_x_max  = base[23:12];
  wire [7:0]  base_peak   = base[31:24];
  wire [11:0] base_y_min  = base[43:32];
  wire [23:0] base_area   = {base[67:64], base[63:44]};
  wire [27:0] base_sum    = base[95:68];

  wire [11:0] acc_x_min   = accumulator[11:0];
  wire [11:0] acc_x_max   = accumulator[23:12];
  wire [7:0]  acc_peak    = accumulator[31:24];
  wire [11:0] acc_y_min   = accumulator[43:32];
  wire [23:0] acc_area    = {accumulator[67:64], accumulator[63:44]};
  wire [27:0] acc_sum     = accumulator[95:68];

  wire [11:0] extra_x_min = extra[11:0];
  wire [11:0] extra_x_max = extra[23:12];
  wire [7:0]  extra_peak  = extra[31:24];
  wire [11:0] extra_y_min = extra[43:32];
  wire [23:0] extra_area  = {extra[67:64], extra[63:44]};
  wire [27:0] extra_sum   = extra[95:68];

  // Three-way minimum and maximum, compares in parallel
  wire        x_min_ab = base_x_min <= acc_x_min;
  wire        x_min_ac = base_x_min <= extra_x_min;
  wire        x_min_bc = acc_x_min <= extra_x_min;
  wire [11:0] fold_x_min = (x_min_ab & x_min_ac) ? base_x_min : (x_min_bc ? acc_x_min : extra_x_min);

  wire        x_max_ab = base_x_max >= acc_x_max;
  wire        x_max_ac = base_x_max >= extra_x_max;
  wire        x_max_bc = acc_x_max >= extra_x_max;
  wire [11:0] fold_x_max = (x_max_ab & x_max_ac) ? base_x_max : (x_max_bc ? acc_x_max : extra_x_max);

  wire        y_min_ab = base_y_min <= acc_y_min;
  wire        y_min_ac = base_y_min <= extra_y_min;
  wire        y_min_bc = acc_y_min <= extra_y_min;
  wire [11:0] fold_y_min = (y_min_ab & y_min_ac) ? base_y_min : (y_min_bc ? acc_y_min : extra_y_min);

  wire        peak_ab = base_peak >= acc_peak;
  wire        peak_ac = base_peak >= extra_peak;
  wire        peak_bc = acc_peak >= extra_peak;
  wire [7:0]  fold_peak = (peak_ab & peak_ac) ? base_peak : (peak_bc ? acc_peak : extra_peak);

  // Three-operand sums through one carry-save level
  wire [25:0] area_a     = {2'd0, base_area};
  wire [25:0] area_b     = {2'd0, acc_area};
  wire [25:0] area_c     = {2'd0, extra_area};
  wire [25:0] area_save  = area_a ^ area_b ^ area_c;
  wire [25:0] area_carry = {(area_a[24:0] & area_b[24:0]) | (area_a[24:0] & area_c[24:0])
                            | (area_b[24:0] & area_c[24:0]), 1'b0};
  wire [25:0] area_total = area_save + area_carry;

  wire [29:0] sum_a      = {2'd0, base_sum};
  wire [29:0] sum_b      = {2'd0, acc_sum};
  wire [29:0] sum_c      = {2'd0, extra_sum};
  wire [29:0] sum_save   = sum_a ^ sum_b ^ sum_c;
  wire [29:0] sum_carry  = {(sum_a[28:0] & sum_b[28:0]) | (sum_a[28:0] & sum_c[28:0])
                            | (sum_b[28:0] & sum_c[28:0]), 1'b0};
  wire [29:0] sum_total  = sum_save + sum_carry;

  wire [23:0] fold_area  = (area_total[25:24] != 2'd0) ? 24'hFFFFFF : area_total[23:0];
  wire [27:0] fold_sum   = (sum_total[29:28] != 2'd0) ? 28'hFFFFFFF : sum_total[27:0];

  wire [95:0] folded = {fold_sum, fold_area[23:20], fold_area[19:0], fold_y_min,
                        fold_peak, fold_x_max, fold_x_min};

  // Output format of a retired blob
  wire [19:0] area_out = (base_area[23:20] != 4'd0) ? 20'hFFFFF : base_area[19:0];

  reg  [3:0]  sum_exponent;
  integer     bit_index;

  always @(*) begin
    sum_exponent = 4'd0;
    for (bit_index = 16; bit_index < 28; bit_index = bit_index + 1) begin
      if (base_sum[bit_index]) begin
        sum_exponent = bit_index[3:0] + 4'd1;
      end
    end
  end

  wire [27:0] sum_shifted = base_sum >> sum_exponent;
  wire [95:0] formatted   = {sum_shifted[15:0], sum_exponent, area_out[11:0],
                             area_out[19:12], stage2_row, base_y_min,
                             base_peak, base_x_max, base_x_min};

  wire        passes = (base_area >= {4'd0, active_min_area}) & (base_peak >= active_min_peak);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= NEUTRAL;
    end else if (is_commit) begin
      accumulator <= NEUTRAL;
    end else if (is_fold) begin
      accumulator <= folded;
    end
  end

  // Retirement outcome, one cycle later through its own register
  reg         push_valid;
  reg         suppress_valid;
  reg  [7:0]  outcome_label;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      suppress_valid <= 1'b0;
    end else begin
      push_valid <= is_retire & passes;
      suppress_valid <= is_retire & ~passes;
    end
  end

  always @(posedge clk) begin
    outcome_label <= stage2_label;
  end

  assign store_push_valid     = push_valid;
  assign store_push_label     = outcome_label;
  assign store_suppress_valid = suppress_valid;
  assign store_suppress_label = outcome_label;
  assign store_busy           = stage1_valid | stage2_valid | push_valid | suppress_valid;

  // --------------------------------------------------------------------------
  // Write stage and history
  // --------------------------------------------------------------------------

  // A suppressed blob is written too, which keeps the forwarding matches
  // free of the threshold test. Its label is free and is written again
  // before any read.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      write_valid <= is_commit | is_retire;
      history1_valid <= write_valid;
    end
  end

  always @(posedge clk) begin
    write_label <= stage2_label;
    write_data <= is_commit ? folded : formatted;
    history1_label <= write_label;
    history1_data <= write_data;
    history2_data <= history1_data;
  end

  assign blob_port0_enable     = write_valid;
  assign blob_port0_write      = write_valid;
  assign blob_port0_address    = write_label;
  assign blob_port0_write_data = write_data;

  // --------------------------------------------------------------------------
  // Record port register
  // --------------------------------------------------------------------------

  assign record_accepted = record_valid & record_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_summary <= 1'b0;
    end else if (is_send) begin
      record_valid <= 1'b1;
      record_summary <= 1'b0;
    end else if (summary_load) begin
      record_valid <= 1'b1;
      record_summary <= 1'b1;
    end else if (record_accepted) begin
      record_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (is_send) begin
      record_data <= record;
    end else if (summary_load) begin
      record_data <= summary_data;
    end
  end

endmodule
