--- a/model/cases_chip.py
+++ b/model/cases_chip.py
@@ -720,6 +720,10 @@
     case.status()
     case.read(0x0001)
 
+    # Set the constant-row bit on every row, then clear it on one
+    case.write(0x0200, [chip.ROW_ONE | ((5 * k + 3) & 0x3F) for k in range(64)])
+    case.write(0x0225, 0x25)
+
     # Read back every delay and select register
     read_blocks(case, "delay", "row", "col")
     return case
@@ -731,7 +735,7 @@
     # Traffic
     case.write(0x0003, 2)
     case.write(0x0103, 100)
-    case.write(0x0212, 0x31)
+    case.write(0x0212, chip.ROW_ONE | 0x31)
     case.write(0x0302, 1)
     run = case.start_run([2] * 8, "traffic")
     case.at_mark(run, 2)
@@ -1059,6 +1063,23 @@
     # holds about 384 a sweep, and the sweep registers and group registers carry bit 8.
     case.write(0x0200, [17] * 6)
     run = case.start_run([8] * 3, "run")
+
+    # Constant rows from frame 1: row 5 of tile 0, rows 2, 5 and 13 of tile 2
+    # The selects are written unchanged, so only the constant-row bit differs. Rows 0 to 4
+    # of tile 0 keep the full count.
+    case.at_mark(run, 0)
+    case.write(0x0205, chip.ROW_ONE | 17)
+    case.write(0x0222, [chip.ROW_ONE | 0x02, 0x03, 0x04, chip.ROW_ONE | 0x05])
+    case.write(0x022D, chip.ROW_ONE | 0x25)
+
+    # Frame 0 still routes the taps of those rows
+    case.at_mark(run, 1)
+    case.status()
+    case.tile(run, 0, 0, 40, 4)
+    case.tile(run, 0, 2, 176, 8)
+    case.status()
+
+    # Frame 1 takes the constant rows and is flagged CHANGED
     case.at_mark(run, 2)
     case.status()
     case.tile(run, 1, 0, 32, 12)
@@ -1066,8 +1087,11 @@
     case.stop_run(run)
 
     # Last frame after the stop
+    # In the words read from tile 2, row 5 is operand a, row 2 operand b_i and row 13 operand
+    # b_q, and cells (10, 5) and (13, 5) take a constant row on both operands.
     case.after_idle(run)
     case.tile(run, 2, 0, 32, 12)
+    case.tile(run, 2, 2, 176, 44)
     case.status()
     return case
 
