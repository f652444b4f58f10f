===============================
Gate-level tests of release 1.2
===============================

Release 1.2 changes the memory BIST of ``cbe_top`` so that the comparison takes its strobe and its expected
data from two registers of its own, ``u_mbist.u_compare_read`` and ``u_mbist.compare_value_reg``, which drive
no macro pin. The specification gives the reason under Power-down and BIST. In release 1.1 the strobe came
from the buffer tree of ``A_BIST_MEN``, so a branch of that tree held at 0 stopped both the accesses of the
macros behind it and every comparison, and the status read a pass.

We test the change on the 1.2 top netlist with the partition of release 1.1, in three ways. The benches of
our gate-level simulations run again. A campaign holds each net of the BIST control fan-outs at 0 in turn,
and each run must name exactly the macros behind that net. A structural check shows that no net of those
fan-outs is in the fan-in of the comparison.

Running them
============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Run
   * - ``make bist-sim``
     - the scan, reset, BIST and power benches of the Gate-level simulations on the 1.2 netlists
   * - ``make bist-sim-scan``, ``bist-sim-reset``, ``bist-sim-bist``, ``bist-sim-power``
     - each of them alone
   * - ``make bist-sim-broken``
     - the planted faults of those benches, and the three ``A_DOUT`` faults of the BIST bench
   * - ``make bist-faults``
     - the stuck-net campaign on the 1.2 netlists, failing if any net fails
   * - ``make bist-faults-before``
     - the same campaign on release 1.1's netlists, which writes its table for comparison
   * - ``make bist-compare-check``
     - the structural check on the 1.2 top netlist
   * - ``make bist-compare-check-before``
     - the same check on release 1.1's top netlist, where it must fail
   * - ``make bist-nets-test``
     - the netlist queries of the last two on hand-made netlists

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Variable
     - Default
     - Use
   * - ``BIST_TOP_NETLIST``
     - ``build/bist/top/final.v``
     - the 1.2 top
   * - ``BIST_CORE_NETLIST``
     - ``build/eco/core/final.v``
     - the partition, that of release 1.1
   * - ``BIST_BEFORE_TOP_NETLIST``
     - ``build/eco/top/final.v``
     - release 1.1's top, for the two -before targets
   * - ``BIST_COMPARE_NETLIST``
     - ``BIST_TOP_NETLIST``
     - the top that ``bist-compare-check`` reads
   * - ``BIST_SIM``
     - ``build/bist/sim``
     - every log and result
   * - ``BIST_SIM_JOBS``
     - 8
     - campaign runs at once
   * - ``BIST_FAULT_TIMEOUT``
     - 600
     - seconds a campaign run may take

No target names a netlist as a prerequisite, so none of them can start a layout build. A missing netlist
fails in the recipe. The benches and ``netlist.py`` come from the patched copy in ``build/bist/src``, which
``make bist-source`` writes and make brings up to date before any bench runs. Our patch
``3_bist_bench.patch`` changes the BIST bench and ``netlist.py`` in that copy only, and the files of releases
1.0 and 1.1 stay as they are.

The existing benches
====================

The ``bist-sim`` targets run the targets of ``flow/sim.mk`` unchanged, in a recursive make. It runs in
``BIST_SIM/view``, a folder of links to the copy's ``rtl``, ``tb`` and ``scripts`` and to the checkout's
``model`` and ``tests``, so that the relative paths of ``flow/sim.mk`` reach the patched bench and
``model/gen_power.py`` finds its package. Every run keeps its logs in ``BIST_SIM/flow/NAME``, and each of the
three ``A_DOUT`` faults has a folder of its own, ``BIST_SIM/bist_broken_NAME``, since ``flow/sim.mk`` always
names that run ``bist_broken``. The cell models and the power bench's stimulus are made once, ahead of the runs that share
them.

A ``bist-sim-*-broken`` target passes when its bench ran and failed with its own FAIL line, and for the
``A_DOUT`` faults when the status named the planted macro alone. The targets of ``flow/sim.mk`` exit non-zero
in that case instead, and a setup failure such as a missing netlist looks the same there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Must give
   * - ``u_code_a[2].u_macro`` ``A_DOUT[17]``
     - fail bit 6, ``u_code_a[2].u_macro`` alone
   * - ``u_code_b[1].u_macro`` ``A_DOUT[60]``
     - fail bit 9, ``u_code_b[1].u_macro`` alone
   * - ``u_count_b.u_macro`` ``A_DOUT[3]``
     - fail bit 13, ``u_count_b.u_macro`` alone

Known macro contents
====================

The kit's SRAM model starts with its output latch ``dr_r`` and its array ``memory`` unknown. A macro that
takes no operation then reads X all through the March, and its fail bit goes X instead of 1, while in
silicon the latch and the array hold some value. So the BIST bench sets both to 0 in every macro at time 0,
through hierarchical references into the model instances that ``netlist.py bist`` writes as the task
``initialise_macros``. The March writes every word before it reads it, so this cannot hide anything in a
passing run. With all zeros a macro that takes no operation fails at the first read that expects 1, in
element 3.

Stuck BIST controls
===================

