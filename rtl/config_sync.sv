// Core side of the configuration crossing. The core loads its shadow copy of
// the ring side's committed set when the synchronized update toggle changes,
// and runs status commands that arrive as a synchronized request toggle. While
// the synchronized ring reset or the core reset is asserted, both toggle
// detectors follow their inputs without acting, so neither reset alone makes
// the core copy reset values or run a stale command.
module config_sync import rtr_pkg::*; (
  input  logic clk,
  input  logic core_rst,
  input  logic ring_rst,
  input  tile_config_t committed,
  input  logic update_toggle,
  output logic reload_toggle,
  input  logic status_toggle,
  input  status_op_t status_op,
  input  logic [7:0] status_addr,
  output logic status_ack_toggle,
  output logic [31:0] status_rdata,
  output tile_config_t shadow,
  output logic shadow_valid,
  output logic status_cmd_valid,
  output status_op_t status_cmd_op,
  output logic [7:0] status_cmd_addr,
  input  logic [31:0] status_value
);

  logic update_sync;
  logic update_seen;
  logic ring_reset_sync;
  logic status_sync;
  logic status_seen;
  logic hold_off;
  logic shadow_load;
  logic status_start;

  // synchronizers
  sync_cell u_update_sync (
    .clk(clk),
    .d(update_toggle),
    .q(update_sync)
  );

  sync_cell u_ring_reset_sync (
    .clk(clk),
    .d(ring_rst),
    .q(ring_reset_sync)
  );

  sync_cell u_status_sync (
    .clk(clk),
    .d(status_toggle),
    .q(status_sync)
  );

  // toggle detectors
  always_ff @(posedge clk) begin
    update_seen <= update_sync;
    status_seen <= status_sync;
  end

  assign hold_off = core_rst || ring_reset_sync;
  assign shadow_load = !hold_off && (update_sync != update_seen);
  assign status_start = !hold_off && (status_sync != status_seen);

  // shadow copy
  always_ff @(posedge clk) begin
    if (core_rst) begin
      shadow <= '0;
    end else if (shadow_load) begin
      shadow <= committed;
    end
  end

  // The shadow is all zero after core reset and changes only by a load, so
  // its enable bit being set means a copy with enable = 1 has arrived.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      shadow_valid <= 1'b0;
    end else if (shadow.enable) begin
      shadow_valid <= 1'b1;
    end
  end

  // reload request
  // Low in reset and high after it. The ring side answers either change with
  // an update toggle, and a copy of the committed set is always a valid load.
  always_ff @(posedge clk) begin
    reload_toggle <= !core_rst;
  end

  // status command
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_cmd_op <= status_op;
      status_cmd_addr <= status_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_off) begin
      status_cmd_valid <= 1'b0;
    end else begin
      status_cmd_valid <= status_start;
    end
  end

  always_ff @(posedge clk) begin
    if (status_cmd_valid && (status_cmd_op == STATUS_READ)) begin
      status_rdata <= status_value;
    end
  end

  // The acknowledge copies the request toggle. In either reset it follows the
  // request directly, so a command cut off by a reset still completes on the
  // ring side and the two toggles agree again before the next command.
  always_ff @(posedge clk) begin
    if (hold_off) begin
      status_ack_toggle <= status_sync;
    end else if (status_cmd_valid) begin
      status_ack_toggle <= status_seen;
    end
  end

endmodule
