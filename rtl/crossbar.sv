// 7x7 crossbar with the ST register, selected by the registered switch grants
module crossbar import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_grant,
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] st_flit,
  output logic [NUM_PORTS-1:0] xbar_valid,
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] xbar_flit
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] select;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] switched;

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      xbar_valid <= '0;
    end else begin
      select <= port_grant;
      for (int q = 0; q < NUM_PORTS; q++) begin
        xbar_valid[q] <= |select[q];
      end
    end
  end

  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output
    always_comb begin
      switched[q] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        switched[q] |= select[q][p] ? st_flit[p] : '0;
      end
    end

    gated_register #(
      .WIDTH(FLIT_WIDTH)
    ) u_xbar_flit (
      .clk(clk),
      .enable(|select[q]),
      .test_enable(scan_en),
      .d(switched[q]),
      .q(xbar_flit[q])
    );
  end

endmodule
