# Maynooth-CBE

Maynooth-CBE is the codebook background-subtraction engine of a roadside traffic-camera SoC, in IHP
SG13G2 at 115 MHz. For every analysis frame the scaler sends a 32 x 32 grid of block-averaged RGB cells
over AXI4-Stream, and the engine returns one foreground bit per cell, eight to a byte. Each cell keeps a
learned list of codewords (two main-list and two cache-list slots at MAIN_SLOTS 2) in ten single-port
SRAMs on the always-on supply, while the datapath sits in a hardened partition on VDD_SW, which the SoC
switches off between frames. The specification is [doc/specification.rst](doc/specification.rst), and
every port and register is in [doc/interface.rst](doc/interface.rst).

![Top level after routing](runs/top_route.png)

The picture shows the top's development route on the new outline (`build/top_dev`, around the partition
views of this pass's first routed build): group A macros along the north edge, group B along the south
edge, the partition in the central band and the east block at the right. The routed partition alone is
in [runs/core_route.png](runs/core_route.png).

## Status

The design is **not signed off**. This pass reopened both levels for two RTL changes after freeze, each
with its reason from a report or review: a fixed latency from a cell's acceptance to its mask byte, and
clamps on the macros' address and write data while VDD_SW is off. It also moved both levels to the
outline that 52% utilization gives. The RTL, bench, flows and our own benches are done for that, and the
top has been routed on it once, but neither level has yet had a whole sign-off run on this pass's final
databases of the top. The partition's run 8 failed on one open net, the clk port, which a repair round
left short of its pin. With the fix, its run 9 passed every check of the design and failed only on the
pending rows that named that open. With those rows removed, run 10 of routing, lvs and parasitics passed.
A single whole run that reads SIGNOFF PASS on this build has not been made yet.
The figures below name the run that made them, and `runs/closure_3.rst` gives each run's cause and fix.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 115 MHz (8.695 ns), every corner with OCV | +0.150 ns setup (slow), +0.033 ns hold (fast) in sign-off's slack check, which passed all 42 items | partition sign-off run 9 |
| Core clock, top level | same | +0.960 ns setup (slow), +0.050 ns hold (fast) after the ECO, on the flow's extraction | top development route on the new outline, `build/top_dev` |
| Throughput, plain frame | one cell per cycle (1,024 cycles a frame) | 1,024 cycles, now a bench check | bench run `workload` |
| Latency, cell in to mask byte out | at most 12 cycles | 11 from acceptance on every byte the output did not hold back (12 on one partial byte cut by a BIST request) | bench figure `mask_latency_cycles`, all runs |
| Read to write-back | at most 9 cycles | 9 cycles, fixed by the pipeline | pipeline table in the specification |
| Size | about 32,000 cells | 47,993 partition cells from synthesis (38,224 without buffers) and about 3,200 top cells with the 665 clamps, at MAIN_SLOTS 2 (open) | `make core-synth top-synth` |
| Outline | 4:1, 52% utilization | 4,103.04 x 1,028.16 um (3.991, 4.219 mm2), 51.8% over the areas at freeze | floorplan, specification |
| Static IR drop, each rail | 0.8% per level at workload power | partition within 0.8% at 54.7 mW fed at the chip's taps (sign-off's ir passed; the flow's estimate reads 0.54% on VDD_SW); top not yet judged on the new outline | partition sign-off run 9 |
| Power-down proof | four-state simulation on the final netlists | FAIL on the last full build's netlists, which lack the new clamps: `A_ADDR` and `A_DIN` unknown while off. Every other judgement passed and all 716 mask bytes matched the model, 256 of them after resume | `make sim-power` |
| Memory BIST | BIST on the final netlist | PASS on all ten macros, status read over the ring | `make sim-bist` |

### Sign-off runs

| Level | Verdict | What failed | Run |
|---|---|---|---|
| cbe_core | SIGNOFF PARTIAL, routing, lvs and parasitics pass (3 of 3) | nothing | `signoff run signoff/cbe_core.toml --only routing,lvs,parasitics`, run 10 |
| cbe_core | SIGNOFF FAIL, 24 checks passed | only the three pending rows for the clk open, which nothing failed under any more (lvs, routing and parasitics clean); mutants 29 of 30 and 19 of 20, sdc, slack, drc and the rest pass | `signoff run signoff/cbe_core.toml --record`, run 9 |
| cbe_core | SIGNOFF FAIL, 22 checks passed | routing, parasitics and lvs on the open clk port; sdc on the address and data ports' minimum output delay (-0.2 ns against at most -0.3, since restored); mutants 13 of 20 control before the bench's new checks | run 8 |
| cbe_top | not run on this pass | the top's last whole run (run 2) is on the old outline; its four items stay in `signoff/pending` until a run on the new outline judges them | `signoff run signoff/cbe_top.toml`, run 2 |

