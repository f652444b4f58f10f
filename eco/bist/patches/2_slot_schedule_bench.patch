--- a/tb/cbe_tb.sv
+++ b/tb/cbe_tb.sv
@@ -26,6 +26,10 @@
   localparam int LANDING_CYCLES = 10;
   localparam int SWEEP_TRAIL_LISTS = 8;
   localparam int SLOT_PHASES = 4;
+  localparam int READ_FIRST_EDGE = 3;
+  localparam int READ_LAST_EDGE = 4;
+  localparam int READ_TO_BYTE = 7;
+  localparam int LOAD_HOLD_CYCLES = 6;
 
   // Bench choices
   localparam int CASE_WORDS = 1 << 17;
@@ -282,6 +286,35 @@
   int hold_checks = 0;
   int short_hold_checks = 0;
   int phase_checks = 0;
+  bit quiet_since_reset = 1'b0;
+  bit hold_after_quiet = 1'b0;
+  int load_hold_checks = 0;
+
+  // Read slots of the cells
+  typedef struct {
+    longint entry;
+    bit group;
+    bit first;
+    int frame;
+    int index;
+  } slot_cell_t;
+
+  typedef struct {
+    int frame;
+    int index;
+    longint read_edge;
+  } slot_byte_t;
+
+  bit slot_parity_known = 1'b0;
+  bit slot_parity = 1'b0;
+  bit slot_known = 1'b0;
+  bit slot_first_placed = 1'b0;
+  longint slot_last = 0;
+  slot_cell_t slot_waiting[$];
+  slot_byte_t slot_bytes[$];
+  int slot_checks = 0;
+  int slot_second_checks = 0;
+  int slot_confirmations = 0;
 
   // Fast settings updates
   int prefetched_op = -1;
@@ -337,6 +370,14 @@
       $display("ERROR: %0d mask bytes over the latency limits of %0d cycles (full bytes) and %0d (partial bytes)",
                latency_misses, FULL_BYTE_LATENCY, LATENCY_LIMIT);
     end
