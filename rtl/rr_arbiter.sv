// Round-robin arbiter with a registered priority mask
module rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // bit j is the OR of the bits below j
  function automatic logic [WIDTH-1:0] below(input logic [WIDTH-1:0] vector);
    logic [WIDTH-1:0] result;
    result[0] = 1'b0;
    for (int j = 1; j < WIDTH; j++) begin
      result[j] = result[j-1] | vector[j-1];
    end
    return result;
  endfunction

  // requests above the last winner go first
  assign masked_request = request & above_last;
  assign masked_grant = masked_request & ~below(masked_request);
  assign plain_grant = request & ~below(request);
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
    end else if (advance && |grant) begin
      above_last <= below(grant);
    end
  end

  // Round-robin bound. Bit i of waiting[j] is set while requester i has
  // requested in every cycle since requester j last took a grant, without
  // taking one itself. The registers drive only the check, so synthesis
  // removes them. Checks start at the first reset, since a two-state start
  // can hold rst low before any reset has acted. Only arbiters of up to
  // eight requesters (switch allocation) carry the check. The VC allocator's
  // are checked at the ports, since 168 more copies slowed the workload run
  // by about a quarter.
  if (WIDTH <= 8) begin : g_bound
    logic checks_on;
    logic [WIDTH-1:0] taken;
    logic [WIDTH-1:0] kept;
    logic [WIDTH-1:0][WIDTH-1:0] waiting;
    logic [WIDTH-1:0][WIDTH-1:0] winner;
    logic twice;

    initial checks_on = 1'b0;
    always @(posedge clk) if (rst) checks_on <= 1'b1;

    assign taken = advance ? grant : '0;
    assign kept = request & ~taken;

    always_comb begin
      for (int j = 0; j < WIDTH; j++) winner[j] = {WIDTH{taken[j]}};
    end

    assign twice = |(waiting & winner & {WIDTH{request}});

    // an idle arbiter keeps its all-zero state
    always_ff @(posedge clk) begin
      if (rst) begin
        waiting <= '0;
      end else if (request != '0 || waiting != '0) begin
        waiting <= (waiting | winner) & {WIDTH{kept}};
      end
    end

    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !twice)
      else $error("rr_arbiter: requester granted twice while another kept requesting");
  end

endmodule
