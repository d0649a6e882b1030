// Dimension-ordered output port toward a target tile, x first, express at 4 or more
module dimension_route import rtr_pkg::*; (
  input  logic [COORD_WIDTH-1:0] target_x,
  input  logic [COORD_WIDTH-1:0] target_y,
  input  logic [COORD_WIDTH-1:0] tile_x,
  input  logic [COORD_WIDTH-1:0] tile_y,
  input  logic [COORD_WIDTH:0] east_far_bound,
  input  logic [COORD_WIDTH-1:0] west_far_bound,
  input  logic west_far_possible,
  output logic [NUM_PORTS-1:0] port
);

  logic east;
  logic west;
  logic east_far;
  logic west_far;
  logic north;
  logic south;
  logic same_column;

  // comparisons against registered bounds keep subtractors off this path
  assign east = target_x > tile_x;
  assign west = target_x < tile_x;
  assign east_far = {1'b0, target_x} >= east_far_bound;
  assign west_far = west_far_possible && (target_x <= west_far_bound);
  assign north = target_y > tile_y;
  assign south = target_y < tile_y;
  assign same_column = !east && !west;

  always_comb begin
    port = '0;
    port[PORT_EAST_EXPRESS] = east_far;
    port[PORT_EAST] = east && !east_far;
    port[PORT_WEST_EXPRESS] = west_far;
    port[PORT_WEST] = west && !west_far;
    port[PORT_NORTH] = same_column && north;
    port[PORT_SOUTH] = same_column && south;
    port[PORT_LOCAL] = same_column && !north && !south;
  end

endmodule
