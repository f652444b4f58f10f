Closure pass on the 52% outline
===============================

This pass reopens both levels for two RTL changes and lays them out on the outline that the areas at
RTL freeze call for. It records what each run decided, failed ones first where they changed the flow.

RTL changes
-----------

**Latency from acceptance.** The bench now measures every mask byte from the handshake that completes
it to its own transfer, and leaves out only bytes behind a refused mask beat. On the frozen RTL that gave
15 cycles on sweep frames with input gaps (a queued cell met a sweep-priority slot after its handshake)
and up to 1,052 cycles on a one-cell frame behind a frame-start hold. The input stage now raises
``s_axis_cell_tready`` only when the next cell's read slot is settled, sweep frames give cells fixed
slot phases, and a first cell that must wait does so alone at the head with ``tready`` low. The bench's
figure ``mask_latency_cycles`` fell to 11 (12 on one partial byte cut by a BIST request), plain frames
keep 1,024 cycles, and synthesis gives 47,993 partition cells against 48,713.

Three bench checks came with it, each from the specification: a dense plain frame takes exactly 1,024
cycles, the frame-start holds after short and sweep frames end within their stated bounds, and cells
on sweep frames transfer in their group's two slot phases. The partition's control mutants caught rose
from 13 to 19 of 20.

**Clamps on the macros' address and write data.** 612 plain-gate clamps now hold ``A_ADDR`` and
``A_DIN`` of every macro at 0 while the partition is off, with an isolation strategy each in the UPF. The
top's synthesis went from 53 to 665 clamp gates. The partition's address and data budget grew from 1.2
to 1.5 ns for the clamp, as the enables already had. One run set their minimum output delay to -0.2 ns,
and sign-off's sdc check failed it::

   fail output_delay/func: code_a_addr[0], ... and 609 more: [-0.2, 1.5] ns ... (min at most -0.3, max at least 1.2)

It is back at -0.3 ns. That run's partition was placed and routed with -0.2 ns on those ports, and its
ECO onwards used -0.3 ns.

Outline
-------

The die is 4,103.04 by 1,028.16 um (specification, Floorplan). ``make utilization`` now holds one point
either way of 52%, and on the final databases of the old 3,960.00 by 990.36 um outline it failed as it
should (``runs/excerpts/utilization_old_outline.txt``)::

   FAIL utilization 55.80% is not within 1 point of 52%

The first try had 271 rows (1,024.38 um), which put the north macros' pin edge at y = 828.00 um, exactly
on a line of CUGR's 7.2 um gcell grid. Global routing of the top then left 873 units of overflow, worst
in the gcell row just below that edge on Metal4::

   Total wire overflow:   873
   Bottleneck:            (3, 315, 114)

FastRoute routed the same placement with no overflow, but it puts no wire on TopMetal1 over the
partition, and on its routes hold read -2.71 ns at the slow corner, from the clock crossings sent round
the east end. We stayed on CUGR and added a row to the north channel, which puts the pin edge 3.78 um
into a gcell as the south row's lies 1.98 um into one. Overflow fell to 2, at the 10 um gap between the
partition and the east block, the only way north and south at the east end, which placement had filled.
The east block now starts 30.24 um east of the partition, with a placement blockage over the gap, and
global routing ends with no overflow. Detailed routing now starts only from a global route without
overflow, at both levels.

==========================================  ===================  ==============
Top, global route of the detailed-route      overflow (units)     worst gcell
stage, on the partition of this pass
==========================================  ===================  ==============
271 rows, CUGR                               873                  Metal4 under the north macros
271 rows, FastRoute                          0                    (hold -2.71 ns on its routes)
272 rows, CUGR                               2                    Metal4 east of the partition
272 rows, east corridor, CUGR                0
==========================================  ===================  ==============

Both levels' IR feed points are now the chip's taps, computed from the geometry
(``flow/top/feed_points.tcl`` and ``flow/core/feed_points.tcl``).

Top nets over the fanout limit
------------------------------

