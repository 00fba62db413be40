// =============================================================================
// dsu_de_terms.v
// Segment table term with linear or quadratic interpolation
// =============================================================================

module dsu_de_terms #(
  parameter DE_FRAC_BITS = 10,
  parameter TABLE = "g",
  parameter FRACTION_BITS = 8,
  parameter FRACTION_WIDTH = 9,
  parameter VALUE_BITS = 20,
  parameter SPLIT = 0
) (
  input clk,
  input [8:0] index,
  input signed [FRACTION_WIDTH-1:0] fraction,
  input negate,
  output signed [VALUE_BITS-1:0] value
);

`include "dsu_de_terms_tables.vh"

  // ---------------------------------------------------------------------------
  // Operand formats
  // ---------------------------------------------------------------------------

  // The fraction is cut to the table's own d width when it carries more bits.
  localparam D_BITS = (FRACTION_BITS < TERM_D_BITS) ? FRACTION_BITS : TERM_D_BITS;
  localparam DROP_BITS = FRACTION_BITS - D_BITS;
  localparam D_WIDTH = FRACTION_WIDTH - DROP_BITS;
  localparam QUADRATIC = (TERM_C2_BITS > 0) ? 1 : 0;
  localparam SQUARE_BITS = (QUADRATIC == 1) ? TERM_SQUARE_BITS : 1;
  localparam C2_BITS = (QUADRATIC == 1) ? TERM_C2_BITS : 1;
  localparam TOP_WIDTH = D_WIDTH - D_BITS + SQUARE_BITS;
  localparam DD_BITS = 2 * TOP_WIDTH - SQUARE_BITS;
  localparam SCALE = (QUADRATIC == 1 && SQUARE_BITS > D_BITS) ? SQUARE_BITS : D_BITS;
  localparam PRODUCT1_BITS = TERM_C1_BITS + D_WIDTH;
  localparam PRODUCT2_BITS = C2_BITS + DD_BITS;
  localparam SUM_BITS = TERM_C0_BITS + SCALE + 3;
  localparam C2_BASE = 0;
  localparam C1_BASE = TERM_C2_BITS;
  localparam C0_BASE = TERM_C1_BITS + TERM_C2_BITS;

  // ---------------------------------------------------------------------------
  // Table stage
  // ---------------------------------------------------------------------------

  wire [TERM_WORD_BITS-1:0] word = table_word(index);
  wire signed [TERM_C1_BITS-1:0] c1 = word[C1_BASE+TERM_C1_BITS-1:C1_BASE];
  wire signed [TERM_C0_BITS-1:0] c0 = word[C0_BASE+TERM_C0_BITS-1:C0_BASE];
  wire signed [D_WIDTH-1:0] d = fraction >>> DROP_BITS;

  reg signed [TERM_C0_BITS-1:0] table_c0;
  reg signed [TERM_C1_BITS-1:0] table_c1;
  reg signed [D_WIDTH-1:0] table_d;
  reg table_negate;

  always @(posedge clk) begin
    table_c0 <= c0;
    table_c1 <= c1;
    table_d <= d;
    table_negate <= negate;
  end

  // square term of a quadratic table
  wire signed [C2_BITS-1:0] table_c2_value;
  wire signed [DD_BITS-1:0] table_dd_value;
  generate
    if (QUADRATIC == 1) begin : quadratic
      wire signed [C2_BITS-1:0] c2 = word[C2_BASE+C2_BITS-1:C2_BASE];
      wire signed [TOP_WIDTH-1:0] top;
      if (D_BITS >= SQUARE_BITS) begin : cut
        assign top = d >>> (D_BITS - SQUARE_BITS);
      end else begin : widen
        assign top = d <<< (SQUARE_BITS - D_BITS);
      end
      wire signed [2*TOP_WIDTH-1:0] top_square = top * top;
      wire signed [2*TOP_WIDTH-1:0] dd_full = top_square >>> SQUARE_BITS;
      reg signed [C2_BITS-1:0] table_c2;
      reg signed [DD_BITS-1:0] table_dd;
      always @(posedge clk) begin
        table_c2 <= c2;
        table_dd <= dd_full[DD_BITS-1:0];
      end
      assign table_c2_value = table_c2;
      assign table_dd_value = table_dd;
    end else begin : linear
      assign table_c2_value = 0;
      assign table_dd_value = 0;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------

  wire signed [PRODUCT1_BITS-1:0] product1 = table_c1 * table_d;
  wire signed [PRODUCT2_BITS-1:0] product2 = table_c2_value * table_dd_value;

  // A negated value is summed from inverted operands so that the negation
  // costs no carry chain. The sum of k inverted operands is the inverted sum
  // less k - 1, and adding 2**SCALE before the floor shift adds one after it.
  wire signed [SUM_BITS-1:0] negate_constant = 2 + (1 << SCALE);

  reg signed [TERM_C0_BITS-1:0] sum_c0;
  reg signed [PRODUCT1_BITS-1:0] sum_product1;
  reg signed [PRODUCT2_BITS-1:0] sum_product2;
  reg sum_negate;
  generate
    if (SPLIT == 0) begin : single
      always @* begin
        sum_c0 = table_c0;
        sum_product1 = product1;
        sum_product2 = product2;
        sum_negate = table_negate;
      end
    end else begin : split
      always @(posedge clk) begin
        sum_c0 <= table_c0;
        sum_product1 <= product1;
        sum_product2 <= product2;
        sum_negate <= table_negate;
      end
    end
  endgenerate

  wire signed [SUM_BITS-1:0] term0 = sum_c0 <<< SCALE;
  wire signed [SUM_BITS-1:0] term1 = sum_product1 <<< (SCALE - D_BITS);
  wire signed [SUM_BITS-1:0] term2 = sum_product2 <<< (SCALE - SQUARE_BITS);
  wire signed [SUM_BITS-1:0] operand0 = sum_negate ? ~term0 : term0;
  wire signed [SUM_BITS-1:0] operand1 = sum_negate ? ~term1 : term1;
  wire signed [SUM_BITS-1:0] operand2 = sum_negate ? ~term2 : term2;
  wire signed [SUM_BITS-1:0] constant = sum_negate ? negate_constant : {SUM_BITS{1'b0}};
  wire signed [SUM_BITS-1:0] total = operand0 + operand1 + operand2 + constant;

  reg signed [VALUE_BITS-1:0] result;
  always @(posedge clk) begin
    result <= total >>> SCALE;
  end
  assign value = result;

endmodule
