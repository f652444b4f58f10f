Release 1.2, functional ECO of the memory BIST
==============================================

The gate-level BIST bench of release 1.1 found a test escape. The comparators' strobe came from the same
buffer tree as the macros' ``A_BIST_MEN``, so a branch held at 0 stopped both the March at two macros and
their comparisons, and the status read a pass. Release 1.2 takes the strobe, the capture registers' BIST
strobe and the expected data from registers of their own, and counts the comparisons (Power-down and BIST
in the specification). The RTL change is ``eco/bist/patches/1_compare_registers.patch``, and
``eco/bist/patch.tcl`` builds it into the routed top of release 1.1. The partition is release 1.1's,
unchanged, and its sign-off stands.

Every figure here comes from ``build/bist`` and ``build/eco``, built by ``make eco bist`` on a machine with
an empty build folder at commits ``22d3d94`` and ``b8f5257`` (the final patch script), and from the sign-off runs named in the tables.

Starting point
--------------

The 1.1 top rebuilt here reads what its record gives: +0.474 ns setup at the slow corner and +0.089 ns hold
at the fast corner in the ECO's final timing, and ``cbe_core_eco`` reads SIGNOFF PASS with 30 checks,
+0.118 ns and +0.041 ns, as before. Of the 53 nets of the four BIST control fan-outs and the data root on the
1.1 netlist, held at 0 one at a time, seven read a pass (the table at the end).

What the ECO does
-----------------

#. ``make bist-source`` copies the RTL, the bench and our gate-level benches to ``build/bist/src`` and applies
   the patches of ``eco/bist/patches`` in name order.
#. ``flow/top/synth.tcl`` of release 1.0 synthesises the patched top. The new read strobe register is a kit
   flop in the RTL, since synthesis merges two registers with the same next value and this one has the
   next value of ``bist_ren``.
#. ``eco/bist/cones.py`` takes the fan-in cones of the 27 changed registers (listed in
   ``eco/bist/changed_registers.txt``) from that netlist, 74 cells. A cone stops at registers, macros, the
   partition, cells that the RTL instantiates and ports, which are found again in the database by name.
#. ``eco/bist/patch.tcl`` reads the routed 1.1 top, builds the cones, makes the 14 new registers as scan flops
   beside a neighbour whose reset and scan enable they take, moves the changed registers' D pins to the new
   cones and sweeps the cells left without a load. New cells go next to their loads and are legalised with
   every other cell locked. Each new register joins the nearest clock leaf that already clocks a register of
   the controller, and goes into the clk chain after its nearest scan flop. Only the nets whose pins changed
   are routed again.
#. The repair rounds of release 1.1 (``eco/top_round.tcl``) then run on the patch's extraction, and
   ``eco/top_final.tcl`` writes the final views.

Problems on the way
-------------------

**Merged registers.** Yosys merges two flops with the same next value even with a ``keep`` attribute on the
signal or the process, so the first synthesis of the change drove the macros and the comparison from one
register again. The read strobe register is now a kit flop instance, which synthesis keeps.

**The compare strobe is a tree too.** The fresh review (``doc/design_review.rst``, CR-1) showed that the new
strobe, held at 0 at its root, stops every comparison while the macros run, and the status reads a pass.
``bist_pass`` now also needs all 2,560 comparisons, counted where they reach the fail bits.

**Register names.** The database escapes a bus bit's brackets (``status_word\[3\]_reg``), and 21 registers
without an RTL name get another name in each synthesis. ``cones.py`` pairs each such register with the one
register of release 1.0's synthesis whose fan-in reaches the same registers and ports. One cone needed it,
and sign-off's equivalence check proves the pairing.

**Sweep.** The old strobe's crossing buffers sat on kept nets, and odb refuses to destroy a kept net
(ODB-0364) or change its pins, so the patch lifts the keep for each change. A delay cell of 1.1's hold repair
was taken for a latch, since the kit names both ``dl...``, so it stayed on the old cone without a load and
flat timing found its output unannotated. The patch now sweeps it.

**Clock leaves.** The nearest leaf of any kind was first a clock gate's leaf, which the tree clocks early,
and ``compare_value_reg`` arrived 0.715 ns from the clock's mean (our clock report's limit is 0.5 ns). Leaves
of flip-flops alone then lay over a millimetre away. A new register now joins the nearest leaf that clocks
a register of the controller.