Partition run 7 on the frozen RTL passed every check; its record is [runs/signoff_2.rst](runs/signoff_2.rst).

### Our own checks

| Check | Result | Run |
|---|---|---|
| Ports reached by their nets, final DEF of each level | partition PASS (1,284 ports) after a reroute in the first last-fix round; FAIL, as it should, on run 8's DEF and on the top's development route (clk) | `scripts/check_pins.py`, run by `make core` and `make top` |
| Utilization over both levels | FAIL, as it must, at 55.80% on the old outline's final databases; one point either way of 52% | `make utilization` |
| Power cycle, mid-frame, with the masks after resume | see the table above; both planted faults (a removed clamp, a macro write while off) fail | `make sim-power`, `sim-power-broken`, `sim-power-write-broken` |
| Memory BIST | PASS; a forced `A_DOUT` bit fails naming its macro (one of group A, one of group B, one count macro) | `make sim-bist`, `sim-bist-broken` |
| Hand-off SDC against the originals | PASS, every port and corner of five mode files equal; a changed delay fails | `make handoff`, `handoff-sdc-broken` |
| Scan flush | PASS on the last full build: 11 chains, 5,679 registers, longest 585 | `make sim-scan` |
| Flat timing, clock report, four-state reset | last PASS on commit `23aac9f` (flat +0.121 / +0.027 ns); not run on this pass's databases | `make flat-timing clock-report sim-reset` |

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

- The top has no whole sign-off run on this pass's final databases, and the partition's run 9 failed
  only on its stale pending rows. The partition's clk port was left open by a repair round (run 8); the
  rounds now keep the tree still and reroute any port that `scripts/check_pins.py` finds open, and run 9
  shows it closed. The top's development route on the new outline ended with its own
  clk port open after the ECO, which the same check found; the top's ECO has no such reroute yet.
- The top's run-2 items (two 39-load branches of `bist_data`, `u_pwr_ctrl.state[4]` 0.739 ns from the port
  registers' mean, one clock pin at 172 ps) have flow fixes (buffer trees by location, port registers
  through logic, leaf lengths bounded at 150 um) that no sign-off run has judged yet. They stay pending.
- `make sim-power` fails on the last full build's netlists, which predate the address and data clamps.
  It must pass once the netlists hold them.
- The design is about 50% above the requirements' 32,000 cells at the smallest accepted MAIN_SLOTS
  (47,993 partition cells from synthesis, 38,224 without buffers). Each slot slice costs about 7,000
  cells, most of it the colour test's multiplier and the per-slice codeword pipeline.
- The bench's runs take about 40 to 49 s together in Verilator on a loaded machine, at or over the 40 s
  that keeps mutant and gate-level runs short. Almost all of it is the matcher's bit-level column trees.
- Mutants: the partition catches 29 of 30 and 19 of 20 control, the top 27 of 30 and 20 of 20. Survivors,
  each unobservable at the ports within the bench's rules: the partition's `spare_held` hold arm, which the
  queue design never enters, and an idle read of a count macro (`count_ren[1]` stuck at 1) whose data
  nothing uses; the top's capture clock gate test enable, which only test mode shows and `make sim-scan`
  exercises; a second `settings_load` pulse that copies the same settings; and `wait_first[1]` stuck at 0
  in `ready_first`, for which no port check was found.
- BIST weakness: the BIST's compare strobe and the macros' `A_BIST_MEN` share one buffer tree net. Stuck
  at 0, it stops the March on eight macros and still reports a pass; only `sim-bist`'s count of operations
  at the macro pins catches it.
- The hand-off SPEF of the partition at the slow corner, extracted as the top's views are, reads -0.245 ns
  functional setup against sign-off's +0.059 ns on run 7, so its extraction and sign-off's disagree.
- Icarus does not compile the matcher RTL (function ports with unpacked dimensions), so our four-state
  simulations run on netlists only.
- Our own flat timing, clock report, scan and power-cycle simulations run from make but not in CI, since
  they need both routed levels. Each was seen to fail on a planted fault.
