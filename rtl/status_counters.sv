// Tile status registers: live traffic counters with snapshot copies, sticky
// credit errors and the read multiplexer for status reads. A snapshot command
// copies every live counter in the same clk cycle, including the count of that
// cycle, so a flit leaving as the snapshot is taken is part of it.
module status_counters import rtr_pkg::*; (
  input  logic clk,
  input  logic core_rst,
  input  logic [NUM_PORTS-1:0] flit_sent,
  input  logic [NUM_INPUT_VCS-1:0] vc_written,
  input  logic [NUM_INPUT_VCS-1:0] credit_overflow,
  input  logic status_cmd_valid,
  input  status_op_t status_cmd_op,
  input  logic [7:0] status_cmd_addr,
  output logic [31:0] status_value,
  input  tile_config_t shadow,
  input  logic shadow_valid,
  input  logic credits_released,
  input  logic [2:0] tile_index
);

  logic [NUM_PORTS-1:0][31:0] flits_live;
  logic [NUM_PORTS-1:0][31:0] flits_next;
  logic [NUM_PORTS-1:0][31:0] flits_snapshot;
  logic [31:0] cycles_live;
  logic [31:0] cycles_next;
  logic [31:0] cycles_snapshot;
  logic [NUM_INPUT_VCS-1:0][15:0] writes_live;
  logic [NUM_INPUT_VCS-1:0][15:0] writes_next;
  logic [NUM_INPUT_VCS-1:0] vc_written_q;
  logic [NUM_INPUT_VCS-1:0][15:0] writes_snapshot;
  logic [NUM_INPUT_VCS-1:0] credit_error;
  logic take_snapshot;
  logic clear_errors;
  logic [COORD_WIDTH-1:0] tile_x;
  logic [4:0] vc_index;

  assign take_snapshot = status_cmd_valid && (status_cmd_op == STATUS_SNAPSHOT);
  assign clear_errors = status_cmd_valid && (status_cmd_op == STATUS_CLEAR_ERRORS);

  // live counters
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      flits_next[p] = flits_live[p] + {31'b0, flit_sent[p]};
    end
    for (int v = 0; v < NUM_INPUT_VCS; v++) begin
      writes_next[v] = writes_live[v] + {15'b0, vc_written_q[v]};
    end
    cycles_next = cycles_live + 32'd1;
  end

  // Buffer writes are counted one cycle late, because the write strobe comes
  // straight from the link inputs and the adder and snapshot would not fit behind it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      vc_written_q <= '0;
    end else begin
      vc_written_q <= vc_written;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flits_live <= '0;
      writes_live <= '0;
      cycles_live <= '0;
    end else begin
      flits_live <= flits_next;
      writes_live <= writes_next;
      cycles_live <= cycles_next;
    end
  end

  // snapshot copies
  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      flits_snapshot <= flits_next;
      writes_snapshot <= writes_next;
      cycles_snapshot <= cycles_next;
    end
  end

  // sticky credit errors
  // An overflow in the cycle of a clear is kept, so that no error is lost.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_error <= '0;
    end else if (clear_errors) begin
      credit_error <= credit_overflow;
    end else begin
      credit_error <= credit_error | credit_overflow;
    end
  end

  // read multiplexer
  assign tile_x = shadow.row_x_base + {5'b0, tile_index};
  assign vc_index = status_cmd_addr[4:0] - 5'd8;

  always_comb begin
    status_value = '0;
    if (status_cmd_addr < STATUS_CYCLES) begin
      status_value = flits_snapshot[status_cmd_addr[2:0]];
    end else if (status_cmd_addr == STATUS_CYCLES) begin
      status_value = cycles_snapshot;
    end else if (status_cmd_addr < STATUS_VC_WRITES + 8'(NUM_INPUT_VCS)) begin
      status_value[15:0] = writes_snapshot[vc_index];
    end else if (status_cmd_addr == STATUS_CREDIT_ERROR) begin
      status_value[NUM_INPUT_VCS-1:0] = credit_error;
    end else if (status_cmd_addr == STATUS_SHADOW) begin
      status_value[0] = shadow_valid;
      status_value[2:1] = shadow.mode;
      status_value[3] = credits_released;
      status_value[15:8] = tile_x;
      status_value[23:16] = shadow.row_y;
    end else if (status_cmd_addr == STATUS_IDENTITY) begin
      status_value[2:0] = tile_index;
      status_value[15:8] = 8'(BUFFER_DEPTH);
    end
  end

endmodule
