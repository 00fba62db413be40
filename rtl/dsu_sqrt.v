// =============================================================================
// dsu_sqrt.v
// Square root by normalisation, table and interpolation
// =============================================================================

module dsu_sqrt #(
  parameter DE_FRAC_BITS = 10,
  parameter RADICAND_BITS = 29,
  parameter LOW_BITS = 22,
  parameter PAIRS = 2,
  parameter TABLE = "root",
  parameter INDEX_BITS = 7,
  parameter ROOT_BITS = 15,
  parameter PAIR_BITS = 2
) (
  input clk,
  input [RADICAND_BITS-1:0] radicand,
  output [ROOT_BITS-1:0] root,
  output [PAIR_BITS-1:0] pair
);

  // PAIRS > 0: radicand >> LOW_BITS lies in [1, 4**PAIRS) or is zero, and the
  // octave pair is found from the top bits. PAIRS = 0: the radicand is
  // normalised by an even left shift, and pair returns half the shift.

  localparam MANTISSA_BITS = (PAIRS > 0) ? LOW_BITS + 2 : RADICAND_BITS + (RADICAND_BITS % 2);
  localparam FRACTION_BITS = MANTISSA_BITS - INDEX_BITS;

  wire [MANTISSA_BITS-1:0] mantissa;

  generate
    if (PAIRS > 0) begin : pairs

      // octave pair
      reg [PAIR_BITS-1:0] highest;
      integer candidate;
      always @* begin
        highest = 0;
        for (candidate = 1; candidate < PAIRS; candidate = candidate + 1) begin
          if ((radicand >> (LOW_BITS + 2 * candidate)) != 0) begin
            highest = candidate;
          end
        end
      end
      assign mantissa = radicand >> (2 * highest);

      reg [PAIR_BITS-1:0] pair_table;
      reg [PAIR_BITS-1:0] pair_value;
      always @(posedge clk) begin
        pair_table <= highest;
        pair_value <= pair_table;
      end
      assign pair = pair_value;

    end else begin : full

      // leading one and even shift
      wire [MANTISSA_BITS-1:0] padded = radicand;
      reg [PAIR_BITS-1:0] half_shift;
      integer position;
      always @* begin
        half_shift = MANTISSA_BITS / 2;
        for (position = 0; position < MANTISSA_BITS; position = position + 1) begin
          if (padded[position]) begin
            half_shift = (MANTISSA_BITS - 1 - position) / 2;
          end
        end
      end

      reg [MANTISSA_BITS-1:0] normal;
      reg [PAIR_BITS-1:0] pair_normal;
      reg [PAIR_BITS-1:0] pair_table;
      reg [PAIR_BITS-1:0] pair_value;
      always @(posedge clk) begin
        normal <= padded << (2 * half_shift);
        pair_normal <= half_shift;
        pair_table <= pair_normal;
        pair_value <= pair_table;
      end
      assign mantissa = normal;
      assign pair = pair_value;

    end
  endgenerate

  // table and interpolation
  wire [8:0] index = mantissa[MANTISSA_BITS-1:FRACTION_BITS];
  wire signed [FRACTION_BITS:0] fraction = {1'b0, mantissa[FRACTION_BITS-1:0]};
  wire signed [ROOT_BITS:0] value;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE(TABLE),
    .FRACTION_BITS(FRACTION_BITS),
    .FRACTION_WIDTH(FRACTION_BITS + 1),
    .VALUE_BITS(ROOT_BITS + 1),
    .SPLIT(0)
  ) u_table (
    .clk(clk),
    .index(index),
    .fraction(fraction),
    .negate(1'b0),
    .value(value)
  );

  assign root = value[ROOT_BITS-1:0];

endmodule
