# Release 1.1 of the uoq benches: expected IDCODE 0x25551001
# Applied with 'patch -p0' to a copy of the benches (make r11-source)
--- model/uoq_model.sv
+++ model/uoq_model.sv
@@ -31,7 +31,7 @@
   localparam bit [31:0] MASK_BYTE_THRESH = 32'h7F;
   localparam bit [31:0] MASK_UOP_THRESH  = 32'h1FF;
 
-  localparam bit [31:0] IDCODE = 32'h15551001;
+  localparam bit [31:0] IDCODE = 32'h25551001;
 
   // reset output timing, in clk edges after rst_n rises
   localparam int RESET_FALL_FIRST = 18;
--- tests/sim/uoq_sim_tb.sv
+++ tests/sim/uoq_sim_tb.sv
@@ -11,7 +11,7 @@
   localparam int SCAN_CYCLES  = 4096;
   localparam int MACROS       = 14;
 
-  localparam logic [31:0] IDCODE    = 32'h15551001;
+  localparam logic [31:0] IDCODE    = 32'h25551001;
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_MBIST  = 4'b1000;
   localparam logic [3:0]  IR_BYPASS = 4'b1111;
