--- a/rtl/cbe_pwr_ctrl.sv
+++ b/rtl/cbe_pwr_ctrl.sv
@@ -46,7 +46,7 @@
   logic pd_req_seen;
   logic bist_pending;
   logic partition_reset;
-  logic [7:0] next_frame_count;
+  logic [8:0] next_frame_count;
 
   cbe_sync u_pd_req_sync (
     .clk(clk),
@@ -147,15 +147,16 @@
   assign partition_rst_n = !partition_reset || test_mode;
 
   // Sweep schedule
-  assign next_frame_count = frame_count + 8'd1;
-  // A period lowered below the running count ends the wait at the next frame instead of wrapping
-  assign sweep_next = (sweep_period != 8'd0) && (next_frame_count >= sweep_period);
+  // The sum keeps its carry, so that at a count of 255 every period is due rather than the count wrapping to
+  // 0 first. A period lowered below the running count likewise ends the wait at the next frame.
+  assign next_frame_count = {1'b0, frame_count} + 9'd1;
+  assign sweep_next = (sweep_period != 8'd0) && (next_frame_count >= {1'b0, sweep_period});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_count <= '0;
     end else if (frame_start) begin
-      frame_count <= sweep_next ? 8'd0 : next_frame_count;
+      frame_count <= sweep_next ? 8'd0 : next_frame_count[7:0];
     end
   end
 
