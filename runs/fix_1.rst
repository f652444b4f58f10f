Release 1.4, the sweep carry and the BIST acknowledge in metal
==============================================================

Release 1.4 mends two faults of the always-on top, in the RTL and by a metal-only ECO with spares on the
routed top of release 1.3. The partition is release 1.3's, unchanged. Every figure here comes from
``build/fix`` and the 1.3 databases beside it, made by ``make fix`` in the build of this record's commits,
unless a table names another run.

The two faults
--------------

The sweep schedule compared ``counter + 1`` with ``sweep_period`` in eight bits, so at a frame count of 255 the
sum wrapped to 0 and no nonzero period was due. A period set while the counter read 255 therefore waited a
whole period more than the specification's rule allows. The RTL now keeps the carry
(``eco/fix/patches/4_sweep_carry.patch``).

The BIST command crosses from ``ring_clk`` to ``clk`` over a request and acknowledge pair. ``rst_n`` cleared
the ``clk`` side's acknowledge while the ring still held its request, so after the reset the same request
started a second BIST. The acknowledge now resets high (``5_bist_acknowledge_reset.patch``), so a request held
from before the reset finishes its handshake without a start. The settings and status handshakes have the
same shape. A settings delivery repeated after ``rst_n`` carries the shadow that the fetch brings anyway, so
it changes nothing. A status read that meets ``rst_n`` can load the cleared status word, all zeros, which
the documents now tell the SoC to discard, and which stays among the README's open items.

The bench's ``frames`` run now brings the counter to 255 with one-cell frames, sets a period of 37 and checks
that the next frame sweeps, and its ``resets`` run fails when a BIST runs after a single ``rst_n`` that fell
after the command was taken (``6_fix_bench.patch``). On the RTL without patches 4 and 5 both runs fail, and
with them all 11 runs pass::

    sweep period 37 set at frame counter 255: the next frame was not a sweep frame, the frame after it took
        its second beat 13 cycles after its first, expected at least 1022
    rst_n 4 clk edges after the update edge of a BIST command that the block had taken: BIST runs after the
        reset, status 000000000000c002

The second error came at 4, 5, 6, 8, 9, 9, 11 and 12 edges, eight turns of the run. With the fixes the frame
after the count of 255 takes its second beat 1,044 cycles after its first. Mutants at the top still catch 29
of 30 and 20 of 20. ``make fix-gatesim-before`` runs the 1.4 bench on the 1.3 netlists through sign-off's
gatesim, where the same two runs must fail on both netlists and no other run may: the frames and resets runs failed on the synthesised and the final 1.3 netlists, and the 18 other items passed.

The edits
---------

The fix uses five spares of the top's module 08, at 3,938 by 389 um in the east block, within 90 um of the
power controller's sweep logic and the ring's BIST handshake. ``eco/fix/edits`` lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Spare
     - Use
   * - ``spare_08_nand2_0``
     - period nonzero: the NAND of the base's NOR of the period's bits but bit 4, and an AOI of the old
       comparator that equals bit 4's register at a count of 255 (the register holds bit 4 inverted, since
       its default is 1)
   * - ``spare_08_nor2_0``
     - count of 255: the NOR of the NAND of bits 6 to 0 and the XNOR of that with bit 7, both base nets
   * - ``spare_08_mux2_0``
     - ``sweep_next``: the period test at a count of 255, the old decision otherwise. It drives the buffer to
       the partition, which also feeds seven of the counter's next-state gates, which give 0 at 255 either way
   * - ``spare_08_inv_0``
     - the acknowledge register's input, inverted after its two hold buffers, so that the register holds the
       acknowledge inverted and its reset sets it
   * - ``spare_08_inv_1``
     - the acknowledge restored for its two functional loads. The register's output still feeds the next scan
       flop

Before writing the edits we evaluated the base's sweep cone over all 65,536 values of the counter and the
period, in a scratch script, to find the nets and to check the new ``sweep_next`` against the rule. Sign-off's
equivalence check against the resynthesised 1.4 RTL is the proof.

Problems on the way
-------------------

The first form of the sweep edit read bit 4's register net directly, through an ``a21oi``, two ``nand2`` and a
``nor2``. That net is routed again whole once a spare pin joins it, and the router's first pass left a Metal4
spacing mark between it and the scan-enable tree net ``tree_net1720_91_out`` at 3,922.9 by 459.2 um. A loop
that routed only the marked nets again hit the same mark three times and then added shorts with a trimmed
tie net, so we dropped it. The form above leaves the register's net alone.

