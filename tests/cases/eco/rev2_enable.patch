diff --git a/rtl/ahb_regs.v b/rtl/ahb_regs.v
index 647053f..0971a49 100644
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -25,7 +25,7 @@ module ahb_regs (
   input  wire        h_core_in_reset
 );
 
-  localparam [31:0] ID_VALUE = 32'hBA0C0001;
+  localparam [31:0] ID_VALUE = 32'hBA0C0002;
 
   localparam [2:0] ST_IDLE      = 3'd0;
   localparam [2:0] ST_CORE_REQ  = 3'd1;
diff --git a/rtl/table_ctrl.v b/rtl/table_ctrl.v
index f370e4f..b372fff 100644
--- a/rtl/table_ctrl.v
+++ b/rtl/table_ctrl.v
@@ -87,6 +87,7 @@ module table_ctrl (
   wire        enter_stopped;
   wire [4:0]  irq_event;
   wire [4:0]  irq_clear;
+  wire [16:0] drop_sum;
   wire [16:0] sat_sum;
 
   // Take the request
@@ -255,7 +256,8 @@ module table_ctrl (
     else
       irq_pending <= |(irq_status & irq_enable);
 
-  // Count events; SAT_COUNT sticks at its maximum
+  // Count events; DROP_COUNT holds at its maximum by an enable
+  assign drop_sum = {1'b0, drop_count} + {16'd0, hdr_error} + {16'd0, len_error};
   assign sat_sum = {1'b0, sat_count} + {16'd0, fwd_sat} + {16'd0, inv_sat};
 
   always @(posedge clk or negedge rst_n)
@@ -265,7 +267,8 @@ module table_ctrl (
       sat_count <= 16'd0;
     end else begin
       line_count <= line_count + {15'd0, line_sent};
-      drop_count <= drop_count + {15'd0, hdr_error} + {15'd0, len_error};
+      if (drop_count != 16'hFFFF)
+        drop_count <= drop_sum[15:0] | {16{drop_sum[16]}};
       sat_count <= sat_sum[15:0] | {16{sat_sum[16]}};
     end
 