The two 39-load nets of the last sign-off run were branches of ``bist_data``, which drives ``A_BIST_DIN``
of every macro, 546 pins. Placement now builds every signal net over the fanout limit of 8 as a tree by
location: loads in each channel in order along the strip, eight to a buffer at their centre, level by
level up to the driver. On this pass that is 41 nets and 546 buffers, ``isolate_n`` (657 clamps) and
``bist_data`` among them.

Top clock tree
--------------

The tree's plan is in ``flow/top/cts.tcl`` and the specification. Port registers are now found from
timing paths through any logic, so ``u_pwr_ctrl.state[4]`` behind ``pd_req``'s logic is among them.
Registers more than 0.4 ns ahead of the clk mean, most of the east block beside the root, get a delay cell
for each leaf, and no register is left more than 150 um from its leaf buffer (five leaves had one). A
first version delayed each early register on its own and took 15 s a register, so it was stopped and
rewritten to work a leaf at a time.

Partition clock port
--------------------

Partition sign-off run 8 failed routing, parasitics and lvs on one net::

   fail opens: 1 of 48301 signal nets open: clk (port clk on Metal2 at 1851.840 494.680 um does not reach delaybuf_4_clk/A)
   fail opens: 1 opens: clk is in 2 pieces, the smallest with the port clk (1851.84, 494.68)

The detailed route reached the port, and a later round rerouted clk after its root buffers moved and
ended it short of the port without a marker. The ECO, last-fix and hold rounds now keep clock nets from
repair, drop the tree's rule on port nets and lock the tree's cells while legalising
(``flow/core/keep_tree.tcl``). ``scripts/check_pins.py`` reads each level's final DEF and fails on a port
that its net's wiring does not reach. On run 8's DEF it failed as it should::

   FAIL build/core/final.def: 1 of 1284 ports not reached by their net: clk (clk on Metal2 at 1851.740 494.180)

Top global-route gate
---------------------

On the east-corridor layout the routes before repair read -1.61 ns at one endpoint, and the estimates
after repair +0.036 ns. The gate judges the repaired netlist on estimates, as before, and reports the
routed figure beside it.

Results
-------

The partition's build of this pass ends with +0.191 ns setup at the slow corner and +0.050 ns hold at the
fast corner in the flow's own report. In its first last-fix round the clk port was found open again and
rerouted, and ``scripts/check_pins.py`` passes on its final DEF::

   pins: FAIL build/core/reports/pins_last_fixes_1.def: 1 of 1284 ports not reached by their net: clk ...
   pins: PASS build/core/reports/pins_last_fixes_2.def: 1284 ports reached by their nets

The top was routed once on the new outline as a development run (``build/top_dev``), around the partition
views of this pass's first routed build, to prove the floorplan, trees, clock plan and routing. The pin
check found its clk port open after the ECO, whose rounds have no such reroute yet, so that run ended
there and its GDS was not written.

==============================  ==============  ============  ================
Run                             setup (ns)      hold (ns)     overflow
==============================  ==============  ============  ================
top route 2, old outline        +0.544          +0.057        8
top development, tree           -0.372          +0.125        n/a
top development, detail route   +0.981          -0.176        0
top development, ECO            +0.960          +0.050        n/a
partition run 8 (sign-off)      +0.167          +0.037        0
partition run 9 (sign-off)      +0.150          +0.033        0
==============================  ==============  ============  ================

Not run on this pass: a whole sign-off run of the top, flat timing, the clock report, the four-state reset
and scan flush on this pass's netlists, and ``make sim-power`` on netlists that hold the new clamps.

Partition sign-off run 9, on the build with the tree kept still, passed every check of the design
(slack, electrical, clocks, mutants 29 of 30 and 19 of 20, coverage, gatesim, rtl, ir, drc, lvs) and failed
only because the three checks named in the pending list found nothing left to fail::

   fail pending/opens: nothing fails under the pending row cbe_core:routing:opens: remove the row

Those rows are gone, and run 10 of routing, lvs and parasitics without them passed all three
(SIGNOFF PARTIAL, 3 passed). A whole run on this build that reads SIGNOFF PASS is still to be made. Setup +0.150 ns is no
worse than run 7's +0.059 ns.
