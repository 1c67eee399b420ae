--- a/tb/nlf_tb.sv
+++ b/tb/nlf_tb.sv
@@ -980,6 +980,7 @@
   // sequencer
   initial begin : sequencer
     string       path, command, rest;
+    string       cases;
     int          fd;
     int          user, last, windows, lane, flags, count, cycles, mode, percent, tag, level;
     int          op, node, address, data, expect_op, expect_data, mask, core_cycles, ring_cycles;
@@ -1009,7 +1010,10 @@
     if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
     void'($value$plusargs("seed=%d", bench_seed));
     void'($value$plusargs("ready=%d", ready_override));
-    path = {"tests/cases/", test_name, ".txt"};
+    // release 2.1's cases stand in the patched copy, which +cases names
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    path = {cases, "/", test_name, ".txt"};
     fd = $fopen(path, "r");
     if (fd == 0) fail($sformatf("cannot open %s", path));
 
