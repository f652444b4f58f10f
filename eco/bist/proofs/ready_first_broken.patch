deliberate test bug: wait_first[1] held at 0 in ready_first, a mutant that the bench catches
--- a/rtl/cbe_input.sv
+++ b/rtl/cbe_input.sv
@@ -211,7 +211,7 @@
                       || (fits(wait_idle, slot_phase, next_group, share) && (next_index[2:0] != '0 || credit_free));
   assign ready_cell = !frame_open || next_index == LAST_INDEX
                       || (fits(wait_cell, slot_phase, !next_group, share) && (next_index[2:0] != 3'd7 || credit_free));
-  assign ready_first = commit && fits(wait_first, slot_phase, 1'b1, next_share);
+  assign ready_first = commit && ((wait_first[0] == 1'b0 && eligible(slot_phase + 2'd2, 1'b1, next_share)) || (wait_first <= 2'd1 && eligible(slot_phase + 2'd3, 1'b1, next_share)));
 
   // tready and the schedule
   // tvalid and tuser pick tready from three values prepared from registers, so the port bits reach the
