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
--- a/rtl/rtr_tile.sv
+++ b/rtl/rtr_tile.sv
@@ -88,6 +88,7 @@
 
   // start-up
   logic [WAIT_WIDTH-1:0] wait_count;
+  logic startup_wait;
   logic credits_released;
   logic release_credits;
 
@@ -225,6 +226,7 @@
     .clk(clk),
     .core_rst(rst),
     .ring_rst(ring_reset),
+    .startup_wait(startup_wait),
     .committed(committed),
     .update_toggle(update_toggle),
     .reload_toggle(reload_toggle),
@@ -263,7 +265,7 @@
       wait_count <= '0;
       credits_released <= 1'b0;
     end else begin
-      if (wait_count != WAIT_WIDTH'(INITIAL_CREDIT_WAIT)) begin
+      if (startup_wait) begin
         wait_count <= wait_count + 1'b1;
       end
       if (release_credits) begin
@@ -272,6 +274,9 @@
     end
   end
 
+  // high from the core reset until the wait has run out
+  assign startup_wait = wait_count != WAIT_WIDTH'(INITIAL_CREDIT_WAIT);
+
   assign release_credits = !credits_released
                         && shadow_valid
                         && wait_count == WAIT_WIDTH'(INITIAL_CREDIT_WAIT);