Trimming the ``mux2``'s pins from their tie net then found no branch that ended at ``A0``, because the tie wire
reaches ``A1`` and ``S`` through ``A0``. The edit now moves ``A1`` and ``S`` first.

The first pass then left Metal2 spacing marks between the new nets and the trimmed tie wires at the ``mux2``'s
pins. ``eco/metal/edit.tcl`` now lays out a spare module's tie nets again whole together with the new nets,
when a spare leaves them, so that the router places the module's wires at once. Release 1.3's edit takes no
spare and is unchanged by this, and its rebuild gave the same masks.

Results
-------

The edit's report reads::

    rerouted: eco_bist_acknowledge eco_bist_acknowledge_next_inverted eco_sweep_count_full eco_sweep_next
        eco_sweep_period_nonzero ... net2218 spare_08_tie_net_0 spare_08_tie_net_1 spare_08_tie_net_2 ...
    router marks after the first pass: 37, none on an edited net
    antenna nets after routing: 0
    cells: none added, removed, moved or resized

The 37 marks are those of the base, between clock nets with non-default rules and the Metal1 rails. The mask
comparison with the 1.3 top (``make fix-masks``) finds 15 nets changed and no cell::

    layer            shapes removed   shapes added
    Metal1                       34             44
    Metal2                       84            160
    Metal3                       43            103
    Metal4                       24             57
    Metal5                        9             27
    TopMetal1                     0              5
    TopVia1                       0              3
    Via1                         17             22
    Via2                         18             42
    Via3                          5             13
    Via4                          5             13
    MASKS PASS

The rerouted nets take Metal1 to TopMetal1, as the router's layers allow, so eleven masks changed and TopVia2
and TopMetal2 held. A narrower edit would need the other nets' guides kept on fewer layers, which stopped the
router in release 1.3's trials.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - top setup, slow corner, sign-off
     - +0.413 ns
     - +0.413 ns
   * - top hold, fast corner, sign-off
     - +0.095 ns
     - +0.095 ns
   * - top clock-pin slew, typical corner
     - 103.0 ps
     - 103.0 ps
   * - top static IR drop, power
     - 0.500%, 126.4 mW
     - 0.500%, 126.4 mW
   * - flat setup and hold, every mode
     - +0.184 ns, +0.066 ns
     - +0.184 ns, +0.066 ns
   * - worst clock arrival from the mean, top and flat
     - 0.458 ns, 0.461 ns
     - 0.458 ns, 0.461 ns
   * - utilization over both levels
     - 52.60%
     - 52.60%
   * - spares in use, top
     - 0 of 140
     - 5 of 140
   * - masks changed by the release's ECO
     - 5 (Metal1 to Metal3 and their vias)
     - 11 (Metal1 to TopMetal1 and their vias)

Every check of ``eco/fix/signoff.txt`` ran on this build and passed: ``cbe_core_spare`` with ``--release``
(SIGNOFF PASS, 30 checks), ``cbe_top_fix`` with ``--release`` (SIGNOFF PASS, 32 checks), the platform's views
(+0.491 ns, +0.103 ns) and the eleven checks of our own. The read-to-write-back latency on the
1.4 netlists is 9 cycles for all 5,120 list ops (``make writeback-netlist``), the functional pattern
reads all 512 mask bytes equal to the model's (``make fix-pattern``), and the BIST controls held at 1 read a pass in all 54 runs, as on 1.3 (``make fix-control-high``, a listed weakness).

What failed or was not checked
------------------------------

``make signoff`` did not run as one command from a clean checkout for 1.4. Its build from empty takes over
two hours before the fifty minutes of checks, which did not fit beside the work above. A clean checkout of
``6bedc19`` started ``make core top eco bist spare metal fix`` and was stopped in release 1.1's ECO after
1 h 45 min. Its 1.0 partition DEF equals this build's byte for byte, and its 1.0 top DEF differs only in the
order in which the power domain's group lists its members.

``make coverage`` on the 1.4 netlists (``COVERAGE_SIM=build/coverage/release_1_4``, 8 jobs, about an hour)
gave release 1.3's table row for row: 288 faults, 205 caught, 37 without a change, 46 escapes, every run
judged. The status read that meets ``rst_n`` is
documented, not mended. The bench's sweep test uses one period, and no bench run sends a BIST command while
``rst_n`` is low, which only ``make holds`` does.
