// Input port: three VC buffers of BUFFER_DEPTH flop entries, each entry loaded
// through its own clock gate, with the per-VC pointers, route computation and
// output VC held by the packet at the front. A pending bit per entry marks heads
// not yet granted an output VC, so RC always works on the oldest of them, from the
// cycle after it is written and wherever it stands in the queue. Switch grants read
// the buffer in ST, where the class of every flit and the head fields are rewritten.
module input_port import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic accept,
  input  logic release_credits,

  // link
  input  logic in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  output logic [NUM_VCS-1:0] in_credit,
  output logic [NUM_VCS-1:0] vc_written,

  // routing context
  input  logic [COORD_WIDTH-1:0] tile_x,
  input  logic [COORD_WIDTH-1:0] tile_y,
  input  logic [COORD_WIDTH:0] east_far_bound,
  input  logic [COORD_WIDTH-1:0] west_far_bound,
  input  logic west_far_possible,
  input  logic [NUM_PORTS-1:0] leaves_row,
  input  logic candidate_valid,
  input  logic [COORD_WIDTH-1:0] candidate_x,
  input  logic [COORD_WIDTH-1:0] candidate_y,
  input  logic [NUM_PORTS-1:0] candidate_port,
  input  logic [NUM_PORTS-1:0] valiant_better,

  // VC allocation
  output logic [NUM_VCS-1:0] va_request,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0] va_port,
  output logic [NUM_VCS-1:0][NUM_VCS-1:0] va_class,
  input  logic [NUM_VCS-1:0] va_grant,

  // switch allocation
  output logic [NUM_VCS-1:0] allocated,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0] alloc_port,
  output logic [NUM_VCS-1:0][NUM_VCS-1:0] alloc_class,
  output logic [NUM_VCS-1:0] front_valid,
  output logic [NUM_VCS-1:0] front_tail,
  input  logic [NUM_VCS-1:0] sa_grant,

  // switch traversal
  output logic [FLIT_WIDTH-1:0] st_flit
);

  // Checks start at the first reset. A two-state start, as in gate-level
  // runs, can hold rst low before any reset has acted. The register drives
  // nothing but the checks, so synthesis removes it.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) if (rst) checks_on <= 1'b1;

  localparam int DEPTH = BUFFER_DEPTH;
  localparam int ALLOC_WIDTH = NUM_PORTS + NUM_VCS + 2 * COORD_WIDTH + 1;

  logic [NUM_VCS-1:0][DEPTH-1:0][FLIT_WIDTH-1:0] entry;
  logic [NUM_VCS-1:0][DEPTH-1:0] write_entry;
  logic [NUM_VCS-1:0][2*COORD_WIDTH-1:0] alloc_mid;
  logic [NUM_VCS-1:0] alloc_left_row;
  logic [NUM_VCS-1:0][DEPTH-1:0] st_select;
  logic [NUM_VCS-1:0] st_vc;
  logic [FLIT_WIDTH-1:0] read_flit;
  logic [1:0] st_class;
  logic [2*COORD_WIDTH-1:0] st_mid;
  logic st_left_row;
  logic in_head;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // first set bit at or after start, wrapping around
  function automatic logic [DEPTH-1:0] first_from(input logic [DEPTH-1:0] vector,
                                                  input logic [DEPTH-1:0] start);
    logic [DEPTH-1:0] from_start;
    logic [DEPTH-1:0] upper;
    logic [DEPTH-1:0] chosen;
    logic seen;
    from_start[0] = start[0];
    for (int j = 1; j < DEPTH; j++) begin
      from_start[j] = from_start[j-1] | start[j];
    end
    upper = vector & from_start;
    chosen = '0;
    seen = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      chosen[j] = (|upper) ? (upper[j] && !seen) : (vector[j] && !seen);
      seen = seen | ((|upper) ? upper[j] : vector[j]);
    end
    return chosen;
  endfunction

  assign in_head = in_flit[SB_TYPE_LSB+1] == in_flit[SB_TYPE_LSB];

  for (genvar c = 0; c < NUM_VCS; c++) begin : g_vc
    logic [DEPTH-1:0] write_pointer;
    logic [DEPTH-1:0] read_pointer;
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] pending;
    logic [DEPTH-1:0] route_select;
    logic [DEPTH-1:0] new_head;
    logic [DEPTH-1:0] pending_kept;
    logic [DEPTH-1:0] pending_dropped;
    logic [DEPTH-1:0] select_kept;
    logic [DEPTH-1:0] select_dropped;
    logic [DEPTH-1:0] tail_bits;
    logic [FLIT_WIDTH-1:0] head_flit;
    logic write_vc;
    logic [CREDIT_WIDTH-1:0] initial_left;
    logic route_valid;
    logic [NUM_PORTS-1:0] route_port;
    logic [NUM_VCS-1:0] route_class;
    logic [2*COORD_WIDTH-1:0] route_mid;
    logic route_left_row;

    // buffer write
    assign write_vc = accept
                   && in_valid
                   && in_flit[SB_CLASS_LSB +: 2] == 2'(c)
                   && !(|(entry_valid & write_pointer));
    assign write_entry[c] = write_vc ? write_pointer : '0;
    assign vc_written[c] = write_vc;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      gated_register #(
        .WIDTH(FLIT_WIDTH)
      ) u_entry (
        .clk(clk),
        .enable(write_entry[c][e]),
        .test_enable(scan_en),
        .d(in_flit),
        .q(entry[c][e])
      );
      assign tail_bits[e] = entry[c][e][SB_TYPE_LSB+1];
    end

    // pointers and occupancy
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= DEPTH'(1);
        read_pointer <= DEPTH'(1);
        entry_valid <= '0;
      end else begin
        if (write_vc) begin
          write_pointer <= rotate(write_pointer);
        end
        if (sa_grant[c]) begin
          read_pointer <= rotate(read_pointer);
        end
        entry_valid <= (entry_valid & ~(sa_grant[c] ? read_pointer : '0)) | write_entry[c];
      end
    end

    assign front_valid[c] = |(entry_valid & read_pointer);
    assign front_tail[c] = |(tail_bits & read_pointer);

    // Pending heads are granted in queue order, so the oldest one is the first
    // pending entry from the read pointer. Both outcomes of VA are prepared before
    // the grant is known.
    assign new_head = (write_vc && in_head) ? write_pointer : '0;
    assign pending_kept = pending | new_head;
    assign pending_dropped = (pending & ~route_select) | new_head;
    assign select_kept = (|pending) ? route_select : new_head;
    assign select_dropped = first_from(pending_dropped, read_pointer);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= '0;
        route_select <= '0;
      end else if (va_grant[c]) begin
        pending <= pending_dropped;
        route_select <= select_dropped;
      end else begin
        pending <= pending_kept;
        route_select <= select_kept;
      end
    end

    // head fields for RC
    always_comb begin
      head_flit = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_flit |= route_select[e] ? entry[c][e] : '0;
      end
    end

    route_compute #(
      .VC_CLASS(c)
    ) u_route (
      .clk(clk),
      .rst(rst),
      .head_valid(|route_select),
      .dest_x(head_flit[HEAD_DEST_X_LSB +: COORD_WIDTH]),
      .dest_y(head_flit[HEAD_DEST_Y_LSB +: COORD_WIDTH]),
      .mid_x(head_flit[HEAD_MID_X_LSB +: COORD_WIDTH]),
      .mid_y(head_flit[HEAD_MID_Y_LSB +: COORD_WIDTH]),
      .left_row(head_flit[HEAD_LEFT_ROW_BIT]),
      .va_grant(va_grant[c]),
      .tile_x(tile_x),
      .tile_y(tile_y),
      .east_far_bound(east_far_bound),
      .west_far_bound(west_far_bound),
      .west_far_possible(west_far_possible),
      .leaves_row(leaves_row),
      .candidate_valid(candidate_valid),
      .candidate_x(candidate_x),
      .candidate_y(candidate_y),
      .candidate_port(candidate_port),
      .valiant_better(valiant_better),
      .route_valid(route_valid),
      .route_port(route_port),
      .route_class(route_class),
      .route_mid(route_mid),
      .route_left_row(route_left_row)
    );

    assign va_request[c] = route_valid && !allocated[c];
    assign va_port[c] = route_port;
    assign va_class[c] = route_class;

    // output VC held by the front packet
    always_ff @(posedge clk) begin
      if (rst) begin
        allocated[c] <= 1'b0;
      end else if (va_grant[c]) begin
        allocated[c] <= 1'b1;
      end else if (sa_grant[c] && front_tail[c]) begin
        allocated[c] <= 1'b0;
      end
    end

    gated_register #(
      .WIDTH(ALLOC_WIDTH)
    ) u_alloc (
      .clk(clk),
      .enable(va_grant[c]),
      .test_enable(scan_en),
      .d({route_port, route_class, route_mid, route_left_row}),
      .q({alloc_port[c], alloc_class[c], alloc_mid[c], alloc_left_row[c]})
    );

    // Initial credits go out as DEPTH pulses. A pulse that meets a switch grant
    // on the same VC is sent one cycle later, so no credit is lost when a fast
    // sender uses its first credits while the release is still running.
    always_ff @(posedge clk) begin
      if (rst) begin
        initial_left <= '0;
        in_credit[c] <= 1'b0;
      end else begin
        if (release_credits) begin
          initial_left <= CREDIT_WIDTH'(DEPTH);
        end else if (initial_left != '0 && !sa_grant[c]) begin
          initial_left <= initial_left - 1'b1;
        end
        in_credit[c] <= sa_grant[c] || initial_left != '0;
      end
    end

    // ST read select
    always_ff @(posedge clk) begin
      if (rst) begin
        st_select[c] <= '0;
      end else begin
        st_select[c] <= sa_grant[c] ? read_pointer : '0;
      end
    end

    assign st_vc[c] = |st_select[c];

    // Checks are off until the first reset, and while rst is 1 or unknown.
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(accept && in_valid
                                                       && in_flit[SB_CLASS_LSB +: 2] == 2'(c)
                                                       && (|(entry_valid & write_pointer))))
      else $error("input_port: flit written into a full VC");
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !sa_grant[c] || (allocated[c] && front_valid[c]))
      else $error("input_port: switch grant without a flit");
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (route_select & (route_select - 1'b1)) == '0)
      else $error("input_port: route select not one-hot");
  end

  // ST read and head rewrite
  always_comb begin
    read_flit = '0;
    st_class = '0;
    st_mid = '0;
    st_left_row = 1'b0;
    for (int c = 0; c < NUM_VCS; c++) begin
      for (int e = 0; e < DEPTH; e++) begin
        read_flit |= st_select[c][e] ? entry[c][e] : '0;
      end
      st_class |= st_vc[c] ? {alloc_class[c][2], alloc_class[c][1]} : 2'b00;
      st_mid |= st_vc[c] ? alloc_mid[c] : '0;
      st_left_row |= st_vc[c] && alloc_left_row[c];
    end
  end

  always_comb begin
    st_flit = read_flit;
    st_flit[SB_CLASS_LSB +: 2] = st_class;
    if (read_flit[SB_TYPE_LSB+1] == read_flit[SB_TYPE_LSB]) begin
      st_flit[HEAD_MID_X_LSB +: 2*COORD_WIDTH] = st_mid;
      st_flit[HEAD_LEFT_ROW_BIT] = st_left_row;
    end
  end

endmodule
