--- a/model/xcor_chip_model.py
+++ b/model/xcor_chip_model.py
@@ -32,6 +32,9 @@
 STATUS_OVERFLOW = 1 << 19
 STATUS_VALID = 1 << 20
 
+ROW_ONE = 0x40
+ROW_MASK = 0x7F
+
 
 # Register reset values and write rules
 
@@ -88,7 +91,7 @@
             self.delays[addr - 0x0100] = stored_delay(value)
             return True
         elif 0x0200 <= addr < 0x0240:
-            self.row_sel[(addr >> 4) & 3][addr & 15] = value & 0x3F
+            self.row_sel[(addr >> 4) & 3][addr & 15] = value & ROW_MASK
             return True
         elif 0x0300 <= addr < 0x0320:
             self.col_sel[(addr >> 3) & 3][addr & 7] = value & 0x1F
@@ -147,6 +150,14 @@
 LANES = [lane_tables(f) for f in (0, 1)]
 
 
+# Row lane source: tap_i 0-31, tap_q 32-63, constant 1 at 64
+
+def row_source(code):
+    if code & ROW_ONE:
+        return 2 * RECEIVERS
+    return ((code >> 5) & 1) * RECEIVERS + (code & 0x1F)
+
+
 # One run from CTRL.RUN = 1 to its stop mark
 
 class Run:
@@ -215,10 +226,11 @@
 
     def tile_lanes(self, tile, tap_i, tap_q):
         """The tile's 32 port lanes (row 0-15, col_i 16-23, col_q 24-31) per cycle."""
-        both = np.concatenate((tap_i, tap_q))
+        ones = np.ones((1, self.length), dtype=np.uint8)
+        both = np.concatenate((tap_i, tap_q, ones))
         lanes = np.zeros((32, self.length), dtype=np.uint8)
         for f, frame in enumerate(self.frames):
-            source = [(code >> 5) * RECEIVERS + (code & 0x1F) for code in frame.row_sel[tile]]
+            source = [row_source(code) for code in frame.row_sel[tile]]
             source += list(frame.col_sel[tile])
             source += [RECEIVERS + rx for rx in frame.col_sel[tile]]
             start, end = self.frame_range(f)
@@ -329,10 +341,55 @@
         if self_term != 384 * 2:
             print("FAIL self term %d" % self_term)
             failures += 1
+    failures += constant_rows(samples)
     print("%d failures" % failures)
     return failures
 
 
+def constant_rows(samples):
+    """Check constant rows against counts of the other operand's ones."""
+    regs = Registers()
+    regs.write(0x0203, ROW_ONE | 0x03)
+    regs.write(0x0221, ROW_ONE | 0x01)
+    regs.write(0x0223, ROW_ONE | 0x03)
+    regs.write(0x022C, ROW_ONE | 0x24)
+    config = regs.snapshot()
+    config.frame_len = 2
+    run = Run(samples, [config, config], 1)
+    words = run.words(tiles=(0, 2))
+    tap_i, tap_q = run.taps()
+    valid = 384 * config.frame_len
+    column = config.col_sel[0][4]
+
+    # Cells as (tile, r, c, type, other operand), with None where both operands are constant
+    checks = (
+        (0, 3, 4, 0, tap_i[column]),
+        (0, 3, 4, 1, tap_q[column]),
+        (2, 9, 3, 0, None),
+        (2, 9, 5, 0, tap_i[5]),
+        (2, 12, 6, 1, tap_i[6]),
+        (2, 11, 3, 0, None),
+        (2, 11, 3, 1, tap_q[3]),
+    )
+    failures = 0
+    for tile, r, c, kind, other in checks:
+        word = address(r, c, kind)
+        got = words[tile][1][word]
+        if other is None:
+            want = valid
+        else:
+            # Frame 1 follows a frame with the same rows, so its words mix no configurations
+            low = SWEEP_CYCLES * (run.first_sweep[1] - 1) + 2 * word
+            want = int(other[low:low + SWEEP_CYCLES * config.frame_len].sum())
+        name = "tile %d cell (%d, %d) %s" % (tile, r, c, ("I-I", "I-Q")[kind])
+        if got != want:
+            print("FAIL constant row, %s: %d, expected %d" % (name, got, want))
+            failures += 1
+        else:
+            print("ok   constant row, %s: %d" % (name, got))
+    return failures
+
+
 if __name__ == "__main__":
     if "--selftest" in sys.argv[1:]:
         sys.exit(1 if selftest() else 0)
