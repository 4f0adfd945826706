--- a/model/code_table.py
+++ b/model/code_table.py
@@ -26,6 +26,13 @@
 # in each of the next two blocks.
 ROTATOR_OFFSET = (0, 0, 1, 2)
 
+# Amended entries, (information column, rotator) -> shift. They replace the
+# search's own choice after the search, which runs as before, so that every
+# other entry of the table keeps its value.
+AMENDED_SHIFTS = {
+    (13, 1): 13,
+}
+
 # Own-block part of parity column 0 (802.11n form): shift PARITY_OWN_SHIFT in
 # rows 0 and 4, shift 0 in PARITY_MIDDLE_ROW.
 PARITY_OWN_SHIFT = 1
@@ -152,10 +159,17 @@
         rows = balanced_rows(rng)
         code = assign_shifts(rng, rows, parity_own)
         if code is not None:
-            return code
+            return amend(code)
     raise RuntimeError("no 4-cycle-free table found")
 
 
+def amend(code):
+    for (column, rotator), shift in AMENDED_SHIFTS.items():
+        offset, row, _ = code.info[column][rotator]
+        code.info[column][rotator] = (offset, row, shift)
+    return code
+
+
 def check(code):
     """Structure rules of the table and the girth of the lifted matrix."""
     problems = []