**Partition crossings and diodes.** The first placement put cone cells at the middle of everything they
connect to, which left the capture strobe gates on the wrong side of the partition and asked for 23 crossing
pairs. Cone cells now sit by their loads, and two nets cross. The repair rounds take every antenna diode off
its net while they repair, which odb refuses on a kept net (ODB-0372), so a new crossing net with a diode is
left unkept.

Result
------

The final layout came from the patch script of ``b8f5257``. Excerpts of the runs are in
``runs/excerpts/bist_1.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run
   * - top setup, slow corner, every mode
     - +0.474 ns
     - +0.416 ns
     - top BIST sign-off run 3
   * - top hold, fast corner
     - +0.089 ns
     - +0.095 ns
     - same
   * - flat setup and hold over both levels
     - +0.184 ns, +0.063 ns
     - +0.184 ns, +0.062 ns
     - ``make bist-flat-timing``
   * - clock-pin slew, typical corner
     - 103.0 ps
     - 103.0 ps
     - sign-off
   * - clock arrivals from the mean, top
     - 0.462 ns
     - 0.451 ns
     - ``make bist-clock-report``
   * - top cells from synthesis
     - 3,208
     - 3,245
     - sign-off
   * - utilization over both levels
     - 52.02%
     - 52.07%
     - ``make bist-utilization``
   * - top power, static drop
     - 126.3 mW, 0.500%
     - 126.4 mW, 0.500%
     - sign-off
   * - top mutants, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off
   * - scan chain 8
     - 431 registers
     - 445 registers
     - ``make bist-sim-scan``
   * - compare path shares a BIST pin net
     - 10 nets
     - none of 141
     - ``make bist-compare-check``

The patch added 74 cone cells, 14 scan flops and two crossing pairs, swept 35 cells, and the repair round
that followed added its own buffers for the new long strobe net. Sign-off's frozen check passed with the 35
swept cells and the 14 new clock sinks listed, and its equivalence check proved the final netlist against the
synthesis of the patched RTL. The top reads SIGNOFF PASS with 31 checks, and the partition's 1.1
configuration SIGNOFF PASS with 30, on the same build.

Faults held at 0
----------------

Each net of the four control fan-outs, root and every branch, and the root of the data fan-out, found by
query from the netlist, held at 0 in one gate-level BIST run each (``make bist-faults-before`` on 1.1,
``make bist-faults`` on 1.2). A row passes when the status fails and names exactly the macros behind the net.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Nets held at 0
     - Release 1.1
     - Release 1.2
   * - ``A_BIST_EN``
     - 10, 8 pass, 2 name all ten
     - 10, 8 pass, the same 2 name all ten
   * - ``A_BIST_MEN``
     - 14, 3 read a pass (``000c``): ``bist_men``, ``net2238``, ``tree_bist_men_1_out``
     - 15, all pass
   * - ``A_BIST_WEN``
     - 15, all pass
     - 15, all pass
   * - ``A_BIST_REN``
     - 13, 3 read a pass: ``bist_ren``, ``net2246``, ``tree_bist_ren_1_out``
     - 14, all pass
   * - ``A_BIST_DIN`` root
     - reads a pass
     - passes, all ten named
   * - in all
     - 53 nets, 44 pass, 7 escapes, 2 name all ten
     - 55 nets, 53 pass, 2 name all ten

The two rows that name all ten are the branches ``net2307`` and ``tree_bist_enable_1_out``, which reach
``u_code_a[3]`` and ``u_code_b[3]`` and also the logic that holds ``bist_enable`` high. Held at 0 they drop
``bist_enable`` one cycle into the March, so no macro takes an operation. The BIST fails as it must, but names
more macros than the specification's rule for a stuck net, so both stay listed as misses. Feeding that hold
term from the register's output ahead of the tree would cure them, and we did not make that change.

What was not run
----------------

- A stuck-at-0 on the new compare strobe itself (the case of review finding CR-1) was not planted on the
  netlist. The bench's BIST run passes only with the comparison count complete.
- Nets held at 1, the address and byte-mask pins and the branches of the data tree were not planted.
- Sign-off of the top ran with ``--record``, so its ``record`` check was not compared, and ``--release``
  was not run for 1.2.
- ``make signoff`` as one command from a clean checkout was not run; its parts ran one by one on this build.
