--- a/tb/rtr_row_tb.sv
+++ b/tb/rtr_row_tb.sv
@@ -35,6 +35,12 @@
   int seed = 1;
   bit clocks_started = 0;
 
+  // Power-up from the simulator's random start state. reset_order names the
+  // reset released first, and reset_offset the core cycles between the two
+  // releases. An empty order keeps the all-zero start and the old power-up.
+  string reset_order = "";
+  int reset_offset = 0;
+
   // link arrays and the row's buses
   logic in_valid [NUM_LINKS];
   logic [FLIT_WIDTH-1:0] in_flit [NUM_LINKS];
@@ -1468,7 +1474,7 @@
   task automatic assert_core_reset();
     // An express output's edge stage copies its input flit in every cycle,
     // so it shows up to three flits with valid low while the tiles flush.
-    if (rst_n === 1'b1) begin
+    if (rst_n === 1'b1 && row_outputs_known) begin
       reset_fall_cycle = cycle;
       reset_watches = link_count;
       for (int link = 0; link < link_count; link++) begin
@@ -1511,13 +1517,13 @@
 
   // The network's core reset: the row and every neighbour model. A neighbour
   // leaves reset neighbour_skew cycles after the row, before it when negative.
-  task automatic core_reset_part(input int length);
+  task automatic core_reset_part(input int length, input realtime assert_at = 0);
     // A status command that is busy at a core reset leaves its result
     // undefined, so every queued command is sent and completed first.
     // Reads may still be queued, because STATUS_DATA is on the ring side.
     status_pause();
     ring_drain_writes();
-    @(posedge core_domain_clock);
+    do @(posedge core_domain_clock); while ($realtime < assert_at - period_ns / 4);
     assert_core_reset();
     $display("core reset at %0.1f ns for %0d cycles", $realtime, length);
     row_outputs_known = 0;
@@ -1533,8 +1539,8 @@
     if (!committed_enable() && !enable_before_reset) credit_allowed_cycle = NEVER;
   endtask
 
-  task automatic ring_reset_part(input int length);
-    @(posedge ring_domain_clock);
+  task automatic ring_reset_part(input int length, input realtime assert_at = 0);
+    do @(posedge ring_domain_clock); while ($realtime < assert_at - 1.0);
     ring_rst_n <= 1'b0;
     for (int seq = ring_next_seq - 64; seq < ring_next_seq; seq++)
       if (seq >= 0 && !ring_done[seq % RING_SLOTS]) ring_droppable[seq % RING_SLOTS] = 1;
@@ -1579,6 +1585,115 @@
     enable_before_reset = 0;
   endtask
 
+  // Power-up from a random start. Both resets are held off until each is
+  // asserted for exactly its minimum length, and the one asserted first falls
+  // about 1 ns into the run, on the start state. rst_n moves on clk edges and
+  // ring_rst_n, an asynchronous input too, is timed from them, so the offset
+  // between the releases is exact in core cycles.
+  localparam int POWER_UP_CORE_CYCLES = 16;
+  localparam int POWER_UP_RING_CYCLES = 4;
+  localparam realtime POWER_UP_START_NS = 1.0;
+
+  bit power_up_watch = 0;
+  int power_up_credits = 0;
+  int power_up_flits = 0;
+
+  task automatic power_up_ring_reset(input realtime assert_at, input realtime release_at);
+    #(assert_at - $realtime);
+    ring_rst_n = 1'b0;
+    ring_drop_from = ring_cycle;
+    ring_drop_until = NEVER - 2 * RING_LATENCY;
+    reset_register_model();
+    $display("ring reset at %0.3f ns for %0d ring cycles", $realtime, POWER_UP_RING_CYCLES);
+    #(release_at - $realtime);
+    ring_rst_n = 1'b1;
+    @(posedge ring_domain_clock);
+    ring_release_cycle = ring_cycle;
+    ring_drop_until = ring_cycle + 4;
+    wait_ring(2);
+    ring_outputs_known = 1;
+  endtask
+
+  task automatic power_up_resets();
+    realtime ring_length;
+    realtime core_length;
+    realtime earliest;
+    realtime ring_release;
+    realtime core_release;
+    int release_edge;
+    ring_length = POWER_UP_RING_CYCLES * 8.0;
+    core_length = POWER_UP_CORE_CYCLES * period_ns;
+    if (reset_order != "ring_first" && reset_order != "core_first")
+      fail($sformatf("reset_order %s: expected ring_first or core_first", reset_order));
+    if (test_mode) fail("a random start needs the functional clocks");
+
+    // rst_n rises on the first clk edge, at (k + 0.5) periods, that leaves
+    // both assertions at or after the start
+    if (reset_order == "ring_first") earliest = POWER_UP_START_NS + ring_length + reset_offset * period_ns;
+    else earliest = POWER_UP_START_NS + core_length;
+    if (reset_order == "core_first" && POWER_UP_START_NS + ring_length - reset_offset * period_ns > earliest)
+      earliest = POWER_UP_START_NS + ring_length - reset_offset * period_ns;
+    release_edge = $rtoi($ceil(earliest / period_ns - 0.5));
+    core_release = (release_edge + 0.5) * period_ns;
+    if (reset_order == "ring_first") ring_release = core_release - reset_offset * period_ns;
+    else ring_release = core_release + reset_offset * period_ns;
+    if (reset_offset < 0 || ring_release - ring_length >= core_release || core_release - core_length >= ring_release)
+      fail($sformatf("reset_offset %0d: the resets would not overlap", reset_offset));
+    if (errors > 0) finish_run();
+    $display("power-up: %s, offset %0d, ring_rst_n rises at %0.3f ns and rst_n at %0.3f ns", reset_order,
+             reset_offset, ring_release, core_release);
+
+    join_checks();
+    enable_before_reset = 0;
+    fork
+      core_reset_part(POWER_UP_CORE_CYCLES, core_release - core_length);
+      power_up_ring_reset(ring_release - ring_length, ring_release);
+      begin
+        wait (row_outputs_known);
+        power_up_watch = 1;
+      end
+    join
+    wait_ring(3);
+  endtask
+
+  // From any start state both resets leave every tile unconfigured: no
+  // credit and no flit on any link through the credit wait, and a shadow
+  // status with no valid copy and no credits returned.
+  always @(posedge core_domain_clock) begin
+    if (power_up_watch && row_outputs_known) for (int link = 0; link < link_count; link++) begin
+      if (in_credit[link] !== 3'b000) begin
+        power_up_credits++;
+        if (power_up_credits <= 4)
+          fail($sformatf("%s in: credit %b at power-up, cycle %0d", link_name(link),
+                         in_credit[link], cycle));
+      end
+      if (out_valid[link] !== 1'b0) begin
+        power_up_flits++;
+        if (power_up_flits <= 4)
+          fail($sformatf("%s out: valid %b at power-up, cycle %0d", link_name(link),
+                         out_valid[link], cycle));
+      end
+    end
+  end
+
+  task automatic check_power_up();
+    while (cycle < core_release_cycle + 4 + CREDIT_WAIT_CYCLES + 24) @(posedge core_domain_clock);
+    power_up_watch = 0;
+    $display("power-up: %0d credit pulses and %0d valid flits through the credit wait", power_up_credits,
+             power_up_flits);
+    check_identity(0, 0, 0, 0, 0);
+  endtask
+
+  // the first reset of a run, from the random start when one is asked for
+  task automatic power_up(input int core_length, input int ring_length);
+    if (reset_order == "") begin
+      both_resets(core_length, ring_length);
+    end else begin
+      power_up_resets();
+      check_power_up();
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // configuration
 
@@ -1675,7 +1790,7 @@
   // reset from the start state, then configuration and initial credits
   task automatic bring_up(input bit configure_row = 1, input int mode = MODE_MINIMAL);
     set_skew(0);
-    both_resets(20, 5);
+    power_up(20, 5);
     if (configure_row) begin
       configure_default(mode);
       wait_credits();
@@ -3040,7 +3155,7 @@
 
     // both resets at their minimum lengths from the start state
     set_random_skew();
-    both_resets(16, 4);
+    power_up(16, 4);
 
     // The unconfigured row is checked once a configured one would have
     // returned its credits, so that credits without a valid copy show.
@@ -3261,7 +3376,8 @@
       x_base = random_range(0, 60);
       y = random_range(0, 9);
       set_random_skew();
-      both_resets(random_range(16, 40), random_range(4, 8));
+      if (round == 0) power_up(random_range(16, 40), random_range(4, 8));
+      else both_resets(random_range(16, 40), random_range(4, 8));
       adapt_value = {20'h0, 4'(random_below(4)), 4'(random_range(1, 6)), 4'(random_below(3))};
       configure(x_base, y, x_base + random_range(8, 40), y + random_range(0, 3), random_below(4));
       wait_credits();
@@ -3288,6 +3404,16 @@
     end
   endtask
 
+  // power-up, the first configuration and a little traffic
+  task automatic run_power_up();
+    set_random_skew();
+    power_up(16, 4);
+    configure_default();
+    wait_credits();
+    check_identity_later(1, 1, MODE_MINIMAL, config_set.x_base, config_set.y);
+    random_phase(100, 60);
+  endtask
+
   // ---------------------------------------------------------------------------
   // workload: a permutation at full rate, then saturated random traffic
 
@@ -3499,7 +3625,13 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("reset_order=%s", reset_order));
+    void'($value$plusargs("reset_offset=%d", reset_offset));
     random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
+    if (reset_order != "") begin
+      rst_n = 1'b1;
+      ring_rst_n = 1'b1;
+    end
     if (test_name == "test_mode") begin
       test_mode = 1;
       scan_clk_en = 2'b11;
@@ -3554,6 +3686,7 @@
       "test_mode": run_test_mode();
       "random": run_random();
       "workload": run_workload();
+      "power_up": run_power_up();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     join_checks();
