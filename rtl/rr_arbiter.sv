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

endmodule
