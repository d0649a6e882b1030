// Valiant candidate of one input port and its credit comparison. A random offset
// (rx from -8 to 7, ry from -1 to 1) is clipped to the wafer and registered with
// the output port toward it, one cycle ahead of RC. The comparison against every
// possible minimal output then only needs registered credits, so RC selects one
// bit of valiant_better with the minimal port of its head.
module valiant_candidate import rtr_pkg::*; (
  input  logic clk,
  input  logic [5:0] random,

  // position and room to the wafer edges
  input  logic [COORD_WIDTH-1:0] tile_x,
  input  logic [COORD_WIDTH-1:0] tile_y,
  input  logic [3:0] west_room,
  input  logic [2:0] east_room,
  input  logic south_room,
  input  logic north_room,

  // live credits and configuration
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][CREDIT_WIDTH-1:0] credit_count,
  input  route_mode_t mode,
  input  logic [3:0] valiant_bias,
  input  logic [3:0] row_penalty,
  input  logic east_row_congested,
  input  logic west_row_congested,

  output logic candidate_valid,
  output logic [COORD_WIDTH-1:0] candidate_x,
  output logic [COORD_WIDTH-1:0] candidate_y,
  output logic [NUM_PORTS-1:0] candidate_port,
  output logic [NUM_PORTS-1:0] valiant_better
);

  logic signed [4:0] offset_x;
  logic signed [4:0] clipped_x;
  logic signed [1:0] offset_y;
  logic [NUM_PORTS-1:0] next_port;
  logic [CREDIT_WIDTH-1:0] valiant_credit;
  logic [5:0] valiant_side;
  logic [5:0] minimal_side;
  logic [3:0] penalty;

  // random offset clipped to the wafer
  assign offset_x = {random[3], random[3:0]};

  always_comb begin
    clipped_x = offset_x;
    if (offset_x < -$signed({1'b0, west_room})) begin
      clipped_x = -$signed({1'b0, west_room});
    end else if (offset_x > $signed({2'b0, east_room})) begin
      clipped_x = $signed({2'b0, east_room});
    end
  end

  // Two random bits give ry as -1 (00), +1 (01) or 0, so half of the candidates
  // stay in the current row.
  always_comb begin
    offset_y = 2'sd0;
    if (random[5:4] == 2'b00 && south_room) begin
      offset_y = -2'sd1;
    end else if (random[5:4] == 2'b01 && north_room) begin
      offset_y = 2'sd1;
    end
  end

  // port toward the candidate
  always_comb begin
    next_port = '0;
    next_port[PORT_EAST_EXPRESS] = clipped_x >= 5'sd4;
    next_port[PORT_EAST] = clipped_x > 5'sd0 && clipped_x < 5'sd4;
    next_port[PORT_WEST_EXPRESS] = clipped_x <= -5'sd4;
    next_port[PORT_WEST] = clipped_x < 5'sd0 && clipped_x > -5'sd4;
    next_port[PORT_NORTH] = clipped_x == 5'sd0 && offset_y == 2'sd1;
    next_port[PORT_SOUTH] = clipped_x == 5'sd0 && offset_y == -2'sd1;
  end

  always_ff @(posedge clk) begin
    candidate_valid <= |next_port;
    candidate_port <= next_port;
    candidate_x <= tile_x + {{(COORD_WIDTH-5){clipped_x[4]}}, clipped_x};
    candidate_y <= tile_y + {{(COORD_WIDTH-2){offset_y[1]}}, offset_y};
  end

  // class-1 credits at the candidate's port
  always_comb begin
    valiant_credit = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      valiant_credit |= candidate_port[q] ? credit_count[q][1] : '0;
    end
  end

  // occ_min + penalty > occ_val + bias, with occ = D - credits, reduces to
  // credits_val + penalty > credits_min + bias
  always_comb begin
    valiant_better = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      penalty = '0;
      if ((q == PORT_EAST || q == PORT_EAST_EXPRESS) && east_row_congested) begin
        penalty = row_penalty;
      end
      if ((q == PORT_WEST || q == PORT_WEST_EXPRESS) && west_row_congested) begin
        penalty = row_penalty;
      end
      valiant_side = 6'(valiant_credit) + 6'(penalty);
      minimal_side = 6'(credit_count[q][0]) + 6'(valiant_bias);
      if (q != PORT_LOCAL) begin
        case (mode)
          MODE_MINIMAL: valiant_better[q] = 1'b0;
          MODE_VALIANT: valiant_better[q] = 1'b1;
          default: valiant_better[q] = valiant_side > minimal_side;
        endcase
      end
    end
  end

endmodule
