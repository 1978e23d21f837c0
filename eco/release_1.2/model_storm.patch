diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 00:42:07.040466211 +0000
+++ b/model/README.rst	2026-12-25 00:49:34.386456461 +0000
@@ -13,6 +13,10 @@
 frame start before its last words were written) and the BIST status. The interface specification
 gives those rules, and the testbench and unit benches check them.
 
+Which items the packer's queue loses in a storm of sofs depends on time as well. ``packer_outcome``
+takes the lost items as given and returns, by the rule of release 1.2, which frames are packed
+whole, which are cut and which write nothing, and whether ``STATUS.overflow`` is set.
+
 BP_VECTORS is read from the ``localparam int BP_VECTORS`` line of ``rtl/odc_pkg.sv``, so the model
 and the RTL cannot drift apart. ``--bp-vectors N`` overrides it for trials.
 
diff -ruN a/model/odc_model.py b/model/odc_model.py
--- a/model/odc_model.py	2026-12-25 00:42:07.040572569 +0000
+++ b/model/odc_model.py	2026-12-25 00:49:30.878785783 +0000
@@ -486,6 +486,51 @@
     return result
 
 
+# packer after a loss of its item queue (release 1.2)
+
+PACK_QUEUE_DEPTH = 4
+
+
+def packer_outcome(items, lost, depth=PACK_QUEUE_DEPTH):
+    """What the packer makes of each frame when the queue loses the items at the
+    indexes in lost. An item is (kind, frame), kind being "start" (which also ends
+    the frame before it), "abort", "group" or "last" (the group that ends the frame).
+    Returns {frame: "whole" | "cut" | "dropped"} and whether STATUS.overflow is set.
+    """
+    lost = set(lost)
+    dropped = [False] * len(items)
+    for index in lost:
+        for k in range(max(0, index - depth), index + 1):
+            dropped[k] = True
+
+    # after a loss, items go until the first start queued after it
+    dropping = False
+    for k, (kind, _) in enumerate(items):
+        if k in lost:
+            dropping = True
+        elif dropping and kind == "start" and not dropped[k]:
+            dropping = False
+        elif dropping:
+            dropped[k] = True
+
+    outcome = {}
+    frame_on = None
+    for k, (kind, frame) in enumerate(items):
+        if dropped[k] or kind in ("start", "abort"):
+            if frame_on is not None:
+                outcome[frame_on] = "cut"
+                frame_on = None
+        if dropped[k]:
+            if kind == "start":
+                outcome[frame] = "dropped"
+        elif kind == "start":
+            frame_on = frame
+            outcome[frame] = "whole"
+        elif kind == "last":
+            frame_on = None
+    return outcome, bool(lost)
+
+
 # system output
 
 def expected_output(input_frames, decoded_frames, table_sets):
