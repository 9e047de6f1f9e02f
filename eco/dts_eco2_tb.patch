diff -ruN a/tb/dts_tb.sv b/tb/dts_tb.sv
--- a/tb/dts_tb.sv
+++ b/tb/dts_tb.sv
@@ -776,7 +776,7 @@
     for (int round = 0; round < 8; round++) begin
       u_builder.hold = 1'b1;
       wait_cycles(400);
-      if (u_builder.count != 1 && u_scoreboard.active_count() != 0)
+      if (u_builder.count != u_builder.threshold - 1 && u_scoreboard.active_count() != 0)
         fail($sformatf("payload stops at a credit count of %0d with data waiting", u_builder.count));
       u_builder.hold = 1'b0;
       wait_cycles($urandom_range(200, 50));
@@ -793,20 +793,116 @@
       fail("the credit count never reached 255");
     expect_counter(REGISTER_CREDIT_OVERFLOW, u_builder.overflows);
 
-    // a full count sends 254 beats and stops
+    // a full count sends 256 less the threshold beats and stops
     u_builder.delay_min = 1000000;
     u_builder.delay_max = 1000000;
     beats_before = u_scoreboard.beats;
     start_message(20, 1, 1'b0, 0, 25, 64'h0b00_0000);
     wait_cycles(1500);
-    if (u_scoreboard.beats - beats_before != 254)
-      fail($sformatf("%0d beats sent from a full count, expected 254", u_scoreboard.beats - beats_before));
+    if (u_scoreboard.beats - beats_before != 256 - u_builder.threshold)
+      fail($sformatf("%0d beats sent from a full count, expected %0d", u_scoreboard.beats - beats_before,
+                     256 - u_builder.threshold));
     u_builder.delay_min = 1;
     u_builder.delay_max = 1;
     u_builder.give(16);
     wait_idle(20000);
   endtask
 
+  // Check that each credit since the mark let exactly one beat go, three cycles after it.
+  function automatic void expect_beat_cycles(input string label);
+    int count;
+    count = u_builder.credit_cycles.size();
+    if (u_builder.beat_cycles.size() != count) begin
+      fail($sformatf("%s: %0d beats after %0d credits at a count of 3", label, u_builder.beat_cycles.size(), count));
+      return;
+    end
+    foreach (u_builder.credit_cycles[i]) begin
+      if (u_builder.beat_cycles[i] != u_builder.credit_cycles[i] + 3) begin
+        fail($sformatf("%s: credit %0d returned in cycle %0d, its beat in cycle %0d, expected %0d", label, i,
+                       u_builder.credit_cycles[i], u_builder.beat_cycles[i], u_builder.credit_cycles[i] + 3));
+        return;
+      end
+    end
+    note($sformatf("%s: each of %0d beats three cycles after its credit", label, count));
+  endfunction
+
+  // return credits and wait for the stall to settle
+  task automatic return_credits(input int unsigned credits, input int settle);
+    u_builder.credit_cycles.delete();
+    u_builder.beat_cycles.delete();
+    u_builder.give(credits);
+    wait_cycles(credits + settle);
+  endtask
+
+  task automatic test_credit_stall();
+    longint unsigned beats_before;
+
+    // the builder withholds the credits of sent beats and returns them only when told
+    u_builder.threshold = 4;
+    u_builder.exact = 1'b1;
+    u_builder.delay_min = 1000000;
+    u_builder.delay_max = 1000000;
+    u_host.latency_min = 1;
+    u_host.latency_max = 4;
+    register_datatype(1, dense_shape());
+    start_message(0, 1, 1'b0, 0, 8, 64'h3000_0000);
+    wait_cycles(300);
+    if (u_scoreboard.beats != 0)
+      fail($sformatf("%0d beats sent with no credit", u_scoreboard.beats));
+
+    // up to three credits, one at a time, send nothing
+    for (int credit = 1; credit <= 3; credit++) begin
+      return_credits(1, 200);
+      if (u_scoreboard.beats != 0)
+        fail($sformatf("%0d beats sent at a credit count of %0d", u_scoreboard.beats, credit));
+      if (u_builder.count != credit)
+        fail($sformatf("builder count %0d after %0d credits", u_builder.count, credit));
+    end
+    note("no beat at credit counts of 1, 2 and 3");
+
+    // the fourth credit sends one beat, and the payload stops again at 3
+    return_credits(1, 200);
+    expect_beat_cycles("fourth credit");
+    for (int round = 0; round < 4; round++) begin
+      return_credits(1, 50 + 20 * round);
+      expect_beat_cycles("single credit at a count of 3");
+    end
+    if (u_builder.count != 3)
+      fail($sformatf("payload stops at a credit count of %0d", u_builder.count));
+
+    // bursts of credits send one beat each and stop at 3
+    return_credits(6, 100);
+    expect_beat_cycles("burst of 6 credits");
+    return_credits(40, 100);
+    expect_beat_cycles("burst of 40 credits");
+    if (u_builder.count != 3)
+      fail($sformatf("payload stops at a credit count of %0d after the bursts", u_builder.count));
+
+    // After a core reset the credits offered in cycles 2 to 5 leave a count of 3,
+    // because the one of cycle 2 is not counted.
+    u_builder.entries = 4;
+    u_builder.first_edge = 2;
+    note("core reset with credits offered from cycle 2");
+    core_reset(8);
+    register_datatype(1, dense_shape());
+    start_message(1, 1, 1'b1, 0, 4, 64'h3100_0000);
+    beats_before = u_scoreboard.beats;
+    wait_cycles(400);
+    if (u_scoreboard.beats != beats_before)
+      fail($sformatf("%0d beats sent at a credit count of 3 after reset", u_scoreboard.beats - beats_before));
+    if (u_builder.count != 3)
+      fail($sformatf("builder count %0d after reset, expected 3", u_builder.count));
+    return_credits(1, 200);
+    expect_beat_cycles("first credit after reset");
+
+    // drain with credits that come back at once
+    u_builder.delay_min = 1;
+    u_builder.delay_max = 4;
+    u_builder.give(16);
+    wait_idle(20000);
+    $display("FIGURE eco2_min_credits_at_send %0d", u_builder.lowest_count);
+  endtask
+
   task automatic test_inject();
     localparam int CORRUPTED = 40;
 
