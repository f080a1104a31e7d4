ECO 2 bench, release 1.1: a tagged pulse adds its edges to edge_count only when it has a fit, so the
bench's own pulses expect no edge from a pulse with a single edge, and a case reads its banks from
NAME.fitted.bank.hex where the model writes one. The one_edge run checks bin 0 of a one-edge pulse
behind an eight-edge pulse, on its own (+test=one_edge) and after the short cases with +one_edge,
which keeps the bench at twelve runs.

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
@@ -2715,6 +2727,22 @@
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
   // TEST: MEMORY BIST
   // ==========================================================================
   // In test mode the front end runs on clk and fe_clk is parked, so samples
@@ -2930,11 +2958,17 @@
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
+    "plusargs": ["+test=workload", "+test=detect +finish", "+test=binw", "+test=short +one_edge", "+test=full", "+test=resets", "+test=spi", "+test=runctl", "+test=recport", "+test=status", "+test=bist", "+test=bist_fault +fault=u_ring"]
   },
   "spec": "doc/plan.rst",
   "model": "model/pfp_model.py",
