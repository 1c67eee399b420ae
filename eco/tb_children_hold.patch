--- a/tb/README.rst
+++ b/tb/README.rst
@@ -109,6 +109,46 @@
      - 256
      - 17
 
+``+test=children`` (release 1.4) reads the two halves of each lane's
+LANE_CHILDREN count, as LANE_CHILDREN_LO and then LANE_CHILDREN_HI from the hold register that the LO read loads, and
+checks them against the bench's own count of the slots with ``keep`` set that the lane's output has taken. Chunks of
+16 windows give each lane a share of children of its own, so the lanes pass 65,536 at different times with all
+outputs ready. The run takes about 39,000 cycles. The patched lane's sign-off runs it as ``+test=ring_children``,
+the ring run followed by this one from a new reset, in place of ``+test=ring``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Section
+     - Covers
+   * - Across 65,536
+     - Lanes 0 to 2, and lane 3 after the second core reset. LO is polled until one more read would end within three
+       read times of the next multiple of 65,536, and read once more. Once the lane's count has passed that multiple,
+       HI is read three times. Each ``{HI, LO}`` must be a count that the lane held during the LO read, so halves that
+       tear by 65,536 fail.
+   * - Capture edge
+     - Lanes 2 and 1, each held by the bench 400 children short of 65,536. Single beats taken at chosen edges after
+       an LO read's header find the edge at which the core captures the read. The beat that crosses 65,536 is then
+       taken so that the count steps at that edge (lane 2, LO returns the count before the step) or at the edge
+       before (lane 1, LO returns the count after it). HI must give bits 31:16 of exactly the count that LO returned.
+   * - No LO read
+     - HI reads 0 on every lane after each core reset, and on lanes 3 and 0 once they have passed 65,536 without an
+       LO read.
+   * - Writes
+     - A write to either half gets an error response and leaves the held 0 on lane 0, whose count is past 65,536.
+   * - Ring reset
+     - An HI read dropped by a ring reset, with 0 and with 1 held, leaves the hold. After an LO read dropped 35 cycles
+       or 0 cycles after its start, HI may give the earlier hold or that read's capture.
+   * - Core reset
+     - A core reset alone of 40 cycles with 1 held in every lane and the outputs busy. The first access after it, an
+       HI read, must give 0.
+
+The core takes a read at least three ring cycles after the request starts, and the count lags the outputs by two
+cycles, so the count that a read returns lies between the bench's counts at the start of the request and at its
+response. An LO read must return the low half of a count in that range, which also gives the upper half that it
+holds. An HI read must return that upper half. After a dropped LO read it may instead return the upper half of any
+count from that read's start to its own start.
+
 Checks
 ------
 
@@ -117,8 +157,8 @@
 * Each accepted ``outN`` beat has its used slots contiguous from slot 0. A used slot without a child has
   ``window_end`` set, index 0 and ``child_valid`` 0. Slots after the last used slot are clear. A valid beat without a
   used slot fails.
-* ``outN_valid`` and the beat stay unchanged while ``outN_ready`` is 0, and ``outN_valid`` does not change when
-  ``outN_ready`` is toggled between clock edges (probed every eighth cycle).
+* ``outN_valid`` and the beat stay unchanged while ``outN_ready`` is 0 (a core reset may clear them), and
+  ``outN_valid`` does not change when ``outN_ready`` is toggled between clock edges (probed every eighth cycle).
 * In the sections that a case marks with ``T``, each taken beat that the rule of the interface specification's
   section Beats after two window ends covers must be followed by a valid beat on the same output at the next edge.
   The bench takes a window as dealt once its offset beat and the child validity beats after it have been taken. That
@@ -283,6 +323,14 @@
      - Latency bound (0 for none), print a latency figure, start or end a throughput measurement
    * - ``T on``
      - Start (1) or end (0) a section checked for beats after two window ends
+   * - ``H lane address flags``
+     - LANE_CHILDREN_LO (3) or LANE_CHILDREN_HI (4) read of the lane, checked by the bench against its own count.
+       Flags as for ``R``.
+   * - ``G lane``
+     - Read the lane's count across its next multiple of 65,536
+   * - ``A lane side``
+     - Step the lane's count across its next multiple of 65,536 at the capture edge of an LO read (side 0) or the
+       edge before (side 1), then read HI
    * - ``Z``
      - End of the run
 
