diff -ruN -x __pycache__ a/rtl/spu_apb_regs.sv b/rtl/spu_apb_regs.sv
--- a/rtl/spu_apb_regs.sv	2026-12-27 11:39:11.579721498 +0000
+++ b/rtl/spu_apb_regs.sv	2026-12-27 11:39:11.583687024 +0000
@@ -31,7 +31,7 @@
   output logic                                 window_update
 );
 
-  localparam logic [31:0] ID = 32'h5350_0013;         // release 1.3
+  localparam logic [31:0] ID = 32'h5350_0014;         // release 1.4
   localparam logic [4:0]  LATENCY_RESET = 5'd8;
   localparam logic [23:0] ROUTE_RESET = 24'hFAC688;
   localparam logic [3:0]  WINDOW_RESET = 4'd3;
