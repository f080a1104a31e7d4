ECO 2: a tagged pulse that closes with a single accepted edge takes that edge back out of the count
bank, so each bin's edge count holds exactly the edges whose residuals are added. The live stream
sends the correction once the pulse's stream is done and reports the stream done after it.

--- a/rtl/env_detect.sv
+++ b/rtl/env_detect.sv
@@ -45,7 +45,8 @@
   output logic        live_valid,
   output logic [8:0]  live_bin,
   output logic [7:0]  live_env,
-  output logic        live_edge
+  output logic        live_edge,
+  output logic        live_fix
 );
 
   typedef enum logic [1:0] {
@@ -286,6 +287,15 @@
   // pulse is not held up by D samples after its gate closes. D never falls below 0, which
   // keeps the tap behind the closing sample until job_last is written. A later job starts
   // at or after the end of the earlier one, so its samples are still ahead of the tap.
+  //
+  // A tagged pulse that closes with a single accepted edge has no fit and no residuals, so
+  // its edge must leave the count bank. The stream passes that edge before the pulse's
+  // edge count is known, so once the job is done it sends one correction of -1 edge to
+  // the edge's bin in the next cycle, and only then reports the stream done. If the next
+  // job's tap would take a sample in that cycle, the tap keeps its place and D rises by
+  // one. At D = 30 the correction waits for a cycle without a sample, so D never passes
+  // 30. A bin that holds such an edge has at most 65,521 edges, so the correction never
+  // borrows from the 17th bit in env_sum.
   logic [1:0]       job_valid;
   logic [1:0]       job_tag;
   logic [1:0]       job_closed;
@@ -294,6 +304,10 @@
   logic [19:0]      job_last [2];
   logic [7:0]       job_bin0 [2];
   logic [3:0]       job_binw_m1 [2];
+  logic [1:0]       job_single;     // closed with one accepted edge
+  logic [1:0]       job_counted;    // an edge of the job went to the count bank
+  logic [8:0]       job_edge_bin [2];
+  logic [1:0]       fix_wait;       // correction still to send
   logic             head;
   logic [4:0]       tap_delay;
   logic             streaming;
@@ -310,21 +324,36 @@
   logic             head_done;
   logic             drain;
   logic             tap_step;
+  logic             edge_now;
+  logic             counted_now;
+  logic             fix_needed;
+  logic             fix_go;
+  logic             fix_set;
+  logic             fix_hold;
 
   assign head_valid = job_valid[head];
-  assign drain = !sample_valid & head_valid & (tap_delay != 5'd0);
-  assign tap_step = sample_valid | drain;
+  assign fix_go = (fix_wait != 2'b00) & !(sample_valid & head_valid & (tap_delay == 5'd30));
+  assign fix_set = !fix_wait[0];
+  assign fix_hold = fix_go & sample_valid & head_valid;
+  assign drain = !sample_valid & head_valid & (tap_delay != 5'd0) & !fix_go;
+  assign tap_step = (sample_valid & !fix_hold) | drain;
   assign at_first = head_valid & !streaming & (tap_number == job_first[head]);
   assign active = tap_step & (streaming | at_first);
   assign bin_now = at_first ? {6'd0, job_bin0[head][7:4]} : bin;
   assign offset_now = at_first ? job_bin0[head][3:0] : bin_offset;
   assign head_done = active & job_closed[head] & (tap_number == job_last[head]);
+  assign edge_now = active & line_edge[tap_delay + 5'd1] & (past_start | (tap_number == job_start[head]));
+  assign counted_now = edge_now & job_tag[head] & !bin_now[9];
+  assign fix_needed = job_single[head] & (job_counted[head] | counted_now);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       job_valid <= 2'b00;
       job_tag <= 2'b00;
       job_closed <= 2'b00;
+      job_single <= 2'b00;
+      job_counted <= 2'b00;
+      fix_wait <= 2'b00;
       head <= 1'b0;
       tap_delay <= 5'd0;
       tap_number <= 20'hffffe;
@@ -336,11 +365,13 @@
       stream_done_set <= 1'b0;
       live_valid <= 1'b0;
       live_edge <= 1'b0;
+      live_fix <= 1'b0;
     end else begin
-      stream_done <= head_done;
-      stream_done_set <= head;
-      live_valid <= active & job_tag[head] & !bin_now[9];
-      live_edge <= active & line_edge[tap_delay + 5'd1] & (past_start | (tap_number == job_start[head]));
+      stream_done <= (head_done & !fix_needed) | fix_go;
+      stream_done_set <= fix_go ? fix_set : head;
+      live_valid <= (active & job_tag[head] & !bin_now[9]) | fix_go;
+      live_edge <= edge_now;
+      live_fix <= fix_go;
 
       if (active) begin
         streaming <= !head_done;
@@ -359,10 +390,21 @@
         head <= !head;
       end
 
+      if (counted_now) begin
+        job_counted[head] <= 1'b1;
+      end
+
+      if (head_done && fix_needed) begin
+        fix_wait[head] <= 1'b1;
+      end else if (fix_go) begin
+        fix_wait[fix_set] <= 1'b0;
+      end
+
       if (job_create) begin
         job_valid[cur_set] <= 1'b1;
         job_tag[cur_set] <= cur_tag;
         job_closed[cur_set] <= 1'b0;
+        job_counted[cur_set] <= 1'b0;
         if (job_valid == 2'b00) begin
           head <= cur_set;
         end
@@ -372,6 +414,8 @@
         tap_delay <= {1'b0, width_m1} + {1'b0, pretrig};
       end else if (drain) begin
         tap_delay <= tap_delay - 5'd1;
+      end else if (fix_hold) begin
+        tap_delay <= tap_delay + 5'd1;
       end
 
       if (job_create && job_valid == 2'b00) begin
@@ -382,6 +426,7 @@
 
       if (closing && !dropped) begin
         job_closed[cur_set] <= 1'b1;
+        job_single[cur_set] <= (edge_count == 10'd1);
       end
     end
   end
@@ -396,8 +441,11 @@
     if (closing && !dropped) begin
       job_last[cur_set] <= sample_number - 20'd1;
     end
-    live_bin <= bin_now[8:0];
-    live_env <= line_env[tap_delay + 5'd1];
+    if (counted_now) begin
+      job_edge_bin[head] <= bin_now[8:0];
+    end
+    live_bin <= fix_go ? job_edge_bin[fix_set] : bin_now[8:0];
+    live_env <= fix_go ? 8'd0 : line_env[tap_delay + 5'd1];
   end
 
 endmodule
--- a/rtl/pfp_core.sv
+++ b/rtl/pfp_core.sv
@@ -382,6 +382,7 @@
   logic [8:0]  live_bin;
   logic [7:0]  live_env;
   logic        live_edge;
+  logic        live_fix;
 
   env_detect u_env_detect (
     .clk             (clk),
@@ -421,7 +422,8 @@
     .live_valid      (live_valid),
     .live_bin        (live_bin),
     .live_env        (live_env),
-    .live_edge       (live_edge)
+    .live_edge       (live_edge),
+    .live_fix        (live_fix)
   );
 
   // PULSE ORDER
@@ -742,7 +744,7 @@
     .rst_n        (rst_dp_n),
     .upd_valid    (live_valid),
     .upd_bin      (live_bin),
-    .upd_inc      ({15'd0, live_edge, 16'd1}),
+    .upd_inc      ({live_fix ? 16'hffff : {15'd0, live_edge}, 15'd0, !live_fix}),
     .carry_in     (2'b00),
     .carry_out    (count_carry),
     .clear_active (clear_active),