@@ -1111,8 +1207,8 @@
     expect_counter(REGISTER_BAD_COMMAND, 1);
     wait_cycles(200);
 
-    // reset in mid-traffic, with credits offered in cycles 2 and 3 after it
-    u_builder.entries = 2;
+    // reset in mid-traffic, with credits offered from cycle 2 after it
+    u_builder.entries = u_builder.threshold;
     u_builder.first_edge = 2;
     u_builder.delay_min = 1000000;
     u_builder.delay_max = 1000000;
@@ -1131,18 +1227,19 @@
     u_command.first_edge = 0;
     wait_cycles(800);
 
-    // only the credit of cycle 3 counts, so one more lets exactly one beat go
+    // the credit of cycle 2 is not counted, so one more lets exactly one beat go
     u_host.latency_min = 1;
     u_host.latency_max = 1;
     beats_before = u_scoreboard.beats;
     start_message(20, 1, 1'b0, 0, 1, 64'h1200_0000);
     wait_cycles(300);
     if (u_scoreboard.beats != beats_before)
-      fail("a beat left with one credit counted after reset");
+      fail($sformatf("a beat left with %0d credits counted after reset", u_builder.threshold - 1));
     u_builder.give(1);
     wait_cycles(300);
     if (u_scoreboard.beats - beats_before != 1)
-      fail($sformatf("%0d beats left with two credits after reset, expected 1", u_scoreboard.beats - beats_before));
+      fail($sformatf("%0d beats left with %0d credits after reset, expected 1", u_scoreboard.beats - beats_before,
+                     u_builder.threshold));
     u_builder.delay_min = 1;
     u_builder.delay_max = 1;
     u_builder.give(14);
@@ -1268,7 +1365,7 @@
 
   // One credit in every cycle from cycle 0 of a reset to cycle 7 after its rise, and
   // none for the beats that follow. Only the credits that the design counts after
-  // the reset let beats go, one beat fewer than their number, so the beats give the
+  // the reset let beats go, the threshold less one fewer than their number, so the beats give the
   // first cycle whose credit counts.
   task automatic probe_core_credits(input int edges);
     longint unsigned beats_before;
