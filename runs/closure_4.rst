Release pass on the 52% outline
===============================

This pass builds both levels from an empty build folder on the new outline, takes each to a whole sign-off
run and records what stopped the top on the way. Every figure here comes from a build that started empty.

Partition
---------

``make core`` ran from an empty build folder on commit ``d503a6f`` in 50 minutes. The flow's own report on
the final database gives +0.169 ns setup at the slow corner and +0.052 ns hold at the fast corner, and
``scripts/check_pins.py`` passes on its final DEF (1,284 ports). The partition's sign-off run 11, on that
build and with the lock compared, read SIGNOFF PASS with 27 checks passed::

   figures: ... cell_area_um2=7.2054e+05 ... power_mw=54.73 period_ns=8.695 setup_slack_ns=0.16869 hold_slack_ns=0.028667
   SIGNOFF PASS cbe_core: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Mutants 29 of 30 and 19 of 20 (the same two survivors as before), coverage, gatesim, rtl, drc, lvs and ir
all passed. Its inputs have not changed since, so the top's later runs sit on this partition.

Top clock port spacing
----------------------

The top's first detailed route of the pass ended after 64 passes with six spacing faults on Metal2, all
between the ``clk`` pin and its two neighbours on the north edge::

   violation type: Metal Spacing
       srcs: net:clk net:rst_n
       bbox = (1879.7850, 1027.5950) - (1880.0600, 1027.8850) on Layer Metal2

The tree builder gives its nets a rule of double spacing, and the port's net kept it, while the north
pins stand 0.48 um apart. The development route of the last pass had ended the same net short of its pin,
so this is most likely the same cause. The clock-tree stage now puts every net on a port back on the
default rule (``clk`` and ``ring_clk``), and the top's ECO reroutes any port net that
``scripts/check_pins.py`` finds open, as the partition's rounds do. Every later top route passed the pin
check (74 ports).

Repair-made partition crossings
-------------------------------

The same run's global route read -5.43 ns on its routes before repair, against +0.03 ns on estimates
after it. The path ended at ``u_code_a[0].u_macro/A_BIST_ADDR[0]``, a north macro pin driven by a repeater
in the south channel, on a net of 1.318 pF whose guides ran east to x = 4,024.8 um, round the end of the
partition::

   2    1.318    0.308    0.436    4.615 ^ wire1899/X (sg13g2_buf_8)
                 9.278    3.693    8.307 ^ u_code_a[0].u_macro/A_BIST_ADDR[0]

The tree for ``bist_addr[0]`` had its root beside the driver in the east block, where no crossing is
needed, and repair then strung repeaters west along the south channel, the last of which drove loads in
both channels. Placement now gives a crossing pair to every net that repair made across the partition,
after its repairs, and so do the clock-tree and global-route stages (31 more nets at placement, none
later). Routed setup before repair went from -5.429 to +0.830 ns.

Top sign-off run 3
------------------

The first whole run of the top on the new outline (commit ``335d4e5``) passed slack in all 63 items
(+0.932 ns setup at the slow corner, +0.082 ns hold at the fast one), drc with the kit's extra rules, lvs,
routing, mutants, coverage, goals and the rest, and failed on three causes.

* The buffer trees named each output net after its buffer. Yosys could not read the netlist, which
  stopped rtl, equiv, structure, crossings, gatesim, power and ir, and the SPEF readers took the nets'
  nodes (``name:index``) for pins of the buffers::

     ERROR: Failed to detect width for identifier \tree_bist_data_0!
     fail slow_1p08V_125C: 535 of 7555 loaded nets have no or partial parasitics (unrouted or open?): tree_bist_addr_0_0, ...

  Our own flat timing failed on the same 535 nets. The tree's nets are now named ``NAME_out``.
* Port skew, 0.613 ns against 0.5: ``u_mbist.wait_count[1]_reg`` at 3.335 ns against a mean of 2.723 ns
  of the five port registers. The tree stage aligned the port registers to the latest of them, which the
  placement estimate put at 3.48 ns, 0.65 ns after the mean of all sinks, behind a long wire into its leaf
  buffer. Routed, that register came in at 2.90 ns, while the ones delayed to it stayed late.
* The pending rows for fanout and clock slew found nothing to fail under them. The fanout trees and the
  150 um leaf bound closed both, and the rows are gone.

Our own clock report failed on the same tree at the slow and typical corners. The SRAMs, hung on their
capture gates, came 0.82 ns ahead of the mean, and the port registers up to 0.62 ns after it::

   top   slow_1p08V_125C  FAIL clk arrives 0.822 ns from the mean at u_code_b[1].u_macro/A_BIST_CLK (limit 0.500)

