--- a/rtl/cbe_ring.sv
+++ b/rtl/cbe_ring.sv
@@ -71,9 +71,11 @@
     .q(bist_request_seen)
   );
 
+  // The acknowledge leaves rst_n high. A request that the clk side took before rst_n, or that is still
+  // crossing, then finishes its handshake without a second start, so rst_n abandons a BIST for good.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist_acknowledge <= 1'b0;
+      bist_acknowledge <= 1'b1;
     end else begin
       bist_acknowledge <= bist_request_seen;
     end
