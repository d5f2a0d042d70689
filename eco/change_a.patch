Revision B, change A: ready for a source that registers s_axis_tready

--- a/rtl/sccd_in.sv	2026-12-23 08:31:55.156959931 +0000
+++ b/rtl/sccd_in.sv	2026-12-23 08:32:00.502475148 +0000
@@ -46,6 +46,8 @@
   // Frames fill the pairs alternately and are released in the same order, so
   // fill_pair_q is always the pair that was freed first.
   logic            tready_q;
+  logic            ready_prev_q;
+  logic            window_q;
   logic [8:0]      write_pointer;
   logic [1:0][1:0] pair_state;
   logic            fill_pair_q;
@@ -68,7 +70,7 @@
   logic head_take;
   logic head_release;
 
-  assign accept         = s_axis_tvalid && tready_q;
+  assign accept         = s_axis_tvalid && window_q;
   assign keep_beat      = accept && !discarding_q;
   assign last_slot      = (write_pointer == 9'd511);
   assign first_beat     = keep_beat && (write_pointer == 9'd0);
@@ -86,8 +88,21 @@
 
   logic [1:0][1:0] pair_state_d;
   logic            fill_pair_d;
+  logic            other_busy;
+  logic            near_full;
   logic            tready_d;
 
+  // The source registers ready, so ready falls as the filling pair reaches
+  // two free entries, and a beat is taken while ready was high one or two
+  // cycles before. That covers the beats on their way and never more than
+  // the free entries. The next pointer is too late behind the input budget,
+  // so the pointer's register is decoded and only the beat of this cycle is
+  // added. A beat at 509 is never one being discarded, since the pointer
+  // stays at zero while a frame is discarded.
+  assign other_busy = pair_state[~fill_pair_q][1];
+  assign near_full  = (write_pointer >= 9'd510) ||
+                      ((write_pointer == 9'd509) && keep_beat);
+
   always_comb begin
     pair_state_d = pair_state;
     for (int p = 0; p < 2; p++) begin
@@ -109,12 +124,14 @@
       end
     end
     fill_pair_d = fill_pair_q ^ frame_complete;
-    tready_d    = !pair_state_d[fill_pair_d][1];
+    tready_d    = !pair_state_d[fill_pair_d][1] && !(other_busy && near_full);
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tready_q      <= 1'b0;
+      ready_prev_q  <= 1'b0;
+      window_q      <= 1'b0;
       write_pointer <= '0;
       pair_state    <= {PAIR_FREE, PAIR_FREE};
       fill_pair_q   <= 1'b0;
@@ -122,6 +139,8 @@
       discarding_q  <= 1'b0;
     end else begin
       tready_q    <= tready_d;
+      ready_prev_q <= tready_q;
+      window_q    <= tready_q || ready_prev_q;
       pair_state  <= pair_state_d;
       fill_pair_q <= fill_pair_d;
       head_pair_q <= head_pair_q ^ head_release;
