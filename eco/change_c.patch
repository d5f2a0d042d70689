Change C: the front end's view of the main domain's running flag resets to 0

--- a/rtl/sccd_ahb.sv	2026-12-24 01:58:39.506373060 +0000
+++ b/rtl/sccd_ahb.sv	2026-12-24 01:58:39.676843105 +0000
@@ -61,9 +61,15 @@
     .q     (acknowledge_seen)
   );
 
+  // Change C: the front end's view of the main domain resets to "in reset",
+  // so a transfer is taken only once the running flag has crossed after
+  // hresetn rises. With both resets released together, the flag's low level
+  // from during the reset can no longer arrive after a request has been
+  // raised and end a write with ERROR that the main domain has already
+  // served.
   sccd_sync #(
     .WIDTH       (1),
-    .RESET_VALUE (1'b1)
+    .RESET_VALUE (1'b0)
   ) u_running_sync (
     .clk   (hclk),
     .rst_n (hresetn),