--- a/tb/nlf_tb.sv
+++ b/tb/nlf_tb.sv
@@ -27,6 +27,15 @@
   localparam int RING_ERROR_ALLOWED = 2;
   localparam int RING_DROPPED = 4;
 
+  localparam int REG_CHILDREN_LO = 8'h03;
+  localparam int REG_CHILDREN_HI = 8'h04;
+  localparam longint CHILDREN_WRAP = 64'h10000;
+  localparam longint CHILDREN_MARGIN = 64;
+  localparam longint EDGE_APPROACH = 400;
+  localparam int EDGE_SETTLE = 50;
+  localparam int EDGE_FIRST = 2;
+  localparam int EDGE_LAST = 127;
+
   // clocks and resets
   real period_ns = 1.0;
   real ring_period_ns = 10.0;
@@ -177,6 +186,16 @@
 
   longint last_progress = 0;
 
+  // LANE_CHILDREN: each lane's kept slots and the bench's copy of its hold register
+  longint      kept_count[LANES];
+  logic [15:0] hold_copy[LANES];
+  bit          hold_unsure[LANES];
+  longint      dropped_from[LANES];
+  int          children_pairs = 0;
+  int          children_edges = 0;
+  bit          edge_hold[LANES];
+  longint      edge_take[LANES];
+
   // ring master state
   int          ring_state = RING_IDLE;
   bit          ring_request = 1'b0;
@@ -187,6 +206,7 @@
   logic [15:0] ring_mask = '0;
   int          ring_flags = 0;
   logic [15:0] ring_response = '0;
+  longint      ring_header_clk = 0;
   longint      ring_header_cycle = 0;
   int          ring_since_release = -1;
   int          ring_reset_request = 0;
@@ -276,6 +296,9 @@
       window_keeps[lane] = 0;
       open_beats[lane] = 0;
       follow_due[lane] = 1'b0;
+      kept_count[lane] = 0;
+      hold_copy[lane] = '0;
+      hold_unsure[lane] = 1'b0;
     end
     deal_lanes.delete();
     window_counter = 0;
@@ -376,6 +399,8 @@
       end
     end
 
+    kept_count[lane] += longint'(kept);
+
     // the next beat is due at the next edge when the window after both was dealt in good time
     if (follow_check && ended == 2 && first_beats >= FOLLOW_BEATS && lane_windows[lane].size() != 0) begin
       next_window = lane_windows[lane][0];
@@ -396,6 +421,8 @@
     endcase
     for (int lane = 0; lane < LANES; lane++)
       if (stall_until[lane] > cycle) ready[lane] = 1'b0;
+    for (int lane = 0; lane < LANES; lane++)
+      if (edge_hold[lane]) ready[lane] = cycle + 1 == edge_take[lane];
     return ready;
   endfunction
 
@@ -488,7 +515,8 @@
       for (int lane = 0; lane < LANES; lane++) begin
         beat = {lane_index[lane], lane_keep[lane], lane_child_valid[lane], lane_window_end[lane]};
         if ($isunknown(lane_valid[lane])) fail($sformatf("out%0d_valid unknown", lane));
