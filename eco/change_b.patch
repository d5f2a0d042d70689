Revision B, change B: STATUS.EXT_SATURATED, set by any saturated outer extrinsic

--- a/rtl/sccd.sv	2026-12-23 03:03:26.294198323 +0000
+++ b/rtl/sccd.sv	2026-12-23 03:03:26.305420185 +0000
@@ -107,6 +107,7 @@
   logic         dec_valid;
   logic [9:0]   dec_step;
   logic         dec_bit;
+  logic         ext_saturated;
 
   // Output stream
   logic         send_start;
@@ -244,7 +245,8 @@
     .wr_extrinsic  (outer_wr_extrinsic),
     .dec_valid     (dec_valid),
     .dec_step      (dec_step),
-    .dec_bit       (dec_bit)
+    .dec_bit       (dec_bit),
+    .ext_saturated (ext_saturated)
   );
 
   // ===========================================================================
@@ -281,6 +283,7 @@
     .dec_valid          (dec_valid),
     .dec_step           (dec_step),
     .dec_bit            (dec_bit),
+    .ext_saturated      (ext_saturated),
     .send_start         (send_start),
     .send_index         (send_index),
     .send_word          (send_word),
--- a/rtl/sccd_ctrl.sv	2026-12-23 03:03:26.294367189 +0000
+++ b/rtl/sccd_ctrl.sv	2026-12-23 03:03:26.305514843 +0000
@@ -40,6 +40,7 @@
   input  logic        dec_valid,
   input  logic [9:0]  dec_step,
   input  logic        dec_bit,
+  input  logic        ext_saturated,
 
   // Output stream unit
   output logic        send_start,
@@ -355,6 +356,7 @@
   logic [10:1] interleaver_f1;
   logic [10:1] interleaver_f2;
   logic        status_length_error;
+  logic        status_ext_saturated;
   logic        decoding;
   logic [31:0] register_value;
 
@@ -412,6 +414,7 @@
       end
       10'h002: begin
         register_value[0]  = status_length_error;
+        register_value[1]  = status_ext_saturated;
         register_value[8]  = receiving;
         register_value[9]  = decoding;
         register_value[10] = output_pending;
@@ -464,6 +467,16 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_ext_saturated <= 1'b0;
+    end else if (ext_saturated) begin
+      status_ext_saturated <= 1'b1;
+    end else if (status_write & request_write_data[1]) begin
+      status_ext_saturated <= 1'b0;
+    end
+  end
+
   // Live settings for the input stream unit
   assign cfg_f1         = {interleaver_f1, 1'b1};
   assign cfg_f2         = {interleaver_f2, 1'b0};
--- a/rtl/sccd_outer.sv	2026-12-23 03:03:26.294993073 +0000
+++ b/rtl/sccd_outer.sv	2026-12-23 03:03:26.305285693 +0000
@@ -21,7 +21,8 @@
   output logic [15:0] wr_extrinsic,
   output logic        dec_valid,
   output logic [9:0]  dec_step,
-  output logic        dec_bit
+  output logic        dec_bit,
+  output logic        ext_saturated
 );
 
   localparam int STEPS         = 1024;
@@ -556,6 +557,8 @@
     end
   end
 
+  assign ext_saturated = raw_valid & (ext0_clipped | ext1_clipped);
+
   assign dec_valid = wr_valid;
   assign dec_step  = wr_step;
 
