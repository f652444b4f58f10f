=============
Design review
=============

Before any design work the plan was reviewed by reviewers who had no part in it and had only the requirements
and the plan. They worked concrete cases through it and reported the faults they could show, DR-1 to DR-10. A
second review of the revised plan found six more cases, R2-1 to R2-6. Every fix is now in the specification, and
each row names the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - On a dense sweep frame, a 40-cycle input gap after cell 99 lets the sweep pass the match, so lists 100 to
       115 are swept before they are matched. A stale codeword that cell 100 would have matched is gone, and the
       masks differ from the model from then on.
     - high
     - A list is swept only after that frame's match on it has issued. Lists a frame never reached are swept
       after it ends. The model sweeps each list right after its match.
     - sweep_gaps run
   * - DR-2
     - With VDD_SW off the clamps hold the capture enables low, so BIST compares the last word read before the
       power-down. A good macro fails and a stuck-at-0 macro passes. BIST start also waited for a frame boundary
       that never comes.
     - high
     - The capture enable ORs the clamped datapath strobe with the BIST strobe on the always-on side. BIST has
       its own crossing that acts at once, and the March ends by writing zeros.
     - bist run, on RTL and on the final netlist with the datapath unknown
   * - DR-3
     - About ten ops are in flight at a frame boundary, so a settings copy loaded there reaches cells part way
       through, for example a bound test with the old limit and an update with the new shift.
     - medium
     - The held settings and the sweep flag are applied at a frame start only after the previous frame's last
       write-back has landed. Each slice registers the copy in its own settings bank two edges after the load,
       and the first cell issues at least three edges after it, so the first cell waits about 13 cycles when an
       update is pending.
     - settings run
   * - DR-4
     - The frame-cycle goal of 1,024 was to be read over a sweep frame, which takes about 2,048 cycles by design.
     - high
     - The workload run is a plain frame and then a sweep frame. The figure counts the plain frame from its
       start-of-frame handshake to the next, and the sweep frame is the power window.
     - workload run
   * - DR-5
     - Isolation drops the nine or so cells of the next frame still in flight. After a 700-cell frame with
       nothing behind it the frame never ends and ``pd_ack`` never rises.
     - high
     - A high ``pd_req`` closes the input at the next cell boundary and ends the frame there. The block drains
       the ops, finishes a due sweep and flushes the output (the partial byte without ``tlast`` since R2-6)
       before it isolates.
     - power run
   * - DR-6
     - ``rst_n`` alone while VDD_SW is off and ``pd_ack`` is high. A reset state with isolation off lets unknown
       enables reach every macro, and one that waits for a falling ``pd_req`` never leaves isolation.
     - high
     - The controller follows the synchronised level of ``pd_req``, and its reset state is isolated with the
       datapath in reset and ``pd_ack`` low. The SoC lowers ``pd_req`` only once VDD_SW is good.
     - power run
   * - DR-7
     - The ``clk`` side copied the ring's shadow only at the next frame, up to 18 us later, while a second update
       could change the shadow at the copy edge. After ``rst_n`` alone the copy went back to defaults with no
       change pending, and ``ring_rst_n`` alone could look like an update.
     - medium
     - A four-phase handshake moves the shadow into a held register within a few cycles, and the ring takes no
       update before the acknowledge. ``rst_n`` asks for the shadow again, and requests are ignored during the
       ring reset.
     - settings and resets runs
   * - DR-8
     - At 5 slots a macro row is 4,159.2 um in a core of about 4,300 um, so only 10 um gaps fit, and the north
       pin gap needs at least 14 um for 29 pins. At 6 slots the row is 4,944 um and a 4:1 outline that long is
       about 44% utilised.
     - high
     - Side and macro gaps of 10.08 um, a pin gap of 40.32 um and a core margin of 5.04 um. Trial synthesis
       set ``MAIN_SLOTS`` to 2, so a row of five macros is 3,465.44 um. The outline was derived again from
       the areas measured at RTL freeze, 4,103.04 by 1,028.16 um for 52% over both levels; the first outline,
       3,960.00 by 990.36 um, reached 55.8%.
     - top place 2, with the floorplan check of row length, gaps and utilisation
   * - DR-9
     - The cell ceilings of the size check are 56,000 and 8,000, twice the estimates of 28,000 and 4,000, so
       the check alone would let the design grow to twice the plan.
     - medium
     - No change. The ceilings serve that check only, set at twice each estimate because synthesis settings
       alone move the count by half. The planned size is held by counting cells at trial synthesis and setting
       ``MAIN_SLOTS`` from the count, which gave 2 at 39,023 cells over both levels.
     - trial synthesis, cell count per level
   * - DR-10
     - The 11-cycle latency was counted to the packing register, and a registered FIFO after it would make the
       port transfer 13 cycles after the last cell.
     - medium
     - Latency is counted handshake to handshake. The decision writes the bit straight into the FIFO's tail
       byte and the FIFO falls through when empty, so the worst case is 11 cycles.
     - latency check on every byte in the workload and settings runs
   * - R2-1
     - An asynchronous ``rst_n`` assertion lands between the edges of a list write-back and tears it, some
       slots written and others not.
     - high
     - ``rst_n`` is synchronised on both edges, and isolation and the partition reset switch synchronously, so
       a write-back completes or is cancelled as a whole.
     - resets run
   * - R2-2
     - Partition status signals reach the always-on logic unclamped, and after ``rst_n`` while powered down the
       controller could wait on a partition that has no supply.
     - high
     - Every partition output into the always-on logic is clamped to 0. From its isolated reset state with
       ``pd_req`` high the controller raises ``pd_ack`` without the partition. The first fix clamped the status
       signals, the streams, scan and the macro enables but left the macros' address and write data open, on
       the reasoning that held enables make them harmless. They still floated on always-on SRAMs, so they now
       pass clamps of their own, ``u_clamp_code_a_addr`` and the seven like it for the other buses.
     - power run, and for the address and data clamps only the clamp count of ``make top-synth``
   * - R2-3
     - The ten-cycle hold at the start of a frame does not cover a sweep that is still running, so the next
       frame's cells can reach lists not yet swept.
     - high
     - The first cell of a frame is always held until every due sweep write-back has landed. The specification
       derives the bounds of the hold.
     - frames and sweep_gaps runs
   * - R2-4
     - After power-up the scaler resumes in mid-frame, and its cells arrive without a start of frame.
     - high
     - After any partition reset or close the input discards beats until one has ``tuser``, with no list access
       and no mask bit. The reference model follows the same rule.
     - power and resets runs
   * - R2-5
     - Nothing keeps frames out while BIST owns the macros.
     - high
     - A BIST start closes the input and drains, and the partition then stays isolated and in reset until the
       BIST ends, whatever ``pd_req`` does.
     - bist run
   * - R2-6
     - A short frame cut on a byte boundary never gets ``tlast``, so the encoder cannot rely on it.
     - medium
     - ``tuser`` is the frame boundary. ``tlast`` comes only on byte 127 of a complete frame, and a partial byte
       is flushed without ``tlast``.
     - frames run