-        if (held[lane] && (lane_valid[lane] !== 1'b1 || beat !== held_beat[lane]))
+        // a core reset may clear a held beat
+        if (held[lane] && rst_n && (lane_valid[lane] !== 1'b1 || beat !== held_beat[lane]))
           fail($sformatf("out%0d changed while out%0d_ready was 0", lane, lane));
         if (follow_due[lane]) begin
           if (lane_valid[lane] !== 1'b1)
@@ -617,6 +645,7 @@
             ring_in_valid <= 1'b1;
             ring_in_data <= ring_header;
             ring_header_cycle = ring_cycle + 1;
+            ring_header_clk = cycle;
             ring_state = RING_SEND_DATA;
           end else begin
             ring_in_valid <= 1'b0;
@@ -656,6 +685,207 @@
     value = ring_response;
   endtask
 
+  // The core captures a LANE_CHILDREN read at least three ring cycles after the request starts, and the count
+  // lags the outputs by two core cycles, so the count it read lies between the bench's counts at the request
+  // and at the response.
+  task automatic children_access(input int lane, input int address, input int flags, output logic [15:0] value,
+                                 output longint first, output longint last);
+    wait (!ring_request && ring_state == RING_IDLE);
+    first = kept_count[lane];
+    ring_access(0, lane + 1, address, 0, 2, 0, 0, flags);
+    last = kept_count[lane];
+    value = ring_response;
+  endtask
+
+  function automatic void children_check(input int lane, input int address, input logic [15:0] value,
+                                         input longint first, input longint last);
+    logic [15:0] step;
+    longint      count;
+    if (address == REG_CHILDREN_LO) begin
+      step = value - first[15:0];
+      count = first + longint'(step);
+      if ($isunknown(value) || count > last)
+        fail($sformatf("LANE_CHILDREN_LO of lane %0d reads %h, the low half of no count from %0d to %0d",
+                       lane, value, first, last));
+      hold_copy[lane] = count[31:16];
+      hold_unsure[lane] = 1'b0;
+    end else begin
+      // after a dropped LO read the hold is the earlier value or what that read may have captured
+      if (value !== hold_copy[lane]
+          && !(hold_unsure[lane] && value >= dropped_from[lane][31:16] && value <= first[31:16]))
+        fail($sformatf("LANE_CHILDREN_HI of lane %0d reads %h, expected the held %h%s", lane, value,
+                       hold_copy[lane], hold_unsure[lane] ? $sformatf(" or a capture from %h to %h by the dropped LO read",
+                       dropped_from[lane][31:16], first[31:16]) : ""));
+      if (hold_unsure[lane])
+        $display("lane %0d holds %h after a dropped LO read (%h before it)", lane, value, hold_copy[lane]);
+      hold_copy[lane] = value;
+      hold_unsure[lane] = 1'b0;
+    end
+  endfunction
+
+  task automatic children_read(input int lane, input int address, input int flags);
+    logic [15:0] value;
+    longint      first, last;
+    children_access(lane, address, flags, value, first, last);
+    if ((flags & RING_DROPPED) != 0) begin
+      if (address == REG_CHILDREN_LO) begin
+        if (!hold_unsure[lane]) dropped_from[lane] = first;
+        hold_unsure[lane] = 1'b1;
+      end
+    end else begin
+      children_check(lane, address, value, first, last);
+    end
+  endtask
+
+  // polls LO until one more LO read ends just short of the next multiple of 65,536, then reads HI three times
+  // once the count has passed it
+  task automatic children_across(input int lane);
+    logic [15:0] low, high;
+    longint      boundary, first, last, low_first, low_last, waited, span, moved;
+    logic [31:0] pair;
+
+    // the widest step seen over one read sets how early the polls stop
+    boundary = (kept_count[lane] / CHILDREN_WRAP + 1) * CHILDREN_WRAP;
+    span = 0;
+    moved = cycle;
+    do begin
+      children_access(lane, REG_CHILDREN_LO, 0, low, first, last);
+      children_check(lane, REG_CHILDREN_LO, low, first, last);
+      if (last != first) moved = cycle;
+      else if (cycle - moved > WATCHDOG_CYCLES)
+        fail($sformatf("lane %0d: count stands at %0d, short of %0d", lane, last, boundary));
+      if (last - first > span) span = last - first;
+    end while (span == 0 || boundary - last >= 3 * span);
+
+    children_access(lane, REG_CHILDREN_LO, 0, low, low_first, low_last);
+    children_check(lane, REG_CHILDREN_LO, low, low_first, low_last);
+    if (low_last >= boundary)
+      fail($sformatf("lane %0d: count passed %0d before its LO read ended (%0d to %0d)", lane, boundary,
+                     low_first, low_last));
+
+    waited = 0;
+    while (kept_count[lane] < boundary + CHILDREN_MARGIN) begin
+      if (++waited > WATCHDOG_CYCLES) fail($sformatf("lane %0d: count stands at %0d, short of %0d", lane,
+                                                     kept_count[lane], boundary));
+      @(posedge clk);
+    end
+
+    $display("lane %0d read across %0d: LO read from %0d to %0d, HI reads from %0d", lane, boundary, low_first,
+             low_last, kept_count[lane]);
+    for (int read = 0; read < 3; read++) begin
+      children_access(lane, REG_CHILDREN_HI, 0, high, first, last);
+      pair = {high, low};
+      if ($isunknown(pair) || pair < low_first || pair > low_last)
+        fail($sformatf("LANE_CHILDREN of lane %0d reads %0d (HI %h, LO %h, HI read %0d), a count the lane never held during its LO read (%0d to %0d)",
+                       lane, pair, high, low, read + 1, low_first, low_last));
+      children_check(lane, REG_CHILDREN_HI, high, first, last);
+    end
+    children_pairs++;
+  endtask
+
+  // lane held by the bench, which takes its waiting beat at a chosen edge
+  task automatic edge_wait_beat(input int lane, output longint kept);
+    int waited = 0;
+    @(negedge clk);
+    while (lane_valid[lane] !== 1'b1) begin
+      if (++waited > WATCHDOG_CYCLES) fail($sformatf("out%0d: no beat to take while the lane is held", lane));
+      @(negedge clk);
+    end
+    kept = longint'($countones(lane_keep[lane]));
+  endtask
+
+  task automatic edge_take_beat(input int lane);
+    longint taken = slots_taken[lane];
+    edge_take[lane] = cycle + 2;
+    wait (slots_taken[lane] != taken);
+  endtask
+
+  // starts an LO read, takes the waiting beat at the given edge after its header and tells whether the read
+  // saw the step
+  task automatic edge_probe(input int lane, input longint limit, input int offset, output bit stepped,
+                            output longint count, output longint kept);
+    logic [15:0] value;
+    longint      taken;
+    repeat (EDGE_SETTLE) @(negedge clk);
+    edge_wait_beat(lane, kept);
+    while (kept == 0) begin
+      edge_take_beat(lane);
+      edge_wait_beat(lane, kept);
+    end
+    count = kept_count[lane];
+    if (count + kept >= limit)
+      fail($sformatf("lane %0d: count %0d too close to %0d to find the capture edge", lane, count, limit));
+    taken = slots_taken[lane];
+
+    wait (!ring_request && ring_state == RING_IDLE);
+    ring_access(0, lane + 1, REG_CHILDREN_LO, 0, 2, 0, 0, RING_START_ONLY);
+    wait (ring_state != RING_IDLE);
+    edge_take[lane] = ring_header_clk + offset;
+    wait (!ring_request);
+    value = ring_response;
+    if (slots_taken[lane] == taken)
+      fail($sformatf("out%0d: beat not taken at edge %0d of an LO read", lane, offset));
+    if (value != count[15:0] && value != 16'(count + kept))
+      fail($sformatf("LANE_CHILDREN_LO of lane %0d reads %h, neither side of the step from %0d to %0d", lane, value,
+                     count, count + kept));
+    stepped = value != count[15:0];
+    children_check(lane, REG_CHILDREN_LO, value, count, count + kept);
+  endtask
+
+  // Finds the edge after an LO read's header at which the core captures it, by the side of a single step that
+  // the read returns, then steps the count across the next multiple of 65,536 at that edge (side 0) or the
+  // edge before (side 1). HI must give the half of exactly the count that LO returned.
+  task automatic children_edge(input int lane, input int side);
+    longint      boundary, count, kept, first, last;
+    int          after_step, before_step, middle, offset;
+    bit          stepped;
+    logic [15:0] low, high;
+    logic [31:0] pair;
+
+    boundary = (kept_count[lane] / CHILDREN_WRAP + 1) * CHILDREN_WRAP;
+    while (kept_count[lane] < boundary - EDGE_APPROACH) @(posedge clk);
+    edge_take[lane] = 0;
+    edge_hold[lane] = 1'b1;
+
+    after_step = EDGE_FIRST;
+    before_step = EDGE_LAST;
+    edge_probe(lane, boundary, after_step, stepped, count, kept);
+    if (!stepped) fail($sformatf("lane %0d: LO read missed a step at edge %0d after its header", lane, after_step));
+    edge_probe(lane, boundary, before_step, stepped, count, kept);
+    if (stepped) fail($sformatf("lane %0d: LO read saw a step at edge %0d after its header", lane, before_step));
+    while (before_step - after_step > 1) begin
+      middle = (after_step + before_step) / 2;
+      edge_probe(lane, boundary, middle, stepped, count, kept);
+      if (stepped) after_step = middle;
+      else before_step = middle;
+    end
+
+    // single beats up to the one that crosses
+    edge_wait_beat(lane, kept);
+    while (kept_count[lane] + kept < boundary) begin
+      edge_take_beat(lane);
+      edge_wait_beat(lane, kept);
+    end
+    offset = side == 0 ? before_step : after_step;
+    edge_probe(lane, boundary + CHILDREN_WRAP, offset, stepped, count, kept);
+    edge_hold[lane] = 1'b0;
+    if (stepped != (side != 0) || count >= boundary || count + kept < boundary)
+      fail($sformatf("lane %0d: the step from %0d to %0d at edge %0d missed its side of the capture", lane, count,
+                     count + kept, offset));
+
+    low = stepped ? 16'(count + kept) : count[15:0];
+    children_access(lane, REG_CHILDREN_HI, 0, high, first, last);
+    pair = {high, low};
+    if ($isunknown(pair) || longint'(pair) != (stepped ? count + kept : count))
+      fail($sformatf("LANE_CHILDREN of lane %0d reads %0d (HI %h, LO %h), but LO read %0d, the count %0s its step to %0d at the capture edge",
+                     lane, pair, high, low, stepped ? count + kept : count, stepped ? "after" : "before",
+                     count + kept));
+    children_check(lane, REG_CHILDREN_HI, high, first, last);
+    $display("lane %0d read across %0d with the beat taken %0d edges after the LO header: LO %0s the step from %0d to %0d",
+             lane, boundary, offset, stepped ? "after" : "before", count, count + kept);
+    children_edges++;
+  endtask
+
   task automatic check_first_error();
     logic [15:0] first, index_lo, index_hi, level;
     logic [31:0] index;
@@ -720,6 +950,12 @@
       open_beats[lane_number] = 0;
       follow_due[lane_number] = 1'b0;
       stall_until[lane_number] = 0;
+      kept_count[lane_number] = 0;
+      hold_copy[lane_number] = '0;
+      hold_unsure[lane_number] = 1'b0;
+      dropped_from[lane_number] = 0;
+      edge_hold[lane_number] = 1'b0;
+      edge_take[lane_number] = 0;
     end
 
     done = 1'b0;
@@ -766,6 +1002,22 @@
           ring_access(op, node, address, data, expect_op, expect_data, mask, flags);
         end
         "Y": wait (!ring_request && ring_state == RING_IDLE);
+        "H": begin
+          check_fields($fscanf(fd, "%d %h %h", lane, address, flags), 3, command);
+          if (lane < 0 || lane >= LANES || (address != REG_CHILDREN_LO && address != REG_CHILDREN_HI))
+            fail($sformatf("bad LANE_CHILDREN read in %s", path));
+          children_read(lane, address, flags);
+        end
+        "G": begin
+          check_fields($fscanf(fd, "%d", lane), 1, command);
+          if (lane < 0 || lane >= LANES) fail($sformatf("bad LANE_CHILDREN read in %s", path));
+          children_across(lane);
+        end
+        "A": begin
+          check_fields($fscanf(fd, "%d %d", lane, mode), 2, command);
+          if (lane < 0 || lane >= LANES) fail($sformatf("bad LANE_CHILDREN read in %s", path));
+          children_edge(lane, mode);
+        end
         "W": begin
           check_fields($fscanf(fd, "%d", cycles), 1, command);
           drain(cycles);
@@ -845,6 +1097,9 @@
     $fclose(fd);
     $display("checked %0d output slots, %0d beats after two window ends and %0d ring accesses", slots_checked,
              follows_checked, ring_accesses);
+    if (children_pairs + children_edges != 0)
+      $display("read %0d LANE_CHILDREN pairs across a multiple of 65,536, %0d of them at the capture edge",
+               children_pairs + children_edges, children_edges);
     print_figure("cycles", cycle);
     $display("BENCH PASS");
     $finish;
