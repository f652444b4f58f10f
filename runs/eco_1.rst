Release 1.1, timing ECO on the kit's cell views
================================================

Release 1.0 was signed off with the cell Liberty that sign-off takes by default, the flow platform's copy
(revision 0.1.3). The kit ships revision 0.1.4, which is what a chip team times with. This pass measures
the routed 1.0 databases with the kit's views on parasitics extracted as sign-off extracts them, and closes
both levels on them by a scripted ECO under ``eco/``, which only sizes cells and adds buffers. The 1.0
databases are untouched and still pass their own sign-off.

Every figure below comes from ``build/eco``, made by ``make eco`` from commit ``0bd5779`` on the 1.0
databases of commit ``1b68c69``'s flow, and from the sign-off runs named in each table.

Starting point
--------------

We ran the ECO configurations (``signoff/cbe_core_eco.toml`` and ``signoff/cbe_top_eco.toml``) with
``--only timing`` on the 1.0 databases, and our flat timing on the same files. The worst paths fall into
five classes (``runs/excerpts/eco_1.txt`` has the lines).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Class
     - Worst
     - Where
   * - Partition setup, read data into the matcher
     - -0.146 ns
     - ``code_b_dout[100]`` to ``bright_match_s1_reg/D`` in slice 1, seven endpoints under zero, slow corner
   * - Partition output hold to the macros
     - +0.026 ns
     - ``write_data[38]_reg/Q`` to ``code_a_din[230]``, fast corner
   * - Partition hold in shift mode
     - +0.034 ns
     - ``code_a_dout[133]`` to ``codeword_pipe[5]_reg/D``, where shift mode holds the read data from 0 ns
   * - Top clock-pin slew at the typical corner
     - 151.7 ps
     - eight BIST status registers behind two ``clkdelay`` buffers (buf_2), limit 150 ps
   * - Hold into the macros' ``A_DIN``, flat over both levels
     - -0.015 ns
     - partition ``write_data[34]_reg`` to ``u_code_b[3]`` ``A_DIN[34]`` at the typical corner (-0.003 ns fast),
       where the top alone read +0.023 ns through the partition's 1.0 view

The top's own setup (+0.382 ns) and the partition's electrical figures passed. Flat setup over both levels
was +0.046 ns, under the ECO's target of +0.05 ns, on the partition's read-data paths. The partition's 1.0
view was written from the flow's nominal extraction, which is why the top and flat timing disagree.

What the ECO does
-----------------

Each level runs up to three rounds, each judged on a fresh extraction of the round before. A round reads the
database, the three SPEFs and the kit's views, and repairs in this order.

#. Partition output ports whose hold is under 0.06 ns get a ``dlygate4sd1`` ahead of their port buffer.
#. The partition's reset nets whose slew is over 0.6 ns at the slow corner are split by location, at most
   four loads to a new ``buf_4``, and an x1 or x2 driver becomes a ``buf_4``.
#. At the top, clock leaves with a sink over 128 ps at the typical corner get their driver one size up. This
   session reads 141.8 ps where sign-off reads 151.7 ps on the same pin, so 128 ps here is about 137 ps at
   sign-off.
#. ``repair_design``, ``repair_timing -setup`` to 0.12 ns and ``repair_timing -hold`` to 0.06 ns (0.10 ns at
   the top), with buffer removal off so that no cell of 1.0 disappears.
#. Legalising with every unchanged cell locked, the changed nets' wires destroyed, an incremental global
   route, detailed routing, fill and antenna repair.

Two problems came up on the way.

The first attempt had two faults of its own. It set the shift-mode budget of the read data without the SDC's
reference pin, which put 472 hold misses of up to -1.378 ns into repair's view, so the round now takes the
reference pin from ``at_mean_arrival`` as the SDC does. And with no parasitics source, repair printed
``EST-0027`` (wire-load models) and found no setup miss where the extracted timing read -0.147 ns. Estimates
from the incremental global route instead stopped on a net whose guides reach one of its two pins
(``RSZ-0074``). The rounds now keep the extracted parasitics of unchanged nets and estimate the changed ones
from placement (``est::set_parasitics_src placement``), and the first timing report of each round equals
sign-off's to a picosecond (-0.147 ns against -0.1458 ns, +0.025 ns hold against +0.0261 ns).

