`timescale 1ns/1ps

// Self-checking testbench of the router row
module rtr_row_tb;
  import rtr_pkg::*;
  import rtr_row_tb_pkg::*;

  localparam int D = BUFFER_DEPTH;
  localparam int MAX_PACKETS = 4096;
  localparam int ID_BITS = 20;
  localparam int SEND_FIFO = 64;
  localparam int RECEIVE_FIFO = 16;
  localparam int RING_HISTORY = 64;
  localparam int RING_SLOTS = 1024;
  localparam int RING_LATENCY = 10;
  localparam int NEVER = 32'h7fffffff;

  // clocks and static controls
  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] scan_clk_en = 2'b00;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  wire core_domain_clock = test_mode ? scan_clk : clk;
  wire ring_domain_clock = test_mode ? scan_clk : ring_clk;

  real period_ns = 0.952;
  string test_name = "ports";
  int seed = 1;
  bit clocks_started = 0;

  // link arrays and the row's buses
  logic in_valid [NUM_LINKS];
  logic [FLIT_WIDTH-1:0] in_flit [NUM_LINKS];
  wire [2:0] in_credit [NUM_LINKS];
  wire out_valid [NUM_LINKS];
  wire [FLIT_WIDTH-1:0] out_flit [NUM_LINKS];
  logic [2:0] out_credit [NUM_LINKS];

  logic west_in_valid, east_in_valid, west_out_valid, east_out_valid;
  logic [71:0] west_in_flit, east_in_flit, west_out_flit, east_out_flit;
  logic [2:0] west_in_credit, east_in_credit, west_out_credit, east_out_credit;
  logic [3:0] west_express_in_valid, east_express_in_valid, west_express_out_valid, east_express_out_valid;
  logic [287:0] west_express_in_flit, east_express_in_flit, west_express_out_flit, east_express_out_flit;
  logic [11:0] west_express_in_credit, east_express_in_credit, west_express_out_credit, east_express_out_credit;
  logic [7:0] north_in_valid, south_in_valid, local_in_valid;
  logic [7:0] north_out_valid, south_out_valid, local_out_valid;
  logic [575:0] north_in_flit, south_in_flit, local_in_flit;
  logic [575:0] north_out_flit, south_out_flit, local_out_flit;
  logic [23:0] north_in_credit, south_in_credit, local_in_credit;
  logic [23:0] north_out_credit, south_out_credit, local_out_credit;
  logic ring_in_valid = 0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;

  for (genvar k = 0; k < 8; k++) begin : g_tile_links
    assign north_in_valid[k] = in_valid[LINK_NORTH + k];
    assign north_in_flit[72*k +: 72] = in_flit[LINK_NORTH + k];
    assign in_credit[LINK_NORTH + k] = north_in_credit[3*k +: 3];
    assign out_valid[LINK_NORTH + k] = north_out_valid[k];
    assign out_flit[LINK_NORTH + k] = north_out_flit[72*k +: 72];
    assign north_out_credit[3*k +: 3] = out_credit[LINK_NORTH + k];

    assign south_in_valid[k] = in_valid[LINK_SOUTH + k];
    assign south_in_flit[72*k +: 72] = in_flit[LINK_SOUTH + k];
    assign in_credit[LINK_SOUTH + k] = south_in_credit[3*k +: 3];
    assign out_valid[LINK_SOUTH + k] = south_out_valid[k];
    assign out_flit[LINK_SOUTH + k] = south_out_flit[72*k +: 72];
    assign south_out_credit[3*k +: 3] = out_credit[LINK_SOUTH + k];

    assign local_in_valid[k] = in_valid[LINK_LOCAL + k];
    assign local_in_flit[72*k +: 72] = in_flit[LINK_LOCAL + k];
    assign in_credit[LINK_LOCAL + k] = local_in_credit[3*k +: 3];
    assign out_valid[LINK_LOCAL + k] = local_out_valid[k];
    assign out_flit[LINK_LOCAL + k] = local_out_flit[72*k +: 72];
    assign local_out_credit[3*k +: 3] = out_credit[LINK_LOCAL + k];
  end

  for (genvar i = 0; i < 4; i++) begin : g_express_links
    assign west_express_in_valid[i] = in_valid[LINK_WEST_EXPRESS + i];
    assign west_express_in_flit[72*i +: 72] = in_flit[LINK_WEST_EXPRESS + i];
    assign in_credit[LINK_WEST_EXPRESS + i] = west_express_in_credit[3*i +: 3];
    assign out_valid[LINK_WEST_EXPRESS + i] = west_express_out_valid[i];
    assign out_flit[LINK_WEST_EXPRESS + i] = west_express_out_flit[72*i +: 72];
    assign west_express_out_credit[3*i +: 3] = out_credit[LINK_WEST_EXPRESS + i];

    assign east_express_in_valid[i] = in_valid[LINK_EAST_EXPRESS + i];
    assign east_express_in_flit[72*i +: 72] = in_flit[LINK_EAST_EXPRESS + i];
    assign in_credit[LINK_EAST_EXPRESS + i] = east_express_in_credit[3*i +: 3];
    assign out_valid[LINK_EAST_EXPRESS + i] = east_express_out_valid[i];
    assign out_flit[LINK_EAST_EXPRESS + i] = east_express_out_flit[72*i +: 72];
    assign east_express_out_credit[3*i +: 3] = out_credit[LINK_EAST_EXPRESS + i];
  end

  assign west_in_valid = in_valid[LINK_WEST];
  assign west_in_flit = in_flit[LINK_WEST];
  assign in_credit[LINK_WEST] = west_in_credit;
  assign out_valid[LINK_WEST] = west_out_valid;
  assign out_flit[LINK_WEST] = west_out_flit;
  assign west_out_credit = out_credit[LINK_WEST];

  assign east_in_valid = in_valid[LINK_EAST];
  assign east_in_flit = in_flit[LINK_EAST];
  assign in_credit[LINK_EAST] = east_in_credit;
  assign out_valid[LINK_EAST] = east_out_valid;
  assign out_flit[LINK_EAST] = east_out_flit;
  assign east_out_credit = out_credit[LINK_EAST];

  rtr_row dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk_en(scan_clk_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_in_valid(west_in_valid),
    .west_in_flit(west_in_flit),
    .west_in_credit(west_in_credit),
    .west_out_valid(west_out_valid),
    .west_out_flit(west_out_flit),
    .west_out_credit(west_out_credit),
    .west_express_in_valid(west_express_in_valid),
    .west_express_in_flit(west_express_in_flit),
    .west_express_in_credit(west_express_in_credit),
    .west_express_out_valid(west_express_out_valid),
    .west_express_out_flit(west_express_out_flit),
    .west_express_out_credit(west_express_out_credit),
    .east_in_valid(east_in_valid),
    .east_in_flit(east_in_flit),
    .east_in_credit(east_in_credit),
    .east_out_valid(east_out_valid),
    .east_out_flit(east_out_flit),
    .east_out_credit(east_out_credit),
    .east_express_in_valid(east_express_in_valid),
    .east_express_in_flit(east_express_in_flit),
    .east_express_in_credit(east_express_in_credit),
    .east_express_out_valid(east_express_out_valid),
    .east_express_out_flit(east_express_out_flit),
    .east_express_out_credit(east_express_out_credit),
    .north_in_valid(north_in_valid),
    .north_in_flit(north_in_flit),
    .north_in_credit(north_in_credit),
    .north_out_valid(north_out_valid),
    .north_out_flit(north_out_flit),
    .north_out_credit(north_out_credit),
    .south_in_valid(south_in_valid),
    .south_in_flit(south_in_flit),
    .south_in_credit(south_in_credit),
    .south_out_valid(south_out_valid),
    .south_out_flit(south_out_flit),
    .south_out_credit(south_out_credit),
    .local_in_valid(local_in_valid),
    .local_in_flit(local_in_flit),
    .local_in_credit(local_in_credit),
    .local_out_valid(local_out_valid),
    .local_out_flit(local_out_flit),
    .local_out_credit(local_out_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // ---------------------------------------------------------------------------
  // Loop bounds held in variables keep the simulator's compiler from
  // unrolling the bench's loops, which would multiply its size many times.
  int link_count = NUM_LINKS;
  int tile_count = 8;
  int vc_count = 3;
  int port_count = NUM_PORTS;
  int input_vc_count = NUM_INPUT_VCS;
  int pipe_length = 8;

  // ---------------------------------------------------------------------------
  // errors and random numbers  // errors and random numbers

  int errors = 0;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors == 30) $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // configuration that the core is expected to route with

  row_config_t config_set = '{x_base: 16, y: 4, x_max: 47, y_max: 9, mode: MODE_MINIMAL};
  int tile_seed [8];

  // ---------------------------------------------------------------------------
  // cycle counters, advanced by nonblocking assignment so that every process
  // reads the same value at an edge

  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge core_domain_clock) cycle <= cycle + 1;
  always @(posedge ring_domain_clock) ring_cycle <= ring_cycle + 1;

  // Status reads on an empty row run clk at a third of its rate, so they take
  // a third of the clk cycles. The clocks are asynchronous, and no crossing
  // may depend on their ratio. row_quiet is set at each rising edge when no
  // flit, credit, packet or generator is active.
  localparam real SLOW_CLOCK_FACTOR = 3.0;
  bit slow_clock_allowed = 1;
  bit row_quiet = 0;
  int status_reading = 0;
  int slow_cycles = 0;

  wire core_clock_slow = slow_clock_allowed && row_quiet && status_reading > 0;

  // ---------------------------------------------------------------------------
  // packet table

  bit pkt_live [MAX_PACKETS];
  int pkt_id [MAX_PACKETS];
  int pkt_link [MAX_PACKETS];
  int pkt_class [MAX_PACKETS];
  int pkt_length [MAX_PACKETS];
  logic [FLIT_WIDTH-1:0] pkt_flit [MAX_PACKETS][MAX_LENGTH];
  bit pkt_adaptive [MAX_PACKETS];
  int pkt_order_key [MAX_PACKETS];
  int pkt_head_cycle [MAX_PACKETS];
  int pkt_exit_link [MAX_PACKETS];
  int pkt_exit_class [MAX_PACKETS];
  int pkt_valiant_hop [MAX_PACKETS];
  int pkt_valiant_x [MAX_PACKETS];
  int pkt_valiant_y [MAX_PACKETS];
  int pkt_latency [MAX_PACKETS];
  int pkt_choice [MAX_PACKETS];
  int pkt_choice_tile [MAX_PACKETS];

  int next_id = 1;
  int live_packets = 0;
  int live_probes = 0;
  int packets_made = 0;
  int packets_retired = 0;
  int valiant_packets = 0;
  int adaptive_packets = 0;
  int ambiguous_paths = 0;
  int last_latency = -1;
  int last_exit_link = NO_LINK;
  int order_last [int];

  // flits through each tile output and into each tile input VC, from retired packets
  int model_out_flits [8][NUM_PORTS];
  int model_vc_writes [8][NUM_INPUT_VCS];

  // ---------------------------------------------------------------------------
  // neighbour state

  // neighbour resets: a neighbour is in reset until its release cycle
  bit neighbour_reset = 1;
  int neighbour_release [NUM_LINKS];
  bit link_parked [NUM_LINKS];

  // senders on the row's input links
  int send_fifo [NUM_LINKS][3][SEND_FIFO];
  int send_head [NUM_LINKS][3];
  int send_count [NUM_LINKS][3];
  int send_slot [NUM_LINKS][3];
  int send_index [NUM_LINKS][3];
  int send_credits [NUM_LINKS][3];
  int send_credit_pipe [NUM_LINKS][3][8];
  int send_pointer [NUM_LINKS];
  int send_queued [NUM_LINKS];
  int send_open [NUM_LINKS];
  int send_piped [NUM_LINKS];
  bit send_enable [NUM_LINKS];
  int send_lag [NUM_LINKS];
  int send_total [NUM_LINKS];
  int send_times [NUM_LINKS][3][8];
  int send_vc_count [NUM_LINKS][3];
  int send_min_spacing [NUM_LINKS][3];
  int credits_returned [NUM_LINKS][3];
  int sent_since_reset [NUM_LINKS][3];
  int first_credit_cycle [NUM_LINKS];
  int first_send_cycle [NUM_LINKS];
  int credit_allowed_cycle = NEVER;
  int zero_credit_run [NUM_LINKS];
  int longest_zero_credit_run = 0;

  // receivers on the row's output links
  int receive_ready [NUM_LINKS][3][RECEIVE_FIFO];
  int receive_head [NUM_LINKS][3];
  int receive_count [NUM_LINKS][3];
  int receive_queued [NUM_LINKS];
  int receive_available [NUM_LINKS][3];
  logic [2:0] receive_pulse [NUM_LINKS];
  int receive_initial [NUM_LINKS];
  bit receive_stall [NUM_LINKS];
  bit receive_fast [NUM_LINKS];
  int receive_slot [NUM_LINKS][3];
  int receive_index [NUM_LINKS][3];
  int receive_total [NUM_LINKS];
  int receive_times [NUM_LINKS][3][8];
  int receive_vc_count [NUM_LINKS][3];
  int receive_min_spacing [NUM_LINKS][3];

  // entries that a receiver keeps without freeing, to hold a row output's credits down
  int receive_withhold [NUM_LINKS][3];

  // receivers that free every flit as late as a head
  bit receive_as_head [NUM_LINKS];

  // last flit seen on each row output, which must hold until the next one
  bit hold_seen [NUM_LINKS];
  logic [FLIT_WIDTH-1:0] hold_flit [NUM_LINKS];

  // the same across a core reset, which may change a mesh or local output
  // once and an express output three times
  bit reset_watch [NUM_LINKS];
  int reset_watches = 0;
  int reset_limit [NUM_LINKS];
  int reset_changes [NUM_LINKS];
  int reset_first_change [NUM_LINKS];
  logic [FLIT_WIDTH-1:0] reset_flit [NUM_LINKS];
  int reset_fall_cycle = 0;

  // one credit beyond the entries, which the row must drop and report
  int extra_credit_link = NO_LINK;
  int extra_credit_vc = 0;

  // traffic generators
  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_UNIFORM = 1;
  localparam int GENERATE_STREAM = 2;
  int generate_mode [NUM_LINKS];
  int generate_rate [NUM_LINKS];
  int generate_classes = 3'b111;
  int generate_max_length = 4;
  int stream_dest_x [NUM_LINKS];
  int stream_dest_y [NUM_LINKS];
  int stream_class_mask [NUM_LINKS];
  int stream_length [NUM_LINKS];
  int stream_turn [NUM_LINKS];

  // the row's outputs are judged once its reset has acted
  bit row_outputs_known = 0;
  int core_release_cycle = 0;

  // ---------------------------------------------------------------------------
  // packet creation

  // Expected outcome of the minimal or Valiant choice of a probe, where the
  // bench holds the credits that the rule compares
  localparam int CHOICE_FREE = 0;
  localparam int CHOICE_MINIMAL = 1;
  localparam int CHOICE_VALIANT = 2;
  localparam int CHOICE_MOVED = 3;

  function automatic int make_packet(input int link, input int packet_class,
                                     input int dest_x, input int dest_y,
                                     input int mid_x, input int mid_y, input int length,
                                     input int choice = CHOICE_FREE, input int choice_tile = 0);
    int slot;
    int id;
    logic [FLIT_WIDTH-1:0] flit;
    bit left;
    int tail;

    id = next_id;
    slot = id % MAX_PACKETS;
    if (pkt_live[slot]) begin
      fail($sformatf("packet table full at id %0d", id));
      return -1;
    end
    if (send_count[link][packet_class] >= SEND_FIFO) begin
      fail($sformatf("send queue of %s full", link_name(link)));
      return -1;
    end
    next_id = (next_id + 1) % (1 << ID_BITS);
    if (next_id == 0) next_id = 1;

    left = (link < LINK_LOCAL || link >= LINK_WEST);
    for (int i = 0; i < length; i++) begin
      flit = {random32(), random32(), random32()};
      flit[SB_CLASS_LSB +: 2] = packet_class[1:0];
      if (i == 0) begin
        flit[SB_TYPE_LSB +: 2] = (length == 1) ? FLIT_SINGLE : FLIT_HEAD;
        flit[HEAD_DEST_X_LSB +: 8] = dest_x[7:0];
        flit[HEAD_DEST_Y_LSB +: 8] = dest_y[7:0];
        flit[HEAD_MID_X_LSB +: 8] = mid_x[7:0];
        flit[HEAD_MID_Y_LSB +: 8] = mid_y[7:0];
        flit[HEAD_LEFT_ROW_BIT] = left;
        flit[HEAD_PAYLOAD_LSB +: ID_BITS] = id[ID_BITS-1:0];
      end else begin
        tail = (i == length - 1);
        flit[SB_TYPE_LSB +: 2] = tail ? FLIT_TAIL : FLIT_BODY;
      end
      pkt_flit[slot][i] = flit;
    end

    pkt_live[slot] = 1;
    pkt_id[slot] = id;
    pkt_link[slot] = link;
    pkt_class[slot] = packet_class;
    pkt_length[slot] = length;
    pkt_adaptive[slot] = (packet_class == 0 && !left && config_set.mode != MODE_MINIMAL);
    pkt_head_cycle[slot] = -1;
    pkt_exit_link[slot] = NO_LINK;
    pkt_valiant_hop[slot] = -1;
    pkt_latency[slot] = -1;
    pkt_choice[slot] = choice;
    pkt_choice_tile[slot] = choice_tile;
    pkt_order_key[slot] = -1;
    if (packet_class == 2 && !left) pkt_order_key[slot] = (link << 16) | (dest_x << 8) | dest_y;
    if (pkt_adaptive[slot]) adaptive_packets++;
    if (choice != CHOICE_FREE) live_probes++;

    send_fifo[link][packet_class][(send_head[link][packet_class] + send_count[link][packet_class]) % SEND_FIFO] = slot;
    send_count[link][packet_class]++;
    send_queued[link]++;
    live_packets++;
    packets_made++;
    return slot;
  endfunction

  // Runs ask for packets through a queue that the neighbour process empties
  // at its next edge, so that packet creation exists once in the bench.
  int request_link [$];
  int request_class [$];
  int request_dest_x [$];
  int request_dest_y [$];
  int request_mid_x [$];
  int request_mid_y [$];
  int request_length [$];
  int request_choice [$];
  int request_choice_tile [$];

  function automatic void request_packet(input int link, input int packet_class, input int dest_x, input int dest_y,
                                         input int mid_x, input int mid_y, input int length,
                                         input int choice = CHOICE_FREE, input int choice_tile = 0);
    request_link.push_back(link);
    request_class.push_back(packet_class);
    request_dest_x.push_back(dest_x);
    request_dest_y.push_back(dest_y);
    request_mid_x.push_back(mid_x);
    request_mid_y.push_back(mid_y);
    request_length.push_back(length);
    request_choice.push_back(choice);
    request_choice_tile.push_back(choice_tile);
  endfunction

  // random target near the row, inside the wafer
  function automatic int random_x();
    return clip(config_set.x_base + random_range(-10, 17), 0, config_set.x_max);
  endfunction

  function automatic int random_y();
    return clip(config_set.y + random_range(-2, 2), 0, config_set.y_max);
  endfunction

  function automatic void make_random_packet(input int link);
    int packet_class;
    int choices[3];
    int count;
    count = 0;
    for (int c = 0; c < vc_count; c++) if (generate_classes[c]) choices[count++] = c;
    packet_class = choices[random_below(count)];
    void'(make_packet(link, packet_class, random_x(), random_y(), random_x(), random_y(),
                      random_range(1, generate_max_length)));
  endfunction

  function automatic void make_stream_packet(input int link);
    int packet_class;
    do begin
      packet_class = stream_turn[link] % 3;
      stream_turn[link]++;
    end while (!stream_class_mask[link][packet_class]);
    void'(make_packet(link, packet_class, stream_dest_x[link], stream_dest_y[link],
                      stream_dest_x[link], stream_dest_y[link], stream_length[link]));
  endfunction

  // ---------------------------------------------------------------------------
  // exit checks

  function automatic void count_path(input int slot);
    int out_link, out_class, out_mid_x, out_mid_y, hops;
    bit out_left, taken;
    int hop_tile[MAX_HOPS], hop_in_vc[MAX_HOPS], hop_out_port[MAX_HOPS];
    logic [FLIT_WIDTH-1:0] head;
    head = pkt_flit[slot][0];
    walk(config_set, pkt_link[slot], pkt_class[slot], head[HEAD_DEST_X_LSB +: 8], head[HEAD_DEST_Y_LSB +: 8],
         head[HEAD_MID_X_LSB +: 8], head[HEAD_MID_Y_LSB +: 8], head[HEAD_LEFT_ROW_BIT],
         pkt_valiant_hop[slot], pkt_valiant_x[slot], pkt_valiant_y[slot],
         out_link, out_class, out_mid_x, out_mid_y, out_left, hops, hop_tile, hop_in_vc, hop_out_port, taken);
    for (int h = 0; h < hops; h++) begin
      model_out_flits[hop_tile[h]][hop_out_port[h]] += pkt_length[slot];
      model_vc_writes[hop_tile[h]][hop_in_vc[h]] += pkt_length[slot];
    end
  endfunction

  // Find the path that explains a head at a row output: the minimal one, or
  // for an adaptive packet one Valiant turn with a legal intermediate.
  bit positions_moving = 0;

  function automatic void check_exit(input int slot, input int link, input logic [FLIT_WIDTH-1:0] flit);
    logic [FLIT_WIDTH-1:0] head;
    int dest_x, dest_y;
    int out_link, out_class, out_mid_x, out_mid_y, hops, minimal_hops;
    bit out_left, taken;
    int hop_tile[MAX_HOPS], hop_in_vc[MAX_HOPS], hop_out_port[MAX_HOPS];
    int minimal_tile[MAX_HOPS];
    int seen_mid_x, seen_mid_y;
    bit found;

    head = pkt_flit[slot][0];
    dest_x = head[HEAD_DEST_X_LSB +: 8];
    dest_y = head[HEAD_DEST_Y_LSB +: 8];
    seen_mid_x = flit[HEAD_MID_X_LSB +: 8];
    seen_mid_y = flit[HEAD_MID_Y_LSB +: 8];

    if (flit[HEAD_DEST_X_LSB +: 16] !== head[HEAD_DEST_X_LSB +: 16] ||
        flit[63:HEAD_PAYLOAD_LSB] !== head[63:HEAD_PAYLOAD_LSB] ||
        flit[71:SB_TYPE_LSB] !== head[71:SB_TYPE_LSB])
      fail($sformatf("packet %0d head changed: sent %h, left %s as %h", pkt_id[slot], head, link_name(link), flit));

    walk(config_set, pkt_link[slot], pkt_class[slot], dest_x, dest_y,
         head[HEAD_MID_X_LSB +: 8], head[HEAD_MID_Y_LSB +: 8], head[HEAD_LEFT_ROW_BIT], -1, 0, 0,
         out_link, out_class, out_mid_x, out_mid_y, out_left, minimal_hops, minimal_tile, hop_in_vc, hop_out_port, taken);
    found = (link == out_link && flit[SB_CLASS_LSB +: 2] == out_class && seen_mid_x == out_mid_x &&
             seen_mid_y == out_mid_y && flit[HEAD_LEFT_ROW_BIT] == out_left);
    pkt_valiant_hop[slot] = -1;

    if (!found && pkt_adaptive[slot]) begin
      for (int j = 0; j < minimal_hops; j++) begin
        if (!valiant_legal(config_set, config_set.x_base + minimal_tile[j], config_set.y, dest_x, dest_y,
                           seen_mid_x, seen_mid_y))
          continue;
        walk(config_set, pkt_link[slot], pkt_class[slot], dest_x, dest_y,
             head[HEAD_MID_X_LSB +: 8], head[HEAD_MID_Y_LSB +: 8], head[HEAD_LEFT_ROW_BIT], j, seen_mid_x, seen_mid_y,
             out_link, out_class, out_mid_x, out_mid_y, out_left, hops, hop_tile, hop_in_vc, hop_out_port, taken);
        if (taken && link == out_link && flit[SB_CLASS_LSB +: 2] == out_class && seen_mid_x == out_mid_x &&
            seen_mid_y == out_mid_y && flit[HEAD_LEFT_ROW_BIT] == out_left) begin
          if (found) begin
            ambiguous_paths++;
          end else begin
            found = 1;
            pkt_valiant_hop[slot] = j;
            pkt_valiant_x[slot] = seen_mid_x;
            pkt_valiant_y[slot] = seen_mid_y;
            valiant_packets++;
          end
        end
      end
    end

    if (!found && !positions_moving) begin
      walk(config_set, pkt_link[slot], pkt_class[slot], dest_x, dest_y,
           head[HEAD_MID_X_LSB +: 8], head[HEAD_MID_Y_LSB +: 8], head[HEAD_LEFT_ROW_BIT], -1, 0, 0,
           out_link, out_class, out_mid_x, out_mid_y, out_left, hops, hop_tile, hop_in_vc, hop_out_port, taken);
      fail($sformatf("packet %0d from %s class %0d to (%0d,%0d) mid (%0d,%0d) left %s class %0d mid (%0d,%0d) row bit %0d; minimal exit is %s class %0d mid (%0d,%0d) row bit %0d",
                     pkt_id[slot], link_name(pkt_link[slot]), pkt_class[slot], dest_x, dest_y,
                     head[HEAD_MID_X_LSB +: 8], head[HEAD_MID_Y_LSB +: 8], link_name(link), flit[SB_CLASS_LSB +: 2],
                     seen_mid_x, seen_mid_y, flit[HEAD_LEFT_ROW_BIT], link_name(out_link), out_class,
                     out_mid_x, out_mid_y, out_left));
    end
    pkt_exit_link[slot] = link;
    pkt_exit_class[slot] = flit[SB_CLASS_LSB +: 2];
    if (pkt_choice[slot] != CHOICE_FREE) check_choice(slot, link, flit);
    if (first_hop_tally && pkt_adaptive[slot]) tally_first_hop(slot, flit);

    if (pkt_order_key[slot] >= 0) begin
      if (order_last.exists(pkt_order_key[slot]) && order_last[pkt_order_key[slot]] > pkt_id[slot])
        fail($sformatf("class 2 packet %0d from %s left after packet %0d to the same destination",
                       pkt_id[slot], link_name(pkt_link[slot]), order_last[pkt_order_key[slot]]));
      else order_last[pkt_order_key[slot]] = pkt_id[slot];
    end
  endfunction

  // exit of a packet whose head turns Valiant at hop valiant_hop to the
  // intermediate seen in the flit, or takes the minimal path when negative
  function automatic bit path_fits(input int slot, input int link, input logic [FLIT_WIDTH-1:0] flit,
                                   input int valiant_hop);
    logic [FLIT_WIDTH-1:0] head;
    int out_link, out_class, out_mid_x, out_mid_y, hops;
    bit out_left, taken;
    int hop_tile[MAX_HOPS], hop_in_vc[MAX_HOPS], hop_out_port[MAX_HOPS];
    head = pkt_flit[slot][0];
    walk(config_set, pkt_link[slot], pkt_class[slot], head[HEAD_DEST_X_LSB +: 8], head[HEAD_DEST_Y_LSB +: 8],
         head[HEAD_MID_X_LSB +: 8], head[HEAD_MID_Y_LSB +: 8], head[HEAD_LEFT_ROW_BIT],
         valiant_hop, flit[HEAD_MID_X_LSB +: 8], flit[HEAD_MID_Y_LSB +: 8],
         out_link, out_class, out_mid_x, out_mid_y, out_left, hops, hop_tile, hop_in_vc, hop_out_port, taken);
    return (valiant_hop < 0 || taken) && link == out_link && flit[SB_CLASS_LSB +: 2] == out_class &&
           flit[HEAD_MID_X_LSB +: 8] == out_mid_x && flit[HEAD_MID_Y_LSB +: 8] == out_mid_y &&
           flit[HEAD_LEFT_ROW_BIT] == out_left;
  endfunction

  // Probes reach their choice tile from its own cluster or in one hop from
  // a cluster in the row, on a port that the tallies keep apart.
  int choice_total [8][NUM_PORTS];
  int choice_valiant [8][NUM_PORTS];

  function automatic int choice_port(input int source, input int target);
    case (source - target)
      0: return PORT_LOCAL;
      1: return PORT_EAST;
      -1: return PORT_WEST;
      4: return PORT_EAST_EXPRESS;
      default: return PORT_WEST_EXPRESS;
    endcase
  endfunction

  // probes held in a tile while the row moved, and those that left in class 1 or 2
  int moved_total [8];
  int moved_valiant [8];

  function automatic void check_choice(input int slot, input int link, input logic [FLIT_WIDTH-1:0] flit);
    int source;
    int target;
    int hop;
    int port;
    if (pkt_choice[slot] == CHOICE_MOVED) begin
      moved_total[pkt_choice_tile[slot]]++;
      if (flit[SB_CLASS_LSB +: 2] != 0) moved_valiant[pkt_choice_tile[slot]]++;
      return;
    end
    source = link_tile(pkt_link[slot]);
    target = pkt_choice_tile[slot];
    hop = (source == target) ? 0 : 1;
    port = choice_port(source, target);
    if (path_fits(slot, link, flit, -1)) begin
      choice_total[target][port]++;
    end else if (pkt_choice[slot] == CHOICE_MINIMAL) begin
      fail($sformatf("probe %0d from %s took a Valiant path to (%0d,%0d) where the rule gives the minimal output",
                     pkt_id[slot], link_name(pkt_link[slot]), flit[HEAD_MID_X_LSB +: 8], flit[HEAD_MID_Y_LSB +: 8]));
    end else if (path_fits(slot, link, flit, hop) &&
                 valiant_legal(config_set, tile_x(target), config_set.y, pkt_flit[slot][0][HEAD_DEST_X_LSB +: 8],
                               pkt_flit[slot][0][HEAD_DEST_Y_LSB +: 8], flit[HEAD_MID_X_LSB +: 8],
                               flit[HEAD_MID_Y_LSB +: 8])) begin
      choice_total[target][port]++;
      choice_valiant[target][port]++;
    end else begin
      fail($sformatf("probe %0d from %s turned Valiant to (%0d,%0d) elsewhere than at tile %0d",
                     pkt_id[slot], link_name(pkt_link[slot]), flit[HEAD_MID_X_LSB +: 8], flit[HEAD_MID_Y_LSB +: 8],
                     target));
    end
  endfunction

  // first hop of class 0 packets from each cluster, and the intermediates drawn there
  bit first_hop_tally = 0;
  int first_hop_total [8];
  int first_hop_valiant [8];
  int first_hop_mids [8][int];

  function automatic void tally_first_hop(input int slot, input logic [FLIT_WIDTH-1:0] flit);
    int k;
    k = pkt_link[slot] - LINK_LOCAL;
    if (pkt_flit[slot][0][HEAD_DEST_X_LSB +: 8] == tile_x(k) && pkt_flit[slot][0][HEAD_DEST_Y_LSB +: 8] == config_set.y)
      return;
    first_hop_total[k]++;
    if (pkt_valiant_hop[slot] == 0) begin
      first_hop_valiant[k]++;
      first_hop_mids[k][{flit[HEAD_MID_X_LSB +: 8], flit[HEAD_MID_Y_LSB +: 8]}]++;
    end
  endfunction

  function automatic void retire(input int slot);
    count_path(slot);
    pkt_live[slot] = 0;
    live_packets--;
    if (pkt_choice[slot] != CHOICE_FREE) live_probes--;
    packets_retired++;
  endfunction

  // a flit at a row output, from the cycle before this edge
  function automatic void receive_flit(input int link, input logic [FLIT_WIDTH-1:0] flit);
    int vc;
    int kind;
    int slot;
    int id;
    logic [FLIT_WIDTH-1:0] expected;

    vc = flit[SB_CLASS_LSB +: 2];
    kind = flit[SB_TYPE_LSB +: 2];
    if ($isunknown(flit[SB_TYPE_LSB +: 4])) begin
      fail($sformatf("%s out: unknown sideband %h", link_name(link), flit));
      return;
    end
    if (vc == 3) begin
      fail($sformatf("%s out: flit in class 3", link_name(link)));
      return;
    end

    if (kind == FLIT_HEAD || kind == FLIT_SINGLE) begin
      if (receive_slot[link][vc] >= 0) begin
        fail($sformatf("%s out VC %0d: head of a new packet inside packet %0d", link_name(link), vc,
                       pkt_id[receive_slot[link][vc]]));
        receive_slot[link][vc] = -1;
      end
      id = flit[HEAD_PAYLOAD_LSB +: ID_BITS];
      slot = id % MAX_PACKETS;
      if (!pkt_live[slot] || pkt_id[slot] != id || pkt_exit_link[slot] != NO_LINK) begin
        fail($sformatf("%s out: head of packet %0d that is not in flight (lost, duplicated or corrupted) %h",
                       link_name(link), id, flit));
        return;
      end
      if (pkt_head_cycle[slot] < 0) fail($sformatf("packet %0d left %s before it was sent", id, link_name(link)));
      check_exit(slot, link, flit);
      pkt_latency[slot] = cycle - 1 - pkt_head_cycle[slot];
      last_latency = pkt_latency[slot];
      last_exit_link = link;
      if (kind == FLIT_SINGLE) begin
        if (pkt_length[slot] != 1) fail($sformatf("packet %0d of %0d flits ended at its head", id, pkt_length[slot]));
        retire(slot);
      end else begin
        receive_slot[link][vc] = slot;
        receive_index[link][vc] = 1;
      end
      return;
    end

    slot = receive_slot[link][vc];
    if (slot < 0) begin
      fail($sformatf("%s out VC %0d: %s flit outside a packet %h", link_name(link), vc,
                     kind == FLIT_BODY ? "body" : "tail", flit));
      return;
    end
    if (receive_index[link][vc] >= pkt_length[slot]) begin
      fail($sformatf("packet %0d longer than %0d flits at %s", pkt_id[slot], pkt_length[slot], link_name(link)));
      receive_slot[link][vc] = -1;
      return;
    end
    expected = pkt_flit[slot][receive_index[link][vc]];
    expected[SB_CLASS_LSB +: 2] = pkt_exit_class[slot][1:0];
    if (flit !== expected)
      fail($sformatf("packet %0d flit %0d at %s: expected %h, got %h", pkt_id[slot], receive_index[link][vc],
                     link_name(link), expected, flit));
    receive_index[link][vc]++;
    if (kind == FLIT_TAIL) begin
      if (receive_index[link][vc] != pkt_length[slot])
        fail($sformatf("packet %0d ended after %0d of %0d flits", pkt_id[slot], receive_index[link][vc],
                       pkt_length[slot]));
      retire(slot);
      receive_slot[link][vc] = -1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // neighbour models, one step per core clock edge

  function automatic void clear_links();
    for (int link = 0; link < link_count; link++) begin
      for (int vc = 0; vc < vc_count; vc++) begin
        send_head[link][vc] = 0;
        send_count[link][vc] = 0;
        send_slot[link][vc] = -1;
        send_index[link][vc] = 0;
        send_credits[link][vc] = 0;
        for (int i = 0; i < pipe_length; i++) send_credit_pipe[link][vc][i] = 0;
        credits_returned[link][vc] = 0;
        sent_since_reset[link][vc] = 0;
        receive_head[link][vc] = 0;
        receive_count[link][vc] = 0;
        receive_available[link][vc] = 0;
        receive_slot[link][vc] = -1;
        receive_index[link][vc] = 0;
      end
      send_queued[link] = 0;
      send_open[link] = 0;
      send_piped[link] = 0;
      receive_queued[link] = 0;
      receive_pulse[link] = 3'b000;
      receive_initial[link] = D;
      hold_seen[link] = 0;
      first_credit_cycle[link] = NEVER;
      first_send_cycle[link] = NEVER;
      zero_credit_run[link] = 0;
    end
  endfunction

  function automatic void clear_packets();
    for (int slot = 0; slot < MAX_PACKETS; slot++) pkt_live[slot] = 0;
    live_packets = 0;
    live_probes = 0;
    ambiguous_paths = 0;
    order_last.delete();
    for (int tile = 0; tile < tile_count; tile++) begin
      for (int p = 0; p < port_count; p++) model_out_flits[tile][p] = 0;
      for (int v = 0; v < input_vc_count; v++) model_vc_writes[tile][v] = 0;
    end
  endfunction

  function automatic void clear_measurements();
    for (int link = 0; link < link_count; link++) begin
      send_total[link] = 0;
      receive_total[link] = 0;
      for (int vc = 0; vc < vc_count; vc++) begin
        send_vc_count[link][vc] = 0;
        receive_vc_count[link][vc] = 0;
        send_min_spacing[link][vc] = NEVER;
        receive_min_spacing[link][vc] = NEVER;
      end
    end
    longest_zero_credit_run = 0;
  endfunction

  // cycles from a flit's arrival to its credit on the wire: a tile frees a
  // head after RC, VA and SA and a body one cycle after it was written, and a
  // neighbouring row adds its edge stage on both paths of an express link
  function automatic int free_delay(input int link, input int kind);
    int delay;
    if (receive_fast[link]) return 0;
    delay = (kind == FLIT_HEAD || kind == FLIT_SINGLE || receive_as_head[link]) ? 3 : 1;
    if (link_is_express(link)) delay += 2;
    return delay;
  endfunction

  always @(posedge core_domain_clock) begin
    int link;
    int chosen;
    int slot;
    int kind;
    int vc;
    int oldest;
    int phase;
    logic [2:0] credit;
    logic [2:0] pulse;
    logic [FLIT_WIDTH-1:0] flit;
    bit idle;

    if (core_clock_slow) slow_cycles++;
    while (request_link.size() > 0)
      void'(make_packet(request_link.pop_front(), request_class.pop_front(), request_dest_x.pop_front(),
                        request_dest_y.pop_front(), request_mid_x.pop_front(), request_mid_y.pop_front(),
                        request_length.pop_front(), request_choice.pop_front(), request_choice_tile.pop_front()));

    phase = cycle % 8;
    idle = rst_n === 1'b1 && ring_rst_n === 1'b1 && live_packets == 0 && extra_credit_link == NO_LINK;
    for (link = 0; link < link_count; link++) begin

      // neighbour in reset, cleared once and then held idle
      if (neighbour_reset || cycle < neighbour_release[link]) begin
        if (!link_parked[link]) begin
          for (vc = 0; vc < vc_count; vc++) begin
            receive_count[link][vc] = 0;
            receive_head[link][vc] = 0;
            receive_available[link][vc] = 0;
            receive_slot[link][vc] = -1;
            send_credits[link][vc] = 0;
            for (int i = 0; i < pipe_length; i++) send_credit_pipe[link][vc][i] = 0;
            send_slot[link][vc] = -1;
          end
          receive_queued[link] = 0;
          receive_pulse[link] = 3'b000;
          receive_initial[link] = D;
          send_open[link] = 0;
          send_piped[link] = 0;
          link_parked[link] = 1;
        end
        if (out_credit[link] !== 3'b000) out_credit[link] <= 3'b000;
        if (in_valid[link] !== 1'b0) in_valid[link] <= 1'b0;
        if (in_flit[link] !== '0) in_flit[link] <= '0;
        idle = 0;
        continue;
      end
      link_parked[link] = 0;

      // receiver of a row output
      if (row_outputs_known) begin
        if (out_valid[link] === 1'b1) begin
          flit = out_flit[link];
          hold_seen[link] = 1;
          hold_flit[link] = flit;
          vc = flit[SB_CLASS_LSB +: 2];
          kind = flit[SB_TYPE_LSB +: 2];
          if (vc < 3) begin
            if (receive_available[link][vc] <= 0)
              fail($sformatf("%s out: flit on VC %0d without a credit", link_name(link), vc));
            else receive_available[link][vc]--;
            if (receive_count[link][vc] < RECEIVE_FIFO) begin
              receive_ready[link][vc][(receive_head[link][vc] + receive_count[link][vc]) % RECEIVE_FIFO] =
                  cycle + free_delay(link, kind);
              receive_count[link][vc]++;
              receive_queued[link]++;
            end
            receive_times[link][vc][receive_vc_count[link][vc] % 8] = cycle;
            if (receive_vc_count[link][vc] >= D &&
                cycle - receive_times[link][vc][(receive_vc_count[link][vc] - D) % 8] < receive_min_spacing[link][vc])
              receive_min_spacing[link][vc] = cycle - receive_times[link][vc][(receive_vc_count[link][vc] - D) % 8];
            receive_vc_count[link][vc]++;
          end
          receive_total[link]++;
          receive_flit(link, flit);
        end else if (out_valid[link] === 1'b0) begin
          if (hold_seen[link] && out_flit[link] !== hold_flit[link]) begin
            fail($sformatf("%s out: flit changed from %h to %h with valid low", link_name(link), hold_flit[link],
                           out_flit[link]));
            hold_flit[link] = out_flit[link];
          end
        end else begin
          fail($sformatf("%s out: valid is unknown", link_name(link)));
        end
      end

      if (receive_pulse[link] != 3'b000)
        for (vc = 0; vc < vc_count; vc++) if (receive_pulse[link][vc]) receive_available[link][vc]++;

      pulse = 3'b000;
      if (receive_initial[link] > 0) begin
        if (cycle >= neighbour_release[link] + 4 + CREDIT_WAIT_CYCLES) begin
          pulse = 3'b111;
          receive_initial[link]--;
        end
      end else if (!receive_stall[link] && receive_queued[link] > 0) begin
        oldest = -1;
        for (vc = 0; vc < vc_count; vc++)
          if (receive_count[link][vc] > receive_withhold[link][vc] &&
              receive_ready[link][vc][receive_head[link][vc]] <= cycle &&
              (oldest < 0 ||
               receive_ready[link][vc][receive_head[link][vc]] < receive_ready[link][oldest][receive_head[link][oldest]]))
            oldest = vc;
        if (oldest >= 0) begin
          pulse[oldest] = 1'b1;
          receive_head[link][oldest] = (receive_head[link][oldest] + 1) % RECEIVE_FIFO;
          receive_count[link][oldest]--;
          receive_queued[link]--;
        end
      end
      receive_pulse[link] = pulse;
      if (extra_credit_link == link) begin
        pulse[extra_credit_vc] = 1'b1;
        extra_credit_link = NO_LINK;
      end
      if (out_credit[link] !== pulse) out_credit[link] <= pulse;

      // sender on a row input
      credit = in_credit[link];
      if (!row_outputs_known) begin
        credit = 3'b000;
      end else if ($isunknown(credit)) begin
        fail($sformatf("%s in: credit is unknown", link_name(link)));
        credit = 3'b000;
      end
      if (credit != 3'b000) begin
        if (cycle < credit_allowed_cycle)
          fail($sformatf("%s in: credit %b at cycle %0d, before the row may return credits (cycle %0d)",
                         link_name(link), credit, cycle, credit_allowed_cycle));
        if (first_credit_cycle[link] == NEVER) first_credit_cycle[link] = cycle;
        for (vc = 0; vc < vc_count; vc++) begin
          if (credit[vc]) begin
            credits_returned[link][vc]++;
            send_credit_pipe[link][vc][(cycle + send_lag[link]) % 8]++;
            send_piped[link]++;
            if (credits_returned[link][vc] > sent_since_reset[link][vc] + D)
              fail($sformatf("%s in VC %0d: %0d credits returned for %0d flits and %0d entries", link_name(link), vc,
                             credits_returned[link][vc], sent_since_reset[link][vc], D));
          end
        end
      end
      if (send_piped[link] > 0) begin
        for (vc = 0; vc < vc_count; vc++) begin
          send_credits[link][vc] += send_credit_pipe[link][vc][phase];
          send_piped[link] -= send_credit_pipe[link][vc][phase];
          send_credit_pipe[link][vc][phase] = 0;
        end
      end

      // one flit a cycle, round robin over the VCs that hold a credit
      chosen = -1;
      if (send_enable[link] && send_queued[link] + send_open[link] > 0) begin
        vc = send_pointer[link];
        for (int i = 0; i < vc_count; i++) begin
          vc = (vc == 2) ? 0 : vc + 1;
          if (send_credits[link][vc] > 0 && (send_slot[link][vc] >= 0 || send_count[link][vc] > 0)) begin
            chosen = vc;
            break;
          end
        end
      end
      if (chosen >= 0) begin
        vc = chosen;
        send_pointer[link] = vc;
        if (send_slot[link][vc] < 0) begin
          send_slot[link][vc] = send_fifo[link][vc][send_head[link][vc]];
          send_head[link][vc] = (send_head[link][vc] + 1) % SEND_FIFO;
          send_count[link][vc]--;
          send_queued[link]--;
          send_open[link]++;
          send_index[link][vc] = 0;
        end
        slot = send_slot[link][vc];
        if (send_index[link][vc] == 0) pkt_head_cycle[slot] = cycle;
        if (first_send_cycle[link] == NEVER) first_send_cycle[link] = cycle;
        in_valid[link] <= 1'b1;
        in_flit[link] <= pkt_flit[slot][send_index[link][vc]];
        send_credits[link][vc]--;
        send_index[link][vc]++;
        if (send_index[link][vc] == pkt_length[slot]) begin
          send_slot[link][vc] = -1;
          send_open[link]--;
        end
        send_times[link][vc][send_vc_count[link][vc] % 8] = cycle;
        if (send_vc_count[link][vc] >= D &&
            cycle - send_times[link][vc][(send_vc_count[link][vc] - D) % 8] < send_min_spacing[link][vc])
          send_min_spacing[link][vc] = cycle - send_times[link][vc][(send_vc_count[link][vc] - D) % 8];
        send_vc_count[link][vc]++;
        sent_since_reset[link][vc]++;
        send_total[link]++;
      end else begin
        if (in_valid[link] !== 1'b0) in_valid[link] <= 1'b0;
        if (in_flit[link] !== '0) in_flit[link] <= '0;
      end

      if (send_queued[link] > 0 && send_credits[link][0] + send_credits[link][1] + send_credits[link][2] == 0) begin
        zero_credit_run[link]++;
        if (zero_credit_run[link] > longest_zero_credit_run) longest_zero_credit_run = zero_credit_run[link];
      end else begin
        zero_credit_run[link] = 0;
      end

      // keep the generators' queues topped up
      if (generate_mode[link] != GENERATE_NONE && send_enable[link] && send_queued[link] < 3 &&
          random_below(256) < generate_rate[link]) begin
        if (generate_mode[link] == GENERATE_UNIFORM) make_random_packet(link);
        else make_stream_packet(link);
      end

      if (send_queued[link] + send_open[link] + send_piped[link] + receive_queued[link] + receive_initial[link] > 0 ||
          (generate_mode[link] != GENERATE_NONE && send_enable[link]) || out_valid[link] !== 1'b0 ||
          in_credit[link] !== 3'b000 || receive_pulse[link] != 3'b000)
        idle = 0;
    end
    row_quiet <= idle;
  end

  // ---------------------------------------------------------------------------
  // In test mode every flop takes the rising edge of scan_clk, so the row's
  // outputs are compared 1 ns before and after each falling edge, a window in
  // which no input moves.

  int falling_edges_checked = 0;

  function automatic logic [2644:0] row_outputs();
    return {scan_out, ring_out_valid, ring_out_data,
            west_in_credit, west_out_valid, west_out_flit, east_in_credit, east_out_valid, east_out_flit,
            west_express_in_credit, west_express_out_valid, west_express_out_flit,
            east_express_in_credit, east_express_out_valid, east_express_out_flit,
            north_in_credit, north_out_valid, north_out_flit, south_in_credit, south_out_valid, south_out_flit,
            local_in_credit, local_out_valid, local_out_flit};
  endfunction

  always @(posedge scan_clk) begin
    logic [2644:0] earlier;
    if (test_mode && row_outputs_known) begin
      #4;
      earlier = row_outputs();
      #2;
      if (row_outputs() !== earlier) fail("row outputs changed on a falling edge of scan_clk");
      falling_edges_checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // ring driver, monitor and register model

  logic [RING_WIDTH-1:0] ring_queue [$];
  int ring_queue_seq [$];
  int ring_next_seq = 0;

  bit ring_sent_valid [RING_HISTORY];
  int ring_sent_cycle [RING_HISTORY];
  int ring_sent_seq [RING_HISTORY];

  logic [RING_WIDTH-1:0] ring_expect [RING_SLOTS];
  logic [RING_WIDTH-1:0] ring_expect_mask [RING_SLOTS];
  bit ring_droppable [RING_SLOTS];
  bit ring_done [RING_SLOTS];
  logic [RING_WIDTH-1:0] ring_response [RING_SLOTS];
  int ring_send_cycle [RING_SLOTS];
  bit ring_sent [RING_SLOTS];
  int ring_answer_cycle [RING_SLOTS];

  bit ring_outputs_known = 0;
  int ring_drop_from = NEVER;
  int ring_drop_until = -1;
  int ring_dropped = 0;

  logic [31:0] master_staged [3];
  logic [31:0] master_committed [3];
  logic [31:0] tile_staged [8][4];
  logic [31:0] tile_committed [8][4];
  logic [31:0] tile_committed_row [8];

  function automatic void reset_register_model();
    for (int r = 0; r < 3; r++) begin
      master_staged[r] = 0;
      master_committed[r] = 0;
    end
    for (int k = 0; k < tile_count; k++) begin
      for (int r = 0; r < 4; r++) begin
        tile_staged[k][r] = tile_register_reset(r);
        tile_committed[k][r] = tile_register_reset(r);
      end
      tile_committed_row[k] = 0;
    end
  endfunction

  function automatic logic [31:0] master_read(input int address);
    if (address < 3) return master_staged[address];
    if (address >= 8 && address < 11) return master_committed[address - 8];
    return 0;
  endfunction

  function automatic logic [31:0] tile_read(input int k, input int address);
    if (address < 4) return tile_staged[k][address];
    if (address >= 8 && address < 12) return tile_committed[k][address - 8];
    if (address == 12) return tile_committed_row[k];
    return 0;
  endfunction

  function automatic void tile_update(input int k);
    for (int r = 0; r < 4; r++) tile_committed[k][r] = tile_staged[k][r];
    tile_committed_row[k] = {16'h0, master_committed[1][7:0], master_committed[0][7:0]};
  endfunction

  // a tile may return its initial credits once an update commits enable
  function automatic void note_enable(input int k);
    int earliest;
    earliest = core_release_cycle + CREDIT_WAIT_CYCLES + 2;
    if (tile_committed[k][REG_CTRL][0] && credit_allowed_cycle == NEVER)
      credit_allowed_cycle = cycle > earliest ? cycle : earliest;
  endfunction

  // expected output of a frame, following the model in ring order
  function automatic void ring_predict(input logic [RING_WIDTH-1:0] frame, output logic [RING_WIDTH-1:0] expect_frame,
                                       output logic [RING_WIDTH-1:0] expect_mask);
    int op, row, node, address, k;
    logic [31:0] data;
    logic [31:0] result;
    bit data_known;

    op = frame[RING_OP_LSB +: 2];
    row = frame[RING_ROW_LSB +: 6];
    node = frame[RING_NODE_LSB +: 4];
    address = frame[RING_ADDR_LSB +: 8];
    data = frame[RING_DATA_LSB +: 32];
    expect_mask = '1;

    if (op == RING_RESPONSE) begin
      expect_frame = frame;
      return;
    end
    if (row > 0) begin
      expect_frame = frame;
      expect_frame[RING_ROW_LSB +: 6] = row - 1;
      return;
    end

    result = 0;
    data_known = 1;
    if (node == 0) begin
      if (op == RING_WRITE && address < 3) master_staged[address] = data & 32'hff;
      if (op == RING_UPDATE) for (int r = 0; r < 3; r++) master_committed[r] = master_staged[r];
      if (op != RING_UPDATE) result = master_read(address);
    end else if (node <= 8) begin
      k = node - 1;
      if (op == RING_WRITE && address < 4) tile_staged[k][address] = data & tile_register_mask(address);
      if (op == RING_UPDATE) tile_update(k);
      if (op == RING_UPDATE) note_enable(k);
      if (op != RING_UPDATE) result = tile_read(k, address);
      if (address >= REG_STATUS_CMD && address <= REG_STATUS_STATE && op != RING_UPDATE) data_known = 0;
    end else if (node == 15) begin
      if (op == RING_WRITE) begin
        for (k = 0; k < tile_count; k++) if (address < 4) tile_staged[k][address] = data & tile_register_mask(address);
        result = tile_read(7, address);
        if (address >= REG_STATUS_CMD && address <= REG_STATUS_STATE) data_known = 0;
      end else if (op == RING_UPDATE) begin
        for (int r = 0; r < 3; r++) master_committed[r] = master_staged[r];
        for (k = 0; k < tile_count; k++) begin
          tile_update(k);
          note_enable(k);
        end
      end else begin
        result = master_read(address);
      end
    end
    expect_frame = ring_frame(RING_RESPONSE, 0, node, address, result);
    if (!data_known) expect_mask[RING_DATA_LSB +: 32] = '0;
  endfunction

  function automatic int ring_post(input logic [RING_WIDTH-1:0] frame);
    int seq;
    seq = ring_next_seq++;
    ring_done[seq % RING_SLOTS] = 0;
    ring_droppable[seq % RING_SLOTS] = 0;
    ring_sent[seq % RING_SLOTS] = 0;
    ring_queue.push_back(frame);
    ring_queue_seq.push_back(seq);
    return seq;
  endfunction

  always @(posedge ring_domain_clock) begin
    int index;
    int seq;
    bit expected;
    logic [RING_WIDTH-1:0] frame, expect_frame, expect_mask;

    // output of the frame sent RING_LATENCY edges ago
    index = (ring_cycle - RING_LATENCY) % RING_HISTORY;
    expected = ring_cycle >= RING_LATENCY && ring_sent_valid[index] && ring_sent_cycle[index] == ring_cycle - RING_LATENCY;
    seq = expected ? ring_sent_seq[index] : -1;
    if (ring_outputs_known && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid is unknown");
    end else if (ring_outputs_known && ring_out_valid === 1'b1) begin
      if (!expected) begin
        if (ring_cycle < ring_drop_from || ring_cycle > ring_drop_until + RING_LATENCY)
          fail($sformatf("ring out: frame %h with no frame sent %0d cycles before", ring_out_data, RING_LATENCY));
      end else begin
        ring_response[seq % RING_SLOTS] = ring_out_data;
        ring_done[seq % RING_SLOTS] = 1;
        ring_answer_cycle[seq % RING_SLOTS] = ring_cycle;
        if (!ring_droppable[seq % RING_SLOTS] &&
            ((ring_out_data ^ ring_expect[seq % RING_SLOTS]) & ring_expect_mask[seq % RING_SLOTS]) != 0)
          fail($sformatf("ring frame %0d out: expected %h (mask %h), got %h", seq, ring_expect[seq % RING_SLOTS],
                         ring_expect_mask[seq % RING_SLOTS], ring_out_data));
      end
    end else if (expected) begin
      if (ring_droppable[seq % RING_SLOTS]) begin
        ring_dropped++;
        ring_done[seq % RING_SLOTS] = 1;
        ring_response[seq % RING_SLOTS] = '0;
      end else if (ring_outputs_known) begin
        fail($sformatf("ring frame %0d lost: no output %0d cycles after it was sent", seq, RING_LATENCY));
        ring_done[seq % RING_SLOTS] = 1;
        ring_response[seq % RING_SLOTS] = '0;
      end
    end

    // next frame in
    index = ring_cycle % RING_HISTORY;
    ring_sent_valid[index] = 0;
    if (ring_queue.size() > 0) begin
      seq = ring_queue_seq.pop_front();
      frame = ring_queue.pop_front();
      ring_predict(frame, expect_frame, expect_mask);
      ring_expect[seq % RING_SLOTS] = expect_frame;
      ring_expect_mask[seq % RING_SLOTS] = expect_mask;
      ring_in_data <= frame;
      ring_in_valid <= 1'b1;
      ring_sent_valid[index] = 1;
      ring_sent_cycle[index] = ring_cycle;
      ring_sent_seq[index] = seq;
      ring_send_cycle[seq % RING_SLOTS] = ring_cycle;
      ring_sent[seq % RING_SLOTS] = 1;
      if (ring_cycle >= ring_drop_from && ring_cycle <= ring_drop_until) ring_droppable[seq % RING_SLOTS] = 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  task automatic ring_wait(input int seq);
    int start;
    start = ring_cycle;
    while (!ring_done[seq % RING_SLOTS]) begin
      @(posedge ring_domain_clock);
      if (ring_cycle - start > 400) begin
        fail($sformatf("ring frame %0d: no answer", seq));
        return;
      end
    end
  endtask

  task automatic ring_access(input int op, input int node, input int address, input logic [31:0] data,
                             output logic [31:0] result);
    int seq;
    seq = ring_post(ring_frame(op, 0, node, address, data));
    ring_wait(seq);
    result = ring_response[seq % RING_SLOTS][31:0];
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] data);
    logic [31:0] result;
    ring_access(RING_WRITE, node, address, data, result);
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] result);
    ring_access(RING_READ, node, address, 0, result);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_domain_clock);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_domain_clock);
  endtask

  // A status command goes to every tile in one broadcast write, and each
  // tile's result is read nine ring cycles after it, past the stated eight. Ring
  // order keeps a read ahead of the next command at every node, so commands
  // for consecutive addresses overlap with the reads before them.
  logic [31:0] status_value [8][64];

  task automatic ring_drain();
    while (ring_queue.size() > 0) @(posedge ring_domain_clock);
  endtask

  task automatic ring_wait_sent(input int seq);
    while (!ring_sent[seq % RING_SLOTS]) @(posedge ring_domain_clock);
  endtask

  // every queued frame other than a read sent
  function automatic bit ring_only_reads();
    foreach (ring_queue[i]) if (ring_queue[i][RING_OP_LSB +: 2] != RING_READ) return 0;
    return 1;
  endfunction

  task automatic ring_drain_writes();
    while (!ring_only_reads()) @(posedge ring_domain_clock);
  endtask

  // Status sequences take tickets and post their frames in ticket order. A
  // sequence is served once its last reads are queued, and ring order then
  // keeps those reads ahead of any later command, so a check can collect its
  // answers in the background while the caller goes on. status_live counts
  // sequences on live values (reads of live values, snapshots and clears)
  // whose last command may not have completed yet, which an update or a core
  // reset could change under them.
  int status_ticket_next = 0;
  int status_ticket_served = 0;
  int status_live = 0;
  int checks_pending = 0;

  // A core reset holds the reads of snapshot registers, which no reset
  // changes, between two addresses once the last command has completed, and
  // releases them when rst_n rises. Commands on live values, snapshots and
  // clears are all completed before the reset.
  bit status_hold = 0;
  bit status_busy = 0;

  task automatic status_pause();
    if (status_live > 0) status_settle();
    status_hold = 1;
    while (status_busy) @(posedge ring_domain_clock);
  endtask

  task automatic status_bulk(input int op, input int first_address, input int count, input bit check_state = 0);
    int ticket;
    bit live;
    int seq_command [64];
    int seq_data [8][64];
    int seq_state [8][64];
    logic [31:0] values [8][64];
    logic [31:0] state;
    ticket = status_ticket_next++;
    live = op != STATUS_READ || first_address >= STATUS_CREDIT_ERROR;
    if (live) status_live++;
    while (status_ticket_served != ticket) @(posedge ring_domain_clock);
    status_reading++;
    for (int a = 0; a < count; a++) begin
      while (status_hold) @(posedge ring_domain_clock);
      seq_command[a] = ring_post(ring_frame(RING_WRITE, 0, 15, REG_STATUS_CMD,
                                            {22'h0, op[1:0], 8'(first_address + a)}));
      status_busy = 1;
      ring_wait_sent(seq_command[a]);
      while (ring_cycle < ring_send_cycle[seq_command[a] % RING_SLOTS] + 9) @(posedge ring_domain_clock);
      status_busy = 0;
      if (live && a == count - 1) status_live--;
      for (int k = 0; k < tile_count; k++) begin
        if (check_state) seq_state[k][a] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_STATUS_STATE, 0));
        if (op == STATUS_READ) seq_data[k][a] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_STATUS_DATA, 0));
      end
    end
    status_ticket_served++;

    // answers
    for (int a = 0; a < count; a++) begin
      for (int k = 0; k < tile_count; k++) begin
        if (op == STATUS_READ) begin
          ring_wait(seq_data[k][a]);
          values[k][a] = ring_response[seq_data[k][a] % RING_SLOTS][31:0];
          if (ring_response[seq_data[k][a] % RING_SLOTS][RING_OP_LSB +: 2] != RING_RESPONSE)
            fail($sformatf("tile %0d: read of status address %0d lost on the ring", k, first_address + a));
        end
        if (check_state) begin
          ring_wait(seq_state[k][a]);
          state = ring_response[seq_state[k][a] % RING_SLOTS][31:0];
          if (state[1:0] !== 2'b10)
            fail($sformatf("tile %0d: STATUS_STATE %h, not done, %0d ring cycles after the command", k, state,
                           ring_send_cycle[seq_state[k][a] % RING_SLOTS] - ring_send_cycle[seq_command[a] % RING_SLOTS]));
        end
      end
    end
    ring_wait(seq_command[count - 1]);
    status_reading--;
    if (op == STATUS_READ)
      for (int a = 0; a < count; a++) for (int k = 0; k < tile_count; k++) status_value[k][a] = values[k][a];
  endtask

  // live values sampled by every pending command, before an update
  task automatic status_settle_live();
    while (status_live > 0) @(posedge ring_domain_clock);
  endtask

  // every status sequence queued, before a frame that must follow its reads
  task automatic status_settle();
    while (status_ticket_served != status_ticket_next) @(posedge ring_domain_clock);
  endtask

  // every background check answered, before a ring reset drops frames or the run ends
  task automatic join_checks();
    while (checks_pending > 0) @(posedge ring_domain_clock);
  endtask

  // A check forked with join_none has taken its ticket when the caller goes
  // on, so its commands keep their place among the caller's frames.
  function automatic int check_ticket();
    checks_pending++;
    return status_ticket_next;
  endfunction

  task automatic check_queued(input int ticket);
    wait (status_ticket_next != ticket);
  endtask

  task automatic status_snapshot();
    status_bulk(STATUS_SNAPSHOT, 0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  int neighbour_skew [NUM_LINKS];
  int ring_release_cycle = 0;

  // With both resets together the core can leave its reset and ask for a
  // reload before the ring reset has passed its synchronizer, so the row may
  // come back on the set committed before the resets as well as unconfigured.
  bit enable_before_reset = 0;

  function automatic bit committed_enable();
    return tile_committed[0][REG_CTRL][0];
  endfunction

  task automatic assert_core_reset();
    // An express output's edge stage copies its input flit in every cycle,
    // so it shows up to three flits with valid low while the tiles flush.
    if (rst_n === 1'b1) begin
      reset_fall_cycle = cycle;
      reset_watches = link_count;
      for (int link = 0; link < link_count; link++) begin
        reset_watch[link] = 1;
        reset_limit[link] = link_is_express(link) ? 3 : 1;
        reset_changes[link] = 0;
        reset_flit[link] = out_flit[link];
      end
    end
    rst_n <= 1'b0;
    neighbour_reset = 1;
    for (int link = 0; link < link_count; link++) neighbour_release[link] = NEVER;
    clear_links();
    clear_packets();
    credit_allowed_cycle = NEVER;
    positions_moving = 0;
  endtask

  // Watch each row output from the fall of rst_n to its first flit after the
  // release. The receiver models are idle over that span, so they do not see it.
  always @(posedge core_domain_clock) begin
    if (reset_watches > 0) for (int link = 0; link < link_count; link++) begin
      if (!reset_watch[link]) continue;
      if (out_valid[link] === 1'b1) begin
        reset_flit[link] = out_flit[link];
        if (rst_n === 1'b1) begin
          reset_watch[link] = 0;
          reset_watches--;
        end
      end else if (out_flit[link] !== reset_flit[link]) begin
        reset_changes[link]++;
        if (reset_changes[link] == 1) reset_first_change[link] = cycle - reset_fall_cycle;
        if (reset_changes[link] > reset_limit[link])
          fail($sformatf("%s out: flit changed %0d times with valid low, the last %0d cycles after rst_n fell, first change at %0d",
                         link_name(link), reset_changes[link], cycle - reset_fall_cycle, reset_first_change[link]));
        reset_flit[link] = out_flit[link];
      end
    end
  end

  // The network's core reset: the row and every neighbour model. A neighbour
  // leaves reset neighbour_skew cycles after the row, before it when negative.
  task automatic core_reset_part(input int length);
    // A status command that is busy at a core reset leaves its result
    // undefined, so every queued command is sent and completed first.
    // Reads may still be queued, because STATUS_DATA is on the ring side.
    status_pause();
    ring_drain_writes();
    @(posedge core_domain_clock);
    assert_core_reset();
    $display("core reset at %0.1f ns for %0d cycles", $realtime, length);
    row_outputs_known = 0;
    wait_cycles(8);
    row_outputs_known = 1;
    wait_cycles(length - 8);
    rst_n <= 1'b1;
    status_hold = 0;
    core_release_cycle = cycle + 1;
    for (int link = 0; link < link_count; link++) neighbour_release[link] = core_release_cycle + neighbour_skew[link];
    neighbour_reset = 0;
    credit_allowed_cycle = core_release_cycle + CREDIT_WAIT_CYCLES + 2;
    if (!committed_enable() && !enable_before_reset) credit_allowed_cycle = NEVER;
  endtask

  task automatic ring_reset_part(input int length);
    @(posedge ring_domain_clock);
    ring_rst_n <= 1'b0;
    for (int seq = ring_next_seq - 64; seq < ring_next_seq; seq++)
      if (seq >= 0 && !ring_done[seq % RING_SLOTS]) ring_droppable[seq % RING_SLOTS] = 1;
    ring_drop_from = ring_cycle;
    ring_drop_until = NEVER - 2 * RING_LATENCY;
    reset_register_model();
    $display("ring reset at %0.1f ns for %0d ring cycles", $realtime, length);
    wait_ring(length);
    ring_rst_n <= 1'b1;
    ring_release_cycle = ring_cycle;
    ring_drop_until = ring_cycle + 4;
    wait_ring(2);
    ring_outputs_known = 1;
  endtask

  task automatic set_skew(input int skew);
    for (int link = 0; link < link_count; link++) neighbour_skew[link] = skew;
  endtask

  task automatic set_random_skew();
    for (int link = 0; link < link_count; link++) neighbour_skew[link] = random_range(-RELEASE_SKEW_CYCLES, RELEASE_SKEW_CYCLES);
  endtask

  task automatic core_reset(input int length = 16);
    core_reset_part(length);
  endtask

  task automatic ring_reset(input int length = 4);
    join_checks();
    ring_reset_part(length);
    wait_ring(3);
  endtask

  task automatic both_resets(input int core_length = 16, input int ring_length = 4);
    join_checks();
    enable_before_reset = committed_enable();
    fork
      core_reset_part(core_length);
      ring_reset_part(ring_length);
    join
    wait_ring(3);
    enable_before_reset = 0;
  endtask

  // ---------------------------------------------------------------------------
  // configuration

  int adapt_value = 32'h241;

  // The writes only change the staged set, so they can be sent while the
  // row drains, ahead of the update that commits them.
  bit config_writes_posted = 0;
  int config_writes [6];

  task automatic post_config_writes(input int x_base, input int y, input int x_max, input int y_max, input int mode,
                                    input bit enable = 1);
    int seq;
    config_writes[0] = x_base;
    config_writes[1] = y;
    config_writes[2] = x_max;
    config_writes[3] = y_max;
    config_writes[4] = mode;
    config_writes[5] = enable;
    config_writes_posted = 1;
    seq = ring_post(ring_frame(RING_WRITE, 0, 15, REG_EXTENT, {16'h0, y_max[7:0], x_max[7:0]}));
    seq = ring_post(ring_frame(RING_WRITE, 0, 15, REG_ADAPT, adapt_value));
    seq = ring_post(ring_frame(RING_WRITE, 0, 15, REG_CTRL, {29'h0, mode[1:0], enable}));
    for (int k = 0; k < tile_count; k++) begin
      tile_seed[k] = random_range(1, 65535);
      seq = ring_post(ring_frame(RING_WRITE, 0, k + 1, REG_SEED, tile_seed[k]));
    end
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, x_base));
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_Y, y));
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_ID, random_range(0, 255)));
  endtask

  // A status command that follows the update by five ring cycles reaches
  // every node after the copy, so a status check need not wait for the
  // update's answer (before_status). Traffic waits for it.
  int config_pending_update = -1;

  task automatic config_settle();
    if (config_pending_update < 0) return;
    ring_wait(config_pending_update);
    while (ring_cycle < ring_answer_cycle[config_pending_update % RING_SLOTS] + 5) @(posedge ring_domain_clock);
    config_pending_update = -1;
  endtask

  task automatic configure(input int x_base, input int y, input int x_max, input int y_max, input int mode,
                           input bit enable = 1, input bit before_status = 0);
    int seq;
    if (!config_writes_posted) post_config_writes(x_base, y, x_max, y_max, mode, enable);
    else if (config_writes[0] != x_base || config_writes[1] != y || config_writes[2] != x_max ||
             config_writes[3] != y_max || config_writes[4] != mode || config_writes[5] != enable)
      fail("configuration writes sent ahead differ from the set that is committed");
    config_writes_posted = 0;
    status_settle_live();
    seq = ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0));
    if (before_status) begin
      ring_wait_sent(seq);
      config_pending_update = seq;
    end else begin
      ring_wait(seq);
      config_pending_update = -1;
    end
    wait_ring(5);
    config_set.x_base = x_base;
    config_set.y = y;
    config_set.x_max = x_max;
    config_set.y_max = y_max;
    config_set.mode = mode;
  endtask

  task automatic configure_default(input int mode = MODE_MINIMAL);
    configure(16, 4, 47, 9, mode);
  endtask

  // every sender holds all of the row's entries
  task automatic wait_credits(input int limit = 600);
    int start;
    bit complete;
    start = cycle;
    do begin
      @(posedge core_domain_clock);
      complete = 1;
      for (int link = 0; link < link_count; link++)
        for (int vc = 0; vc < vc_count; vc++)
          if (credits_returned[link][vc] - sent_since_reset[link][vc] != D) complete = 0;
    end while (!complete && cycle - start < limit);
    if (!complete)
      for (int link = 0; link < link_count; link++)
        for (int vc = 0; vc < vc_count; vc++)
          if (credits_returned[link][vc] - sent_since_reset[link][vc] != D)
            fail($sformatf("%s in VC %0d: the row holds %0d of %0d entries %0d cycles on", link_name(link), vc,
                           credits_returned[link][vc] - sent_since_reset[link][vc], D, cycle - start));
  endtask

  // reset from the start state, then configuration and initial credits
  task automatic bring_up(input bit configure_row = 1, input int mode = MODE_MINIMAL);
    set_skew(0);
    both_resets(20, 5);
    if (configure_row) begin
      configure_default(mode);
      wait_credits();
    end
  endtask

  // ---------------------------------------------------------------------------
  // traffic

  task automatic traffic_all(input int mode, input int rate);
    if (mode != GENERATE_NONE) config_settle();
    for (int link = 0; link < link_count; link++) begin
      generate_mode[link] = mode;
      generate_rate[link] = rate;
    end
  endtask

  task automatic traffic_stop();
    traffic_all(GENERATE_NONE, 0);
  endtask

  task automatic set_stream(input int link, input int dest_x, input int dest_y, input int class_mask,
                            input int length);
    config_settle();
    stream_dest_x[link] = dest_x;
    stream_dest_y[link] = dest_y;
    stream_class_mask[link] = class_mask;
    stream_length[link] = length;
    stream_turn[link] = random_below(3);
    generate_mode[link] = GENERATE_STREAM;
    generate_rate[link] = 256;
  endtask

  // every sender holds all of the row's entries and every receiver has freed its own
  function automatic bit row_idle();
    for (int link = 0; link < link_count; link++)
      for (int vc = 0; vc < vc_count; vc++)
        if (credits_returned[link][vc] - sent_since_reset[link][vc] != D || receive_count[link][vc] != 0) return 0;
    return 1;
  endfunction

  task automatic drain(input int limit = 4000);
    int start;
    int shown;
    start = cycle;
    traffic_stop();
    while ((live_packets > 0 || request_link.size() > 0) && cycle - start < limit) @(posedge core_domain_clock);
    if (live_packets > 0) begin
      fail($sformatf("%0d packets still in the row %0d cycles after traffic stopped", live_packets, limit));
      shown = 0;
      for (int slot = 0; slot < MAX_PACKETS && shown < 8; slot++)
        if (pkt_live[slot]) begin
          $display("  packet %0d from %s class %0d to (%0d,%0d), %0d flits, head sent at %0d, exit %s",
                   pkt_id[slot], link_name(pkt_link[slot]), pkt_class[slot], pkt_flit[slot][0][7:0],
                   pkt_flit[slot][0][15:8], pkt_length[slot], pkt_head_cycle[slot],
                   pkt_exit_link[slot] == NO_LINK ? "none" : link_name(pkt_exit_link[slot]));
          shown++;
        end
    end
    start = cycle;
    while (!row_idle() && cycle - start < 20) @(posedge core_domain_clock);
  endtask

  // after a drain the row holds no flit, so every entry's credit is back
  task automatic check_idle_credits();
    wait_credits(100);
  endtask

  // one packet at zero load and its head's latency
  task automatic probe(input int link, input int packet_class, input int dest_x, input int dest_y,
                       input int expected_link, input int expected_cycles, output int latency);
    int start;
    request_packet(link, packet_class, dest_x, dest_y, dest_x, dest_y, 1);
    last_latency = -1;
    wait_cycles(1);
    while (request_link.size() > 0) @(posedge core_domain_clock);
    start = cycle;
    while (live_packets > 0 && cycle - start < 200) @(posedge core_domain_clock);
    latency = last_latency;
    if (live_packets > 0) fail($sformatf("probe from %s to (%0d,%0d) did not arrive", link_name(link), dest_x, dest_y));
    else if (last_exit_link != expected_link)
      fail($sformatf("probe from %s left by %s, expected %s", link_name(link), link_name(last_exit_link),
                     link_name(expected_link)));
    else if (latency != expected_cycles)
      fail($sformatf("probe from %s to %s: head took %0d cycles, expected %0d", link_name(link),
                     link_name(expected_link), latency, expected_cycles));
    start = cycle;
    while (!row_idle() && cycle - start < 12) @(posedge core_domain_clock);
  endtask

  // ---------------------------------------------------------------------------
  // status checks

  // counters of every tile against the packets retired at the last snapshot
  int expected_flits [8][NUM_PORTS];
  int expected_vc_writes [8][NUM_INPUT_VCS];
  int expected_cycles_low;
  int expected_cycles_high;
  int expected_ambiguous;

  task automatic snapshot_counters();
    int first_cycle;
    first_cycle = cycle;
    status_snapshot();
    expected_cycles_low = first_cycle - (core_release_cycle + 4) - 4;
    expected_cycles_high = cycle - (core_release_cycle + 4) + 4;
    expected_ambiguous = ambiguous_paths;
    for (int k = 0; k < tile_count; k++) for (int p = 0; p < port_count; p++) expected_flits[k][p] = model_out_flits[k][p];
    for (int k = 0; k < tile_count; k++)
      for (int v = 0; v < input_vc_count; v++) expected_vc_writes[k][v] = model_vc_writes[k][v] & 32'hffff;
  endtask

  task automatic check_flit_counters();
    logic [31:0] value;
    status_bulk(STATUS_READ, STATUS_FLITS_OUT, 8);
    if (expected_ambiguous > 0) $display("%0d Valiant paths fit more than one turn, so flit counters are not compared",
                                         expected_ambiguous);
    for (int k = 0; k < tile_count; k++) begin
      for (int p = 0; p < port_count; p++)
        if (expected_ambiguous == 0 && status_value[k][p] !== expected_flits[k][p])
          fail($sformatf("tile %0d: flits sent on port %0d read %0d, expected %0d", k, p, status_value[k][p],
                         expected_flits[k][p]));
      value = status_value[k][STATUS_CYCLES];
      if ($isunknown(value) || int'(value) < expected_cycles_low || int'(value) > expected_cycles_high)
        fail($sformatf("tile %0d: cycle count %0d, expected %0d to %0d", k, value, expected_cycles_low,
                       expected_cycles_high));
    end
  endtask

  task automatic check_vc_writes();
    status_bulk(STATUS_READ, STATUS_VC_WRITES, NUM_INPUT_VCS);
    for (int k = 0; k < tile_count; k++)
      for (int v = 0; v < input_vc_count; v++)
        if (status_value[k][v] !== expected_vc_writes[k][v])
          fail($sformatf("tile %0d: writes into input VC %0d read %0d, expected %0d", k, v, status_value[k][v],
                         expected_vc_writes[k][v]));
  endtask

  // Both reads of a snapshot are queued back to back, and the caller goes on
  // once they are answered (or at once with check_status_counters_later).
  task automatic check_status_counters(input bit with_vc_writes = 1);
    check_status_counters_later(with_vc_writes);
    join_checks();
  endtask

  task automatic check_identity(input bit shadow_valid, input bit credits_out, input int mode, input int x_base,
                                input int y);
    logic [31:0] expected;
    status_bulk(STATUS_READ, STATUS_SHADOW, 2, 1);
    for (int k = 0; k < tile_count; k++) begin
      expected = {8'h0, y[7:0], 8'(x_base + k), 4'h0, credits_out, mode[1:0], shadow_valid};
      if (!shadow_valid) expected = {24'h0, 4'h0, credits_out, 3'b000};
      if (shadow_valid && status_value[k][0] !== expected)
        fail($sformatf("tile %0d: shadow status %h, expected %h", k, status_value[k][0], expected));
      if (!shadow_valid && (status_value[k][0][0] !== 1'b0 || status_value[k][0][3] !== credits_out))
        fail($sformatf("tile %0d: shadow status %h, expected no valid copy", k, status_value[k][0]));
      if (status_value[k][1] !== {16'h0, 8'(D), 5'h0, 3'(k)})
        fail($sformatf("tile %0d: identity %h, expected %h", k, status_value[k][1], {16'h0, 8'(D), 5'h0, 3'(k)}));
    end
  endtask

  task automatic check_no_credit_errors();
    status_bulk(STATUS_READ, STATUS_CREDIT_ERROR, 1);
    for (int k = 0; k < tile_count; k++)
      if (status_value[k][0] !== 0) fail($sformatf("tile %0d: credit error bits %h", k, status_value[k][0]));
  endtask


  // checks that go on in the background
  task automatic check_identity_later(input bit shadow_valid, input bit credits_out, input int mode, input int x_base,
                                      input int y);
    int ticket;
    ticket = check_ticket();
    fork
      begin
        check_identity(shadow_valid, credits_out, mode, x_base, y);
        checks_pending--;
      end
    join_none
    check_queued(ticket);
  endtask

  task automatic check_no_credit_errors_later();
    int ticket;
    ticket = check_ticket();
    fork
      begin
        check_no_credit_errors();
        checks_pending--;
      end
    join_none
    check_queued(ticket);
  endtask

  task automatic check_flit_counters_later();
    int ticket;
    ticket = check_ticket();
    fork
      begin
        check_flit_counters();
        checks_pending--;
      end
    join_none
    check_queued(ticket);
  endtask

  task automatic check_vc_writes_later();
    int ticket;
    ticket = check_ticket();
    fork
      begin
        check_vc_writes();
        checks_pending--;
      end
    join_none
    check_queued(ticket);
  endtask

  task automatic check_status_counters_later(input bit with_vc_writes = 1);
    snapshot_counters();
    check_flit_counters_later();
    if (with_vc_writes && expected_ambiguous == 0) check_vc_writes_later();
  endtask

  // ---------------------------------------------------------------------------
  // runs

  function automatic int tile_x(input int k);
    return config_set.x_base + k;
  endfunction

  // link that brings a packet into tile k's port, with the row's own
  // neighbour tile standing in for inner ports
  function automatic int source_for_port(input int k, input int port);
    case (port)
      PORT_NORTH: return LINK_NORTH + k;
      PORT_SOUTH: return LINK_SOUTH + k;
      PORT_WEST: return k == 0 ? LINK_WEST : LINK_LOCAL + k - 1;
      PORT_EAST: return k == 7 ? LINK_EAST : LINK_LOCAL + k + 1;
      PORT_WEST_EXPRESS: return k < 4 ? LINK_WEST_EXPRESS + k : LINK_LOCAL + k - 4;
      PORT_EAST_EXPRESS: return k >= 4 ? LINK_EAST_EXPRESS + k - 4 : LINK_LOCAL + k + 4;
      default: return LINK_LOCAL + k;
    endcase
  endfunction

  // every input port to every output port of every tile, by a class 1
  // packet whose intermediate is that tile
  task automatic run_ports();
    int dest_x;
    int dest_y;
    int spread;

    // a row past x 127 near y 128, so that every coordinate bit toggles
    bring_up(0);
    configure(120, 127, 255, 255, MODE_MINIMAL);
    wait_credits();
    for (int k = 0; k < tile_count; k++)
      for (int p = 0; p < port_count; p++)
        for (int q = 0; q < port_count; q++) begin
          spread = random_below(3);
          dest_x = tile_x(k);
          dest_y = config_set.y;
          case (q)
            PORT_NORTH: dest_y = config_set.y + 1 + spread % 2;
            PORT_SOUTH: dest_y = config_set.y - 1 - spread % 2;
            PORT_EAST: dest_x = tile_x(k) + 1 + spread;
            PORT_WEST: dest_x = tile_x(k) - 1 - spread;
            PORT_EAST_EXPRESS: dest_x = tile_x(k) + 4 + spread;
            PORT_WEST_EXPRESS: dest_x = tile_x(k) - 4 - spread;
            default: ;
          endcase
          request_packet(source_for_port(k, p), 1, dest_x, dest_y, tile_x(k), config_set.y, 1 + (k + p + q) % 4);
        end
    drain();
    check_idle_credits();
    check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);

    // plain classes on dimension-ordered paths between every pair of links
    for (int link = 0; link < link_count; link++)
      for (int target = 0; target < link_count; target++) begin
        dest_x = link_tile(target) + config_set.x_base;
        dest_y = config_set.y;
        case (link_port(target))
          PORT_NORTH: dest_y++;
          PORT_SOUTH: dest_y--;
          PORT_EAST: dest_x = tile_x(8);
          PORT_WEST: dest_x = tile_x(-1);
          PORT_EAST_EXPRESS: dest_x = tile_x(link_tile(target) + 4);
          PORT_WEST_EXPRESS: dest_x = tile_x(link_tile(target) - 4);
          default: ;
        endcase
        request_packet(link, random_below(2) * 2, dest_x, dest_y, random_x(), random_y(), random_range(1, 4));
      end
    drain();
    check_idle_credits();
    check_status_counters_later();
    check_no_credit_errors_later();
    join_checks();
  endtask

  // credit loops and one-flit-a-cycle streams
  task automatic check_spacing(input string side, input int link, input int vc, input int measured, input int expected);
    $display("loop %s %s VC %0d: %0d cycles for %0d entries", side, link_name(link), vc, measured, D);
    if (measured != expected)
      fail($sformatf("%s loop of %s VC %0d is %0d cycles, expected %0d", side, link_name(link), vc, measured, expected));
  endtask

  task automatic check_rate(input int link, input int window, input real expected);
    real rate;
    rate = real'(receive_total[link]) / window;
    $display("rate %s: %0.3f flits per cycle", link_name(link), rate);
    if (rate < 0.99 * expected)
      fail($sformatf("%s carried %0.3f flits per cycle, expected %0.3f", link_name(link), rate, expected));
  endtask

  task automatic run_loops();
    real mesh_rate;
    real express_rate;
    int mesh_spacing;
    int express_spacing;
    int mesh_loop;
    int express_loop;
    bring_up();

    // One VC alone on a mesh and an express output, in eight-flit packets whose
    // body flits leave whenever a credit allows. Their receivers free every
    // entry as late as a head, so a flit and the one D flits after it on the VC
    // are one credit loop apart.
    receive_as_head[LINK_NORTH + 7] = 1;
    receive_as_head[LINK_WEST_EXPRESS + 2] = 1;
    set_stream(LINK_LOCAL + 7, tile_x(7), config_set.y + 1, 3'b001, MAX_LENGTH);
    set_stream(LINK_LOCAL + 2, tile_x(-2), config_set.y, 3'b001, MAX_LENGTH);

    // two sources into one output VC: the output's loop limits the VC
    set_stream(LINK_LOCAL + 3, tile_x(3), config_set.y + 1, 3'b001, 1);
    set_stream(LINK_SOUTH + 3, tile_x(3), config_set.y + 1, 3'b001, 1);
    set_stream(LINK_NORTH + 5, tile_x(5), config_set.y, 3'b001, 1);
    set_stream(LINK_SOUTH + 5, tile_x(5), config_set.y, 3'b001, 1);
    set_stream(LINK_LOCAL + 4, tile_x(8), config_set.y, 3'b001, 1);
    set_stream(LINK_NORTH + 4, tile_x(8), config_set.y, 3'b001, 1);
    set_stream(LINK_LOCAL + 1, tile_x(-1), config_set.y, 3'b100, 1);
    set_stream(LINK_NORTH + 0, tile_x(-1), config_set.y, 3'b100, 1);

    // one source VC split over two outputs: the input's loop limits the VC
    set_stream(LINK_NORTH + 2, tile_x(2), config_set.y, 3'b001, 1);
    set_stream(LINK_LOCAL + 6, tile_x(6), config_set.y + 1, 3'b100, 1);
    set_stream(LINK_WEST_EXPRESS + 0, tile_x(0), config_set.y + 1, 3'b001, 1);
    set_stream(LINK_EAST_EXPRESS + 3, tile_x(7), config_set.y - 1, 3'b010, 1);
    wait_cycles(200);
    clear_measurements();
    wait_cycles(300);

    // A VC sends a single-flit packet at most every two cycles, so above four
    // entries the spacing of D flits on a mesh VC is 2 D rather than the loop.
    mesh_spacing = (2 * D > 8) ? 2 * D : 8;
    express_spacing = (2 * D > 12) ? 2 * D : 12;
    check_spacing("output", LINK_NORTH + 3, 0, receive_min_spacing[LINK_NORTH + 3][0], mesh_spacing);
    check_spacing("output", LINK_LOCAL + 5, 0, receive_min_spacing[LINK_LOCAL + 5][0], mesh_spacing);
    check_spacing("output", LINK_EAST_EXPRESS + 0, 0, receive_min_spacing[LINK_EAST_EXPRESS + 0][0], express_spacing);
    check_spacing("output", LINK_WEST, 2, receive_min_spacing[LINK_WEST][2], mesh_spacing);
    check_spacing("input", LINK_NORTH + 2, 0, send_min_spacing[LINK_NORTH + 2][0], mesh_spacing);
    check_spacing("input", LINK_LOCAL + 6, 2, send_min_spacing[LINK_LOCAL + 6][2], mesh_spacing);
    check_spacing("input", LINK_WEST_EXPRESS + 0, 0, send_min_spacing[LINK_WEST_EXPRESS + 0][0], express_spacing);
    check_spacing("input", LINK_EAST_EXPRESS + 3, 1, send_min_spacing[LINK_EAST_EXPRESS + 3][1], express_spacing);

    mesh_loop = receive_min_spacing[LINK_NORTH + 7][0];
    express_loop = receive_min_spacing[LINK_WEST_EXPRESS + 2][0];
    $display("FIGURE mesh_loop_cycles %0d", mesh_loop);
    $display("FIGURE express_loop_cycles %0d", express_loop);
    if (mesh_loop != 8)
      fail($sformatf("mesh credit loop of %s is %0d cycles, expected 8", link_name(LINK_NORTH + 7), mesh_loop));
    if (express_loop != 12)
      fail($sformatf("express credit loop of %s is %0d cycles, expected 12", link_name(LINK_WEST_EXPRESS + 2), express_loop));
    drain();
    receive_as_head[LINK_NORTH + 7] = 0;
    receive_as_head[LINK_WEST_EXPRESS + 2] = 0;

    // one flit a cycle with two VCs of a mesh link and three of an express link
    mesh_rate = (2.0 * D / 8.0 > 1.0) ? 1.0 : 2.0 * D / 8.0;
    express_rate = (3.0 * D / 12.0 > 1.0) ? 1.0 : 3.0 * D / 12.0;
    set_stream(LINK_LOCAL + 2, tile_x(3), config_set.y + 1, 3'b101, 1);
    set_stream(LINK_WEST_EXPRESS + 1, tile_x(9), config_set.y, 3'b111, 1);
    set_stream(LINK_EAST, tile_x(4), config_set.y - 1, 3'b011, 1);
    wait_cycles(200);
    clear_measurements();
    wait_cycles(400);
    check_rate(LINK_NORTH + 3, 400, mesh_rate);
    check_rate(LINK_EAST_EXPRESS + 1, 400, express_rate);
    check_rate(LINK_SOUTH + 4, 400, mesh_rate);
    drain();
    check_idle_credits();
  endtask

  // minimal, Valiant and adaptive routing under random traffic
  task automatic random_phase(input int cycles, input int rate);
    traffic_all(GENERATE_UNIFORM, rate);
    wait_cycles(cycles);
    drain();
    check_idle_credits();
  endtask

  // the same, with the next set's writes sent while the row drains
  task automatic random_phase_then(input int cycles, input int rate, input int x_base, input int y, input int x_max,
                                   input int y_max, input int mode, input bit enable = 1);
    traffic_all(GENERATE_UNIFORM, rate);
    wait_cycles(cycles);
    traffic_stop();
    post_config_writes(x_base, y, x_max, y_max, mode, enable);
    drain();
    check_idle_credits();
  endtask

  // In Valiant mode only a candidate equal to the tile or the destination
  // keeps a packet minimal, and each tile draws its own intermediates.
  task automatic check_first_hops();
    for (int k = 0; k < tile_count; k++) begin
      $display("tile %0d: %0d of %0d class 0 packets Valiant at the first hop, %0d intermediates", k,
               first_hop_valiant[k], first_hop_total[k], first_hop_mids[k].size());
      if (first_hop_total[k] < 12)
        fail($sformatf("tile %0d: only %0d class 0 packets from its cluster", k, first_hop_total[k]));
      else if (4 * first_hop_valiant[k] < 3 * first_hop_total[k])
        fail($sformatf("tile %0d: %0d of %0d class 0 packets from its cluster took a Valiant path at the first hop",
                       k, first_hop_valiant[k], first_hop_total[k]));
      if (first_hop_mids[k].size() < 8)
        fail($sformatf("tile %0d: its Valiant packets used only %0d intermediates", k, first_hop_mids[k].size()));
    end
  endtask

  task automatic set_adapt(input int mode, input int value);
    adapt_value = value;
    void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_ADAPT, value)));
    void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_CTRL, {29'h0, mode[1:0], 1'b1})));
    status_settle_live();
    ring_wait(ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0)));
    wait_ring(5);
    config_set.mode = mode;
  endtask

  // class 0 entries that tile k's north output has sent and the receiver keeps
  task automatic hold_north(input int entries, input bit settle = 1);
    for (int k = 0; k < tile_count; k++) begin
      for (int i = receive_withhold[LINK_NORTH + k][0]; i < entries; i++)
        request_packet(LINK_SOUTH + k, 0, tile_x(k), config_set.y + 3, 0, 0, 1);
      receive_withhold[LINK_NORTH + k][0] = entries;
    end
    if (settle) wait_cycles(60);
  endtask

  // The held packets come from outside the row and are never adaptive, so
  // they can settle while an update changes the routing mode.
  task automatic hold_north_with_adapt(input int entries, input int mode, input int value);
    int start;
    start = cycle;
    hold_north(entries, 0);
    set_adapt(mode, value);
    while (cycle - start < 60) @(posedge core_domain_clock);
  endtask

  task automatic release_holds();
    for (int link = 0; link < link_count; link++)
      for (int vc = 0; vc < vc_count; vc++) receive_withhold[link][vc] = 0;
    drain();
  endtask

  // Every tile takes one probe in each step, from its own cluster or from a
  // cluster one mesh or express hop away, so a tile's held credits are back
  // before its next probe.
  task automatic north_probes(input int waves, input int choice);
    int offsets [5] = '{0, 1, -1, 4, -4};
    int source;
    for (int w = 0; w < waves; w++)
      for (int e = 0; e < 5; e++) begin
        for (int k = 0; k < tile_count; k++) begin
          source = k + offsets[e];
          if (source >= 0 && source < tile_count)
            request_packet(LINK_LOCAL + source, 0, tile_x(k), config_set.y + 3, 0, 0, 1, choice, k);
        end
        wait_cycles(16);
      end
  endtask

  task automatic west_probes(input int waves, input int choice);
    for (int w = 0; w < waves; w++) begin
      for (int k = 3; k < tile_count; k++)
        request_packet(LINK_LOCAL + k, 0, tile_x(k - 4), config_set.y + 3, 0, 0, 1, choice, k);
      wait_cycles(16);
    end
  endtask

  task automatic check_choice_tallies(input string phase, input bit expect_valiant);
    int total;
    int valiant;
    int start;
    start = cycle;
    while (live_probes > 0 && cycle - start < 400) @(posedge core_domain_clock);
    if (live_probes > 0) fail($sformatf("%s: %0d probes still in the row", phase, live_probes));
    total = 0;
    valiant = 0;
    for (int k = 0; k < tile_count; k++)
      for (int p = 0; p < port_count; p++) begin
        total += choice_total[k][p];
        valiant += choice_valiant[k][p];
        if (expect_valiant && 2 * choice_valiant[k][p] < choice_total[k][p])
          fail($sformatf("%s: %0d of %0d probes into tile %0d port %0d turned Valiant there", phase,
                         choice_valiant[k][p], choice_total[k][p], k, p));
        choice_total[k][p] = 0;
        choice_valiant[k][p] = 0;
      end
    $display("%s: %0d of %0d probes Valiant", phase, valiant, total);
    if (total == 0) fail($sformatf("%s: no probe arrived", phase));
  endtask

  // With occ = D - credits, the rule is Valiant when credits_val + penalty >
  // credits_min + bias. A bias of D - 2 keeps a minimal output that holds
  // two or more credits ahead of any Valiant side, and lets a full Valiant
  // side win over one that holds a single credit.
  task automatic run_held_choices();
    int start;
    hold_north_with_adapt(2, MODE_ADAPTIVE, {20'h0, 4'd0, 4'd15, 4'(D - 2)});
    north_probes(4, CHOICE_MINIMAL);
    check_choice_tallies("north output at D - 2 credits", 0);

    hold_north_with_adapt(D - 1, MODE_ADAPTIVE_ALT, {20'h0, 4'd0, 4'd15, 4'(D - 2)});
    north_probes(6, CHOICE_VALIANT);
    check_choice_tallies("north output at 1 credit", 1);
    release_holds();

    // Tiles 0 to 2 are congested westbound, with no class 0 credit at west or
    // west express. Tile 3 upward sees a free minimal output, so only the row
    // penalty turns a westbound probe from there.
    start = cycle;
    receive_withhold[LINK_WEST][0] = D;
    for (int i = 0; i < 3 * D; i++) request_packet(LINK_NORTH + 2, 0, tile_x(-1), config_set.y, 0, 0, 1);
    for (int k = 0; k < 3; k++) begin
      receive_withhold[LINK_WEST_EXPRESS + k][0] = D;
      for (int i = 0; i < D; i++) request_packet(LINK_NORTH + k, 0, tile_x(k - 4), config_set.y, 0, 0, 1);
    end

    // threshold 3 counts the three congested tiles and 4 does not
    set_adapt(MODE_ADAPTIVE_ALT, {20'h0, 4'd2, 4'd3, 4'd1});
    while (cycle - start < 100) @(posedge core_domain_clock);
    west_probes(8, CHOICE_VALIANT);
    check_choice_tallies("row penalty at threshold 3", 1);
    set_adapt(MODE_ADAPTIVE, {20'h0, 4'd2, 4'd4, 4'd1});
    west_probes(6, CHOICE_MINIMAL);
    check_choice_tallies("row penalty at threshold 4", 0);
    release_holds();
    check_idle_credits();
  endtask

  // In adaptive mode with a bias of 1 and at most one class 0 credit at the
  // minimal output, every candidate whose output holds two or more class 1
  // credits is taken. The bench keeps two class 1 entries of each south
  // output, so a head from each cluster must turn south whenever it draws
  // the tile below. The draw is random, so each cluster streams packets long
  // enough for that intermediate to come up many times.
  task automatic run_held_south();
    int below;
    int start;
    start = cycle;
    hold_north(D - 1, 0);
    for (int k = 0; k < tile_count; k++) begin
      for (int i = receive_withhold[LINK_SOUTH + k][1]; i < 2; i++)
        request_packet(LINK_NORTH + k, 1, tile_x(k), config_set.y - 3, tile_x(k), config_set.y - 3, 1);
      receive_withhold[LINK_SOUTH + k][1] = 2;
    end
    set_adapt(MODE_ADAPTIVE, {20'h0, 4'd0, 4'd15, 4'd1});
    while (cycle - start < 120) @(posedge core_domain_clock);

    for (int k = 0; k < tile_count; k++) begin
      first_hop_total[k] = 0;
      first_hop_valiant[k] = 0;
      first_hop_mids[k].delete();
    end
    first_hop_tally = 1;
    for (int k = 0; k < tile_count; k++) set_stream(LINK_LOCAL + k, tile_x(k), config_set.y + 3, 3'b001, 1);
    wait_cycles(1600);
    drain();
    first_hop_tally = 0;

    for (int k = 0; k < tile_count; k++) begin
      below = (tile_x(k) << 8) | (config_set.y - 1);
      $display("tile %0d: %0d of %0d class 0 packets Valiant at the first hop with the south output held, %0d toward the tile below",
               k, first_hop_valiant[k], first_hop_total[k], first_hop_mids[k].exists(below) ? first_hop_mids[k][below] : 0);
      if (!first_hop_mids[k].exists(below))
        fail($sformatf("tile %0d: no packet from its cluster turned toward the tile below, whose output holds D - 2 class 1 credits",
                       k));
    end
    release_holds();
    check_idle_credits();
  endtask

  // A head that waits for VA is routed again in every cycle, so an update
  // that moves the row routes it from the tile's new position. Probes from
  // the next cluster east wait in tiles 0 to 6 behind a north output VC that
  // a blocked packet holds. The row then moves one place west, which turns
  // their minimal output east, and in the alternate adaptive mode a row
  // penalty of 15 at threshold 0 over a bias of 10 makes every candidate win
  // there. One tile further on, their minimal output is north, where the bias
  // keeps them minimal, so a probe that left in class 0 did not turn at its
  // tile.
  task automatic run_moved_heads();
    configure_default(MODE_MINIMAL);
    hold_north(D);
    for (int k = 0; k < tile_count - 1; k++) request_packet(LINK_SOUTH + k, 0, tile_x(k), config_set.y + 3, 0, 0, 2);
    wait_cycles(30);
    for (int k = 0; k < tile_count - 1; k++) begin
      moved_total[k] = 0;
      moved_valiant[k] = 0;
      for (int i = 0; i < 3; i++)
        request_packet(LINK_LOCAL + k + 1, 0, tile_x(k), config_set.y + 3, 0, 0, 1, CHOICE_MOVED, k);
    end
    wait_cycles(60);

    positions_moving = 1;
    adapt_value = {20'h0, 4'd15, 4'd0, 4'd10};
    configure(config_set.x_base - 1, config_set.y, config_set.x_max, config_set.y_max, MODE_ADAPTIVE_ALT);
    wait_cycles(120);
    release_holds();
    for (int k = 0; k < tile_count - 1; k++) begin
      $display("tile %0d: %0d of %0d probes held over the move left in class 1 or 2", k, moved_valiant[k], moved_total[k]);
      if (moved_total[k] != 3) fail($sformatf("tile %0d: %0d of 3 probes held over the move left the row", k, moved_total[k]));
      else if (moved_valiant[k] == 0)
        fail($sformatf("tile %0d: no probe held over the move turned Valiant from the new position", k));
    end
    positions_moving = 0;
    adapt_value = 32'h241;
    check_idle_credits();
  endtask

  task automatic run_modes();
    int valiant_before;
    int adaptive_before;
    bring_up();
    random_phase_then(400, 40, 16, 4, 47, 9, MODE_VALIANT);

    configure_default(MODE_VALIANT);
    valiant_before = valiant_packets;
    adaptive_before = adaptive_packets;
    first_hop_tally = 1;
    random_phase(800, 40);
    first_hop_tally = 0;
    $display("Valiant mode: %0d of %0d class 0 packets from the clusters took a Valiant path",
             valiant_packets - valiant_before, adaptive_packets - adaptive_before);
    if (2 * (valiant_packets - valiant_before) < adaptive_packets - adaptive_before)
      fail("Valiant mode sent fewer than half of the class 0 packets on a Valiant path");
    check_first_hops();

    run_held_choices();
    run_held_south();
    run_moved_heads();

    // adaptive mode with a low bias and row penalty, under heavy load
    adapt_value = {20'h0, 4'd3, 4'd1, 4'd0};
    configure_default(MODE_ADAPTIVE);
    valiant_before = valiant_packets;
    adaptive_before = adaptive_packets;
    random_phase_then(800, 160, 16, 4, 47, 9, MODE_ADAPTIVE_ALT);
    $display("adaptive mode: %0d of %0d class 0 packets from the clusters took a Valiant path",
             valiant_packets - valiant_before, adaptive_packets - adaptive_before);
    if (valiant_packets == valiant_before) fail("adaptive mode under load never took a Valiant path");

    configure_default(MODE_ADAPTIVE_ALT);
    adapt_value = 32'h241;
    random_phase_then(300, 100, 0, 0, 11, 1, MODE_VALIANT);

    // a row at the wafer's corner clips the intermediates
    configure(0, 0, 11, 1, MODE_VALIANT);
    random_phase_then(400, 40, 16, 4, 47, 9, MODE_MINIMAL, 0);

    // a later copy with enable clear keeps the ports running
    configure(16, 4, 47, 9, MODE_MINIMAL, 0);
    random_phase(200, 60);
    check_no_credit_errors();
  endtask

  // ---------------------------------------------------------------------------
  // round-robin order at one output

  // Three inputs of one tile stream to one of its outputs, input c in class c
  // alone, so that each holds its own output VC and a flit's class names its
  // input. A flit counts as waiting from one cycle after the earliest cycle
  // in which it could leave, and only while its output VC surely has a credit,
  // to stay clear of the exact pipeline timing.
  localparam int ORDER_SLACK = 1;
  localparam int ORDER_QUEUE = 16;

  bit order_watch = 0;
  int order_output = NO_LINK;
  int order_source [3];
  int order_arrival [3][ORDER_QUEUE];
  bit order_head [3][ORDER_QUEUE];
  int order_first [3];
  int order_count [3];
  int order_last_exit [3];
  int order_passes [3][3];
  int order_credits [3][8];
  int order_credit_total [3];
  int order_exits [3];
  int order_flits = 0;
  int order_contended = 0;

  always @(posedge core_domain_clock) begin
    bit waiting [3];
    bit contended;
    int ready;
    int gap;
    int winner;
    int source;
    logic [FLIT_WIDTH-1:0] flit;

    if (order_watch) begin
      // Inputs that wait in this cycle. A head leaves 6 cycles after it
      // arrives at zero load, and a credit seen in cycle k can first serve a
      // flit that leaves in cycle k + 4, here taken as k + 5.
      for (int c = 0; c < vc_count; c++) begin
        waiting[c] = 0;
        if (order_count[c] > 0) begin
          ready = order_arrival[c][order_first[c]] + 6;
          gap = order_head[c][order_first[c]] ? 2 : 1;
          if (order_last_exit[c] + gap > ready) ready = order_last_exit[c] + gap;
          waiting[c] = ready + ORDER_SLACK <= cycle && order_credits[c][(cycle - 5) % 8] - order_exits[c] > 0;
        end
        if (!waiting[c]) for (int b = 0; b < vc_count; b++) order_passes[c][b] = 0;
      end

      // a flit leaving the output passes every other input that waits
      if (out_valid[order_output] === 1'b1 && out_flit[order_output][SB_CLASS_LSB +: 2] < 3) begin
        winner = out_flit[order_output][SB_CLASS_LSB +: 2];
        contended = 0;
        for (int c = 0; c < vc_count; c++) begin
          if (c == winner || !waiting[c]) continue;
          contended = 1;
          order_passes[c][winner]++;
          if (order_passes[c][winner] == 2)
            fail($sformatf("%s out: a second flit from %s while a flit from %s waited", link_name(order_output),
                           link_name(order_source[winner]), link_name(order_source[c])));
        end
        order_flits++;
        if (contended) order_contended++;
        if (order_count[winner] == 0) begin
          fail($sformatf("%s out: class %0d flit that %s did not send", link_name(order_output), winner,
                         link_name(order_source[winner])));
        end else begin
          order_first[winner] = (order_first[winner] + 1) % ORDER_QUEUE;
          order_count[winner]--;
        end
        order_last_exit[winner] = cycle;
        order_exits[winner]++;
        for (int b = 0; b < vc_count; b++) order_passes[winner][b] = 0;
      end

      // arrivals at the tile and credits back from the output's receiver
      for (int c = 0; c < vc_count; c++) begin
        source = order_source[c];
        flit = in_flit[source];
        if (in_valid[source] === 1'b1 && flit[SB_CLASS_LSB +: 2] == c) begin
          if (order_count[c] == ORDER_QUEUE) begin
            fail($sformatf("%s in: more than %0d flits for %s", link_name(source), ORDER_QUEUE,
                           link_name(order_output)));
          end else begin
            order_arrival[c][(order_first[c] + order_count[c]) % ORDER_QUEUE] = cycle;
            order_head[c][(order_first[c] + order_count[c]) % ORDER_QUEUE] =
                flit[SB_TYPE_LSB +: 2] == FLIT_HEAD || flit[SB_TYPE_LSB +: 2] == FLIT_SINGLE;
            order_count[c]++;
          end
        end
        if (out_credit[order_output][c] === 1'b1) order_credit_total[c]++;
        order_credits[c][cycle % 8] = order_credit_total[c];
      end
    end
  end

  // Class 0 from the south, class 1 from the west and class 2 from the
  // cluster, all bound for the row above u_tile_0, meet at its north output.
  task automatic order_phase(input int cycles);
    int x;
    int y;
    x = tile_x(0);
    y = config_set.y + 1;
    order_output = LINK_NORTH;
    order_source = '{LINK_SOUTH, LINK_WEST, LINK_LOCAL};
    for (int c = 0; c < vc_count; c++) begin
      order_first[c] = 0;
      order_count[c] = 0;
      order_last_exit[c] = -NEVER;
      order_exits[c] = 0;
      order_credit_total[c] = D;
      for (int i = 0; i < 8; i++) order_credits[c][i] = D;
      for (int b = 0; b < vc_count; b++) order_passes[c][b] = 0;
    end
    order_flits = 0;
    order_contended = 0;

    receive_fast[order_output] = 1;
    set_stream(order_source[0], x, y, 3'b001, 4);
    set_stream(order_source[1], x, y, 3'b010, 3);
    set_stream(order_source[2], x, y, 3'b100, 2);
    order_watch = 1;
    wait_cycles(cycles);
    drain();
    order_watch = 0;
    receive_fast[order_output] = 0;

    $display("round robin at %s: %0d flits from 3 inputs, %0d contended grants", link_name(order_output),
             order_flits, order_contended);
    if (order_contended < cycles / 4)
      fail($sformatf("%s out: only %0d contended grants in %0d cycles", link_name(order_output), order_contended,
                     cycles));
  endtask

  // ---------------------------------------------------------------------------
  // round-robin order at one output VC

  // Three inputs of a tile stream single-flit class 0 packets to its west
  // express output. Their input VCs compete for output VC 15 alone, so heads
  // leave in the order of their VC grants, and each head's packet id names
  // its input. An input counts as waiting for the next grant once its oldest
  // head arrived ROUTER_CYCLES + VA_SLACK cycles, plus edge stages, before the
  // last tail left. ROUTER_CYCLES alone is two cycles more than the pipeline
  // needs, because an output VC freed by a tail in SA cycle s is granted in
  // s + 1 at the earliest and VA does not read credits.
  localparam int VA_SLACK = 1;
  localparam int VA_QUEUE = 16;

  bit va_watch = 0;
  int va_output [2];
  int va_source [2][3];
  int va_latency [2][3];
  int va_arrival [2][3][VA_QUEUE];
  int va_first [2][3];
  int va_count [2][3];
  int va_passes [2][3][3];
  int va_last_tail [2];
  int va_heads [2];
  int va_contended [2];

  always @(posedge core_domain_clock) begin
    logic [FLIT_WIDTH-1:0] flit;
    int kind;
    int id;
    int winner;
    bit contended;

    if (va_watch) begin
      for (int w = 0; w < 2; w++) begin
        flit = out_flit[va_output[w]];
        kind = flit[SB_TYPE_LSB +: 2];
        if (out_valid[va_output[w]] === 1'b1 && flit[SB_CLASS_LSB +: 2] == 0 &&
            (kind == FLIT_HEAD || kind == FLIT_SINGLE)) begin
          id = flit[HEAD_PAYLOAD_LSB +: ID_BITS];
          winner = -1;
          for (int s = 0; s < vc_count; s++) if (pkt_link[id % MAX_PACKETS] == va_source[w][s]) winner = s;
          if (winner < 0 || va_count[w][winner] == 0) begin
            fail($sformatf("%s out: class 0 head of packet %0d that no watched input sent", link_name(va_output[w]),
                           id));
          end else begin
            contended = 0;
            for (int s = 0; s < vc_count; s++) begin
              if (s == winner || va_count[w][s] == 0) continue;
              if (va_arrival[w][s][va_first[w][s]] + va_latency[w][s] + VA_SLACK > va_last_tail[w]) continue;
              contended = 1;
              va_passes[w][s][winner]++;
              if (va_passes[w][s][winner] == 2)
                fail($sformatf("%s out VC 0: a second head from %s while a head from %s waited",
                               link_name(va_output[w]), link_name(va_source[w][winner]), link_name(va_source[w][s])));
            end
            va_first[w][winner] = (va_first[w][winner] + 1) % VA_QUEUE;
            va_count[w][winner]--;
            for (int s = 0; s < vc_count; s++) va_passes[w][winner][s] = 0;
            va_heads[w]++;
            if (contended) va_contended[w]++;
          end
        end
        if (out_valid[va_output[w]] === 1'b1 && flit[SB_CLASS_LSB +: 2] == 0 &&
            (kind == FLIT_TAIL || kind == FLIT_SINGLE))
          va_last_tail[w] = cycle;

        // heads arriving at the row's inputs
        for (int s = 0; s < vc_count; s++) begin
          flit = in_flit[va_source[w][s]];
          kind = flit[SB_TYPE_LSB +: 2];
          if (in_valid[va_source[w][s]] === 1'b1 && flit[SB_CLASS_LSB +: 2] == 0 &&
              (kind == FLIT_HEAD || kind == FLIT_SINGLE)) begin
            if (va_count[w][s] == VA_QUEUE) begin
              fail($sformatf("%s in: more than %0d heads for %s", link_name(va_source[w][s]), VA_QUEUE,
                             link_name(va_output[w])));
            end else begin
              va_arrival[w][s][(va_first[w][s] + va_count[w][s]) % VA_QUEUE] = cycle;
              va_count[w][s]++;
            end
          end
        end
      end
    end
  end

  // Output VC 15 of u_tile_3 takes the north, south and local inputs. That of
  // u_tile_0 takes the north, west and west express inputs, and the west
  // input shares its link with the class 1 stream of order_phase.
  task automatic va_order_start();
    int x;
    int y;
    y = config_set.y;
    va_output = '{LINK_WEST_EXPRESS + 3, LINK_WEST_EXPRESS + 0};
    va_source = '{'{LINK_NORTH + 3, LINK_SOUTH + 3, LINK_LOCAL + 3},
                  '{LINK_NORTH + 0, LINK_WEST, LINK_WEST_EXPRESS + 0}};
    for (int w = 0; w < 2; w++) begin
      x = tile_x(link_tile(va_output[w])) - 4;
      for (int s = 0; s < vc_count; s++) begin
        va_latency[w][s] = ROUTER_CYCLES + 1 + (link_is_express(va_source[w][s]) ? 1 : 0);
        va_first[w][s] = 0;
        va_count[w][s] = 0;
        for (int b = 0; b < vc_count; b++) va_passes[w][s][b] = 0;
        set_stream(va_source[w][s], x, y, 3'b001, 1);
      end
      va_last_tail[w] = -NEVER;
      va_heads[w] = 0;
      va_contended[w] = 0;
      receive_fast[va_output[w]] = 1;
    end
    va_watch = 1;
  endtask

  // called once order_phase has drained the row
  task automatic va_order_finish(input int cycles);
    va_watch = 0;
    for (int w = 0; w < 2; w++) begin
      receive_fast[va_output[w]] = 0;
      $display("round robin at %s VC 0: %0d heads from 3 inputs, %0d contended grants", link_name(va_output[w]),
               va_heads[w], va_contended[w]);
      if (va_contended[w] < cycles / 8)
        fail($sformatf("%s out VC 0: only %0d contended grants in %0d cycles", link_name(va_output[w]),
                       va_contended[w], cycles));
    end
  endtask

  // full buffers and back-pressure from the clusters and neighbours
  task automatic run_backpressure();
    bring_up();
    traffic_all(GENERATE_UNIFORM, 256);
    for (int link = LINK_LOCAL; link < LINK_LOCAL + 8; link++) receive_stall[link] = 1;
    wait_cycles(600);
    for (int step = 0; step < 20; step++) begin
      for (int link = 0; link < link_count; link++) begin
        receive_stall[link] = random_below(100) < (link >= LINK_LOCAL && link < LINK_WEST ? 60 : 25);
        receive_fast[link] = random_below(4) == 0;
      end
      wait_cycles(100);
    end
    $display("longest run of a blocked sender: %0d cycles", longest_zero_credit_run);
    if (longest_zero_credit_run < 200) fail("no input buffer stayed full under back-pressure");
    for (int link = 0; link < link_count; link++) begin
      receive_stall[link] = 0;
      receive_fast[link] = 0;
    end
    drain(8000);
    check_idle_credits();
    va_order_start();
    order_phase(400);
    va_order_finish(400);
    check_idle_credits();
    check_no_credit_errors();
  endtask

  // configuration ring: registers, updates, forwarding, broadcast and status
  task automatic run_ring();
    logic [31:0] value;
    int seq;
    int seq_second;
    int state_read;
    int data_read;
    bring_up(0);

    // reset values and unused nodes
    for (int node = 0; node < 9; node++)
      for (int address = 0; address < 13; address++) seq = ring_post(ring_frame(RING_READ, 0, node, address, 0));
    for (int node = 9; node < 16; node++) seq = ring_post(ring_frame(RING_READ, 0, node, random_below(16), 0));

    // writes change the staged set only, an update to one tile commits it
    for (int k = 0; k < tile_count; k++)
      for (int address = 0; address < 4; address++)
        seq = ring_post(ring_frame(RING_WRITE, 0, k + 1, address, random32()));
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, random32()));
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_Y, random32()));
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_ID, random32()));
    for (int address = 0; address < 16; address++) seq = ring_post(ring_frame(RING_READ, 0, 4, address, 0));
    seq = ring_post(ring_frame(RING_UPDATE, 0, 4, 0, 0));
    for (int address = 0; address < 16; address++) seq = ring_post(ring_frame(RING_READ, 0, 4, address, 0));
    seq = ring_post(ring_frame(RING_UPDATE, 0, 0, 0, 0));
    seq = ring_post(ring_frame(RING_UPDATE, 0, 6, 0, 0));
    for (int address = 8; address < 13; address++) seq = ring_post(ring_frame(RING_READ, 0, 6, address, 0));

    // writes to read-only and unused addresses, and a write then an update in consecutive frames
    seq = ring_post(ring_frame(RING_WRITE, 0, 2, 8'h08, 32'h5));
    seq = ring_post(ring_frame(RING_WRITE, 0, 2, 8'h0c, 32'h1234));
    seq = ring_post(ring_frame(RING_WRITE, 0, 2, 8'h30, 32'h77));
    seq = ring_post(ring_frame(RING_WRITE, 0, 0, 8'h09, 32'h9));
    seq = ring_post(ring_frame(RING_WRITE, 0, 7, REG_ADAPT, 32'h123));
    seq = ring_post(ring_frame(RING_UPDATE, 0, 7, 0, 0));
    for (int address = 0; address < 16; address++) seq = ring_post(ring_frame(RING_READ, 0, 2, address, 0));
    seq = ring_post(ring_frame(RING_READ, 0, 7, 8'h09, 0));

    // frames for rows further east, and responses from rows to the west
    for (int i = 0; i < 12; i++)
      seq = ring_post(ring_frame(random_below(3), random_range(1, 62), random_below(16), random_below(256), random32()));
    for (int i = 0; i < 6; i++)
      seq = ring_post(ring_frame(RING_RESPONSE, random_below(2), random_below(16), random_below(256), random32()));

    // broadcast writes, reads and nodes without a register set
    seq = ring_post(ring_frame(RING_WRITE, 0, 15, REG_SEED, 32'h4321));
    seq = ring_post(ring_frame(RING_READ, 0, 15, REG_SEED, 0));
    for (int node = 9; node < 15; node++) begin
      seq = ring_post(ring_frame(RING_WRITE, 0, node, REG_CTRL, 32'h7));
      seq = ring_post(ring_frame(RING_UPDATE, 0, node, 0, 0));
    end

    // the working set, then traffic
    configure_default();
    wait_credits();
    for (int k = 0; k < tile_count; k++)
      for (int address = 8; address < 13; address++) seq = ring_post(ring_frame(RING_READ, 0, k + 1, address, 0));
    for (int address = 8; address < 11; address++) seq = ring_post(ring_frame(RING_READ, 0, 0, address, 0));
    check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);
    random_phase(300, 60);
    check_status_counters(0);

    // status handshake: busy at once, done later, a command while busy is ignored
    seq = ring_post(ring_frame(RING_WRITE, 0, 3, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_IDENTITY}));
    seq_second = ring_post(ring_frame(RING_READ, 0, 3, REG_STATUS_STATE, 0));
    seq = ring_post(ring_frame(RING_WRITE, 0, 3, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_SHADOW}));
    ring_wait(seq);
    value = ring_response[seq_second % RING_SLOTS][31:0];
    if (value[0] !== 1'b1 || value[1] !== 1'b0) fail($sformatf("STATUS_STATE %h in the frame after a command", value));
    wait_ring(10);
    state_read = ring_post(ring_frame(RING_READ, 0, 3, REG_STATUS_STATE, 0));
    data_read = ring_post(ring_frame(RING_READ, 0, 3, REG_STATUS_DATA, 0));

    // an update while a status command is busy, both complete
    seq = ring_post(ring_frame(RING_WRITE, 0, 5, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_SHADOW}));
    seq = ring_post(ring_frame(RING_UPDATE, 0, 5, 0, 0));
    ring_wait(seq);
    value = ring_response[state_read % RING_SLOTS][31:0];
    if (value[1:0] !== 2'b10) fail($sformatf("STATUS_STATE %h ten ring cycles after a command", value));
    value = ring_response[data_read % RING_SLOTS][31:0];
    if (value !== {16'h0, 8'(D), 5'h0, 3'd2})
      fail($sformatf("STATUS_DATA %h: the command written while busy was not ignored", value));
    wait_ring(10);
    state_read = ring_post(ring_frame(RING_READ, 0, 5, REG_STATUS_STATE, 0));
    data_read = ring_post(ring_frame(RING_READ, 0, 5, REG_STATUS_DATA, 0));
    ring_wait(data_read);
    value = ring_response[state_read % RING_SLOTS][31:0];
    if (value[1:0] !== 2'b10) fail($sformatf("STATUS_STATE %h after an update during a command", value));
    value = ring_response[data_read % RING_SLOTS][31:0];
    if (value[15:8] !== 8'(config_set.x_base + 4)) fail($sformatf("tile 4 shadow status %h", value));

    // an extra credit is dropped, reported and cleared
    extra_credit_link = LINK_NORTH + 2;
    extra_credit_vc = 1;
    wait_cycles(10);
    status_bulk(STATUS_READ, STATUS_CREDIT_ERROR, 1);
    for (int k = 0; k < tile_count; k++)
      if (status_value[k][0] !== (k == 2 ? 32'h2 : 32'h0))
        fail($sformatf("tile %0d: credit error bits %h after an extra credit on north[2] VC 1", k, status_value[k][0]));
    extra_credit_link = LINK_EAST_EXPRESS + 3;
    extra_credit_vc = 2;
    wait_cycles(10);
    status_bulk(STATUS_READ, STATUS_CREDIT_ERROR, 1);
    if (status_value[2][0] !== 32'h2 || status_value[7][0] !== 32'h4000)
      fail($sformatf("credit error bits %h in tile 2 and %h in tile 7, expected 2 and 4000", status_value[2][0],
                     status_value[7][0]));
    status_bulk(STATUS_CLEAR_ERRORS, 0, 1);
    check_no_credit_errors_later();
    set_stream(LINK_LOCAL + 2, tile_x(2), config_set.y + 1, 3'b010, 2);
    set_stream(LINK_SOUTH + 2, tile_x(2), config_set.y + 1, 3'b010, 1);
    set_stream(LINK_LOCAL + 7, tile_x(11), config_set.y, 3'b100, 3);
    wait_cycles(300);
    drain();
    check_idle_credits();
    check_no_credit_errors();
  endtask

  // ports accept in the first cycle after their initial credits
  task automatic check_first_access();
    for (int link = 0; link < link_count; link++)
      if (first_send_cycle[link] != first_credit_cycle[link])
        fail($sformatf("%s in: first credit at %0d but first flit at %0d", link_name(link), first_credit_cycle[link],
                       first_send_cycle[link]));
  endtask

  task automatic preload_one_per_vc();
    for (int link = 0; link < link_count; link++) begin
      send_lag[link] = 0;
      for (int vc = 0; vc < vc_count; vc++) request_packet(link, vc, random_x(), random_y(), random_x(), random_y(), 2);
    end
  endtask

  task automatic restore_lags();
    for (int link = 0; link < link_count; link++) send_lag[link] = link_is_express(link) ? 5 : 3;
  endtask

  // Neighbours that enter reset after the row keep sending into it. The
  // tiles are in reset from the sixth cycle of rst_n low. The heads carry
  // packet number 0, which the bench never makes, and a credit that the row
  // counts there overflows on the initial credits.
  task automatic transfers_into_reset();
    logic [FLIT_WIDTH-1:0] flit;
    wait (rst_n === 1'b0);
    wait_cycles(6);
    for (int i = 0; i < D; i++) begin
      @(negedge core_domain_clock);
      for (int link = 0; link < link_count; link++) begin
        flit = {random32(), random32(), random32()};
        flit[SB_CLASS_LSB +: 2] = 2'(i % 3);
        flit[SB_TYPE_LSB +: 2] = FLIT_SINGLE;
        flit[HEAD_DEST_X_LSB +: 8] = 8'(config_set.x_base + random_below(tile_count));
        flit[HEAD_DEST_Y_LSB +: 8] = 8'(config_set.y);
        flit[HEAD_MID_X_LSB +: 8] = flit[HEAD_DEST_X_LSB +: 8];
        flit[HEAD_MID_Y_LSB +: 8] = flit[HEAD_DEST_Y_LSB +: 8];
        flit[HEAD_LEFT_ROW_BIT] = (link < LINK_LOCAL || link >= LINK_WEST);
        flit[HEAD_PAYLOAD_LSB +: ID_BITS] = '0;
        in_valid[link] <= 1'b1;
        in_flit[link] <= flit;
        out_credit[link] <= 3'b111;
      end
    end
    if (rst_n !== 1'b0) fail("transfers into the core reset outlasted it");
  endtask

  task automatic core_reset_in_traffic(input int skew, input bit random_skew, input bit late_transfers = 0,
                                       input bit check_shadow = 0);
    traffic_all(GENERATE_UNIFORM, 120);
    wait_cycles(150);
    status_pause();
    traffic_stop();
    if (random_skew) set_random_skew();
    else set_skew(skew);

    // The neighbour models hold their links idle in reset with nonblocking
    // writes at each rising edge, so the transfers are written at the falling
    // edge before and are sampled by the row first.
    fork
      core_reset();
      if (late_transfers) transfers_into_reset();
    join
    preload_one_per_vc();
    wait_credits();
    check_first_access();
    restore_lags();
    if (check_shadow) check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);
    random_phase(150, 80);
    check_no_credit_errors_later();
  endtask

  // An output register that loads in every cycle shows a second change with
  // valid low only if its output was granted in both cycles before the core
  // reset reaches the tiles. Two inputs of each tile stream to its south
  // output up to the reset, and the receivers free at once, so that this
  // always holds.
  task automatic core_reset_in_streams();
    int changed;
    for (int k = 0; k < tile_count; k++) begin
      set_stream(LINK_NORTH + k, tile_x(k), config_set.y - 1, 3'b101, 4);
      set_stream(LINK_LOCAL + k, tile_x(k), config_set.y - 1, 3'b010, 4);
      receive_fast[LINK_SOUTH + k] = 1;
    end
    wait_cycles(100);
    status_pause();
    traffic_stop();
    set_skew(0);
    core_reset();
    for (int k = 0; k < tile_count; k++) receive_fast[LINK_SOUTH + k] = 0;
    wait_credits();
    changed = 0;
    for (int k = 0; k < tile_count; k++) changed += reset_changes[LINK_SOUTH + k] > 0;
    $display("core reset under streams: %0d of 8 south outputs showed a flit with valid low", changed);
  endtask

  task automatic run_core_reset();
    int first;
    bring_up(0);

    // a row left unconfigured returns no credit, watched until 64 cycles past the credit wait
    check_identity_later(0, 0, 0, 0, 0);
    while (cycle < core_release_cycle + 4 + CREDIT_WAIT_CYCLES + 64) @(posedge core_domain_clock);
    first = NEVER;
    for (int link = 0; link < link_count; link++) if (first_credit_cycle[link] < first) first = first_credit_cycle[link];
    if (first != NEVER) fail("an unconfigured row returned credits");
    configure_default();
    wait_credits();
    random_phase(300, 80);

    // core reset alone in mid-traffic, neighbours late, early and spread
    core_reset_in_traffic(RELEASE_SKEW_CYCLES, 0, 1, 1);
    core_reset_in_traffic(-RELEASE_SKEW_CYCLES, 0);
    core_reset_in_traffic(0, 1);

    // the reloaded set is the committed one, not the staged one
    configure(40, 7, 60, 9, MODE_MINIMAL);
    wait_credits();
    void'(ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, 3)));
    void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_CTRL, 32'h4)));
    ring_drain();
    wait_ring(12);
    core_reset_in_traffic(0, 1, 0, 1);
    snapshot_counters();
    check_flit_counters_later();
    core_reset_in_streams();
  endtask

  task automatic run_ring_reset();
    int seq;
    int first_answered;
    logic [31:0] value;
    bring_up();
    snapshot_counters();
    check_flit_counters_later();

    // ring reset alone with traffic and frames in flight
    traffic_all(GENERATE_UNIFORM, 100);
    wait_cycles(300);
    join_checks();
    for (int i = 0; i < 6; i++) seq = ring_post(ring_frame(RING_READ, 0, random_below(9), random_below(4), 0));
    wait_ring(3);

    // frames in each cycle from the last one of the reset on
    first_answered = NEVER;
    fork
      ring_reset_part(4);
      begin
        wait_ring(3);
        for (int i = 0; i < 12; i++) seq = ring_post(ring_frame(RING_READ, 0, 1 + i % 8, REG_COMMITTED, 0));
      end
    join
    ring_wait(seq);
    $display("ring: frames sent %0d to %0d ring cycles after ring_rst_n rose",
             ring_send_cycle[(seq - 11) % RING_SLOTS] - ring_release_cycle,
             ring_send_cycle[seq % RING_SLOTS] - ring_release_cycle);
    for (int i = seq - 11; i <= seq; i++) begin
      if (ring_response[i % RING_SLOTS][RING_OP_LSB +: 2] == RING_RESPONSE && first_answered == NEVER)
        first_answered = ring_send_cycle[i % RING_SLOTS] - ring_release_cycle;

      // A frame that may be dropped is not compared by the ring monitor, but
      // one that is answered must read the committed register at reset.
      if (ring_response[i % RING_SLOTS][RING_OP_LSB +: 2] == RING_RESPONSE &&
          ((ring_response[i % RING_SLOTS] ^ ring_expect[i % RING_SLOTS]) & ring_expect_mask[i % RING_SLOTS]) != 0)
        fail($sformatf("ring frame sent %0d cycles after the ring reset: expected %h, got %h",
                       ring_send_cycle[i % RING_SLOTS] - ring_release_cycle, ring_expect[i % RING_SLOTS],
                       ring_response[i % RING_SLOTS]));
      if (first_answered != NEVER && ring_response[i % RING_SLOTS][RING_OP_LSB +: 2] != RING_RESPONSE)
        fail($sformatf("ring frame sent %0d cycles after the ring reset was dropped after an earlier one was answered",
                       ring_send_cycle[i % RING_SLOTS] - ring_release_cycle));
    end
    $display("ring: first frame answered was sent %0d ring cycles after ring_rst_n rose", first_answered);
    if (first_answered > 5) fail("the ring took no frame 5 cycles after its reset");
    check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);

    // committed registers back at reset, the core still on its shadow copy
    for (int k = 0; k < tile_count; k++)
      for (int address = 0; address < 13; address++) seq = ring_post(ring_frame(RING_READ, 0, k + 1, address, 0));
    for (int address = 0; address < 11; address++) seq = ring_post(ring_frame(RING_READ, 0, 0, address, 0));
    wait_cycles(250);
    check_identity(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);
    traffic_stop();
    post_config_writes(16, 4, 47, 9, MODE_MINIMAL);
    drain();
    check_idle_credits();

    // a second ring reset during an update of the running set, then a new set
    configure_default();
    traffic_all(GENERATE_UNIFORM, 60);
    seq = ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0));
    wait_ring(4);
    ring_reset();
    wait_cycles(300);
    drain();
    check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);
    configure(24, 2, 40, 5, MODE_MINIMAL);
    check_identity_later(1, 1, MODE_MINIMAL, 24, 2);
    random_phase(300, 80);
    check_no_credit_errors();
  endtask

  // The reset sweeps start each reset in a different cycle of an update and
  // a status command sent back to back. Sets A and B differ in every field
  // that the shadow status shows, so a torn or reset copy cannot pass. The
  // shadow status comes from a new broadcast command, which a tile still busy
  // with the old one would ignore.
  int x_set [2] = '{16, 33};
  int y_set [2] = '{4, 6};
  int mode_set [2] = '{MODE_MINIMAL, MODE_VALIANT};

  task automatic check_shadow_either(input int mode_a, input int x_a, input int y_a, input int mode_b, input int x_b,
                                     input int y_b, input bit allow_unconfigured = 0);
    logic [31:0] value;
    status_bulk(STATUS_READ, STATUS_SHADOW, 1);
    for (int k = 0; k < tile_count; k++) begin
      value = status_value[k][0];
      if (value !== {8'h0, y_a[7:0], 8'(x_a + k), 4'h0, 1'b1, 2'(mode_a), 1'b1} &&
          value !== {8'h0, y_b[7:0], 8'(x_b + k), 4'h0, 1'b1, 2'(mode_b), 1'b1} &&
          !(allow_unconfigured && value[0] === 1'b0))
        fail($sformatf("tile %0d: shadow status %h is neither set", k, value));
    end
  endtask

  task automatic check_shadow_either_later(input int mode_a, input int x_a, input int y_a, input int mode_b,
                                           input int x_b, input int y_b, input bit allow_unconfigured = 0);
    int ticket;
    ticket = check_ticket();
    fork
      begin
        check_shadow_either(mode_a, x_a, y_a, mode_b, x_b, y_b, allow_unconfigured);
        checks_pending--;
      end
    join_none
    check_queued(ticket);
  endtask

  task automatic stage_set(input int set);
    void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_CTRL, {29'h0, 2'(mode_set[set]), 1'b1})));
    void'(ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, x_set[set])));
    void'(ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_Y, y_set[set])));
  endtask

  task automatic update_and_command();
    status_settle();
    void'(ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0)));
    void'(ring_post(ring_frame(RING_WRITE, 0, 1, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_IDENTITY})));
    ring_drain();
  endtask

  task automatic configure_set(input int set, input bit before_status = 0);
    configure(x_set[set], y_set[set], 47, 9, mode_set[set], 1, before_status);
  endtask

  task automatic both_resets_during_update(input int set);
    traffic_all(GENERATE_UNIFORM, 100);
    wait_cycles(100 + random_below(50));
    join_checks();
    stage_set(1 - set);

    // Each tile loads the new set at its own time while packets are in
    // flight, so exits are not held to either set until the next reset.
    positions_moving = 1;
    update_and_command();
    wait_cycles(random_below(60));
    traffic_stop();
    set_random_skew();
    both_resets(16, 4);
    wait_cycles(150);
    check_shadow_either_later(mode_set[set], x_set[set], y_set[set], mode_set[1 - set], x_set[1 - set], y_set[1 - set], 1);
    configure_set(1 - set);
    wait_credits();
    random_phase(150, 80);
  endtask

  task automatic run_sweep_ring();
    logic [31:0] value;
    int seq;
    int last_read;
    int early_reads [8];

    // both resets at their minimum lengths from the start state
    set_random_skew();
    both_resets(16, 4);

    // The unconfigured row is checked once a configured one would have
    // returned its credits, so that credits without a valid copy show.
    while (cycle < core_release_cycle + 4 + CREDIT_WAIT_CYCLES + 16) @(posedge core_domain_clock);
    check_identity_later(0, 0, 0, 0, 0);
    configure_set(0);
    wait_credits();

    // ring reset started in each ring cycle of the transfers
    for (int offset = 0; offset < 11; offset++) begin
      stage_set(1);

      // The last shadow check must be answered before the ring reset drops
      // frames, so the update waits only as long as the offset leaves short.
      status_settle();
      last_read = ring_next_seq - 1;
      if (checks_pending > 0) begin
        ring_wait_sent(last_read);
        while (ring_cycle + offset < ring_send_cycle[last_read % RING_SLOTS] + RING_LATENCY)
          @(posedge ring_domain_clock);
      end
      update_and_command();

      // Send a broadcast command behind tile 0's, because the synchronized
      // reset can reach the nodes after that one has completed. Each tile
      // takes it a cycle after its west neighbour, so over the offsets the
      // reset cuts a busy command in most tiles.
      void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_IDENTITY})));
      wait_ring(offset);
      if (checks_pending > 0) fail("sweep_ring: a shadow check is still open at the ring reset");
      ring_reset_part(4);

      // Reads sent in the first ring cycles after the release may be dropped,
      // but one that is answered must find busy and done clear, because the
      // reset cleared the node and no command has been accepted since.
      for (int k = 0; k < tile_count; k++) early_reads[k] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_STATUS_STATE, 0));
      wait_ring(6);

      // The state read goes ahead of the shadow check's command, so it sees
      // the tile before that command.
      seq = ring_post(ring_frame(RING_READ, 0, 1, REG_STATUS_STATE, 0));
      check_shadow_either_later(mode_set[0], x_set[0], y_set[0], mode_set[1], x_set[1], y_set[1]);
      configure_set(0, 1);
      ring_wait(seq);
      value = ring_response[seq % RING_SLOTS][31:0];
      if (value[1:0] !== 2'b00) fail($sformatf("tile 0: STATUS_STATE %h after a ring reset", value));
      for (int k = 0; k < tile_count; k++) begin
        value = ring_response[early_reads[k] % RING_SLOTS][31:0];
        if (ring_response[early_reads[k] % RING_SLOTS][RING_OP_LSB +: 2] == RING_RESPONSE && value[1:0] !== 2'b00)
          fail($sformatf("tile %0d: STATUS_STATE %h in a read sent %0d ring cycles after ring_rst_n rose", k, value,
                         ring_send_cycle[early_reads[k] % RING_SLOTS] - ring_release_cycle));
      end
      check_shadow_either_later(mode_set[0], x_set[0], y_set[0], mode_set[0], x_set[0], y_set[0]);
    end
    random_phase(150, 60);

    // both together during an update, from a running state
    both_resets_during_update(0);
    both_resets_during_update(1);
  endtask

  // Shadow status of every tile from a broadcast command, as in
  // check_shadow_either with one set. The caller sends the reads, so that
  // the sweep can put tile 0's read ahead of the next update and command to
  // it and the other reads behind them.
  task automatic check_shadow_reads(input int reads [8], input int set);
    checks_pending++;
    fork
      automatic int seqs [8] = reads;
      automatic int expected_set = set;
      begin
        logic [31:0] value;
        for (int k = 0; k < tile_count; k++) begin
          ring_wait(seqs[k]);
          value = ring_response[seqs[k] % RING_SLOTS][31:0];
          if (ring_response[seqs[k] % RING_SLOTS][RING_OP_LSB +: 2] != RING_RESPONSE)
            fail($sformatf("tile %0d: read of the shadow status lost on the ring", k));
          else if (value !== {8'h0, 8'(y_set[expected_set]), 8'(x_set[expected_set] + k), 4'h0, 1'b1,
                              2'(mode_set[expected_set]), 1'b1})
            fail($sformatf("tile %0d: shadow status %h is neither set", k, value));
        end
        checks_pending--;
      end
    join_none
  endtask

  task automatic run_sweep_core();
    int set;
    int seq;
    int reloaded;
    int ticket;
    int shadow_command;
    int shadow_reads [8];
    bring_up();

    // core reset started in each core cycle around the first tiles' transfers
    set = 0;
    shadow_command = -1;
    for (int offset = 0; offset < 24; offset++) begin
      set = 1 - set;
      stage_set(set);
      if (shadow_command < 0) begin
        update_and_command();
      end else begin
        // The last shadow command has completed, so tile 0's answer is read
        // ahead of the command to it and the other answers behind it, while
        // the core resets.
        ring_wait_sent(shadow_command);
        while (ring_cycle < ring_send_cycle[shadow_command % RING_SLOTS] + 9) @(posedge ring_domain_clock);
        shadow_reads[0] = ring_post(ring_frame(RING_READ, 0, 1, REG_STATUS_DATA, 0));
        void'(ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0)));
        seq = ring_post(ring_frame(RING_WRITE, 0, 1, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_IDENTITY}));
        for (int k = 1; k < tile_count; k++) shadow_reads[k] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_STATUS_DATA, 0));
        ring_wait_sent(seq);
        check_shadow_reads(shadow_reads, 1 - set);
      end
      wait_cycles(8 + offset);
      set_random_skew();
      core_reset();
      wait_credits();
      config_set.x_base = x_set[set];
      config_set.y = y_set[set];
      config_set.mode = mode_set[set];
      shadow_command = ring_post(ring_frame(RING_WRITE, 0, 15, REG_STATUS_CMD, {22'h0, 2'(STATUS_READ), STATUS_SHADOW}));
    end
    ring_wait_sent(shadow_command);
    while (ring_cycle < ring_send_cycle[shadow_command % RING_SLOTS] + 9) @(posedge ring_domain_clock);
    for (int k = 0; k < tile_count; k++) shadow_reads[k] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_STATUS_DATA, 0));
    check_shadow_reads(shadow_reads, set);
    join_checks();

    // The ring reset takes four ring cycles to reach the nodes, against four
    // core cycles for the core reset, so it starts from two ring cycles
    // before rst_n falls to two after, across the reload request and the
    // update that answers it. The core keeps the reloaded set or comes back
    // unconfigured, never with the reset values.
    for (int offset = -2; offset < 3; offset++) begin
      set = 1 - set;
      stage_set(set);
      status_settle_live();
      seq = ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0));
      ring_wait(seq);
      join_checks();
      enable_before_reset = committed_enable();
      fork
        begin
          wait_ring(3);
          core_reset();
        end
        begin
          wait_ring(2 + offset);
          ring_reset_part(4);
          wait_ring(3);
        end
      join
      enable_before_reset = 0;
      ticket = check_ticket();
      fork
        automatic int ring_offset = offset;
        begin
          check_shadow_either(mode_set[set], x_set[set], y_set[set], mode_set[set], x_set[set], y_set[set], 1);
          reloaded = 0;
          for (int k = 0; k < tile_count; k++) reloaded += status_value[k][0][0];
          $display("reload sweep: ring reset %0d ring cycles after rst_n fell, %0d of 8 tiles reloaded", ring_offset,
                   reloaded);
          checks_pending--;
        end
      join_none
      check_queued(ticket);
    end
    join_checks();

    configure_set(0, 1);
    check_shadow_either_later(mode_set[0], x_set[0], y_set[0], mode_set[0], x_set[0], y_set[0]);
    random_phase(300, 80);
    both_resets_during_update(0);
    check_no_credit_errors();
  endtask

  // Flit counters snapshotted in an even and an odd cycle, with the ring idle
  // and the counts settled. A live counter bit that flips every cycle shows in
  // snapshots of one parity only. Ring and core share scan_clk in test mode, so
  // a snapshot lands a fixed number of cycles after its command is sent.
  task automatic check_snapshot_parities();
    int posted [2];
    int sent [2];
    for (int round = 0; round < 2; round++) begin
      @(posedge ring_domain_clock);
      posted[round] = ring_cycle;
      if (round == 1 && (posted[1] - posted[0]) % 2 == 0) begin
        @(posedge ring_domain_clock);
        posted[1] = ring_cycle;
      end
      snapshot_counters();
      sent[round] = ring_send_cycle[(ring_next_seq - 1) % RING_SLOTS];
      check_flit_counters();
    end
    if ((sent[1] - sent[0]) % 2 == 0)
      fail($sformatf("snapshots sent in ring cycles %0d and %0d, of one parity", sent[0], sent[1]));
  endtask

  // functional traffic with every flop on the scan clock
  task automatic run_test_mode();
    bring_up();
    random_phase(600, 80);
    check_status_counters_later();
    check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);
    join_checks();
    $display("%0d falling edges of scan_clk checked", falling_edges_checked);
    if (falling_edges_checked == 0) fail("no falling edge of scan_clk was checked");
    check_snapshot_parities();
  endtask

  task automatic run_random();
    int x_base;
    int y;
    for (int round = 0; round < 2; round++) begin
      x_base = random_range(0, 60);
      y = random_range(0, 9);
      set_random_skew();
      both_resets(random_range(16, 40), random_range(4, 8));
      adapt_value = {20'h0, 4'(random_below(4)), 4'(random_range(1, 6)), 4'(random_below(3))};
      configure(x_base, y, x_base + random_range(8, 40), y + random_range(0, 3), random_below(4));
      wait_credits();

      // Resets leave the snapshot registers as they are, so the first
      // round's snapshot is read while the second round runs.
      if (round == 1) check_flit_counters_later();
      traffic_all(GENERATE_UNIFORM, random_range(20, 256));
      generate_max_length = random_range(1, MAX_LENGTH);
      for (int step = 0; step < 8; step++) begin
        for (int link = 0; link < link_count; link++) begin
          receive_stall[link] = random_below(100) < 10;
          receive_fast[link] = random_below(3) == 0;
        end
        wait_cycles(100);
      end
      for (int link = 0; link < link_count; link++) receive_stall[link] = 0;
      drain(8000);
      check_idle_credits();
      join_checks();
      if (round == 0) snapshot_counters();
      else check_status_counters(0);
      generate_max_length = 4;
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload: a permutation at full rate, then saturated random traffic

  task automatic permutation_streams();
    int xb;
    int y;
    xb = config_set.x_base;
    y = config_set.y;

    // eastbound
    set_stream(LINK_WEST, xb + 0, y, 3'b101, 4);
    set_stream(LINK_WEST_EXPRESS + 0, xb + 2, y - 1, 3'b111, 4);
    set_stream(LINK_WEST_EXPRESS + 1, xb + 9, y, 3'b111, 4);
    set_stream(LINK_WEST_EXPRESS + 2, xb + 4, y - 1, 3'b111, 4);
    set_stream(LINK_WEST_EXPRESS + 3, xb + 11, y, 3'b111, 4);
    set_stream(LINK_LOCAL + 0, xb + 8, y, 3'b111, 4);
    set_stream(LINK_LOCAL + 2, xb + 10, y, 3'b111, 4);
    set_stream(LINK_LOCAL + 4, xb + 6, y, 3'b101, 4);
    set_stream(LINK_LOCAL + 6, xb + 8, y, 3'b111, 4);

    // westbound, the mirror image
    set_stream(LINK_EAST, xb + 7, y, 3'b101, 4);
    set_stream(LINK_EAST_EXPRESS + 3, xb + 5, y - 1, 3'b111, 4);
    set_stream(LINK_EAST_EXPRESS + 2, xb - 2, y, 3'b111, 4);
    set_stream(LINK_EAST_EXPRESS + 1, xb + 3, y - 1, 3'b111, 4);
    set_stream(LINK_EAST_EXPRESS + 0, xb - 4, y, 3'b111, 4);
    set_stream(LINK_LOCAL + 7, xb - 1, y, 3'b111, 4);
    set_stream(LINK_LOCAL + 5, xb - 3, y, 3'b111, 4);
    set_stream(LINK_LOCAL + 3, xb + 1, y, 3'b101, 4);
    set_stream(LINK_LOCAL + 1, xb - 1, y, 3'b111, 4);

    // north and south, straight through or to the cluster where a turn took the south output
    for (int k = 0; k < tile_count; k++) begin
      if (k >= 2 && k <= 5) set_stream(LINK_NORTH + k, xb + k, y, 3'b101, 4);
      else set_stream(LINK_NORTH + k, xb + k, y - 1, 3'b111, 4);
      set_stream(LINK_SOUTH + k, xb + k, y + 1, 3'b111, 4);
    end
  endtask

  // The reads at the end of each window run in the background, so these
  // live at module level.
  logic [31:0] start_flits [8][8];
  logic [31:0] start_writes [8][NUM_INPUT_VCS];
  real lowest_rate;

  task automatic check_permutation();
    real tile_rate;
    int flits;
    int cycles;
    status_bulk(STATUS_READ, STATUS_FLITS_OUT, 8);
    lowest_rate = 1.0e9;
    for (int k = 0; k < tile_count; k++) begin
      flits = 0;
      for (int p = 0; p < port_count; p++) flits += int'(status_value[k][p] - start_flits[k][p]);
      cycles = int'(status_value[k][STATUS_CYCLES] - start_flits[k][STATUS_CYCLES]);
      tile_rate = cycles > 0 ? real'(flits) / cycles : 0.0;
      $display("tile %0d: %0d flits in %0d cycles, %0.3f per cycle", k, flits, cycles, tile_rate);
      if (cycles < 2000) fail($sformatf("tile %0d: steady window of %0d cycles, shorter than 2000", k, cycles));
      if (tile_rate < lowest_rate) lowest_rate = tile_rate;
    end
  endtask

  task automatic check_power_window();
    int unwritten;
    status_bulk(STATUS_READ, STATUS_VC_WRITES, NUM_INPUT_VCS);
    unwritten = 0;
    for (int k = 0; k < tile_count; k++)
      for (int v = 0; v < input_vc_count; v++)
        if (status_value[k][v][15:0] == start_writes[k][v][15:0]) begin
          unwritten++;
          if (unwritten <= 8) fail($sformatf("tile %0d: input VC %0d (port %0d class %0d) not written in the power window",
                                             k, v, v / 3, v % 3));
        end
    $display("power window: %0d of %0d input VCs written", 8 * NUM_INPUT_VCS - unwritten, 8 * NUM_INPUT_VCS);
  endtask

  task automatic run_workload();
    int latency;
    int worst_router;
    int worst_express;
    int xb;
    int y;
    int window_start;
    int ticket;

    // the power window's timing stays that of clk alone
    slow_clock_allowed = 0;

    bring_up();
    xb = config_set.x_base;
    y = config_set.y;

    // permutation: every output of every tile carries one stream
    permutation_streams();
    wait_cycles(300);
    window_start = cycle;
    status_snapshot();
    status_bulk(STATUS_READ, STATUS_FLITS_OUT, 8);
    for (int k = 0; k < tile_count; k++) for (int a = 0; a < 8; a++) start_flits[k][a] = status_value[k][a];
    while (cycle < window_start + 2050) @(posedge core_domain_clock);
    status_snapshot();
    ticket = check_ticket();
    fork
      begin
        check_permutation();
        checks_pending--;
      end
    join_none
    check_queued(ticket);
    traffic_stop();
    post_config_writes(16, 4, 47, 9, MODE_ADAPTIVE);
    drain();

    // saturated uniform random traffic in adaptive mode is the power window
    configure_default(MODE_ADAPTIVE);
    generate_classes = 3'b111;
    traffic_all(GENERATE_UNIFORM, 256);
    wait_cycles(400);
    join_checks();

    // The window opens in the first core cycle after a falling edge of
    // ring_clk, so that its end snapshot is answered on the same ring edge
    // and the window keeps its length of 3,452 ns.
    @(negedge ring_domain_clock);
    @(posedge core_domain_clock);
    $display("FIGURE power_start_ns %0d", $rtoi($realtime));
    window_start = cycle;
    status_snapshot();
    status_bulk(STATUS_READ, STATUS_VC_WRITES, NUM_INPUT_VCS);
    for (int k = 0; k < tile_count; k++) for (int v = 0; v < input_vc_count; v++) start_writes[k][v] = status_value[k][v];

    // The power window is held at about 3,450 ns whatever the status reads
    // take, so that the power figure does not move with the bench's speed.
    while (cycle < window_start + 3530) @(posedge core_domain_clock);
    status_snapshot();
    $display("FIGURE power_end_ns %0d", $rtoi($realtime));
    ticket = check_ticket();
    fork
      begin
        check_power_window();
        checks_pending--;
      end
    join_none
    check_queued(ticket);
    traffic_stop();
    post_config_writes(16, 4, 47, 9, MODE_MINIMAL);
    drain(8000);
    check_idle_credits();

    // Zero-load probes through one tile, then two tiles over mesh and express
    // links, in minimal mode while the window's counters are read.
    configure_default();
    worst_router = 0;
    for (int k = 0; k < tile_count; k++) begin
      probe(LINK_NORTH + k, k % 3, xb + k, y - 1, LINK_SOUTH + k, ROUTER_CYCLES, latency);
      worst_router = latency > worst_router ? latency : worst_router;
      probe(LINK_SOUTH + k, k % 3, xb + k, y + 1, LINK_NORTH + k, ROUTER_CYCLES, latency);
      worst_router = latency > worst_router ? latency : worst_router;
      probe(LINK_LOCAL + k, 2, xb + k, y, LINK_LOCAL + k, ROUTER_CYCLES, latency);
      worst_router = latency > worst_router ? latency : worst_router;
      probe(LINK_NORTH + k, 0, xb + k, y, LINK_LOCAL + k, ROUTER_CYCLES, latency);
      worst_router = latency > worst_router ? latency : worst_router;
    end
    probe(LINK_WEST, 0, xb, y + 1, LINK_NORTH + 0, ROUTER_CYCLES, latency);
    worst_router = latency > worst_router ? latency : worst_router;
    probe(LINK_EAST, 2, xb + 7, y - 1, LINK_SOUTH + 7, ROUTER_CYCLES, latency);
    worst_router = latency > worst_router ? latency : worst_router;
    probe(LINK_LOCAL + 0, 0, xb - 1, y, LINK_WEST, ROUTER_CYCLES, latency);
    worst_router = latency > worst_router ? latency : worst_router;
    probe(LINK_LOCAL + 7, 1, xb + 9, y, LINK_EAST, ROUTER_CYCLES, latency);
    worst_router = latency > worst_router ? latency : worst_router;
    for (int i = 0; i < 4; i++) begin
      probe(LINK_WEST_EXPRESS + i, i % 3, xb + i, y, LINK_LOCAL + i, ROUTER_CYCLES + 1, latency);
      worst_router = latency - 1 > worst_router ? latency - 1 : worst_router;
      probe(LINK_LOCAL + 4 + i, i % 3, xb + 8 + i, y, LINK_EAST_EXPRESS + i, ROUTER_CYCLES + 1, latency);
      worst_router = latency - 1 > worst_router ? latency - 1 : worst_router;
    end
    worst_express = 0;
    for (int k = 0; k < 7; k++) probe(LINK_LOCAL + k, 0, xb + k + 1, y, LINK_LOCAL + k + 1, 2 * ROUTER_CYCLES, latency);
    for (int k = 0; k < 4; k++) begin
      probe(LINK_LOCAL + k, 2, xb + k + 4, y, LINK_LOCAL + k + 4, 2 * ROUTER_CYCLES + EXPRESS_LINK_CYCLES, latency);
      worst_express = latency - 2 * ROUTER_CYCLES > worst_express ? latency - 2 * ROUTER_CYCLES : worst_express;
      probe(LINK_LOCAL + k + 4, 0, xb + k, y, LINK_LOCAL + k, 2 * ROUTER_CYCLES + EXPRESS_LINK_CYCLES, latency);
      worst_express = latency - 2 * ROUTER_CYCLES > worst_express ? latency - 2 * ROUTER_CYCLES : worst_express;
    end

    check_no_credit_errors_later();
    join_checks();

    $display("FIGURE tile_flits_per_cycle %0.3f", lowest_rate);
    $display("FIGURE buffer_depth %0d", D);
    $display("FIGURE router_latency_cycles %0d", worst_router);
    $display("FIGURE express_link_cycles %0d", worst_express);
  endtask

  // ---------------------------------------------------------------------------
  // run selection, clocks and watchdog

  task automatic finish_run();
    $display("run %s: %0d packets, %0d Valiant, %0d ring frames, %0d cycles (%0d slow)", test_name, packets_retired,
             valiant_packets, ring_next_seq, cycle, slow_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    int watchdog_us;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    if (test_name == "test_mode") begin
      test_mode = 1;
      scan_clk_en = 2'b11;
      slow_clock_allowed = 0;
    end

    for (int link = 0; link < link_count; link++) begin
      in_valid[link] = 0;
      in_flit[link] = '0;
      out_credit[link] = 3'b000;
      send_enable[link] = 1;
      neighbour_release[link] = NEVER;
      neighbour_skew[link] = 0;
      generate_mode[link] = GENERATE_NONE;
      receive_stall[link] = 0;
      receive_fast[link] = 0;
      receive_as_head[link] = 0;
    end
    restore_lags();
    clear_links();
    clear_packets();
    clear_measurements();
    reset_register_model();

    // in test mode every flop runs on the scan clock, so the others stay still
    fork
      if (!test_mode) forever #((core_clock_slow ? SLOW_CLOCK_FACTOR : 1.0) * period_ns / 2.0) clk = ~clk;
      if (!test_mode) forever #4 ring_clk = ~ring_clk;
      if (test_mode) forever #5 scan_clk = ~scan_clk;
    join_none

    watchdog_us = 200;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "ports": run_ports();
      "loops": run_loops();
      "modes": run_modes();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "sweep_ring": run_sweep_ring();
      "sweep_core": run_sweep_core();
      "test_mode": run_test_mode();
      "random": run_random();
      "workload": run_workload();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    join_checks();
    finish_run();
  end

endmodule
