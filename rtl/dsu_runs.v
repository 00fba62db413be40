// ----------------------------------------------------------------------------
// dsu_runs.v
// Run builder on the stage-38 events
// ----------------------------------------------------------------------------

module dsu_runs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        pixel_valid,
  input  wire        sheet_start,
  input  wire        sheet_end,
  input  wire        word_dropped,
  input  wire        defect,
  input  wire [7:0]  severity,
  input  wire [19:0] min_area,
  input  wire [7:0]  min_peak,

  output reg         run_pixel_valid,
  output reg  [11:0] run_pixel_x,
  output reg         run_pixel_in_run,
  output reg         run_row_last,
  output reg         run_end_valid,
  output reg  [7:0]  run_end_index,
  output reg  [11:0] run_end_start,
  output reg  [11:0] run_end_last,
  output reg  [12:0] run_end_area,
  output reg  [19:0] run_end_sum,
  output reg  [7:0]  run_end_peak,
  output reg         run_over_limit,
  output reg         run_sheet_start,
  output reg         run_sheet_end,
  output reg         run_word_dropped,
  output reg  [19:0] run_min_area,
  output reg  [7:0]  run_min_peak
);

  // --------------------------------------------------------------------------
  // Position and open run
  // --------------------------------------------------------------------------

  reg  [11:0] x;
  reg         run_open;
  reg         run_stored;
  reg  [7:0]  run_index;
  reg  [8:0]  run_count;
  reg  [11:0] run_start;
  reg  [12:0] run_area;
  reg  [19:0] run_sum;
  reg  [7:0]  run_peak;

  wire        adding     = pixel_valid & defect;
  wire        starting   = adding & ~run_open;
  wire        row_last   = pixel_valid & (x == 12'd4095);
  wire        room       = ~run_count[8];

  wire        close_gap   = pixel_valid & ~defect & run_open;
  wire        close_row   = row_last & defect;
  wire        close_sheet = sheet_end & run_open;
  wire        closing     = close_gap | close_row | close_sheet;

  // Totals with this pixel
  wire        stored_now = starting ? room : run_stored;
  wire [7:0]  index_now  = starting ? run_count[7:0] : run_index;
  wire [11:0] start_now  = starting ? x : run_start;
  wire [12:0] area_base  = starting ? 13'd0 : run_area;
  wire [19:0] sum_base   = starting ? 20'd0 : run_sum;
  wire [7:0]  peak_base  = starting ? 8'd0 : run_peak;
  wire [7:0]  added      = adding ? severity : 8'd0;
  wire [12:0] area_now   = area_base + {12'd0, adding};
  wire [19:0] sum_now    = sum_base + {12'd0, added};
  wire [7:0]  peak_now   = (added > peak_base) ? added : peak_base;
  wire [11:0] last_now   = adding ? x : x - 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 12'd0;
      run_open <= 1'b0;
      run_count <= 9'd0;
    end else if (sheet_start) begin
      x <= 12'd0;
      run_open <= 1'b0;
      run_count <= 9'd0;
    end else if (sheet_end) begin
      run_open <= 1'b0;
    end else if (pixel_valid) begin
      x <= x + 12'd1;
      run_open <= adding & ~row_last;
      if (row_last) begin
        run_count <= 9'd0;
      end else if (starting & room) begin
        run_count <= run_count + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (adding) begin
      run_stored <= stored_now;
      run_index <= index_now;
      run_start <= start_now;
      run_area <= area_now;
      run_sum <= sum_now;
      run_peak <= peak_now;
    end
  end

  // --------------------------------------------------------------------------
  // Stage-39 event registers
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pixel_valid <= 1'b0;
      run_pixel_in_run <= 1'b0;
      run_row_last <= 1'b0;
      run_end_valid <= 1'b0;
      run_over_limit <= 1'b0;
      run_sheet_start <= 1'b0;
      run_sheet_end <= 1'b0;
      run_word_dropped <= 1'b0;
    end else begin
      run_pixel_valid <= pixel_valid;
      run_pixel_in_run <= adding & stored_now;
      run_row_last <= row_last;
      run_end_valid <= closing & stored_now;
      run_over_limit <= starting & ~room;
      run_sheet_start <= sheet_start;
      run_sheet_end <= sheet_end;
      run_word_dropped <= word_dropped;
    end
  end

  always @(posedge clk) begin
    run_pixel_x <= x;
    if (closing) begin
      run_end_index <= index_now;
      run_end_start <= start_now;
      run_end_last <= last_now;
      run_end_area <= area_now;
      run_end_sum <= sum_now;
      run_end_peak <= peak_now;
    end
    if (sheet_start) begin
      run_min_area <= min_area;
      run_min_peak <= min_peak;
    end
  end

endmodule
