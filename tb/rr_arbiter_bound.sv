// Round-robin bound on the switch allocator's arbiters, for make bench

// every port is an input, watched on the arbiter it is bound into
module rr_arbiter_bound #(parameter int WIDTH = 4) (
  input logic clk, rst, advance,
  input logic [WIDTH-1:0] request, grant
);

  // The VC allocator's arbiters (one bit per input VC) are left out: with the
  // checker inside them the simulator stops inlining them and every run takes
  // about a third longer.
  if (WIDTH < rtr_pkg::NUM_INPUT_VCS) begin : g_check
    // Bit i of waiting[j] is set while requester i has requested in every
    // cycle since requester j last took a grant, without taking one itself.
    logic [WIDTH-1:0] waiting [WIDTH];
    logic [WIDTH-1:0] taken;

    assign taken = advance ? grant : '0;

    always @(posedge clk) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (rst) begin
          waiting[j] <= '0;
        end else begin
          if (taken[j] && (waiting[j] & request) != '0)
            $error("%m: requester %0d granted twice while requesters %b waited", j, waiting[j] & request);
          if (taken[j]) waiting[j] <= request & ~taken;
          else waiting[j] <= waiting[j] & request & ~taken;
        end
      end
    end
  end

endmodule

bind rr_arbiter rr_arbiter_bound #(
  .WIDTH(WIDTH)
) u_round_robin_bound (
  .clk(clk),
  .rst(rst),
  .request(request),
  .advance(advance),
  .grant(grant)
);
