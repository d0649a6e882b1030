// Route computation for one input VC. Every cycle it routes the VC's oldest head
// that holds no output VC and registers the output port, output class, the
// intermediate to write and the left-source-row bit. A class-0 head still in its
// source row compares the minimal output with the port's Valiant candidate, and
// the credit comparison for every possible minimal output arrives precomputed in
// valiant_better, so the head only selects one bit of it.
module route_compute import rtr_pkg::*; #(
  parameter int VC_CLASS = 0
) (
  input  logic clk,
  input  logic rst,

  // head to route
  input  logic head_valid,
  input  logic [COORD_WIDTH-1:0] dest_x,
  input  logic [COORD_WIDTH-1:0] dest_y,
  input  logic [COORD_WIDTH-1:0] mid_x,
  input  logic [COORD_WIDTH-1:0] mid_y,
  input  logic left_row,
  input  logic va_grant,

  // tile position
  input  logic [COORD_WIDTH-1:0] tile_x,
  input  logic [COORD_WIDTH-1:0] tile_y,
  input  logic [COORD_WIDTH:0] east_far_bound,
  input  logic [COORD_WIDTH-1:0] west_far_bound,
  input  logic west_far_possible,
  input  logic [NUM_PORTS-1:0] leaves_row,

  // Valiant candidate
  input  logic candidate_valid,
  input  logic [COORD_WIDTH-1:0] candidate_x,
  input  logic [COORD_WIDTH-1:0] candidate_y,
  input  logic [NUM_PORTS-1:0] candidate_port,
  input  logic [NUM_PORTS-1:0] valiant_better,

  // registered route
  output logic route_valid,
  output logic [NUM_PORTS-1:0] route_port,
  output logic [NUM_VCS-1:0] route_class,
  output logic [2*COORD_WIDTH-1:0] route_mid,
  output logic route_left_row
);

  // Checks start at the first reset. A two-state start, as in gate-level
  // runs, can hold rst low before any reset has acted. The register drives
  // nothing but the checks, so synthesis removes it.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) if (rst) checks_on <= 1'b1;

  logic [NUM_PORTS-1:0] dest_port;
  logic [NUM_PORTS-1:0] mid_port;
  logic [NUM_PORTS-1:0] next_port;
  logic [NUM_VCS-1:0] next_class;
  logic [2*COORD_WIDTH-1:0] next_mid;
  logic next_left_row;
  logic take_valiant;
  logic toward_mid;

  dimension_route u_dest_route (
    .target_x(dest_x),
    .target_y(dest_y),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .east_far_bound(east_far_bound),
    .west_far_bound(west_far_bound),
    .west_far_possible(west_far_possible),
    .port(dest_port)
  );

  // class 1 heads route toward the intermediate until they reach it
  if (VC_CLASS == 1) begin : g_mid_route
    dimension_route u_mid_route (
      .target_x(mid_x),
      .target_y(mid_y),
      .tile_x(tile_x),
      .tile_y(tile_y),
      .east_far_bound(east_far_bound),
      .west_far_bound(west_far_bound),
      .west_far_possible(west_far_possible),
      .port(mid_port)
    );
    assign toward_mid = !mid_port[PORT_LOCAL];
  end else begin : g_no_mid_route
    assign mid_port = '0;
    assign toward_mid = 1'b0;
  end

  // minimal or Valiant choice
  if (VC_CLASS == 0) begin : g_adaptive
    assign take_valiant = !left_row
                       && !dest_port[PORT_LOCAL]
                       && candidate_valid
                       && ({candidate_x, candidate_y} != {dest_x, dest_y})
                       && |(dest_port & valiant_better);
  end else begin : g_fixed
    assign take_valiant = 1'b0;
  end

  // output port, class and head fields
  always_comb begin
    next_port = dest_port;
    next_left_row = left_row | |(dest_port & leaves_row);
    next_mid = {mid_y, mid_x};
    next_class = '0;
    if (VC_CLASS == 0) begin
      next_class[0] = !take_valiant;
      next_class[1] = take_valiant;
      if (take_valiant) begin
        next_port = candidate_port;
        next_left_row = left_row | |(candidate_port & leaves_row);
        next_mid = {candidate_y, candidate_x};
      end
    end else if (VC_CLASS == 1) begin
      next_class[1] = toward_mid;
      next_class[2] = !toward_mid;
      if (toward_mid) begin
        next_port = mid_port;
        next_left_row = left_row | |(mid_port & leaves_row);
      end
    end else begin
      next_class[2] = 1'b1;
    end
  end

  // a granted head is dropped here and the next head is routed in the following cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= head_valid && !va_grant;
    end
  end

  always_ff @(posedge clk) begin
    route_port <= next_port;
    route_class <= next_class;
    route_mid <= next_mid;
    route_left_row <= next_left_row;
  end

  // Checks are off until the first reset, and while rst is 1 or unknown.
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !head_valid || ((next_port & (next_port - 1'b1)) == '0 && next_port != '0))
    else $error("route_compute: no single output port");

endmodule
