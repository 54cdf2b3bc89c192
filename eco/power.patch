--- a/rtl/scheduler.v
+++ b/rtl/scheduler.v
@@ -171,6 +171,7 @@
     ) u_table (
         .clk(clk),
         .rst(rst),
+        .scan_en(scan_en),
         .reg_write_en(reg_write_en),
         .reg_addr(reg_addr),
         .reg_write_data(reg_write_data),
--- a/rtl/seek_table.v
+++ b/rtl/seek_table.v
@@ -3,11 +3,14 @@
 // copies the whole shadow set at the first edge without a running decision.
 // Each lane gets its own segment lookup: the segment is the highest k with
 // D_k <= d, and (d - D_k), B_k and S_k return registered one cycle later.
+// The shadow set is clocked only on a ring write and the active set only on the
+// commit copy. Both gates also open in the core reset, which clears the two sets.
 module seek_table #(
     parameter LANES = 4
 ) (
     input                     clk,
     input                     rst,
+    input                     scan_en,
     input                     reg_write_en,
     input      [7:0]          reg_addr,
     input      [31:0]         reg_write_data,
@@ -46,8 +49,26 @@
     assign commit_copy = commit_pending & ~decision_running;
     assign segment_index = reg_addr[3:0];
 
+    // clock gates of the two sets
+    wire shadow_clk;
+    wire active_clk;
+
+    clock_gate u_shadow_gate (
+        .clk(clk),
+        .enable(rst | reg_write_en),
+        .test_enable(scan_en),
+        .gated_clk(shadow_clk)
+    );
+
+    clock_gate u_active_gate (
+        .clk(clk),
+        .enable(rst | commit_copy),
+        .test_enable(scan_en),
+        .gated_clk(active_clk)
+    );
+
     // shadow writes
-    always @(posedge clk) begin
+    always @(posedge shadow_clk) begin
         if (rst) begin
             shadow_settle <= 16'd0;
             shadow_head_switch <= 16'd0;
@@ -88,7 +109,7 @@
         end
     end
 
-    always @(posedge clk) begin
+    always @(posedge active_clk) begin
         if (rst) begin
             settle <= 16'd0;
             head_switch <= 16'd0;
