diff --git a/rtl/dts_sched.sv b/rtl/dts_sched.sv
index 930938f..86bfe3a 100644
--- a/rtl/dts_sched.sv
+++ b/rtl/dts_sched.sv
@@ -77,6 +77,20 @@ module dts_sched
   logic                 pointer_clk_1;
   logic [7:0]           chosen_message;
   logic                 grant_class;
+  logic [1:0]           class_1_count;
+
+  // Keep the bar and the gates that it enters as nets of their own, so that
+  // found_1 and proceed each meet the bar in one gate that can drive their
+  // loads, and the grant select takes the inverted class-1 choice straight
+  // from its NAND.
+  (* keep *)
+  logic                 class_1_allowed;
+  (* keep *)
+  logic                 class_1_withheld;
+  (* keep *)
+  logic                 class_1_chosen;
+  (* keep *)
+  logic                 search_1_enable;
 
   // groups above a one-hot group
   function automatic logic [15:0] after_group(input logic [15:0] group);
@@ -164,7 +178,7 @@ module dts_sched
     .pointer_select(pointer_select_1),
     .groups_after  (pointer_after_1),
     .pointer_member(pointer_member_1),
-    .enable        (proceed),
+    .enable        (search_1_enable),
     .found         (found_1),
     .grant         (grant_1),
     .grant_group   (group_1),
@@ -184,16 +198,38 @@ module dts_sched
     .grant_member  (member_0)
   );
 
-  // Select the class after both searches, class 1 first. Gating the class-0
-  // search with found_1 put the 256-input OR of class 1 in series with the
-  // whole class-0 search. Now found_1 meets the class-0 grant only at the end.
-  assign grant_select = grant_1 | (grant_0 & {MESSAGES{!found_1}});
+  // Select the class after both searches, class 1 first unless it is barred.
+  // Gating the class-0 search with found_1 put the 256-input OR of class 1 in
+  // series with the whole class-0 search. Now found_1 meets the class-0 grant
+  // only at the end.
+  // Decode the bar from the count's flops alone, to keep found_0 out of the
+  // class-1 grant gates. A barred cycle with no class-0 message waiting then
+  // grants nothing.
+  assign class_1_allowed = class_1_count != 2'd3;
+  assign class_1_withheld = !(found_1 && class_1_allowed);
+  assign class_1_chosen = !class_1_withheld;
+
+  // The class-1 grant is withheld through its search's enable, which gates only
+  // the grant vector at the search's output, so the 256 grant-select gates of
+  // the base keep their form and take class_1_withheld in place of !found_1.
+  assign search_1_enable = proceed && class_1_allowed;
+  assign grant_select = grant_1 | (grant_0 & {MESSAGES{class_1_withheld}});
+
+  // count class-1 grants made while class 0 waits
+  always_ff @(posedge clk) begin
+    if (reset_q)
+      class_1_count <= 2'd0;
+    else if (proceed && class_1_chosen && found_0)
+      class_1_count <= class_1_count + 2'd1;
+    else if (proceed && (found_1 || found_0))
+      class_1_count <= 2'd0;
+  end
 
   // encode the granted message
   always_comb begin
-    chosen_message = found_1 ? {4'd0, member_1} : {4'd0, member_0};
+    chosen_message = class_1_chosen ? {4'd0, member_1} : {4'd0, member_0};
     for (int g = 0; g < 16; g++) begin
-      if (found_1 ? group_1[g] : group_0[g])
+      if (class_1_chosen ? group_1[g] : group_0[g])
         chosen_message[7:4] |= 4'(g);
     end
   end
@@ -212,14 +248,14 @@ module dts_sched
   // move the class pointers
   dts_clock_gate u_pointer_gate_1 (
     .clk        (clk),
-    .enable     (reset_q || (proceed && found_1)),
+    .enable     (reset_q || (proceed && class_1_chosen)),
     .test_enable(test_enable),
     .gated_clk  (pointer_clk_1)
   );
 
   dts_clock_gate u_pointer_gate_0 (
     .clk        (clk),
-    .enable     (reset_q || (proceed && !found_1 && found_0)),
+    .enable     (reset_q || (proceed && !class_1_chosen && found_0)),
     .test_enable(test_enable),
     .gated_clk  (pointer_clk_0)
   );
@@ -257,13 +293,13 @@ module dts_sched
     if (reset_q)
       grant_valid <= 1'b0;
     else
-      grant_valid <= proceed && (found_1 || found_0);
+      grant_valid <= proceed && (class_1_chosen || found_0);
   end
 
   always_ff @(posedge clk) begin
     grant_message <= chosen_message;
     grant_lane <= lane_choice;
-    grant_class <= found_1;
+    grant_class <= class_1_chosen;
   end
 
   // Look the datatype and quantum up behind the grant register, so that the
