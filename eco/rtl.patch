--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -40,7 +40,8 @@
     input  wire [7:0]   perf_recon
 );
 
-    localparam [31:0] ID_VALUE = 32'h4D440100;
+    // the low byte is the revision
+    localparam [31:0] ID_VALUE = 32'h4D440101;
 
     localparam [9:0] WORD_ID = 10'd0;
     localparam [9:0] WORD_CTRL = 10'd1;
@@ -136,6 +137,11 @@
     wire       address_write = address_take & ahb_hwrite;
     wire       address_read = address_take & ~ahb_hwrite;
 
+    // only word transfers to word addresses are served; any other size or a
+    // misaligned address gets the two-cycle ERROR response and changes nothing
+    wire       address_subword = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
+    wire       address_reject = address_take & address_subword;
+
     wire waiting = data_phase & ~hreadyout_q & ~hresp_q;
     wire error_first = data_phase & ~hreadyout_q & hresp_q;
     wire write_final = data_phase & hreadyout_q & ~hresp_q & ~fabric_reset;
@@ -231,12 +237,12 @@
         end else if (address_write) begin
             data_phase <= 1'b1;
             data_word <= address_word;
-            hreadyout_q <= ~address_error & ~address_wait;
-            hresp_q <= address_error;
+            hreadyout_q <= ~address_reject & ~address_error & ~address_wait;
+            hresp_q <= address_reject | address_error;
         end else if (address_read) begin
-            data_phase <= 1'b0;
-            hreadyout_q <= 1'b1;
-            hresp_q <= 1'b0;
+            data_phase <= address_reject;
+            hreadyout_q <= ~address_reject;
+            hresp_q <= address_reject;
         end else if (error_first) begin
             hreadyout_q <= 1'b1;
         end else if (ctrl_error | window_error) begin
@@ -278,7 +284,7 @@
     reg [3:0] irq_enable;
     reg       irq_q;
 
-    wire table_error_event = (address_write & address_error) | window_error;
+    wire table_error_event = (address_write & ~address_reject & address_error) | window_error;
     wire start_error_event = ctrl_error | start_cancelled;
     wire [3:0] irq_events = {error_take, start_error_event, table_error_event, done_take};
     wire [3:0] irq_clear = (write_final & data_irq_status) ? ahb_hwdata[3:0] : 4'd0;
