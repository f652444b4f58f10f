# Maynooth-CBE

Maynooth-CBE is the codebook background-subtraction engine of a roadside traffic-camera SoC, in IHP
SG13G2 at 115 MHz. For every analysis frame the scaler sends a 32 x 32 grid of block-averaged RGB cells
over AXI4-Stream, and the engine returns one foreground bit per cell, eight to a byte. Each cell keeps a
learned list of codewords (two main-list and two cache-list slots at MAIN_SLOTS 2) in ten single-port
SRAMs on the always-on supply, while the datapath sits in a hardened partition on VDD_SW, which the SoC
switches off between frames. The specification is [doc/specification.rst](doc/specification.rst), and
every port and register is in [doc/interface.rst](doc/interface.rst).

![Top level after routing](runs/top_eco.png)

The picture shows the top of release 1.1 after its ECO: group A macros along the north edge, group B along the
south edge, the partition in the central band and the east block at the right. The routed 1.0 partition alone
is in [runs/core_route.png](runs/core_route.png), which the ECO changed only by 108 cells.

## Status

The design is **signed off** as release 1.1, a timing ECO on the routed databases of release 1.0 that closes
both levels on the kit's current cell views (Liberty revision 0.1.4) with margin. Both levels pass sign-off
of their ECO configurations (`signoff/cbe_core_eco.toml`, `signoff/cbe_top_eco.toml`) with the lock compared
and nothing pending, and our own checks pass on the ECO databases. The ECO only sizes cells and adds buffers,
and sign-off's frozen check holds ports, pins, pin order, outline, logic, placement and clock tree to 1.0,
with three resized cells excepted by name.

| Release | Commit | Built from | Signed off with |
|---|---|---|---|
| 1.1 | `0bd5779` (flow and ECO), documents and records in later commits | 1.0's databases, then `make eco` | the kit's cell Liberty 0.1.4 and sign-off's extraction |
| 1.0 | `f2fe996`, tag `v1.0` (design and flow of `1b68c69`) | RTL, `make core top` | the flow platform's cell Liberty 0.1.3, sign-off's default |

The figures below are release 1.1's, from partition ECO sign-off run 2 and top ECO sign-off run 1 on the
build of commit `0bd5779` and from our own checks on the same build. `runs/eco_1.rst` gives the starting
point on the 1.0 databases, each change with its cause and the figures before and after.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 115 MHz (8.695 ns), every corner with OCV; the ECO's margins of +0.05 ns setup at the slow corner and +0.02 ns hold | +0.118 ns setup (slow), +0.041 ns hold (fast) | partition ECO sign-off run 2 |
| Core clock, top level | same | +0.474 ns setup (slow), +0.089 ns hold (fast), every mode | top ECO sign-off run 1 |
| Core clock, both levels flat | same | +0.184 ns setup (slow), +0.063 ns hold (fast), every mode | `make eco-flat-timing` |
| Clock-pin slew at the typical corner | at most 150 ps | 103.0 ps at the top (47 ps left), 47.9 ps in the partition | ECO sign-off runs |
| Clock arrivals from the mean | at most 0.5 ns, our own check | 0.462 ns at the top (0.038 ns left), 0.453 ns over both levels | `make eco-clock-report` |
| Throughput, plain frame | one cell per cycle (1,024 cycles a frame) | 1,024 cycles | bench, every run |
| Latency, cell in to mask byte out | at most 12 cycles | 11 from acceptance on every byte the output did not hold back, 12 at most over all runs | bench figure `mask_latency_cycles` |
| Read to write-back | at most 9 cycles | 9 cycles, fixed by the pipeline | pipeline table in the specification |
| Size | about 32,000 cells, an estimate until trial synthesis; locked limits 56,000 partition and 8,000 top cells | 47,993 partition cells from synthesis (38,222 without buffers) and 3,208 top cells, at MAIN_SLOTS 2; the ECO added 108 and 45 | ECO sign-off runs |
| Outline | 4:1, 52% utilization | 4,103.04 x 1,028.16 um (aspect 3.991, 4.219 mm2), 52.02% over both levels | top ECO sign-off run 1, `make eco-utilization` |
| Static IR drop, each rail | 0.8% per level at workload power | partition 0.753% (VDD_SW) at 55.4 mW, top 0.500% (VSS) at 126.3 mW, both fed at the chip's taps | ECO sign-off runs |
| Power-down proof | four-state simulation on the final netlists | PASS: every output and macro input known in all 597 cycles off, the masks after resume equal to the model's | `make eco-sim-power` |
| Memory BIST | BIST on the final netlist | PASS on all ten macros, status read over the ring | `make eco-sim-bist` |

On the flow platform's older cell views (0.1.3) the ECO databases read +0.416 ns setup and +0.044 ns hold in
the partition and +0.551 ns and +0.101 ns at the top (sign-off `--only timing` with
`-D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib`), so the block holds on both releases of the Liberty.

