diff -ruN -x __pycache__ a/tb/spu_tb.sv b/tb/spu_tb.sv
--- a/tb/spu_tb.sv	2026-12-27 12:18:48.314936641 +0000
+++ b/tb/spu_tb.sv	2026-12-27 12:18:48.322923558 +0000
@@ -17,7 +17,7 @@
   localparam int LAST_COUNTED = 22;           // last slot cycle of slot C0+2 whose completions count
   localparam logic [23:0] DEFAULT_ROUTE = 24'hFAC688;
   localparam logic [7:0] DEFAULT_ENABLE = 8'hFF;
-  localparam logic [31:0] ID_VALUE = 32'h5350_0013;
+  localparam logic [31:0] ID_VALUE = 32'h5350_0014;
   // The link enable, status and ID runs clock pclk at exactly 13 core cycles, so that a transfer on an idle
   // bridge reaches the core a fixed number of cycles after its setup phase starts. 13 and the 28-cycle slot
   // share no factor, so successive pclk edges reach every cycle of a slot.
@@ -94,7 +94,7 @@
   string test_name = "sustained";
   string tests [$];                           // test_name split at '+', run one after another
   string case_name;
-  string case_dir = "build/spu_lp/src/tests/cases/bench/";
+  string case_dir = "build/spu_compact/src/tests/cases/bench/";
   int unsigned seed = 1;
   int errors = 0;
   int checks = 0;
@@ -2478,7 +2478,7 @@
     enable_end();
   endtask
 
-  // ID reads 5350_0013 at each byte of its word, in traffic, after refused writes and after each reset alone
+  // ID reads 5350_0014 at each byte of its word, in traffic, after refused writes and after each reset alone
   task automatic test_id_value();
     logic [31:0] data;
     bit error = 1'b1;
diff -ruN -x __pycache__ a/tests/cases/bench/link_access.hex b/tests/cases/bench/link_access.hex
--- a/tests/cases/bench/link_access.hex	2026-12-27 12:18:48.342972603 +0000
+++ b/tests/cases/bench/link_access.hex	2026-12-27 12:18:48.346859802 +0000
@@ -4,7 +4,7 @@
 0001100000000000000ff0ff
 0001200000000000000ff0ff
 0001300000000000000ff0ff
-0000000000000535000130ff
+0000000000000535000140ff
 0000400000000000000080ff
 0000c0000000000fac6880ff
 0001400000000000000001ff
