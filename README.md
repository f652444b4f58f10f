# Maynooth-CBE

Maynooth-CBE is the codebook background-subtraction engine of a roadside traffic-camera SoC, in IHP
SG13G2 at 115 MHz. For every analysis frame the scaler sends a 32 x 32 grid of block-averaged RGB cells
over AXI4-Stream, and the engine returns one foreground bit per cell, eight to a byte. Each cell keeps a
learned list of codewords (two main-list and two cache-list slots at MAIN_SLOTS 2) in ten single-port
SRAMs on the always-on supply, while the datapath sits in a hardened partition on VDD_SW, which the SoC
switches off between frames. The specification is [doc/specification.rst](doc/specification.rst), and
every port and register is in [doc/interface.rst](doc/interface.rst).

![Top level of release 1.4 with its spare modules](runs/fix_top.png)

The picture shows the top of release 1.4: group A macros along the north edge, group B along the south edge,
the partition in the central band and the east block at the right. The red boxes are the top's ten spare
modules, and the lower one in the east block, module 08, holds the five spares that release 1.4 uses. The
partition with its 69 modules is in [runs/spare_core.png](runs/spare_core.png), and the routed 1.0 partition
alone in [runs/core_route.png](runs/core_route.png).

## Status

Release 1.4 fixes two faults of the always-on top by a second metal-only ECO on release 1.3's top. A sweep
period set while the frame counter read 255 waited a whole period, since the sum counter + 1 wrapped before
the comparison, and an `rst_n` shortly after a BIST command that the block had taken ran the BIST a second
time, since the reset cleared the acknowledge while the ring still held its request. The RTL now keeps the
sum's carry and resets the acknowledge high. In the layout, five spares of the top's module 08 make the same
change: a `nand2`, a `nor2` and the `mux2` give the partition's `sweep_next` its value at a count of 255, and
two inverters keep the acknowledge's register inverted. No cell moved. Fifteen nets were laid out again, over
Metal1 to TopMetal1, so eleven masks changed and TopVia2 and TopMetal2 held. The partition is release 1.3's.

The design is **signed off** as release 1.4. We built releases 1.0 to 1.3 with `make` from an empty build
folder and 1.4 with `make fix` on top of them. On that build the partition passes
`signoff/cbe_core_spare.toml` with `--release` (SIGNOFF PASS, 30 checks) and the 1.4 top passes
`signoff/cbe_top_fix.toml` with `--release` (SIGNOFF PASS, 32 checks), both against their recorded figures,
with the lock compared and nothing pending, and every check of our own in `eco/fix/signoff.txt` passed. The
top's frozen check keeps the 1.3 top's base layers, ports, pins, pin order, outline, clock tree, TopVia2 and
TopMetal2, and equivalence with the resynthesised 1.4 RTL passes. `make signoff` has not yet run as one
command from a clean checkout for 1.4 (Open items).

| Release | Commit | Built from | Signed off with |
|---|---|---|---|
| 1.4 | `2d2b84b` (RTL and bench patches), `fc0df3b` (edits, make targets, configuration), `28b497c` (record), documents and run records after it | 1.3's partition and top, `make fix` | `signoff/cbe_core_spare.toml` and `signoff/cbe_top_fix.toml` |
| 1.3 | `37214eb` (spare insertion, metal ECO and their make targets), `f32f915` (own checks), built and signed off by `make signoff` at `f32f915`; `make signoff-1.3` still runs its checks | 1.1's partition and 1.2's top, `make spare metal` | `signoff/cbe_core_spare.toml` and `signoff/cbe_top_metal.toml` |
| 1.2 | `b8f5257` (patches, patch script and make targets), documents and records up to `ab5c5b7` | 1.1's top database and the patched RTL, `make bist` | `signoff/cbe_top_bist.toml` with the partition's 1.1 configuration |
| 1.1 | `0bd5779` (flow and ECO), documents and records up to `b5471ed` | 1.0's databases, then `make eco` | the kit's cell Liberty 0.1.4 and sign-off's extraction |
| 1.0 | `f2fe996` (design and flow of `1b68c69`) | RTL, `make core top` | the flow platform's cell Liberty 0.1.3, sign-off's default |

