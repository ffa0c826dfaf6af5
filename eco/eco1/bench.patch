diff --git a/design.json b/design.json
index 3cf88f7..c36aa65 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=updates +seed=8",
       "+test=updates +seed=9",
       "+test=ring_resets +seed=10",
-      "+test=neighbours +seed=11"
+      "+test=neighbours +seed=11",
+      "+test=count_rules +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/tsu_ref_model.sv b/model/tsu_ref_model.sv
index af2718b..0343531 100644
--- a/model/tsu_ref_model.sv
+++ b/model/tsu_ref_model.sv
@@ -66,6 +66,14 @@ package tsu_ref_model_pkg;
     way_entry_t entry;
   } change_t;
 
+  // a write of the lookup enable, between the edge its request was handed over and the edge its
+  // response came back
+  typedef struct {
+    longint sent;
+    longint answered;
+    bit value;
+  } enable_write_t;
+
   function automatic longint larger(longint a, longint b);
     return a > b ? a : b;
   endfunction
@@ -210,11 +218,16 @@ package tsu_ref_model_pkg;
     int committed;
     logic [4:0] error_bits;
     int error_count;
-    // a refused write of C sets error bit 4 but is not counted, so the count has no slack
-    int error_count_slack;
     int commit_count;
     logic [31:0] lookup_count;
 
+    // A lookup that meets a write of the enable in flight may be counted or not, so the count may
+    // read up to lookup_count_slack above lookup_count.
+    int lookup_count_slack;
+    longint lookups_to_count [$];
+    enable_write_t enable_writes [$];
+    bit count_enable;
+
     // open batch
     bit batch_open;
     int batch_version;
@@ -275,9 +288,12 @@ package tsu_ref_model_pkg;
       committed = 0;
       error_bits = '0;
       error_count = 0;
-      error_count_slack = 0;
       commit_count = 0;
       lookup_count = '0;
+      lookup_count_slack = 0;
+      lookups_to_count.delete();
+      enable_writes.delete();
+      count_enable = 0;
       batch_open = 0;
       parity = 0;
       batch_inserts = 0;
@@ -499,6 +515,10 @@ package tsu_ref_model_pkg;
     // one message may break several rules, and it is counted once
     function void flag_errors(logic [4:0] bits);
       error_bits |= bits;
