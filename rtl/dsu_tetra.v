// ----------------------------------------------------------------------------
// dsu_tetra.v
// Tetrahedral interpolation of one colour table
// ----------------------------------------------------------------------------

module dsu_tetra (
  input  wire        clk,

  input  wire        read,
  input  wire [14:0] fraction,
  input  wire [2:0]  order,
  input  wire [7:0]  base_word,
  input  wire [1:0]  base_bank,

  input  wire        table_write,
  input  wire [9:0]  table_node,
  input  wire [31:0] table_data,

  output wire        table0_port0_enable,
  output wire        table0_port0_write,
  output wire [8:0]  table0_port0_address,
  output wire [31:0] table0_port0_write_data,
  input  wire [31:0] table0_port0_read_data,
  output wire        table0_port1_enable,
  output wire [8:0]  table0_port1_address,
  input  wire [31:0] table0_port1_read_data,

  output wire        table1_port0_enable,
  output wire        table1_port0_write,
  output wire [8:0]  table1_port0_address,
  output wire [31:0] table1_port0_write_data,
  input  wire [31:0] table1_port0_read_data,
  output wire        table1_port1_enable,
  output wire [8:0]  table1_port1_address,
  input  wire [31:0] table1_port1_read_data,

  output wire [14:0] lab_l,
  output wire [14:0] lab_a,
  output wire [14:0] lab_b
);

  // --------------------------------------------------------------------------
  // Stage 1: tetrahedron and bank addresses
  // --------------------------------------------------------------------------

  // order holds r >= g, r >= b and g >= b, ties going to the earlier axis
  wire red_ge_green  = order[2];
  wire red_ge_blue   = order[1];
  wire green_ge_blue = order[0];

  wire first_red   = red_ge_green & red_ge_blue;
  wire first_green = ~red_ge_green & green_ge_blue;
  wire first_blue  = ~red_ge_blue & ~green_ge_blue;
  wire last_red    = ~red_ge_green & ~red_ge_blue;
  wire last_green  = red_ge_green & ~green_ge_blue;
  wire last_blue   = red_ge_blue & green_ge_blue;
  wire middle_red   = ~first_red & ~last_red;
  wire middle_green = ~first_green & ~last_green;
  wire middle_blue  = ~first_blue & ~last_blue;

  // Node c(i) lies in bank (base_bank + i) mod 4, because a step along any
  // axis adds 1 mod 4 to the node number. Its word is base_word plus the
  // carry out of the bank field plus (offset(i) - i) / 4, which is one of
  // 0, 2, 20 and 22, so the addend needs only bits 4, 2, 1 and the carry.
  // The upper offset bit selects 20 and the lower one 2.
  wire [1:0] offset0 = 2'b00;
  wire [1:0] offset1 = {first_red, first_green};
  wire [1:0] offset2 = {~last_red, ~last_green};
  wire [1:0] offset3 = 2'b11;

  reg  [1:0] bank0_offset;
  reg  [1:0] bank1_offset;
  reg  [1:0] bank2_offset;
  reg  [1:0] bank3_offset;

  always @(*) begin
    case (base_bank)
      2'd0:    bank0_offset = offset0;
      2'd1:    bank0_offset = offset3;
      2'd2:    bank0_offset = offset2;
      default: bank0_offset = offset1;
    endcase
  end

  always @(*) begin
    case (base_bank)
      2'd0:    bank1_offset = offset1;
      2'd1:    bank1_offset = offset0;
      2'd2:    bank1_offset = offset3;
      default: bank1_offset = offset2;
    endcase
  end

  always @(*) begin
    case (base_bank)
      2'd0:    bank2_offset = offset2;
      2'd1:    bank2_offset = offset1;
      2'd2:    bank2_offset = offset0;
      default: bank2_offset = offset3;
    endcase
  end

  always @(*) begin
    case (base_bank)
      2'd0:    bank3_offset = offset3;
      2'd1:    bank3_offset = offset2;
      2'd2:    bank3_offset = offset1;
      default: bank3_offset = offset0;
    endcase
  end

  wire bank0_carry = base_bank != 2'd0;
  wire bank1_carry = base_bank[1];
  wire bank2_carry = base_bank == 2'd3;
  wire bank3_carry = 1'b0;

  wire [7:0] bank0_word = base_word + {3'b000, bank0_offset[1], 1'b0, bank0_offset[1], bank0_offset[0], bank0_carry};
  wire [7:0] bank1_word = base_word + {3'b000, bank1_offset[1], 1'b0, bank1_offset[1], bank1_offset[0], bank1_carry};
  wire [7:0] bank2_word = base_word + {3'b000, bank2_offset[1], 1'b0, bank2_offset[1], bank2_offset[0], bank2_carry};
  wire [7:0] bank3_word = base_word + {3'b000, bank3_offset[1], 1'b0, bank3_offset[1], bank3_offset[0], bank3_carry};

  // Table writes take port 0 of the macro that holds the node's bank.
  // Banks 0 and 1 are in table 0 and the odd bank is the upper half.
  wire [8:0] write_address = {table_node[0], table_node[9:2]};
  wire       write_table0  = table_write & ~table_node[1];
  wire       write_table1  = table_write & table_node[1];

  assign table0_port0_enable     = read | write_table0;
  assign table0_port0_write      = write_table0;
  assign table0_port0_address    = table_write ? write_address : {1'b0, bank0_word};
  assign table0_port0_write_data = table_data;
  assign table0_port1_enable     = read;
  assign table0_port1_address    = {1'b1, bank1_word};

  assign table1_port0_enable     = read | write_table1;
  assign table1_port0_write      = write_table1;
  assign table1_port0_address    = table_write ? write_address : {1'b0, bank2_word};
  assign table1_port0_write_data = table_data;
  assign table1_port1_enable     = read;
  assign table1_port1_address    = {1'b1, bank3_word};

  // sorted fractions f1 >= f2 >= f3
  wire [4:0] fraction_red   = fraction[14:10];
  wire [4:0] fraction_green = fraction[9:5];
  wire [4:0] fraction_blue  = fraction[4:0];

  wire [4:0] fraction_first  = ({5{first_red}} & fraction_red) | ({5{first_green}} & fraction_green) | ({5{first_blue}} & fraction_blue);
  wire [4:0] fraction_middle = ({5{middle_red}} & fraction_red) | ({5{middle_green}} & fraction_green) | ({5{middle_blue}} & fraction_blue);
  wire [4:0] fraction_last   = ({5{last_red}} & fraction_red) | ({5{last_green}} & fraction_green) | ({5{last_blue}} & fraction_blue);

  // --------------------------------------------------------------------------
  // Stages 2 and 3: table read and node capture
  // --------------------------------------------------------------------------

  reg [14:0] stage2_fraction;
  reg [1:0]  stage2_bank;
  reg [14:0] stage3_fraction;
  reg [1:0]  stage3_bank;

  always @(posedge clk) begin
    stage2_fraction <= {fraction_first, fraction_middle, fraction_last};
    stage2_bank     <= base_bank;
    stage3_fraction <= stage2_fraction;
    stage3_bank     <= stage2_bank;
  end

  // Read data is valid only from the falling edge to just after the next
  // rising edge, so every bit goes straight into its capture register.
  reg [29:0] bank0_node;
  reg [29:0] bank1_node;
  reg [29:0] bank2_node;
  reg [29:0] bank3_node;

  always @(posedge clk) begin
    bank0_node <= table0_port0_read_data[29:0];
    bank1_node <= table0_port1_read_data[29:0];
    bank2_node <= table1_port0_read_data[29:0];
    bank3_node <= table1_port1_read_data[29:0];
  end

  // --------------------------------------------------------------------------
  // Stage 4: bank rotation and node differences
  // --------------------------------------------------------------------------

  reg [29:0] node0;
  reg [29:0] node1;
  reg [29:0] node2;
  reg [29:0] node3;

  always @(*) begin
    case (stage3_bank)
      2'd0: begin
        node0 = bank0_node;
        node1 = bank1_node;
        node2 = bank2_node;
        node3 = bank3_node;
      end
      2'd1: begin
        node0 = bank1_node;
        node1 = bank2_node;
        node2 = bank3_node;
        node3 = bank0_node;
      end
      2'd2: begin
        node0 = bank2_node;
        node1 = bank3_node;
        node2 = bank0_node;
        node3 = bank1_node;
      end
      default: begin
        node0 = bank3_node;
        node1 = bank0_node;
        node2 = bank1_node;
        node3 = bank2_node;
      end
    endcase
  end

  reg [29:0] stage4_base;
  reg [32:0] stage4_difference1;
  reg [32:0] stage4_difference2;
  reg [32:0] stage4_difference3;
  reg [14:0] stage4_fraction;

  always @(posedge clk) begin
    stage4_fraction <= stage3_fraction;
  end

  // --------------------------------------------------------------------------
  // Stages 4 to 6 for each of L*, a*, b*
  // --------------------------------------------------------------------------

  // one fraction bit times a difference, sign bit inverted
  function [14:0] product_row;
    input [10:0] difference;
    input        select;
    begin
      product_row = {4'b0000, ~(select & difference[10]), {10{select}} & difference[9:0]};
    end
  endfunction

  // 3:2 compressor on 15-bit vectors, carry in the upper half
  function [29:0] compress;
    input [14:0] first;
    input [14:0] second;
    input [14:0] third;
    reg   [14:0] majority;
    begin
      majority = (first & second) | (first & third) | (second & third);
      compress = {majority[13:0], 1'b0, first ^ second ^ third};
    end
  endfunction

  // Each sum is 32 c0 plus three products of an 11-bit signed difference
  // and a 5-bit fraction: 16 rows, reduced to two at stage 5 and added at
  // stage 6, all mod 2^15, which holds every result exactly. Each product
  // row carries its sign bit inverted and no extension above it, which
  // costs 2^15 - 2^10 a product, so 3 x 2^10 mod 2^15 is added to the base
  // row (the base node plus 96).
  reg [44:0] stage5_sum;
  reg [44:0] stage5_carry;
  reg [44:0] stage6_lab;

  genvar component;
  generate
    for (component = 0; component < 3; component = component + 1) begin : lab
      localparam LOW = 10 * component;

      // L* (component 2) is unsigned, a* and b* are two's complement
      wire        signed_node = component != 2;
      wire [10:0] value0 = {signed_node & node0[LOW + 9], node0[LOW +: 10]};
      wire [10:0] value1 = {signed_node & node1[LOW + 9], node1[LOW +: 10]};
      wire [10:0] value2 = {signed_node & node2[LOW + 9], node2[LOW +: 10]};
      wire [10:0] value3 = {signed_node & node3[LOW + 9], node3[LOW +: 10]};

      always @(posedge clk) begin
        stage4_base[LOW +: 10]                   <= node0[LOW +: 10] + 10'd96;
        stage4_difference1[11 * component +: 11] <= value1 - value0;
        stage4_difference2[11 * component +: 11] <= value2 - value1;
        stage4_difference3[11 * component +: 11] <= value3 - value2;
      end

      wire [10:0] difference1 = stage4_difference1[11 * component +: 11];
      wire [10:0] difference2 = stage4_difference2[11 * component +: 11];
      wire [10:0] difference3 = stage4_difference3[11 * component +: 11];
      wire [4:0]  weight1 = stage4_fraction[14:10];
      wire [4:0]  weight2 = stage4_fraction[9:5];
      wire [4:0]  weight3 = stage4_fraction[4:0];

      // partial products
      wire [14:0] row0  = {stage4_base[LOW +: 10], 5'b00000};
      wire [14:0] row1  = product_row(difference1, weight1[0]);
      wire [14:0] row2  = product_row(difference1, weight1[1]) << 1;
      wire [14:0] row3  = product_row(difference1, weight1[2]) << 2;
      wire [14:0] row4  = product_row(difference1, weight1[3]) << 3;
      wire [14:0] row5  = product_row(difference1, weight1[4]) << 4;
      wire [14:0] row6  = product_row(difference2, weight2[0]);
      wire [14:0] row7  = product_row(difference2, weight2[1]) << 1;
      wire [14:0] row8  = product_row(difference2, weight2[2]) << 2;
      wire [14:0] row9  = product_row(difference2, weight2[3]) << 3;
      wire [14:0] row10 = product_row(difference2, weight2[4]) << 4;
      wire [14:0] row11 = product_row(difference3, weight3[0]);
      wire [14:0] row12 = product_row(difference3, weight3[1]) << 1;
      wire [14:0] row13 = product_row(difference3, weight3[2]) << 2;
      wire [14:0] row14 = product_row(difference3, weight3[3]) << 3;
      wire [14:0] row15 = product_row(difference3, weight3[4]) << 4;

      // reduction 16 to 11
      wire [29:0] level1_a = compress(row1, row2, row3);
      wire [29:0] level1_b = compress(row4, row5, row6);
      wire [29:0] level1_c = compress(row7, row8, row9);
      wire [29:0] level1_d = compress(row10, row11, row12);
      wire [29:0] level1_e = compress(row13, row14, row15);

      // 11 to 8
      wire [29:0] level2_a = compress(level1_a[14:0], level1_a[29:15], level1_b[14:0]);
      wire [29:0] level2_b = compress(level1_b[29:15], level1_c[14:0], level1_c[29:15]);
      wire [29:0] level2_c = compress(level1_d[14:0], level1_d[29:15], level1_e[14:0]);

      // 8 to 6
      wire [29:0] level3_a = compress(level2_a[14:0], level2_a[29:15], level2_b[14:0]);
      wire [29:0] level3_b = compress(level2_b[29:15], level2_c[14:0], level2_c[29:15]);

      // 6 to 4
      wire [29:0] level4_a = compress(level3_a[14:0], level3_a[29:15], level3_b[14:0]);
      wire [29:0] level4_b = compress(level3_b[29:15], level1_e[29:15], row0);

      // 4 to 3, 3 to 2
      wire [29:0] level5 = compress(level4_a[14:0], level4_a[29:15], level4_b[14:0]);
      wire [29:0] level6 = compress(level5[14:0], level5[29:15], level4_b[29:15]);

      always @(posedge clk) begin
        stage5_sum[15 * component +: 15]   <= level6[14:0];
        stage5_carry[15 * component +: 15] <= level6[29:15];
        stage6_lab[15 * component +: 15]   <= stage5_sum[15 * component +: 15] + stage5_carry[15 * component +: 15];
      end
    end
  endgenerate

  assign lab_l = stage6_lab[44:30];
  assign lab_a = stage6_lab[29:15];
  assign lab_b = stage6_lab[14:0];

endmodule