The figures below are release 1.4's, from those runs, and the coverage table from `make coverage` on its
netlists. `runs/fix_1.rst` gives the two faults, the tests that show them, the edits, each problem on
the way, the masks that changed and the figures before and after. `runs/spare_1.rst` and `runs/release_3.rst`
do the same for release 1.3.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 115 MHz (8.695 ns), every corner with OCV; the ECO's margins of +0.05 ns setup at the slow corner and +0.02 ns hold | +0.120 ns setup (slow), +0.041 ns hold (fast) | `cbe_core_spare` sign-off |
| Core clock, top level | same | +0.413 ns setup (slow), +0.095 ns hold (fast), every mode | `cbe_top_fix` sign-off |
| Core clock, both levels flat | same | +0.184 ns setup (slow), +0.066 ns hold (fast), every mode | `make fix-flat-timing` |
| Clock-pin slew at the typical corner | at most 150 ps | 103.0 ps at the top, 47.9 ps in the partition | sign-off runs |
| Clock arrivals from the mean | at most 0.5 ns, our own check | 0.458 ns at the top (0.042 ns left), 0.461 ns over both levels | `make fix-clock-report` |
| Throughput, plain frame | one cell per cycle (1,024 cycles a frame) | 1,024 cycles | bench, every run |
| Latency, cell in to mask byte out | at most 12 cycles | 11 from acceptance on every byte the output did not hold back, 12 at most over all runs | bench figure `mask_latency_cycles` |
| Latency, list read to write-back | at most 9 cycles, our own check | 9 cycles on every one of the workload's 5,120 list ops, at `MAIN_SLOTS` 2 and 4 on the RTL and on both levels' 1.4 netlists | `make writeback-rtl writeback-netlist` |
| Size | about 32,000 cells, an estimate until trial synthesis; locked limits 56,000 partition and 8,000 top cells | 47,993 partition cells and 3,258 top cells from synthesis | sign-off runs |
| Outline | 4:1, 52% utilization | 4,103.04 x 1,028.16 um (aspect 3.991, 4.219 mm2), 52.60% over both levels with the spares | `make fix-utilization` |
| Static IR drop, each rail | 0.8% per level at workload power | partition 0.751% (VDD_SW) at 55.4 mW, top 0.500% (VSS) at 126.4 mW, both fed at the chip's taps | sign-off runs |
| Spare cells | about 2% of each level's cells, each domain its own | 966 on VDD_SW (2.01%), 140 on VDD_AON (2.13%), 5 of the top's in use; every register within 166.4 um and 439.1 um of a module | `make spare-check fix-spares` |
| Metal-only ECO | no cell added, removed or moved; only the masks that the change needs | 0 cells changed; 15 nets laid out again, Metal1 to TopMetal1 and their vias changed, TopVia2 and TopMetal2 held | `make fix-masks`, `cbe_top_fix` frozen |
| Memory BIST | BIST on the final netlist, and a failing status for every stuck BIST control | PASS on all ten macros; all 55 stuck nets fail the status with exactly their macros | `make fix-sim-bist fix-faults` |

### Sign-off runs

| Configuration, database | Verdict | Notes | Run |
|---|---|---|---|
| `cbe_core_spare`, 1.3 partition | SIGNOFF PASS, 30 passed | `--release`, record compared | release 1.4 build |
| `cbe_top_fix`, 1.4 top | SIGNOFF PASS, 32 passed | `--release`, record compared | release 1.4 build, as top fix run 2 |
| `cbe_top_fix`, 1.4 top | SIGNOFF PASS, 31 passed | `--record`; frozen keeps `base_layers`, ports, pins, pin order, outline, clock tree and two layers with no `except`; equivalence with the 1.4 patched synthesis; drc with the kit's extra rules | top fix run 1 |
| `cbe_top_fix`, platform's views | timing only, PASS, +0.491 ns setup, +0.103 ns hold | `--only timing -D cells=...` | release 1.4 build |