+      count_error();
+    endfunction
+
+    function void count_error();
       if (error_count < 16'hffff)
         error_count++;
     endfunction
@@ -781,7 +801,10 @@ package tsu_ref_model_pkg;
         REG_UPDATE_ERROR: return {27'b0, error_bits};
         REG_ERROR_COUNT: return {16'b0, 16'(error_count)};
         REG_COMMIT_COUNT: return {16'b0, 16'(commit_count)};
-        REG_LOOKUP_COUNT: return lookup_count;
+        REG_LOOKUP_COUNT: begin
+          count_lookups();
+          return lookup_count;
+        end
         default: return '0;
       endcase
     endfunction
@@ -813,14 +836,17 @@ package tsu_ref_model_pkg;
           enable = data[0];
           v = add_view(VIEW_ENABLE);
           v.avail_from = cycle - LOOKUP_LATENCY - 2;
+          enable_writes.push_back('{cycle, FAR, data[0]});
         end
         REG_COMMITTED: begin
           if (sequencer_idle) begin
             committed = int'(data[2:0]);
             v = add_view(VIEW_COMMITTED);
             v.avail_from = cycle - LOOKUP_LATENCY - 2;
-          end else
+          end else begin
             error_bits[4] = 1;
+            count_error();
+          end
         end
         REG_UPDATE_ERROR:
           error_bits = error_bits & ~data[4:0];
@@ -833,6 +859,56 @@ package tsu_ref_model_pkg;
       for (int i = 0; i < views.size(); i++)
         if (views[i].kind == VIEW_ENABLE || views[i].kind == VIEW_COMMITTED)
           views[i].forced_from = smaller(views[i].forced_from, cycle + 1);
+      foreach (enable_writes[i])
+        if (enable_writes[i].answered == FAR)
+          enable_writes[i].answered = cycle;
+      count_lookups();
+    endfunction
+
+    // lookup count
+
+    // a lookup that tile 0 took at edge k
+    function void lookup_taken(longint k);
+      lookups_to_count.push_back(k);
+      count_lookups();
+    endfunction
+
+    // A lookup taken at edge k is counted under the enable as it stands after edge k + 2. A write of
+    // the enable acts between the edge its request is handed over and the edge its response
+    // returns. A lookup whose edge k + 2 falls in between waits for the response, and goes to the
+    // slack when the two values differ.
+    function void count_lookups();
+      while (lookups_to_count.size() > 0) begin
+        longint k;
+        bit old_value;
+        bit new_value;
+        k = lookups_to_count[0];
+        old_value = count_enable;
+        new_value = count_enable;
+        foreach (enable_writes[i]) begin
+          if (k + 2 >= enable_writes[i].answered) begin
+            old_value = enable_writes[i].value;
+            new_value = enable_writes[i].value;
+          end else if (k + 2 > enable_writes[i].sent) begin
+            if (enable_writes[i].answered == FAR)
+              return;
+            new_value = enable_writes[i].value;
+            break;
+          end else
+            break;
+        end
+        if (old_value && new_value)
+          lookup_count++;
+        else if (old_value || new_value)
+          lookup_count_slack++;
+        void'(lookups_to_count.pop_front());
+      end
+
+      // every lookup still to come sees the writes that have answered
+      while (enable_writes.size() > 0 && enable_writes[0].answered != FAR) begin
+        count_enable = enable_writes[0].value;
+        void'(enable_writes.pop_front());
+      end
     endfunction
 
     // inspection
diff --git a/tb/tsu_tb.sv b/tb/tsu_tb.sv
index c16b66e..290b4c6 100644
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -114,6 +114,8 @@ module tsu_tb;
 
   // clocks
 
+  localparam int RING_PERIOD_PS = 5000;
+
   longint period_ps = 889;
   int ring_phase_ps = 137;
 
@@ -146,8 +148,8 @@ module tsu_tb;
     #(real'(ring_phase_ps) / 1000.0);
     forever begin
       ring_clk = 1;
-      #2.5 ring_clk = 0;
-      #2.5;
+      #(real'(RING_PERIOD_PS / 2) / 1000.0) ring_clk = 0;
+      #(real'(RING_PERIOD_PS / 2) / 1000.0);
     end
   end
 
@@ -236,6 +238,12 @@ module tsu_tb;
 
   longint hits_by_segment [SEGMENTS];
 
+  // lookups of one key at every edge while burst_on is set, and the first and last edge that took one
+  bit burst_on = 0;
+  key_t burst_key = '0;
+  longint burst_first = -1;
+  longint burst_last = -1;
+
   // keys whose result must not change while stable_on is set
   bit stable_on = 0;
   key_t stable_keys [$];
@@ -269,6 +277,7 @@ module tsu_tb;
   queued_update_t update_queue [$];
   bit update_offered = 0;
   int update_gap_left = 0;
+  longint update_taken_edge = -1;
   bit stream_updates = 0;
   int stream_group_size = 8;
   int stream_delete_percent = 0;
@@ -335,7 +344,7 @@ module tsu_tb;
       if (present && t == 0 && inflight[slot].state == UNKNOWN) begin
         inflight[slot].state = mem_rd_en[0] ? REQUIRED : DROPPED;
         if (mem_rd_en[0])
-          model.lookup_count++;
+          model.lookup_taken(k);
         present = mem_rd_en[0];
       end
       if (present && inflight[slot].state == OPTIONAL && !mem_rd_en[t]) begin
@@ -519,10 +528,18 @@ module tsu_tb;
         slot = int'(edge_now % 64);
         inflight[slot].present = 0;
         inflight[slot].resolved = 0;
-        take = lookup_queue.size() > 0 || (lookup_percent > 0 && random.percent(lookup_percent));
+        take = burst_on || lookup_queue.size() > 0 || (lookup_percent > 0 && random.percent(lookup_percent));
         if (take && edge_now >= judge_from) begin
           key_t key;
-          key = lookup_queue.size() > 0 ? lookup_queue.pop_front() : next_lookup_key();
+          if (burst_on) begin
+            key = burst_key;
+            if (burst_first < 0)
+              burst_first = edge_now;
+            burst_last = edge_now;
+          end else if (lookup_queue.size() > 0)
+            key = lookup_queue.pop_front();
+          else
+            key = next_lookup_key();
           lkup_valid = 1;
           lkup_key = key;
           lkup_meta = random.next();
@@ -538,7 +555,7 @@ module tsu_tb;
             inflight[slot].state = UNKNOWN;
           else begin
             inflight[slot].state = REQUIRED;
-            model.lookup_count++;
+            model.lookup_taken(edge_now);
           end
         end else begin
           lkup_valid = 0;
@@ -574,6 +591,7 @@ module tsu_tb;
           $display("edge %0d: update %s key %h", edge_now, describe_update(update_queue[0].message),
                    update_queue[0].message.key);
         model.accept_update(update_queue[0].message, edge_now);
+        update_taken_edge = edge_now;
         void'(update_queue.pop_front());
         update_offered = 0;
       end
@@ -591,6 +609,7 @@ module tsu_tb;
   bit ring_answered = 0;
   logic [RING_BITS-1:0] ring_response = '0;
   longint ring_sent_edge = 0;
+  longint ring_sent_clk_edge = 0;
   longint ring_send_edge = 0;
   int ring_waited = 0;
   int core_resets = 0;
@@ -682,6 +701,7 @@ module tsu_tb;
         ring_outstanding = 1;
         ring_waited = 0;
         ring_sent_edge = ring_edge_now;
+        ring_sent_clk_edge = edge_now;
         core_resets_at_send = core_resets;
         if (ring_reset_delay >= 0)
           ring_reset_due = ring_edge_now + ring_reset_delay;
@@ -748,12 +768,17 @@ module tsu_tb;
     logic [31:0] value;
     logic [31:0] expected;
     logic [31:0] care;
+    int slack;
     bit refused;
     read_register(node, address, value, refused);
     expected = model.read_register(node, address, sequencer_settled(), care);
+    slack = node == TOP_NODE && address == REG_LOOKUP_COUNT ? model.lookup_count_slack : 0;
     if (refused)
       fail($sformatf("read of node %0d address %02x refused %s", node, address, what));
-    else if ((value & care) != (expected & care))
+    else if (slack > 0 && 32'(value - expected) > 32'(slack))
+      fail($sformatf("node %0d address %02x reads %h, expected %h to %h %s", node, address, value, expected,
+                     expected + 32'(slack), what));
+    else if (slack == 0 && (value & care) != (expected & care))
       fail($sformatf("node %0d address %02x reads %h, expected %h %s", node, address, value, expected, what));
   endtask
 
@@ -2204,10 +2229,7 @@ module tsu_tb;
     check_register(TOP_NODE, REG_UPDATE_ERROR, "after writing 0");
     write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h10);
     check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
-    read_register(TOP_NODE, REG_ERROR_COUNT, value, refused);
-    if (refused || value < model.error_count || value > model.error_count + model.error_count_slack)
-      fail($sformatf("error count %0d, expected %0d to %0d", value, model.error_count,
-                     model.error_count + model.error_count_slack));
+    check_register(TOP_NODE, REG_ERROR_COUNT, "after a write of C while busy");
     for (int t = 0; t < SEGMENTS; t++)
       check_register(t, REG_TILE_STATUS, "after the commit");
 
@@ -2398,6 +2420,374 @@ module tsu_tb;
     check_register(TOP_NODE, REG_UPDATE_ERROR);
   endtask
 
+  // update error count and lookup count
+
+  key_t count_key = '0;
+  longint read_access_delay = -1;
+  longint write_access_delay = -1;
+  int error_delay = -1;
+
+  // A request that must reach the clk side at a known edge leaves at a falling edge of ring_clk that
+  // lies count_phase_ps after a rising edge of clk, within PHASE_TOLERANCE_PS, so that every such
+  // request is taken the same number of clk edges after it leaves. Edge times are worked out from
+  // the edge numbers, because $realtime keeps whole nanoseconds here.
+  localparam int PHASE_TOLERANCE_PS = 2;
+  longint count_phase_ps = 0;
+  longint locked_ring_edge = 0;
+  longint locked_clk_edge = 0;
+
+  function automatic longint ring_fall_phase(longint ring_edge, output longint clk_edge);
+    longint fall_ps;
+    fall_ps = ring_phase_ps + RING_PERIOD_PS / 2 + RING_PERIOD_PS * (ring_edge - 1);
+    clk_edge = fall_ps / period_ps;
+    return (fall_ps - (period_ps - period_ps / 2)) % period_ps;
+  endfunction
+
+  // Of the phases that ring_clk reaches, one at which the request leaves well apart from both
+  // edges of clk, and every rising edge of ring_clk in the 16 cycles after it well apart from the
+  // rising edges of clk, so that the tolerance cannot move any edge past a clk edge. The periods
+  // need not be coprime (890 ps and 5 ns are not), so not every phase is reached.
+  function automatic longint quiet_phase();
+    longint best;
+    longint best_margin;
+    best = 0;
+    best_margin = -1;
+    for (longint n = ring_edge_now + 2; n < ring_edge_now + 2 + period_ps; n++) begin
+      longint phase;
+      longint clk_edge;
+      longint margin;
+      phase = ring_fall_phase(n, clk_edge);
+      margin = smaller(phase, period_ps - phase);
+      margin = smaller(margin, phase > period_ps / 2 ? phase - period_ps / 2 : period_ps / 2 - phase);
+      for (int k = 0; k < 16; k++) begin
+        longint offset;
+        offset = (phase + RING_PERIOD_PS / 2 + RING_PERIOD_PS * k) % period_ps;
+        margin = smaller(margin, smaller(offset, period_ps - offset));
+      end
+      if (margin > best_margin) begin
+        best = phase;
+        best_margin = margin;
+      end
+    end
+    return best;
+  endfunction
+
+  // the first falling edge of ring_clk at the phase at least 16 clk edges ahead, and the clk edge
+  // count at it
+  function automatic void plan_locked_request();
+    for (longint n = ring_edge_now + 2; n < ring_edge_now + 2 + period_ps + 16; n++) begin
+      longint distance;
+      longint clk_edge;
+      distance = ring_fall_phase(n, clk_edge) - count_phase_ps;
+      if (clk_edge >= edge_now + 16 && distance >= -PHASE_TOLERANCE_PS && distance <= PHASE_TOLERANCE_PS) begin
+        locked_ring_edge = n;
+        locked_clk_edge = clk_edge;
+        return;
+      end
+    end
+    fail($sformatf("no falling edge of ring_clk at %0d ps after a rising edge of clk", count_phase_ps));
+  endfunction
+
+  function automatic int saturated(int count);
+    return count > 16'hffff ? 16'hffff : count;
+  endfunction
+
+  // an insert whose old copy is its own new location: error bit 2 alone, dropped without a write
+  function automatic update_t own_location_insert();
+    update_t message;
+    message = manager.blank_message();
+    message.has_old = 1;
+    message.last = random.percent(50);
+    message.new_segment = random.below(SEGMENTS);
+    message.new_bucket = random.below(BUCKETS);
+    message.new_way = random.below(WAYS);
+    message.old_segment = message.new_segment;
+    message.old_bucket = message.new_bucket;
+    message.old_way = message.new_way;
+    return message;
+  endfunction
+
+  task automatic read_top(int address, output logic [31:0] value);
+    bit refused;
+    read_register(TOP_NODE, address, value, refused);
+    if (refused)
+      fail($sformatf("read of top address %02x refused", address));
+  endtask
+
+  // a top register access by the planned request
+  task automatic locked_access(int address, bit write, logic [31:0] data, output logic [31:0] value);
+    logic [RING_BITS-1:0] response;
+    bit answered;
+    ring_access_at(locked_ring_edge, TOP_NODE, address, write, data, response, answered);
+    value = response[31:0];
+    if (ring_sent_edge != locked_ring_edge || ring_sent_clk_edge != locked_clk_edge)
+      fail($sformatf("request left at ring edge %0d and clk edge %0d, planned for %0d and %0d", ring_sent_edge,
+                     ring_sent_clk_edge, locked_ring_edge, locked_clk_edge));
+    if (!answered || response[RING_ERROR_BIT])
+      fail($sformatf("access to top address %02x refused", address));
+    else if (write && value != data)
+      fail($sformatf("write to top address %02x echoed %h, sent %h", address, value, data));
+  endtask
+
+  task automatic locked_write(int address, logic [31:0] data, bit idle);
+    logic [31:0] value;
+    model.write_register(TOP_NODE, address, data, idle, edge_now);
+    locked_access(address, 1, data, value);
+    model.write_done(edge_now);
+  endtask
+
+  // offer a message so that the sequencer takes it at an edge
+  task automatic offer_at(update_t message, longint target);
+    if (edge_now >= target) begin
+      fail($sformatf("message due at edge %0d offered at %0d", target, edge_now));
+      return;
+    end
+    while (edge_now < target - 1)
+      @(cycle_done);
+    queue_update(message);
+  endtask
+
+  // With a lookup taken at every edge, a read of the lookup count holds the lookups taken up to
+  // four edges before its access edge.
+  task automatic measure_read_delay(output longint delay);
+    logic [31:0] count_before;
+    logic [31:0] value;
+    longint access;
+    read_top(REG_LOOKUP_COUNT, count_before);
+    burst_first = -1;
+    burst_key = count_key;
+    burst_on = 1;
+    cycles(4);
+    plan_locked_request();
+    locked_access(REG_LOOKUP_COUNT, 0, 32'h0, value);
+    burst_on = 0;
+    access = longint'(value - count_before) + burst_first + 3;
+    if (value == count_before || access - 4 >= burst_last)
+      fail($sformatf("lookup count read %0d, %0d before a burst from edge %0d to %0d", value, count_before, burst_first,
+                     burst_last));
+    delay = access - locked_clk_edge;
+    cycles(LOOKUP_LATENCY + 8);
+  endtask
+
+  // A write of the enable with one key looked up at every edge. Its access edge w follows from the
+  // first result with the new value (loaded at w + 1, for the lookup taken at w - 48), and the count
+  // must take the lookups from w - 2 on under the new value and those up to w - 3 under the old one.
+  task automatic enable_change(bit value, output longint delay);
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    longint first_new;
+    longint last_old;
+    longint access;
+    longint counted;
+    read_top(REG_LOOKUP_COUNT, count_before);
+    unwatch();
+    watch(count_key);
+    burst_first = -1;
+    burst_key = count_key;
+    burst_on = 1;
+    cycles(LOOKUP_LATENCY + 8);
+    plan_locked_request();
+    locked_write(REG_CONTROL, {31'b0, value}, 1);
+    cycles(8);
+    burst_on = 0;
+    cycles(LOOKUP_LATENCY + 8);
+    read_top(REG_LOOKUP_COUNT, count_after);
+    first_new = value ? watch_first_hit[0] : watch_first_miss[0];
+    last_old = value ? watch_last_miss[0] : watch_last_hit[0];
+    access = first_new + LOOKUP_LATENCY - 2;
+    counted = value ? burst_last - (access - 2) + 1 : access - 3 - burst_first + 1;
+    delay = access - locked_clk_edge;
+    $display("count_rules: enable %0d written at edge %0d, lookups from %0d to %0d, count %0d to %0d", value, access,
+             burst_first, burst_last, count_before, count_after);
+    if (first_new < 0 || last_old != first_new - 1)
+      fail($sformatf("enable %0d: results of the lookups from %0d to %0d change at %0d after the last old one at %0d",
+                     value, burst_first, burst_last, first_new, last_old));
+    else if (burst_first > access - 3 || burst_last < access - 2)
+      fail($sformatf("enable %0d written at edge %0d outside the lookups from %0d to %0d", value, access, burst_first,
+                     burst_last));
+    else if (count_after - count_before != 32'(counted))
+      fail($sformatf("enable %0d written at edge %0d: lookup count went from %0d to %0d, expected %0d more", value,
+                     access, count_before, count_after, counted));
+    unwatch();
+  endtask
+
+  task automatic lookups_while_disabled();
+    logic [31:0] count_before;
+    logic [31:0] during;
+    logic [31:0] count_after;
+    read_top(REG_LOOKUP_COUNT, count_before);
+    burst_key = count_key;
+    burst_on = 1;
+    cycles(150);
+    read_top(REG_LOOKUP_COUNT, during);
+    cycles(150);
+    burst_on = 0;
+    cycles(LOOKUP_LATENCY + 8);
+    read_top(REG_LOOKUP_COUNT, count_after);
+    if (during != count_before || count_after != count_before)
+      fail($sformatf("lookup count went %0d, %0d, %0d with the enable at 0", count_before, during, count_after));
+  endtask
+
+  // An own-location insert taken lead edges before the access edge of a count read shows in the
+  // read once lead exceeds the edges from taking the message to counting its error.
+  task automatic measure_error_delay(output int delay);
+    delay = -1;
+    for (int lead = 1; lead <= 8 && delay < 0; lead++) begin
+      logic [31:0] value;
+      longint target;
+      int count_before;
+      wait_settled();
+      count_before = model.error_count;
+      plan_locked_request();
+      target = locked_clk_edge + read_access_delay - lead;
+      fork
+        locked_access(REG_ERROR_COUNT, 0, 32'h0, value);
+        offer_at(own_location_insert(), target);
+      join
+      if (update_taken_edge != target)
+        fail($sformatf("message due at edge %0d taken at %0d", target, update_taken_edge));
+      if (value == count_before + 1)
+        delay = lead - 1;
+      else if (value != count_before)
+        fail($sformatf("error count read %0d with one message taken %0d edges before the read, expected %0d or %0d",
+                       value, lead, count_before, count_before + 1));
+    end
+    if (delay < 0)
+      fail("no own-location insert counted within 8 edges");
+    wait_settled();
+    check_register(TOP_NODE, REG_ERROR_COUNT, "after the own-location inserts");
+    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h4);
+    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
+  endtask
+
+  // A write of C at count_phase_ps, with an own-location insert taken lead edges before its access
+  // edge. The sequencer is idle in the cycle before the access edge only when lead is 0 or less.
+  task automatic committed_write_probe(int lead, string what);
+    longint target;
+    int committed;
+    int count;
+    bit taken;
+    wait_settled();
+    committed = (model.committed + 3) % VERSIONS;
+    taken = lead <= 0;
+    count = saturated(model.error_count + (taken ? 1 : 2));
+    plan_locked_request();
+    target = locked_clk_edge + write_access_delay - lead;
+    fork
+      locked_write(REG_COMMITTED, committed, taken);
+      offer_at(own_location_insert(), target);
+    join
+    if (update_taken_edge != target)
+      fail($sformatf("%s: message due at edge %0d taken at %0d", what, target, update_taken_edge));
+    if (taken)
+      manager.version = committed;
+    $display("count_rules: %s: write of C at edge %0d, message taken at %0d and counted at %0d", what,
+             locked_clk_edge + write_access_delay, target, target + error_delay);
+    if (model.error_count != count)
+      fail($sformatf("%s: the model counts %0d errors, expected %0d", what, model.error_count, count));
+    wait_settled();
+    check_register(TOP_NODE, REG_COMMITTED, what);
+    check_register(TOP_NODE, REG_UPDATE_ERROR, what);
+    expect_register(TOP_NODE, REG_ERROR_COUNT, count, '1, what);
+    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h14);
+    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
+  endtask
+
+  // a write of C while a batch is held open, with no message error near it
+  task automatic committed_write_while_open(string what);
+    update_t first;
+    update_t last;
+    int earlier;
+    int count;
+    manager.open_group();
+    void'(manager.insert(manager.add_key(), random.below(SEGMENTS), 0, first));
+    void'(manager.insert(manager.add_key(), random.below(SEGMENTS), 0, last));
+    last.last = 1;
+    manager.close_group();
+    earlier = model.message_writes_seen;
+    queue_update(first);
+    queue_update(last, 1000000);
+    wait_written(earlier + 1);
+    cycles(20);
+    count = saturated(model.error_count + 1);
+    write_register(TOP_NODE, REG_COMMITTED, (model.committed + 5) % VERSIONS);
+    if (model.error_count != count)
+      fail($sformatf("%s: the model counts %0d errors, expected %0d", what, model.error_count, count));
+    check_register(TOP_NODE, REG_COMMITTED, what);
+    check_register(TOP_NODE, REG_UPDATE_ERROR, what);
+    expect_register(TOP_NODE, REG_ERROR_COUNT, count, '1, what);
+    update_gap_left = 0;
+    wait_settled();
+    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h10);
+    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
+  endtask
+
+  // own-location inserts offered at every edge until the count reaches a value
+  task automatic count_errors_to(int target);
+    int messages;
+    int queued;
+    longint start;
+    wait_settled();
+    messages = target - model.error_count;
+    queued = 0;
+    start = edge_now;
+    while (queued < messages || update_queue.size() > 0) begin
+      while (update_queue.size() < 4 && queued < messages) begin
+        queue_update(own_location_insert());
+        queued++;
+      end
+      cycles(1);
+    end
+    $display("count_rules: %0d own-location inserts taken in %0d cycles", messages, update_taken_edge - start);
+    wait_settled();
+    expect_register(TOP_NODE, REG_ERROR_COUNT, target, '1, "after a stream of own-location inserts");
+    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h4);
+  endtask
+
+  task automatic run_count_rules();
+    int index;
+    longint delay;
+    configure('1, 6, 1);
+    preload(16);
+    set_enable(1);
+    index = manager.random_present();
+    count_key = manager.entries[index].key;
+    count_phase_ps = quiet_phase();
+
+    // access edges of locked requests, and the lookup count across enable changes
+    measure_read_delay(read_access_delay);
+    enable_change(0, write_access_delay);
+    lookups_while_disabled();
+    enable_change(1, delay);
+    if (delay != write_access_delay)
+      fail($sformatf("locked writes took %0d and %0d edges to their access edge", write_access_delay, delay));
+    measure_read_delay(delay);
+    if (delay != read_access_delay)
+      fail($sformatf("locked reads took %0d and %0d edges to their access edge", read_access_delay, delay));
+    $display("count_rules: phase %0d ps, reads act %0d and writes %0d edges after they leave", count_phase_ps,
+             read_access_delay, write_access_delay);
+
+    // error bit 4 alone, then on each side of the idle boundary of a write of C
+    check_register(TOP_NODE, REG_ERROR_COUNT, "before any error");
+    committed_write_while_open("write of C while a batch is open");
+    measure_error_delay(error_delay);
+    $display("count_rules: an own-location insert taken at edge m is counted at m + %0d", error_delay);
+    committed_write_probe(1, "message one edge before the write of C");
+    committed_write_probe(0, "message at the edge of the write of C");
+
+    // both errors at one edge: error bit 4 at w + 1, the message taken at w + 1 - error_delay
+    if (error_delay < 2)
+      fail($sformatf("a message counted %0d edges after it is taken cannot meet error bit 4", error_delay));
+    committed_write_probe(error_delay - 1, "message error and bit 4 at one edge");
+
+    // saturation
+    count_errors_to(16'hfffe);
+    committed_write_probe(error_delay - 1, "message error and bit 4 at one edge from 0xfffe");
+    committed_write_probe(0, "message error at 0xffff");
+    committed_write_while_open("bit 4 at 0xffff");
+    committed_write_probe(error_delay - 1, "message error and bit 4 at one edge at 0xffff");
+  endtask
+
   initial begin
     wait (started);
     power_up();
@@ -2411,6 +2801,7 @@ module tsu_tb;
       "updates": run_updates();
       "counterexamples": run_counterexamples();
       "neighbours": run_neighbours();
+      "count_rules": run_count_rules();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
