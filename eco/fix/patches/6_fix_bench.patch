--- a/tb/cbe_tb.sv
+++ b/tb/cbe_tb.sv
@@ -18,6 +18,7 @@
   localparam real SWEEP_RATE_MIN = 0.40;
   localparam real SWEEP_RATE_MAX = 0.60;
   localparam int BIST_CYCLES = 5632;
+  localparam int BIST_TAKEN_EDGE = 3;
   localparam int SECOND_COMMAND_CYCLES = 2000;
   localparam int RESTART_MARGIN_CYCLES = 1500;
   localparam int BYTE_CELLS = 8;
@@ -43,6 +44,8 @@
   localparam int HANDSHAKE_DENSE = 12;
   localparam int HANDSHAKE_STEP = 3;
   localparam int HANDSHAKE_TURNS = HANDSHAKE_DENSE + (HANDSHAKE_OFFSETS - HANDSHAKE_DENSE) / HANDSHAKE_STEP;
+  localparam int ACKNOWLEDGE_WINDOW_FIRST = 6;
+  localparam int ACKNOWLEDGE_WINDOW_LAST = 12;
   localparam int REFETCH_RING_CYCLES = 12;
   localparam int CAPTURE_SPACING_CYCLES = 10;
   localparam int WAIT_LIMIT = 30000;
@@ -223,6 +226,8 @@
   int ring_first_accesses = 0;
   int handshake_resets = 0;
   int ring_resets = 0;
+  int taken_command_resets = 0;
+  int acknowledge_window_resets = 0;
 
   // Case contents
   logic [31:0] case_input [CASE_WORDS];
@@ -2192,6 +2197,17 @@
       aligned = (turn / 4) % 2 == 1;
       bist_command_and_reset(handshake_delay_ns(turn / 2), turn % 2 == 1, aligned);
     end
