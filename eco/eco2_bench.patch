ECO 2 bench, release 1.1: a tagged pulse adds its edges to edge_count only when it has a fit, so the
bench's own pulses expect no edge from a pulse with a single edge, and a case reads its banks from
NAME.fitted.bank.hex where the model writes one. The one_edge run checks bin 0 of a one-edge pulse
behind an eight-edge pulse, on its own (+test=one_edge) and after the short cases with +one_edge.
The one_edge_tail run puts one-edge pulses at W = 16, H = 15 alone in the finish queue, each with a
second pulse on the sample after its close, so the second job waits while the count correction is
due. Both pulses of each pair are judged against N + 40 at every sample phase against clk. It runs
on its own (+test=one_edge_tail) and after the finish cases with +one_edge_tail, which keeps the
bench at twelve runs.

--- a/tb/pfp_tb.sv
+++ b/tb/pfp_tb.sv
@@ -1313,7 +1313,9 @@
 
   // Adds the pulse in pulse_* to the expected banks and records. start is
   // the bench index of sample s. lead is the number of pre-trigger samples
-  // streamed, fewer than H when the previous pulse closed inside them.
+  // streamed, fewer than H when the previous pulse closed inside them. Edges
+  // count in edge_count only where they have residuals, so a pulse with a
+  // single edge adds its samples alone.
   task automatic expect_pulse(input bit is_tagged, input longint start, input int lead = -1);
     int     edges;
     int     peak;
@@ -1341,8 +1343,6 @@
         bin_samples[bin]++;
         bin_env_sum[bin] += env;
         bin_env_sq[bin]  += env * env;
-        if (accepted)
-          bin_edges[bin]++;
       end
     end
     period = 24'h0;
@@ -1356,6 +1356,7 @@
           int bin;
           bin = int'(fit_time[i] >> 12) / cfg_binw;
           if (bin < 512) begin
+            bin_edges[bin]++;
             bin_res_sum[bin] += fit_frac[i];
             bin_res_sq[bin]  += fit_frac[i] * fit_frac[i];
           end
@@ -1495,9 +1496,20 @@
   logic [31:0] case_cfg  [0:5];
   logic [20:0] case_stim [0:MAX_STIM-1];
 
+  // A case whose banks differ under the edge rule of release 1.1 has them in
+  // NAME.fitted.bank.hex, which is read in place of NAME.bank.hex.
   task automatic load_case(input string name);
     string base;
+    string bank_file;
+    int    probe;
     base = {"tests/cases/", name};
+    bank_file = {base, ".fitted.bank.hex"};
+    probe = $fopen(bank_file, "r");
+    if (probe == 0)
+      bank_file = {base, ".bank.hex"};
+    else
+      $fclose(probe);
+    $display("case %s: banks from %s", name, bank_file);
     for (int i = 0; i < 6; i++)
       case_cfg[i] = 32'hDEAD_BEEF;
     exp_bank[2559] = 32'hDEAD_BEEF;
