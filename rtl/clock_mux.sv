// Root clock select between the functional clock and a gated scan clock
module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_clk_enable,
  output logic clk_out
);

  logic gated_scan_clk;
  logic functional_select;

  // The gate's own test enable stays low so that scan_clk_enable alone
  // decides whether this domain sees scan_clk during a capture cycle.
  ICGx1_ASAP7_75t_L u_scan_gate (
    .CLK(scan_clk),
    .ENA(scan_clk_enable),
    .SE(1'b0),
    .GCLK(gated_scan_clk)
  );

  assign functional_select = !test_mode;

  // One AND-OR cell keeps the select in a single cell on the clock path.
  // test_mode is static in each mode, so the select never switches under a running clock.
  AO22x2_ASAP7_75t_L u_select (
    .A1(functional_clk),
    .A2(functional_select),
    .B1(gated_scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