+
+    // An rst_n that falls 6 to 12 clk edges after the update edge ends while the ring still holds its request,
+    // since the acknowledge takes two ring_clk cycles to reach the ring. Every dense turn from the sixth cycle
+    // on falls there.
+    $display("BIST command: %0d single rst_n after the command was taken, %0d of them %0d to %0d clk edges after the update edge",
+             taken_command_resets, acknowledge_window_resets, ACKNOWLEDGE_WINDOW_FIRST, ACKNOWLEDGE_WINDOW_LAST);
+    if (acknowledge_window_resets < HANDSHAKE_DENSE - ACKNOWLEDGE_WINDOW_FIRST) begin
+      fail($sformatf("only %0d BIST command turns put rst_n %0d to %0d clk edges after the update edge, expected %0d",
+                     acknowledge_window_resets, ACKNOWLEDGE_WINDOW_FIRST, ACKNOWLEDGE_WINDOW_LAST,
+                     HANDSHAKE_DENSE - ACKNOWLEDGE_WINDOW_FIRST));
+    end
     lower_request();
     wait_pd_ack(1'b0);
 
@@ -2244,10 +2260,16 @@
   endtask
 
   // Sends a BIST command and resets one side delay_ns after the update edge. One shift puts a 1 into chain
-  // bit 63, which is all that a BIST command needs, and keeps the turn short. A command still in its handshake
-  // at rst_n may be taken when the reset ends, so a BIST then running gets a second rst_n, which must abandon it.
+  // bit 63, which is all that a BIST command needs, and keeps the turn short. The block takes the command at
+  // the third clk edge after the update edge, and the bench allows one edge more for the synchroniser. An
+  // rst_n that falls later must abandon the BIST for good, and so must an rst_n after ring_rst_n, which comes
+  // once the handshake has ended. A command still crossing when rst_n falls may be dropped or run once after
+  // the reset, so a BIST then running gets a second rst_n, which must abandon it.
   task automatic bist_command_and_reset(input real delay_ns, input bit ring_side, input bit aligned);
     logic [63:0] status;
+    longint update_edge;
+    int reset_edges;
+    bit settled;
 
     ring_claim();
     while (ring_cycle < last_capture_ring + CAPTURE_SPACING_CYCLES) begin
@@ -2260,6 +2282,8 @@
     ring_sdi = 1'b0;
     ring_update = 1'b1;
     @(posedge ring_clk);
+    update_edge = next_sample_cycle();
+    reset_edges = 0;
     handshake_resets++;
     fork
       begin
@@ -2268,6 +2292,7 @@
       end
       begin
         #(delay_ns);
+        reset_edges = int'(next_sample_cycle() - update_edge);
         if (ring_side) begin
           ring_reset_pulse(aligned);
         end else begin
@@ -2288,8 +2313,27 @@
     end
     ring_free();
 
+    // Taken before rst_n, or settled by ring_rst_n
+    settled = ring_side || reset_edges >= BIST_TAKEN_EDGE + 1;
+    if (!ring_side && settled) begin
+      taken_command_resets++;
+      if (reset_edges >= ACKNOWLEDGE_WINDOW_FIRST && reset_edges <= ACKNOWLEDGE_WINDOW_LAST) begin
+        acknowledge_window_resets++;
+      end
+    end
+
     status_after_reset(status);
     check_off_status(status, ring_side ? "rst_n after ring_rst_n in a BIST command" : "rst_n in a BIST command");
+    if (settled && status[STATUS_BIST_BUSY]) begin
+      if (ring_side) begin
+        fail($sformatf("rst_n after ring_rst_n in a BIST command: BIST not abandoned, status %016x", status));
+      end else begin
+        fail($sformatf("rst_n %0d clk edges after the update edge of a BIST command that the block had taken: BIST runs after the reset, status %016x",
+                       reset_edges, status));
+      end
+    end
+
+    // The second rst_n also clears a failed turn above, so that the next turn starts with no BIST.
     if (status[STATUS_BIST_BUSY]) begin
       #(random_fraction_ns(clk_period_ns));
       pulse_reset(1'b0);
@@ -2421,6 +2465,72 @@
     wait_settings_refetch();
   endtask
 
+  // A sweep period set while the frame counter holds 255. With sweep_period 0 from rst_n, 255 one-cell frames
+  // bring the counter to 255, and a status read confirms it. Then a period of 2 to 255 is set, so the next
+  // frame, of two cells, is a sweep frame. A dense frame of three cells follows at once. Its first cell waits
+  // until the sweep has reached every list, and the two cells before it let the sweep reach at most two, at
+  // one list per cycle. Its second beat therefore transfers at least 1,022 cycles after its first. The counter
+  // then reads 1, and rst_n with the default settings clears the way for the case.
+  task automatic count_limit_sequence();
+    logic [63:0] status;
+    longint open_at_capture;
+    longint open_at_shift;
+    int period;
+    longint held;
+
+    // Counter to 255
+    ring_claim();
+    ring_settings(period_settings(0));
+    wait_update_idle(status);
+    ring_free();
+    align_clk();
+    repeat (COUNTER_VALUES - 1) send_cells(1);
+
+    wait_empty_output();
+    wait_landed();
+    ring_claim();
+    ring_status(status, open_at_capture, open_at_shift);
+    ring_free();
+    if (int'(status[STATUS_FRAME_LSB +: 8]) != COUNTER_VALUES - 1) begin
+      fail($sformatf("frame counter %0d after %0d frames with sweep period 0, expected %0d",
+                     status[STATUS_FRAME_LSB +: 8], COUNTER_VALUES - 1, COUNTER_VALUES - 1));
+    end
+
+    // Period due at the next frame
+    period = 2 + random_below(COUNTER_VALUES - 2);
+    ring_claim();
+    ring_settings(period_settings(period));
+    wait_update_idle(status);
+    ring_free();
+    align_clk();
+    send_cells(2);
+    send_cells(3);
+    held = second_cell_cycle - frame_start_cycle;
+    $display("Frame counter 255, sweep period %0d: the first cell after the next frame of 2 cells held %0d cycles",
+             period, held);
+    if (held < CELLS - 2) begin
+      fail($sformatf("sweep period %0d set at frame counter 255: the next frame was not a sweep frame, the frame after it took its second beat %0d cycles after its first, expected at least %0d",
+                     period, held, CELLS - 2));
+    end
+
+    // Count from 0 again
+    wait_empty_output();
+    wait_landed();
+    ring_claim();
+    ring_status(status, open_at_capture, open_at_shift);
+    ring_free();
+    check_counter(status);
+
+    // Defaults for the case
+    ring_claim();
+    ring_settings(SETTINGS_DEFAULT);
+    wait_update_idle(status);
+    ring_free();
+    #(random_fraction_ns(clk_period_ns));
+    pulse_reset(1'b0);
+    wait_settings_refetch();
+  endtask
+
   task automatic send_cells(input int cells, input int pause_after = -1);
     bit accepted;
 
@@ -2516,6 +2626,7 @@
       "frames": begin
         power_up();
         frame_starts_sequence();
+        count_limit_sequence();
       end
       default: power_up();
     endcase
