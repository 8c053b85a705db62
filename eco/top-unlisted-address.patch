diff --git a/rtl/dmu_apb_bridge.sv b/rtl/dmu_apb_bridge.sv
index 097d115..b15d5b9 100644
--- a/rtl/dmu_apb_bridge.sv
+++ b/rtl/dmu_apb_bridge.sv
@@ -90,6 +90,16 @@ module dmu_apb_bridge (
   assign raise = core_ready_seen && ((waiting && free) || (state == WAIT_CORE && closed));
   assign give_up = state == WAIT_CORE && !core_ready_seen && timer == 5'd0;
 
+  // An address that the register map does not list ends with an error. The
+  // clk side serves it like any other access, so it changes no register and
+  // reads 0.
+  logic held_listed;
+
+  dmu_addr_map u_addr_map (
+    .addr(held_addr),
+    .listed(held_listed)
+  );
+
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       state <= IDLE;
@@ -132,6 +142,7 @@ module dmu_apb_bridge (
           if (ack_seen) begin
             request <= 1'b0;
             ready_q <= 1'b1;
+            slverr_q <= !held_listed;
             rdata_q <= read_data;
             state <= RESPOND;
           end else if (!core_ready_seen) begin
@@ -214,3 +225,22 @@ module dmu_apb_bridge (
   assert property (@(posedge clk) disable iff (!rst_n) !access_strobe || (core_ready && !acknowledge));
 
 endmodule
+
+// Register map decode
+
+module dmu_addr_map (
+  input  logic [9:0] addr,
+  output logic       listed
+);
+
+  always_comb begin
+    case (addr)
+      10'h000, 10'h001, 10'h002, 10'h003, 10'h004,
+      10'h008, 10'h009, 10'h00A, 10'h00C, 10'h00D, 10'h00E, 10'h00F,
+      10'h010, 10'h011, 10'h014, 10'h015, 10'h016, 10'h017,
+      10'h018, 10'h019, 10'h01C, 10'h01D: listed = 1'b1;
+      default: listed = 1'b0;
+    endcase
+  end
+
+endmodule
diff --git a/rtl/dmu_regs.sv b/rtl/dmu_regs.sv
index 0f45a29..fc491fd 100644
--- a/rtl/dmu_regs.sv
+++ b/rtl/dmu_regs.sv
@@ -33,7 +33,7 @@ module dmu_regs (
   input  logic        commit_applied
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444D_5502;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5503;
   localparam logic [11:0] FRAME_LINES_RESET = 12'd2400;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