Release 1.3's runs are in `runs/release_3.rst`: `cbe_core_spare` and `cbe_top_metal` with `--release`,
SIGNOFF PASS with 30 and 32 checks, and `cbe_top_spare` on its base top, SIGNOFF PASS with 32.

### Our own checks

| Check | Result on the 1.4 databases | Run |
|---|---|---|
| Ports reached by their nets, final DEF | PASS, 74 top ports and 1,284 partition ports | `scripts/check_pins.py`, in `make spare fix` |
| Spare cells: ties, supplies, domains, keep, distance, and those in use | SPARES PASS at both levels and on the release top, with 5 spares in use there | `make spare-check fix-spares` |
| Masks changed by the metal-only ECO | MASKS PASS, 15 nets, 11 masks, 0 cells | `make fix-masks` |
| Flat timing over both levels, every mode and corner | PASS, +0.184 ns setup (slow), +0.066 ns hold (fast); netlists without idle spares | `make fix-flat-timing` |
| Clock arrivals within 0.5 ns of each clock's mean | PASS, worst 0.458 ns on the top, 0.461 ns over both levels | `make fix-clock-report` |
| Utilization over both levels | PASS, 52.60% | `make fix-utilization` |
| Read-to-write-back latency at the macro pins | PASS, 9 cycles on all 5,120 list ops, RTL at `MAIN_SLOTS` 2 and 4 and the 1.4 netlists | `make writeback-rtl writeback-netlist` |
| Frame-start holds and handshake counts at the ports of the RTL | HOLDS PASS, every bounded row of `runs/holds.rst` | `make holds` |
| Each BIST control net held at 0 | PASS, 55 of 55, each naming exactly its macros | `make fix-faults` |
| Scan flush | PASS, 11 chains, 5,698 registers, spares on no chain | `make fix-sim-scan` |
| Four-state reset | PASS, 95 signals known in every cycle after `rst_n` | `make fix-sim-reset` |
| Memory BIST | PASS on all ten macros, status `000c` | `make fix-sim-bist` |
| Power cycle, mid-frame, with the masks after resume | PASS | `make fix-sim-power` |
| Compare strobe held at 0, root and branches | PASS, all 4 nets fail the BIST: the root with no fail bit, each branch with the fail bits of the macros behind it | `make fix-strobe-faults` |
| BIST controls held at 1 | DONE, 54 nets; the BIST reads a pass in all 54, a listed weakness | `make fix-control-high` |
| Functional pattern, four workload frames judged at the ports | PASS, all 512 mask bytes equal the model's | `make fix-pattern` |
| Test coverage at the macro pins | DONE on the 1.4 netlists, 288 faults on 144 nets: 205 caught (scan 70, BIST 104, pattern 65), 37 without a change, 46 escapes, every run judged | `make coverage`, table in `runs/coverage/table.rst` |

Each check of our own that is new in 1.4 was seen to fail on a bad input: `make fix-spares-broken` lists no
spare, an idle spare and a register as in use, `make writeback-rtl-broken` delays every write-back by a
cycle, `make holds-broken` runs the hold bench on the RTL without the 1.4 fixes, the bench's two new tests
fail on that RTL too, and `make fix-gatesim-before` runs them through sign-off's gatesim on the 1.3
netlists, where exactly the frames and resets runs fail on both netlists (`runs/fix_1.rst`). The checks new in 1.3 have their own (`runs/release_3.rst`).

### Release 1.3

Release 1.3 put spare cells into the base layers of both levels and made the first metal-only ECO, which
feeds `bist_enable`'s hold term from the register's output. `make spare metal` still builds it, `make
signoff-1.3` runs its sign-off and checks, and `runs/release_3.rst` records its run from a clean checkout of
`f32f915`: SIGNOFF PASS at +0.413 ns setup and +0.095 ns hold on the top.

