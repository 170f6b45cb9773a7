# Release 1.1 of the uoq block: IDCODE version 1 -> 2
# Applied with 'patch -p0' to a copy of the RTL (make r11-source)
--- rtl/uoq_tap.sv
+++ rtl/uoq_tap.sv
@@ -47,7 +47,7 @@ module uoq_tap (
   localparam logic [3:0]  IR_MBIST         = 4'b1000;
   localparam logic [3:0]  IR_CAPTURE       = 4'b0001;
 
-  localparam logic [31:0] IDCODE_VALUE     = 32'h15551001;
+  localparam logic [31:0] IDCODE_VALUE     = 32'h25551001;
 
   // ==========================================================================
   // Controller
