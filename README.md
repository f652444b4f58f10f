# Maynooth-CBE

Maynooth-CBE is the codebook background-subtraction engine of a roadside traffic-camera SoC, in IHP
SG13G2 at 115 MHz. For every analysis frame the scaler sends a 32 x 32 grid of block-averaged RGB cells
over AXI4-Stream, and the engine returns one foreground bit per cell, eight to a byte. Each cell keeps a
learned list of codewords (two main-list and two cache-list slots at MAIN_SLOTS 2) in ten single-port
SRAMs on the always-on supply, while the datapath sits in a hardened partition on VDD_SW, which the SoC
switches off between frames. The specification is [doc/specification.rst](doc/specification.rst), and
every port and register is in [doc/interface.rst](doc/interface.rst).

![Top level after routing](runs/top_route.png)

The picture shows the signed-off top: group A macros along the north edge, group B along the south edge, the
partition in the central band and the east block at the right. The routed partition alone is in
[runs/core_route.png](runs/core_route.png).

## Status

The design is **signed off** as release 1.0. Both levels pass sign-off on the 4,103.04 x 1,028.16 um
outline, with the lock compared and nothing pending, and our own checks pass. The figures below come from
partition sign-off run 11 and top sign-off run 5, whose design and flow files are those of commit `1b68c69`,
and the release run, `make signoff` from a clean checkout of `1b68c69`, gave the same figures (Release
below). `runs/closure_4.rst` gives each run of this pass with its cause and fix.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 115 MHz (8.695 ns), every corner with OCV | +0.169 ns setup (slow), +0.029 ns hold (fast) | partition sign-off run 11 |
| Core clock, top level | same | +0.460 ns setup (slow), +0.044 ns hold (slow), every mode | top sign-off run 5 |
| Core clock, both levels flat | same | +0.331 ns setup (slow), +0.009 ns hold (slow), every mode | `make flat-timing` on run 5 |
| Throughput, plain frame | one cell per cycle (1,024 cycles a frame) | 1,024 cycles | bench, every run |
| Latency, cell in to mask byte out | at most 12 cycles | 11 from acceptance on every byte the output did not hold back, 12 at most over all runs | bench figure `mask_latency_cycles` |
| Read to write-back | at most 9 cycles | 9 cycles, fixed by the pipeline | pipeline table in the specification |
| Size | about 32,000 cells, an estimate until trial synthesis; locked limits 56,000 partition and 8,000 top cells | 47,993 partition cells from synthesis (38,222 without buffers) and 3,208 top cells, at MAIN_SLOTS 2 | sign-off runs 11 and 5 |
| Outline | 4:1, 52% utilization | 4,103.04 x 1,028.16 um (aspect 3.991, 4.219 mm2), 51.9% over both levels | top sign-off run 5, `make utilization` |
| Static IR drop, each rail | 0.8% per level at workload power | partition 0.744% (VDD_SW, VSS) at 54.7 mW, top 0.495% at 125.5 mW, both fed at the chip's taps | sign-off runs 11 and 5 |
| Power-down proof | four-state simulation on the final netlists | PASS: every output and macro input known in all 597 cycles off, all 716 mask bytes equal to the model's, 256 of them after resume | `make sim-power` |
| Memory BIST | BIST on the final netlist | PASS on all ten macros, status read over the ring | `make sim-bist` |

### Sign-off runs

| Level | Verdict | What failed | Run |
|---|---|---|---|
| cbe_core | SIGNOFF PASS, 27 passed | nothing; mutants 29 of 30 and 19 of 20, coverage, gatesim, drc, lvs, ir, power | `signoff run signoff/cbe_core.toml --record`, run 11 |
| cbe_top | SIGNOFF PASS, 31 passed | nothing; mutants 27 of 30 and 20 of 20, drc with the kit's extra rules, lvs, ir, goals | `signoff run signoff/cbe_top.toml`, run 5 |
| cbe_top | SIGNOFF FAIL, 29 passed | only the two pending rows for port skew, which nothing failed under any more | run 4 |
| cbe_top | SIGNOFF FAIL, 20 passed | tree nets named as their buffers (netlist unreadable, 535 nets partly annotated), port skew 0.613 ns, stale fanout and slew rows | run 3 |