### Sign-off runs

| Configuration, database | Verdict | Notes | Run |
|---|---|---|---|
| `cbe_core_eco`, ECO | SIGNOFF PASS, 29 passed | goals met, frozen with `place9011` excepted, mutants 29 of 30 and 19 of 20, drc, lvs, ir, power | partition ECO run 2, `--record` |
| `cbe_top_eco`, ECO | SIGNOFF PASS, 31 passed | goals met, frozen with two `clkdelay` buffers excepted, levels from the partition's ECO run, mutants 27 of 30 and 20 of 20, drc with the kit's extra rules | top ECO run 1, `--record` |
| `cbe_core_eco`, ECO | SIGNOFF FAIL, 29 passed | only `record`, with no row in `runs/signoff.csv` yet | partition ECO run 1 |
| `cbe_core_eco`, 1.0 | timing only, setup FAIL | -0.146 ns setup at the slow corner, the ECO's starting point | `-D layout=build/core --only timing` |
| `cbe_top_eco`, 1.0 | timing only, clocks FAIL | 151.7 ps clock-pin slew at the typical corner | `--only timing` on the 1.0 files |
| `cbe_core`, 1.0 | SIGNOFF PASS, 28 passed | the 1.0 configuration after its settings moved to `signoff/cbe_core.design.toml` | this pass |

### Our own checks

| Check | Result on the ECO databases | Run |
|---|---|---|
| Ports reached by their nets, final DEF of each level | PASS, 1,284 partition ports and 74 top ports | `scripts/check_pins.py`, in `make eco` |
| Flat timing over both levels, every mode and corner, kit's views | PASS, +0.184 ns setup (slow), +0.063 ns hold (fast), every driver annotated; a net left out of either level's SPEF fails | `make eco-flat-timing`, `eco-flat-annotation-core-broken`, `eco-flat-annotation-top-broken` |
| Clock arrivals within 0.5 ns of each clock's mean | PASS, worst 0.462 ns on the top, 0.453 ns over both levels, at the slow corner | `make eco-clock-report` |
| Utilization over both levels | PASS, 52.02% (one point either way of 52%) | `make eco-utilization` |
| Scan flush | PASS, 11 chains, 5,684 registers, longest 586; two exchanged scan inputs fail | `make eco-sim-scan`, `eco-sim-scan-broken` |
| Four-state reset | PASS, 95 signals known in every cycle after `rst_n`; a register's reset tied off fails | `make eco-sim-reset`, `eco-sim-reset-broken` |
| Power cycle, mid-frame, with the masks after resume | PASS | `make eco-sim-power` |
| Memory BIST | PASS on all ten macros | `make eco-sim-bist` |
| Hand-off views and SDC | every view built from the ECO databases; each resolved SDC equals its original at every corner and port; a changed delay fails | `make handoff`, `handoff-sdc-broken` |

The planted faults of the power-cycle and BIST benches (`sim-power-broken`, `sim-power-write-broken`,
`sim-bist-broken`) were not run again on the ECO netlists. They ran on the 1.0 netlists, and the ECO changes
only sizes and buffers.

### Release

The release run is `make signoff` on a clean checkout with an empty build folder, in a checkout beside the
lock. `make core top` built the 1.0 layouts from commit `2105a7a`, whose design and flow files are those of
`0bd5779`, and the checkout then moved to `0bd5779` for `make signoff`, which ran the ECO of both levels and
the thirteen checks of `scripts/signoff_all.sh` (`runs/excerpts/release_2.txt`).

| Check | Result |
|---|---|
| `signoff/cbe_core.toml` and `signoff/cbe_top.toml` on 1.0 | SIGNOFF PASS, 28 and 31 passed, lock compared |
| `signoff/cbe_core_eco.toml` on the ECO | SIGNOFF PASS, 30 passed |
| `signoff/cbe_top_eco.toml` on the ECO | SIGNOFF FAIL on `record` alone (31 passed), since `0bd5779` had no row for it in `runs/signoff.csv` yet; run again on the same build at commit `4f47f91`, which has the row, it read SIGNOFF PASS, 32 passed |
| timing of both ECO databases on the platform's cell views | PASS, 8 timing checks at each level |
| flat timing, clock report, utilization, scan flush, reset, power cycle, BIST on the ECO | PASS, the figures of the tables above |

The release build's layouts equal those of the build above: both partition DEFs are the same files, and the
top's differ only in the order of the members of their region groups. On the build above,
`signoff run signoff/NAME.toml --release` read SIGNOFF PASS for both ECO configurations (30 and 32 checks
passed) after their `--record` runs.

### Release 1.0

