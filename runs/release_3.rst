Release 1.3 from a clean checkout, and the coverage campaign
============================================================

Release 1.3's layouts and checks had so far run stage by stage, on a build whose 1.0 to 1.2 stages came
from earlier commits of the same files. Here we ran ``make signoff`` once, as one command, from a clean
checkout of ``f32f915`` with ``build/`` an empty folder, and then the targets that it leaves out on the same
build. Every OpenROAD step ran on four threads, as the Makefile pins them.

The command
-----------

``make signoff`` took 2 h 49 min and exited with status 0. It built releases 1.0 to 1.3 in 2 h 1 min and
then ran the fourteen checks of ``eco/metal/signoff.txt`` in 48 min, each of which passed. Its whole output is
``runs/excerpts/release_3.txt``. The stage times below come from the dates of each stage's last file.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Stage
     - Took
     - Done after
   * - 1.0 partition, synthesis to its views
     - 52 min
     - 52 min
   * - 1.0 top
     - 20 min
     - 1 h 13 min
   * - 1.1 timing ECO of both levels
     - 28 min
     - 1 h 41 min
   * - 1.2 BIST ECO of the top
     - 9 min
     - 1 h 49 min
   * - 1.3 spare cells in both levels
     - 10 min
     - 1 h 59 min
   * - 1.3 metal-only ECO and its mask comparison
     - 2 min
     - 2 h 1 min
   * - the fourteen checks in turn
     - 48 min
     - 2 h 49 min

The run stays well inside the four and a half hours that we aim for. Our earlier estimate of five hours,
taken from an older build's stage times, was too high. The two sign-off runs take 25 min of the 48, and the
power cycle bench 6 min::

    PASS signoff-core-spare (567 s): SIGNOFF PASS cbe_core_spare: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS signoff-top-metal (954 s): SIGNOFF PASS cbe_top_metal: 32 passed; not applicable: rebuilt, faults
    PASS metal-faults (318 s): BIST-FAULTS PASS: 55 nets held at 0, 55 PASS, 0 FAIL, 0 without a verdict
    PASS metal-strobe-faults (51 s): STROBE-FAULTS PASS: 4 strobe nets held at 0, 4 make the BIST fail, 0 read a pass, 0 not judged; 4 runs, 27 to 40 s, mean 36 s
    PASS metal-sim-power (387 s): SIM-POWER PASS: the lists survived the power cycle, and every output and macro input stayed known while off
    14 of 14 checks passed

Every figure equals the one of the earlier build, to the last digit that the reports print, as we expect
with every stage's thread count pinned. We could not compare the layouts themselves, since the earlier
build is gone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Earlier build (``spare_1.rst``)
     - ``make signoff`` at ``f32f915``
   * - partition setup (slow), hold (fast)
     - +0.120 ns, +0.041 ns
     - +0.120 ns, +0.041 ns
   * - top setup (slow), hold (fast)
     - +0.413 ns, +0.095 ns
     - +0.413 ns, +0.095 ns
   * - flat setup (slow), hold (fast)
     - +0.184 ns, +0.066 ns
     - +0.184 ns, +0.066 ns
   * - clock-pin slew, top and partition
     - 103.0 ps, 47.9 ps
     - 103.0 ps, 47.9 ps
   * - static IR drop, partition and top
     - 0.751%, 0.500%
     - 0.751%, 0.500%
   * - clock arrivals from the mean, top and flat
     - 0.458 ns, 0.461 ns
     - 0.458 ns, 0.461 ns
   * - utilization over both levels
     - 52.60%
     - 52.60%
   * - masks changed by the metal-only ECO
     - Metal1, Via1, Metal2, Via2, Metal3
     - the same
   * - top on the platform's views, setup and hold
     - +0.491 ns, +0.103 ns
     - +0.491 ns, +0.103 ns

The line of ``metal-masks`` reads "no output", since the comparison had already run as part of ``make metal``
inside the same command and printed ``MASKS PASS`` there, so the check found its report up to date.

Targets that ``make signoff`` leaves out
----------------------------------------

On the same build we then ran the base top's sign-off, the hand-off views and the fault tests that
``make signoff`` leaves out for its time.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Target
     - Result
     - Time
   * - ``make signoff-base``
     - SIGNOFF PASS ``cbe_top_spare``, 32 passed with its record compared
     - 16 min
   * - ``make handoff``
     - PASS, the hand-off SDC's slack equals the original's at every port, mode and corner (74 top ports, 1,284
       partition ports), with the integration notes' figures
     - 10 min
   * - ``make coverage``
     - 288 faults, 205 caught, 37 without a change, 46 escapes, every run judged
     - 53 min
   * - ``make metal-control-high``
     - DONE, 54 nets, the BIST passes in all 54
     - 5 min
   * - ``make metal-pattern``
     - SIM-PATTERN PASS, all 512 mask bytes equal the model's
     - 210 s
   * - ``make metal-pattern-broken``
     - fails as it must, 124 of 512 mask bytes differ
     - 204 s
   * - ``make metal-strobe-faults-broken``
     - fails as it must, the root reads a pass (``000c``) on the copy without the count
     - 1 min
   * - ``make coverage-broken``
     - each of the three judges fails on the fabricated logs
     - seconds
   * - ``make metal-masks-broken``
     - fails as it must, ``bist_enable`` changed outside a list of one net
     - seconds
   * - ``make metal-sim-count-broken``
     - fails as it must on netlists without spares
     - seconds
   * - ``eco/spare/tests/spares_checks.sh core`` and ``top``
     - 9 of 9 and 11 of 11 cases as expected, every broken copy read SPARES FAIL
     - 11 min

The coverage campaign ran beside the checks of ``make signoff``, six runs at once and then eight, and took
53 min. Its table is ``runs/coverage/table.rst`` and
``runs/coverage/table.csv``, copied from ``build/coverage/release_1_3``, and the integration notes summarise it
under Production test. The counts by pin equal those of the development table on release 1.2's netlists
(``eco/coverage/README.rst``).

What failed or went unchecked
-----------------------------

Nothing failed. The coverage table rests on a sample of one bus bit a bus a macro (seed 13), and its scan
column is a structural query with no generated pattern. It lists 46 escapes, which stay open. The 37 router
marks between clock nets and the Metal1 rails of the base top are still in the layout, as in ``spare_1.rst``.
