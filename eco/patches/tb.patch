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
@@ -1456,10 +1462,9 @@
   int neighbour_skew [NUM_LINKS];
   int ring_release_cycle = 0;
 
-  // With both resets together the core can leave its reset and ask for a
-  // reload before the ring reset has passed its synchronizer, so the row may
-  // come back on the set committed before the resets as well as unconfigured.
-  bit enable_before_reset = 0;
+  // pin times of the last release of rst_n and assertion of ring_rst_n
+  realtime core_rise_ns = 0;
+  realtime ring_fall_ns = 0;
 
   function automatic bit committed_enable();
     return tile_committed[0][REG_CTRL][0];
@@ -1468,7 +1473,7 @@
   task automatic assert_core_reset();
     // An express output's edge stage copies its input flit in every cycle,
     // so it shows up to three flits with valid low while the tiles flush.
-    if (rst_n === 1'b1) begin
+    if (rst_n === 1'b1 && row_outputs_known) begin
       reset_fall_cycle = cycle;
       reset_watches = link_count;
       for (int link = 0; link < link_count; link++) begin
@@ -1511,13 +1516,13 @@
 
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
@@ -1525,17 +1530,19 @@
     row_outputs_known = 1;
     wait_cycles(length - 8);
     rst_n <= 1'b1;
+    core_rise_ns = $realtime;
     status_hold = 0;
     core_release_cycle = cycle + 1;
     for (int link = 0; link < link_count; link++) neighbour_release[link] = core_release_cycle + neighbour_skew[link];
     neighbour_reset = 0;
     credit_allowed_cycle = core_release_cycle + CREDIT_WAIT_CYCLES + 2;
-    if (!committed_enable() && !enable_before_reset) credit_allowed_cycle = NEVER;
+    if (!committed_enable()) credit_allowed_cycle = NEVER;
   endtask
 
-  task automatic ring_reset_part(input int length);
-    @(posedge ring_domain_clock);
+  task automatic ring_reset_part(input int length, input realtime assert_at = 0);
+    do @(posedge ring_domain_clock); while ($realtime < assert_at - 1.0);
     ring_rst_n <= 1'b0;
+    ring_fall_ns = $realtime;
     for (int seq = ring_next_seq - 64; seq < ring_next_seq; seq++)
       if (seq >= 0 && !ring_done[seq % RING_SLOTS]) ring_droppable[seq % RING_SLOTS] = 1;
     ring_drop_from = ring_cycle;
@@ -1570,13 +1577,167 @@
 
   task automatic both_resets(input int core_length = 16, input int ring_length = 4);
     join_checks();
-    enable_before_reset = committed_enable();
     fork
       core_reset_part(core_length);
       ring_reset_part(ring_length);
     join
     wait_ring(3);
-    enable_before_reset = 0;
+  endtask
+
+  // Power-up from a random start. Both resets are held off until each is
+  // asserted for exactly its minimum length, and the one asserted first falls
+  // about 1 ns into the run, on the start state. rst_n moves on clk edges and
+  // ring_rst_n, an asynchronous input too, is timed from them, so the offset
+  // between the releases is exact in core cycles.
+  localparam int POWER_UP_CORE_CYCLES = 16;
+  localparam int POWER_UP_RING_CYCLES = 4;
+  localparam realtime POWER_UP_START_NS = 1.0;
+
+  bit unconfigured_watch = 0;
+  int unconfigured_credits = 0;
+  int unconfigured_flits = 0;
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
+    unconfigured_credits = 0;
+    unconfigured_flits = 0;
+    fork
+      core_reset_part(POWER_UP_CORE_CYCLES, core_release - core_length);
+      power_up_ring_reset(ring_release - ring_length, ring_release);
+      begin
+        wait (row_outputs_known);
+        unconfigured_watch = 1;
+      end
+    join
+    wait_ring(3);
+  endtask
+
+  // From any start state and in mid-traffic, both resets leave every tile
+  // unconfigured: no credit and no flit on any link through the credit wait,
+  // and a shadow status with valid, mode and credits released all 0.
+  always @(posedge core_domain_clock) begin
+    if (unconfigured_watch && row_outputs_known) for (int link = 0; link < link_count; link++) begin
+      if (in_credit[link] !== 3'b000) begin
+        unconfigured_credits++;
+        if (unconfigured_credits <= 4)
+          fail($sformatf("%s in: credit %b after both resets, cycle %0d", link_name(link),
+                         in_credit[link], cycle));
+      end
+      if (out_valid[link] !== 1'b0) begin
+        unconfigured_flits++;
+        if (unconfigured_flits <= 4)
+          fail($sformatf("%s out: valid %b after both resets, cycle %0d", link_name(link),
+                         out_valid[link], cycle));
+      end
+    end
+  end
+
+  // A ring reset asserted after rst_n rises may leave tiles configured, so
+  // credits are counted per tile here and judged once the status is read.
+  bit reload_watch = 0;
+  int tile_credit_pulses [8];
+
+  always @(posedge core_domain_clock) begin
+    if (reload_watch && row_outputs_known) for (int link = 0; link < link_count; link++) begin
+      if (in_credit[link] !== 3'b000) tile_credit_pulses[link_tile(link)]++;
+      if (out_valid[link] !== 1'b0) begin
+        unconfigured_flits++;
+        if (unconfigured_flits <= 4)
+          fail($sformatf("%s out: valid %b after a late ring reset, cycle %0d", link_name(link), out_valid[link],
+                         cycle));
+      end
+    end
+  end
+
+  task automatic check_unconfigured(input string when);
+    while (cycle < core_release_cycle + 4 + CREDIT_WAIT_CYCLES + 24) @(posedge core_domain_clock);
+    unconfigured_watch = 0;
+    $display("%s: %0d credit pulses and %0d valid flits through the credit wait", when, unconfigured_credits,
+             unconfigured_flits);
+    check_identity(0, 0, 0, 0, 0);
+    for (int k = 0; k < tile_count; k++)
+      if (status_value[k][0][3:0] !== 4'h0 || $isunknown(status_value[k][0]))
+        fail($sformatf("tile %0d: shadow status %h %s, expected valid, mode and credits 0", k, status_value[k][0],
+                       when));
+  endtask
+
+  // Both resets while the row runs. rst_n falls core_lead core cycles ahead
+  // of ring_rst_n, behind it when negative. Any lead from -33 to 15 overlaps
+  // the two, and rst_n rises first from a lead of -17 on.
+  task automatic both_resets_in_traffic(input int core_lead);
+    realtime ring_assert;
+    join_checks();
+    status_pause();
+    ring_drain_writes();
+    unconfigured_credits = 0;
+    unconfigured_flits = 0;
+    @(posedge ring_domain_clock);
+    ring_assert = $realtime + 24.0;
+    $display("both resets in traffic: rst_n falls %0d core cycles ahead of ring_rst_n", core_lead);
+    fork
+      core_reset_part(16, ring_assert - core_lead * period_ns);
+      ring_reset_part(4, ring_assert);
+      begin
+        wait (!row_outputs_known);
+        wait (row_outputs_known);
+        unconfigured_watch = 1;
+      end
+    join
+    wait_ring(3);
+  endtask
+
+  // the first reset of a run, from the random start when one is asked for
+  task automatic power_up(input int core_length, input int ring_length);
+    if (reset_order == "") begin
+      both_resets(core_length, ring_length);
+    end else begin
+      power_up_resets();
+      check_unconfigured("power-up");
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1675,7 +1836,7 @@
   // reset from the start state, then configuration and initial credits
   task automatic bring_up(input bit configure_row = 1, input int mode = MODE_MINIMAL);
     set_skew(0);
-    both_resets(20, 5);
+    power_up(20, 5);
     if (configure_row) begin
       configure_default(mode);
       wait_credits();
@@ -2756,6 +2917,9 @@
     drain();
     check_idle_credits();
     check_no_credit_errors();
+
+    // updates that meet master frames, each from both resets
+    run_update_order(0);
   endtask
 
   // ports accept in the first cycle after their initial credits
@@ -3024,11 +3188,12 @@
     wait_cycles(random_below(60));
     traffic_stop();
     set_random_skew();
-    both_resets(16, 4);
-    wait_cycles(150);
-    check_shadow_either_later(mode_set[set], x_set[set], y_set[set], mode_set[1 - set], x_set[1 - set], y_set[1 - set], 1);
+    both_resets_in_traffic(random_range(-32, 14));
+    check_unconfigured("both resets in traffic");
     configure_set(1 - set);
     wait_credits();
+    check_shadow_either_later(mode_set[1 - set], x_set[1 - set], y_set[1 - set], mode_set[1 - set], x_set[1 - set],
+                              y_set[1 - set]);
     random_phase(150, 80);
   endtask
 
@@ -3040,7 +3205,7 @@
 
     // both resets at their minimum lengths from the start state
     set_random_skew();
-    both_resets(16, 4);
+    power_up(16, 4);
 
     // The unconfigured row is checked once a configured one would have
     // returned its credits, so that credits without a valid copy show.
@@ -3127,11 +3292,55 @@
     join_none
   endtask
 
+  // Outcome of a ring reset asserted late in the core's start-up, by its time
+  // from the rise of rst_n at the pins. Up to 20 ns every tile comes back
+  // unconfigured, from 40 ns every tile keeps the reloaded set, and in
+  // between each tile takes one of the two. An unconfigured tile returns no
+  // credit, and one with the set returns its initial credits.
+  localparam realtime BOTH_RESETS_LIMIT_NS = 20.0;
+  localparam realtime RING_RESET_ALONE_NS = 40.0;
+
+  task automatic check_reload_outcome(input int offset, input int set, output int reloaded);
+    realtime late;
+    string expected;
+    logic [31:0] value;
+    logic [31:0] loaded;
+    late = ring_fall_ns - core_rise_ns;
+    if (late <= BOTH_RESETS_LIMIT_NS) expected = "unconfigured";
+    else if (late >= RING_RESET_ALONE_NS) expected = "the reloaded set";
+    else expected = "either";
+    while (cycle < core_release_cycle + 4 + CREDIT_WAIT_CYCLES + 24) @(posedge core_domain_clock);
+    reload_watch = 0;
+    status_bulk(STATUS_READ, STATUS_SHADOW, 1);
+    reloaded = 0;
+    for (int k = 0; k < tile_count; k++) begin
+      value = status_value[k][0];
+      loaded = {8'h0, 8'(y_set[set]), 8'(x_set[set] + k), 4'h0, 1'b1, 2'(mode_set[set]), 1'b1};
+      if (value === loaded) begin
+        reloaded++;
+        if (late <= BOTH_RESETS_LIMIT_NS)
+          fail($sformatf("tile %0d: shadow status %h, the reloaded set, with ring_rst_n falling %0.1f ns after rst_n rose; expected unconfigured",
+                         k, value, late));
+        if (tile_credit_pulses[k] == 0)
+          fail($sformatf("tile %0d: reloaded set without a credit pulse on its links", k));
+      end else if (value[3:0] === 4'h0 && !$isunknown(value)) begin
+        if (late >= RING_RESET_ALONE_NS)
+          fail($sformatf("tile %0d: shadow status %h, unconfigured, with ring_rst_n falling %0.1f ns after rst_n rose; expected %h",
+                         k, value, late, loaded));
+        if (tile_credit_pulses[k] != 0)
+          fail($sformatf("tile %0d: unconfigured with %0d credit pulses on its links", k, tile_credit_pulses[k]));
+      end else begin
+        fail($sformatf("tile %0d: shadow status %h is neither the reloaded set %h nor unconfigured", k, value, loaded));
+      end
+    end
+    $display("reload sweep: ring reset %0d ring cycles after rst_n fell, %0.1f ns after it rose, expected %s, %0d of 8 tiles reloaded",
+             offset, late, expected, reloaded);
+  endtask
+
   task automatic run_sweep_core();
     int set;
     int seq;
     int reloaded;
-    int ticket;
     int shadow_command;
     int shadow_reads [8];
     bring_up();
@@ -3172,19 +3381,20 @@
     check_shadow_reads(shadow_reads, set);
     join_checks();
 
-    // The ring reset takes four ring cycles to reach the nodes, against four
-    // core cycles for the core reset, so it starts from two ring cycles
-    // before rst_n falls to two after, across the reload request and the
-    // update that answers it. The core keeps the reloaded set or comes back
-    // unconfigured, never with the reset values.
-    for (int offset = -2; offset < 3; offset++) begin
+    // The ring reset starts in each ring cycle from two before rst_n falls to
+    // six after it rises, across the reload request, its answer and the end
+    // of the credit wait. Each offset is judged by its time from the rise of
+    // rst_n at the pins (check_reload_outcome).
+    for (int offset = -2; offset < 9; offset++) begin
       set = 1 - set;
       stage_set(set);
+      void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_EXTENT, {16'h0, 8'd9, 8'd47})));
       status_settle_live();
       seq = ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0));
       ring_wait(seq);
       join_checks();
-      enable_before_reset = committed_enable();
+      unconfigured_flits = 0;
+      for (int k = 0; k < tile_count; k++) tile_credit_pulses[k] = 0;
       fork
         begin
           wait_ring(3);
@@ -3195,21 +3405,24 @@
           ring_reset_part(4);
           wait_ring(3);
         end
-      join
-      enable_before_reset = 0;
-      ticket = check_ticket();
-      fork
-        automatic int ring_offset = offset;
         begin
-          check_shadow_either(mode_set[set], x_set[set], y_set[set], mode_set[set], x_set[set], y_set[set], 1);
-          reloaded = 0;
-          for (int k = 0; k < tile_count; k++) reloaded += status_value[k][0][0];
-          $display("reload sweep: ring reset %0d ring cycles after rst_n fell, %0d of 8 tiles reloaded", ring_offset,
-                   reloaded);
-          checks_pending--;
+          wait (!row_outputs_known);
+          wait (row_outputs_known);
+          reload_watch = 1;
         end
-      join_none
-      check_queued(ticket);
+      join
+      check_reload_outcome(offset, set, reloaded);
+
+      // a ring reset alone leaves the reloaded set, which routes
+      if (reloaded == tile_count) begin
+        config_set.x_base = x_set[set];
+        config_set.y = y_set[set];
+        config_set.x_max = 47;
+        config_set.y_max = 9;
+        config_set.mode = mode_set[set];
+        wait_credits();
+        random_phase(150, 80);
+      end
     end
     join_checks();
 
@@ -3261,7 +3474,8 @@
       x_base = random_range(0, 60);
       y = random_range(0, 9);
       set_random_skew();
-      both_resets(random_range(16, 40), random_range(4, 8));
+      if (round == 0) power_up(random_range(16, 40), random_range(4, 8));
+      else both_resets(random_range(16, 40), random_range(4, 8));
       adapt_value = {20'h0, 4'(random_below(4)), 4'(random_range(1, 6)), 4'(random_below(3))};
       configure(x_base, y, x_base + random_range(8, 40), y + random_range(0, 3), random_below(4));
       wait_credits();
@@ -3288,6 +3502,131 @@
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
+  // ---------------------------------------------------------------------------
+  // row registers taken by an update
+
+  localparam logic [7:0] REG_COMMITTED_ROW = 8'h0c;
+  localparam int ORDER_PACKET_CYCLES = 100;
+
+  // frames posted on a falling ring_clk edge go out from the next rising one
+  task automatic post_after_gap(input int seq, input int gap);
+    while (!ring_sent[seq % RING_SLOTS]) @(negedge ring_domain_clock);
+    repeat (gap) @(negedge ring_domain_clock);
+  endtask
+
+  task automatic check_sent_after(input int seq, input int earlier, input int gap);
+    if (ring_send_cycle[seq % RING_SLOTS] != ring_send_cycle[earlier % RING_SLOTS] + 1 + gap)
+      fail($sformatf("ring frame %0d sent %0d ring cycles after frame %0d, expected %0d", seq,
+                     ring_send_cycle[seq % RING_SLOTS] - ring_send_cycle[earlier % RING_SLOTS], earlier, 1 + gap));
+  endtask
+
+  task automatic check_committed_row(input int k, input int seq, input logic [15:0] expected, input string when);
+    logic [RING_WIDTH-1:0] frame;
+    ring_wait(seq);
+    frame = ring_response[seq % RING_SLOTS];
+    if (frame[RING_OP_LSB +: 2] != RING_RESPONSE)
+      fail($sformatf("tile %0d: read of COMMITTED_ROW %s lost on the ring", k, when));
+    else if (frame[31:0] !== {16'h0, expected})
+      fail($sformatf("tile %0d: COMMITTED_ROW %h %s, expected %h", k, frame[31:0], when, expected));
+  endtask
+
+  // From both resets, the first set goes out with its broadcast update, and a
+  // master write and update follow gap idle ring cycles behind it. The update
+  // passes u_tile_7 eight ring cycles after the master, so gaps 0 to 8 put the
+  // master's next commit at every point of that passage and just beyond.
+  task automatic update_order_case(input int gap, input bit from_power_up);
+    int seq_first;
+    int seq_update;
+    int seq_write;
+    int seq_master;
+    int reads [8];
+    int start;
+    int errors_before;
+    string when;
+
+    // both resets, row unconfigured
+    set_skew(0);
+    if (from_power_up) power_up(16, 4);
+    else both_resets(16, 4);
+    ring_drain();
+    errors_before = errors;
+
+    // first set, then the master frames
+    seq_first = ring_post(ring_frame(RING_WRITE, 0, 15, REG_EXTENT, 32'hffff));
+    void'(ring_post(ring_frame(RING_WRITE, 0, 15, REG_CTRL, {29'h0, 2'(MODE_MINIMAL), 1'b1})));
+    void'(ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, 16)));
+    void'(ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_Y, 8)));
+    seq_update = ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0));
+    post_after_gap(seq_update, gap);
+    seq_write = ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, 40));
+    seq_master = ring_post(ring_frame(RING_UPDATE, 0, 0, 0, 0));
+    for (int k = 0; k < tile_count; k++) reads[k] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_COMMITTED_ROW, 0));
+
+    // committed row registers and frame spacing
+    when = $sformatf("with the master frames %0d cycles behind", gap);
+    for (int k = 0; k < tile_count; k++) check_committed_row(k, reads[k], 16'h0810, when);
+    for (int seq = seq_first + 1; seq <= seq_update; seq++) check_sent_after(seq, seq - 1, 0);
+    check_sent_after(seq_write, seq_update, gap);
+    check_sent_after(seq_master, seq_write, 0);
+
+    // The tiles keep x base 16 until their next update, so a flit to the
+    // position of u_tile_5 leaves there and nowhere else.
+    config_set = '{x_base: 16, y: 8, x_max: 255, y_max: 255, mode: MODE_MINIMAL};
+    wait_credits();
+    request_packet(LINK_LOCAL, 0, tile_x(5), config_set.y, tile_x(5), config_set.y, 1);
+    wait_cycles(1);
+    while (request_link.size() > 0) @(posedge core_domain_clock);
+    start = cycle;
+    while (live_packets > 0 && cycle - start < ORDER_PACKET_CYCLES) @(posedge core_domain_clock);
+    if (live_packets > 0)
+      fail($sformatf("flit from local[0] to (%0d,%0d) still in the row %0d cycles on, %s", tile_x(5), config_set.y,
+                     ORDER_PACKET_CYCLES, when));
+    else if (last_exit_link != LINK_LOCAL + 5)
+      fail($sformatf("flit from local[0] to (%0d,%0d) left by %s, expected local[5]", tile_x(5), config_set.y,
+                     link_name(last_exit_link)));
+    start = cycle;
+    while (!row_idle() && cycle - start < 12) @(posedge core_domain_clock);
+    $display("update order, master frames %0d idle ring cycles behind the broadcast update: %0d errors", gap,
+             errors - errors_before);
+  endtask
+
+  task automatic run_update_order(input bit from_power_up);
+    int seq_tile;
+    int seq_read;
+    int seq_all;
+    int reads [8];
+    int errors_before;
+
+    for (int gap = 0; gap <= 8; gap++) update_order_case(gap, from_power_up && gap == 0);
+
+    // A tile update, a read of it and a broadcast update with new row
+    // registers in consecutive frames. The master holds x base 40 committed
+    // and 64 staged, and the tile must take 40.
+    ring_drain();
+    errors_before = errors;
+    void'(ring_post(ring_frame(RING_WRITE, 0, 0, REG_ROW_X_BASE, 64)));
+    seq_tile = ring_post(ring_frame(RING_UPDATE, 0, 4, 0, 0));
+    seq_read = ring_post(ring_frame(RING_READ, 0, 4, REG_COMMITTED_ROW, 0));
+    seq_all = ring_post(ring_frame(RING_UPDATE, 0, 15, 0, 0));
+    for (int k = 0; k < tile_count; k++) reads[k] = ring_post(ring_frame(RING_READ, 0, k + 1, REG_COMMITTED_ROW, 0));
+    check_committed_row(3, seq_read, 16'h0828, "between its own update and a broadcast one");
+    for (int k = 0; k < tile_count; k++) check_committed_row(k, reads[k], 16'h0840, "after the broadcast update");
+    check_sent_after(seq_read, seq_tile, 0);
+    check_sent_after(seq_all, seq_read, 0);
+    config_set.x_base = 64;
+    $display("update order, tile update, read and broadcast update back to back: %0d errors", errors - errors_before);
+  endtask
+
   // ---------------------------------------------------------------------------
   // workload: a permutation at full rate, then saturated random traffic
 
@@ -3499,7 +3838,13 @@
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
@@ -3554,6 +3899,8 @@
       "test_mode": run_test_mode();
       "random": run_random();
       "workload": run_workload();
+      "power_up": run_power_up();
+      "update_order": run_update_order(1);
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     join_checks();
