diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -2,7 +2,7 @@
 import sys
 
 from . import bsp
-from .bsp import LANES, lanes_of
+from .bsp import LANES, RING_WORDS, lanes_of
 from .cabac import H265, H266, RANGE_TAB_LPS
 from .script import ABSENT, ALL, Builder, ScriptError, random_entry
 
@@ -867,6 +867,96 @@
     return case
 
 
+# WRITE PRIORITY
+# Every case runs in bank 0 (lanes 0 to 2) on bypass bins, which need no context.
+
+PRIORITY_MASK = (1 << LANES // 2) - 1
+PRIORITY_LANES = tuple(range(LANES // 2))
+
+
+def interleaved(counts):
+    order = []
+    while any(counts):
+        for lane, count in enumerate(counts):
+            if count:
+                order.append(lane)
+                counts[lane] -= 1
+    return order
+
+
+# Each lane holds preload words of an unfinished substream of old_words when LANE_START makes it
+# discard, so three lanes take every cycle of the bank for about 180 cycles.
+def priority_discard_case(seed, preload=62, old_words=96, new_runs=12):
+    b = Builder(seed)
+    b.lane_start(PRIORITY_MASK, H265)
+    for _ in range(2):
+        b.byp_run(PRIORITY_MASK, 16)
+    b.term(PRIORITY_MASK, ones=PRIORITY_MASK)
+    b.sync(PRIORITY_MASK)
+    for lane in PRIORITY_LANES:
+        b.lanes[lane].extra_words = old_words - b.lanes[lane].words()
+
+    b.lane_start(PRIORITY_MASK, H265)
+    for _ in range(new_runs):
+        for lane in PRIORITY_LANES:
+            b.byp_run(1 << lane, 16)
+    b.sync(PRIORITY_MASK)
+
+    for lane in b.lanes:
+        lane.close()
+    words = [sum(len(s) for s in b.lanes[lane].substreams) for lane in PRIORITY_LANES]
+    order = interleaved([preload] * len(PRIORITY_LANES))
+    order += interleaved([count - preload for count in words])
+    case = b.finish(order=order, over_limit=PRIORITY_LANES)
+    case.hold = preload * len(PRIORITY_LANES)
+    return case
+
+
+# Three lanes decode 16-bin bypass runs at 4 bits a cycle. The bench runs the case once with
+# every word in the rings and once with only preload words a lane, the rest written during decoding.
+def priority_bypass_case(seed, words=60, runs=160, preload=8):
+    b = Builder(seed)
+    b.lane_start(PRIORITY_MASK, H265)
+    b.sync(PRIORITY_MASK)
+    for _ in range(runs):
+        for lane in PRIORITY_LANES:
+            b.byp_run(1 << lane, 16)
+    b.sync(PRIORITY_MASK)
+    for lane in PRIORITY_LANES:
+        b.lanes[lane].extra_words = words - b.lanes[lane].words()
+        b.lanes[lane].close()
+    counts = [sum(len(s) for s in b.lanes[lane].substreams) for lane in PRIORITY_LANES]
+    order = interleaved([preload] * len(PRIORITY_LANES))
+    order += interleaved([count - preload for count in counts])
+    case = b.finish(order=order)
+    case.hold = preload * len(PRIORITY_LANES)
+    return case
+
+
+# Lane 0 fills its ring and stays idle while lanes 1 and 2 decode. The first word for lane 0 past
+# its ring, then the last one for lane 1, wait in the input, and lane 0's runs at the end free a word.
+def priority_full_case(seed, others=40, others_runs=120, lane_words=68, lane_runs=20):
+    b = Builder(seed)
+    b.lane_start(PRIORITY_MASK, H265)
+    for _ in range(others_runs):
+        for lane in PRIORITY_LANES[1:]:
+            b.byp_run(1 << lane, 16)
+    for _ in range(lane_runs):
+        b.byp_run(0x01, 16)
+    b.sync(PRIORITY_MASK)
+    b.lanes[0].extra_words = lane_words - b.lanes[0].words()
+    for lane in PRIORITY_LANES[1:]:
+        b.lanes[lane].extra_words = others - b.lanes[lane].words()
+    for lane in PRIORITY_LANES:
+        b.lanes[lane].close()
+    counts = [sum(len(s) for s in b.lanes[lane].substreams) for lane in PRIORITY_LANES]
+    order = interleaved([0] + [count - 1 for count in counts[1:]])
+    order += [0] * (RING_WORDS + 3)
+    order += [1]
+    order += [0] * (counts[0] - RING_WORDS - 3)
+    order += [2]
+    return b.finish(order=order, over_limit=(0,))
+
 # AFTER RESET
 
 def after_reset_case(seed):
@@ -883,6 +973,9 @@
     "latency": lambda: latency_case(7),
     "workload": lambda: workload_case(80),
     "after_reset": lambda: after_reset_case(5),
+    "priority_discard": lambda: priority_discard_case(21),
+    "priority_bypass": lambda: priority_bypass_case(22),
+    "priority_full": lambda: priority_full_case(23),
 }
 
 
