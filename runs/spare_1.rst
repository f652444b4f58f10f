Release 1.3, spare cells and the first metal-only ECO
=====================================================

Release 1.3 puts spare cells into the base layers of both levels and then makes its first logic fix in
metal alone. The base starts from the routed partition of release 1.1 and the routed top of release 1.2.
The fix feeds ``bist_enable``'s hold term from the register's output instead of a branch of the
``A_BIST_EN`` tree, which release 1.2's stuck-net campaign listed as its two misses.

Every figure here comes from ``build/spare`` and ``build/metal``, made by ``make spare metal`` at commit
``37214eb`` from the 1.1 and 1.2 databases of the same build, and from the sign-off runs named in the
tables. Later, ``make signoff`` rebuilt everything from a clean checkout of ``f32f915`` and gave the same
figures (``release_3.rst``).

Starting point
--------------

The 1.1 partition reads +0.119 ns setup at the slow corner and +0.041 ns hold at the fast corner in its
ECO's final timing, and the 1.2 top +0.416 ns and +0.095 ns at sign-off. Both levels together fill 52.07% of
the core. In the 1.2 top the NOR that holds ``bist_enable`` reads ``tree_bist_enable_1_out``, the output of
``tree_bist_enable_1`` behind the hold cell ``hold2311``, which also drives ``A_BIST_EN`` of
``u_code_a[3]`` and ``u_code_b[3]`` (the latter through a crossing pair).

Spare plan and placement
------------------------

The specification gives the plan under Floorplan, Spare cells: a module of 14 kit cells that the design
already uses and five ``sg13g2_tielo``, 69 modules in a 23 by 3 grid over the partition and 10 in the top,
four along each channel and two in the east block. ``eco/spare/insert.tcl`` reads a routed database, puts
each module's cells side by side at its centre, ties every input to the module's tie cells in order, eight
to a tie cell, and legalises with every other cell locked. Fill goes first and comes back after. Only the
new tie nets lose nothing, since they have no wires yet, and the router takes them up.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Item
     - Partition
     - Top
   * - spare cells, tie cells
     - 966, 345
     - 140, 50
   * - share of the level's other 48,016 and 6,566 cells
     - 2.01%
     - 2.13%
   * - start cells moved or changed, fill apart
     - 0
     - 0
   * - farthest register from a module's centre (bound)
     - 166.4 um (170)
     - 439.1 um (480)
   * - nets whose routing changed, tie nets among them
     - 576, 345
     - 71, 50
   * - router marks after each pass
     - 849, 714, 784, 1, 0
     - 90, 54, 62, 19, 19, 1, 1, 1, 1, 0
   * - setup, slow corner, at the ECO's final timing
     - +0.120 ns (+0.119)
     - +0.413 ns (+0.416 at sign-off)
   * - hold, fast corner
     - +0.040 ns (+0.041)
     - +0.095 ns (+0.095)

``make spare-check`` read SPARES PASS on both levels: every spare placed, ``dont_touch`` and on its own
domain's supply (VDD_SW in the partition, VDD_AON in the top, none over ``u_core``), every input on a tie net
of its own module with at most eight loads, no output loaded, no flop on a clock or a chain. The tables are
``runs/spares/core.csv`` and ``runs/spares/top.csv``, and the pictures ``runs/spare_core.png`` and
``runs/metal_top.png`` draw each module as a red box. Utilization over both levels is 52.60%
(``make metal-utilization``), inside the band of 52% with one point either way.

The router took up 231 nets of the partition and 21 of the top besides the tie nets, among them clock nets
of the top. Its later passes rework the marks that it reads between the trees' wider wires and the Metal1
rails, described under the metal ECO below. For the base that costs nothing, since a base-layer change
makes every mask anew, and sign-off judged the result.

Problems on the way
-------------------

**Spares without supplies.** ``global_connect`` skips ``dont_touch`` cells (ODB-0383), so the first run left
every spare's VDD and VSS open. The keep is now set last, after the supplies are joined, and the script
stops if a spare is not on its domain's supply and VSS.

**Build dates.** This checkout was laid anew over an earlier session's build, so make saw the 1.0 flow's
inputs as newer than their results and started it again. The rerun's global-route database held the same
cells, places, masters and connections as the earlier detailed-route database (a comparison of all
369,019 instances), and the earlier results were kept.

**The metal ECO rerouted clock nets (run 1).** ``eco/metal/edit.tcl`` first moved the NOR's input, took the
wires off both nets and let the router run to the end. The mask comparison (``make metal-masks``) failed: 13
nets had changed, 11 of them clock nets far from the edit, and every mask from Metal1 to TopMetal1. The
router's report after its first pass names 37 marks, each between a clock net with a non-default rule and a
Metal1 rail, none on an edited net. These marks come with the base, and the router's later passes rip up and
reroute those clock nets to clear them.

**A whole net rerouted for one branch (run 2).** Stopping the router after its first pass held the clock
nets, and only the two edited nets changed. But ``tree_bist_enable_1_out`` had lost its wires and came back
on other tracks, so Metal4, Via4 and Metal5 changed too.