Reset coverage
==============

The reset cases that the requirements ask for are checked as follows. The specification's section on how the
resets are tested gives the handshake points, and every ``rst_n`` pulse of the bench lasts 4 ``clk`` cycles and
every ``ring_rst_n`` pulse 2 ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Case
     - Run
     - What the bench does and checks
   * - ``rst_n`` alone in mid-traffic
     - resets
     - Three pulses at random moments of random frames with input gaps and output stalls, and four more in
       the case where the model cuts a frame. The masks after each match the model, and the partial bytes are
       lost.
   * - ``ring_rst_n`` alone in mid-traffic
     - resets
     - Two pulses while cells flow, the second part way through shifting a settings word in, and pulses at
       random moments of the case. The engine keeps its settings and the masks still match the model.
   * - partition reset alone in mid-traffic
     - power
     - ``pd_req`` in mid-frame, at a frame's last cell, with the output stalled and withdrawn before
       ``pd_ack``, each followed by the model's masks.
   * - no transfer while the logic behind a port is in reset
     - every run
     - The port monitor holds ``s_axis_cell_tready`` and the whole mask output at 0 from the third edge of
       ``rst_n`` until 10 cycles after the synchronised release, through isolation and through the partition
       reset. ``ring_sdo`` must be 0 during ``ring_rst_n``.
   * - a beat in the first cycle after ``rst_n``
     - resets
     - After each ``rst_n`` in traffic and after the case's first reset, the next beat is offered from the
       first falling edge after the release, and the first beats taken are discarded until ``tuser``.
   * - a ring access at the first edge after ``ring_rst_n``
     - resets
     - A shift, a settings write or a status capture starts at the first edge when the release comes just
       after a ``ring_clk`` edge, and after the third edge otherwise. The two ignored edges must leave the
       chain's reset zeros in place, and the first word shifted out must be all zeros.
   * - a beat in the first cycle after the partition reset
     - power
     - The next beat is offered as soon as ``pd_ack`` falls, so it waits at the port while the partition
       wakes and meets the first cycle in which ``tready`` may rise.
   * - both resets at their minimum length together
     - resets
     - At power-up, twice in traffic, in the case's both-resets step and before the case. The engine ends with
       the defaults, and the case sends its shadow again.
   * - from a random start state
     - resets, gatesim
     - The run's first pulse of both resets comes 5 to 20 cycles after the simulator's random initial state.
       On the netlists every run also starts from three random states and from all ones.
   * - ``rst_n`` or ``ring_rst_n`` in a settings handshake
     - resets
     - Each reset alone at each of the 20 points. After ``rst_n`` the engine holds the last settings sent,
       after ``ring_rst_n`` the old or the new settings whole, which the frame counter shows through the sweep
       period.
   * - ``rst_n`` or ``ring_rst_n`` in a status handshake
     - resets
     - Each reset alone at each of the 20 points, powered down. The next status read must land with
       isolation and ``pd_ack`` set and the handshake idle.
   * - ``rst_n`` or ``ring_rst_n`` in a BIST command handshake
     - resets
     - Each reset alone at each of the 20 points, powered down. After ``ring_rst_n`` the command is taken or
       not and no BIST has finished. A BIST running after ``rst_n`` (a command still in its handshake is
       taken when the reset ends) gets a second ``rst_n``, after which no BIST may be running, done or
       passed. The case's own BIST then shows that the handshake still works.

