// Router tile: seven ports with three VCs each, in a six-stage pipeline of buffer
// write, route computation, VC allocation, switch allocation, switch traversal and
// link traversal. Flits enter straight into the input buffers and leave from the
// output registers. The ring node and the configuration crossing give the core its
// shadow configuration, and input credits are released once it is valid and the
// start-up wait after reset has passed.
module rtr_tile import rtr_pkg::*; (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_rst,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [2:0]  tile_index,
  output logic [1:0]  congestion_out,
  input  logic [7:0]  row_congestion,
  input  logic        ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic [7:0]  row_x_base,
  input  logic [7:0]  row_y,
  input  logic        north_in_valid,
  input  logic [71:0] north_in_flit,
  output logic [2:0]  north_in_credit,
  output logic        north_out_valid,
  output logic [71:0] north_out_flit,
  input  logic [2:0]  north_out_credit,
  input  logic        south_in_valid,
  input  logic [71:0] south_in_flit,
  output logic [2:0]  south_in_credit,
  output logic        south_out_valid,
  output logic [71:0] south_out_flit,
  input  logic [2:0]  south_out_credit,
  input  logic        east_in_valid,
  input  logic [71:0] east_in_flit,
  output logic [2:0]  east_in_credit,
  output logic        east_out_valid,
  output logic [71:0] east_out_flit,
  input  logic [2:0]  east_out_credit,
  input  logic        west_in_valid,
  input  logic [71:0] west_in_flit,
  output logic [2:0]  west_in_credit,
  output logic        west_out_valid,
  output logic [71:0] west_out_flit,
  input  logic [2:0]  west_out_credit,
  input  logic        east_express_in_valid,
  input  logic [71:0] east_express_in_flit,
  output logic [2:0]  east_express_in_credit,
  output logic        east_express_out_valid,
  output logic [71:0] east_express_out_flit,
  input  logic [2:0]  east_express_out_credit,
  input  logic        west_express_in_valid,
  input  logic [71:0] west_express_in_flit,
  output logic [2:0]  west_express_in_credit,
  output logic        west_express_out_valid,
  output logic [71:0] west_express_out_flit,
  input  logic [2:0]  west_express_out_credit,
  input  logic        local_in_valid,
  input  logic [71:0] local_in_flit,
  output logic [2:0]  local_in_credit,
  output logic        local_out_valid,
  output logic [71:0] local_out_flit,
  input  logic [2:0]  local_out_credit
);

  localparam int WAIT_WIDTH = $clog2(INITIAL_CREDIT_WAIT + 1);

  logic rst;
  logic ring_reset;

  // configuration
  tile_config_t committed;
  tile_config_t shadow;
  logic shadow_valid;
  logic update_toggle;
  logic reload_toggle;
  logic status_toggle;
  status_op_t status_op;
  logic [7:0] status_addr;
  logic status_ack_toggle;
  logic [31:0] status_rdata;
  logic status_cmd_valid;
  status_op_t status_cmd_op;
  logic [7:0] status_cmd_addr;
  logic [31:0] status_value;

  // start-up
  logic [WAIT_WIDTH-1:0] wait_count;
  logic credits_released;
  logic release_credits;

  // position
  logic [COORD_WIDTH-1:0] shadow_x;
  logic [COORD_WIDTH-1:0] tile_x;
  logic [COORD_WIDTH-1:0] tile_y;
  logic [COORD_WIDTH:0] east_far_bound;
  logic [COORD_WIDTH-1:0] west_far_bound;
  logic west_far_possible;
  logic [3:0] west_room;
  logic [2:0] east_room;
  logic south_room;
  logic north_room;
  logic [NUM_PORTS-1:0] leaves_row;
  logic [COORD_WIDTH-1:0] east_distance;

  // links
  logic [NUM_PORTS-1:0] in_valid;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] in_flit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] in_credit;
  logic [NUM_PORTS-1:0] out_valid;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] out_flit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] out_credit;

  // routing and allocation
  logic [15:0] random_state;
  logic [NUM_PORTS-1:0] candidate_valid;
  logic [NUM_PORTS-1:0][COORD_WIDTH-1:0] candidate_x;
  logic [NUM_PORTS-1:0][COORD_WIDTH-1:0] candidate_y;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] candidate_port;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] valiant_better;
  logic east_row_congested;
  logic west_row_congested;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] va_request;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] va_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_VCS-1:0] va_class;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] va_grant;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] allocated;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] alloc_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_VCS-1:0] alloc_class;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] front_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] front_tail;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] sa_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_grant;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] spend;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] release_vc;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] st_flit;
  logic [NUM_PORTS-1:0] xbar_valid;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] xbar_flit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] credit_available;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] credit_overflow;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] vc_written;

  // link packing
  assign in_valid[PORT_NORTH] = north_in_valid;
  assign in_flit[PORT_NORTH] = north_in_flit;
  assign north_in_credit = in_credit[PORT_NORTH];
  assign in_valid[PORT_SOUTH] = south_in_valid;
  assign in_flit[PORT_SOUTH] = south_in_flit;
  assign south_in_credit = in_credit[PORT_SOUTH];
  assign in_valid[PORT_EAST] = east_in_valid;
  assign in_flit[PORT_EAST] = east_in_flit;
  assign east_in_credit = in_credit[PORT_EAST];
  assign in_valid[PORT_WEST] = west_in_valid;
  assign in_flit[PORT_WEST] = west_in_flit;
  assign west_in_credit = in_credit[PORT_WEST];
  assign in_valid[PORT_EAST_EXPRESS] = east_express_in_valid;
  assign in_flit[PORT_EAST_EXPRESS] = east_express_in_flit;
  assign east_express_in_credit = in_credit[PORT_EAST_EXPRESS];
  assign in_valid[PORT_WEST_EXPRESS] = west_express_in_valid;
  assign in_flit[PORT_WEST_EXPRESS] = west_express_in_flit;
  assign west_express_in_credit = in_credit[PORT_WEST_EXPRESS];
  assign in_valid[PORT_LOCAL] = local_in_valid;
  assign in_flit[PORT_LOCAL] = local_in_flit;
  assign local_in_credit = in_credit[PORT_LOCAL];

  assign north_out_valid = out_valid[PORT_NORTH];
  assign north_out_flit = out_flit[PORT_NORTH];
  assign out_credit[PORT_NORTH] = north_out_credit;
  assign south_out_valid = out_valid[PORT_SOUTH];
  assign south_out_flit = out_flit[PORT_SOUTH];
  assign out_credit[PORT_SOUTH] = south_out_credit;
  assign east_out_valid = out_valid[PORT_EAST];
  assign east_out_flit = out_flit[PORT_EAST];
  assign out_credit[PORT_EAST] = east_out_credit;
  assign west_out_valid = out_valid[PORT_WEST];
  assign west_out_flit = out_flit[PORT_WEST];
  assign out_credit[PORT_WEST] = west_out_credit;
  assign east_express_out_valid = out_valid[PORT_EAST_EXPRESS];
  assign east_express_out_flit = out_flit[PORT_EAST_EXPRESS];
  assign out_credit[PORT_EAST_EXPRESS] = east_express_out_credit;
  assign west_express_out_valid = out_valid[PORT_WEST_EXPRESS];
  assign west_express_out_flit = out_flit[PORT_WEST_EXPRESS];
  assign out_credit[PORT_WEST_EXPRESS] = west_express_out_credit;
  assign local_out_valid = out_valid[PORT_LOCAL];
  assign local_out_flit = out_flit[PORT_LOCAL];
  assign out_credit[PORT_LOCAL] = local_out_credit;

  // Scan chains are stitched in the layout, so the RTL ties scan_out low.
  assign scan_out = '0;

  // reset entry registers
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  // configuration ring and crossing
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_reset),
    .tile_index(tile_index),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .row_x_base(row_x_base),
    .row_y(row_y),
    .committed(committed),
    .update_toggle(update_toggle),
    .reload_toggle(reload_toggle),
    .status_toggle(status_toggle),
    .status_op(status_op),
    .status_addr(status_addr),
    .status_ack_toggle(status_ack_toggle),
    .status_rdata(status_rdata)
  );

  config_sync u_config_sync (
    .clk(clk),
    .core_rst(rst),
    .ring_rst(ring_reset),
    .committed(committed),
    .update_toggle(update_toggle),
    .reload_toggle(reload_toggle),
    .status_toggle(status_toggle),
    .status_op(status_op),
    .status_addr(status_addr),
    .status_ack_toggle(status_ack_toggle),
    .status_rdata(status_rdata),
    .shadow(shadow),
    .shadow_valid(shadow_valid),
    .status_cmd_valid(status_cmd_valid),
    .status_cmd_op(status_cmd_op),
    .status_cmd_addr(status_cmd_addr),
    .status_value(status_value)
  );

  status_counters u_status_counters (
    .clk(clk),
    .core_rst(rst),
    .flit_sent(out_valid),
    .vc_written(vc_written),
    .credit_overflow(credit_overflow),
    .status_cmd_valid(status_cmd_valid),
    .status_cmd_op(status_cmd_op),
    .status_cmd_addr(status_cmd_addr),
    .status_value(status_value),
    .shadow(shadow),
    .shadow_valid(shadow_valid),
    .credits_released(credits_released),
    .tile_index(tile_index)
  );

  // initial credit release
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      credits_released <= 1'b0;
    end else begin
      if (wait_count != WAIT_WIDTH'(INITIAL_CREDIT_WAIT)) begin
        wait_count <= wait_count + 1'b1;
      end
      if (release_credits) begin
        credits_released <= 1'b1;
      end
    end
  end

  assign release_credits = !credits_released
                        && shadow_valid
                        && wait_count == WAIT_WIDTH'(INITIAL_CREDIT_WAIT);

  // All position registers load from the shadow copy in the same cycle. A
  // copy that moves the tile must never meet RC with the new position and the
  // old bounds, or dimension_route sees both sides of the tile and picks two ports.
  assign shadow_x = shadow.row_x_base + COORD_WIDTH'(tile_index);
  assign east_distance = shadow.wafer_x_max - shadow_x;

  always_ff @(posedge clk) begin
    tile_x <= shadow_x;
    tile_y <= shadow.row_y;
    leaves_row[PORT_NORTH] <= 1'b1;
    leaves_row[PORT_SOUTH] <= 1'b1;
    leaves_row[PORT_EAST] <= tile_index == 3'd7;
    leaves_row[PORT_WEST] <= tile_index == 3'd0;
    leaves_row[PORT_EAST_EXPRESS] <= tile_index >= 3'd4;
    leaves_row[PORT_WEST_EXPRESS] <= tile_index <= 3'd3;
    leaves_row[PORT_LOCAL] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    east_far_bound <= {1'b0, shadow_x} + (COORD_WIDTH+1)'(EXPRESS_DISTANCE);
    west_far_bound <= shadow_x - COORD_WIDTH'(EXPRESS_DISTANCE);
    west_far_possible <= shadow_x >= COORD_WIDTH'(EXPRESS_DISTANCE);
    west_room <= (shadow_x >= 8'd8) ? 4'd8 : shadow_x[3:0];
    if (shadow.wafer_x_max <= shadow_x) begin
      east_room <= 3'd0;
    end else if (east_distance >= 8'd7) begin
      east_room <= 3'd7;
    end else begin
      east_room <= east_distance[2:0];
    end
    south_room <= shadow.row_y != '0;
    north_room <= shadow.row_y < shadow.wafer_y_max;
  end

  // random source
  lfsr u_lfsr (
    .clk(clk),
    .load(rst || !shadow_valid),
    .seed(shadow.lfsr_seed),
    .state(random_state)
  );

  // row summary and own congestion flags
  congestion_estimate u_congestion (
    .clk(clk),
    .rst(rst),
    .east_credits(credit_count[PORT_EAST][0]),
    .east_express_credits(credit_count[PORT_EAST_EXPRESS][0]),
    .west_credits(credit_count[PORT_WEST][0]),
    .west_express_credits(credit_count[PORT_WEST_EXPRESS][0]),
    .row_congestion(row_congestion),
    .row_threshold(shadow.row_threshold),
    .congestion_out(congestion_out),
    .east_row_congested(east_row_congested),
    .west_row_congested(west_row_congested)
  );

  // input ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    logic [5:0] random_window;

    // each port takes its six random bits from its own rotation of the state
    assign random_window = 6'({random_state, random_state} >> (2 * p));

    valiant_candidate u_candidate (
      .clk(clk),
      .random(random_window),
      .tile_x(tile_x),
      .tile_y(tile_y),
      .west_room(west_room),
      .east_room(east_room),
      .south_room(south_room),
      .north_room(north_room),
      .credit_count(credit_count),
      .mode(shadow.mode),
      .valiant_bias(shadow.valiant_bias),
      .row_penalty(shadow.row_penalty),
      .east_row_congested(east_row_congested),
      .west_row_congested(west_row_congested),
      .candidate_valid(candidate_valid[p]),
      .candidate_x(candidate_x[p]),
      .candidate_y(candidate_y[p]),
      .candidate_port(candidate_port[p]),
      .valiant_better(valiant_better[p])
    );

    input_port u_input (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .accept(credits_released),
      .release_credits(release_credits),
      .in_valid(in_valid[p]),
      .in_flit(in_flit[p]),
      .in_credit(in_credit[p]),
      .vc_written(vc_written[p]),
      .tile_x(tile_x),
      .tile_y(tile_y),
      .east_far_bound(east_far_bound),
      .west_far_bound(west_far_bound),
      .west_far_possible(west_far_possible),
      .leaves_row(leaves_row),
      .candidate_valid(candidate_valid[p]),
      .candidate_x(candidate_x[p]),
      .candidate_y(candidate_y[p]),
      .candidate_port(candidate_port[p]),
      .valiant_better(valiant_better[p]),
      .va_request(va_request[p]),
      .va_port(va_port[p]),
      .va_class(va_class[p]),
      .va_grant(va_grant[p]),
      .allocated(allocated[p]),
      .alloc_port(alloc_port[p]),
      .alloc_class(alloc_class[p]),
      .front_valid(front_valid[p]),
      .front_tail(front_tail[p]),
      .sa_grant(sa_grant[p]),
      .st_flit(st_flit[p])
    );
  end

  // allocation
  vc_allocator u_vc_allocator (
    .clk(clk),
    .rst(rst),
    .request(va_request),
    .request_port(va_port),
    .request_class(va_class),
    .release_vc(release_vc),
    .grant(va_grant)
  );

  switch_allocator u_switch_allocator (
    .clk(clk),
    .rst(rst),
    .allocated(allocated),
    .alloc_port(alloc_port),
    .alloc_class(alloc_class),
    .front_valid(front_valid),
    .front_tail(front_tail),
    .credit_available(credit_available),
    .vc_grant(sa_grant),
    .port_grant(port_grant),
    .spend(spend),
    .release_vc(release_vc)
  );

  // switch traversal
  crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_grant(port_grant),
    .st_flit(st_flit),
    .xbar_valid(xbar_valid),
    .xbar_flit(xbar_flit)
  );

  // output ports
  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output
    output_port u_output (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .xbar_valid(xbar_valid[q]),
      .xbar_flit(xbar_flit[q]),
      .out_valid(out_valid[q]),
      .out_flit(out_flit[q]),
      .out_credit(out_credit[q]),
      .spend(spend[q]),
      .credit_available(credit_available[q]),
      .credit_count(credit_count[q]),
      .credit_overflow(credit_overflow[q])
    );
  end

endmodule
