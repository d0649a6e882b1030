--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -3,11 +3,16 @@
 // and runs status commands that arrive as a synchronized request toggle. While
 // the synchronized ring reset or the core reset is asserted, both toggle
 // detectors follow their inputs without acting, so neither reset alone makes
-// the core copy reset values or run a stale command.
+// the core copy reset values or run a stale command. A ring reset that reaches
+// the core while its start-up wait after a core reset runs also drops the
+// shadow copy, since a copy taken in that wait can come from a ring side that
+// the ring reset had not reached yet, such as the random committed set of a
+// power-up.
 module config_sync import rtr_pkg::*; (
   input  logic clk,
   input  logic core_rst,
   input  logic ring_rst,
+  input  logic startup_wait,
   input  tile_config_t committed,
   input  logic update_toggle,
   output logic reload_toggle,
@@ -31,6 +36,7 @@
   logic status_seen;
   logic hold_off;
   logic shadow_load;
+  logic drop_copy;
   logic status_start;
 
   // synchronizers
@@ -61,20 +67,22 @@
   assign hold_off = core_rst || ring_reset_sync;
   assign shadow_load = !hold_off && (update_sync != update_seen);
   assign status_start = !hold_off && (status_sync != status_seen);
+  assign drop_copy = ring_reset_sync && startup_wait;
 
   // shadow copy
   always_ff @(posedge clk) begin
-    if (core_rst) begin
+    if (core_rst || drop_copy) begin
       shadow <= '0;
     end else if (shadow_load) begin
       shadow <= committed;
     end
   end
 
-  // The shadow is all zero after core reset and changes only by a load, so
-  // its enable bit being set means a copy with enable = 1 has arrived.
+  // The shadow is all zero after a core reset or a dropped copy and changes
+  // only by a load, so its enable bit being set means a copy with enable = 1
+  // has arrived since.
   always_ff @(posedge clk) begin
-    if (core_rst) begin
+    if (core_rst || drop_copy) begin
       shadow_valid <= 1'b0;
     end else if (shadow.enable) begin
       shadow_valid <= 1'b1;
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -35,6 +35,7 @@
   logic pass_to_tiles;
   logic do_write;
   logic do_update;
+  logic pass_update;
 
   assign is_request = ring_in_valid && (frame.op != RING_RESPONSE);
   assign for_this_row = is_request && (frame.row == 6'd0);
@@ -51,6 +52,7 @@
   assign do_write = for_this_row && to_master && (frame.op == RING_WRITE);
 
   assign do_update = for_this_row && (to_master || to_broadcast) && (frame.op == RING_UPDATE);
+  assign pass_update = pass_to_tiles && (frame.op == RING_UPDATE);
 
   // row registers
   logic [7:0] x_base_staged;
@@ -123,6 +125,13 @@
     end
   end
 
+  // Row registers that an update passed to the tiles carries: for an update to
+  // node 15, those that this frame commits here, else the committed ones. A
+  // frame behind it then cannot change what the tiles take.
+  logic [15:0] update_row;
+
+  assign update_row = to_broadcast ? {y_staged, x_base_staged} : {row_y, row_x_base};
+
   // frame output
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -135,6 +144,8 @@
   always_ff @(posedge ring_clk) begin
     if (answer_here) begin
       ring_out_data <= {RING_RESPONSE, 6'd0, frame.node, frame.addr, response_data};
+    end else if (pass_update) begin
+      ring_out_data <= {frame.op, RING_ROW_HERE, frame.node, frame.addr, frame.data[31:16], update_row};
     end else if (pass_to_tiles) begin
       ring_out_data <= {frame.op, RING_ROW_HERE, frame.node, frame.addr, frame.data};
     end else if (is_request && (frame.row != 6'd0)) begin
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -1,9 +1,10 @@
 // Ring side of a tile's configuration. The node registers every frame and acts
 // on requests whose row field is 63 and whose node is its own (tile_index + 1)
 // or 15, keeping a staged set that writes change and a committed set that only
-// an update changes. Each update, and each reload request from the core, flips
-// update_toggle, and status commands are handed to the core by a request and
-// acknowledge toggle pair.
+// an update changes. An update also commits the row registers that the ring
+// master wrote into its data bits 15:0. Each update, and each reload request
+// from the core, flips update_toggle, and status commands are handed to the
+// core by a request and acknowledge toggle pair.
 module ring_node import rtr_pkg::*; (
   input  logic ring_clk,
   input  logic ring_rst,
@@ -12,8 +13,6 @@
   input  logic [RING_WIDTH-1:0] ring_in_data,
   output logic ring_out_valid,
   output logic [RING_WIDTH-1:0] ring_out_data,
-  input  logic [7:0] row_x_base,
-  input  logic [7:0] row_y,
   output tile_config_t committed,
   output logic update_toggle,
   input  logic reload_toggle,
@@ -100,8 +99,8 @@
       committed.wafer_x_max <= extent_staged[7:0];
       committed.wafer_y_max <= extent_staged[15:8];
       committed.lfsr_seed <= seed_staged;
-      committed.row_x_base <= row_x_base;
-      committed.row_y <= row_y;
+      committed.row_x_base <= frame.data[7:0];
+      committed.row_y <= frame.data[15:8];
     end
   end
 
--- a/rtl/rtr_tile.sv
+++ b/rtl/rtr_tile.sv
@@ -19,6 +19,7 @@
   input  logic [RING_WIDTH-1:0] ring_in_data,
   output logic        ring_out_valid,
   output logic [RING_WIDTH-1:0] ring_out_data,
+  // not read: an update's frame carries the row registers to the ring node
   input  logic [7:0]  row_x_base,
   input  logic [7:0]  row_y,
   input  logic        north_in_valid,
@@ -88,6 +89,7 @@
 
   // start-up
   logic [WAIT_WIDTH-1:0] wait_count;
+  logic startup_wait;
   logic credits_released;
   logic release_credits;
 
@@ -209,8 +211,6 @@
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
-    .row_x_base(row_x_base),
-    .row_y(row_y),
     .committed(committed),
     .update_toggle(update_toggle),
     .reload_toggle(reload_toggle),
@@ -225,6 +225,7 @@
     .clk(clk),
     .core_rst(rst),
     .ring_rst(ring_reset),
+    .startup_wait(startup_wait),
     .committed(committed),
     .update_toggle(update_toggle),
     .reload_toggle(reload_toggle),
@@ -263,7 +264,7 @@
       wait_count <= '0;
       credits_released <= 1'b0;
     end else begin
-      if (wait_count != WAIT_WIDTH'(INITIAL_CREDIT_WAIT)) begin
+      if (startup_wait) begin
         wait_count <= wait_count + 1'b1;
       end
       if (release_credits) begin
@@ -272,6 +273,9 @@
     end
   end
 
+  // high from the core reset until the wait has run out
+  assign startup_wait = wait_count != WAIT_WIDTH'(INITIAL_CREDIT_WAIT);
+
   assign release_credits = !credits_released
                         && shadow_valid
                         && wait_count == WAIT_WIDTH'(INITIAL_CREDIT_WAIT);
