--- a/rtl/dmm_regs.v
+++ b/rtl/dmm_regs.v
@@ -2,6 +2,7 @@
 // The slave runs on axi_clk with axi_rst and holds one write and one read at a time. The counters
 // and the sticky bits run on clk with the core reset, so an AXI reset leaves them alone. Reads sample
 // them straight into the axi_clk read register, because the two clocks are synchronous and timed together.
+// A write of 1 to STATUS bit 2 or 3 clears that sticky bit at exactly one clk edge.
 module dmm_regs (
     input         clk,
     input         rst,
@@ -49,7 +50,8 @@
     reg       address_full;
     reg [5:0] write_word;
     reg       data_full;
-    reg [2:0] write_value;
+    reg [3:0] write_value;
+    reg       clear_request;
     reg       write_enable;
     reg       response_valid;
     reg       response_error;
@@ -59,7 +61,8 @@
     wire data_take = s_axi_wvalid & s_axi_wready;
     wire write_now = address_full & data_full;
     wire limit_address = write_word == 6'd0;
-    wire limit_legal = (write_value != 3'd0) & (write_value <= 3'd5);
+    wire status_address = write_word == 6'd1;
+    wire limit_legal = (write_value[2:0] != 3'd0) & (write_value[2:0] <= 3'd5);
 
     assign s_axi_awready = ~address_full & ~response_valid & ~axi_rst;
     assign s_axi_wready = ~data_full & ~response_valid & ~axi_rst;
@@ -70,15 +73,17 @@
             data_full <= 1'b0;
             response_valid <= 1'b0;
             response_error <= 1'b0;
+            clear_request <= 1'b0;
             limit <= LIMIT_RESET;
         end else begin
+            clear_request <= write_now & status_address & write_enable;
             if (address_take) begin
                 address_full <= 1'b1;
                 write_word <= s_axi_awaddr[7:2];
             end
             if (data_take) begin
                 data_full <= 1'b1;
-                write_value <= s_axi_wdata[2:0];
+                write_value <= s_axi_wdata[3:0];
                 write_enable <= s_axi_wstrb[0];
             end
 
@@ -86,9 +91,9 @@
                 address_full <= 1'b0;
                 data_full <= 1'b0;
                 response_valid <= 1'b1;
-                response_error <= ~limit_address | (write_enable & ~limit_legal);
+                response_error <= limit_address ? write_enable & ~limit_legal : ~status_address;
                 if (limit_address & write_enable & limit_legal) begin
-                    limit <= write_value;
+                    limit <= write_value[2:0];
                 end
             end else if (s_axi_bready) begin
                 response_valid <= 1'b0;
@@ -109,6 +114,17 @@
     reg       active_event;
     reg       overflow_seen;
     reg       conservative_seen;
+    reg       clear_armed;
+
+    // The request is high for a whole axi_clk cycle, two clk edges. The clear acts only at the first,
+    // where the request was low at the edge before, so an event of the cycle in between stays set.
+    wire clear_now = clear_request & clear_armed;
+    wire clear_overflow = clear_now & write_value[2];
+    wire clear_conservative = clear_now & write_value[3];
+
+    always @(posedge clk) begin
+        clear_armed <= ~clear_request;
+    end
 
     always @(posedge clk) begin
         if (rst) begin
@@ -127,8 +143,8 @@
             coarse_event <= count_coarse;
             conservative_ray_event <= count_conservative;
             active_event <= active;
-            overflow_seen <= overflow_seen | overflow_event;
-            conservative_seen <= conservative_seen | conservative_event;
+            overflow_seen <= overflow_event | (overflow_seen & ~clear_overflow);
+            conservative_seen <= conservative_event | (conservative_seen & ~clear_conservative);
         end
     end
 
