// =============================================================================
// dsu_de2000.v
// CIEDE2000 delta E pipeline, thirty register stages
// =============================================================================

module dsu_de2000 #(
  parameter DE_FRAC_BITS = 10
) (
  input clk,
  input rst_n,
  input in_valid,
  input [14:0] ref_l,
  input signed [14:0] ref_a,
  input signed [14:0] ref_b,
  input [14:0] scan_l,
  input signed [14:0] scan_a,
  input signed [14:0] scan_b,
  output [8+DE_FRAC_BITS-1:0] delta_e
);

  // Every register is a datapath register without reset, and the pipeline
  // runs every cycle, so rst_n and in_valid are not used.

  localparam F = DE_FRAC_BITS;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  localparam SQUARE_BITS = (F + 2 < 15) ? F + 2 : 15;
  localparam SQUARE_LOW = SQUARE_BITS / 2;
  localparam RADICAND_BITS = 2 * SQUARE_BITS + 1;
  localparam ROOT_BITS = F + 5;
  localparam CHROMA_BITS = F + 7;
  localparam CHROMA_SUM_BITS = F + 8;
  localparam G_BITS = F + 3;
  localparam G_LOW = G_BITS / 2;
  localparam X_BITS = F + 11;
  localparam Y_BITS = F + 12;
  localparam ANGLE_BITS = F + 13;
  localparam RESIDUAL_BITS = F + 4;
  localparam KEPT_BITS = F + 5;
  localparam KEPT_LOW = KEPT_BITS / 2;
  localparam PRODUCT_BITS = 2 * KEPT_BITS + 1;
  localparam SINE_BITS = F + 9;
  localparam SINE_LOW = SINE_BITS / 2;
  localparam WEIGHTED_BITS = F + 13;
  localparam TAU_BITS = F + 6;
  localparam TAU_LOW = TAU_BITS / 2;
  localparam P_BITS = F + 8;
  localparam RECIP_BITS = F + 6;
  localparam RECIP_LOW = RECIP_BITS / 2;
  localparam SC_BITS = F + 8;
  localparam SC_LOW = SC_BITS / 2;
  localparam TERM_BITS = F + 11;
  localparam LIGHT_BITS = F + 6;
  localparam LIGHT_LOW = LIGHT_BITS / 2;
  localparam ROTATION_BITS = F + 5;
  localparam RATIO_BITS = F + 7;
  localparam RATIO_LOW = RATIO_BITS / 2;
  localparam RR_BITS = F + 9;
  localparam RR_LOW = RR_BITS / 2;
  localparam NORM_BITS = F + 6;
  localparam NORM_LOW = NORM_BITS / 2;
  localparam TOTAL_BITS = 2 * NORM_BITS;
  localparam FINAL_BITS = F + 6;
  localparam HALF_BITS = 5;

  // ===========================================================================
  // Stages 1 to 10: normalised a and b, C*ab, G and the CORDIC start
  // ===========================================================================

  wire signed [14:0] sample_a [0:1];
  wire signed [14:0] sample_b [0:1];
  assign sample_a[0] = ref_a;
  assign sample_a[1] = scan_a;
  assign sample_b[0] = ref_b;
  assign sample_b[1] = scan_b;

  wire [CHROMA_BITS-1:0] chroma [0:1];
  wire [G_BITS-1:0] g_factor;
  wire [ANGLE_BITS-1:0] hue [0:1];
  wire hue_zero [0:1];
  wire signed [RESIDUAL_BITS-1:0] residual [0:1];
  wire [X_BITS-1:0] chroma_prime [0:1];
  wire [KEPT_BITS-1:0] stage16_kept [0:1];
  wire [3:0] stage16_shift [0:1];

  genvar sample;
  generate
    for (sample = 0; sample < 2; sample = sample + 1) begin : front

      // stage 1: magnitudes normalised by one common left shift
      wire signed [14:0] a = sample_a[sample];
      wire signed [14:0] b = sample_b[sample];
      wire [14:0] magnitude_a = a[14] ? -a : a;
      wire [14:0] magnitude_b = b[14] ? -b : b;
      wire [14:0] combined = magnitude_a | magnitude_b;
      reg [3:0] leading;
      integer position;
      always @* begin
        leading = 4'd15;
        for (position = 0; position < 15; position = position + 1) begin
          if (combined[position]) begin
            leading = 14 - position;
          end
        end
      end

      reg [14:0] stage1_norm_a;
      reg [14:0] stage1_norm_b;
      reg [3:0] stage1_shift;
      reg stage1_negative_a;
      reg stage1_negative_b;
      reg stage1_zero;
      reg stage1_axis_a;
      reg stage1_axis_b;
      always @(posedge clk) begin
        stage1_norm_a <= magnitude_a << leading;
        stage1_norm_b <= magnitude_b << leading;
        stage1_shift <= leading;
        stage1_negative_a <= a[14];
        stage1_negative_b <= b[14];
        stage1_zero <= (combined == 15'd0);
        stage1_axis_a <= (a == 15'sd0);
        stage1_axis_b <= (b == 15'sd0);
      end

      // stage 2: squares of the top SQUARE_BITS as high**2, high low, low**2
      wire [SQUARE_BITS-1:0] top_a = stage1_norm_a[14:15-SQUARE_BITS];
      wire [SQUARE_BITS-1:0] top_b = stage1_norm_b[14:15-SQUARE_BITS];
      wire [SQUARE_BITS-SQUARE_LOW-1:0] high_a = top_a[SQUARE_BITS-1:SQUARE_LOW];
      wire [SQUARE_BITS-SQUARE_LOW-1:0] high_b = top_b[SQUARE_BITS-1:SQUARE_LOW];
      wire [SQUARE_LOW-1:0] low_a = top_a[SQUARE_LOW-1:0];
      wire [SQUARE_LOW-1:0] low_b = top_b[SQUARE_LOW-1:0];
      reg [2*(SQUARE_BITS-SQUARE_LOW)-1:0] stage2_a_high;
      reg [SQUARE_BITS-1:0] stage2_a_cross;
      reg [2*SQUARE_LOW-1:0] stage2_a_low;
      reg [2*(SQUARE_BITS-SQUARE_LOW)-1:0] stage2_b_high;
      reg [SQUARE_BITS-1:0] stage2_b_cross;
      reg [2*SQUARE_LOW-1:0] stage2_b_low;
      always @(posedge clk) begin
        stage2_a_high <= high_a * high_a;
        stage2_a_cross <= high_a * low_a;
        stage2_a_low <= low_a * low_a;
        stage2_b_high <= high_b * high_b;
        stage2_b_cross <= high_b * low_b;
        stage2_b_low <= low_b * low_b;
      end

      // stage 3: a**2 + b**2
      wire [RADICAND_BITS-1:0] square_a = (stage2_a_high << (2 * SQUARE_LOW)) + (stage2_a_cross << (SQUARE_LOW + 1)) + stage2_a_low;
      wire [RADICAND_BITS-1:0] square_b = (stage2_b_high << (2 * SQUARE_LOW)) + (stage2_b_cross << (SQUARE_LOW + 1)) + stage2_b_low;
      reg [RADICAND_BITS-1:0] stage3_radicand;
      always @(posedge clk) begin
        stage3_radicand <= square_a + square_b;
      end

      // stages 4 and 5: mantissa of C*ab
      wire [ROOT_BITS-1:0] root;
      wire [0:0] pair;
      dsu_sqrt #(
        .DE_FRAC_BITS(DE_FRAC_BITS),
        .RADICAND_BITS(RADICAND_BITS),
        .LOW_BITS(2 * SQUARE_BITS - 2),
        .PAIRS(2),
        .TABLE("root"),
        .INDEX_BITS(7),
        .ROOT_BITS(ROOT_BITS),
        .PAIR_BITS(1)
      ) u_chroma_root (
        .clk(clk),
        .radicand(stage3_radicand),
        .root(root),
        .pair(pair)
      );

      // sample flags and normalised components, delayed
      reg [4*9-1:0] shift_line;
      reg [15*9-1:0] norm_a_line;
      reg [15*9-1:0] norm_b_line;
      reg [9:0] negative_a_line;
      reg [9:0] negative_b_line;
      reg [9:0] zero_line;
      reg [9:0] axis_a_line;
      reg [9:0] axis_b_line;
      always @(posedge clk) begin
        shift_line <= {shift_line[4*8-1:0], stage1_shift};
        norm_a_line <= {norm_a_line[15*8-1:0], stage1_norm_a};
        norm_b_line <= {norm_b_line[15*8-1:0], stage1_norm_b};
        negative_a_line <= {negative_a_line[8:0], stage1_negative_a};
        negative_b_line <= {negative_b_line[8:0], stage1_negative_b};
        zero_line <= {zero_line[8:0], stage1_zero};
        axis_a_line <= {axis_a_line[8:0], stage1_axis_a};
        axis_b_line <= {axis_b_line[8:0], stage1_axis_b};
      end
      // line bit k - 2 holds the value of stage k
      wire [3:0] stage5_shift = shift_line[4*4-1:4*3];
      wire [14:0] stage9_norm_a = norm_a_line[15*8-1:15*7];
      wire [14:0] stage9_norm_b = norm_b_line[15*8-1:15*7];
      wire [14:0] stage8_norm_a = norm_a_line[15*7-1:15*6];

      // stage 6: C*ab with F - 1 fraction bits
      wire [4:0] denormalise = stage5_shift + 5'd1 - pair;
      assign chroma[sample] = {root, 4'b0000} >> denormalise;

      // stage 9: a G, split on G
      reg [15+G_BITS-G_LOW-1:0] stage9_scaled_high;
      reg [15+G_LOW-1:0] stage9_scaled_low;
      always @(posedge clk) begin
        stage9_scaled_high <= stage8_norm_a * g_factor[G_BITS-1:G_LOW];
        stage9_scaled_low <= stage8_norm_a * g_factor[G_LOW-1:0];
      end

      // stage 10: a' = a (1 + G) and the first rotation by 45 degrees,
      // x = a' + b and y = b - a', with a G floored at 9 fraction bits
      localparam START_BITS = F + 21;
      wire [START_BITS-1:0] term_a = stage9_norm_a << (F + 3);
      wire [START_BITS-1:0] term_b = stage9_norm_b << (F + 3);
      wire [START_BITS-1:0] term_scaled = (stage9_scaled_high << G_LOW) + stage9_scaled_low;
      wire [START_BITS-1:0] x_sum = term_a + term_b + term_scaled;
      wire signed [START_BITS-1:0] y_sum = term_b - term_a - term_scaled + 9'd511;

      reg [X_BITS-1:0] stage10_x;
      reg signed [Y_BITS-1:0] stage10_y;
      always @(posedge clk) begin
        stage10_x <= x_sum >> 9;
        stage10_y <= y_sum >>> 9;
      end

      // stages 11 to 16: CORDIC
      wire [X_BITS-1:0] x_end;
      wire [3:0] shift_end;
      dsu_cordic #(
        .DE_FRAC_BITS(DE_FRAC_BITS)
      ) u_cordic (
        .clk(clk),
        .x_start(stage10_x),
        .y_start(stage10_y),
        .negative_a(negative_a_line[8]),
        .negative_b(negative_b_line[8]),
        .zero(zero_line[8]),
        .axis_a(axis_a_line[8]),
        .axis_b(axis_b_line[8]),
        .shift(shift_line[4*9-1:4*8]),
        .hue(hue[sample]),
        .hue_zero(hue_zero[sample]),
        .x_end(x_end),
        .shift_end(shift_end),
        .residual(residual[sample])
      );

      // stage 16: K C' with F + 2 fraction bits, and the top of x for the
      // product x1 x2
      wire [X_BITS:0] x_doubled = {x_end, 1'b0};
      assign chroma_prime[sample] = x_doubled >> shift_end;
      reg [KEPT_BITS-1:0] stage16_kept_value;
      reg [3:0] stage16_shift_value;
      always @(posedge clk) begin
        stage16_kept_value <= x_end >> (X_BITS - KEPT_BITS);
        stage16_shift_value <= shift_end;
      end
      assign stage16_kept[sample] = stage16_kept_value;
      assign stage16_shift[sample] = stage16_shift_value;

    end
  endgenerate

  // stage 6: 2 Cbar
  reg [CHROMA_SUM_BITS-1:0] stage6_chroma_sum;
  always @(posedge clk) begin
    stage6_chroma_sum <= chroma[0] + chroma[1];
  end

  // stages 7 and 8: G, clamped at 2 Cbar = 256
  wire g_clamp = stage6_chroma_sum[CHROMA_SUM_BITS-1];
  wire [8:0] g_index = g_clamp ? 9'd255 : {1'b0, stage6_chroma_sum[CHROMA_SUM_BITS-2:F-1]};
  wire [F-1:0] g_fraction = g_clamp ? {1'b0, {(F-1){1'b1}}} : {1'b0, stage6_chroma_sum[F-2:0]};
  wire signed [F+5:0] g_value;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("g"),
    .FRACTION_BITS(F - 1),
    .FRACTION_WIDTH(F),
    .VALUE_BITS(F + 6),
    .SPLIT(0)
  ) u_g (
    .clk(clk),
    .index(g_index),
    .fraction(g_fraction),
    .negate(1'b0),
    .value(g_value)
  );

  wire [F+5:0] g_shifted = g_value >>> 1;
  assign g_factor = g_value[F+5] ? {G_BITS{1'b0}} : g_shifted[G_BITS-1:0];

  // ===========================================================================
  // Lightness: stages 1 to 6, then delayed to stage 22
  // ===========================================================================

  reg signed [16:0] stage1_light_offset;
  reg signed [15:0] stage1_delta_l;
  always @(posedge clk) begin
    stage1_light_offset <= $signed({2'b00, ref_l}) + $signed({2'b00, scan_l}) - 17'sd12800;
    stage1_delta_l <= $signed({1'b0, scan_l}) - $signed({1'b0, ref_l});
  end

  // stage 2: |L'bar - 50| with 8 fraction bits
  reg [15:0] stage2_light_distance;
  reg signed [15:0] stage2_delta_l;
  always @(posedge clk) begin
    stage2_light_distance <= stage1_light_offset[16] ? -stage1_light_offset : stage1_light_offset;
    stage2_delta_l <= stage1_delta_l;
  end

  // stages 3 and 4: 1 / S_L, segments of 1/4 below 64 and of 4 above
  wire light_far = stage2_light_distance[15] | stage2_light_distance[14];
  wire [8:0] light_index = light_far ? 9'd240 + stage2_light_distance[15:10] : {1'b0, stage2_light_distance[13:6]};
  wire [6:0] light_fraction = light_far ? {1'b0, stage2_light_distance[9:4]} : {1'b0, stage2_light_distance[5:0]};
  wire signed [LIGHT_BITS-1:0] light_weight;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("sl"),
    .FRACTION_BITS(6),
    .FRACTION_WIDTH(7),
    .VALUE_BITS(LIGHT_BITS),
    .SPLIT(0)
  ) u_sl (
    .clk(clk),
    .index(light_index),
    .fraction(light_fraction),
    .negate(1'b0),
    .value(light_weight)
  );

  reg signed [15:0] stage3_delta_l;
  reg signed [15:0] stage4_delta_l;
  always @(posedge clk) begin
    stage3_delta_l <= stage2_delta_l;
    stage4_delta_l <= stage3_delta_l;
  end

  // stages 5 and 6: u = delta L' / S_L with F + 2 fraction bits
  reg signed [16+LIGHT_BITS-LIGHT_LOW-1:0] stage5_light_high;
  reg signed [16+LIGHT_LOW:0] stage5_light_low;
  always @(posedge clk) begin
    stage5_light_high <= stage4_delta_l * $signed(light_weight[LIGHT_BITS-1:LIGHT_LOW]);
    stage5_light_low <= stage4_delta_l * $signed({1'b0, light_weight[LIGHT_LOW-1:0]});
  end

  wire signed [16+LIGHT_BITS:0] light_product = (stage5_light_high <<< LIGHT_LOW) + stage5_light_low;
  reg signed [TERM_BITS-1:0] stage6_term_l;
  always @(posedge clk) begin
    stage6_term_l <= light_product >>> 9;
  end

  // delay to stage 22
  reg [TERM_BITS*16-1:0] term_l_line;
  always @(posedge clk) begin
    term_l_line <= {term_l_line[TERM_BITS*15-1:0], stage6_term_l};
  end
  wire signed [TERM_BITS-1:0] stage22_term_l = term_l_line[TERM_BITS*16-1:TERM_BITS*15];

  // ===========================================================================
  // Stages 16 and 17: hue difference, mean hue, chroma difference and sum
  // ===========================================================================

  // stage 16: mean hue before the residual correction. Its half-turn branch
  // is taken here, from the hues without the residual, so that the T table
  // can be addressed in stage 17.
  wire zero_any15 = hue_zero[0] | hue_zero[1];
  wire signed [ANGLE_BITS:0] hue_difference = {1'b0, hue[1]} - {1'b0, hue[0]};
  wire [ANGLE_BITS:0] hue_sum = hue[0] + hue[1];
  wire signed [ANGLE_BITS+1:0] half_turn = 1 <<< (ANGLE_BITS - 1);
  wire signed [ANGLE_BITS+1:0] full_turn = 1 <<< ANGLE_BITS;
  wire hue_far = (hue_difference > half_turn) | (hue_difference < -half_turn);

  reg [ANGLE_BITS:0] stage16_mean_base;
  reg signed [ANGLE_BITS:0] stage16_hue_difference;
  reg stage16_zero_any;
  reg signed [X_BITS:0] stage16_delta_c;
  reg [X_BITS:0] stage16_sum_c;
  always @(posedge clk) begin
    stage16_delta_c <= {1'b0, chroma_prime[1]} - {1'b0, chroma_prime[0]};
    stage16_sum_c <= chroma_prime[0] + chroma_prime[1];
    if (zero_any15)
      stage16_mean_base <= {hue_sum[ANGLE_BITS-1:0], 1'b0};
    else
      stage16_mean_base <= {hue_sum[ANGLE_BITS] ^ hue_far, hue_sum[ANGLE_BITS-1:0]};
    stage16_hue_difference <= hue_difference;
    stage16_zero_any <= zero_any15;
  end

  // stage 17: corrections and the wrapped hue difference
  wire signed [RESIDUAL_BITS:0] residual_sum = residual[0] + residual[1];
  wire signed [RESIDUAL_BITS+1:0] mean_correction = stage16_zero_any ? residual_sum <<< 1 : residual_sum;
  wire signed [ANGLE_BITS:0] correction_wide = mean_correction;
  wire [ANGLE_BITS:0] mean_hue = stage16_mean_base + correction_wide;
  wire signed [ANGLE_BITS+1:0] difference_raw = stage16_hue_difference + residual[1] - residual[0];
  wire signed [ANGLE_BITS+1:0] difference_wrapped =
    (difference_raw > half_turn) ? difference_raw - full_turn :
    (difference_raw < -half_turn) ? difference_raw + full_turn : difference_raw;

  reg signed [ANGLE_BITS:0] stage17_difference;
  reg [ANGLE_BITS:0] stage17_mean_hue;
  reg signed [X_BITS:0] stage17_delta_c;
  reg [X_BITS:0] stage17_sum_c;
  always @(posedge clk) begin
    stage17_difference <= stage16_zero_any ? 0 : difference_wrapped;
    stage17_mean_hue <= mean_hue;
    stage17_delta_c <= stage16_delta_c;
    stage17_sum_c <= stage16_sum_c;
  end

  // ===========================================================================
  // Stages 17 to 22: K delta H' (W) from sqrt(x1 x2) and 2 sin(delta h' / 2)
  // ===========================================================================

  // stage 17: x1 x2 of the normalised CORDIC outputs, split on x2
  reg [2*KEPT_BITS-KEPT_LOW-1:0] stage17_product_high;
  reg [KEPT_BITS+KEPT_LOW-1:0] stage17_product_low;
  reg stage17_odd;
  reg [3:0] stage17_exponent;
  wire [4:0] shift_total = stage16_shift[0] + stage16_shift[1];
  always @(posedge clk) begin
    stage17_product_high <= stage16_kept[0] * stage16_kept[1][KEPT_BITS-1:KEPT_LOW];
    stage17_product_low <= stage16_kept[0] * stage16_kept[1][KEPT_LOW-1:0];
    stage17_odd <= shift_total[0];
    stage17_exponent <= (shift_total + shift_total[0]) >> 1;
  end

  // stage 18: product, doubled when the exponent sum is odd
  wire [PRODUCT_BITS-1:0] product_sum = (stage17_product_high << KEPT_LOW) + stage17_product_low;
  reg [PRODUCT_BITS-1:0] stage18_product;
  reg [3:0] stage18_exponent;
  always @(posedge clk) begin
    stage18_product <= product_sum << stage17_odd;
    stage18_exponent <= stage17_exponent;
  end

  // stages 19 and 20: mantissa of sqrt(x1 x2)
  wire [ROOT_BITS-1:0] root_s;
  wire [1:0] pair_s;
  dsu_sqrt #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .RADICAND_BITS(PRODUCT_BITS),
    .LOW_BITS(2 * KEPT_BITS - 6),
    .PAIRS(4),
    .TABLE("root"),
    .INDEX_BITS(7),
    .ROOT_BITS(ROOT_BITS),
    .PAIR_BITS(2)
  ) u_product_root (
    .clk(clk),
    .radicand(stage18_product),
    .root(root_s),
    .pair(pair_s)
  );

  reg [3:0] stage19_exponent;
  reg [3:0] stage20_exponent;
  always @(posedge clk) begin
    stage19_exponent <= stage18_exponent;
    stage20_exponent <= stage19_exponent;
  end

  // stages 18 to 20: 2 sin(phi) with phi = |delta h'| / 2, signed
  // one's complement of a negative difference, which saves a carry chain
  // ahead of the table
  wire [ANGLE_BITS:0] phi = stage17_difference ^ {(ANGLE_BITS+1){stage17_difference[ANGLE_BITS]}};
  wire signed [SINE_BITS-1:0] sine;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("sin"),
    .FRACTION_BITS(ANGLE_BITS - 8),
    .FRACTION_WIDTH(ANGLE_BITS - 7),
    .VALUE_BITS(SINE_BITS),
    .SPLIT(1)
  ) u_sin (
    .clk(clk),
    .index({1'b0, phi[ANGLE_BITS-1:ANGLE_BITS-8]}),
    .fraction({1'b0, phi[ANGLE_BITS-9:0]}),
    .negate(stage17_difference[ANGLE_BITS]),
    .value(sine)
  );

  // stage 21: W product, split on the sine
  reg [ROOT_BITS+SINE_BITS-SINE_LOW:0] stage21_weighted_high;
  reg [ROOT_BITS+SINE_LOW:0] stage21_weighted_low;
  reg [4:0] stage21_amount;
  always @(posedge clk) begin
    stage21_weighted_high <= $signed({1'b0, root_s}) * $signed(sine[SINE_BITS-1:SINE_LOW]);
    stage21_weighted_low <= $signed({1'b0, root_s}) * $signed({1'b0, sine[SINE_LOW-1:0]});
    stage21_amount <= stage20_exponent + F - pair_s;
  end

  // stage 22: W = K delta H' with F + 2 fraction bits
  wire signed [ROOT_BITS+SINE_BITS+1:0] weighted_sum = ($signed(stage21_weighted_high) <<< SINE_LOW) + $signed(stage21_weighted_low);
  reg signed [WEIGHTED_BITS-1:0] stage22_weighted;
  always @(posedge clk) begin
    stage22_weighted <= weighted_sum >>> stage21_amount;
  end

  // ===========================================================================
  // Stages 17 to 22: q = 1 / (K S_H) from p = 0.015 C'bar T = S_H - 1
  // ===========================================================================

  // stages 17 and 18: 0.015 T / K, segment of the uncorrected mean hue and
  // fraction of the corrected one
  wire signed [ANGLE_BITS-5:0] tw_fraction = $signed({3'b000, stage16_mean_base[ANGLE_BITS-9:0]}) + mean_correction;
  wire signed [TAU_BITS-1:0] tau;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("tw"),
    .FRACTION_BITS(ANGLE_BITS - 8),
    .FRACTION_WIDTH(ANGLE_BITS - 4),
    .VALUE_BITS(TAU_BITS),
    .SPLIT(0)
  ) u_tw (
    .clk(clk),
    .index(stage16_mean_base[ANGLE_BITS:ANGLE_BITS-8]),
    .fraction(tw_fraction),
    .negate(1'b0),
    .value(tau)
  );

  reg [X_BITS:0] stage18_sum_c;
  always @(posedge clk) begin
    stage18_sum_c <= stage17_sum_c;
  end

  // stage 19: p product, split on tau
  wire [X_BITS-3:0] sum_c_cut = stage18_sum_c[X_BITS:3];
  reg [X_BITS-2+TAU_BITS-TAU_LOW:0] stage19_p_high;
  reg [X_BITS-2+TAU_LOW:0] stage19_p_low;
  always @(posedge clk) begin
    stage19_p_high <= $signed({1'b0, sum_c_cut}) * $signed(tau[TAU_BITS-1:TAU_LOW]);
    stage19_p_low <= $signed({1'b0, sum_c_cut}) * $signed({1'b0, tau[TAU_LOW-1:0]});
  end

  // stage 20: p with F + 5 fraction bits
  wire signed [X_BITS+TAU_BITS:0] p_sum = ($signed(stage19_p_high) <<< TAU_LOW) + $signed(stage19_p_low);
  wire signed [X_BITS+TAU_BITS:0] p_shifted = p_sum >>> (F + 6);
  reg [P_BITS-1:0] stage20_p;
  always @(posedge clk) begin
    stage20_p <= p_shifted[P_BITS-1:0];
  end

  // stages 21 and 22: 1 / (K (1 + p)), mantissa and octave
  wire [P_BITS:0] sh_y = (1 << (F + 5)) + stage20_p;
  wire [1:0] sh_octave = sh_y[F+7] ? 2'd2 : (sh_y[F+6] ? 2'd1 : 2'd0);
  wire [F+5:0] sh_mantissa = sh_y[F+7] ? sh_y[F+7:2] : (sh_y[F+6] ? sh_y[F+6:1] : sh_y[F+5:0]);
  wire signed [RECIP_BITS-1:0] q_recip;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("recip"),
    .FRACTION_BITS(F - 1),
    .FRACTION_WIDTH(F),
    .VALUE_BITS(RECIP_BITS),
    .SPLIT(0)
  ) u_q (
    .clk(clk),
    .index({3'b000, sh_mantissa[F+4:F-1]}),
    .fraction({1'b0, sh_mantissa[F-2:0]}),
    .negate(1'b0),
    .value(q_recip)
  );

  reg [1:0] stage21_q_octave;
  reg [1:0] stage22_q_octave;
  always @(posedge clk) begin
    stage21_q_octave <= sh_octave;
    stage22_q_octave <= stage21_q_octave;
  end

  // ===========================================================================
  // Stages 18 to 23: R_T v = -sin(2 delta theta) R_C / (K S_C) K delta C'
  // ===========================================================================

  reg signed [X_BITS:0] stage18_delta_c;
  reg signed [X_BITS:0] stage19_delta_c;
  reg signed [X_BITS:0] stage20_delta_c;
  reg signed [X_BITS:0] stage21_delta_c;
  always @(posedge clk) begin
    stage18_delta_c <= stage17_delta_c;
    stage19_delta_c <= stage18_delta_c;
    stage20_delta_c <= stage19_delta_c;
    stage21_delta_c <= stage20_delta_c;
  end

  // stages 18 and 19: -sin(2 delta theta) on the corrected mean hue
  wire signed [ROTATION_BITS-1:0] rotation;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("rs"),
    .FRACTION_BITS(ANGLE_BITS - 8),
    .FRACTION_WIDTH(ANGLE_BITS - 7),
    .VALUE_BITS(ROTATION_BITS),
    .SPLIT(0)
  ) u_rs (
    .clk(clk),
    .index(stage17_mean_hue[ANGLE_BITS:ANGLE_BITS-8]),
    .fraction({1'b0, stage17_mean_hue[ANGLE_BITS-9:0]}),
    .negate(1'b0),
    .value(rotation)
  );

  // stage 17: segment of K C'bar for R_C and S_C, of 1/2 below 128, of 2
  // below 256 and of 8 above
  wire rc_far = stage16_sum_c[F+11];
  wire rc_middle = stage16_sum_c[F+10];
  wire [8:0] rc_segment = rc_far ? 9'd288 + stage16_sum_c[F+11:F+6] :
                          (rc_middle ? 9'd192 + stage16_sum_c[F+10:F+4] : {1'b0, stage16_sum_c[F+9:F+2]});
  wire [F+6:0] rc_offset = rc_far ? {1'b0, stage16_sum_c[F+5:0]} :
                           (rc_middle ? {1'b0, stage16_sum_c[F+3:0], 2'b00} : {1'b0, stage16_sum_c[F+1:0], 4'b0000});
  reg [8:0] rc_index;
  reg [F+6:0] rc_fraction;
  always @(posedge clk) begin
    rc_index <= rc_segment;
    rc_fraction <= rc_offset;
  end

  // stages 18 and 19: R_C / (K S_C)
  wire signed [RATIO_BITS-1:0] ratio;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("rc"),
    .FRACTION_BITS(F + 6),
    .FRACTION_WIDTH(F + 7),
    .VALUE_BITS(RATIO_BITS),
    .SPLIT(0)
  ) u_rc (
    .clk(clk),
    .index(rc_index),
    .fraction(rc_fraction),
    .negate(1'b0),
    .value(ratio)
  );

  // stage 20: rotation ratio, split on the ratio
  reg signed [ROTATION_BITS+RATIO_BITS-RATIO_LOW-1:0] stage20_rr_high;
  reg signed [ROTATION_BITS+RATIO_LOW:0] stage20_rr_low;
  always @(posedge clk) begin
    stage20_rr_high <= rotation * $signed(ratio[RATIO_BITS-1:RATIO_LOW]);
    stage20_rr_low <= rotation * $signed({1'b0, ratio[RATIO_LOW-1:0]});
  end

  // stage 21: rotation ratio with F + 7 fraction bits
  wire signed [ROTATION_BITS+RATIO_BITS:0] rr_sum = (stage20_rr_high <<< RATIO_LOW) + stage20_rr_low;
  reg signed [RR_BITS-1:0] stage21_rr;
  always @(posedge clk) begin
    stage21_rr <= rr_sum >>> (F + 2);
  end

  // stage 22: R_T v product, split on the rotation ratio
  reg signed [X_BITS+RR_BITS-RR_LOW:0] stage22_rt_high;
  reg signed [X_BITS+RR_LOW+1:0] stage22_rt_low;
  always @(posedge clk) begin
    stage22_rt_high <= stage21_delta_c * $signed(stage21_rr[RR_BITS-1:RR_LOW]);
    stage22_rt_low <= stage21_delta_c * $signed({1'b0, stage21_rr[RR_LOW-1:0]});
  end

  // stage 23: R_T v with F + 2 fraction bits
  wire signed [X_BITS+RR_BITS+1:0] rt_sum = (stage22_rt_high <<< RR_LOW) + stage22_rt_low;
  reg signed [TERM_BITS-1:0] stage23_term_r;
  always @(posedge clk) begin
    stage23_term_r <= rt_sum >>> (F + 7);
  end

  // ===========================================================================
  // Stages 18 to 22: v = K delta C' / (K S_C)
  // ===========================================================================

  // stages 18 and 19: 1 / (K S_C), on the argument of the R_C table
  wire signed [SC_BITS-1:0] sc_value;

  dsu_de_terms #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .TABLE("sc"),
    .FRACTION_BITS(F + 6),
    .FRACTION_WIDTH(F + 7),
    .VALUE_BITS(SC_BITS),
    .SPLIT(0)
  ) u_sc (
    .clk(clk),
    .index(rc_index),
    .fraction(rc_fraction),
    .negate(1'b0),
    .value(sc_value)
  );

  // stage 20: v product, split on the reciprocal
  reg signed [X_BITS+SC_BITS-SC_LOW:0] stage20_v_high;
  reg signed [X_BITS+SC_LOW+1:0] stage20_v_low;
  always @(posedge clk) begin
    stage20_v_high <= stage19_delta_c * $signed(sc_value[SC_BITS-1:SC_LOW]);
    stage20_v_low <= stage19_delta_c * $signed({1'b0, sc_value[SC_LOW-1:0]});
  end

  // stage 21: v with F + 2 fraction bits, held for stage 22
  wire signed [X_BITS+SC_BITS+1:0] v_sum = (stage20_v_high <<< SC_LOW) + stage20_v_low;
  reg signed [TERM_BITS-1:0] stage21_term_c;
  reg signed [TERM_BITS-1:0] stage22_term_c;
  always @(posedge clk) begin
    stage21_term_c <= v_sum >>> (F + 7);
    stage22_term_c <= stage21_term_c;
  end

  // ===========================================================================
  // Stages 23 to 26: block shift, w = W q and the sum of squares
  // ===========================================================================

  // stage 23: common right shift that keeps every term within NORM_BITS.
  // w is bounded by 1.22 times W >> (octave + 1), and R_T v by 1.73 v.
  wire [TERM_BITS-1:0] bound_l = stage22_term_l ^ {TERM_BITS{stage22_term_l[TERM_BITS-1]}};
  wire [TERM_BITS-1:0] bound_c = stage22_term_c ^ {TERM_BITS{stage22_term_c[TERM_BITS-1]}};
  wire [WEIGHTED_BITS-1:0] bound_w_full = stage22_weighted ^ {WEIGHTED_BITS{stage22_weighted[WEIGHTED_BITS-1]}};
  wire [WEIGHTED_BITS-1:0] bound_w = bound_w_full >> (stage22_q_octave + 1);
  wire [WEIGHTED_BITS-1:0] bound = bound_l | bound_c | bound_w;
  reg [2:0] shift_q;
  integer bit_index;
  always @* begin
    shift_q = 3'd0;
    for (bit_index = F + 4; bit_index < WEIGHTED_BITS; bit_index = bit_index + 1) begin
      if (bound[bit_index]) begin
        shift_q = bit_index - F - 3;
      end
    end
  end

  // stage 23: w product, split on q
  reg signed [WEIGHTED_BITS+RECIP_BITS-RECIP_LOW-1:0] stage23_w_high;
  reg signed [WEIGHTED_BITS+RECIP_LOW:0] stage23_w_low;
  reg [2:0] stage23_shift_q;
  reg [3:0] stage23_w_amount;
  reg signed [TERM_BITS-1:0] stage23_term_l;
  reg signed [TERM_BITS-1:0] stage23_term_c;
  always @(posedge clk) begin
    stage23_w_high <= stage22_weighted * $signed(q_recip[RECIP_BITS-1:RECIP_LOW]);
    stage23_w_low <= stage22_weighted * $signed({1'b0, q_recip[RECIP_LOW-1:0]});
    stage23_shift_q <= shift_q;
    stage23_w_amount <= stage22_q_octave + shift_q;
    stage23_term_l <= stage22_term_l;
    stage23_term_c <= stage22_term_c;
  end

  // stage 24: shifted terms with NORM_BITS each
  wire signed [WEIGHTED_BITS+RECIP_BITS+1:0] w_sum = (stage23_w_high <<< RECIP_LOW) + stage23_w_low;
  wire signed [WEIGHTED_BITS+RECIP_BITS+1:0] w_shifted = w_sum >>> (F + 5);
  reg signed [NORM_BITS-1:0] stage24_norm_l;
  reg signed [NORM_BITS-1:0] stage24_norm_c;
  reg signed [NORM_BITS-1:0] stage24_norm_h;
  reg signed [NORM_BITS-1:0] stage24_norm_r;
  always @(posedge clk) begin
    stage24_norm_l <= stage23_term_l >>> stage23_shift_q;
    stage24_norm_c <= stage23_term_c >>> stage23_shift_q;
    stage24_norm_h <= w_shifted >>> stage23_w_amount;
    stage24_norm_r <= stage23_term_r >>> stage23_shift_q;
  end

  // stage 25: squares as high**2, high low, low**2 and the rotation product
  // split on w
  wire [NORM_LOW-1:0] low_l = stage24_norm_l[NORM_LOW-1:0];
  wire [NORM_LOW-1:0] low_c = stage24_norm_c[NORM_LOW-1:0];
  wire [NORM_LOW-1:0] low_h = stage24_norm_h[NORM_LOW-1:0];
  wire signed [NORM_BITS-NORM_LOW-1:0] high_l = stage24_norm_l[NORM_BITS-1:NORM_LOW];
  wire signed [NORM_BITS-NORM_LOW-1:0] high_c = stage24_norm_c[NORM_BITS-1:NORM_LOW];
  wire signed [NORM_BITS-NORM_LOW-1:0] high_h = stage24_norm_h[NORM_BITS-1:NORM_LOW];
  wire signed [NORM_LOW:0] low_l_signed = {1'b0, low_l};
  wire signed [NORM_LOW:0] low_c_signed = {1'b0, low_c};
  wire signed [NORM_LOW:0] low_h_signed = {1'b0, low_h};
  reg signed [2*(NORM_BITS-NORM_LOW)-1:0] stage25_l_high;
  reg signed [NORM_BITS:0] stage25_l_cross;
  reg [2*NORM_LOW-1:0] stage25_l_low;
  reg signed [2*(NORM_BITS-NORM_LOW)-1:0] stage25_c_high;
  reg signed [NORM_BITS:0] stage25_c_cross;
  reg [2*NORM_LOW-1:0] stage25_c_low;
  reg signed [2*(NORM_BITS-NORM_LOW)-1:0] stage25_h_high;
  reg signed [NORM_BITS:0] stage25_h_cross;
  reg [2*NORM_LOW-1:0] stage25_h_low;
  reg signed [2*NORM_BITS-NORM_LOW-1:0] stage25_rotation_high;
  reg signed [NORM_BITS+NORM_LOW:0] stage25_rotation_low;
  always @(posedge clk) begin
    stage25_l_high <= high_l * high_l;
    stage25_l_cross <= high_l * low_l_signed;
    stage25_l_low <= low_l * low_l;
    stage25_c_high <= high_c * high_c;
    stage25_c_cross <= high_c * low_c_signed;
    stage25_c_low <= low_c * low_c;
    stage25_h_high <= high_h * high_h;
    stage25_h_cross <= high_h * low_h_signed;
    stage25_h_low <= low_h * low_h;
    stage25_rotation_high <= stage24_norm_r * high_h;
    stage25_rotation_low <= stage24_norm_r * low_h_signed;
  end

  // stage 26: u**2 + v**2 + w**2 + R_T v w, signed; the separately rounded
  // R_T v w can take it a few LSB below zero, and a negative sum is taken as
  // zero (delta E chapter, section 3)
  wire signed [TOTAL_BITS+1:0] total_sum =
      (stage25_l_high <<< (2 * NORM_LOW)) + (stage25_l_cross <<< (NORM_LOW + 1)) + $signed({1'b0, stage25_l_low})
    + (stage25_c_high <<< (2 * NORM_LOW)) + (stage25_c_cross <<< (NORM_LOW + 1)) + $signed({1'b0, stage25_c_low})
    + (stage25_h_high <<< (2 * NORM_LOW)) + (stage25_h_cross <<< (NORM_LOW + 1)) + $signed({1'b0, stage25_h_low})
    + (stage25_rotation_high <<< NORM_LOW) + stage25_rotation_low;
  reg [TOTAL_BITS-1:0] stage26_total;
  always @(posedge clk) begin
    stage26_total <= total_sum[TOTAL_BITS+1] ? {TOTAL_BITS{1'b0}} : total_sum[TOTAL_BITS-1:0];
  end

  reg [3*7-1:0] shift_q_line;
  always @(posedge clk) begin
    shift_q_line <= {shift_q_line[3*6-1:0], stage23_shift_q};
  end
  wire [2:0] stage29_shift_q = shift_q_line[3*6-1:3*5];

  // ===========================================================================
  // Stages 27 to 30: final square root, rounding and saturation
  // ===========================================================================

  wire [FINAL_BITS-1:0] final_root;
  wire [HALF_BITS-1:0] final_half;
  dsu_sqrt #(
    .DE_FRAC_BITS(DE_FRAC_BITS),
    .RADICAND_BITS(TOTAL_BITS),
    .LOW_BITS(0),
    .PAIRS(0),
    .TABLE("sqrt"),
    .INDEX_BITS(8),
    .ROOT_BITS(FINAL_BITS),
    .PAIR_BITS(HALF_BITS)
  ) u_final_root (
    .clk(clk),
    .radicand(stage26_total),
    .root(final_root),
    .pair(final_half)
  );

  // delta E = root 2**(shift_q - half - 1) with F fraction bits, rounded
  wire signed [6:0] exponent = $signed({4'b0000, stage29_shift_q}) - $signed({2'b00, final_half}) - 7'sd1;
  wire [6:0] right = -exponent - 7'sd1;
  wire [FINAL_BITS-1:0] rounded_half = final_root >> right;
  wire [FINAL_BITS:0] rounded_twice = rounded_half + 1'b1;
  wire [FINAL_BITS-1:0] rounded = rounded_twice[FINAL_BITS:1];
  wire [FINAL_BITS+2:0] raised = final_root << exponent[1:0];
  wire raised_over = raised[8+F];
  localparam [8+F-1:0] LIMIT = {(8+F){1'b1}};

  reg [8+F-1:0] stage30_delta_e;
  always @(posedge clk) begin
    if (exponent > 7'sd3)
      stage30_delta_e <= LIMIT;
    else if (exponent >= 7'sd0)
      stage30_delta_e <= raised_over ? LIMIT : raised[8+F-1:0];
    else
      stage30_delta_e <= rounded;
  end
  assign delta_e = stage30_delta_e;

endmodule
