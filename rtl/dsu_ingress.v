// ----------------------------------------------------------------------------
// dsu_ingress.v
// Pixel stream input register, word decode and sheet state
// ----------------------------------------------------------------------------

module dsu_ingress (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        px_in_valid,
  input  wire [55:0] px_in_data,

  output reg         pixel_valid,
  output reg         sheet_start,
  output reg         sheet_end,
  output reg         word_dropped,
  output reg  [3:0]  region,

  output reg  [14:0] scan_fraction,
  output reg  [2:0]  scan_order,
  output reg  [7:0]  scan_base_word,
  output reg  [1:0]  scan_base_bank,
  output reg  [14:0] reference_fraction,
  output reg  [2:0]  reference_order,
  output reg  [7:0]  reference_base_word,
  output reg  [1:0]  reference_base_bank,

  output reg         scan_table_write,
  output reg         reference_table_write,
  output reg  [9:0]  table_node,
  output reg         tolerance_write,
  output reg  [3:0]  tolerance_index,
  output reg         min_area_write,
  output reg         min_peak_write,
  output reg  [31:0] config_data
);

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  localparam [3:0] KIND_PIXEL  = 4'd0;
  localparam [3:0] KIND_START  = 4'd1;
  localparam [3:0] KIND_END    = 4'd2;
  localparam [3:0] KIND_CONFIG = 4'd3;

  localparam [9:0] LAST_NODE   = 10'd728;

  wire [3:0]  kind    = px_in_data[55:52];
  wire [19:0] address = px_in_data[51:32];

  // address map
  wire address_tolerance = address[19:4] == 16'h0000;
  wire address_min_area  = address == 20'h00010;
  wire address_min_peak  = address == 20'h00011;
  wire node_in_range     = address[9:0] <= LAST_NODE;
  wire address_scan_node = address[19:10] == 10'd4 && node_in_range;
  wire address_ref_node  = address[19:10] == 10'd8 && node_in_range;
  wire address_known     = address_tolerance | address_min_area | address_min_peak | address_scan_node | address_ref_node;

  // sheet state
  reg         in_sheet;
  reg         sheet_full;
  reg  [11:0] y;
  reg  [11:0] x;

  // outcome of the word
  wire take_pixel  = px_in_valid && kind == KIND_PIXEL && in_sheet && !sheet_full;
  wire take_start  = px_in_valid && kind == KIND_START && !in_sheet;
  wire take_end    = px_in_valid && kind == KIND_END && in_sheet;
  wire take_config = px_in_valid && kind == KIND_CONFIG && !in_sheet && address_known;
  wire take_none   = px_in_valid && !(take_pixel | take_start | take_end | take_config);

  // --------------------------------------------------------------------------
  // Sheet state and pixel counters
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sheet <= 1'b0;
    end else if (take_start) begin
      in_sheet <= 1'b1;
    end else if (take_end) begin
      in_sheet <= 1'b0;
    end
  end

  // The row count runs into sheet_full after the last pixel of row 4,095.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {sheet_full, y, x} <= 25'd0;
    end else if (take_start) begin
      {sheet_full, y, x} <= 25'd0;
    end else if (take_pixel) begin
      {sheet_full, y, x} <= {sheet_full, y, x} + 25'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 controls
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid           <= 1'b0;
      sheet_start           <= 1'b0;
      sheet_end             <= 1'b0;
      word_dropped          <= 1'b0;
      scan_table_write      <= 1'b0;
      reference_table_write <= 1'b0;
      tolerance_write       <= 1'b0;
      min_area_write        <= 1'b0;
      min_peak_write        <= 1'b0;
    end else begin
      pixel_valid           <= take_pixel;
      sheet_start           <= take_start;
      sheet_end             <= take_end;
      word_dropped          <= take_none;
      scan_table_write      <= take_config && address_scan_node;
      reference_table_write <= take_config && address_ref_node;
      tolerance_write       <= take_config && address_tolerance;
      min_area_write        <= take_config && address_min_area;
      min_peak_write        <= take_config && address_min_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 data
  // --------------------------------------------------------------------------

  // Grid base node and fraction order are formed ahead of the register,
  // so the stage 1 cycle into the table macros only adds a small offset.
  wire [7:0] scan_red        = px_in_data[47:40];
  wire [7:0] scan_green      = px_in_data[39:32];
  wire [7:0] scan_blue       = px_in_data[31:24];
  wire [7:0] reference_red   = px_in_data[23:16];
  wire [7:0] reference_green = px_in_data[15:8];
  wire [7:0] reference_blue  = px_in_data[7:0];

  wire [9:0] scan_base_node      = 10'd81 * scan_red[7:5] + 10'd9 * scan_green[7:5] + {7'd0, scan_blue[7:5]};
  wire [9:0] reference_base_node = 10'd81 * reference_red[7:5] + 10'd9 * reference_green[7:5] + {7'd0, reference_blue[7:5]};

  always @(posedge clk) begin
    region              <= px_in_data[51:48];

    scan_fraction       <= {scan_red[4:0], scan_green[4:0], scan_blue[4:0]};
    scan_order[2]       <= scan_red[4:0] >= scan_green[4:0];
    scan_order[1]       <= scan_red[4:0] >= scan_blue[4:0];
    scan_order[0]       <= scan_green[4:0] >= scan_blue[4:0];
    scan_base_word      <= scan_base_node[9:2];
    scan_base_bank      <= scan_base_node[1:0];

    reference_fraction  <= {reference_red[4:0], reference_green[4:0], reference_blue[4:0]};
    reference_order[2]  <= reference_red[4:0] >= reference_green[4:0];
    reference_order[1]  <= reference_red[4:0] >= reference_blue[4:0];
    reference_order[0]  <= reference_green[4:0] >= reference_blue[4:0];
    reference_base_word <= reference_base_node[9:2];
    reference_base_bank <= reference_base_node[1:0];

    table_node          <= address[9:0];
    tolerance_index     <= address[3:0];
    config_data         <= px_in_data[31:0];
  end

endmodule