The campaign finds its nets in the top netlist by their connections alone. ``bist_nets.py fanout`` starts
at the ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` pin of every macro and goes back
through buffers, delay cells, inverters and assigns to the register that drives it. Every net on the way is
a row, the register's output as the root and the others as branches, with the set of macros behind it. The
root of the ``A_BIST_DIN`` fan-out, the output of ``bist_data``, is one more row. A net that an inverter
separates from its pins is marked, since holding it at 0 puts 1 on the pins, a case that we do not claim for
the BIST. Any other cell on the way, or a pin without a register behind it, stops the campaign.

A net of a tree can also reach cells that are not macro pins, such as the old strobe's AND gate or a
register's own hold logic. The fan-out lists them for each net as its other loads, since they decide what a
stuck net does beyond the macros.

Each net is held at 0 in a run of its own with the bench's ``SIM_BIST_FAULT_NET`` mechanism, and
``netlist.py bist --expect`` tells the bench which macros are behind it. The bench prints one line for the
campaign::

    SIM-BIST-FAULT PASS: status 3ff4, bist_done 1, bist_pass 0, names u_code_a[0].u_macro ...

The line says PASS when the status read back over the ring has ``bist_done`` 1 and ``bist_pass`` 0, and its
fail bits name exactly the macros behind the net, all known. The bench's own SIM-BIST line fails in these
runs, because its count of operations at the pins sees the stuck net, and the campaign does not use it.

The runs go in a recursive make, ``BIST_SIM_JOBS`` at a time with its own job count, each in
``BIST_SIM/faults/RUN`` with its compile log, simulation log and times. ``bist_nets.py table`` then writes
``BIST_SIM/faults/table.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Meaning
   * - net
     - the net as the netlist names it
   * - kind
     - ``EN``, ``MEN``, ``WEN``, ``REN`` or ``DIN``
   * - position
     - root or branch
   * - macros behind it
     - the macros whose pins it reaches, short names
   * - status
     - bits 15 to 0 of the last status read
   * - fail bits named
     - the macros that the status names
   * - verdict
     - from the bench's SIM-BIST-FAULT line, or no verdict
   * - why
     - for a FAIL, whether the status read a pass (an escape), named other macros too, or missed some
   * - other loads behind it
     - the cells that the net or a net below it reaches besides the macros' BIST pins and the cells of the
       fan-out, followed through any other buffers, as ``cell.pin``
   * - run, time
     - the run's folder, and its compile and simulation time

``bist-faults`` fails if any row is not PASS. ``bist-faults-before`` runs the same campaign on release 1.1's
netlists, where we expect escapes, and fails only if a run crashed, timed out or gave no verdict. Its table
is in ``BIST_SIM/faults_before``.

Compare path
============

``bist_nets.py compare`` reads a top netlist and collects the fan-in of the comparison, back through every
cell to register outputs, macro outputs, the partition and the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Start
     - Found as
   * - ``D`` of ``check_issued``
     - the register of ``u_mbist`` of that name
   * - ``D`` of ``expected_issued``
     - the register of ``u_mbist`` of that name
   * - ``GATE`` of the capture clock gates
     - each macro's ``A_DOUT`` leads through buffers to its capture registers, whose clock leads back through
       the clock tree to one clock gate
   * - ``D`` of the registers behind those enables
     - the capture's ``read_issued``, which holds the strobe for a cycle, so we go through it to the strobe

The check then collects the fan-outs as the campaign does, root included, for ``A_BIST_EN``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and also ``A_BIST_DIN``, since the specification claims the
same of the data pins. It lists every net found in both with the part of the compare path that holds it, and
ends with ``BIST-COMPARE PASS`` or ``BIST-COMPARE FAIL``. A netlist it cannot read, a register or clock gate
it cannot find, or a fan-out it cannot trace ends it with an error and a non-zero exit. The result is in
``BIST_SIM/compare_check.txt``, or ``compare_check_before.txt``.

``bist-compare-check-before`` runs the check on release 1.1's top and passes only when the check fails
there. ``eco/bist/sim/test_bist_nets.py`` runs both commands on hand-made netlists of the 1.1 and 1.2 shapes::

    python3 -m unittest discover -s eco/bist/sim -p 'test_*.py'

Results
=======

These runs used the 1.2 top netlist as the ECO wrote it in ``build/bist/top/final.v``, with release 1.1's
partition, and release 1.1's top for the before column. Other work shared the machine, with a load average
of 5 to 16 on 15 cores, so a campaign run took 100 to 170 s where the BIST bench alone takes about 40 s.

Stuck BIST controls
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Nets held at 0
     - Release 1.1
     - Release 1.2
   * - ``A_BIST_EN``
     - 10, 2 name all ten macros
     - 10, 2 name all ten macros
   * - ``A_BIST_MEN``
     - 14, 3 read a pass
     - 15, all PASS
   * - ``A_BIST_WEN``
     - 15, all PASS
     - 15, all PASS
   * - ``A_BIST_REN``
     - 13, 3 read a pass
     - 14, all PASS
   * - ``A_BIST_DIN`` root
     - 1, reads a pass
     - 1, PASS
   * - in all
     - 53, 44 PASS and 9 FAIL
     - 55, 53 PASS and 2 FAIL
   * - whole target
     - 14 min 48 s, 8 runs at once
     - 25 min 26 s, 5 runs at once

Release 1.1 fails on the rows below, with the nets as that netlist names them. The ECO rebuffered parts of
the trees, so the 1.2 netlist has a few more nets.

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 14 26

   * - Net
     - Kind
     - Macros behind it
     - Status
     - Other loads behind it
   * - ``bist_men``, root
     - MEN
     - all ten
     - ``000c``, a pass
     - the strobe's ``and2_1``
   * - ``net2238``, ``tree_bist_men_1_out``
     - MEN
     - ``u_code_a[3]``, ``u_code_b[3]``
     - ``000c``, a pass
     - the strobe's ``and2_1``
   * - ``bist_ren``, root
     - REN
     - all ten
     - ``000c``, a pass
     - the strobe's ``and2_1``
   * - ``net2246``, ``tree_bist_ren_1_out``
     - REN
     - ``u_code_a[3]``, ``u_code_b[3]``
     - ``000c``, a pass
     - the strobe's ``and2_1``
   * - ``bist_data``, root
     - DIN
     - all ten
     - ``000c``, a pass
     - ``expected_issued``
   * - ``net2307``, ``tree_bist_enable_1_out``
     - EN
     - ``u_code_a[3]``, ``u_code_b[3]``
     - ``3ff4``, all ten
     - ``bist_enable``'s own ``nor2_1``

In release 1.2 every escape is gone. Each MEN, REN and DIN net now gives a status that names exactly the
macros behind it, ``0884`` for the branch to ``u_code_a[3]`` and ``u_code_b[3]`` and ``3ff4`` for a root.

The two EN rows still fail in 1.2, and they are listed misses rather than escapes. The branch of the
``bist_enable`` tree that reaches ``u_code_a[3]`` and ``u_code_b[3]`` also feeds the ``nor2_1`` that holds
``bist_enable`` in its next-state logic. Held at 0, it lets ``bist_enable`` rise for one cycle only, no macro
takes an operation, and the status names all ten macros with ``bist_pass`` 0. The BIST therefore fails as it
should, but the status does not name only the macros behind the net, as the specification's What a stuck
BIST control does claims. Either the hold term comes from the root before the tree, or the claim allows a
stuck net to name more macros than those behind it.

Compare path
------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.1
     - Release 1.2
   * - nets in the fan-in of ``check_issued`` D
     - 14
     - 1, ``u_mbist.u_compare_read``'s output
   * - nets in the fan-in of ``expected_issued`` D
     - 6
     - 3, from ``u_mbist.compare_value_reg``
   * - capture clock-gate enables, and the strobe behind them
     - 12 and 110 nets, 10 gates
     - 12 and 94 nets, 10 gates
   * - nets of the five BIST pin fan-outs
     - 139
     - 141
   * - shared
     - 10, ``BIST-COMPARE FAIL``
     - none, ``BIST-COMPARE PASS``

The ten shared nets of release 1.1 are the MEN and REN roots with the two nets of each of their branches to
``u_code_a[3]`` and ``u_code_b[3]``, and four nets of the DIN tree (``bist_data``, ``net2366``,
``net2200`` and ``tree_bist_data_79_out``). The check gives the same on release 1.0's top.

Existing benches on the 1.2 netlists
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - Run
     - Verdict
     - Figures
     - Time (bench)
   * - scan
     - PASS
     - 11 chains, 5,698 registers, longest 586
     - 43 s
   * - reset
     - PASS
     - 95 signals known from cycle 3 to 423
     - 18 s
   * - bist
     - PASS
     - March from cycle 443 to 6,074, status ``000c``
     - 100 s
   * - power
     - PASS
     - cut after 602 cells, 597 cycles off with 47,449 partition nets unknown, no mask byte different
     - 710 s
   * - scan_broken
     - FAIL, as it must
     - 4,527 of 5,698 scan flops found in chains
     - 66 s
   * - reset_broken
     - FAIL, as it must
     - 1 of 95 signals unknown
     - 13 s
   * - bist_broken, three faults
     - FAIL, as they must
     - status ``0044``, ``0204`` and ``2004``, each naming its planted macro alone
     - 108 to 131 s
   * - power_broken
     - FAIL, as it must
     - a clamp, enable or ``pd_ack`` wrong in all 597 cycles off
     - 745 s
   * - power_write_broken
     - FAIL, as it must
     - 2 mask bytes after resume differ from the model
     - 739 s

Left out
========

- A net held at 1. The specification says what it does and does not claim it for the BIST.
- The ``A_BIST_ADDR`` fan-out, the branches of the ``A_BIST_DIN`` tree and the byte masks. A fault there
  shows only where the March itself fails.
- The final database. The structural check reads the netlist, which is written from it.
- Timing, as in the other gate-level runs.
- The two ``A_BIST_EN`` rows that name all ten macros stay in the campaign as listed misses, so
  ``bist-faults`` fails on the 1.2 netlist until the hold term of ``bist_enable`` or the specification's claim
  changes.