### Release 1.2

Release 1.2 is commit `b8f5257`, with its records up to `ab5c5b7`. `make bist` rebuilds its top from 1.1's,
and `make signoff-1.2` still runs its sign-off and our checks on 1.2 (`eco/bist/signoff.sh`). It signed off
with SIGNOFF PASS at +0.416 ns setup and +0.095 ns hold on the top (`runs/bist_1.rst`).

### Release 1.1

Release 1.1 is commit `0bd5779`, with its records up to `b5471ed`. `make eco` rebuilds its databases from
1.0's, and on this build the partition's ECO read +0.118 ns and +0.041 ns and the top's +0.474 ns and
+0.089 ns, its recorded figures. `make signoff-1.1` still runs its thirteen checks
(`runs/excerpts/release_2.txt`).

### Release 1.0

Release 1.0 is commit `f2fe996`, whose design and flow files are those of `1b68c69`. `make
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
| `make test` | the CI test: model checks, the unit tests of the mask comparison, the spare filter, the coverage and the write-back checks, the nine sign-off configurations read by `signoff validate`, bench and mutants through `signoff` for 1.0 and for the patched copies of 1.2 and 1.4, the partition through global placement, the early sign-off of both levels, the floorplan target check, the RTL's read-to-write-back latency and frame-start holds, and their runs on bad inputs |
| `make core` | the partition from RTL to its routed database, GDS, abstract views and pictures |
| `make top` | the top level to its routed database and GDS around the partition's views |
| `make eco` | the timing ECO of both levels on the 1.0 databases, in `build/eco` (release 1.1) |
| `make bist` | the functional ECO of the top on 1.1's database, in `build/bist/top` (release 1.2) |
| `make bist-source` | the patched RTL and benches of release 1.2 in `build/bist/src` |
| `make spare` | the spare cells in 1.1's partition and 1.2's top, with the partition's views, in `build/spare` (release 1.3's base layers) |
| `make metal` | the metal-only ECO of `eco/metal/edits` on the base top, in `build/metal/top` (release 1.3) |
| `make fix` | the metal-only ECO of `eco/fix/edits` on the 1.3 top, in `build/fix/top`, with the patched RTL of `make fix-source` and its synthesis (release 1.4) |
| `make signoff` | builds 1.0 to 1.4, then signs off the partition's and the top's 1.4 configurations with `--release` and runs our own checks on 1.4, one line a check (`scripts/release_signoff.sh eco/fix/signoff.txt`) |
| `make signoff-base` | the sign-off of 1.3's base top, which `make signoff` leaves out; it reads the partition's sign-off report, so it runs after that |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1` | the sign-off of releases 1.3, 1.2 and 1.1 with our checks on them, as those releases ran it |
| `make handoff` | the hand-off views of both levels, from 1.4's partition and top, in `build/handoff` |
| `make spare-check fix-spares fix-masks` | the spare checks on both levels and the release top, and the mask comparison of the metal-only ECO; with `metal-` on 1.3 |
| `make fix-flat-timing fix-clock-report fix-utilization` | flat timing, clock arrivals and utilization over 1.4's partition and top |
| `make fix-sim-scan fix-sim-reset fix-sim-power fix-sim-bist fix-faults fix-strobe-faults fix-control-high fix-pattern` | the gate-level benches and fault tests of 1.2 and 1.3 on the 1.4 netlists |
| `make writeback-rtl writeback-netlist` | the read-to-write-back latency at the macro pins, on the RTL at two slot counts and on the 1.4 netlists (`scripts/writeback/README.rst`) |
| `make holds` | the frame-start holds and handshake counts at the ports of the RTL (`runs/holds.rst`) |
| `make metal-flat-timing metal-clock-report metal-utilization` | flat timing, clock arrivals and utilization over 1.3's partition and top |
| `make metal-sim-scan metal-sim-reset metal-sim-power metal-sim-bist metal-faults` | the gate-level benches and the stuck-net campaign of 1.2 on the 1.3 netlists |
| `make metal-strobe-faults` | the compare strobe held at 0, root and every branch, each run of which must fail the BIST |
| `make coverage` | the coverage campaign at the macro pins and its table, which `make signoff` leaves out for its time (`eco/coverage/README.rst`); on release 1.3's top by default, on 1.4's with `COVERAGE_TOP_NETLIST=build/fix/top/final.v` |
| `make metal-control-high metal-pattern` | every net of the four BIST control fan-outs held at 1, and the functional pattern without a fault |
| `make bist-flat-timing bist-clock-report bist-utilization` | flat timing, clock arrivals and utilization over 1.1's partition and 1.2's top; with `eco-` on 1.1, without either on 1.0 |
| `make bist-sim bist-sim-broken` | the scan flush, four-state reset, power-cycle and BIST simulations of the 1.2 netlists, and their planted faults |
| `make bist-faults bist-compare-check` | each net of the BIST control fan-outs held at 0 in turn, and the structural check of the compare path; with `-before` on 1.1's netlist |
| `make bist-proofs bist-proofs-broken` | the two proofs for mutant survivors that no port shows, and one on a broken input that must fail |
| `python3 -m unittest model.test_model` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `signoff run signoff/cbe_top.toml --only design,bench` | the bench on the RTL |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `cbe_pkg.sv` sets MAIN_SLOTS. The current RTL and bench are the copy that `make fix-source` patches in `build/fix/src` |
| `upf/` | power intent |
| `tb/`, `tests/cases/` | the self-checking testbench and the cases that the model writes |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | SDC per level and mode (`func`, `shift`, and `mbist` at the top) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `geometry.tcl` with the floorplan figures |
| `eco/` | the timing ECO of release 1.1 and the make targets of our own checks on its databases; in `eco/bist/` release 1.2's patches, patch script, gate-level tests and proofs; in `eco/spare/`, `eco/metal/` and `eco/coverage/` release 1.3's spare insertion, metal-only ECO with its edit lists, and fault tests; in `eco/fix/` release 1.4's RTL and bench patches, edit lists and make targets |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the CI test, the floorplan and scan target check, the sign-off drivers, and the write-back and hold measurements |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Open items

