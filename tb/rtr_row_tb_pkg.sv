// Row testbench package: link map, routing reference and register layout
package rtr_row_tb_pkg;
  import rtr_pkg::*;

  // row links, numbered alike on the input and the output side
  localparam int NUM_LINKS = 34;
  localparam int LINK_NORTH = 0;
  localparam int LINK_SOUTH = 8;
  localparam int LINK_LOCAL = 16;
  localparam int LINK_WEST = 24;
  localparam int LINK_EAST = 25;
  localparam int LINK_WEST_EXPRESS = 26;
  localparam int LINK_EAST_EXPRESS = 30;
  localparam int NO_LINK = -1;

  // stated in the interface specification, independent of the design's package
  localparam int EXPRESS_MIN_DISTANCE = 4;
  localparam int CREDIT_WAIT_CYCLES = 64;
  localparam int RELEASE_SKEW_CYCLES = 16;
  localparam int ROUTER_CYCLES = 6;
  localparam int EXPRESS_LINK_CYCLES = 2;

  localparam int MAX_HOPS = 32;
  localparam int MAX_LENGTH = 8;

  typedef struct {
    int x_base;
    int y;
    int x_max;
    int y_max;
    int mode;
  } row_config_t;

  function automatic int link_tile(input int link);
    if (link < LINK_WEST) return link % 8;
    if (link == LINK_WEST) return 0;
    if (link == LINK_EAST) return 7;
    if (link < LINK_EAST_EXPRESS) return link - LINK_WEST_EXPRESS;
    return 4 + link - LINK_EAST_EXPRESS;
  endfunction

  // tile port that an input link enters, or that an output link leaves
  function automatic int link_port(input int link);
    if (link < LINK_SOUTH) return PORT_NORTH;
    if (link < LINK_LOCAL) return PORT_SOUTH;
    if (link < LINK_WEST) return PORT_LOCAL;
    if (link == LINK_WEST) return PORT_WEST;
    if (link == LINK_EAST) return PORT_EAST;
    if (link < LINK_EAST_EXPRESS) return PORT_WEST_EXPRESS;
    return PORT_EAST_EXPRESS;
  endfunction

  function automatic bit link_is_express(input int link);
    return link >= LINK_WEST_EXPRESS;
  endfunction

  function automatic string link_name(input int link);
    string name;
    if (link < LINK_SOUTH) $sformat(name, "north[%0d]", link);
    else if (link < LINK_LOCAL) $sformat(name, "south[%0d]", link - LINK_SOUTH);
    else if (link < LINK_WEST) $sformat(name, "local[%0d]", link - LINK_LOCAL);
    else if (link == LINK_WEST) name = "west";
    else if (link == LINK_EAST) name = "east";
    else if (link < LINK_EAST_EXPRESS) $sformat(name, "west_express[%0d]", link - LINK_WEST_EXPRESS);
    else $sformat(name, "east_express[%0d]", link - LINK_EAST_EXPRESS);
    return name;
  endfunction

  // output link that a tile port leaves the row by, or NO_LINK inside the row
  function automatic int exit_link(input int tile, input int port);
    case (port)
      PORT_NORTH: return LINK_NORTH + tile;
      PORT_SOUTH: return LINK_SOUTH + tile;
      PORT_LOCAL: return LINK_LOCAL + tile;
      PORT_EAST: return (tile == 7) ? LINK_EAST : NO_LINK;
      PORT_WEST: return (tile == 0) ? LINK_WEST : NO_LINK;
      PORT_EAST_EXPRESS: return (tile >= 4) ? LINK_EAST_EXPRESS + tile - 4 : NO_LINK;
      PORT_WEST_EXPRESS: return (tile < 4) ? LINK_WEST_EXPRESS + tile : NO_LINK;
      default: return NO_LINK;
    endcase
  endfunction

  function automatic int route_port(input int x, input int y, input int target_x, input int target_y);
    int dx;
    int dy;
    dx = target_x - x;
    dy = target_y - y;
    if (dx >= EXPRESS_MIN_DISTANCE) return PORT_EAST_EXPRESS;
    if (dx >= 1) return PORT_EAST;
    if (dx <= -EXPRESS_MIN_DISTANCE) return PORT_WEST_EXPRESS;
    if (dx <= -1) return PORT_WEST;
    if (dy > 0) return PORT_NORTH;
    if (dy < 0) return PORT_SOUTH;
    return PORT_LOCAL;
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // intermediate that the Valiant draw can give at (x, y) for this destination
  function automatic bit valiant_legal(input row_config_t config_set, input int x, input int y,
                                       input int dest_x, input int dest_y,
                                       input int mid_x, input int mid_y);
    if (mid_x < clip(x - 8, 0, config_set.x_max) || mid_x > clip(x + 7, 0, config_set.x_max)) return 0;
    if (mid_y < clip(y - 1, 0, config_set.y_max) || mid_y > clip(y + 1, 0, config_set.y_max)) return 0;
    if (mid_x == x && mid_y == y) return 0;
    if (mid_x == dest_x && mid_y == dest_y) return 0;
    return 1;
  endfunction

  // Path of a head through the row. A class 0 head that is still in its
  // source row turns Valiant at hop valiant_hop (none when negative).
  function automatic void walk(
      input row_config_t config_set, input int entry_link, input int entry_class,
      input int dest_x, input int dest_y, input int mid_x_in, input int mid_y_in,
      input bit left_in, input int valiant_hop, input int valiant_x, input int valiant_y,
      output int out_link, output int out_class, output int out_mid_x, output int out_mid_y,
      output bit out_left, output int hops,
      output int hop_tile[MAX_HOPS], output int hop_in_vc[MAX_HOPS], output int hop_out_port[MAX_HOPS],
      output bit valiant_taken);
    /* verilator no_inline_task */
    int tile;
    int in_port;
    int class_now;
    int mid_x;
    int mid_y;
    int x;
    int y;
    int port;
    int in_class;
    int next;

    tile = link_tile(entry_link);
    in_port = link_port(entry_link);
    class_now = entry_class;
    mid_x = mid_x_in;
    mid_y = mid_y_in;
    out_left = left_in;
    hops = 0;
    valiant_taken = 0;
    out_link = NO_LINK;
    out_class = 0;
    out_mid_x = 0;
    out_mid_y = 0;

    while (hops < MAX_HOPS) begin
      x = config_set.x_base + tile;
      y = config_set.y;
      in_class = class_now;
      if (class_now == 1 && x == mid_x && y == mid_y) class_now = 2;
      if (class_now == 1) port = route_port(x, y, mid_x, mid_y);
      else port = route_port(x, y, dest_x, dest_y);
      if (class_now == 0 && !left_in && port != PORT_LOCAL && hops == valiant_hop) begin
        class_now = 1;
        mid_x = valiant_x;
        mid_y = valiant_y;
        port = route_port(x, y, mid_x, mid_y);
        valiant_taken = 1;
      end
      hop_tile[hops] = tile;
      hop_in_vc[hops] = 3 * in_port + in_class;
      hop_out_port[hops] = port;
      hops++;

      next = exit_link(tile, port);
      if (next != NO_LINK) begin
        out_link = next;
        out_class = class_now;
        out_mid_x = mid_x;
        out_mid_y = mid_y;
        if (port != PORT_LOCAL) out_left = 1;
        return;
      end
      case (port)
        PORT_EAST: begin tile = tile + 1; in_port = PORT_WEST; end
        PORT_WEST: begin tile = tile - 1; in_port = PORT_EAST; end
        PORT_EAST_EXPRESS: begin tile = tile + 4; in_port = PORT_WEST_EXPRESS; end
        default: begin tile = tile - 4; in_port = PORT_EAST_EXPRESS; end
      endcase
    end
  endfunction

  // ring frames
  function automatic logic [RING_WIDTH-1:0] ring_frame(input int op, input int row, input int node,
                                                      input int address, input logic [31:0] data);
    logic [RING_WIDTH-1:0] frame;
    frame = '0;
    frame[RING_OP_LSB +: 2] = op[1:0];
    frame[RING_ROW_LSB +: 6] = row[5:0];
    frame[RING_NODE_LSB +: 4] = node[3:0];
    frame[RING_ADDR_LSB +: 8] = address[7:0];
    frame[RING_DATA_LSB +: 32] = data;
    return frame;
  endfunction

  // implemented bits of the ring-side registers
  function automatic logic [31:0] tile_register_mask(input int address);
    case (address)
      REG_CTRL: return 32'h7;
      REG_ADAPT: return 32'hfff;
      REG_EXTENT: return 32'hffff;
      REG_SEED: return 32'hffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] tile_register_reset(input int address);
    case (address)
      REG_ADAPT: return 32'h241;
      REG_EXTENT: return 32'hffff;
      REG_SEED: return 32'h1;
      default: return 32'h0;
    endcase
  endfunction

endpackage
