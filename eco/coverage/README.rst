=========================================
Gate-level fault tests of release 1.3
=========================================

Release 1.3 adds spare cells to both levels and a metal-only ECO on the top that feeds ``bist_enable``'s own
hold logic from the register's output, ahead of the ``A_BIST_EN`` buffer tree. Here we test the BIST and the
functional pattern on the 1.3 netlists by holding single nets at 0 or 1, and we grade three production tests
against faults at the macro pins.

There are four parts. The compare strobe is held at 0, net by net, and every run must fail the BIST. Every net
of the four BIST control fan-outs is held at 1, and we record what the status says. A functional pattern runs
the workload on the netlists and judges only the mask bytes. Last, a campaign grades scan, memory BIST and the
functional pattern against stuck nets at the pins of every macro and writes the coverage table.

Running them
============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Run
   * - ``make metal-strobe-faults``
     - every net of the compare strobe held at 0, failing unless every run fails the BIST
   * - ``make metal-control-high``
     - every net of the ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` fan-outs held at 1,
       failing only if a run was not judged
   * - ``make metal-pattern``
     - the functional pattern without a fault, which must pass
   * - ``make coverage``
     - the coverage campaign, which writes ``table.rst`` and ``table.csv`` in ``COVERAGE_SIM``
   * - ``make metal-strobe-faults-broken``, ``metal-pattern-broken``, ``coverage-broken``
     - our checks on a bad input, each of which must see the failure (see Checks that must fail)
   * - ``make coverage-test``
     - the netlist queries, includes and judges on hand-made netlists and fabricated logs

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Variable
     - Default
     - Use
   * - ``COVERAGE_TOP_NETLIST``
     - ``build/metal/top/final.v``
     - the top, 1.3's after the metal ECO
   * - ``COVERAGE_CORE_NETLIST``
     - ``build/spare/core/final.v``
     - the partition, 1.3's with spares
   * - ``COVERAGE_SIM``
     - ``build/coverage``
     - every log, result and table
   * - ``COVERAGE_JOBS``
     - 6
     - simulations at once
   * - ``COVERAGE_TIMEOUT``
     - 1200
     - seconds a run may take
   * - ``COVERAGE_SEED``, ``COVERAGE_SAMPLE``
     - 13 and 1
     - the seed of the bus sample, and the bits drawn from each bus of each macro
   * - ``COVERAGE_MODE``
     - ``own``
     - ``full`` runs every fault in both benches, ``own`` runs each bench on its own port's faults only (see
       Run times)
   * - ``COVERAGE_ONLY``
     - empty
     - a regular expression on the pin name, which limits the runs of a trial
   * - ``COVERAGE_FRAMES``
     - 4
     - frames of the workload case in the functional pattern

During development we run the same targets on release 1.2's netlists::

    make metal-strobe-faults COVERAGE_TOP_NETLIST=build/bist/top/final.v \
        COVERAGE_CORE_NETLIST=build/eco/core/final.v COVERAGE_SIM=build/coverage/release_1_2

No target names a netlist as a prerequisite, so none of them can start a layout build. A missing netlist
fails in the recipe. The BIST runs use release 1.2's BIST bench and ``netlist.py check`` from the patched copy
in ``build/bist/src`` as they are. Release 1.2's stuck-at-0 campaign of the BIST controls runs on the 1.3
netlists with ``make metal-faults``.

How a fault is planted
======================

Every campaign compiles its bench once, with an include that ``macro_pins.py include`` writes from the top
netlist and the campaign's list of nets. The include's ``plant_fault`` forces the net of site ``+fault`` to
``+fault_value`` at time 0, before the reset, and names it in the log. A run is then just ``vvp`` with two
plusargs, and compiling every run again would cost about 15 s each. ``netlist.py bist --net`` only holds a net
at 0, so the include is ours. For the BIST bench it also defines the macro probes and
``initialise_macros`` that the bench expects.

The kit's models start unknown, where silicon holds some value. As release 1.2's bench does, the BIST include
gives every macro's array and output latch the value 0 at time 0. The capture registers start unknown as
well, and a strobe that never reaches them would leave their fail bits unknown. So both includes pulse the
capture registers' clock nets once at time 0, which loads them from the output latches. A passing run loads
them again at every read, so this hides nothing.

A run is judged from its log. It must name the planted site, net and value, end with the bench's own
verdict line and exit with status 0. A run that times out (exit status 124), crashes, or gives a status with
an unknown ``bist_done`` or ``bist_pass`` is not judged, and that makes the target fail. It never counts as
caught or missed.

Compare strobe stuck at 0
=========================

``macro_pins.py strobe`` starts at the output of ``u_mbist.u_compare_read`` and follows buffers and assigns to
the cells that take the strobe. Every net on the way is a row, with the capture registers whose clock-gate
enable it reaches (found as ``bist_nets.py compare`` finds them) and whether it reaches ``check_issued``. Each
net is held at 0 in a BIST run of its own. The target passes when every run reads ``bist_done`` 1 and
``bist_pass`` 0. The table in ``COVERAGE_SIM/strobe/strobe.txt`` also says, for each run, whether the fail
bits agree with the specification (Pin registers and compare registers), no fail bit for a net that reaches
``check_issued`` and the fail bits of the macros behind it for the others. This case is the stuck strobe of
the design review (Release 1.2, the BIST compare path), which was not planted on a netlist before.

BIST controls held at 1
=======================

``macro_pins.py controls`` takes the nets of the four control fan-outs as ``bist_nets.py fanout`` finds them,
root and every branch. Each is held at 1 in a BIST run of its own, and ``COVERAGE_SIM/high/high.txt`` lists the
status that the run read back. The specification claims nothing here (What a stuck BIST control does), so the
target fails only when a run was not judged.

Functional pattern
==================

The pattern is the workload case of ``tests/cases``, its four frames of 1,024 cells with the street settings
(``sweep_period`` 3), run on both netlists together. ``gen_pattern.py`` writes the beats and the reference
model's mask bytes into ``COVERAGE_SIM/pattern_4``. The bench ``cbe_pattern_tb.sv`` runs a cold reset, the BIST
that a cold start needs, the settings over the ring, and the frames with no gaps and ``m_axis_mask_tready``
high. It waits a fixed time for each step, as a tester does, and reads the BIST status without judging it.
Its one verdict line compares every mask byte with its ``tuser`` and ``tlast``::

    SIM-PATTERN PASS: all 512 mask bytes of 4 frames equal the model's

We cut nothing from the workload. Frames 1 to 3 give only foreground, since a cell is background only when a
main codeword matches, and main codewords appear only after the sweep of frame 3 promotes them. Frame 4 is
therefore the only frame whose masks show the lists, and a shorter pattern would show none of them. Every
macro takes 2,560 writes and 2,560 reads in the four frames.

Silicon powers up with some value in every word, so the pattern's include fills the macros with seeded random
words (``+contents_seed``, 1 by default). A fault that spoils the BIST's last writes then leaves lists that
differ from the model's rather than unknown ones. With ``+preload`` the macros hold 0 instead, as a passing
BIST leaves them, and the bench sends no BIST command. The ``own`` mode of the campaign uses this.

Coverage table
==============

Rows
----

``macro_pins.py sites`` writes the rows in ``COVERAGE_SIM/table/sites.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Nets held
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - every net from the clamp's output to the macro pin, through buffers and hold-fix delay cells. A pin
       whose net comes from anything but a clamp stops the query.
   * - ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - every net of the fan-out, root and branches, as ``bist_nets.py fanout`` finds them
   * - ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - ``COVERAGE_SAMPLE`` bits of each bus of each macro, drawn with ``COVERAGE_SEED`` in a fixed order of
       macros and buses, each held on the net at the pin. A net that several sampled pins share is one row.

Each net is held at 0 and at 1. The byte masks, the count macros' upper data bits and ``A_DLY`` come from tie
cells. A bus bit on a tie cell is held only at the other value, since holding it at the tie's own value is the
fault-free circuit, and its row for that value says so. ``A_DLY`` and the clocks are not rows.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Caught when
   * - scan
     - a path of combinational cells leads from the net to the ``D`` or ``SCD`` input of a scan flop. Macro
       pins, clock gates, other registers and tie cells end a path. A net that reaches the partition stops the
       query, since it does not follow the partition (no row reaches it in 1.2). The query is structural, so
       it counts the same for 0 and 1 and does not ask whether a pattern can set the path up. ``SCD`` counts
       because a stuck net on a chain breaks the shift that the scan flush checks.
   * - memory BIST
     - release 1.2's BIST bench with the fault planted reads ``bist_pass`` 0
   * - functional pattern
     - the pattern with the fault planted ends with ``SIM-PATTERN FAIL``

The result is caught when any test catches the fault. A fault that no test catches is marked ``no change``
when it cannot change what the block does, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Why nothing changes
   * - ``A_BIST_MEN`` at 1
     - the macro acts only with a write or read enable, and the March raises ``A_BIST_MEN`` with each of them
   * - ``A_MEN`` at 1
     - the macro acts only with ``A_WEN`` or ``A_REN``, and the partition raises ``A_MEN`` with each of them
   * - a count macro's data or byte-mask bit above bit 4, at either value
     - the partition reads only bits 4:0 of the count word, and the BIST writes every word through its own
       port before it reads it
   * - a tie cell's net at the tie's value
     - it is the fault-free circuit

Every other fault that no test catches is an escape, and the table lists it with what would catch it.

Columns
-------

``table.csv`` holds one line a net and value, and ``table.rst`` a summary by pin, the escapes and every row.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Column
     - Meaning
   * - pin, port, position
     - the macro pin, functional or BIST, and root, branch or pin (a sampled bus bit)
   * - net, driver
     - the net as the netlist names it, and the clamp, register or tie cell at its root
   * - macro pins
     - the pins it reaches, ``all 10`` when it reaches that pin of every macro
   * - held at
     - 0 or 1
   * - scan
     - ``caught`` with the first scan flop input found, or ``-``
   * - memory BIST, BIST detail
     - caught, missed, not run or not judged, and the status with the macros its fail bits name
   * - functional pattern, pattern detail
     - caught, missed, not run or not judged, and how many mask bytes differ
   * - result
     - caught, no change, escape or not judged
   * - reason or what would catch it
     - for no change the reason, for an escape what would catch it
   * - runs
     - the runs' folders in ``COVERAGE_SIM/table``

The table's first paragraph names the script, both netlists, the seed, the sample and the mode. A fault
that some test caught is caught even when another of its runs was not judged. ``coverage`` fails when any
run was not judged, and the table counts those runs on its last line.

With ``COVERAGE_KEEP=1`` a call keeps the runs of the call before when ``table/stamp.txt`` shows the same
netlists, scripts, benches, seed, sample, mode and pattern. A campaign that stopped then goes on where it
stopped, and ``COVERAGE_ONLY`` can split one into pieces. The table is written again at the end of each call.

Checks that must fail
=====================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Bad input, and what must happen
   * - ``metal-strobe-faults-broken``
     - ``macro_pins.py uncount`` writes a copy of the top whose ``compare_count`` registers always read
       2,560, so that ``bist_pass`` no longer needs the count. The strobe target runs on it and must fail
       with a run that reads a pass.
   * - ``metal-pattern-broken``
     - ``A_WEN`` of ``u_count_a.u_macro`` held at 0, so that group A's lists never grow. The pattern must
       fail.
   * - ``coverage-broken``
     - fabricated logs of a time-out, a crash, a run naming another fault and a BIST that reads a pass. The
       coverage, strobe and control judges must each fail on them.

Run times
=========

These figures come from release 1.2's netlists with six runs at once, on a machine that other runs shared
(load average 2 to 31 on 15 cores).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - Each
     - Mean
   * - compile, either bench
     - 15 to 17 s
     - once a campaign
   * - BIST bench
     - 46 to 195 s
     - 125 s
   * - functional pattern with ``+preload``
     - 200 to 460 s
     - 323 s
   * - functional pattern with its own BIST
     - 323 to 413 s
     -

The full table (``COVERAGE_MODE=full``, ``COVERAGE_SAMPLE=2``) holds 363 faults on the 1.2 netlists, each in
both benches, about 9.5 hours at six runs at once. The defaults, ``COVERAGE_MODE=own COVERAGE_SAMPLE=1``,
leave out three things.

- The BIST bench on faults of the functional pins. While ``A_BIST_EN`` is high the macro takes only its BIST
  pins, so these rows read ``not run`` in the BIST column, with that reason.
- The pattern on faults of the BIST pins, except ``A_BIST_EN`` at 1. While ``A_BIST_EN`` is low the macro takes
  only its functional pins. The pattern then starts from the lists that a passing BIST leaves
  (``+preload``), so a BIST pin fault that the BIST misses but that spoils its last writes would show as an
  escape here where the full mode might find it.
- One bus bit of each bus of each macro instead of two, 60 bus nets instead of 119.

That leaves 158 BIST runs and 118 pattern runs, 2 h 46 min at six at once on the 1.2 netlists, and
``make signoff`` leaves it out for that reason.

Results
=======

Everything below ran on release 1.3's netlists, the top ``build/metal/top/final.v`` with the partition
``build/spare/core/final.v``, from the build that ``make signoff`` made from a clean checkout of ``f32f915``,
with ``COVERAGE_SIM=build/coverage/release_1_3``. The strobe target ran inside ``make signoff`` with the default
folder. On release 1.4's netlists, with ``COVERAGE_TOP_NETLIST=build/fix/top/final.v``,
``COVERAGE_SIM=build/coverage/release_1_4`` and 8 jobs, ``make coverage`` gave the same table row for row
(``runs/coverage/table.rst`` is now that run's), and the ``fix-`` targets of the strobe faults, the controls
held at 1 and the pattern gave the same results as below.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Target
     - Result
     - Time
   * - ``metal-strobe-faults``
     - PASS, 4 nets, every run fails the BIST
     - 51 s
   * - ``metal-strobe-faults-broken``
     - fails as it must, the root reads a pass
     - 1 min
   * - ``metal-control-high``
     - DONE, 54 nets, the BIST passes in all 54
     - 5 min
   * - ``metal-pattern``
     - PASS, 512 mask bytes equal the model's
     - 210 s (run)
   * - ``metal-pattern-broken``
     - fails as it must, 124 mask bytes differ
     - 204 s (run)
   * - ``coverage-broken``, ``coverage-test``
     - each judge fails on the fabricated logs, 14 tests pass
     - a few seconds
   * - ``coverage``
     - DONE, 288 faults, 205 caught, 37 without a change, 46 escapes, every run judged
     - 53 min

Compare strobe
--------------

The strobe tree of the 1.3 top has the same four nets as 1.2's. Each fails the BIST and names the macros that
the specification says.

.. list-table::
   :header-rows: 1
   :widths: 26 10 34 30

   * - Net
     - Position
     - Capture registers behind it
     - Status
   * - ``u_mbist.u_compare_read_output``
     - root
     - all ten, and ``check_issued``
     - ``0004``, no fail bit
   * - ``net2463``
     - branch
     - all but ``u_code_a[3]``
     - ``3f74``, those nine
   * - ``bist_crossing_02456``
     - branch
     - ``u_code_b[0]`` to ``[3]``, ``u_count_b``
     - ``2f04``, those five
   * - ``bist_crossing_far_02455``
     - branch
     - the same five
     - ``2f04``, those five

On the copy without the count condition the root reads a pass and the three branches fail as before.
Without the capture registers' pulse at time 0 the three branches gave unknown fail bits and no verdict,
which we saw on 1.2's netlists while writing the include.

BIST controls held at 1
-----------------------

All 54 nets of the four fan-outs (10 EN, 15 MEN, 15 WEN, 14 REN) read ``000c``, a pass with no fail bit, as
they did on 1.2's netlists. The bench's own check at the pins fails in every one of them, which the campaign
does not use.

- ``A_BIST_EN`` at 1 keeps the macros in BIST mode, so they ignore ``A_MEN`` (the bench counts ten cycles of
  ``A_MEN`` high while ``A_BIST_EN`` is). The functional pattern sees it.
- ``A_BIST_MEN`` at 1 changes nothing, as the specification says. The bench's count still fails, because it
  counts every cycle with ``A_BIST_EN`` and ``A_BIST_MEN`` high as part of the March.
- ``A_BIST_WEN`` at 1 makes every read a write. The write passes the data register's value through to the
  output, and that value is the one the read expects, so the comparison always agrees. Such a macro's reads
  are not tested at all, and a read fault behind the net would pass the BIST.
- ``A_BIST_REN`` at 1 makes every write a read too. Only the reads of the March are compared, so the status
  does not change.

Coverage table
--------------

``make coverage COVERAGE_MODE=own COVERAGE_SAMPLE=1`` gave 144 nets and 288 faults, and every run was judged.
The table is committed as ``runs/coverage/table.rst`` and ``runs/coverage/table.csv``, copies of what the
target wrote, and the integration notes carry its summary by pin under Production test. The BIST runs took
21 to 96 s (mean 37 s) and the pattern runs 74 to 206 s (mean 140 s), six and then eight at once while
``make signoff`` ran its checks beside them.

The figures equal those of the development table on release 1.2's netlists, pin for pin in the counts. The
two ``A_BIST_EN`` branches that the metal ECO changed, ``net2307`` and ``tree_bist_enable_1_out``, no longer
reach ``bist_enable``'s own register, so scan sees them only through a chain's ``SCD``, which the scan column
counts as well.

The escapes fall into four groups.

- ``A_WEN`` at 0 and at 1 of ``u_code_a[1]`` and ``u_code_b[1]``, and the sampled ``A_ADDR`` bits of the same two
  macros. They hold main slot 1, and after the workload's one sweep the model has one main codeword in 972
  lists and none in the other 52, so no codeword ever reaches slot 1 and no mask depends on it. ``A_MEN`` and
  ``A_REN`` of these macros are caught only by scan, since they also reach the capture's ``read_issued``
  register.
- Sampled ``A_DIN`` bits, 11 of 20 faults, and ``A_BM`` bits at 0, 6 of 8 on codeword macros. Frame 4 alone
  shows the lists, and a wrong bit in a colour, bound or count changes a match only now and then.
- ``A_BIST_WEN`` at 1 on the 11 nets that reach no scan flop, as above.
- ``A_BIST_REN`` at 1 on the 10 nets that reach no scan flop. We list them as escapes, since we cannot show
  that they change nothing.

The faults without a change are the tie cells' own values (22, two of them count macro data bits at 0),
``A_BIST_MEN`` at 1 on the 11 nets that reach no scan flop, and the count macros' bits above bit 4 at the
other value (4).

Left out
========

- Timing. Every cell has zero delay but the registers' 0.1 ns, as in the other gate-level runs.
- Faults inside the macros, on ``A_DOUT`` and on the clocks, and any fault on a net of the partition.
- Bridging and delay faults. Every row is one net stuck at 0 or 1 for the whole run, including the time
  before and during reset.
- The scan column is a structural reach and no pattern was generated. A net can reach a scan flop through
  logic that no pattern sensitises.
- ``A_DLY`` and the branches of the functional buses between their clamps and hold-fix delay cells. A bus row
  is the net at the pin only.