Release 1.0 is commit `f2fe996`, tagged `v1.0`, whose design and flow files are those of `1b68c69`. `make
signoff` on a clean checkout of `1b68c69` built both levels and passed all eight checks of that time
(`runs/excerpts/release_1.txt`): SIGNOFF PASS at both levels on the platform's cell views (28 and 31 checks),
+0.169 ns setup and +0.029 ns hold in the partition, +0.460 ns and +0.044 ns at the top, flat +0.331 ns and
+0.009 ns on the flow's extraction. `make core top` still builds those databases unchanged, and
`signoff/cbe_core.toml` and `signoff/cbe_top.toml` still sign them off.

### RTL changes after freeze

The freeze stands with two reasoned changes. The bench's latency measure, from a byte's completing
handshake to its transfer, found 15 cycles on sweep frames with input gaps, against 12, so the input and
issue units now settle each cell's read slot before accepting it. Review found that the macros' address
and write data floated while VDD_SW was off, so 612 clamps now hold them. Both are in the specification
and the design review.

## Running it

We need these installed tools: **`signoff`** (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`. KLayout draws
the layout pictures without a display.

| Command | What it does |
|---|---|
| `make test` | the CI test: model checks, the four sign-off configurations read by `signoff validate`, bench and mutants through `signoff`, the partition through global placement, the early sign-off of both levels and the floorplan target check |
| `make core` | the partition from RTL to its routed database, GDS, abstract views and pictures |
| `make top` | the top level to its routed database and GDS around the partition's views |
| `make eco` | the timing ECO of both levels on the 1.0 databases, in `build/eco` (release 1.1) |
| `make signoff` | both levels to GDS and their ECO, then `signoff` of 1.0 and 1.1 at each level, 1.1's timing on the platform's cell views, and our own checks on the ECO, one line a check |
| `make handoff` | the hand-off views of both levels from the ECO databases in `build/handoff` |
| `make eco-flat-timing eco-clock-report eco-utilization` | flat timing over both ECO netlists, clock arrivals, utilization over both levels; without `eco-` on the 1.0 databases |
| `make eco-sim-scan eco-sim-reset eco-sim-power eco-sim-bist` | the scan flush, four-state reset, power-cycle and memory BIST simulations of the ECO netlists; without `eco-` on 1.0's |
| `python3 -m unittest model.test_model` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `signoff run signoff/cbe_top.toml --only design,bench` | the bench on the RTL |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cbe_pkg.sv` sets MAIN_SLOTS |
| `upf/` | power intent |
| `tb/`, `tests/cases/` | the self-checking testbench and the cases that the model writes |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | SDC per level and mode (`func`, `shift`, and `mbist` at the top) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `geometry.tcl` with the floorplan figures |
| `eco/` | the timing ECO of release 1.1 and the make targets of our own checks on its databases |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the CI test and the floorplan and scan target check |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Open items

- Margins left on release 1.1: the clock report's worst arrival 0.462 ns against 0.5 (0.038 ns), the
  partition's static drop 0.753% against 0.8%, the partition's hold +0.041 ns against the ECO's +0.02 ns.
- Release 1.0's databases miss on the kit's cell views (partition setup -0.146 ns, flat hold -0.015 ns,
  clock-pin slew 151.7 ps). They stay buildable as the 1.0 release, and the integration notes send a chip
  team to 1.1.
- The design is about 50% above the scope's estimate of 32,000 cells at the smallest accepted MAIN_SLOTS
  (47,993 partition cells from synthesis, 38,222 without buffers), within the locked limits. Each slot slice costs about 7,000
  cells, most of it the colour test's multiplier and the per-slice codeword pipeline.
- The bench's runs take about 23 to 49 s together in Verilator, depending on the machine's load, at or over
  the 40 s that keeps mutant and gate-level runs short. Almost all of it is the matcher's bit-level column
  trees.
- Mutants: the partition catches 29 of 30 and 19 of 20 control, the top 27 of 30 and 20 of 20. Survivors,
  each unobservable at the ports within the bench's rules: the partition's `spare_held` hold arm, which the
  queue design never enters, and an idle read of a count macro (`count_ren[1]` stuck at 1) whose data
  nothing uses; the top's capture clock gate test enable, which only test mode shows and `make sim-scan`
  exercises; a second `settings_load` pulse that copies the same settings (`!settings_loaded` stuck at 1);
  and `wait_first[1]` stuck at 0 in `ready_first`, for which no port check was found.
- BIST weakness: the BIST's compare strobe and the macros' `A_BIST_MEN` share one buffer tree. A branch
  stuck at 0 stops the March on its macros (two for `tree_bist_men_1_out` on the final netlist) and the
  status still reads a pass. Only `sim-bist`'s count of operations at the macro pins catches it.
- Icarus does not compile the matcher RTL (function ports with unpacked dimensions), so our four-state
  simulations run on netlists only.
- Our own flat timing, clock report, scan and power-cycle simulations run from make but not in CI, since
  they need both routed levels. Each was seen to fail on a planted fault.