**Trimming the branch (run 3).** ``eco/metal/trim.tcl`` now reads the net that a pin leaves path by path and
drops only the paths from that pin back to the first junction, four of them here (a Metal3 run, a Via2, a
Metal2 run and a Via1). Every other shape is written back as it was. The net that the pin joins,
``bist_enable``, is routed again whole, which changes Metal1 to Metal3 only. Two tool problems came up on
the way. The global router's incremental mode stopped on the trimmed net (``removeWireUsage``, signal 6), so
the branch goes and the pin leaves before that mode starts. Narrowing the routing layers to Metal2 and
Metal3 stopped the detailed router at the old guides of other nets (DRT-0155), so the layers stay the
flow's.

Metal-only ECO
--------------

The edit list is ``eco/metal/edits/1_bist_enable_hold.txt``, one line::

    connect bist_enable_reg_D_sg13g2_a21oi_1_Y_B1_sg13g2_nor2_1_Y A bist_enable

``bist_enable`` then drives ``hold2311``, ``tree_bist_enable_0`` and the NOR, three loads, so no spare
buffer is needed. Run 3's comparison against the base (``build/metal/top/reports/masks.txt``)::

    cells, fill apart: 0 added, 0 removed, 0 moved or changed
    fill cells: 0 added, 0 removed, 0 moved or changed
    nets with changed routing: 2
      bist_enable
      tree_bist_enable_1_out
    layer            shapes removed   shapes added
    Metal1                        2              2
    Metal2                       13             16
    Metal3                        8              9
    Via1                          1              1
    Via2                          4              5
    changed masks: Metal1 Metal2 Metal3 Via1 Via2
    MASKS PASS

The Metal1 shapes are the landing pads of the two Via1 cuts. Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged, and ``signoff/cbe_top_metal.toml`` holds them under
``layers`` with ``base_layers`` and ``logic`` kept.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Run
     - Nets changed
     - Masks changed
     - Cells changed
     - Mask check
   * - 1, every router pass
     - 13
     - 11, Metal1 to TopMetal1
     - 0
     - FAIL
   * - 2, first pass only
     - 2
     - 9, Metal1 to Metal5
     - 0
     - PASS, with Metal4 and Metal5 changed
   * - 3, branch trimmed
     - 2
     - 5, Metal1 to Metal3
     - 0
     - PASS

Sign-off and our checks
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Verdict
     - Figures
   * - ``cbe_core_spare`` run 1, ``--record``
     - SIGNOFF PASS, 29
     - +0.120 ns setup, +0.041 ns hold, IR 0.751% on VDD_SW, 55.4 mW; frozen with ``spare_*`` excepted
   * - ``cbe_core_spare`` run 2, ``--release``
     - SIGNOFF PASS, 30
     - the same, record compared; mutants 29 of 30 and 19 of 20
   * - ``cbe_top_spare`` run 1, ``--record``
     - SIGNOFF PASS, 31
     - +0.413 ns setup, +0.095 ns hold; frozen from 1.2's top with ``spare_*`` excepted
   * - ``cbe_top_metal`` run 1, ``--record``
     - SIGNOFF PASS, 31
     - +0.413 ns setup, +0.095 ns hold, clock slew 103.0 ps, IR 0.500%, 126.4 mW; frozen keeps
       ``base_layers``, ``logic`` and eight layers with no ``except``
   * - ``cbe_top_metal`` run 2, ``--release``
     - SIGNOFF PASS, 32
     - the same, record compared
   * - ``cbe_top_metal``, platform's views, ``--only timing``
     - PARTIAL, 8 passed
     - +0.491 ns setup, +0.103 ns hold

Our checks on the 1.3 databases (excerpts in ``runs/excerpts/spare_1.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Before (1.1 partition, 1.2 top)
     - After (1.3)
   * - flat timing, setup slow and hold fast
     - +0.184 ns, +0.062 ns
     - +0.184 ns, +0.066 ns, on the netlists without spares
   * - clock arrivals from the mean, top and flat
     - 0.451 ns, 0.455 ns
     - 0.458 ns, 0.461 ns
   * - utilization over both levels
     - 52.07%
     - 52.60%
   * - stuck BIST controls at 0 (``make metal-faults``)
     - 53 of 55, two ``A_BIST_EN`` branches naming all ten macros
     - 55 of 55, those two naming ``u_code_a[3]`` and ``u_code_b[3]``
   * - scan flush, reset, BIST, power cycle
     - PASS
     - PASS, 5,698 registers in the chains and the spares on none
   * - hand-off views, each resolved SDC against its original
     - PASS
     - PASS, from 1.3's partition and top

Flat timing on the full netlists failed, since the 1.0 script fails on any register without a clock and
the 158 spare flops have none by design. ``eco/metal/no_spares.py`` cuts the spares out of the copies that
flat timing reads, and sign-off's own checks time the full netlists.

What failed or went unchecked
-----------------------------

The 37 router marks between clock nets and Metal1 rails stay in the layout. Sign-off's routing and DRC
checks pass with them, so we read them as the router's own rule reading, but we did not find out why it
reads them.
The base layers' insertion let the router rework 252 nets beyond the tie nets. A second base build that
stops the router after its first pass might keep them, and was not tried.
The spare check on the release top passes because the first edit list uses no spare. A list that takes a
spare into use needs the check to know which spares are in use, which it does not yet.
