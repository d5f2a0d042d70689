Revision B, change A: ready for a source that registers s_axis_tready

--- a/rtl/sccd_in.sv	2026-12-23 04:07:03.654736833 +0000
+++ b/rtl/sccd_in.sv	2026-12-23 04:07:03.835219041 +0000
@@ -46,6 +46,7 @@
   // Frames fill the pairs alternately and are released in the same order, so
   // fill_pair_q is always the pair that was freed first.
   logic            tready_q;
+  logic            window_q;
   logic [8:0]      write_pointer;
   logic [1:0][1:0] pair_state;
   logic            fill_pair_q;
@@ -68,7 +69,7 @@
   logic head_take;
   logic head_release;
 
-  assign accept         = s_axis_tvalid && tready_q;
+  assign accept         = s_axis_tvalid && window_q;
   assign keep_beat      = accept && !discarding_q;
   assign last_slot      = (write_pointer == 9'd511);
   assign first_beat     = keep_beat && (write_pointer == 9'd0);
@@ -86,7 +87,17 @@
 
   logic [1:0][1:0] pair_state_d;
   logic            fill_pair_d;
+  logic            other_busy;
+  logic            near_full;
   logic            tready_d;
+  logic            window_d;
+
+  // The source registers ready, so ready falls with two or three entries
+  // free, and the window stays open for the beats already on their way.
+  // Both terms are registers, since the input budget leaves no time for the
+  // next pointer.
+  assign other_busy = pair_state[~fill_pair_q][1];
+  assign near_full  = (write_pointer >= 9'd509);
 
   always_comb begin
     pair_state_d = pair_state;
@@ -109,12 +119,14 @@
       end
     end
     fill_pair_d = fill_pair_q ^ frame_complete;
-    tready_d    = !pair_state_d[fill_pair_d][1];
+    tready_d    = !pair_state_d[fill_pair_d][1] && !(other_busy && near_full);
+    window_d    = tready_q || (window_q && s_axis_tvalid);
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tready_q      <= 1'b0;
+      window_q      <= 1'b0;
       write_pointer <= '0;
       pair_state    <= {PAIR_FREE, PAIR_FREE};
       fill_pair_q   <= 1'b0;
@@ -122,6 +134,7 @@
       discarding_q  <= 1'b0;
     end else begin
       tready_q    <= tready_d;
+      window_q    <= window_d;
       pair_state  <= pair_state_d;
       fill_pair_q <= fill_pair_d;
       head_pair_q <= head_pair_q ^ head_release;
