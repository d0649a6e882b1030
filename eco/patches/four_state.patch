--- a/tb/four_state/four_state_reset_tb.sv
+++ b/tb/four_state/four_state_reset_tb.sv
@@ -14,6 +14,7 @@
   localparam int RING_LEAVE_CYCLES = 4;
   localparam int CREDIT_WAIT_CYCLES = 64;
   localparam int SETTLE_CYCLES = 8;
+  localparam int STATUS_WAIT_CYCLES = 9;
   localparam int CREDIT_BITS = 3 + 3 + 12 + 12 + 24 + 24 + 24;
 
   // clocks
@@ -209,6 +210,50 @@
     ring_in_data = '0;
   endtask
 
+  // ring responses by node, for the status reads
+  logic [31:0] response_data [16];
+  bit response_seen [16];
+
+  always @(posedge ring_clk) begin
+    if (ring_checked && ring_out_valid === 1'b1 && ring_out_data[RING_OP_LSB +: 2] === RING_RESPONSE
+        && ring_out_data[RING_ADDR_LSB +: 8] === REG_STATUS_DATA) begin
+      response_data[ring_out_data[RING_NODE_LSB +: 4]] = ring_out_data[RING_DATA_LSB +: 32];
+      response_seen[ring_out_data[RING_NODE_LSB +: 4]] = 1'b1;
+    end
+  end
+
+  // Every tile's shadow status after both resets must be known and show no
+  // valid copy and no initial credits, because an unknown enable bit is not
+  // taken as set by the credit logic and would pass the checks above.
+  task automatic check_shadow_status();
+    int errors_at_start = errors;
+    logic [31:0] value;
+    for (int k = 0; k < NUM_TILES; k++) begin
+      response_seen[k + 1] = 1'b0;
+    end
+    ring_frame(RING_WRITE, RING_NODE_ALL, REG_STATUS_CMD, {22'h0, STATUS_READ, STATUS_SHADOW});
+    repeat (STATUS_WAIT_CYCLES) @(posedge ring_clk);
+    for (int k = 0; k < NUM_TILES; k++) begin
+      ring_frame(RING_READ, 4'(k + 1), REG_STATUS_DATA, 32'h0);
+    end
+    repeat (2 * NUM_TILES + 8) @(posedge ring_clk);
+    for (int k = 0; k < NUM_TILES; k++) begin
+      value = response_data[k + 1];
+      if (!response_seen[k + 1]) begin
+        $display("%t: tile %0d gave no answer to the shadow status read", $realtime, k);
+        errors++;
+      end else if ($isunknown(value)) begin
+        $display("%t: tile %0d shadow status %b has unknown bits", $realtime, k, value);
+        errors++;
+      end else if (value[0] || value[3]) begin
+        $display("%t: tile %0d shadow status %h shows a valid copy or returned credits", $realtime, k, value);
+        errors++;
+      end
+    end
+    $display("CHECK shadow status at %t: %0d tiles read, %s", $realtime, NUM_TILES,
+             errors == errors_at_start ? "pass" : "FAIL");
+  endtask
+
   task automatic checkpoint(input string when);
     int errors_at_start = errors;
     check_outputs();
@@ -255,6 +300,7 @@
     repeat (CREDIT_WAIT_CYCLES + SETTLE_CYCLES) @(posedge clk);
     checkpoint("after the initial-credit wait");
     check_idle("after the initial-credit wait");
+    check_shadow_status();
 
     // Enable every tile over the ring, so that the initial credits go out
     ring_frame(RING_WRITE, RING_NODE_ALL, REG_CTRL, 32'h1);
