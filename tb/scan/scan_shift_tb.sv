// Scan shift of the routed row at gate level
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECK_MARGIN = 64;
  localparam int DOMAIN_PULSES = 32;
  localparam int REPORT_LIMIT = 10;

  logic scan_clk = 1'b0;
  logic [1:0] scan_clk_en = 2'b11;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int errors = 0;

  // Functional clocks and resets are held: in test mode the clock selects
  // pass scan_clk alone, and with scan_en high no flop reads its D pin.
  rtr_row dut (
    .clk(1'b0),
    .ring_clk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_clk_en(scan_clk_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_in_valid(1'b0),
    .west_in_flit('0),
    .west_out_credit('0),
    .west_express_in_valid('0),
    .west_express_in_flit('0),
    .west_express_out_credit('0),
    .east_in_valid(1'b0),
    .east_in_flit('0),
    .east_out_credit('0),
    .east_express_in_valid('0),
    .east_express_in_flit('0),
    .east_express_out_credit('0),
    .north_in_valid('0),
    .north_in_flit('0),
    .north_out_credit('0),
    .south_in_valid('0),
    .south_in_flit('0),
    .south_out_credit('0),
    .local_in_valid('0),
    .local_in_flit('0),
    .local_out_credit('0),
    .ring_in_valid(1'b0),
    .ring_in_data('0)
  );

  // every scan flop's QN and SI, core domain first, from the netlists
  `include "scan_flops.svh"

  logic [SCAN_COUNT-1:0] core_mask;

  initial begin
    core_mask = '0;
    for (int i = 0; i < CORE_COUNT; i++) begin
      core_mask[i] = 1'b1;
    end
  end

  // One scan_clk cycle of 10 ns. With a check, every flop of a pulsed domain
  // must take the inverse of what its SI held before the edge, and every
  // other flop must keep its value. SI is read late in the low phase because
  // a lockup latch only passes its new bit while the clock is low.
  int changed_bits;

  task automatic shift_cycle(input logic [CHAINS-1:0] bits, input bit check, output logic [CHAINS-1:0] observed);
    logic [SCAN_COUNT-1:0] si_before;
    logic [SCAN_COUNT-1:0] qn_before;
    logic [SCAN_COUNT-1:0] si_after;
    logic [SCAN_COUNT-1:0] qn_after;
    logic [SCAN_COUNT-1:0] pulsed;
    logic [SCAN_COUNT-1:0] expected;
    int reported;

    scan_in = bits;
    #4;
    if (check) begin
      sample_flops(qn_before, si_before);
    end
    #1 scan_clk = 1'b1;
    #4;
    observed = scan_out;
    if (check) begin
      sample_flops(qn_after, si_after);
      pulsed = (scan_clk_en[0] ? core_mask : '0) | (scan_clk_en[1] ? ~core_mask : '0);
      expected = (pulsed & ~si_before) | (~pulsed & qn_before);
      if (qn_after !== expected) begin
        reported = 0;
        for (int i = 0; i < SCAN_COUNT && reported < REPORT_LIMIT; i++) begin
          if (qn_after[i] !== expected[i]) begin
            $display("flop %0d (%s) QN %b, expected %b, SI before %b, pulsed %b", i,
                     i < CORE_COUNT ? "core" : "ring", qn_after[i], expected[i], si_before[i], pulsed[i]);
            reported++;
          end
        end
        errors++;
      end
      changed_bits += $countones((qn_after ^ qn_before) & pulsed);
      if (unknown_bits(qn_after) != 0) begin
        $display("%0d flops unknown", unknown_bits(qn_after));
        errors++;
      end
    end
    #1 scan_clk = 1'b0;
  endtask

  function automatic int unknown_bits(input logic [SCAN_COUNT-1:0] value);
    int count = 0;
    for (int i = 0; i < SCAN_COUNT; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  // Case a: both domains. A chain of L stages shows its first bit after L
  // edges; from then on every bit must come out in order, inverted or not
  // according to the chain. Length and inversion must match the chain as
  // traced through the netlists.
  logic [CHAINS-1:0] shifted [$];
  int length [CHAINS];
  logic parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  task automatic case_both();
    int cycle = 0;
    int longest = 0;
    int total = 0;
    bit done = 0;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] observed;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      checked[c] = 0;
      mismatches[c] = 0;
    end
    scan_clk_en = 2'b11;
    while (!done) begin
      bits = $urandom;
      shifted.push_back(bits);
      shift_cycle(bits, 1'b0, observed);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0 && !$isunknown(observed[c])) begin
          length[c] = cycle + 1;
          parity[c] = observed[c] ^ shifted[0][CHAIN_START[c]];
          longest = length[c] > longest ? length[c] : longest;
        end
        if (length[c] != 0) begin
          if (observed[c] !== (shifted[cycle - length[c] + 1][CHAIN_START[c]] ^ parity[c])) begin
            if (mismatches[c] < REPORT_LIMIT) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", c, cycle, observed[c],
                       shifted[cycle - length[c] + 1][CHAIN_START[c]] ^ parity[c]);
            end
            mismatches[c]++;
          end
          checked[c]++;
        end
      end
      cycle++;
      done = 1;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0 || checked[c] < longest + CHECK_MARGIN) begin
          done = 0;
        end
      end
      if (cycle > FLOP_COUNT + CHECK_MARGIN) begin
        $display("chains still unknown at scan_out after %0d cycles", cycle);
        errors++;
        done = 1;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d from scan_in[%0d] length %0d (netlist %0d) inversion %b (netlist %b) checked %0d bits mismatches %0d",
               c, CHAIN_START[c], length[c], CHAIN_LENGTH[c], parity[c], CHAIN_INVERSION[c], checked[c], mismatches[c]);
      total += length[c];
      if (length[c] != CHAIN_LENGTH[c] || parity[c] !== CHAIN_INVERSION[c] || mismatches[c] != 0) begin
        errors++;
      end
    end
    $display("FLOPS chains %0d netlist %0d (row %0d, tile %0d x 8)", total, FLOP_COUNT, ROW_FLOPS, TILE_FLOPS);
    if (total != FLOP_COUNT || SCAN_COUNT != FLOP_COUNT) begin
      $display("chain lengths add up to %0d, the netlists hold %0d flops of which %0d scan", total,
               FLOP_COUNT, SCAN_COUNT);
      errors++;
    end
    $display("CASE both: %0d cycles", cycle);
  endtask

  // Every domain alone, then both, with each flop checked at each edge
  task automatic case_pulsed(input logic [1:0] enables, input string name);
    int errors_at_start = errors;
    logic [CHAINS-1:0] observed;
    scan_clk_en = enables;
    changed_bits = 0;
    for (int i = 0; i < DOMAIN_PULSES; i++) begin
      shift_cycle($urandom, 1'b1, observed);
    end
    if (changed_bits == 0) begin
      $display("no pulsed flop changed with scan_clk_en %b", enables);
      errors++;
    end
    $display("CASE %s pulsed: scan_clk_en %b, %0d pulses, %0d core and %0d ring flops checked, %0d bit changes, %s",
             name, enables, DOMAIN_PULSES, CORE_COUNT, SCAN_COUNT - CORE_COUNT, changed_bits,
             errors == errors_at_start ? "pass" : "FAIL");
  endtask

  initial begin
    void'($urandom(1));
    changed_bits = 0;
    #10;
    case_both();
    case_pulsed(2'b11, "both");
    case_pulsed(2'b01, "core");
    case_pulsed(2'b10, "ring");
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d scan checks failed", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
