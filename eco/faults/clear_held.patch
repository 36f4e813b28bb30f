deliberate test bug: the clear is held for the whole axi_clk cycle of the request, so it acts at two clk edges and takes out an event of the cycle in between (design review R12-2)
--- a/build/eco/src/rtl/dmm_regs.v
+++ b/build/eco/src/rtl/dmm_regs.v
@@ -118,7 +118,7 @@
 
     // The request is high for a whole axi_clk cycle, two clk edges. The clear acts only at the first,
     // where the request was low at the edge before, so an event of the cycle in between stays set.
-    wire clear_now = clear_request & clear_armed;
+    wire clear_now = clear_request;
     wire clear_overflow = clear_now & write_value[2];
     wire clear_conservative = clear_now & write_value[3];
 
