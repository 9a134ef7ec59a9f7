diff -ruN -x __pycache__ a/model/spu_model.py b/model/spu_model.py
--- a/model/spu_model.py	2026-12-27 11:39:11.664976061 +0000
+++ b/model/spu_model.py	2026-12-27 11:39:11.668155244 +0000
@@ -24,7 +24,7 @@
 CORRELATION_LAYER = 1
 
 # REGISTER RESET VALUES
-ID_VALUE = 0x53500013  # 0x53500001 in 1.0 and 1.1, 0x53500012 in 1.2
+ID_VALUE = 0x53500014  # 0x53500001 in 1.0 and 1.1, 0x53500012 in 1.2, 0x53500013 in 1.3
 LATENCY_RESET = 8
 ROUTE_RESET = 0xFAC688
 LINK_ENABLE_RESET = 0xFF  # added in 1.1
