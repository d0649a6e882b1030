// Row congestion summary: count of tiles congested eastbound and westbound
module congestion_summary import rtr_pkg::*; (
  input  logic clk,
  input  logic [2*NUM_TILES-1:0] tile_congestion,
  output logic [7:0] row_congestion
);

  logic [NUM_TILES-1:0] congested_east;
  logic [NUM_TILES-1:0] congested_west;
  logic [3:0] east_count;
  logic [3:0] west_count;

  // stage 1: tile flags
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      congested_east[k] <= tile_congestion[2*k];
      congested_west[k] <= tile_congestion[2*k+1];
    end
  end

  // stage 2: counts
  always_comb begin
    east_count = '0;
    west_count = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      east_count = east_count + {3'b0, congested_east[k]};
      west_count = west_count + {3'b0, congested_west[k]};
    end
  end

  always_ff @(posedge clk) begin
    row_congestion <= {west_count, east_count};
  end

endmodule
