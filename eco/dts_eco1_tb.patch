diff -ruN a/tb/dts_tb.sv b/tb/dts_tb.sv
--- a/tb/dts_tb.sv
+++ b/tb/dts_tb.sv
@@ -61,6 +61,7 @@
   logic [15:0]  scan_out;
 
   string       test;
+  int          share_run_max;
   longint      cycle_budget;
   int unsigned errors;
   shape_t      shapes [256];
@@ -593,6 +594,15 @@
     note("lanes released with 8 class 0 and 8 class 1 messages waiting");
     wait_idle(20000);
 
+`ifdef BENCH_CLASS_SHARE
+    // class 1 takes three grants of four while class 0 waits, from a count of 0 after the fillers
+    first_class_0 = u_scoreboard.quantum_order.size();
+    foreach (u_scoreboard.quantum_order[i])
+      if (u_scoreboard.quantum_order[i] >= 16 && u_scoreboard.quantum_order[i] < 32 && i < first_class_0)
+        first_class_0 = i;
+    expect_classes("classes", first_class_0, "1110111011");
+    check_share("classes", 0, first_class_0, u_scoreboard.quantum_order.size(), 16, 16, 0);
+`else
     // class 1 goes strictly first
     first_class_0 = u_scoreboard.quantum_order.size();
     last_class_1 = -1;
@@ -605,6 +615,7 @@
     note($sformatf("last class 1 quantum at %0d, first waiting class 0 quantum at %0d", last_class_1, first_class_0));
     if (last_class_1 < 0 || last_class_1 > first_class_0)
       fail("a waiting class 0 message went ahead of a waiting class 1 message");
