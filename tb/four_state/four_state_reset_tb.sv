// Four-state reset of the row: no control output unknown after reset
`timescale 1ns/1ps

module four_state_reset_tb;

  import rtr_pkg::*;

  localparam real CLK_HALF_NS = 0.476;
  localparam real RING_HALF_NS = 4.0;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_LEAVE_CYCLES = 4;
  localparam int RING_LEAVE_CYCLES = 4;
  localparam int CREDIT_WAIT_CYCLES = 64;
  localparam int SETTLE_CYCLES = 8;
  localparam int CREDIT_BITS = 3 + 3 + 12 + 12 + 24 + 24 + 24;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;
  always #(RING_HALF_NS) ring_clk = !ring_clk;
  always #(SCAN_HALF_NS) scan_clk = !scan_clk;

  // inputs at their idle values
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;

  // control outputs
  logic [2:0] west_in_credit;
  logic west_out_valid;
  logic [11:0] west_express_in_credit;
  logic [3:0] west_express_out_valid;
  logic [2:0] east_in_credit;
  logic east_out_valid;
  logic [11:0] east_express_in_credit;
  logic [3:0] east_express_out_valid;
  logic [23:0] north_in_credit;
  logic [7:0] north_out_valid;
  logic [23:0] south_in_credit;
  logic [7:0] south_out_valid;
  logic [23:0] local_in_credit;
  logic [7:0] local_out_valid;
  logic ring_out_valid;
  logic [7:0] scan_out;

  // data outputs, qualified by their valid bits and not checked
  logic [71:0] west_out_flit;
  logic [287:0] west_express_out_flit;
  logic [71:0] east_out_flit;
  logic [287:0] east_express_out_flit;
  logic [575:0] north_out_flit;
  logic [575:0] south_out_flit;
  logic [575:0] local_out_flit;
  logic [RING_WIDTH-1:0] ring_out_data;

  rtr_row dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk_en(2'b00),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .west_in_valid(1'b0),
    .west_in_flit('0),
    .west_in_credit(west_in_credit),
    .west_out_valid(west_out_valid),
    .west_out_flit(west_out_flit),
    .west_out_credit('0),
    .west_express_in_valid('0),
    .west_express_in_flit('0),
    .west_express_in_credit(west_express_in_credit),
    .west_express_out_valid(west_express_out_valid),
    .west_express_out_flit(west_express_out_flit),
    .west_express_out_credit('0),
    .east_in_valid(1'b0),
    .east_in_flit('0),
    .east_in_credit(east_in_credit),
    .east_out_valid(east_out_valid),
    .east_out_flit(east_out_flit),
    .east_out_credit('0),
    .east_express_in_valid('0),
    .east_express_in_flit('0),
    .east_express_in_credit(east_express_in_credit),
    .east_express_out_valid(east_express_out_valid),
    .east_express_out_flit(east_express_out_flit),
    .east_express_out_credit('0),
    .north_in_valid('0),
    .north_in_flit('0),
    .north_in_credit(north_in_credit),
    .north_out_valid(north_out_valid),
    .north_out_flit(north_out_flit),
    .north_out_credit('0),
    .south_in_valid('0),
    .south_in_flit('0),
    .south_in_credit(south_in_credit),
    .south_out_valid(south_out_valid),
    .south_out_flit(south_out_flit),
    .south_out_credit('0),
    .local_in_valid('0),
    .local_in_flit('0),
    .local_in_credit(local_in_credit),
    .local_out_valid(local_out_valid),
    .local_out_flit(local_out_flit),
    .local_out_credit('0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  logic [CREDIT_BITS-1:0] credits;

  assign credits = {west_in_credit, east_in_credit, west_express_in_credit, east_express_in_credit,
                    north_in_credit, south_in_credit, local_in_credit};

  // Every control output is sampled in the middle of the core cycle, where
  // the outputs of both clock domains are settled. Each side is checked from
  // the cycle in which it has left its reset.
  bit core_checked = 0;
  bit ring_checked = 0;
  int errors = 0;
  int samples = 0;
  int credit_pulses [CREDIT_BITS];

  task automatic report_unknown(input string name, input logic [575:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        $display("%t: %s[%0d] is %b", $realtime, name, i, value[i]);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_outputs();
    if (ring_checked) begin
      report_unknown("ring_out_valid", 576'(ring_out_valid), 1);
    end
    if (!core_checked) begin
      return;
    end
    report_unknown("west_in_credit", 576'(west_in_credit), 3);
    report_unknown("west_out_valid", 576'(west_out_valid), 1);
    report_unknown("west_express_in_credit", 576'(west_express_in_credit), 12);
    report_unknown("west_express_out_valid", 576'(west_express_out_valid), 4);
    report_unknown("east_in_credit", 576'(east_in_credit), 3);
    report_unknown("east_out_valid", 576'(east_out_valid), 1);
    report_unknown("east_express_in_credit", 576'(east_express_in_credit), 12);
    report_unknown("east_express_out_valid", 576'(east_express_out_valid), 4);
    report_unknown("north_in_credit", 576'(north_in_credit), 24);
    report_unknown("north_out_valid", 576'(north_out_valid), 8);
    report_unknown("south_in_credit", 576'(south_in_credit), 24);
    report_unknown("south_out_valid", 576'(south_out_valid), 8);
    report_unknown("local_in_credit", 576'(local_in_credit), 24);
    report_unknown("local_out_valid", 576'(local_out_valid), 8);
    report_unknown("scan_out", 576'(scan_out), 8);

    // The congestion outputs of the tiles and the row summary returned to
    // them have no row port, so they are read inside the row.
    report_unknown("tile_congestion", 576'(dut.tile_congestion), 2 * NUM_TILES);
    report_unknown("row_congestion", 576'(dut.row_congestion), 8);
  endtask

  always @(negedge clk) begin
    check_outputs();
    if (core_checked) begin
      samples++;
      for (int i = 0; i < CREDIT_BITS; i++) begin
        credit_pulses[i] += (credits[i] === 1'b1);
      end
    end
  end

  // no port may move while the row is unconfigured
  task automatic check_idle(input string when);
    int pulses = 0;
    for (int i = 0; i < CREDIT_BITS; i++) begin
      pulses += credit_pulses[i];
    end
    if (pulses != 0 || west_out_valid || east_out_valid || |west_express_out_valid
        || |east_express_out_valid || |north_out_valid || |south_out_valid || |local_out_valid) begin
      $display("%t: %s, %0d credit pulses or a valid flit from an unconfigured row", $realtime, when, pulses);
      errors++;
    end
  endtask

  // one ring frame of op, node and address to this row
  task automatic ring_frame(input logic [1:0] op, input logic [3:0] node, input logic [7:0] addr,
                            input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = '0;
    ring_in_data[RING_OP_LSB +: 2] = op;
    ring_in_data[RING_NODE_LSB +: 4] = node;
    ring_in_data[RING_ADDR_LSB +: 8] = addr;
    ring_in_data[RING_DATA_LSB +: 32] = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic checkpoint(input string when);
    int errors_at_start = errors;
    check_outputs();
    $display("CHECK %s at %t: %0d control output bits checked, %s", when, $realtime,
             CREDIT_BITS + 1 + 1 + 4 + 4 + 8 + 8 + 8 + 1 + 8 + 2 * NUM_TILES + 8, errors == errors_at_start ? "pass" : "FAIL");
  endtask

  initial begin
    int total;

    $timeformat(-9, 1, " ns", 0);
    $display("CONTROL west_in_credit east_in_credit west_express_in_credit east_express_in_credit");
    $display("CONTROL north_in_credit south_in_credit local_in_credit");
    $display("CONTROL west_out_valid east_out_valid west_express_out_valid east_express_out_valid");
    $display("CONTROL north_out_valid south_out_valid local_out_valid ring_out_valid scan_out");
    $display("CONTROL tile_congestion row_congestion (inside the row)");
    for (int i = 0; i < CREDIT_BITS; i++) begin
      credit_pulses[i] = 0;
    end

    // both resets at their minimum lengths from power-up, each side checked
    // from the cycle after it leaves reset
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CORE_LEAVE_CYCLES + 1) @(posedge clk);
        core_checked = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_LEAVE_CYCLES + 1) @(posedge ring_clk);
        ring_checked = 1;
      end
    join
    @(posedge clk);
    checkpoint("after reset");

    // unconfigured through the initial-credit wait, counted from the core's
    // own reset exit
    repeat (CREDIT_WAIT_CYCLES + SETTLE_CYCLES) @(posedge clk);
    checkpoint("after the initial-credit wait");
    check_idle("after the initial-credit wait");

    // Enable every tile over the ring, so that the initial credits go out
    ring_frame(RING_WRITE, RING_NODE_ALL, REG_CTRL, 32'h1);
    ring_frame(RING_UPDATE, RING_NODE_ALL, 8'h00, 32'h0);
    repeat (2 * NUM_TILES + 8) @(posedge ring_clk);
    checkpoint("after configuration");

    // An if on an unknown condition takes its else branch, so a wait counter
    // left unknown shows as missing credits rather than as X. The initial
    // pulses are counted for that reason.
    total = 0;
    for (int i = 0; i < CREDIT_BITS; i++) begin
      total += credit_pulses[i];
      if (credit_pulses[i] != BUFFER_DEPTH) begin
        $display("credit bit %0d: %0d initial pulses, expected %0d", i, credit_pulses[i], BUFFER_DEPTH);
        errors++;
      end
    end
    $display("CREDITS %0d pulses on %0d credit bits, %0d each expected", total, CREDIT_BITS, BUFFER_DEPTH);
    $display("SAMPLES %0d core cycles checked", samples);

    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("%0d four-state checks failed", errors);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("four-state reset run did not finish");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
