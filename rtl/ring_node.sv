// Ring side of a tile's configuration. The node registers every frame and acts
// on requests whose row field is 63 and whose node is its own (tile_index + 1)
// or 15, keeping a staged set that writes change and a committed set that only
// an update changes. Each update, and each reload request from the core, flips
// update_toggle, and status commands are handed to the core by a request and
// acknowledge toggle pair.
module ring_node import rtr_pkg::*; (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic [2:0] tile_index,
  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic [7:0] row_x_base,
  input  logic [7:0] row_y,
  output tile_config_t committed,
  output logic update_toggle,
  input  logic reload_toggle,
  output logic status_toggle,
  output status_op_t status_op,
  output logic [7:0] status_addr,
  input  logic status_ack_toggle,
  input  logic [31:0] status_rdata
);

  localparam logic [7:0] REG_COMMITTED_CTRL = REG_COMMITTED | REG_CTRL;
  localparam logic [7:0] REG_COMMITTED_ADAPT = REG_COMMITTED | REG_ADAPT;
  localparam logic [7:0] REG_COMMITTED_EXTENT = REG_COMMITTED | REG_EXTENT;
  localparam logic [7:0] REG_COMMITTED_SEED = REG_COMMITTED | REG_SEED;
  localparam logic [7:0] REG_COMMITTED_ROW = 8'h0c;

  localparam logic [2:0] CTRL_RESET = 3'h0;
  localparam logic [11:0] ADAPT_RESET = 12'h241;
  localparam logic [15:0] EXTENT_RESET = 16'hffff;
  localparam logic [15:0] SEED_RESET = 16'h0001;
  localparam logic [2:0] LAST_TILE = 3'd7;

  // frame fields
  ring_frame_t frame;

  assign frame = ring_frame_t'(ring_in_data);

  // frame decode
  logic [3:0] own_node;
  logic is_request;
  logic for_this_node;
  logic answer_here;
  logic do_write;
  logic do_update;

  assign own_node = {1'b0, tile_index} + 4'd1;
  assign is_request = ring_in_valid && (frame.row == RING_ROW_HERE) && (frame.op != RING_RESPONSE);
  assign for_this_node = is_request && ((frame.node == own_node) || (frame.node == RING_NODE_ALL));
  assign answer_here = is_request && ((frame.node == own_node) || ((frame.node == RING_NODE_ALL) && (tile_index == LAST_TILE)));
  assign do_write = for_this_node && (frame.op == RING_WRITE);
  assign do_update = for_this_node && (frame.op == RING_UPDATE);

  // staged and committed registers
  logic [2:0] ctrl_staged;
  logic [11:0] adapt_staged;
  logic [15:0] extent_staged;
  logic [15:0] seed_staged;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_staged <= CTRL_RESET;
      adapt_staged <= ADAPT_RESET;
      extent_staged <= EXTENT_RESET;
      seed_staged <= SEED_RESET;
    end else if (do_write) begin
      case (frame.addr)
        REG_CTRL: ctrl_staged <= frame.data[2:0];
        REG_ADAPT: adapt_staged <= frame.data[11:0];
        REG_EXTENT: extent_staged <= frame.data[15:0];
        REG_SEED: seed_staged <= frame.data[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      committed.enable <= CTRL_RESET[0];
      committed.mode <= route_mode_t'(CTRL_RESET[2:1]);
      committed.valiant_bias <= ADAPT_RESET[3:0];
      committed.row_threshold <= ADAPT_RESET[7:4];
      committed.row_penalty <= ADAPT_RESET[11:8];
      committed.wafer_x_max <= EXTENT_RESET[7:0];
      committed.wafer_y_max <= EXTENT_RESET[15:8];
      committed.lfsr_seed <= SEED_RESET;
      committed.row_x_base <= '0;
      committed.row_y <= '0;
    end else if (do_update) begin
      committed.enable <= ctrl_staged[0];
      committed.mode <= route_mode_t'(ctrl_staged[2:1]);
      committed.valiant_bias <= adapt_staged[3:0];
      committed.row_threshold <= adapt_staged[7:4];
      committed.row_penalty <= adapt_staged[11:8];
      committed.wafer_x_max <= extent_staged[7:0];
      committed.wafer_y_max <= extent_staged[15:8];
      committed.lfsr_seed <= seed_staged;
      committed.row_x_base <= row_x_base;
      committed.row_y <= row_y;
    end
  end

  // update and reload
  logic reload_sync;
  logic reload_seen;
  logic reload_request;

  sync_cell u_reload_sync (
    .clk(ring_clk),
    .d(reload_toggle),
    .q(reload_sync)
  );

  // The detector follows the request in reset too, so a request that was
  // made before or during a ring reset is not answered after it.
  always_ff @(posedge ring_clk) begin
    reload_seen <= reload_sync;
  end

  assign reload_request = reload_sync != reload_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      update_toggle <= 1'b0;
    end else if (do_update || reload_request) begin
      update_toggle <= !update_toggle;
    end
  end

  // status command handshake
  logic ack_sync;
  logic status_busy;
  logic status_done;
  logic [31:0] status_data;
  logic status_accept;
  logic status_complete;

  sync_cell u_ack_sync (
    .clk(ring_clk),
    .d(status_ack_toggle),
    .q(ack_sync)
  );

  assign status_accept = do_write && (frame.addr == REG_STATUS_CMD) && !status_busy;
  assign status_complete = status_busy && (ack_sync == status_toggle);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_toggle <= 1'b0;
      status_op <= STATUS_READ;
      status_addr <= '0;
    end else if (status_accept) begin
      status_toggle <= !status_toggle;
      status_op <= status_op_t'(frame.data[9:8]);
      status_addr <= frame.data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
    end else if (status_accept) begin
      status_busy <= 1'b1;
      status_done <= 1'b0;
    end else if (status_complete) begin
      status_busy <= 1'b0;
      status_done <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_data <= '0;
    end else if (status_complete && (status_op == STATUS_READ)) begin
      status_data <= status_rdata;
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (frame.addr)
      REG_CTRL: read_value[2:0] = ctrl_staged;
      REG_ADAPT: read_value[11:0] = adapt_staged;
      REG_EXTENT: read_value[15:0] = extent_staged;
      REG_SEED: read_value[15:0] = seed_staged;
      REG_COMMITTED_CTRL: read_value[2:0] = {committed.mode, committed.enable};
      REG_COMMITTED_ADAPT: read_value[11:0] = {committed.row_penalty, committed.row_threshold, committed.valiant_bias};
      REG_COMMITTED_EXTENT: read_value[15:0] = {committed.wafer_y_max, committed.wafer_x_max};
      REG_COMMITTED_SEED: read_value[15:0] = committed.lfsr_seed;
      REG_COMMITTED_ROW: read_value[15:0] = {committed.row_y, committed.row_x_base};
      REG_STATUS_CMD: read_value[9:0] = {status_op, status_addr};
      REG_STATUS_DATA: read_value = status_data;
      REG_STATUS_STATE: read_value[1:0] = {status_done, status_busy};
      default: ;
    endcase
  end

  // response data: the value after a write, zero for an update
  logic [31:0] write_value;
  logic [31:0] response_data;

  always_comb begin
    write_value = read_value;
    case (frame.addr)
      REG_CTRL: write_value = {29'b0, frame.data[2:0]};
      REG_ADAPT: write_value = {20'b0, frame.data[11:0]};
      REG_EXTENT: write_value = {16'b0, frame.data[15:0]};
      REG_SEED: write_value = {16'b0, frame.data[15:0]};
      REG_STATUS_CMD: begin
        if (!status_busy) begin
          write_value = {22'b0, frame.data[9:0]};
        end
      end
      default: ;
    endcase
  end

  always_comb begin
    case (frame.op)
      RING_READ: response_data = read_value;
      RING_WRITE: response_data = write_value;
      default: response_data = '0;
    endcase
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
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
