diff --git a/rtl/mhc_apb.sv b/rtl/mhc_apb.sv
index d299e6f..3d8c80f 100644
--- a/rtl/mhc_apb.sv
+++ b/rtl/mhc_apb.sv
@@ -44,7 +44,7 @@ module mhc_apb #(
   input  logic        event_drain
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D48_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4D48_4302;
   localparam logic [31:0] PARAM    = {16'd256, 8'd8, 8'(RANKS)};
   localparam int          COUNTERS = 13;
 
diff --git a/rtl/mhc_insert.sv b/rtl/mhc_insert.sv
index 9884193..a47db9d 100644
--- a/rtl/mhc_insert.sv
+++ b/rtl/mhc_insert.sv
@@ -80,7 +80,11 @@ module mhc_insert #(
   logic                    farther_at_n;
   logic                    farther_below_n;
   logic [31:0]             distance_below_n;
+  logic                    behind_opaque;
+  logic [RANKS-1:0]        rank_opaque;
   logic                    discard;
+  logic                    opaque_insert;
+  logic [3:0]              opaque_count;
   logic [3:0]              count_next;
   logic                    count_reaches_n;
   logic                    cull_next;
@@ -179,6 +183,7 @@ module mhc_insert #(
   for (genvar i = 0; i < RANKS; i++) begin : g_rank
     assign above_count[i]   = 4'(i) >= count_in;
     assign rank_distance[i] = ranks[i][31:0];
+    assign rank_opaque[i]   = ranks[i][88];
 
     if (i == 0) begin : g_first
       assign lower_rank[i]    = compare_record_q;
@@ -225,22 +230,42 @@ module mhc_insert #(
     end
   end
 
-  assign discard    = !farther_at_n;
-  assign count_next = discard            ? count_in :
-                      count_in >= hits_n ? hits_n   :
-                                           count_in + 4'd1;
+  // A held opaque hit is always the last held rank, so a hit that lands
+  // behind any opaque rank is culled. Ranks at or beyond the count are
+  // farther, which keeps stale records in the banks out of the test.
+  always_comb begin
+    behind_opaque = 1'b0;
+    for (int i = 0; i < RANKS; i++)
+      behind_opaque = behind_opaque || (rank_opaque[i] && !farther[i]);
+  end
+
+  // An opaque hit ends the held ranks at its own rank
+  always_comb begin
+    opaque_count = 4'(RANKS);
+    for (int i = RANKS - 1; i >= 0; i--)
+      if (farther[i])
+        opaque_count = 4'(i + 1);
+  end
+
+  assign discard       = !farther_at_n || behind_opaque;
+  assign opaque_insert = compare_record_q[88] && !discard;
+  assign count_next    = discard            ? count_in     :
+                         opaque_insert      ? opaque_count :
+                         count_in >= hits_n ? hits_n       :
+                                              count_in + 4'd1;
 
   // The culling write leaves from stage C, beside write_q, to keep the latency
   // to the pruning test short. The new rank N-1 is the old rank N-2 when the
-  // hit lands below it, else the hit itself. An insertion in stage Q may write
-  // on the edge after next, which a launch must not use.
+  // hit lands below it, else the hit itself, and an opaque hit writes its own
+  // distance. An insertion in stage Q may write on the edge after next, which
+  // a launch must not use.
   assign count_reaches_n  = count_in + 4'd1 >= hits_n;
-  assign cull_next        = farther_at_n && count_reaches_n && cull_enable;
+  assign cull_next        = !discard && (count_reaches_n || compare_record_q[88]) && cull_enable;
   assign cull_write_ahead = query_valid_q;
   assign cull_select      = compare_valid_q;
   assign cull_valid       = compare_valid_q && cull_next;
   assign cull_slot        = compare_slot_q;
-  assign cull_distance    = farther_below_n ? distance_below_n : compare_record_q[31:0];
+  assign cull_distance    = farther_below_n && !compare_record_q[88] ? distance_below_n : compare_record_q[31:0];
 
   always_ff @(posedge clk) begin
     if (compare_valid_q) begin
