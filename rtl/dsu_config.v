// ----------------------------------------------------------------------------
// dsu_config.v
// Shadow tolerance and threshold registers
// ----------------------------------------------------------------------------

module dsu_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         tolerance_write,
  input  wire [3:0]   tolerance_index,
  input  wire         min_area_write,
  input  wire         min_peak_write,
  input  wire [31:0]  config_data,

  output wire [191:0] tolerance_shadow,
  output wire [127:0] gain_shadow,
  output reg  [19:0]  min_area,
  output reg  [7:0]   min_peak
);

  localparam [11:0] TOLERANCE_RESET = 12'hFFF;
  localparam [7:0]  GAIN_RESET      = 8'h10;
  localparam [19:0] MIN_AREA_RESET  = 20'd1;
  localparam [7:0]  MIN_PEAK_RESET  = 8'd0;

  // --------------------------------------------------------------------------
  // TOL[0..15]
  // --------------------------------------------------------------------------

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : tol
      wire       entry_clk;
      reg [11:0] tolerance;
      reg [7:0]  gain;

      dsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (tolerance_write && tolerance_index == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          tolerance <= TOLERANCE_RESET;
          gain      <= GAIN_RESET;
        end else begin
          tolerance <= config_data[11:0];
          gain      <= config_data[23:16];
        end
      end

      assign tolerance_shadow[12 * entry +: 12] = tolerance;
      assign gain_shadow[8 * entry +: 8]        = gain;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // MIN_AREA and MIN_PEAK
  // --------------------------------------------------------------------------

  wire min_area_clk;
  wire min_peak_clk;

  dsu_clock_gate u_gate_min_area (
    .clk         (clk),
    .enable      (min_area_write),
    .test_enable (scan_en),
    .gated_clk   (min_area_clk)
  );

  dsu_clock_gate u_gate_min_peak (
    .clk         (clk),
    .enable      (min_peak_write),
    .test_enable (scan_en),
    .gated_clk   (min_peak_clk)
  );

  always @(posedge min_area_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_area <= MIN_AREA_RESET;
    end else begin
      min_area <= config_data[19:0];
    end
  end

  always @(posedge min_peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_peak <= MIN_PEAK_RESET;
    end else begin
      min_peak <= config_data[7:0];
    end
  end

endmodule
