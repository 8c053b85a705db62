--- a/rtl/dmu_regs.sv
+++ b/rtl/dmu_regs.sv
@@ -32,7 +32,7 @@
   input  logic        commit_applied
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5502;
   localparam logic [11:0] FRAME_LINES_RESET = 12'd2400;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
