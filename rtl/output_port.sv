// Output port: LT register at the tile edge and one credit counter per output VC
module output_port import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // crossbar register
  input  logic xbar_valid,
  input  logic [FLIT_WIDTH-1:0] xbar_flit,

  // link
  output logic out_valid,
  output logic [FLIT_WIDTH-1:0] out_flit,
  input  logic [NUM_VCS-1:0] out_credit,

  // credit counters
  input  logic [NUM_VCS-1:0] spend,
  output logic [NUM_VCS-1:0] credit_available,
  output logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] credit_count,
  output logic [NUM_VCS-1:0] credit_overflow
);

  // Checks start at the first reset. A two-state start, as in gate-level
  // runs, can hold rst low before any reset has acted. The register drives
  // nothing but the checks, so synthesis removes it.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) if (rst) checks_on <= 1'b1;

  localparam int DEPTH = BUFFER_DEPTH;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= xbar_valid;
    end
  end

  gated_register #(
    .WIDTH(FLIT_WIDTH)
  ) u_out_flit (
    .clk(clk),
    .enable(xbar_valid),
    .test_enable(scan_en),
    .d(xbar_flit),
    .q(out_flit)
  );

  // Credits are kept as a thermometer (bit k set when more than k are held), so
  // the switch allocator reads bit 0 and a full counter is bit DEPTH-1.
  for (genvar c = 0; c < NUM_VCS; c++) begin : g_vc
    logic [DEPTH-1:0] level;
    logic gain;

    assign credit_overflow[c] = out_credit[c] && level[DEPTH-1];
    assign gain = out_credit[c] && !level[DEPTH-1];
    assign credit_available[c] = level[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        level <= '0;
      end else if (gain && !spend[c]) begin
        level <= {level[DEPTH-2:0], 1'b1};
      end else if (spend[c] && !gain) begin
        level <= {1'b0, level[DEPTH-1:1]};
      end
    end

    always_comb begin
      credit_count[c] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (level[k]) begin
          credit_count[c] = CREDIT_WIDTH'(k + 1);
        end
      end
    end

    // Checks are off until the first reset, and while rst is 1 or unknown.
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !spend[c] || level[0])
      else $error("output_port: credit spent at zero");
  end

endmodule