The first development run (without the delay cells) left the partition's output hold at +0.016 ns after round
1 and +0.014 ns after round 2, while hold repair reported +0.061 ns both times. It had met hold on those ports
by loading the register's net with another branch's buffer, estimated at 0.28 fF/um, and the routed net was
far lighter. The delay cells are therefore placed from the extracted parasitics before anything else moves. In
the same run flat hold over both levels was +0.019 ns at the typical corner, 0.033 ns under what the top read
through the partition's new view, so the top now repairs hold to 0.10 ns.

Results
-------

The partition needed one round (round 2 found nothing to repair) and the top one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (kit's views)
     - 1.0 databases
     - ECO
     - Target
   * - Partition setup, slow, func
     - -0.146 ns
     - +0.118 ns
     - at least +0.05 ns
   * - Partition hold, worst corner
     - +0.026 ns
     - +0.041 ns (fast)
     - at least +0.02 ns
   * - Top setup, slow, every mode
     - +0.382 ns
     - +0.474 ns
     - at least +0.05 ns
   * - Top hold, worst corner
     - +0.023 ns
     - +0.089 ns (fast)
     - at least +0.02 ns
   * - Top clock-pin slew, typical
     - 151.7 ps
     - 103.0 ps
     - at most 150 ps
   * - Flat setup, slow
     - +0.046 ns
     - +0.184 ns
     - at least +0.05 ns
   * - Flat hold, worst corner
     - -0.015 ns
     - +0.063 ns (fast)
     - at least +0.02 ns
   * - Clock report, worst arrival from the mean
     - 0.455 ns
     - 0.462 ns (top, slow)
     - at most 0.5 ns

The partition's ECO added 108 cells (60 delay cells, 6 reset branch buffers, 13 repair buffers for
capacitance, 18 for setup, 11 for hold), resized 4 and moved one, ``place9011``, by one site after setup
repair sized it up. Its cell area went from 720,540 to 722,467 um2, power from 54.73 to 55.41 mW and static
drop from 0.744% to 0.753% (limit 0.8%). The top added 45 cells, 44 of them hold buffers into the macros' ``A_DIN`` pins, and resized
the two ``clkdelay`` buffers, one of which legalising moved by 25 um. Both configurations list these under
``[frozen] except`` with the reason.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Verdict
     - Notes
   * - ``cbe_core_eco``, ECO run 1
     - SIGNOFF FAIL, 29 passed
     - only ``record``, since runs/signoff.csv had no row for the new configuration
   * - ``cbe_core_eco``, ECO run 2, ``--record``
     - SIGNOFF PASS, 29 passed
     - lock compared, frozen with ``place9011`` excepted, goals met, mutants 29 of 30 and 19 of 20
   * - ``cbe_core_eco`` on the platform's views
     - SIGNOFF PARTIAL, timing only
     - 8 of 8 timing checks passed, +0.416 ns setup and +0.044 ns hold
   * - ``cbe_top_eco``, ECO run 1, ``--record``
     - SIGNOFF PASS, 31 passed
     - lock compared, frozen with the two ``clkdelay`` buffers excepted, levels read the partition's ECO run, goals met, mutants 27 of 30 and 20 of 20, drc with the extra rules
   * - ``cbe_top_eco`` on the platform's views
     - SIGNOFF PARTIAL, timing only
     - 8 of 8 timing checks passed, +0.551 ns setup and +0.101 ns hold
   * - ``cbe_core_eco`` and ``cbe_top_eco``, ``--release``
     - SIGNOFF PASS, 30 and 32 passed
     - the release bars with nothing open, ``record`` compared with the rows above
   * - ``cbe_core``, on 1.0 with the shared settings file
     - SIGNOFF PASS, 28 passed
     - the 1.0 configuration after its settings moved to ``signoff/cbe_core.design.toml``

What was not run or stays open
------------------------------

The gate-level benches (scan flush, reset, BIST, power cycle) passed on the ECO netlists. The planted faults
of the power-cycle and BIST benches were not run again on them, those of flat timing, the scan flush, the
reset and the hand-off SDC were and failed as they must. ``make signoff`` from a clean checkout passed 12 of its
13 checks, with only the top's ECO configuration failing ``record`` for want of its row in that commit's
``runs/signoff.csv``; run again with the row it passed (``runs/excerpts/release_2.txt``, README).
