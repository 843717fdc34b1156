Descriptor flags in the testbench: the case folder as a plusarg, the flags check and the flags run

--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -597,8 +597,8 @@
 
     descriptors_seen++;
     if (trace)
-      $display("TRACE %0d descriptor eye %0d region %0d entry %0d tag %0d", cycle, word[201], word[205:202],
-               word[211:206], word[217:212]);
+      $display("TRACE %0d descriptor eye %0d region %0d entry %0d tag %0d first %0d last %0d", cycle, word[201],
+               word[205:202], word[211:206], word[217:212], word[220], word[219]);
     if (cycle - last_desc_cycle < SPEC_JOB_INTERVAL)
       fail($sformatf("descriptors %0d cycles apart", cycle - last_desc_cycle));
     last_desc_cycle = cycle;
@@ -622,6 +622,12 @@
     if ((word & desc_mask()) != expect_mem[at + 1])
       fail($sformatf("triangle %0d descriptor %0d: got %h, expected %h (entry and tag masked)",
                      tri_id, index, word & desc_mask(), expect_mem[at + 1]));
+
+    // FIRST and LAST by the descriptor's place in its triangle, independent of the model
+    if (word[220] != (index == 0) || word[219] != (index == count - 1) || word[255:221] != '0)
+      fail($sformatf("triangle %0d descriptor %0d of %0d: FIRST %0d, LAST %0d, bits 255:221 %h", tri_id, index,
+                     count, word[220], word[219], word[255:221]));
+
     if (!t_last_of.exists(tri_id)) begin
       fail($sformatf("descriptor of triangle %0d before its last beat", tri_id));
       return;
@@ -2009,8 +2015,11 @@
     end
 
   initial begin
+    string cases;
     string base;
-    base = {"tests/cases/bench/", test_name};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/bench";
+    base = {cases, "/", test_name};
     for (int i = 0; i < EXPECT_MAX; i++)
       expect_mem[i] = '0;
     for (int i = 0; i < SHARED_MAX; i++)
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -3,7 +3,7 @@
 set -u
 cd "$(dirname "$0")/.."
 
-runs="workload regions reads alloc resets apb_phases frames degenerate apb tokens reset_min"
+runs="workload regions reads alloc resets apb_phases frames degenerate apb tokens reset_min flags"
 if [ $# -gt 0 ]; then
   runs="$*"
 fi
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
    "+test=degenerate",
    "+test=apb",
    "+test=tokens",
-   "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"
+   "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
+   "+test=flags +verilator+rand+reset+2 +verilator+seed+12"
   ],
   "timescale": "1ns/1ps"
  },
