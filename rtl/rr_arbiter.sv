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

  // The bound is checked on the requests that the arbiter sees. The VC
  // allocator masks its arbiters' requests while an output VC is held, so it
  // checks its own arbiters on the unmasked requests.
  if (WIDTH <= 8) begin : g_bound
    rr_bound #(
      .WIDTH(WIDTH)
    ) u_bound (
      .clk(clk),
      .rst(rst),
      .request(request),
      .taken(grant & {WIDTH{advance}})
    );
  end

endmodule

// Round-robin bound: while a requester keeps requesting, no other requester
// takes two grants before it takes one. Bit i of waiting[j] is set while
// requester i has requested in every cycle since requester j last took a
// grant, without taking one itself. Only the assertion reads the registers,
// so synthesis removes them. Checks start at the first reset, since a
// two-state start can hold rst low before any reset has acted.
module rr_bound #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] taken
);

  logic checks_on;
  logic [WIDTH-1:0] waiting [WIDTH];
  logic [WIDTH-1:0] request_before;
  logic twice;

  initial checks_on = 1'b0;
  always @(posedge clk) if (rst) checks_on <= 1'b1;

  // A cycle without a grant and with the requests of the cycle before
  // changes nothing, so it is skipped to keep wide arbiters cheap to
  // simulate.
  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] kept;
    logic seen;

    if (rst) begin
      for (int j = 0; j < WIDTH; j++) waiting[j] <= '0;
      request_before <= '0;
      twice <= 1'b0;
    end else if (taken != '0 || request != request_before) begin
      kept = request & ~taken;
      seen = 1'b0;
      for (int j = 0; j < WIDTH; j++) begin
        seen |= taken[j] & |(waiting[j] & request);
        waiting[j] <= (waiting[j] | {WIDTH{taken[j]}}) & kept;
      end
      request_before <= request;
      twice <= seen;
    end else begin
      twice <= 1'b0;
    end
  end

  // reported in the cycle after the second grant
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !twice)
    else $error("rr_arbiter: requester granted twice while another kept requesting");

endmodule
