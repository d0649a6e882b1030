// Ring master at the west end of the row. It registers every frame, passes
// requests for other rows on with the row field decremented, and for requests
// to this row either answers them itself (node 0, nodes 9 to 14, broadcast
// reads) or hands them to the tiles with row field 63. It keeps the row
// registers, whose committed copies position every tile.
module ring_master import rtr_pkg::*; (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  output logic [7:0] row_x_base,
  output logic [7:0] row_y
);

  localparam logic [7:0] REG_COMMITTED_X_BASE = 8'h08;
  localparam logic [7:0] REG_COMMITTED_Y = 8'h09;
  localparam logic [7:0] REG_COMMITTED_ID = 8'h0a;
  localparam logic [3:0] LAST_TILE_NODE = 4'd8;

  // frame fields
  ring_frame_t frame;

  assign frame = ring_frame_t'(ring_in_data);

  // frame decode
  logic is_request;
  logic for_this_row;
  logic to_master;
  logic to_tile;
  logic to_broadcast;
  logic to_missing_node;
  logic answer_here;
  logic pass_to_tiles;
  logic do_write;
  logic do_update;

  assign is_request = ring_in_valid && (frame.op != RING_RESPONSE);
  assign for_this_row = is_request && (frame.row == 6'd0);
  assign to_master = frame.node == RING_NODE_MASTER;
  assign to_tile = (frame.node != RING_NODE_MASTER) && (frame.node <= LAST_TILE_NODE);
  assign to_broadcast = frame.node == RING_NODE_ALL;
  assign to_missing_node = !to_master && !to_tile && !to_broadcast;

  assign answer_here = for_this_row && (to_master || to_missing_node || (to_broadcast && (frame.op == RING_READ)));
  assign pass_to_tiles = for_this_row && (to_tile || (to_broadcast && (frame.op != RING_READ)));

  // A broadcast write leaves the row registers alone, because their addresses
  // overlap those of the tile registers. A broadcast update still commits them.
  assign do_write = for_this_row && to_master && (frame.op == RING_WRITE);

  assign do_update = for_this_row && (to_master || to_broadcast) && (frame.op == RING_UPDATE);

  // row registers
  logic [7:0] x_base_staged;
  logic [7:0] y_staged;
  logic [7:0] id_staged;
  logic [7:0] id_committed;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      x_base_staged <= '0;
      y_staged <= '0;
      id_staged <= '0;
    end else if (do_write) begin
      case (frame.addr)
        REG_ROW_X_BASE: x_base_staged <= frame.data[7:0];
        REG_ROW_Y: y_staged <= frame.data[7:0];
        REG_ROW_ID: id_staged <= frame.data[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      row_x_base <= '0;
      row_y <= '0;
      id_committed <= '0;
    end else if (do_update) begin
      row_x_base <= x_base_staged;
      row_y <= y_staged;
      id_committed <= id_staged;
    end
  end

  // register read
  logic [7:0] read_value;
  logic [7:0] write_value;
  logic [31:0] response_data;

  always_comb begin
    case (frame.addr)
      REG_ROW_X_BASE: read_value = x_base_staged;
      REG_ROW_Y: read_value = y_staged;
      REG_ROW_ID: read_value = id_staged;
      REG_COMMITTED_X_BASE: read_value = row_x_base;
      REG_COMMITTED_Y: read_value = row_y;
      REG_COMMITTED_ID: read_value = id_committed;
      default: read_value = '0;
    endcase
  end

  always_comb begin
    case (frame.addr)
      REG_ROW_X_BASE: write_value = frame.data[7:0];
      REG_ROW_Y: write_value = frame.data[7:0];
      REG_ROW_ID: write_value = frame.data[7:0];
      default: write_value = read_value;
    endcase
  end

  // Nodes 9 to 14 do not exist, so the master answers for them with data 0.
  always_comb begin
    response_data = '0;
    if (!to_missing_node) begin
      case (frame.op)
        RING_READ: response_data[7:0] = read_value;
        RING_WRITE: response_data[7:0] = write_value;
        default: ;
      endcase
    end
  end

  // frame output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_here) begin
      ring_out_data <= {RING_RESPONSE, 6'd0, frame.node, frame.addr, response_data};
    end else if (pass_to_tiles) begin
      ring_out_data <= {frame.op, RING_ROW_HERE, frame.node, frame.addr, frame.data};
    end else if (is_request && (frame.row != 6'd0)) begin
      ring_out_data <= {frame.op, frame.row - 6'd1, frame.node, frame.addr, frame.data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