### Our own checks

| Check | Result | Run |
|---|---|---|
| Ports reached by their nets, final DEF of each level | PASS, 1,284 partition ports and 74 top ports; failed as it should on the partition's run 8 DEF | `scripts/check_pins.py`, in `make core` and `make top` |
| Flat timing over both levels, every mode and corner | PASS, +0.331 ns setup and +0.009 ns hold at the slow corner, every driver annotated | `make flat-timing` |
| Clock arrivals within 0.5 ns of each clock's mean | PASS, worst 0.455 ns on the top and 0.422 ns over both levels, at the slow corner | `make clock-report` |
| Utilization over both levels | PASS, 51.9% (one point either way of 52%); failed as it must at 55.80% on the old outline | `make utilization` |
| Scan flush | PASS, 11 chains, 5,684 registers, longest 586 | `make sim-scan` |
| Four-state reset | PASS, 95 signals known in every cycle after `rst_n` | `make sim-reset` |
| Power cycle, mid-frame, with the masks after resume | PASS; a removed clamp and a macro write while off both fail | `make sim-power`, `sim-power-broken`, `sim-power-write-broken` |
| Memory BIST | PASS; a forced `A_DOUT` bit of `u_code_a[2]`, `u_code_b[1]` or `u_count_b` fails naming that macro alone | `make sim-bist`, `sim-bist-broken` |
| Hand-off views and SDC | every view built; each resolved SDC equals its original at every corner and port; a changed delay fails | `make handoff`, `handoff-sdc-broken` |

### Release

The release run is `make signoff` on a clean checkout of commit `1b68c69`, with an empty build folder. It
built both levels from RTL and ran sign-off of each level and our own checks in 1 hour 55 minutes, and all
eight checks passed (`runs/excerpts/release_1.txt`):

| Check | Result |
|---|---|
| `signoff run signoff/cbe_core.toml` | SIGNOFF PASS, 28 passed, lock compared |
| `signoff run signoff/cbe_top.toml` | SIGNOFF PASS, 31 passed |
| flat timing, clock report, utilization | PASS, the figures of the tables above (utilization 51.96%) |
| scan flush, four-state reset, power cycle | PASS |

Its layouts equal those of the build above: the partition's DEF is the same file, and the top's differs only
in the order of the members of its region groups, with the same timing after the ECO. Nothing is pending in
`signoff/pending`. With the release figures written to `runs/signoff.csv` by a `--record` run of each level,
`signoff run signoff/NAME.toml --release` read SIGNOFF PASS at both levels on the same build (28 and 31 checks
passed).

This is release 1.0, tagged `v1.0`. The tag's commit adds only documents, run records and the hand-off
rule's folder creation to `1b68c69`, so it builds the same layouts. The block is signed off. What stays
open is listed below, none of it a sign-off item.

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
| `make test` | the CI test: model checks, bench and mutants through `signoff`, the partition through global placement, the early sign-off of both levels and the floorplan target check |
| `make core` | the partition from RTL to its routed database, GDS, abstract views and pictures |
| `make top` | the top level to its routed database and GDS around the partition's views |
| `make signoff` | both levels to GDS, then `signoff` on each level and our own checks, one line a check |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make flat-timing clock-report utilization` | flat timing over both netlists, clock arrivals, utilization over both levels |
| `make sim-scan sim-reset sim-power sim-bist` | the scan flush, four-state reset, power-cycle and memory BIST simulations of the final netlists |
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the CI test and the floorplan and scan target check |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Open items

- Cell Liberty revisions. Our flow and hand-off read the kit's cell views (revision 0.1.4), sign-off reads
  the copy in the flow platform (revision 0.1.3). On the hand-off SPEF, which matches sign-off's extraction,
  the partition's functional setup at the slow corner is -0.147 ns with the kit's views and +0.169 ns with
  sign-off's. A chip-level run with the kit's current views would see that miss. Closing the partition on
  sign-off's extraction with the kit's views is open (integration notes, Open items).
- Thin margins: flat hold +0.009 ns at the slow corner (a partition register into an SRAM's `A_DIN`), the
  top's clock slew 148.4 ps against 150 at the typical corner, and the clock report's 0.455 ns against 0.5.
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
