// ----------------------------------------------------------------------------
// dsu_tolerance.v
// Sideband delay line, tolerance test, severity and score
// ----------------------------------------------------------------------------

module dsu_tolerance #(
  parameter DE_FRAC_BITS = 10
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  input  wire                      ingress_pixel_valid,
  input  wire                      ingress_sheet_start,
  input  wire                      ingress_sheet_end,
  input  wire                      ingress_word_dropped,
  input  wire [3:0]                ingress_region,

  input  wire [191:0]              tolerance_shadow,
  input  wire [127:0]              gain_shadow,

  input  wire [8+DE_FRAC_BITS-1:0] delta_e,

  output reg                       score_valid,
  output wire [15:0]               score,

  output reg                       pixel_valid,
  output reg                       sheet_start,
  output reg                       sheet_end,
  output reg                       word_dropped,
  output reg                       defect,
  output reg  [7:0]                severity
);

  // --------------------------------------------------------------------------
  // Sideband delay line, stages 2 to 35
  // --------------------------------------------------------------------------

  // A word is one of pixel, start, end or dropped, so one 5-bit code
  // carries them: bit 4 marks a pixel with its region tag below, and
  // otherwise bits 1:0 give the marker (0 none, 1 start, 2 end, 3 dropped).
  localparam LINE_STAGES = 34;

  localparam [1:0] MARKER_START   = 2'd1;
  localparam [1:0] MARKER_END     = 2'd2;
  localparam [1:0] MARKER_DROPPED = 2'd3;

  wire [1:0] ingress_marker = {ingress_sheet_end | ingress_word_dropped, ingress_sheet_start | ingress_word_dropped};
  wire [4:0] ingress_code   = ingress_pixel_valid ? {1'b1, ingress_region} : {3'b000, ingress_marker};

  reg  [5*LINE_STAGES-1:0] line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= {5*LINE_STAGES{1'b0}};
    end else begin
      line <= {line[5*LINE_STAGES-6:0], ingress_code};
    end
  end

  wire [4:0] stage35_code  = line[5*LINE_STAGES-1 -: 5];
  wire       stage35_pixel = stage35_code[4];
  wire [3:0] stage35_region = stage35_code[3:0];
  wire       stage35_start = ~stage35_code[4] & stage35_code[1:0] == MARKER_START;

  // --------------------------------------------------------------------------
  // Active TOL copy
  // --------------------------------------------------------------------------

  // The copy is read in the stage 35 cycle, so it is loaded when the start
  // of sheet marker passes from stage 35 to 36.
  wire         active_clk;
  reg  [191:0] active_tolerance;
  reg  [127:0] active_gain;

  dsu_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (stage35_start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_tolerance <= {16{12'hFFF}};
      active_gain      <= {16{8'h10}};
    end else begin
      active_tolerance <= tolerance_shadow;
      active_gain      <= gain_shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 36: region lookup
  // --------------------------------------------------------------------------

  reg        stage36_pixel;
  reg  [1:0] stage36_marker;
  reg  [11:0] stage36_tolerance;
  reg  [7:0]  stage36_gain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage36_pixel  <= 1'b0;
      stage36_marker <= 2'd0;
    end else begin
      stage36_pixel  <= stage35_pixel;
      stage36_marker <= stage35_pixel ? 2'd0 : stage35_code[1:0];
    end
  end

  always @(posedge clk) begin
    stage36_tolerance <= active_tolerance[12 * stage35_region +: 12];
    stage36_gain      <= active_gain[8 * stage35_region +: 8];
  end

  // --------------------------------------------------------------------------
  // Stage 37: tolerance test and score word
  // --------------------------------------------------------------------------

  // d keeps 4 fraction bits and the score field 7, both by truncation
  wire [11:0] distance = delta_e[8+DE_FRAC_BITS-1 -: 12];
  wire [14:0] score_de = delta_e[8+DE_FRAC_BITS-1 -: 15];
  wire        over     = distance > stage36_tolerance;
  wire [11:0] excess   = distance - stage36_tolerance;

  reg         stage37_defect;
  reg  [14:0] stage37_de;
  reg  [1:0]  stage37_marker;
  reg         stage37_over;
  reg  [11:0] stage37_excess;
  reg  [7:0]  stage37_gain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid    <= 1'b0;
      stage37_defect <= 1'b0;
      stage37_marker <= 2'd0;
    end else begin
      score_valid    <= stage36_pixel;
      stage37_defect <= stage36_pixel & over;
      stage37_marker <= stage36_marker;
    end
  end

  always @(posedge clk) begin
    stage37_de     <= score_de;
    stage37_over   <= over;
    stage37_excess <= excess;
    stage37_gain   <= stage36_gain;
  end

  assign score = {stage37_defect, stage37_de};

  // --------------------------------------------------------------------------
  // Stage 38: severity and run builder events
  // --------------------------------------------------------------------------

  // The run builder takes its events a stage after the score word, so that
  // the multiply and saturation get a cycle of their own.
  wire [19:0] weighted  = stage37_excess * stage37_gain;
  wire [7:0]  saturated = weighted[19:12] != 8'd0 ? 8'hFF : weighted[11:4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid  <= 1'b0;
      sheet_start  <= 1'b0;
      sheet_end    <= 1'b0;
      word_dropped <= 1'b0;
      defect       <= 1'b0;
    end else begin
      pixel_valid  <= score_valid;
      sheet_start  <= stage37_marker == MARKER_START;
      sheet_end    <= stage37_marker == MARKER_END;
      word_dropped <= stage37_marker == MARKER_DROPPED;
      defect       <= stage37_defect;
    end
  end

  always @(posedge clk) begin
    severity <= stage37_over ? saturated : 8'd0;
  end

endmodule
