// ===========================================================================
// scan_shift_tb.sv
// Scan shift testbench for the stitched DSU netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS     = 8;
  localparam PX_CHAINS  = 7;
  localparam PERIOD     = 50.0;
  localparam REC_OFFSET = 17.0;
  localparam LEAD       = 8;

  reg              clk_px     = 1'b0;
  reg              clk_rec    = 1'b0;
  reg  [CHAINS-1:0] scan_in   = '0;
  wire [CHAINS-1:0] scan_out;
  wire             score_out_valid;
  wire [15:0]      score_out_data;
  wire             rec_tvalid;
  wire [31:0]      rec_tdata;
  wire             rec_tlast;
  wire             rec_tuser;

  // ------------------------------------------------------------------------
  // Design in shift mode
  // ------------------------------------------------------------------------

  dsu dut (
    .clk_px          (clk_px),
    .clk_rec         (clk_rec),
    .rst_px_n        (1'b1),
    .rst_rec_n       (1'b1),
    .px_in_valid     (1'b0),
    .px_in_data      (56'd0),
    .score_out_valid (score_out_valid),
    .score_out_data  (score_out_data),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (1'b0),
    .rec_tdata       (rec_tdata),
    .rec_tlast       (rec_tlast),
    .rec_tuser       (rec_tuser),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks at the 20 MHz shift rate, clk_rec a fraction of a cycle later
  always #(PERIOD / 2) clk_px = ~clk_px;

  initial begin
    #(REC_OFFSET);
    forever #(PERIOD / 2) clk_rec = ~clk_rec;
  end

  // ------------------------------------------------------------------------
  // Chain plan
  // ------------------------------------------------------------------------

  integer length   [CHAINS];
  integer inverted [CHAINS];
  integer shifts   [CHAINS];
  integer errors   [CHAINS];
  integer checked  [CHAINS];
  bit     done     [CHAINS];
  integer chain_index;
  string  name;

  initial begin
    for (chain_index = 0; chain_index < CHAINS; chain_index++) begin
      name = $sformatf("length%0d=%%d", chain_index);
      if (!$value$plusargs(name, length[chain_index])) begin
        $display("scan-shift FAIL no +length%0d", chain_index);
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain_index);
      if (!$value$plusargs(name, inverted[chain_index])) begin
        inverted[chain_index] = 0;
      end
      shifts[chain_index]  = 3 * length[chain_index] + 2 * LEAD;
      errors[chain_index]  = 0;
      checked[chain_index] = 0;
      done[chain_index]    = 0;
    end
  end

  // Pattern: 0011 repeated for the chain length and a lead, then its
  // complement, so that the seam pins the delay to exactly one length.
  function automatic bit pattern(input integer chain, input integer position);
    bit value;
    value = (position % 4) >= 2;
    if (position >= length[chain] + LEAD) begin
      value = ~value;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------

  // Output is sampled and the next input driven at each falling edge, half a
  // cycle clear of the capturing rising edge.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
    wire    clock = (chain < PX_CHAINS) ? clk_px : clk_rec;
    integer edge_count = 0;
    bit     expected;

    always @(negedge clock) begin
      if (!done[chain]) begin
        if (edge_count >= length[chain]) begin
          expected = pattern(chain, edge_count - length[chain]) ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan-shift miss chain %0d shift %0d: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (edge_count < shifts[chain]) begin
          scan_in[chain] <= pattern(chain, edge_count);
          edge_count++;
        end else begin
          done[chain] = 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  integer total_errors;
  integer short_chains;
  integer longest;

  initial begin
    #1;
    longest = 0;
    for (chain_index = 0; chain_index < CHAINS; chain_index++) begin
      if (shifts[chain_index] > longest) longest = shifts[chain_index];
    end
    #(PERIOD * (longest + 4));

    total_errors = 0;
    short_chains = 0;
    for (chain_index = 0; chain_index < CHAINS; chain_index++) begin
      $display("chain %0d length %0d shifts %0d checked %0d wrong %0d", chain_index,
               length[chain_index], shifts[chain_index], checked[chain_index], errors[chain_index]);
      if (!done[chain_index] || checked[chain_index] != shifts[chain_index] - length[chain_index] + 1) begin
        $display("scan-shift miss chain %0d checked %0d bits of %0d", chain_index,
                 checked[chain_index], shifts[chain_index] - length[chain_index] + 1);
        short_chains++;
      end
      total_errors += errors[chain_index];
    end

    if (total_errors != 0) begin
      $display("scan-shift FAIL %0d shifted bits differ from the pattern", total_errors);
    end else if (short_chains != 0) begin
      $display("scan-shift FAIL %0d chains were not shifted to the end", short_chains);
    end else begin
      $display("scan-shift PASS %0d chains, each pattern seen after exactly its chain length", CHAINS);
    end
    $finish;
  end

endmodule