+    if (test_name == "frames" && slot_second_checks == 0) begin
+      errors++;
+      $display("ERROR: no second cell was placed behind a first cell that committed at once");
+    end
+    if (test_name == "workload" && load_hold_checks == 0) begin
+      errors++;
+      $display("ERROR: no frame start with every op landed was timed");
+    end
     total = errors + monitor_errors;
     $display("Run %s: %0d mask beats, %0d of the model's %0d compared, %0d latency checks (%0d on sweep frames, %0d bytes held back by the output), worst %0d cycles, %0d sweep rate checks",
              test_name, mask_beats, output_index, output_count, latency_checks, sweep_latency_checks, latency_held,
@@ -357,6 +398,8 @@
     end
     $display("Schedule: %0d dense plain frames timed, %0d frame starts with no hold, %0d holds after sweep frames, %0d after short frames, %0d sweep frame cells on their slot phases",
              throughput_checks, free_start_checks, hold_checks, short_hold_checks, phase_checks);
+    $display("Slots: %0d cells placed on their read slots, %0d of them second cells after a first cell that committed at once, %0d read edges confirmed by bytes, %0d holds with every op landed",
+             slot_checks, slot_second_checks, slot_confirmations, load_hold_checks);
     $display("FIGURE mask_latency_cycles %0d", latency_worst);
     if (total == 0) begin
       $display("BENCH PASS");
@@ -497,6 +540,9 @@
       end else begin
         latency = int'(cycle - entry.complete);
         latency_checks++;
+        if (!entry.partial && !entry.sweep) begin
+          confirm_slot(entry.frame, entry.index * BYTE_CELLS + BYTE_CELLS - 1, cycle - READ_TO_BYTE);
+        end
         if (entry.sweep) begin
           sweep_latency_checks++;
         end
@@ -646,6 +692,7 @@
     if (index == BYTE_CELLS) begin
       rate_start_cycle = cycle;
     end
+    schedule_cell(index);
     if (index % BYTE_CELLS == BYTE_CELLS - 1) begin
       push_byte(index == CELLS - 1, cycle, 1'b0, index / BYTE_CELLS);
     end
@@ -705,6 +752,22 @@
     longint latest;
 
     hold_open = 1'b0;
+
+    // With every op landed, the load pulse of a pending update leaves at the edge after the first beat, and
+    // the cell issues three edges after the pulse, in the first slot of group A from there. On a plain frame
+    // tready rises for the second cell at the edge after the issue, so the sample that sees it high is the
+    // first cell's read edge, six cycles after the handshake or seven when the slot waits for its parity.
+    // Without an update the cell commits at once.
+    if (hold_after_quiet && frame_plain_certain && hold_start_cycle > last_output_stall + 4 * BYTE_CELLS) begin
+      load_hold_checks++;
+      latest = slot_parity_known ? group_slot(1'b0, hold_start_cycle + LOAD_HOLD_CYCLES)
+                                 : hold_start_cycle + LOAD_HOLD_CYCLES + 1;
+      if (rise > latest) begin
+        deferred_failures.push_back($sformatf("frame %0d: first beat with every op landed held %0d cycles, limit %0d for a settings load",
+                                              frame_number - case_first_frame, rise - hold_start_cycle, latest - hold_start_cycle));
+      end
+    end
+
     if (!hold_after_known) begin
       return;
     end
@@ -747,6 +810,9 @@
   endfunction
 
   function automatic void track_beat(input bit user);
+    if (!user) begin
+      quiet_since_reset = 1'b0;
+    end
     if (user) begin
       if (frame_open && frame_cells < CELLS) begin
         check_sweep_rate();
@@ -772,11 +838,16 @@
     stream_discarding = 1'b1;
     previous_known = 1'b0;
     hold_open = 1'b0;
+    reset_slots();
   endfunction
 
   // A frame that a new first beat ends is known to the hold checks. A cut by power-down, BIST or a reset
   // leaves the next frame's hold unjudged.
   function automatic void note_previous_frame();
+    hold_after_quiet = quiet_since_reset
+                       || (frame_open && frame_plain_certain && frame_cells == CELLS
+                           && cycle >= last_cell_cycle + 2 * LANDED_CYCLES);
+    quiet_since_reset = 1'b0;
     previous_known = frame_open;
     previous_sweep_certain = frame_sweep_certain;
     previous_plain_certain = frame_plain_certain;
@@ -796,6 +867,8 @@
     reset_events++;
     previous_known = 1'b0;
     hold_open = 1'b0;
+    quiet_since_reset = 1'b1;
+    reset_slots();
     last_settings_cycle = cycle;
     expected_bytes.delete();
     frame_open = 1'b0;
@@ -808,6 +881,122 @@
     update_idle = 1'b0;
   endfunction
 
+  // Read slots
+  // Each group reads on one parity of the edges, and a cell reads at the first edge of its group after the read
+  // of the cell before it, three or four edges after its handshake. A byte that the output did not hold back
+  // transfers seven edges after its last cell read, which gives the parity and that cell's read edge. From there
+  // the bench places every cell of a plain frame, checks that none was accepted for a slot more than two cycles
+  // after it entered the queue, and checks the placement against each later byte. A first cell that may be
+  // held, a frame that may be a sweep frame, a reset or a cut end the placement until the next such byte, and a
+  // reset or a cut also loses the parity, since the partition reset restarts the slot phase.
+  function automatic longint group_slot(input bit group, input longint earliest);
+    return (earliest[0] == (slot_parity ^ group)) ? earliest : earliest + 1;
+  endfunction
+
+  function automatic void forget_slots();
+    slot_known = 1'b0;
+    slot_waiting.delete();
+    slot_bytes.delete();
+  endfunction
+
+  function automatic void reset_slots();
+    forget_slots();
+    slot_parity_known = 1'b0;
+  endfunction
+
+  function automatic void place_cell(input slot_cell_t placed);
+    longint earliest;
+    longint read_edge;
+    slot_byte_t predicted;
+
+    earliest = placed.entry + READ_FIRST_EDGE;
+    if (earliest <= slot_last) begin
+      earliest = slot_last + 1;
+    end
+    read_edge = group_slot(placed.group, earliest);
+    if (!placed.first) begin
+      slot_checks++;
+      if (placed.index == 1 && slot_first_placed) begin
+        slot_second_checks++;
+      end
+      if (read_edge > placed.entry + READ_LAST_EDGE) begin
+        deferred_failures.push_back($sformatf("frame %0d cell %0d: accepted for the read slot %0d edges after its handshake, limit %0d",
+                                              placed.frame, placed.index, read_edge - placed.entry, READ_LAST_EDGE));
+      end
+    end
+    slot_first_placed = placed.first;
+    slot_last = read_edge;
+    if (placed.index % BYTE_CELLS == BYTE_CELLS - 1) begin
+      predicted.frame = placed.frame;
+      predicted.index = placed.index;
+      predicted.read_edge = read_edge;
+      slot_bytes.push_back(predicted);
+    end
+  endfunction
+
+  // A first cell commits to its slot at once after a plain frame of at least 16 issued cells with no update
+  // pending, while an output credit is free. Two cells of that frame may still wait in the queue.
+  function automatic void schedule_cell(input int index);
+    slot_cell_t placed;
+
+    placed.entry = cycle;
+    placed.group = index[0];
+    placed.first = index == 0;
+    placed.frame = frame_number - case_first_frame;
+    placed.index = index;
+    if (!frame_plain_certain) begin
+      forget_slots();
+      return;
+    end
+    if (placed.first && !(frame_hold_free && previous_cells >= SHORT_FRAME_CELLS + 2
+                        && cycle > last_output_stall + 4 * BYTE_CELLS)) begin
+      forget_slots();
+    end
+    if (slot_known) begin
+      place_cell(placed);
+    end else begin
+      slot_waiting.push_back(placed);
+    end
+  endfunction
+
+  function automatic void confirm_slot(input int frame, input int index, input longint read_edge);
+    slot_byte_t predicted;
+    int found;
+
+    slot_parity = read_edge[0] ^ index[0];
+    slot_parity_known = 1'b1;
+    if (slot_known) begin
+      while (slot_bytes.size() != 0 && !(slot_bytes[0].frame == frame && slot_bytes[0].index == index)) begin
+        void'(slot_bytes.pop_front());
+      end
+      if (slot_bytes.size() != 0) begin
+        predicted = slot_bytes.pop_front();
+        slot_confirmations++;
+        if (predicted.read_edge != read_edge) begin
+          deferred_failures.push_back($sformatf("frame %0d cell %0d: read at edge %0d by its byte, the slot rule gives %0d",
+                                                frame, index, read_edge, predicted.read_edge));
+        end
+      end
+      return;
+    end
+
+    found = -1;
+    foreach (slot_waiting[k]) begin
+      if (slot_waiting[k].frame == frame && slot_waiting[k].index == index) begin
+        found = k;
+      end
+    end
+    if (found >= 0) begin
+      slot_known = 1'b1;
+      slot_last = read_edge;
+      slot_first_placed = 1'b0;
+      for (int k = found + 1; k < slot_waiting.size(); k++) begin
+        place_cell(slot_waiting[k]);
+      end
+      slot_waiting.delete();
+    end
+  endfunction
+
   function automatic void settings_applied(input logic [62:0] settings);
     period_current = settings[62:55];
     last_settings_cycle = cycle;
@@ -2193,8 +2382,10 @@
   // each other at once. The first comes after a long plain frame, the second after a short one, the third is a
   // sweep frame and the fourth follows it, and the next round starts at once. Then come rounds of a frame of
   // 24 or 25 cells followed at once by two frames of two cells, whose first cells follow a last cell of either
-  // group. The masks are checked for structure and latency only, and rst_n with the default settings clears
-  // the way for the case.
+  // group. The last rounds repeat them with an idle cycle after cell 9, so that the long frame's last cell reads
+  // a cycle after its earliest slot and the second cell of the next frame has to wait a cycle for its own. The
+  // masks are checked for structure and latency only, and rst_n with the default settings clears the way for
+  // the case.
   task automatic frame_starts_sequence();
     logic [63:0] status;
 
@@ -2214,6 +2405,10 @@
       send_cells(24 + round % 2);
       repeat (2) send_cells(2);
     end
+    for (int round = 0; round < 8; round++) begin
+      send_cells(24 + round % 2, 9);
+      repeat (2) send_cells(2);
+    end
 
     wait_empty_output();
     wait_landed();
@@ -2226,7 +2421,7 @@
     wait_settings_refetch();
   endtask
 
-  task automatic send_cells(input int cells);
+  task automatic send_cells(input int cells, input int pause_after = -1);
     bit accepted;
 
     for (int k = 0; k < cells; k++) begin
@@ -2235,6 +2430,9 @@
       if (!accepted) begin
         fail("frame starts: beat not taken");
       end
+      if (k == pause_after) begin
+        next_cycles(1);
+      end
     end
   endtask
 