Three cases are covered only in part. After the first 12 cycles of a handshake only every third cycle gets a
reset, which keeps the run short. The resend level that asks the ring for its shadow after ``rst_n`` meets
``ring_rst_n`` only when both resets overlap, not at each of its cycles. The partition reset's length is fixed
by the power controller, so the bench cannot shorten it and only checks that ``tready`` stays low for it.

Release 1.2, the BIST compare path
==================================

Release 1.2 takes the BIST's compare strobe, the capture registers' BIST strobe and the expected data from
registers that drive no macro pin (Power-down and BIST in the specification). Before the RTL and the layout
changed, one reviewer who had no part in the change got the requirements, the specification and the change,
worked cases through the patched RTL with the kit's SRAM model, and reported four faults, CR-1 to CR-4.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The compare strobe is a buffer tree of its own. Held at 0 at its root, or on its branch to
       ``check_issued``, it stops every comparison while the macros run the whole March, and the status
       reads a pass, even with bit 17 of macro A2's read data held at 0.
     - medium
     - ``compare_count`` counts the reads that reach the fail bits, and ``bist_pass`` also needs all 2,560 of
       them. A broken strobe then reads as a failed BIST.
     - bench, bist run, whose expected pass now needs the count; the stuck strobe itself was not planted
       on the netlist
   * - CR-2
     - The pin register ``bist_ren`` and the compare register ``compare_read`` share their next-value net. Held
       at 0, no macro reads and no comparison happens, and the status read a pass.
     - low
     - The comparison count of CR-1 fails this case too. The specification says that both sets share the
       sequencer's decode, which ends at scan flops.
     - as CR-1, not planted either
   * - CR-3
     - The kit's SRAM model starts with its output latch and array unknown. A macro that takes no operation
       returns unknown data, so its fail bit and ``bist_pass`` read X in simulation and the bench cannot show
       the failing status that silicon gives.
     - low
     - The gate-level BIST bench of 1.2 gives every macro model's latch and array a known value at time 0, as
       silicon holds some value. The March reads every word expecting both 0 and 1, so the value chosen
       cannot hide a stuck control.
     - ``make bist-faults``, where every net held at 0 reads known fail bits
   * - CR-4
     - The two always-on ``clk`` chains gain the new registers, so the chain lengths in the specification's
       Test section no longer hold.
     - low
     - The lengths are taken again from the scan flush of the 1.2 netlists.
     - ``make bist-sim-scan``