@@ -1286,7 +1383,7 @@
     register_datatype(1, dense_shape());
     start_message(60, 1, 1'b0, 4, 2, 64'h3800_0000 + edges * 64'h10_0000);
     wait_cycles(400);
-    counted = int'(u_scoreboard.beats - beats_before) + 1;
+    counted = int'(u_scoreboard.beats - beats_before) + int'(u_builder.threshold) - 1;
     first = edges + 7 - counted + 1;
     rise = edges == 1 ? 2 : edges;
     $display("RESET core %0d edge%s: %0d credits offered in cycles 0 to %0d, %0d beats left, so credits count from cycle %0d (%0d after the first edge that samples rst_n high, %0d after the rise's edge 0)",
@@ -1844,6 +1941,8 @@
     // the starvation run keeps six builder entries from the first reset
     if (test == "starve")
       u_builder.entries = 6;
+    if (test == "credit_stall")
+      u_builder.entries = 0;
 
     fork
       begin
@@ -1906,6 +2005,10 @@
         cycle_budget = 60000;
         test_ring_reset();
       end
+      "credit_stall": begin
+        cycle_budget = 20000;
+        test_credit_stall();
+      end
       default:
         fail($sformatf("unknown test %s", test));
     endcase
diff -ruN a/tb/dts_tb_builder.sv b/tb/dts_tb_builder.sv
--- a/tb/dts_tb_builder.sv
+++ b/tb/dts_tb_builder.sv
@@ -20,6 +20,8 @@
   int unsigned delay_min;
   int unsigned delay_max;
   bit          hold;
+  int unsigned threshold;
+  bit          exact;
 
   // one credit in each cycle from probe_first to probe_last of the next core reset
   bit          probe_armed;
@@ -38,12 +40,27 @@
   int unsigned credits;
   int unsigned errors;
 
+  // credits as the stall counts them, each first allowing a beat three cycles after its port cycle
+  longint      counted_cycles [$];
+  int          stall_count;
+  longint      credit_cycles [$];
+  longint      beat_cycles [$];
+  int unsigned lowest_count;
+
   initial begin
     entries = 16;
     first_edge = 4;
     delay_min = 1;
     delay_max = 1;
     hold = 1'b0;
+`ifdef BENCH_CREDIT_THRESHOLD
+    threshold = `BENCH_CREDIT_THRESHOLD;
+`else
+    threshold = 2;
+`endif
+    exact = 1'b0;
+    stall_count = 0;
+    lowest_count = 255;
     probe_armed = 1'b0;
     probe_seen = 1'b0;
     probe_first = 0;
@@ -94,8 +111,8 @@
     if (probe_armed && probe_seen && fall_edge >= probe_last)
       probe_armed = 1'b0;
 
-    // no beat may leave below two credits
-    if (checking && pay_valid && count < 2)
+    // no beat may leave below the threshold
+    if (checking && pay_valid && count < threshold)
       fail($sformatf("beat sent at a credit count of %0d", count));
 
     if (fall_edge >= 2 && (!core_level || fall_edge <= 3 || !checking)) begin
@@ -103,6 +120,8 @@
       initial_left = entries;
       returns.delete();
       count = 0;
+      counted_cycles.delete();
+      stall_count = 0;
       crd_valid <= probe_now;
       if (probe_now) begin
         probe_given++;
@@ -111,6 +130,23 @@
     end else if (!core_level && !checking) begin
       crd_valid <= 1'b0;
     end else begin
+      if (pay_valid && count < lowest_count)
+        lowest_count = count;
+
+      // Judge each beat by the credits returned up to three cycles before it, less
+      // the beats before it. The model leaves out the saturation at 255.
+      while (counted_cycles.size() != 0 && counted_cycles[0] <= cycle - 3) begin
+        void'(counted_cycles.pop_front());
+        stall_count++;
+      end
+      if (exact && pay_valid && stall_count < int'(threshold))
+        fail($sformatf("beat sent at a stall count of %0d", stall_count));
+      if (pay_valid) begin
+        stall_count--;
+        if (exact)
+          beat_cycles.push_back(cycle);
+      end
+
       // collect credits of consumed beats
       for (int i = returns.size() - 1; i >= 0; i--) begin
         if (returns[i] <= cycle) begin
@@ -134,6 +170,10 @@
 
       // credits count from cycle 3 after reset, and the 8-bit count saturates
       counted = (give_now || probe_now) && !closed;
+      if (counted)
+        counted_cycles.push_back(cycle);
+      if (counted && exact)
+        credit_cycles.push_back(cycle);
       next = int'(count) + (counted ? 1 : 0) - (pay_valid ? 1 : 0);
       if (next > 255) begin
         overflows++;
