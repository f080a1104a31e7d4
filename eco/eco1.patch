ECO 1, release 1.1: in every clk cycle without a new sample the live stream takes one more sample
from the delay line, so a short pulse no longer waits H + W - 1 samples after its gate closes.
The bench's detect run also sends the finish cases over the corners of the detector settings.

--- a/rtl/env_detect.sv
+++ b/rtl/env_detect.sv
@@ -280,9 +280,12 @@
   // STREAM JOBS
   // A job per set is created the cycle after its gate opens, in gate order, and only the
   // oldest job reads the tap. The tap reads sample x-2-D, so a new job is in place before
-  // its first sample passes. D is set to H+W-1 when a job starts on an idle stream and is
-  // kept while jobs follow each other, which is safe because a later job starts at or after
-  // the end of the earlier one, and its samples are still in the line.
+  // its first sample passes. D is set to H+W-1 when a job starts on an idle stream. While a
+  // job is waiting or streaming, every core cycle without a new sample takes one more sample
+  // from the line and lowers D by one, so the backlog drains at the core rate and a short
+  // pulse is not held up by D samples after its gate closes. D never falls below 0, which
+  // keeps the tap behind the closing sample until job_last is written. A later job starts
+  // at or after the end of the earlier one, so its samples are still ahead of the tap.
   logic [1:0]       job_valid;
   logic [1:0]       job_tag;
   logic [1:0]       job_closed;
@@ -305,10 +308,14 @@
   logic [9:0]       bin_now;
   logic [3:0]       offset_now;
   logic             head_done;
+  logic             drain;
+  logic             tap_step;
 
   assign head_valid = job_valid[head];
+  assign drain = !sample_valid & head_valid & (tap_delay != 5'd0);
+  assign tap_step = sample_valid | drain;
   assign at_first = head_valid & !streaming & (tap_number == job_first[head]);
-  assign active = sample_valid & (streaming | at_first);
+  assign active = tap_step & (streaming | at_first);
   assign bin_now = at_first ? {6'd0, job_bin0[head][7:4]} : bin;
   assign offset_now = at_first ? job_bin0[head][3:0] : bin_offset;
   assign head_done = active & job_closed[head] & (tap_number == job_last[head]);
@@ -358,13 +365,18 @@
         job_closed[cur_set] <= 1'b0;
         if (job_valid == 2'b00) begin
           head <= cur_set;
-          tap_delay <= {1'b0, width_m1} + {1'b0, pretrig};
         end
       end
 
       if (job_create && job_valid == 2'b00) begin
+        tap_delay <= {1'b0, width_m1} + {1'b0, pretrig};
+      end else if (drain) begin
+        tap_delay <= tap_delay - 5'd1;
+      end
+
+      if (job_create && job_valid == 2'b00) begin
         tap_number <= base_number + {20{!sample_valid}};
-      end else if (sample_valid) begin
+      end else if (tap_step) begin
         tap_number <= tap_number + 20'd1;
       end
 
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 30,
-    "plusargs": ["+test=workload", "+test=detect", "+test=binw", "+test=short", "+test=full", "+test=resets", "+test=spi", "+test=runctl", "+test=recport", "+test=status", "+test=bist", "+test=bist_fault +fault=u_ring"]
+    "plusargs": ["+test=workload", "+test=detect +finish", "+test=binw", "+test=short", "+test=full", "+test=resets", "+test=spi", "+test=runctl", "+test=recport", "+test=status", "+test=bist", "+test=bist_fault +fault=u_ring"]
   },
   "spec": "doc/plan.rst",
   "model": "model/pfp_model.py",
