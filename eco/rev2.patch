Revision 2 of baq_rc: DROP_COUNT holds at 0xFFFF, ID reads 0xBA0C0002, and the benches that test both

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
index f370e4f..af30d2f 100644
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
+  // Count events; DROP_COUNT and SAT_COUNT stick at their maximum
+  assign drop_sum = {1'b0, drop_count} + {16'd0, hdr_error} + {16'd0, len_error};
   assign sat_sum = {1'b0, sat_count} + {16'd0, fwd_sat} + {16'd0, inv_sat};
 
   always @(posedge clk or negedge rst_n)
@@ -265,7 +267,7 @@ module table_ctrl (
       sat_count <= 16'd0;
     end else begin
       line_count <= line_count + {15'd0, line_sent};
-      drop_count <= drop_count + {15'd0, hdr_error} + {15'd0, len_error};
+      drop_count <= drop_sum[15:0] | {16{drop_sum[16]}};
       sat_count <= sat_sum[15:0] | {16{sat_sum[16]}};
     end
 
diff --git a/tb/baq_rc_tb.sv b/tb/baq_rc_tb.sv
index d36e8fb..a63b9de 100644
--- a/tb/baq_rc_tb.sv
+++ b/tb/baq_rc_tb.sv
@@ -18,7 +18,7 @@ module baq_rc_tb;
   localparam [13:0] LINE_COUNT_ADDR = 14'h002C;
   localparam [13:0] DROP_COUNT_ADDR = 14'h0030;
   localparam [13:0] SAT_COUNT_ADDR = 14'h0034;
-  localparam [31:0] ID_VALUE = 32'hBA0C0001;
+  localparam [31:0] ID_VALUE = 32'hBA0C0002;
 
   // Register fields
   localparam [31:0] STOPPED = 32'h1;
@@ -61,6 +61,7 @@ module baq_rc_tb;
   localparam MAX_SAMPLES = 16384;
   localparam MAX_PACKETS = 16;
   localparam MAX_PRINTED_FAILURES = 40;
+  localparam DROP_COUNT_LIMIT = 65535;
 
   // Clocks and resets
   real core_period_ns;
@@ -1179,7 +1180,8 @@ module baq_rc_tb;
         fail($sformatf("line %0d stopped after %0d samples", l, position));
     wait_status(BUSY, 0, 4 * LINE_PERIOD, "STATUS.BUSY after the last line");
     check_read(LINE_COUNT_ADDR, lines_since_reset & 32'hFFFF, "lines sent");
-    check_read(DROP_COUNT_ADDR, drops_since_reset & 32'hFFFF, "packets dropped");
+    check_read(DROP_COUNT_ADDR, drops_since_reset < DROP_COUNT_LIMIT ? drops_since_reset : DROP_COUNT_LIMIT,
+               "packets dropped");
     check_read(SAT_COUNT_ADDR, saturations_since_reset, "saturated butterflies");
     reg_read(IRQ_STATUS_ADDR, value);
     if ((saturations_since_reset > 0) != ((value & SAT) != 0))
@@ -1724,15 +1726,20 @@ module baq_rc_tb;
     $display("bus checks done at cycle %0d", cycle);
   endtask
 
-  // Run malformed: dropped packets among good ones, and a DMA pause
+  // Run malformed: dropped packets among good ones, and a DMA pause; then one-word packets dropped back to back
+  // up to and past the limit of DROP_COUNT, before the last packet of the case
   task automatic run_malformed();
     int good_seen;
     int drops;
+    int last;
     reg [31:0] status;
     reg [31:0] flag;
 
     require_set_a();
     prepare(0);
+    last = packet_count - 1;
+    if (packet_check[last] != GOOD)
+      fail("the last packet of case malformed is not a good one");
     reg_write(IRQ_ENABLE_ADDR, HDR_ERR | LEN_ERR);
     // Pause inside the fourth good packet
     good_seen = 0;
@@ -1748,7 +1755,7 @@ module baq_rc_tb;
     end
 
     drops = 0;
-    for (int p = 0; p < packet_count; p++) begin
+    for (int p = 0; p < last; p++) begin
       send_stream(p, p);
       if (packet_check[p] != GOOD) begin
         drops++;
@@ -1772,7 +1779,57 @@ module baq_rc_tb;
         $display("packet %0d dropped as expected (%s)", p, flag == HDR_ERR ? "HDR_ERR" : "LEN_ERR");
       end
     end
+
+    // Bring DROP_COUNT to one below its limit, step into it, and hold it there with both kinds of drop
+    send_drops(DROP_COUNT_LIMIT - 1 - drops_since_reset);
+    check_read(DROP_COUNT_ADDR, DROP_COUNT_LIMIT - 1, "one drop below its limit");
+    send_drops(1);
+    check_read(DROP_COUNT_ADDR, DROP_COUNT_LIMIT, "at its limit");
+    send_drops(1000);
+    check_read(DROP_COUNT_ADDR, DROP_COUNT_LIMIT, "after 1,000 drops at its limit");
+    reg_read(IRQ_STATUS_ADDR, status);
+    if ((status & (HDR_ERR | LEN_ERR)) != (HDR_ERR | LEN_ERR))
+      fail($sformatf("IRQ_STATUS 0x%02h after one-word drops of both kinds", status));
+    reg_write(IRQ_STATUS_ADDR, HDR_ERR | LEN_ERR);
+
+    // Decode the last packet after the drops
+    send_stream(last, last);
     finish_traffic(12 * LINE_PERIOD);
+    check_read(ID_ADDR, ID_VALUE, "at the end of the run");
+  endtask
+
+  // Offer one-word packets, a header with a wrong sync byte and a good header in turn, each with in_last, one
+  // a cycle while in_ready is high; the ingress drops every one
+  task automatic send_drops(input int count);
+    int start;
+    int sent;
+    reg [31:0] header;
+
+    start = cycle;
+    sent = 0;
+    while (sent < count) begin
+      header = next_random();
+      if (drops_since_reset % 2 == 0) begin
+        header[31:24] = header[31:24] == 8'hBA ? 8'hBB : header[31:24];
+      end else begin
+        header[31:24] = 8'hBA;
+        header[23:20] = 3 + header[21:20] % 3;
+      end
+      @(negedge clk_core);
+      in_valid = 1;
+      in_data = header;
+      in_last = 1;
+      do
+        @(posedge clk_core);
+      while (!in_ready);
+      sent++;
+      drops_since_reset++;
+    end
+    @(negedge clk_core);
+    in_valid = 0;
+    in_last = 0;
+    $display("%0d one-word packets dropped in %0d cycles, %0d since reset, cycle %0d", count, cycle - start,
+             drops_since_reset, cycle);
   endtask
 
   // Run unloaded: packets refused until every table is marked
diff --git a/tests/unit/ahb/ahb_unit_tb.sv b/tests/unit/ahb/ahb_unit_tb.sv
index 000f7d3..61420c0 100644
--- a/tests/unit/ahb/ahb_unit_tb.sv
+++ b/tests/unit/ahb/ahb_unit_tb.sv
@@ -642,11 +642,11 @@ module ahb_unit_tb;
     integer reads_before;
 
     $display("%0t: hclk registers", $time);
-    expect_read(A_ID, 32'hBA0C0001);
+    expect_read(A_ID, 32'hBA0C0002);
     expect_read(A_SCRATCH, 32'd0);
     expect_read(A_BRIDGE, 32'd1);
     expect_write(A_ID, 32'h12345678, OKAY);
-    expect_read(A_ID, 32'hBA0C0001);
+    expect_read(A_ID, 32'hBA0C0002);
     expect_write(A_BRIDGE, 32'hFFFFFFFF, OKAY);
     expect_read(A_BRIDGE, 32'd1);
     for (i = 0; i < 8; i = i + 1) begin
@@ -671,7 +671,7 @@ module ahb_unit_tb;
       fail($sformatf("SCRATCH read after a write in the next cycle: 0x%08x", x_rdata[1]));
     if (x_waits[0] != 0 || x_waits[1] != 0 || x_waits[2] != 0)
       fail("hclk register with wait states");
-    if (x_rdata[2] != 32'hBA0C0001)
+    if (x_rdata[2] != 32'hBA0C0002)
       fail("ID in a pipelined read");
     if (x_resp[3] != OKAY || x_resp[4] != OKAY || x_rdata[4] != 32'h155)
       fail($sformatf("TRIM write and read in sequence: 0x%08x", x_rdata[4]));
@@ -881,10 +881,21 @@ module ahb_unit_tb;
     expect_read(A_IRQ_STATUS, 32'h00);
 
     $display("%0t: counter limits", $time);
-    pulse_many(65533, 0, 0, 1, 0, 0);
+    pulse_many(65532, 0, 0, 1, 0, 0);
+    expect_read(A_LINE_COUNT, 32'h0000_FFFF);
+    pulse_events(0, 0, 1, 0, 0);
     expect_read(A_LINE_COUNT, 32'h0000_0000);
-    pulse_many(32766, 1, 1, 0, 0, 0);
-    expect_read(A_DROP_COUNT, 32'h0000_0000);
+    pulse_many(32764, 1, 1, 0, 0, 0);
+    pulse_events(1, 0, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFD);
+    pulse_events(1, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
+    pulse_events(1, 0, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
+    pulse_events(0, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
+    pulse_events(1, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
     pulse_many(32765, 0, 0, 0, 1, 1);
     expect_read(A_SAT_COUNT, 32'h0000_FFFE);
     pulse_events(0, 0, 0, 1, 1);
@@ -892,6 +903,21 @@ module ahb_unit_tb;
     pulse_events(0, 0, 0, 1, 0);
     expect_read(A_SAT_COUNT, 32'h0000_FFFF);
 
+    $display("%0t: DROP_COUNT steps into its limit from 0xFFFE", $time);
+    restart_core();
+    expect_read(A_DROP_COUNT, 32'h0000_0000);
+    pulse_many(32767, 1, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFE);
+    pulse_events(1, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
+    restart_core();
+    pulse_many(65534, 0, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFE);
+    pulse_events(0, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
+    pulse_many(40, 1, 1, 0, 0, 0);
+    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
+
     $display("%0t: reset synchronizer bypass", $time);
     test_mode = 1'b1;
     #1;
@@ -942,6 +968,14 @@ module ahb_unit_tb;
     inv_sat = 1'b0;
   endtask
 
+  // Reset the core alone between accesses and wait until its registers can be reached again
+  task automatic restart_core;
+    rst_n = 1'b0;
+    hclk_cycles(4);
+    rst_n = 1'b1;
+    recover();
+  endtask
+
   // Resets of each domain in mid-access
 
   integer outcome_ok = 0;
@@ -1102,7 +1136,7 @@ module ahb_unit_tb;
     expect_read(A_BRIDGE, 32'h0000_0002);
     expect_read_error(A_TRIM);
     table_write(twiddle_addr(7), ERROR);
-    expect_read(A_ID, 32'hBA0C0001);
+    expect_read(A_ID, 32'hBA0C0002);
     rst_n = 1'b1;
     stop_model = 1'b0;
     recover();
