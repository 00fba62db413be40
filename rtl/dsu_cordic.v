// =============================================================================
// dsu_cordic.v
// Vectoring CORDIC giving chroma and hue of one sample
// =============================================================================

module dsu_cordic #(
  parameter DE_FRAC_BITS = 10
) (
  input clk,
  input [DE_FRAC_BITS+10:0] x_start,
  input signed [DE_FRAC_BITS+11:0] y_start,
  input negative_a,
  input negative_b,
  input zero,
  input axis_a,
  input axis_b,
  input [3:0] shift,
  output [DE_FRAC_BITS+12:0] hue,
  output hue_zero,
  output [DE_FRAC_BITS+10:0] x_end,
  output [3:0] shift_end,
  output signed [DE_FRAC_BITS+3:0] residual
);

  // hue, hue_zero, x_end and shift_end leave five cycles after the inputs,
  // residual six cycles after them

`include "dsu_cordic_tables.vh"

  localparam F = DE_FRAC_BITS;
  localparam X_BITS = F + 11;
  localparam Y_BITS = F + 12;
  localparam ANGLE_BITS = F + 13;
  localparam RESIDUAL_Y_BITS = F + 4;
  localparam RECIP_BITS = 15;
  localparam LINE_BITS = RESIDUAL_BASE_BITS + 8;

  // ---------------------------------------------------------------------------
  // Micro-rotations, two a stage
  // ---------------------------------------------------------------------------

  // x and y after iteration i - 1 enter iteration i, and x_chain[k] and
  // y_chain[k] hold the values after iteration 2 k.
  wire [X_BITS-1:0] x_chain [0:4];
  wire signed [Y_BITS-1:0] y_chain [0:4];
  wire [1:0] decision_chain [1:4];

  assign x_chain[0] = x_start;
  assign y_chain[0] = y_start;

  genvar stage;
  generate
    for (stage = 1; stage <= 4; stage = stage + 1) begin : rotate
      localparam FIRST = 2 * stage - 1;
      localparam SECOND = 2 * stage;

      wire [X_BITS-1:0] x0 = x_chain[stage-1];
      wire signed [Y_BITS-1:0] y0 = y_chain[stage-1];
      // x + d (y >> i) and y - d (x >> i) with d = +1 for y >= 0, the
      // subtraction as an inverted operand and a carry in
      wire negative0 = y0[Y_BITS-1];
      wire positive0 = ~negative0;
      wire signed [Y_BITS-1:0] y0_shifted = y0 >>> FIRST;
      wire [X_BITS-1:0] x0_shifted = x0 >> FIRST;
      wire [X_BITS-1:0] x1 = x0 + (y0_shifted[X_BITS-1:0] ^ {X_BITS{negative0}}) + negative0;
      wire signed [Y_BITS-1:0] y1 = y0 + ({1'b0, x0_shifted} ^ {Y_BITS{positive0}}) + positive0;

      wire negative1 = y1[Y_BITS-1];
      wire positive1 = ~negative1;
      wire signed [Y_BITS-1:0] y1_shifted = y1 >>> SECOND;
      wire [X_BITS-1:0] x1_shifted = x1 >> SECOND;
      wire [X_BITS-1:0] x2 = x1 + (y1_shifted[X_BITS-1:0] ^ {X_BITS{negative1}}) + negative1;
      wire signed [Y_BITS-1:0] y2 = y1 + ({1'b0, x1_shifted} ^ {Y_BITS{positive1}}) + positive1;

      reg [X_BITS-1:0] x_register;
      reg signed [Y_BITS-1:0] y_register;
      reg [1:0] decision_register;
      always @(posedge clk) begin
        x_register <= x2;
        y_register <= y2;
        decision_register <= {negative1, negative0};
      end
      assign x_chain[stage] = x_register;
      assign y_chain[stage] = y_register;
      assign decision_chain[stage] = decision_register;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Sample flags
  // ---------------------------------------------------------------------------

  reg [4:0] negative_a_delay;
  reg [4:0] mirror_delay;
  reg [4:0] zero_delay;
  reg [4:0] axis_a_delay;
  reg [4:0] axis_b_delay;
  reg [4*5-1:0] shift_delay;
  wire mirror = negative_a ^ negative_b;

  always @(posedge clk) begin
    negative_a_delay <= {negative_a_delay[3:0], negative_a};
    mirror_delay <= {mirror_delay[3:0], mirror};
    zero_delay <= {zero_delay[3:0], zero};
    axis_a_delay <= {axis_a_delay[3:0], axis_a};
    axis_b_delay <= {axis_b_delay[3:0], axis_b};
    shift_delay <= {shift_delay[4*4-1:0], shift};
  end

  // ---------------------------------------------------------------------------
  // Hue accumulation
  // ---------------------------------------------------------------------------

  // The accumulator holds offset + sign (45 degrees + sum of d_i atan 2**-i)
  // modulo a full turn, one stage behind the decisions.
  localparam [ANGLE_BITS-1:0] HALF_TURN = 1 << (ANGLE_BITS - 1);
  localparam [ANGLE_BITS-1:0] QUARTER_TURN = 1 << (ANGLE_BITS - 2);
  localparam [ANGLE_BITS-1:0] ANGLE0 = table_angle(4'd0);

  wire [ANGLE_BITS-1:0] offset = negative_a ? HALF_TURN : {ANGLE_BITS{1'b0}};
  wire [ANGLE_BITS-1:0] start_hue = mirror ? offset - ANGLE0 : offset + ANGLE0;

  wire [ANGLE_BITS-1:0] hue_chain [1:4];
  reg [ANGLE_BITS-1:0] hue_start;

  always @(posedge clk) begin
    hue_start <= start_hue;
  end
  assign hue_chain[1] = hue_start;

  generate
    for (stage = 2; stage <= 4; stage = stage + 1) begin : accumulate
      localparam [ANGLE_BITS-1:0] ANGLE_FIRST = table_angle(2 * stage - 3);
      localparam [ANGLE_BITS-1:0] ANGLE_SECOND = table_angle(2 * stage - 2);
      wire down_first = decision_chain[stage-1][0] ^ mirror_delay[stage-2];
      wire down_second = decision_chain[stage-1][1] ^ mirror_delay[stage-2];
      wire [ANGLE_BITS-1:0] step_first = down_first ? -ANGLE_FIRST : ANGLE_FIRST;
      wire [ANGLE_BITS-1:0] step_second = down_second ? -ANGLE_SECOND : ANGLE_SECOND;
      reg [ANGLE_BITS-1:0] hue_register;
      always @(posedge clk) begin
        hue_register <= hue_chain[stage-1] + step_first + step_second;
      end
      assign hue_chain[stage] = hue_register;
    end
  endgenerate

  // stage 5 adds d7 and d8 of stage 4
  localparam [ANGLE_BITS-1:0] ANGLE7 = table_angle(4'd7);
  localparam [ANGLE_BITS-1:0] ANGLE8 = table_angle(4'd8);

  wire mirror_late = mirror_delay[3];
  wire down7 = decision_chain[4][0] ^ mirror_late;
  wire down8 = decision_chain[4][1] ^ mirror_late;
  wire [ANGLE_BITS-1:0] step7 = down7 ? -ANGLE7 : ANGLE7;
  wire [ANGLE_BITS-1:0] step8 = down8 ? -ANGLE8 : ANGLE8;
  wire [ANGLE_BITS-1:0] hue_rotated = hue_chain[4] + step7 + step8;

  // exact hues on the axes
  wire negative_b_late = mirror_late ^ negative_a_delay[3];
  wire [ANGLE_BITS-1:0] hue_axis_a = negative_b_late ? HALF_TURN + QUARTER_TURN : QUARTER_TURN;
  wire [ANGLE_BITS-1:0] hue_axis_b = negative_a_delay[3] ? HALF_TURN : {ANGLE_BITS{1'b0}};

  reg [ANGLE_BITS-1:0] hue_final;
  always @(posedge clk) begin
    if (zero_delay[3])
      hue_final <= {ANGLE_BITS{1'b0}};
    else if (axis_a_delay[3])
      hue_final <= hue_axis_a;
    else if (axis_b_delay[3])
      hue_final <= hue_axis_b;
    else
      hue_final <= hue_rotated;
  end
  assign hue = hue_final;

  // ---------------------------------------------------------------------------
  // Residual angle y / x
  // ---------------------------------------------------------------------------

  // 1 / x from x after iteration 6, by octave, four mantissa bits and a line
  wire [12:0] coarse = x_chain[3] >> (F - 2);
  wire [1:0] octave = coarse[12] ? 2'd2 : (coarse[11] ? 2'd1 : 2'd0);
  wire [9:0] mantissa = coarse[12] ? coarse[11:2] : (coarse[11] ? coarse[10:1] : coarse[9:0]);
  wire [RESIDUAL_BASE_BITS+RESIDUAL_SLOPE_BITS-1:0] line_word = table_residual({octave, mantissa[9:6]});

  reg [RESIDUAL_BASE_BITS-1:0] line_base;
  reg signed [RESIDUAL_SLOPE_BITS-1:0] line_slope;
  reg [5:0] line_step;
  always @(posedge clk) begin
    line_base <= line_word[RESIDUAL_BASE_BITS+RESIDUAL_SLOPE_BITS-1:RESIDUAL_SLOPE_BITS];
    line_slope <= line_word[RESIDUAL_SLOPE_BITS-1:0];
    line_step <= mantissa[5:0];
  end

  // negated for a mirrored quadrant from inverted operands
  wire signed [LINE_BITS-1:0] line_start = {2'b00, line_base, 6'b000000};
  wire signed [LINE_BITS-1:0] line_rise = line_slope * $signed({1'b0, line_step});
  wire signed [LINE_BITS-1:0] line_operand0 = mirror_late ? ~line_start : line_start;
  wire signed [LINE_BITS-1:0] line_operand1 = mirror_late ? ~line_rise : line_rise;
  wire signed [LINE_BITS-1:0] line_constant = mirror_late ? 2 : 0;
  wire signed [LINE_BITS-1:0] line_value = line_operand0 + line_operand1 + line_constant;

  reg signed [RECIP_BITS-1:0] recip;
  always @(posedge clk) begin
    recip <= line_value >>> 6;
  end

  // x and y after the last iteration, held for the residual and the outputs
  reg [X_BITS-1:0] x_last;
  reg signed [RESIDUAL_Y_BITS-1:0] y_last;
  always @(posedge clk) begin
    x_last <= x_chain[4];
    y_last <= y_chain[4][RESIDUAL_Y_BITS-1:0];
  end

  wire signed [RESIDUAL_Y_BITS+RECIP_BITS-1:0] residual_product = y_last * recip;

  reg signed [F+3:0] residual_register;
  always @(posedge clk) begin
    if (zero_delay[4] | axis_a_delay[4] | axis_b_delay[4])
      residual_register <= 0;
    else
      residual_register <= residual_product >>> 10;
  end
  assign residual = residual_register;

  // ---------------------------------------------------------------------------
  // Normalised K C'
  // ---------------------------------------------------------------------------

  assign x_end = x_last;
  assign shift_end = shift_delay[4*5-1:4*4];
  assign hue_zero = zero_delay[4];

endmodule