+`endif
 
     // quanta against limits in both classes
     set_quanta(2, 7);
@@ -758,6 +769,280 @@
                    observed[0]));
   endfunction
 
+  // Class 1 share. A lane holds its current quantum and the next, so eight messages at
+  // most have a quantum in flight, and one more is allowed for the grant register.
+  localparam int SHARE_GRANTS = 3;
+  localparam int IN_FLIGHT_MAX = 9;
+
+  // Check a window of the grant order against the class 1 share. Quanta from
+  // history up to first were granted before the window, the given messages were all
+  // active at its start, and count is the share count at its start, or -1 if unknown.
+  // A class surely waits at a grant when one of its messages has not been granted
+  // yet, or when more of its messages are still to come than can be in flight.
+  function automatic void check_share(input string label, input int history, input int first, input int last,
+                                      input int first_message, input int messages, input int count);
+    int identifiers [$];
+    int first_index [$];
+    int last_index [$];
+    bit classes [$];
+    bit waits [2];
+    int fresh [2];
+    int later [2];
+    int message;
+    int position;
+    int run;
+    int violations;
+    int judged;
+    string text;
+
+    // first and last quantum of each message, where a message never granted has its first after the window
+    for (int m = first_message; m < first_message + messages; m++) begin
+      identifiers.push_back(m);
+      first_index.push_back(last);
+      last_index.push_back(-1);
+      classes.push_back(u_scoreboard.messages[m].message_class);
+    end
+    for (int i = history; i < last; i++) begin
+      message = u_scoreboard.quantum_order[i];
+      position = -1;
+      foreach (identifiers[k])
+        if (identifiers[k] == message)
+          position = k;
+      if (position < 0) begin
+        identifiers.push_back(message);
+        first_index.push_back(i);
+        last_index.push_back(i);
+        classes.push_back(u_scoreboard.messages[message].message_class);
+      end else begin
+        if (first_index[position] == last)
+          first_index[position] = i;
+        last_index[position] = i;
+      end
+    end
+
+    run = 0;
+    violations = 0;
+    judged = 0;
+    for (int i = first; i < last; i++) begin
+      message = u_scoreboard.quantum_order[i];
+      for (int c = 0; c < 2; c++) begin
+        fresh[c] = 0;
+        later[c] = 0;
+      end
+      foreach (identifiers[k]) begin
+        if (first_index[k] > i)
+          fresh[classes[k]]++;
+        if (last_index[k] > i)
+          later[classes[k]]++;
+      end
+      for (int c = 0; c < 2; c++)
+        waits[c] = fresh[c] != 0 || later[c] > IN_FLIGHT_MAX;
+
+      if (waits[0] && waits[1])
+        judged++;
+      if (u_scoreboard.messages[message].message_class) begin
+        if (waits[0] && (run >= SHARE_GRANTS || count >= SHARE_GRANTS)) begin
+          violations++;
+          if (violations == 1)
+            text = $sformatf("quantum %0d (message %0d) is a class 1 grant after %0d more while class 0 waits",
+                             i - first, message, count >= 0 ? count : run);
+        end
+        if (waits[0]) begin
+          run++;
+          count = count >= 0 ? count + 1 : -1;
+        end else begin
+          run = 0;
+          count = -1;
+        end
+        if (run > share_run_max)
+          share_run_max = run;
+      end else begin
+        if (waits[1] && count >= 0 && count < SHARE_GRANTS) begin
+          violations++;
+          if (violations == 1)
+            text = $sformatf("quantum %0d (message %0d) is a class 0 grant after %0d class 1 grants while class 1 waits",
+                             i - first, message, count);
+        end
+        run = 0;
+        count = 0;
+      end
+    end
+
+    if (violations != 0)
+      fail($sformatf("%s: %0d grants break the class 1 share, first %s", label, violations, text));
+    note($sformatf("%s: %0d quanta, %0d of them granted while both classes surely waited", label, last - first,
+                   judged));
+  endfunction
+
+  // compare the classes of the first quanta of a window with a pattern of 0 and 1
+  function automatic void expect_classes(input string label, input int first, input string pattern);
+    string seen;
+    seen = "";
+    for (int i = first; i < first + pattern.len() && i < u_scoreboard.quantum_order.size(); i++)
+      seen = {seen, u_scoreboard.messages[u_scoreboard.quantum_order[i]].message_class ? "1" : "0"};
+    if (seen != pattern)
+      fail($sformatf("%s: classes in grant order %s, expected %s", label, seen, pattern));
+    else
+      note($sformatf("%s: classes in grant order %s", label, seen));
+  endfunction
+
+  // Fill every lane with eight one-quantum messages of one class while the host
+  // takes no reads, so that the messages started next all wait together. Each
+  // filler quantum takes 16 reads, which the read queue cannot absorb.
+  task automatic hold_lanes(input bit message_class, input int first_message, output int history);
+    wait_idle(20000);
+    history = u_scoreboard.quantum_order.size();
+    u_host.ready_percent = 0;
+    for (int i = 0; i < 8; i++)
+      start_message(first_message + i, 8, message_class, 4, 1, 64'h2100_0000 + (first_message + i) * 64'h1000);
+    wait_cycles(200);
+  endtask
+
+  // release the lanes once every command is taken, and find the first quantum after the fillers
+  task automatic release_lanes(input int history, input int first_message, output int first);
+    int message;
+    while (!u_command.idle())
+      @(negedge clk);
+    wait_cycles(20);
+    u_host.ready_percent = 100;
+    while (u_scoreboard.quantum_order.size() < history + 9)
+      @(negedge clk);
+    first = history + 8;
+    for (int i = history; i < first; i++) begin
+      message = u_scoreboard.quantum_order[i];
+      if (message < first_message || message >= first_message + 8)
+        fail($sformatf("quantum %0d after the release is of message %0d, not a filler", i - history, message));
+    end
+  endtask
+
+  // long messages of both classes, many more than the lanes hold
+  task automatic start_long_messages(input int first_message, input int count, input int unsigned elements,
+                                     input longint unsigned base);
+    for (int i = 0; i < count; i++) begin
+      start_message(first_message + i, 1, 1'b0, i % 3 == 0 ? 1 : 2, elements, base + i * 64'h1_0000);
+      start_message(first_message + count + i, 1, 1'b1, i % 4 == 3 ? 2 : 1, elements,
+                    base + (count + i) * 64'h1_0000);
+    end
+  endtask
+
+  task automatic test_share();
+    int history;
+    int first;
+    int last;
+    int class_1_only;
+
+    u_host.latency_min = 8;
+    u_host.latency_max = 32;
+    register_datatype(1, dense_shape());
+    register_datatype(7, make_shape(64, 1, 0, 1, 0, 1, 0, 64));
+    register_datatype(8, make_shape(16, 16, 64, 1, 0, 1, 0, 1024));
+    share_run_max = 0;
+
+    // long messages of both classes behind class 0 fillers, which leave the count at 0
+    hold_lanes(1'b0, 0, history);
+    start_long_messages(16, 16, 1, 64'h2200_0000);
+    release_lanes(history, 0, first);
+    note("16 class 0 and 16 class 1 messages of 8 to 16 quanta released together");
+    wait_idle(40000);
+    expect_classes("long messages", first, "111011101110");
+    check_share("long messages", history, first, u_scoreboard.quantum_order.size(), 16, 32, 0);
+
+    // Class 1 alone takes every grant. The 38 grants up to the next release, fillers
+    // included, leave 2 in a count that would wrap and 3 in one that would saturate.
+    history = u_scoreboard.quantum_order.size();
+    for (int i = 0; i < 5; i++)
+      start_message(48 + i, 1, 1'b1, 3, 1, 64'h2300_0000 + i * 64'h1_0000);
+    wait_idle(20000);
+    class_1_only = 0;
+    for (int i = history; i < u_scoreboard.quantum_order.size(); i++)
+      if (u_scoreboard.messages[u_scoreboard.quantum_order[i]].message_class)
+        class_1_only++;
+    if (class_1_only != u_scoreboard.quantum_order.size() - history)
+      fail("a class 0 quantum left while only class 1 messages were started");
+    if (class_1_only != 30)
+      fail($sformatf("%0d class 1 quanta while class 0 is idle, expected 30", class_1_only));
+    note($sformatf("%0d class 1 quanta granted while class 0 is idle", class_1_only));
+
+    // Class 1 fillers granted while class 0 is idle clear the count, so class 0 gets the fourth grant.
+    hold_lanes(1'b1, 56, history);
+    for (int i = 0; i < 4; i++)
+      start_message(64 + i, 7, 1'b0, 1, 1, 64'h2400_0000 + i * 64'h1000);
+    for (int i = 0; i < 8; i++)
+      start_message(68 + i, 7, 1'b1, 1, 1, 64'h2500_0000 + i * 64'h1000);
+    release_lanes(history, 56, first);
+    wait_idle(20000);
+    expect_classes("class 0 after idle", first, "111011101100");
+    check_share("class 0 after idle", history, first, u_scoreboard.quantum_order.size(), 64, 12, 0);
+
+    // ring resets while the count runs
+    hold_lanes(1'b0, 80, history);
+    start_long_messages(88, 16, 2, 64'h2600_0000);
+    release_lanes(history, 80, first);
+    for (int reset = 0; reset < 4; reset++) begin
+      wait_cycles(120 + 37 * reset);
+      note("ring reset while the count runs");
+      ring_reset(3 + reset);
+    end
+    wait_idle(40000);
+    check_share("ring resets", history, first, u_scoreboard.quantum_order.size(), 88, 32, 0);
+
+    // A table write that meets a grant blocks every bank for a cycle. Nothing
+    // waits then, so the count must hold through it.
+    hold_lanes(1'b0, 184, history);
+    start_long_messages(192, 16, 2, 64'h2a00_0000);
+    release_lanes(history, 184, first);
+    for (int registration = 0; registration < 8; registration++) begin
+      wait_cycles(40 + 17 * registration);
+      note("datatype registered while the count runs");
+      register_datatype(9 + registration % 2, make_shape(16, 4 + registration, 32, 1, 0, 1, 0, 512));
+    end
+    wait_idle(40000);
+    check_share("registrations", history, first, u_scoreboard.quantum_order.size(), 192, 32, 0);
+
+    // Crowd bank 0 so that its writeback queue blocks it, with all of class 0
+    // there and a few class 1 messages in bank 1. A barred cycle that finds
+    // bank 0 blocked must grant nothing, and message 0 is left idle so that a
+    // stray grant shows as a beat of an inactive message. The bench cannot see
+    // when a bank blocks, so the share is not judged here.
+    history = u_scoreboard.quantum_order.size();
+    for (int i = 0; i < 16; i++) begin
+      start_message(4 * i + 4, 7, 1'b0, 1, 8, 64'h2b00_0000 + i * 64'h1_0000);
+      start_message(4 * i + 68, 7, 1'b1, 1, 8, 64'h2c00_0000 + i * 64'h1_0000);
+    end
+    for (int i = 0; i < 4; i++)
+      start_message(4 * i + 129, 7, 1'b1, 1, 64, 64'h2d00_0000 + i * 64'h1_0000);
+    wait_idle(40000);
+    note($sformatf("blocked bank: %0d quanta arrived whole", u_scoreboard.quantum_order.size() - history));
+
+    // A core reset while the count runs. Only grants made in the window can be judged.
+    hold_lanes(1'b0, 120, history);
+    start_long_messages(128, 16, 2, 64'h2700_0000);
+    release_lanes(history, 120, first);
+    wait_cycles(300);
+    last = u_scoreboard.quantum_order.size();
+    note("core reset while the count runs");
+    core_reset(8);
+    check_share("before the core reset", history, first, last, 128, 32, 0);
+    register_datatype(1, dense_shape());
+    register_datatype(7, make_shape(64, 1, 0, 1, 0, 1, 0, 64));
+    register_datatype(8, make_shape(16, 16, 64, 1, 0, 1, 0, 1024));
+    wait_cycles(200);
+
+    // The first grant after a core reset finds at most one message active and clears
+    // the count by itself, so the pattern shows a count of 0 but cannot tell the reset's own clear.
+    hold_lanes(1'b0, 160, history);
+    for (int i = 0; i < 8; i++) begin
+      start_message(168 + i, 7, 1'b0, 1, 1, 64'h2800_0000 + i * 64'h1000);
+      start_message(176 + i, 7, 1'b1, 1, 1, 64'h2900_0000 + i * 64'h1000);
+    end
+    release_lanes(history, 160, first);
+    wait_idle(20000);
+    expect_classes("after the core reset", first, "1110111011000000");
+    check_share("after the core reset", history, first, u_scoreboard.quantum_order.size(), 168, 16, 0);
+
+    $display("FIGURE eco1_class1_run_max %0d", share_run_max);
+  endtask
+
   task automatic test_starve();
     longint unsigned beats_before;
     u_builder.delay_min = 20;
@@ -1906,6 +2191,10 @@
         cycle_budget = 60000;
         test_ring_reset();
       end
+      "share": begin
+        cycle_budget = 40000;
+        test_share();
+      end
       default:
         fail($sformatf("unknown test %s", test));
     endcase