The tree stage now takes the mean over all registers and SRAM clock pins first, aligns the port
registers no later than a bound after it, and gives early SRAM clock pins delay cells in the same rounds as
early registers, with the capture gate left where it is.

Top sign-off run 4
------------------

With the tree nets renamed and the port registers bounded at 0.25 ns after the mean, the top's run 4
passed every check but the two pending rows for port skew, which nothing failed under any more. Those rows
are gone, and signoff/pending is empty. Setup fell from +0.932 to about +0.38 ns at the slow corner,
since the SRAMs now lead their capture registers by less. Our clock report passed at each corner on the
top alone, but over both levels at the slow corner it read 0.504 ns, 4 ps over::

   flat  slow_1p08V_125C  FAIL clk arrives 0.504 ns from the mean at u_mbist.wait_count[1]_reg/CLK (limit 0.500)

That register was delayed to 3.074 ns by the estimate and routed 0.12 ns later. The bound is now 0.15 ns
after the mean.

Top sign-off run 5
------------------

Run 5 is the tree of commit ``1b68c69``, with the port registers bounded at 0.15 ns after the mean. It read
SIGNOFF PASS with 31 checks passed, the goals among them (latency 11 cycles, die 4.2186 mm², aspect
3.991)::

   figures: ... cell_area_um2=1.4208e+05 ... power_mw=125.54 period_ns=8.695 setup_slack_ns=0.46027 hold_slack_ns=0.044071 ...
   SIGNOFF PASS cbe_top: 31 passed; not applicable: frozen, rebuilt, faults

Our own checks on the same build all passed. Flat timing over both netlists gives +0.331 ns setup at the
slow corner and +0.009 ns hold, the latter on a partition register into ``A_DIN[34]`` of ``u_code_b[3]``
against the SRAM's hold at the slow corner, so it passes with little to spare. The clock report's worst sink
is 0.455 ns from the mean on the top and 0.422 ns over both levels. The scan flush, the four-state reset,
the power cycle and BIST passed, and the planted faults of the power cycle and BIST failed as they must
(``scripts/sim/README.rst``).

======================================  ==============  ==============  ================================
Top run                                 setup (ns)      hold (ns)       sign-off
======================================  ==============  ==============  ================================
3, ECO                                  +0.899          +0.054          FAIL (names, port skew, rows)
4, ECO                                  +0.381          +0.044          FAIL (stale port-skew rows only)
5, ECO                                  +0.382          +0.043          PASS, +0.460 / +0.044
======================================  ==============  ==============  ================================

Setup is at the slow corner and hold at the fast one, from the flow's extraction after the ECO, and in the
last column from sign-off's own.

Cell Liberty revisions
----------------------

The hand-off's partition SPEF read -0.245 ns of setup on the last pass where sign-off read +0.059 ns, and
-0.1465 ns on this build where sign-off reads +0.169 ns. Timing the same SPEF alone with the flow platform's
cell views, which sign-off reads, gives +0.1687 ns, and with the kit's views, which our flow and hand-off read,
-0.1458 ns. Sign-off's own SPEF gives the same two figures. So the extractions agree, and the difference is
the cell Liberty, revision 0.1.3 in the flow platform against 0.1.4 in the kit. It stays open in the
integration notes.

Release run
-----------

``make signoff`` ran on a clean checkout of ``1b68c69`` with an empty build folder, from RTL through both
levels' layouts, sign-off of each level with the lock compared, and our own checks. It took 1 hour 55
minutes, and all eight checks passed (``runs/excerpts/release_1.txt``)::

   PASS signoff-core (484 s): SIGNOFF PASS cbe_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS signoff-top (791 s): SIGNOFF PASS cbe_top: 31 passed; not applicable: frozen, rebuilt, faults
   8 of 8 checks passed

Its figures equal runs 11 and 5. The partition's final DEF is byte for byte the one of run 11, and the
top's differs from run 5's only in the order of its region groups' members, with the same timing after the
ECO, so the flow repeats with the thread counts pinned.

On the same build, a ``--record`` run of each level wrote the figures to ``runs/signoff.csv``, and
``signoff run signoff/NAME.toml --release`` then read SIGNOFF PASS at both levels (28 and 31 checks passed).
A first try with ``--release --record`` together stopped at once, since a release compares with a record
written in a run of its own.

Not checked on this pass: the partition against the kit's current cell views with sign-off's extraction
(integration notes, Open items), and the planted faults of flat timing, the clock report and the four-state
reset, which failed as they should on earlier builds and were not run again.