@@ -1512,7 +1524,7 @@
     end
     case_stim[case_cfg[3] - 1] = 21'h1F_FFFF;
     $readmemh({base, ".stim.hex"}, case_stim, 0, int'(case_cfg[3]) - 1);
-    $readmemh({base, ".bank.hex"}, exp_bank);
+    $readmemh(bank_file, exp_bank);
     if (case_cfg[4] != 0) begin
       exp_rec[case_cfg[4] - 1] = 64'hDEAD_BEEF_DEAD_BEEF;
       $readmemh({base, ".rec.hex"}, exp_rec, 0, int'(case_cfg[4]) - 1);
@@ -1521,7 +1533,7 @@
     end
     exp_rec_count = int'(case_cfg[4]);
     if (exp_bank[2559] === 32'hDEAD_BEEF || $isunknown(exp_bank[2559]))
-      fail($sformatf("case %s: %s.bank.hex missing or short", name, base));
+      fail($sformatf("case %s: %s missing or short", name, bank_file));
     if (case_stim[case_cfg[3] - 1] === 21'h1F_FFFF || $isunknown(case_stim[case_cfg[3] - 1]))
       fail($sformatf("case %s: %s.stim.hex missing or short", name, base));
   endtask
@@ -2715,6 +2727,75 @@
   endtask
 
   // ==========================================================================
+  // TEST: ONE-EDGE PULSE
+  // ==========================================================================
+  // An eight-edge pulse leaves a residual in bin 0, then a one-edge pulse
+  // adds a sample there. The single edge has no fit and stays out of
+  // edge_count, so the count word holds one edge and two samples.
+  task automatic test_one_edge();
+    logic [31:0] value;
+    run_case("one_edge");
+    spi_read(REG_BANK + 15'h0400, value);
+    $display("one_edge: count bin 0 is 0x%08h", value);
+    check_equal("one_edge count bin 0", value, 32'h0001_0002);
+    expect_reg(REG_BANK + 15'h0600, 32'h0000_0012, "one_edge res_sum bin 0");
+    expect_reg(REG_BANK + 15'h0800, 32'h0000_0144, "one_edge res_sq bin 0");
+  endtask
+
+  // ==========================================================================
+  // TEST: ONE-EDGE TAIL
+  // ==========================================================================
+  // A one-edge pulse at W = 16, H = 15 and bin width 1, alone in the finish
+  // queue, is followed by a two-edge pulse whose candidate opens on the
+  // sample after its close. The second gate opens while the first pulse's
+  // live tail is still streaming, so the second job is waiting when the
+  // count correction is due. The one-edge pulse is judged against N + 40
+  // from its own gate_out fall, the second from the sts_done rise ahead.
+  task automatic test_one_edge_tail();
+    longint start;
+    int     first;
+    int     judged_before;
+    int     queued_before;
+
+    finish_verbose = 1'b1;
+    judged_before  = finish_judged;
+    queued_before  = queued_judged;
+    expect_clear();
+    first = records.size();
+    set_config(32'h0000_4080, 32'h0000_00FF);
+    start_run(32'd30);
+    $display("finish: W 16 H 15 bin width 1, 16 samples with 1 edge, then 16 samples with 2 edges");
+
+    // A pair takes its gap plus 34 samples. Gaps of 42, 57 and 72 make that
+    // one more than a multiple of 15, so successive pairs step through every
+    // sample phase against clk, which repeats every 5 samples at 8.333 ns and
+    // every 3 at 7.5 ns. The single edge is on the first sample or the last.
+    for (int pair = 0; pair < 15; pair++) begin
+      build_pulse(16, 8'hC0, 8'hC8 + 8'(pair), 0, 0, 300 + 2 * pair);
+      pulse_edge[(pair % 2 == 0) ? 0 : 15] = 1'b1;
+      send_pulse(1'b1, 42 + 15 * (pair % 3), start);
+      queued_pulse(16, 2, 0, 1, 301 + 2 * pair, start);
+    end
+    push_idle(100);
+    wait_fed();
+
+    wait_run_end(20.0, "one-edge tail run");
+    wait_records(first, 30, 20.0, "one-edge tail run");
+    expect_reg(REG_TAGGED, 32'h001E_001E, "one-edge tail run TAGGED");
+    expect_compose();
+    compare_records("one-edge tail run", first);
+    compare_banks("one-edge tail run");
+    gate_check_drain("one-edge tail run");
+    track_check_done("one-edge tail run");
+
+    if (finish_judged - judged_before != 15)
+      fail($sformatf("%0d of the 15 one-edge pulses judged against N + 40", finish_judged - judged_before));
+    if (queued_judged - queued_before != 15)
+      fail($sformatf("%0d of the 15 pulses behind them judged against N + 40 from the sts_done rise ahead",
+                     queued_judged - queued_before));
+  endtask
+
+  // ==========================================================================
   // TEST: MEMORY BIST
   // ==========================================================================
   // In test mode the front end runs on clk and fe_clk is parked, so samples
@@ -2915,6 +2996,8 @@
         run_case("pretrig");
         if ($test$plusargs("finish"))
           test_finish();
+        if ($test$plusargs("one_edge_tail"))
+          test_one_edge_tail();
       end
       "binw": begin
         chip_start();
@@ -2930,11 +3013,21 @@
         run_case("short3");
         run_case("short4");
         run_case("edges");
+        if ($test$plusargs("one_edge"))
+          test_one_edge();
       end
       "full": begin
         chip_start();
         run_case("full");
       end
+      "one_edge": begin
+        chip_start();
+        test_one_edge();
+      end
+      "one_edge_tail": begin
+        chip_start();
+        test_one_edge_tail();
+      end
       "resets": begin
         chip_start();
         test_resets();
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 30,
-    "plusargs": ["+test=workload", "+test=detect +finish", "+test=binw", "+test=short", "+test=full", "+test=resets", "+test=spi", "+test=runctl", "+test=recport", "+test=status", "+test=bist", "+test=bist_fault +fault=u_ring"]
+    "plusargs": ["+test=workload", "+test=detect +finish +one_edge_tail", "+test=binw", "+test=short +one_edge", "+test=full", "+test=resets", "+test=spi", "+test=runctl", "+test=recport", "+test=status", "+test=bist", "+test=bist_fault +fault=u_ring"]
   },
   "spec": "doc/plan.rst",
   "model": "model/pfp_model.py",
