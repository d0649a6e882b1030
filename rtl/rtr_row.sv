// Router row: eight tiles west to east, the register stages of the express
// links, the configuration ring master, the row congestion summary, and the
// root clock selects and reset synchronizers that every tile shares.
module rtr_row import rtr_pkg::*; (
  input  logic clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] scan_clk_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic west_in_valid,
  input  logic [71:0] west_in_flit,
  output logic [2:0] west_in_credit,
  output logic west_out_valid,
  output logic [71:0] west_out_flit,
  input  logic [2:0] west_out_credit,
  input  logic [3:0] west_express_in_valid,
  input  logic [287:0] west_express_in_flit,
  output logic [11:0] west_express_in_credit,
  output logic [3:0] west_express_out_valid,
  output logic [287:0] west_express_out_flit,
  input  logic [11:0] west_express_out_credit,
  input  logic east_in_valid,
  input  logic [71:0] east_in_flit,
  output logic [2:0] east_in_credit,
  output logic east_out_valid,
  output logic [71:0] east_out_flit,
  input  logic [2:0] east_out_credit,
  input  logic [3:0] east_express_in_valid,
  input  logic [287:0] east_express_in_flit,
  output logic [11:0] east_express_in_credit,
  output logic [3:0] east_express_out_valid,
  output logic [287:0] east_express_out_flit,
  input  logic [11:0] east_express_out_credit,
  input  logic [7:0] north_in_valid,
  input  logic [575:0] north_in_flit,
  output logic [23:0] north_in_credit,
  output logic [7:0] north_out_valid,
  output logic [575:0] north_out_flit,
  input  logic [23:0] north_out_credit,
  input  logic [7:0] south_in_valid,
  input  logic [575:0] south_in_flit,
  output logic [23:0] south_in_credit,
  output logic [7:0] south_out_valid,
  output logic [575:0] south_out_flit,
  input  logic [23:0] south_out_credit,
  input  logic [7:0] local_in_valid,
  input  logic [575:0] local_in_flit,
  output logic [23:0] local_in_credit,
  output logic [7:0] local_out_valid,
  output logic [575:0] local_out_flit,
  input  logic [23:0] local_out_credit,
  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data
);

  // root clocks
  logic core_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .functional_clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_clk_enable(scan_clk_en[0]),
    .clk_out(core_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_clk_enable(scan_clk_en[1]),
    .clk_out(ring_clock)
  );

  // reset synchronizers and distribution
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic core_reset;
  logic ring_reset;

  sync_cell u_core_reset_sync (
    .clk(core_clock),
    .d(rst_n),
    .q(core_reset_n_sync)
  );

  sync_cell u_ring_reset_sync (
    .clk(ring_clock),
    .d(ring_rst_n),
    .q(ring_reset_n_sync)
  );

  always_ff @(posedge core_clock) begin
    core_reset <= !core_reset_n_sync;
  end

  always_ff @(posedge ring_clock) begin
    ring_reset <= !ring_reset_n_sync;
  end

  // tile links, indexed by tile
  logic [NUM_TILES-1:0] tile_east_in_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_east_in_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_east_in_credit;
  logic [NUM_TILES-1:0] tile_east_out_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_east_out_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_east_out_credit;
  logic [NUM_TILES-1:0] tile_west_in_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_west_in_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_west_in_credit;
  logic [NUM_TILES-1:0] tile_west_out_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_west_out_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_west_out_credit;
  logic [NUM_TILES-1:0] tile_east_express_in_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_east_express_in_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_east_express_in_credit;
  logic [NUM_TILES-1:0] tile_east_express_out_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_east_express_out_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_east_express_out_credit;
  logic [NUM_TILES-1:0] tile_west_express_in_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_west_express_in_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_west_express_in_credit;
  logic [NUM_TILES-1:0] tile_west_express_out_valid;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_west_express_out_flit;
  logic [NUM_TILES-1:0][NUM_VCS-1:0] tile_west_express_out_credit;

  // ring, congestion and scan between tiles
  logic [NUM_TILES:0] ring_valid;
  logic [NUM_TILES:0][RING_WIDTH-1:0] ring_data;
  logic [7:0] row_x_base;
  logic [7:0] row_y;
  logic [2*NUM_TILES-1:0] tile_congestion;
  logic [7:0] row_congestion;
  logic [NUM_TILES-1:0][7:0] tile_scan_in;
  logic [NUM_TILES-1:0][7:0] tile_scan_out;

  // ring master first in the ring
  ring_master u_ring_master (
    .ring_clk(ring_clock),
    .ring_rst(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .row_x_base(row_x_base),
    .row_y(row_y)
  );

  assign ring_out_valid = ring_valid[NUM_TILES];
  assign ring_out_data = ring_data[NUM_TILES];

  // row congestion summary
  congestion_summary u_congestion_summary (
    .clk(core_clock),
    .tile_congestion(tile_congestion),
    .row_congestion(row_congestion)
  );

  // scan chains
  // The chains are stitched in the layout, which drives scan_out from the
  // last flop of each row chain.
  assign tile_scan_in[0] = scan_in;
  assign scan_out = '0;

  for (genvar k = 1; k < NUM_TILES; k++) begin : gen_scan
    assign tile_scan_in[k] = tile_scan_out[k-1];
  end

  // mesh links inside the row
  for (genvar k = 0; k < NUM_TILES - 1; k++) begin : gen_mesh
    assign tile_west_in_valid[k+1] = tile_east_out_valid[k];
    assign tile_west_in_flit[k+1] = tile_east_out_flit[k];
    assign tile_east_out_credit[k] = tile_west_in_credit[k+1];
    assign tile_east_in_valid[k] = tile_west_out_valid[k+1];
    assign tile_east_in_flit[k] = tile_west_out_flit[k+1];
    assign tile_west_out_credit[k+1] = tile_east_in_credit[k];
  end

  // mesh links at the row edges
  assign tile_west_in_valid[0] = west_in_valid;
  assign tile_west_in_flit[0] = west_in_flit;
  assign west_in_credit = tile_west_in_credit[0];
  assign west_out_valid = tile_west_out_valid[0];
  assign west_out_flit = tile_west_out_flit[0];
  assign tile_west_out_credit[0] = west_out_credit;
  assign tile_east_in_valid[NUM_TILES-1] = east_in_valid;
  assign tile_east_in_flit[NUM_TILES-1] = east_in_flit;
  assign east_in_credit = tile_east_in_credit[NUM_TILES-1];
  assign east_out_valid = tile_east_out_valid[NUM_TILES-1];
  assign east_out_flit = tile_east_out_flit[NUM_TILES-1];
  assign tile_east_out_credit[NUM_TILES-1] = east_out_credit;

  // express links inside the row, two stages each way
  logic [3:0] express_east_valid;
  logic [3:0][FLIT_WIDTH-1:0] express_east_flit;
  logic [3:0][NUM_VCS-1:0] express_east_credit;
  logic [3:0] express_west_valid;
  logic [3:0][FLIT_WIDTH-1:0] express_west_flit;
  logic [3:0][NUM_VCS-1:0] express_west_credit;

  express_stage u_express_east_0_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[0]),
    .in_flit(tile_east_express_out_flit[0]),
    .in_credit(tile_east_express_out_credit[0]),
    .out_valid(express_east_valid[0]),
    .out_flit(express_east_flit[0]),
    .out_credit(express_east_credit[0])
  );

  express_stage u_express_east_0_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_east_valid[0]),
    .in_flit(express_east_flit[0]),
    .in_credit(express_east_credit[0]),
    .out_valid(tile_west_express_in_valid[4]),
    .out_flit(tile_west_express_in_flit[4]),
    .out_credit(tile_west_express_in_credit[4])
  );

  express_stage u_express_east_1_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[1]),
    .in_flit(tile_east_express_out_flit[1]),
    .in_credit(tile_east_express_out_credit[1]),
    .out_valid(express_east_valid[1]),
    .out_flit(express_east_flit[1]),
    .out_credit(express_east_credit[1])
  );

  express_stage u_express_east_1_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_east_valid[1]),
    .in_flit(express_east_flit[1]),
    .in_credit(express_east_credit[1]),
    .out_valid(tile_west_express_in_valid[5]),
    .out_flit(tile_west_express_in_flit[5]),
    .out_credit(tile_west_express_in_credit[5])
  );

  express_stage u_express_east_2_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[2]),
    .in_flit(tile_east_express_out_flit[2]),
    .in_credit(tile_east_express_out_credit[2]),
    .out_valid(express_east_valid[2]),
    .out_flit(express_east_flit[2]),
    .out_credit(express_east_credit[2])
  );

  express_stage u_express_east_2_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_east_valid[2]),
    .in_flit(express_east_flit[2]),
    .in_credit(express_east_credit[2]),
    .out_valid(tile_west_express_in_valid[6]),
    .out_flit(tile_west_express_in_flit[6]),
    .out_credit(tile_west_express_in_credit[6])
  );

  express_stage u_express_east_3_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[3]),
    .in_flit(tile_east_express_out_flit[3]),
    .in_credit(tile_east_express_out_credit[3]),
    .out_valid(express_east_valid[3]),
    .out_flit(express_east_flit[3]),
    .out_credit(express_east_credit[3])
  );

  express_stage u_express_east_3_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_east_valid[3]),
    .in_flit(express_east_flit[3]),
    .in_credit(express_east_credit[3]),
    .out_valid(tile_west_express_in_valid[7]),
    .out_flit(tile_west_express_in_flit[7]),
    .out_credit(tile_west_express_in_credit[7])
  );

  express_stage u_express_west_4_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[4]),
    .in_flit(tile_west_express_out_flit[4]),
    .in_credit(tile_west_express_out_credit[4]),
    .out_valid(express_west_valid[0]),
    .out_flit(express_west_flit[0]),
    .out_credit(express_west_credit[0])
  );

  express_stage u_express_west_4_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_west_valid[0]),
    .in_flit(express_west_flit[0]),
    .in_credit(express_west_credit[0]),
    .out_valid(tile_east_express_in_valid[0]),
    .out_flit(tile_east_express_in_flit[0]),
    .out_credit(tile_east_express_in_credit[0])
  );

  express_stage u_express_west_5_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[5]),
    .in_flit(tile_west_express_out_flit[5]),
    .in_credit(tile_west_express_out_credit[5]),
    .out_valid(express_west_valid[1]),
    .out_flit(express_west_flit[1]),
    .out_credit(express_west_credit[1])
  );

  express_stage u_express_west_5_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_west_valid[1]),
    .in_flit(express_west_flit[1]),
    .in_credit(express_west_credit[1]),
    .out_valid(tile_east_express_in_valid[1]),
    .out_flit(tile_east_express_in_flit[1]),
    .out_credit(tile_east_express_in_credit[1])
  );

  express_stage u_express_west_6_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[6]),
    .in_flit(tile_west_express_out_flit[6]),
    .in_credit(tile_west_express_out_credit[6]),
    .out_valid(express_west_valid[2]),
    .out_flit(express_west_flit[2]),
    .out_credit(express_west_credit[2])
  );

  express_stage u_express_west_6_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_west_valid[2]),
    .in_flit(express_west_flit[2]),
    .in_credit(express_west_credit[2]),
    .out_valid(tile_east_express_in_valid[2]),
    .out_flit(tile_east_express_in_flit[2]),
    .out_credit(tile_east_express_in_credit[2])
  );

  express_stage u_express_west_7_stage_0 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[7]),
    .in_flit(tile_west_express_out_flit[7]),
    .in_credit(tile_west_express_out_credit[7]),
    .out_valid(express_west_valid[3]),
    .out_flit(express_west_flit[3]),
    .out_credit(express_west_credit[3])
  );

  express_stage u_express_west_7_stage_1 (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(express_west_valid[3]),
    .in_flit(express_west_flit[3]),
    .in_credit(express_west_credit[3]),
    .out_valid(tile_east_express_in_valid[3]),
    .out_flit(tile_east_express_in_flit[3]),
    .out_credit(tile_east_express_in_credit[3])
  );

  // express links at the west edge, one stage each way
  express_stage u_west_express_in_0_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(west_express_in_valid[0]),
    .in_flit(west_express_in_flit[71:0]),
    .in_credit(west_express_in_credit[2:0]),
    .out_valid(tile_west_express_in_valid[0]),
    .out_flit(tile_west_express_in_flit[0]),
    .out_credit(tile_west_express_in_credit[0])
  );

  express_stage u_west_express_in_1_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(west_express_in_valid[1]),
    .in_flit(west_express_in_flit[143:72]),
    .in_credit(west_express_in_credit[5:3]),
    .out_valid(tile_west_express_in_valid[1]),
    .out_flit(tile_west_express_in_flit[1]),
    .out_credit(tile_west_express_in_credit[1])
  );

  express_stage u_west_express_in_2_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(west_express_in_valid[2]),
    .in_flit(west_express_in_flit[215:144]),
    .in_credit(west_express_in_credit[8:6]),
    .out_valid(tile_west_express_in_valid[2]),
    .out_flit(tile_west_express_in_flit[2]),
    .out_credit(tile_west_express_in_credit[2])
  );

  express_stage u_west_express_in_3_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(west_express_in_valid[3]),
    .in_flit(west_express_in_flit[287:216]),
    .in_credit(west_express_in_credit[11:9]),
    .out_valid(tile_west_express_in_valid[3]),
    .out_flit(tile_west_express_in_flit[3]),
    .out_credit(tile_west_express_in_credit[3])
  );

  express_stage u_west_express_out_0_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[0]),
    .in_flit(tile_west_express_out_flit[0]),
    .in_credit(tile_west_express_out_credit[0]),
    .out_valid(west_express_out_valid[0]),
    .out_flit(west_express_out_flit[71:0]),
    .out_credit(west_express_out_credit[2:0])
  );

  express_stage u_west_express_out_1_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[1]),
    .in_flit(tile_west_express_out_flit[1]),
    .in_credit(tile_west_express_out_credit[1]),
    .out_valid(west_express_out_valid[1]),
    .out_flit(west_express_out_flit[143:72]),
    .out_credit(west_express_out_credit[5:3])
  );

  express_stage u_west_express_out_2_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[2]),
    .in_flit(tile_west_express_out_flit[2]),
    .in_credit(tile_west_express_out_credit[2]),
    .out_valid(west_express_out_valid[2]),
    .out_flit(west_express_out_flit[215:144]),
    .out_credit(west_express_out_credit[8:6])
  );

  express_stage u_west_express_out_3_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_west_express_out_valid[3]),
    .in_flit(tile_west_express_out_flit[3]),
    .in_credit(tile_west_express_out_credit[3]),
    .out_valid(west_express_out_valid[3]),
    .out_flit(west_express_out_flit[287:216]),
    .out_credit(west_express_out_credit[11:9])
  );

  // express links at the east edge, one stage each way
  express_stage u_east_express_in_0_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(east_express_in_valid[0]),
    .in_flit(east_express_in_flit[71:0]),
    .in_credit(east_express_in_credit[2:0]),
    .out_valid(tile_east_express_in_valid[4]),
    .out_flit(tile_east_express_in_flit[4]),
    .out_credit(tile_east_express_in_credit[4])
  );

  express_stage u_east_express_in_1_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(east_express_in_valid[1]),
    .in_flit(east_express_in_flit[143:72]),
    .in_credit(east_express_in_credit[5:3]),
    .out_valid(tile_east_express_in_valid[5]),
    .out_flit(tile_east_express_in_flit[5]),
    .out_credit(tile_east_express_in_credit[5])
  );

  express_stage u_east_express_in_2_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(east_express_in_valid[2]),
    .in_flit(east_express_in_flit[215:144]),
    .in_credit(east_express_in_credit[8:6]),
    .out_valid(tile_east_express_in_valid[6]),
    .out_flit(tile_east_express_in_flit[6]),
    .out_credit(tile_east_express_in_credit[6])
  );

  express_stage u_east_express_in_3_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(east_express_in_valid[3]),
    .in_flit(east_express_in_flit[287:216]),
    .in_credit(east_express_in_credit[11:9]),
    .out_valid(tile_east_express_in_valid[7]),
    .out_flit(tile_east_express_in_flit[7]),
    .out_credit(tile_east_express_in_credit[7])
  );

  express_stage u_east_express_out_0_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[4]),
    .in_flit(tile_east_express_out_flit[4]),
    .in_credit(tile_east_express_out_credit[4]),
    .out_valid(east_express_out_valid[0]),
    .out_flit(east_express_out_flit[71:0]),
    .out_credit(east_express_out_credit[2:0])
  );

  express_stage u_east_express_out_1_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[5]),
    .in_flit(tile_east_express_out_flit[5]),
    .in_credit(tile_east_express_out_credit[5]),
    .out_valid(east_express_out_valid[1]),
    .out_flit(east_express_out_flit[143:72]),
    .out_credit(east_express_out_credit[5:3])
  );

  express_stage u_east_express_out_2_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[6]),
    .in_flit(tile_east_express_out_flit[6]),
    .in_credit(tile_east_express_out_credit[6]),
    .out_valid(east_express_out_valid[2]),
    .out_flit(east_express_out_flit[215:144]),
    .out_credit(east_express_out_credit[8:6])
  );

  express_stage u_east_express_out_3_stage (
    .clk(core_clock),
    .rst(core_reset),
    .in_valid(tile_east_express_out_valid[7]),
    .in_flit(tile_east_express_out_flit[7]),
    .in_credit(tile_east_express_out_credit[7]),
    .out_valid(east_express_out_valid[3]),
    .out_flit(east_express_out_flit[287:216]),
    .out_credit(east_express_out_credit[11:9])
  );

  // tiles, west to east
  rtr_tile u_tile_0 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0]),
    .tile_index(3'd0),
    .congestion_out(tile_congestion[1:0]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[0]),
    .north_in_flit(north_in_flit[71:0]),
    .north_in_credit(north_in_credit[2:0]),
    .north_out_valid(north_out_valid[0]),
    .north_out_flit(north_out_flit[71:0]),
    .north_out_credit(north_out_credit[2:0]),
    .south_in_valid(south_in_valid[0]),
    .south_in_flit(south_in_flit[71:0]),
    .south_in_credit(south_in_credit[2:0]),
    .south_out_valid(south_out_valid[0]),
    .south_out_flit(south_out_flit[71:0]),
    .south_out_credit(south_out_credit[2:0]),
    .east_in_valid(tile_east_in_valid[0]),
    .east_in_flit(tile_east_in_flit[0]),
    .east_in_credit(tile_east_in_credit[0]),
    .east_out_valid(tile_east_out_valid[0]),
    .east_out_flit(tile_east_out_flit[0]),
    .east_out_credit(tile_east_out_credit[0]),
    .west_in_valid(tile_west_in_valid[0]),
    .west_in_flit(tile_west_in_flit[0]),
    .west_in_credit(tile_west_in_credit[0]),
    .west_out_valid(tile_west_out_valid[0]),
    .west_out_flit(tile_west_out_flit[0]),
    .west_out_credit(tile_west_out_credit[0]),
    .east_express_in_valid(tile_east_express_in_valid[0]),
    .east_express_in_flit(tile_east_express_in_flit[0]),
    .east_express_in_credit(tile_east_express_in_credit[0]),
    .east_express_out_valid(tile_east_express_out_valid[0]),
    .east_express_out_flit(tile_east_express_out_flit[0]),
    .east_express_out_credit(tile_east_express_out_credit[0]),
    .west_express_in_valid(tile_west_express_in_valid[0]),
    .west_express_in_flit(tile_west_express_in_flit[0]),
    .west_express_in_credit(tile_west_express_in_credit[0]),
    .west_express_out_valid(tile_west_express_out_valid[0]),
    .west_express_out_flit(tile_west_express_out_flit[0]),
    .west_express_out_credit(tile_west_express_out_credit[0]),
    .local_in_valid(local_in_valid[0]),
    .local_in_flit(local_in_flit[71:0]),
    .local_in_credit(local_in_credit[2:0]),
    .local_out_valid(local_out_valid[0]),
    .local_out_flit(local_out_flit[71:0]),
    .local_out_credit(local_out_credit[2:0])
  );

  rtr_tile u_tile_1 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1]),
    .tile_index(3'd1),
    .congestion_out(tile_congestion[3:2]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[1]),
    .north_in_flit(north_in_flit[143:72]),
    .north_in_credit(north_in_credit[5:3]),
    .north_out_valid(north_out_valid[1]),
    .north_out_flit(north_out_flit[143:72]),
    .north_out_credit(north_out_credit[5:3]),
    .south_in_valid(south_in_valid[1]),
    .south_in_flit(south_in_flit[143:72]),
    .south_in_credit(south_in_credit[5:3]),
    .south_out_valid(south_out_valid[1]),
    .south_out_flit(south_out_flit[143:72]),
    .south_out_credit(south_out_credit[5:3]),
    .east_in_valid(tile_east_in_valid[1]),
    .east_in_flit(tile_east_in_flit[1]),
    .east_in_credit(tile_east_in_credit[1]),
    .east_out_valid(tile_east_out_valid[1]),
    .east_out_flit(tile_east_out_flit[1]),
    .east_out_credit(tile_east_out_credit[1]),
    .west_in_valid(tile_west_in_valid[1]),
    .west_in_flit(tile_west_in_flit[1]),
    .west_in_credit(tile_west_in_credit[1]),
    .west_out_valid(tile_west_out_valid[1]),
    .west_out_flit(tile_west_out_flit[1]),
    .west_out_credit(tile_west_out_credit[1]),
    .east_express_in_valid(tile_east_express_in_valid[1]),
    .east_express_in_flit(tile_east_express_in_flit[1]),
    .east_express_in_credit(tile_east_express_in_credit[1]),
    .east_express_out_valid(tile_east_express_out_valid[1]),
    .east_express_out_flit(tile_east_express_out_flit[1]),
    .east_express_out_credit(tile_east_express_out_credit[1]),
    .west_express_in_valid(tile_west_express_in_valid[1]),
    .west_express_in_flit(tile_west_express_in_flit[1]),
    .west_express_in_credit(tile_west_express_in_credit[1]),
    .west_express_out_valid(tile_west_express_out_valid[1]),
    .west_express_out_flit(tile_west_express_out_flit[1]),
    .west_express_out_credit(tile_west_express_out_credit[1]),
    .local_in_valid(local_in_valid[1]),
    .local_in_flit(local_in_flit[143:72]),
    .local_in_credit(local_in_credit[5:3]),
    .local_out_valid(local_out_valid[1]),
    .local_out_flit(local_out_flit[143:72]),
    .local_out_credit(local_out_credit[5:3])
  );

  rtr_tile u_tile_2 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2]),
    .tile_index(3'd2),
    .congestion_out(tile_congestion[5:4]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[2]),
    .north_in_flit(north_in_flit[215:144]),
    .north_in_credit(north_in_credit[8:6]),
    .north_out_valid(north_out_valid[2]),
    .north_out_flit(north_out_flit[215:144]),
    .north_out_credit(north_out_credit[8:6]),
    .south_in_valid(south_in_valid[2]),
    .south_in_flit(south_in_flit[215:144]),
    .south_in_credit(south_in_credit[8:6]),
    .south_out_valid(south_out_valid[2]),
    .south_out_flit(south_out_flit[215:144]),
    .south_out_credit(south_out_credit[8:6]),
    .east_in_valid(tile_east_in_valid[2]),
    .east_in_flit(tile_east_in_flit[2]),
    .east_in_credit(tile_east_in_credit[2]),
    .east_out_valid(tile_east_out_valid[2]),
    .east_out_flit(tile_east_out_flit[2]),
    .east_out_credit(tile_east_out_credit[2]),
    .west_in_valid(tile_west_in_valid[2]),
    .west_in_flit(tile_west_in_flit[2]),
    .west_in_credit(tile_west_in_credit[2]),
    .west_out_valid(tile_west_out_valid[2]),
    .west_out_flit(tile_west_out_flit[2]),
    .west_out_credit(tile_west_out_credit[2]),
    .east_express_in_valid(tile_east_express_in_valid[2]),
    .east_express_in_flit(tile_east_express_in_flit[2]),
    .east_express_in_credit(tile_east_express_in_credit[2]),
    .east_express_out_valid(tile_east_express_out_valid[2]),
    .east_express_out_flit(tile_east_express_out_flit[2]),
    .east_express_out_credit(tile_east_express_out_credit[2]),
    .west_express_in_valid(tile_west_express_in_valid[2]),
    .west_express_in_flit(tile_west_express_in_flit[2]),
    .west_express_in_credit(tile_west_express_in_credit[2]),
    .west_express_out_valid(tile_west_express_out_valid[2]),
    .west_express_out_flit(tile_west_express_out_flit[2]),
    .west_express_out_credit(tile_west_express_out_credit[2]),
    .local_in_valid(local_in_valid[2]),
    .local_in_flit(local_in_flit[215:144]),
    .local_in_credit(local_in_credit[8:6]),
    .local_out_valid(local_out_valid[2]),
    .local_out_flit(local_out_flit[215:144]),
    .local_out_credit(local_out_credit[8:6])
  );

  rtr_tile u_tile_3 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3]),
    .tile_index(3'd3),
    .congestion_out(tile_congestion[7:6]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[3]),
    .north_in_flit(north_in_flit[287:216]),
    .north_in_credit(north_in_credit[11:9]),
    .north_out_valid(north_out_valid[3]),
    .north_out_flit(north_out_flit[287:216]),
    .north_out_credit(north_out_credit[11:9]),
    .south_in_valid(south_in_valid[3]),
    .south_in_flit(south_in_flit[287:216]),
    .south_in_credit(south_in_credit[11:9]),
    .south_out_valid(south_out_valid[3]),
    .south_out_flit(south_out_flit[287:216]),
    .south_out_credit(south_out_credit[11:9]),
    .east_in_valid(tile_east_in_valid[3]),
    .east_in_flit(tile_east_in_flit[3]),
    .east_in_credit(tile_east_in_credit[3]),
    .east_out_valid(tile_east_out_valid[3]),
    .east_out_flit(tile_east_out_flit[3]),
    .east_out_credit(tile_east_out_credit[3]),
    .west_in_valid(tile_west_in_valid[3]),
    .west_in_flit(tile_west_in_flit[3]),
    .west_in_credit(tile_west_in_credit[3]),
    .west_out_valid(tile_west_out_valid[3]),
    .west_out_flit(tile_west_out_flit[3]),
    .west_out_credit(tile_west_out_credit[3]),
    .east_express_in_valid(tile_east_express_in_valid[3]),
    .east_express_in_flit(tile_east_express_in_flit[3]),
    .east_express_in_credit(tile_east_express_in_credit[3]),
    .east_express_out_valid(tile_east_express_out_valid[3]),
    .east_express_out_flit(tile_east_express_out_flit[3]),
    .east_express_out_credit(tile_east_express_out_credit[3]),
    .west_express_in_valid(tile_west_express_in_valid[3]),
    .west_express_in_flit(tile_west_express_in_flit[3]),
    .west_express_in_credit(tile_west_express_in_credit[3]),
    .west_express_out_valid(tile_west_express_out_valid[3]),
    .west_express_out_flit(tile_west_express_out_flit[3]),
    .west_express_out_credit(tile_west_express_out_credit[3]),
    .local_in_valid(local_in_valid[3]),
    .local_in_flit(local_in_flit[287:216]),
    .local_in_credit(local_in_credit[11:9]),
    .local_out_valid(local_out_valid[3]),
    .local_out_flit(local_out_flit[287:216]),
    .local_out_credit(local_out_credit[11:9])
  );

  rtr_tile u_tile_4 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4]),
    .tile_index(3'd4),
    .congestion_out(tile_congestion[9:8]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[4]),
    .north_in_flit(north_in_flit[359:288]),
    .north_in_credit(north_in_credit[14:12]),
    .north_out_valid(north_out_valid[4]),
    .north_out_flit(north_out_flit[359:288]),
    .north_out_credit(north_out_credit[14:12]),
    .south_in_valid(south_in_valid[4]),
    .south_in_flit(south_in_flit[359:288]),
    .south_in_credit(south_in_credit[14:12]),
    .south_out_valid(south_out_valid[4]),
    .south_out_flit(south_out_flit[359:288]),
    .south_out_credit(south_out_credit[14:12]),
    .east_in_valid(tile_east_in_valid[4]),
    .east_in_flit(tile_east_in_flit[4]),
    .east_in_credit(tile_east_in_credit[4]),
    .east_out_valid(tile_east_out_valid[4]),
    .east_out_flit(tile_east_out_flit[4]),
    .east_out_credit(tile_east_out_credit[4]),
    .west_in_valid(tile_west_in_valid[4]),
    .west_in_flit(tile_west_in_flit[4]),
    .west_in_credit(tile_west_in_credit[4]),
    .west_out_valid(tile_west_out_valid[4]),
    .west_out_flit(tile_west_out_flit[4]),
    .west_out_credit(tile_west_out_credit[4]),
    .east_express_in_valid(tile_east_express_in_valid[4]),
    .east_express_in_flit(tile_east_express_in_flit[4]),
    .east_express_in_credit(tile_east_express_in_credit[4]),
    .east_express_out_valid(tile_east_express_out_valid[4]),
    .east_express_out_flit(tile_east_express_out_flit[4]),
    .east_express_out_credit(tile_east_express_out_credit[4]),
    .west_express_in_valid(tile_west_express_in_valid[4]),
    .west_express_in_flit(tile_west_express_in_flit[4]),
    .west_express_in_credit(tile_west_express_in_credit[4]),
    .west_express_out_valid(tile_west_express_out_valid[4]),
    .west_express_out_flit(tile_west_express_out_flit[4]),
    .west_express_out_credit(tile_west_express_out_credit[4]),
    .local_in_valid(local_in_valid[4]),
    .local_in_flit(local_in_flit[359:288]),
    .local_in_credit(local_in_credit[14:12]),
    .local_out_valid(local_out_valid[4]),
    .local_out_flit(local_out_flit[359:288]),
    .local_out_credit(local_out_credit[14:12])
  );

  rtr_tile u_tile_5 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5]),
    .tile_index(3'd5),
    .congestion_out(tile_congestion[11:10]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[5]),
    .north_in_flit(north_in_flit[431:360]),
    .north_in_credit(north_in_credit[17:15]),
    .north_out_valid(north_out_valid[5]),
    .north_out_flit(north_out_flit[431:360]),
    .north_out_credit(north_out_credit[17:15]),
    .south_in_valid(south_in_valid[5]),
    .south_in_flit(south_in_flit[431:360]),
    .south_in_credit(south_in_credit[17:15]),
    .south_out_valid(south_out_valid[5]),
    .south_out_flit(south_out_flit[431:360]),
    .south_out_credit(south_out_credit[17:15]),
    .east_in_valid(tile_east_in_valid[5]),
    .east_in_flit(tile_east_in_flit[5]),
    .east_in_credit(tile_east_in_credit[5]),
    .east_out_valid(tile_east_out_valid[5]),
    .east_out_flit(tile_east_out_flit[5]),
    .east_out_credit(tile_east_out_credit[5]),
    .west_in_valid(tile_west_in_valid[5]),
    .west_in_flit(tile_west_in_flit[5]),
    .west_in_credit(tile_west_in_credit[5]),
    .west_out_valid(tile_west_out_valid[5]),
    .west_out_flit(tile_west_out_flit[5]),
    .west_out_credit(tile_west_out_credit[5]),
    .east_express_in_valid(tile_east_express_in_valid[5]),
    .east_express_in_flit(tile_east_express_in_flit[5]),
    .east_express_in_credit(tile_east_express_in_credit[5]),
    .east_express_out_valid(tile_east_express_out_valid[5]),
    .east_express_out_flit(tile_east_express_out_flit[5]),
    .east_express_out_credit(tile_east_express_out_credit[5]),
    .west_express_in_valid(tile_west_express_in_valid[5]),
    .west_express_in_flit(tile_west_express_in_flit[5]),
    .west_express_in_credit(tile_west_express_in_credit[5]),
    .west_express_out_valid(tile_west_express_out_valid[5]),
    .west_express_out_flit(tile_west_express_out_flit[5]),
    .west_express_out_credit(tile_west_express_out_credit[5]),
    .local_in_valid(local_in_valid[5]),
    .local_in_flit(local_in_flit[431:360]),
    .local_in_credit(local_in_credit[17:15]),
    .local_out_valid(local_out_valid[5]),
    .local_out_flit(local_out_flit[431:360]),
    .local_out_credit(local_out_credit[17:15])
  );

  rtr_tile u_tile_6 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6]),
    .tile_index(3'd6),
    .congestion_out(tile_congestion[13:12]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[6]),
    .north_in_flit(north_in_flit[503:432]),
    .north_in_credit(north_in_credit[20:18]),
    .north_out_valid(north_out_valid[6]),
    .north_out_flit(north_out_flit[503:432]),
    .north_out_credit(north_out_credit[20:18]),
    .south_in_valid(south_in_valid[6]),
    .south_in_flit(south_in_flit[503:432]),
    .south_in_credit(south_in_credit[20:18]),
    .south_out_valid(south_out_valid[6]),
    .south_out_flit(south_out_flit[503:432]),
    .south_out_credit(south_out_credit[20:18]),
    .east_in_valid(tile_east_in_valid[6]),
    .east_in_flit(tile_east_in_flit[6]),
    .east_in_credit(tile_east_in_credit[6]),
    .east_out_valid(tile_east_out_valid[6]),
    .east_out_flit(tile_east_out_flit[6]),
    .east_out_credit(tile_east_out_credit[6]),
    .west_in_valid(tile_west_in_valid[6]),
    .west_in_flit(tile_west_in_flit[6]),
    .west_in_credit(tile_west_in_credit[6]),
    .west_out_valid(tile_west_out_valid[6]),
    .west_out_flit(tile_west_out_flit[6]),
    .west_out_credit(tile_west_out_credit[6]),
    .east_express_in_valid(tile_east_express_in_valid[6]),
    .east_express_in_flit(tile_east_express_in_flit[6]),
    .east_express_in_credit(tile_east_express_in_credit[6]),
    .east_express_out_valid(tile_east_express_out_valid[6]),
    .east_express_out_flit(tile_east_express_out_flit[6]),
    .east_express_out_credit(tile_east_express_out_credit[6]),
    .west_express_in_valid(tile_west_express_in_valid[6]),
    .west_express_in_flit(tile_west_express_in_flit[6]),
    .west_express_in_credit(tile_west_express_in_credit[6]),
    .west_express_out_valid(tile_west_express_out_valid[6]),
    .west_express_out_flit(tile_west_express_out_flit[6]),
    .west_express_out_credit(tile_west_express_out_credit[6]),
    .local_in_valid(local_in_valid[6]),
    .local_in_flit(local_in_flit[503:432]),
    .local_in_credit(local_in_credit[20:18]),
    .local_out_valid(local_out_valid[6]),
    .local_out_flit(local_out_flit[503:432]),
    .local_out_credit(local_out_credit[20:18])
  );

  rtr_tile u_tile_7 (
    .clk(core_clock),
    .ring_clk(ring_clock),
    .core_rst(core_reset),
    .ring_rst(ring_reset),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7]),
    .tile_index(3'd7),
    .congestion_out(tile_congestion[15:14]),
    .row_congestion(row_congestion),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8]),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .north_in_valid(north_in_valid[7]),
    .north_in_flit(north_in_flit[575:504]),
    .north_in_credit(north_in_credit[23:21]),
    .north_out_valid(north_out_valid[7]),
    .north_out_flit(north_out_flit[575:504]),
    .north_out_credit(north_out_credit[23:21]),
    .south_in_valid(south_in_valid[7]),
    .south_in_flit(south_in_flit[575:504]),
    .south_in_credit(south_in_credit[23:21]),
    .south_out_valid(south_out_valid[7]),
    .south_out_flit(south_out_flit[575:504]),
    .south_out_credit(south_out_credit[23:21]),
    .east_in_valid(tile_east_in_valid[7]),
    .east_in_flit(tile_east_in_flit[7]),
    .east_in_credit(tile_east_in_credit[7]),
    .east_out_valid(tile_east_out_valid[7]),
    .east_out_flit(tile_east_out_flit[7]),
    .east_out_credit(tile_east_out_credit[7]),
    .west_in_valid(tile_west_in_valid[7]),
    .west_in_flit(tile_west_in_flit[7]),
    .west_in_credit(tile_west_in_credit[7]),
    .west_out_valid(tile_west_out_valid[7]),
    .west_out_flit(tile_west_out_flit[7]),
    .west_out_credit(tile_west_out_credit[7]),
    .east_express_in_valid(tile_east_express_in_valid[7]),
    .east_express_in_flit(tile_east_express_in_flit[7]),
    .east_express_in_credit(tile_east_express_in_credit[7]),
    .east_express_out_valid(tile_east_express_out_valid[7]),
    .east_express_out_flit(tile_east_express_out_flit[7]),
    .east_express_out_credit(tile_east_express_out_credit[7]),
    .west_express_in_valid(tile_west_express_in_valid[7]),
    .west_express_in_flit(tile_west_express_in_flit[7]),
    .west_express_in_credit(tile_west_express_in_credit[7]),
    .west_express_out_valid(tile_west_express_out_valid[7]),
    .west_express_out_flit(tile_west_express_out_flit[7]),
    .west_express_out_credit(tile_west_express_out_credit[7]),
    .local_in_valid(local_in_valid[7]),
    .local_in_flit(local_in_flit[575:504]),
    .local_in_credit(local_in_credit[23:21]),
    .local_out_valid(local_out_valid[7]),
    .local_out_flit(local_out_flit[575:504]),
    .local_out_credit(local_out_credit[23:21])
  );

endmodule
