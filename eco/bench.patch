--- a/tb/xcor_chip_tb.sv
+++ b/tb/xcor_chip_tb.sv
@@ -504,9 +504,9 @@
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     for (int k = 0; k < OPS_WORDS; k++) ops[k] = 32'd0;
-    $readmemh({"tests/cases/chip/", test, ".hex"}, ops);
-    $readmemh({"tests/cases/chip/", test, "_expect.hex"}, expected);
-    if (ops[0] !== MAGIC) fail($sformatf("no case tests/cases/chip/%s.hex", test));
+    $readmemh({"build/xcor_chip_eco1/tests/cases/chip/", test, ".hex"}, ops);
+    $readmemh({"build/xcor_chip_eco1/tests/cases/chip/", test, "_expect.hex"}, expected);
+    if (ops[0] !== MAGIC) fail($sformatf("no case build/xcor_chip_eco1/tests/cases/chip/%s.hex", test));
     candidates = int'(ops[1]);
     first_offset = int'(ops[7]);
     runs = int'(ops[2]);
