Testbench for change C: first-cycle writes refused after each reset, and the front end's wait for the running flag

diff -ruN a/tb/sccd_tb.sv b/tb/sccd_tb.sv
--- a/tb/sccd_tb.sv	2026-12-24 02:10:49.447951831 +0000
+++ b/tb/sccd_tb.sv	2026-12-24 02:10:49.462656975 +0000
@@ -236,7 +236,7 @@
   // ============================================================================
   // Set where the front end refuses every transfer until the main domain's
   // running flag has crossed after hresetn rises (change C).
-  localparam bit FRONT_END_WAITS = 1'b0;
+  localparam bit FRONT_END_WAITS = 1'b1;
 
   // Interface bounds in hclk rises: a transfer in flight is answered by the
   // third rise after rst_n falls, and one sampled from the sixth rise after
diff -ruN a/tests/unit/sccd_ahb_tb.sv b/tests/unit/sccd_ahb_tb.sv
--- a/tests/unit/sccd_ahb_tb.sv	2026-12-24 02:10:49.455894264 +0000
+++ b/tests/unit/sccd_ahb_tb.sv	2026-12-24 02:10:49.463769051 +0000
@@ -17,7 +17,7 @@
 
   // Set where the front end refuses transfers until the main domain's
   // running flag has crossed after hresetn rises (change C)
-  localparam bit FRONT_END_WAITS = 1'b0;
+  localparam bit FRONT_END_WAITS = 1'b1;
 
   logic    clk;
   logic    hclk;
