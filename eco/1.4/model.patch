--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -420,7 +420,7 @@
     add(2, deadline, slots)
     add(2, record_words(2, interleaved([30], [31])), slots + 1)
 
-    # slice 3: wide windows with 32 seeds, and 32 stubs when time allows
+    # slice 3: wide windows with 32 seeds, also with no crossing in the two slots after them
     def wide(module, count, pitch=20):
         seeds = [10 + pitch * k for k in range(count)]
         return record_words(module, interleaved(seeds, [a + 2 for a in seeds]))
@@ -528,7 +528,7 @@
     assert result[2][3][1] == m.FLAG_RECORD_ERROR
     assert result[3][0][1] == m.FLAG_SEEDS_NOT_REACHED
     assert result[3][1][:2] == (24, m.FLAG_SEEDS_NOT_REACHED | m.FLAG_STUBS_DROPPED)
-    assert result[3][4][:2] == (24, m.FLAG_STUBS_DROPPED)
+    assert result[3][4][:2] == (24, m.FLAG_SEEDS_NOT_REACHED | m.FLAG_STUBS_DROPPED)
     assert result[4][2][2] == [(0, 505, 1)]
     assert result[5][0][1] == m.FLAG_ORDER_ERROR and result[5][0][2] == [(2, 300, 1)]
     assert result[5][1][1] == m.FLAG_CLUSTER_OVERFLOW
@@ -537,7 +537,8 @@
     assert result[6][2][:2] == (24, 0)
     assert result[2][-2][:2] == (7, 0) and result[2][-2][2][-1] == (1, 560, 1)
     assert result[4][-1][2] == [(2, 500, -3)]
-    assert result[5][-2][:2] == (3, m.FLAG_CLUSTER_OVERFLOW) and result[5][-1][:2] == (3, m.FLAG_CLUSTER_OVERFLOW)
+    assert result[5][-2][:2] == (3, m.FLAG_CLUSTER_OVERFLOW)
+    assert result[5][-1][:2] == (0, m.FLAG_CLUSTER_OVERFLOW | m.FLAG_SEEDS_NOT_REACHED)
     assert result[7][-1][2] == [(6, 980, 0), (6, 1016, -2), (6, 1022, -1)]
     assert result[7][-2][2] == [(2, 1010, -2), (2, 1015, -1), (2, 1021, -2), (6, 1011, 3), (6, 1017, 2),
                                 (6, 1022, 1), (4, 1012, 4), (4, 1020, 3), (1, 1021, 1), (1, 1023, -1)]
@@ -869,7 +870,7 @@
         return words
     if kind == "tail":
         # every entry of the seed half, with partners only for the last seeds, which the
-        # correlator reaches because no crossing follows in the next slot
+        # correlator does not reach even though no crossing follows in the next slot
         module = min(modules, key=lambda k: windows[k])
         seeds = sorted(rng.sample(range(0, 1000, 3), rng.randint(28, 32)))
         corrs = [a + 1 for a in seeds[22:]]
--- a/model/spu_model.py
+++ b/model/spu_model.py
@@ -24,7 +24,7 @@
 CORRELATION_LAYER = 1
 
 # REGISTER RESET VALUES
-ID_VALUE = 0x53500013  # 0x53500001 in 1.0 and 1.1, 0x53500012 in 1.2
+ID_VALUE = 0x53500014  # 0x53500001 in 1.0 and 1.1, 0x53500012 in 1.2, 0x53500013 in 1.3
 LATENCY_RESET = 8
 ROUTE_RESET = 0xFAC688
 LINK_ENABLE_RESET = 0xFF  # added in 1.1
@@ -171,11 +171,11 @@
     match: object
 
 
-def correlate(data, windows, budget=None):
+def correlate(data, windows, budget=SLOT_CYCLES):
     """Pointer search with the cycle rules; returns (seed timings, stubs found, flags).
 
     windows is indexed by module number 0..6 of the slice. budget is the number
-    of cycles from the hand-over to the next one (None when no crossing follows).
+    of cycles from the hand-over to the end of the correlation, None for no end.
     """
     seeds, corrs = data.seeds, data.corrs
     entries = len(corrs)
@@ -344,15 +344,11 @@
     windows_at(completion): the seven windows latched at its hand-over.
     """
     result = []
-    handover = None
-    for position, done in enumerate(completions):
-        handover = done.end_edge if handover is None else max(done.end_edge, handover + SLOT_CYCLES)
-        following = None
-        if position + 1 < len(completions):
-            following = max(completions[position + 1].end_edge, handover + SLOT_CYCLES)
-        budget = None if following is None else following - handover
+    for done in completions:
+        # The next hand-over comes 28 cycles after this one or later, and the correlator stops at
+        # cycle 28 without one, so every crossing has the same budget.
         data = unpack(done.words)
-        _, stubs, flags = correlate(data, windows_at(done), budget)
+        _, stubs, flags = correlate(data, windows_at(done), SLOT_CYCLES)
         if done.truncated:
             flags |= FLAG_TRUNCATED
         result.append(format_crossing(done.number, data, stubs, flags))