- The coverage table lists 46 escapes at the macro pins, which no production test of ours catches: the write
  enables and sampled address bits of `u_code_a[1]` and `u_code_b[1]` (main slot 1, which the four-frame
  workload never fills), 17 sampled data and byte-mask faults, and `A_BIST_WEN` and `A_BIST_REN` held at 1 on
  21 nets that no scan flop observes. The BIST reads a pass with any BIST control held at 1. The integration
  notes say what would catch each group (Production test).
- The coverage table's scan column is a structural reach with no generated pattern, its bus rows are a
  sample of one bit a bus a macro (seed 13), and its runs have zero cell delay. Its reasons for "no change"
  (for example the count macros' bits above bit 4) rest on the RTL, with no proof on the netlist. Its benches
  pulse the capture registers' clocks once at time 0, since the kit's models start them unknown.
- `make signoff` has not run as one command from a clean checkout for release 1.4. The sign-off runs and
  checks above ran on one build, which made releases 1.0 to 1.3 from an empty build folder at `492bffe`, 1.3's
  top again with the edit script of `fc0df3b` (the same masks), and 1.4 with the committed edits
  (`runs/fix_1.rst`).
- A status read whose capture comes before `rst_n` falls may load the cleared status word, all zeros with
  `update_busy` 0, since `rst_n` clears the status register while the ring side still waits for the
  acknowledge. The interface tells the SoC to discard such a read and read again. A repeated settings
  delivery after `rst_n` changes nothing, as the specification says (Resets).
- The router reads 37 marks between clock nets with non-default rules and the Metal1 rails in the base top,
  which sign-off's routing and DRC checks pass. The metal-only ECO therefore stops the router after its
  first pass and fails on any mark that names an edited net, and it lays out every edited net and the tie
  nets of a spare module that it uses again whole (`runs/fix_1.rst`). That changed eleven masks in 1.4
  where the logic needed five spares, since the rerouted nets use Metal1 to TopMetal1 as before. The spare
  insertion ran the router to the end, which reworked 231 partition and 21 top nets besides the tie nets.
- The bench's test of a sweep at a count of 255 uses one period (37) and judges the sweep by the hold that
  follows it. No bench run sends a BIST command while `rst_n` is low; `make holds` does, and sees it dropped.
- The metal-only procedure has a configuration for the top only. A fix in the partition needs an edit list
  for its database, a masks comparison and a `[frozen]` configuration of its own.
- Flat timing reads the netlists without the idle spares, since the 1.0 script fails on the spare flops,
  which have no clock by design. Sign-off times the full netlists.
- Code that repeats an earlier release's shape: `scripts/release_signoff.sh` the result handling of
  `scripts/signoff_all.sh` and `eco/bist/signoff.sh`, `eco/metal/edit.tcl` the preamble of
  `eco/bist/patch.tcl`, and the coverage bench parts of the power and BIST benches. The earlier files are
  locked with their releases. `scripts/holds/cbe_holds_tb.sv` repeats the port and ring tasks of
  `tb/cbe_tb.sv`, since it reads signals inside the design, which the sign-off bench may not.
- Margins left on release 1.4: the clock report's worst arrival 0.461 ns against 0.5 (0.039 ns), the
  partition's static drop 0.751% against 0.8%, the partition's hold +0.041 ns against the ECO's +0.02 ns.
- Release 1.0's databases miss on the kit's cell views (partition setup -0.146 ns, flat hold -0.015 ns,
  clock-pin slew 151.7 ps). They stay buildable as the 1.0 release, and the integration notes send a chip
  team to 1.4.
- The design is about 50% above the scope's estimate of 32,000 cells at the smallest accepted MAIN_SLOTS
  (47,993 partition cells from synthesis, 38,222 without buffers), within the locked limits. Each slot slice costs about 7,000
  cells, most of it the colour test's multiplier and the per-slice codeword pipeline.
- The bench's runs take about 23 to 49 s together in Verilator, depending on the machine's load, at or over
  the 40 s that keeps mutant and gate-level runs short. Almost all of it is the matcher's bit-level column
  trees.
- Mutants: the partition catches 29 of 30 and 19 of 20 control, and the top of releases 1.2, 1.3 and 1.4 catches 29 of 30
  and 20 of 20 (`--only mutants` runs on the patched copy). The 1.2 bench places every cell of a plain frame on
  its read slot and bounds the first cell's hold after a settings load, which catches a second
  `settings_load` pulse (`!settings_loaded` stuck at 1) and `wait_first[1]` stuck at 0 in `ready_first`.
  Three survivors remain, and no port can show them. The partition's `spare_held` hold arm is never entered,
  as a PDR proof of the control column with the top's power controller shows (`make bist-proofs`). An idle
  read of a count macro (`count_ren[1]` stuck at 1) loads a capture register that nothing reads before its
  next read; a lockstep run of that mutant against the design showed no difference at any port. The capture
  clock gate's test enable changes the register only in cycles in which nothing reads it, as a second proof
  shows, so only `make sim-scan` exercises it. Assertions in the RTL cannot help here, since the top's
  mutants run on a flattened netlist without them.
- Icarus does not compile the matcher RTL (function ports with unpacked dimensions), so our four-state
  simulations run on netlists only.
- Our own flat timing, clock report, scan and power-cycle simulations run from make but not in CI, since
  they need both routed levels. Each was seen to fail on a planted fault.
