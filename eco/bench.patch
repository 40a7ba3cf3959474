--- a/tb/firebrat_tb.sv
+++ b/tb/firebrat_tb.sv
@@ -1048,7 +1048,7 @@
       $display("BENCH FAIL (no test)");
       $finish;
     end
-    file_name = {"tests/cases/", test_name, "/commands.hex"};
+    file_name = {"build/eco/src/tests/cases/", test_name, "/commands.hex"};
     for (int i = 0; i < COMMAND_DEPTH; i++) begin
       commands[i] = '0;
     end
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1233,7 +1233,9 @@
     case.write(IRQ_STATUS, 0xF)
     case.wait_fab(3)
     case.command(OP_CHECK_IRQ, flags=0)
-    case.read(IRQ_STATUS, 0)
+
+    # EGR_FULL stays set from the four full regions above, since bits 3 to 0 alone were cleared
+    case.read(IRQ_STATUS, 0x20)
 
     # Let half 1 return and write into it at once
     case.note("first write after the return")
