// VC allocator: one round-robin arbiter per output VC over the input VCs. Each
// input VC requests only the output VC that its route names, so an input VC can
// win at most one arbiter and no second stage is needed. An output VC is held from
// its grant until the tail of its packet passes switch allocation.
module vc_allocator import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [NUM_INPUT_VCS-1:0] request,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] request_port,
  input  logic [NUM_INPUT_VCS-1:0][NUM_VCS-1:0] request_class,
  input  logic [NUM_INPUT_VCS-1:0] release_vc,
  output logic [NUM_INPUT_VCS-1:0] grant
);

  // Checks start at the first reset. A two-state start, as in gate-level
  // runs, can hold rst low before any reset has acted. The register drives
  // nothing but the checks, so synthesis removes it.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) if (rst) checks_on <= 1'b1;

  logic [NUM_INPUT_VCS-1:0] held;
  logic [NUM_INPUT_VCS-1:0] taken;
  logic [NUM_INPUT_VCS-1:0][NUM_INPUT_VCS-1:0] arbiter_request;
  logic [NUM_INPUT_VCS-1:0][NUM_INPUT_VCS-1:0] arbiter_grant;
  logic [NUM_INPUT_VCS-1:0][NUM_INPUT_VCS-1:0] waiting_request;

  for (genvar o = 0; o < NUM_INPUT_VCS; o++) begin : g_output_vc
    localparam int PORT = o / NUM_VCS;
    localparam int CLASS = o % NUM_VCS;

    // a class never falls, so lower input classes alone can ask for this one
    for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_input_vc
      if (i % NUM_VCS <= CLASS) begin : g_possible
        assign arbiter_request[o][i] = request[i]
                                    && request_port[i][PORT]
                                    && request_class[i][CLASS]
                                    && !held[o];
      end else begin : g_impossible
        assign arbiter_request[o][i] = 1'b0;
      end
    end

    // The arbiter sees no request while its output VC is held, so the
    // round-robin bound is checked on the requests before that mask. Only
    // the assertion reads them.
    for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_waiting
      if (i % NUM_VCS <= CLASS) begin : g_possible
        assign waiting_request[o][i] = request[i] && request_port[i][PORT] && request_class[i][CLASS];
      end else begin : g_impossible
        assign waiting_request[o][i] = 1'b0;
      end
    end

    rr_bound #(
      .WIDTH(NUM_INPUT_VCS)
    ) u_bound (
      .clk(clk),
      .rst(rst),
      .request(waiting_request[o]),
      .taken(arbiter_grant[o])
    );

    rr_arbiter #(
      .WIDTH(NUM_INPUT_VCS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(arbiter_request[o]),
      .advance(1'b1),
      .grant(arbiter_grant[o])
    );

    assign taken[o] = |arbiter_grant[o];
  end

  always_comb begin
    grant = '0;
    for (int o = 0; o < NUM_INPUT_VCS; o++) begin
      grant |= arbiter_grant[o];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= (held & ~release_vc) | taken;
    end
  end

  // Checks are off until the first reset, and while rst is 1 or unknown.
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (release_vc & ~held) == '0)
    else $error("vc_allocator: release of an output VC that is not held");

endmodule
