# yambio-tl1

yambio-tl1 is the texture L1 cache of one shader core in an automotive safety GPU. Each cycle it
accepts a quad of four texel addresses, looks the texels up in four address-interleaved 16 KB
banks, fetches missing 64-byte lines from the L2 with out-of-order fills, and returns the texels
in request order on a 128-bit port. A CRC-32 over every tile is compared with a reference loaded
by configuration packets, and a mismatch raises the safety flag. It is built in ASAP7 at
1.1 GHz (909 ps) as a top level, `yambio_tl1`, with four copies of one hardened bank partition,
`tl1_bank`, 35 SRAM macros in all.

![Routed top level](doc/images/yambio_tl1_routed.png)

## Status

The bank partition `tl1_bank` is signed off: its whole run reads SIGNOFF PASS (27 passed). The top
is not, and release 1.0 has not been taken: the top still has no clean
detailed route, and its rebuild by `make signoff` takes longer than a working session (about 100
minutes for the global-route stage and 90 for the six detailed-route iterations, before the two
ECO rounds). The figures in the table below that the top's and the flat rows give still come from
the clean rebuild of the earlier RTL and floorplan.

The bank was rebuilt in the release clone (a fresh clone with an empty HOME, carried by `git pull`;
`make signoff-bank` at commit a892e6d, 8 threads a stage) with its tree stage and two ECO rounds,
which left setup (-16.9 ps), port register skew (52.1 ps) and slew (40 pins) open. Two closing ECO
rounds (`5_5_eco_close`, `5_6_eco_hold`) read the SDC again after the extraction, since the port
budgets' reference register moved by 22 ps once the wires were in, split four long select nets,
and move the late port registers onto a leaf buffer of their own. `make handoff-bank` and `make
signoff-bank` ran them at 8 threads on a copy of the release clone's bank databases (build at
commit 18fbb62, whole run at commit 8ab146a, where the bank's pending rows went): setup +7.8 ps at SS (+114.5 ps at FF), hold +14.0 ps at SS and +7.7 ps at FF, port
register skew 41.8 ps, no slew or capacitance miss, no router violation, DRC and LVS pass, IR drop
0.63%, and SIGNOFF PASS (runs/signoff.csv; runs/, Bank closing ECO rounds). That build wrote the
bank's GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode.

The top level `yambio_tl1` has every unit fenced next to its pins, banks and macros (plan, Top
regions and layers), with the write merger in the vertical arm around the centre. Its detailed
route fails on pin access, which global route does not see: the ROB's cells fill the west arm's
rows, and global route filled M2 there as a routing layer. With M2 and M3 derated for pin access
(0.5 and 0.35), the release clone's six router iterations end at 14,022 violations against 30,096
(runs/, Top pin access in the channels), half of them in the ROB's stretch of the arm and a third
in the output region of the west ring. The global-route stage then ends at -270.3 ps (-185.9 ps
with the old derating), and the extracted route reads -409.6 ps at the ECO stage's start, worst
into the low ROB macro's write data. The flow now derates M2 to M4 further and places the top at
a density of 0.63, which scratch probes judged at the router's second iteration (16,430 and
17,689 violations against 26,252 and 26,563); the two have not run together in a stage. Each miss is a row of `signoff/pending` (`yambio_tl1:*`,
`tl1_bank:*` and the own checks' rows). The RTL is frozen at commit 0a5bcbe, with later changes
whose reasons are recorded (runs/, RTL freeze; Top RTL changes after the freeze). The picture is
`make build/yambio_tl1/reports/6_1_final_wires.png` of the clean rebuild's top: the top's M2 to M7
wires over the four banks' abstracts, with the top's cells in the 12 um channels (grey).
`doc/images/yambio_tl1_placed.png` is the placed top of the current floorplan (`make top-image` in
a scratch clone of commit a225d67) and `doc/images/yambio_tl1_route_stage.png` its detailed route
with the old derating in the release clone (`make build/yambio_tl1/reports/5_2_route_wires.png`),
with the 30,096 violations still in it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank (closing ECO rounds, whole run at commit 8ab146a): setup +7.8 ps (SS), +114.5 ps (FF), hold +14.0 ps (SS) and +7.7 ps (FF), the same in all three modes but shift setup; top: setup -1,601.5 ps (SS) and -1,170.0 ps (FF), hold -81.7 ps (SS) and -118.4 ps (FF); flat over both levels: setup -1,775.3 ps, hold -118.4 ps | bank: whole run; top: whole run; flat: `make own-checks` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 57.4% routed; outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (routed) | `make own-checks` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,234 at synthesis, 26,907 routed (closing rounds, commit 8ab146a); top 21,701 at synthesis, 28,689 routed (17,813 at synthesis since commit 9a18b2f, 21,431 placed at commit 4905a3c); 101,757 over all levels | whole runs; `make top-netlist`, `make top-report` |
| SLVT share | at most 25% of cells | bank 4.47% (closing rounds, commit 8ab146a), top 14.28% (routed) | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Hold buffers | under 10% of cell area | bank 6.75% (closing rounds, commit 8ab146a), top 7.97% (routed) | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | 781.6 ps (ROB entry 13, behind a clock gate whose leaf net has a 553 ps slew); bank flops from 481.8 ps | `make own-checks` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | skew 299.8 ps; tap spread 26.0 ps at SS and 9.5 ps at FF over the tap buffers' outputs and the bank pins (plan, Clock tree) | `make own-checks`; `make clock-record` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank 0.63% (fresh clone); top VDD 6.13%, VSS 5.90% against the top's 1.5% (1.21% and 1.13% with the new grid rebuilt on the same routed top, runs/, Top static IR drop) | whole runs; `signoff run --only ir` |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, no router violation, no DRC marker beyond a stock block's, LVS passes; top (clean rebuild): overflow 0 after 35 congestion iterations, 5,438 router violations left by the iteration cap, 51,603 DRC markers; top of the current floorplan (release clone, not signed off): 573 overflows after 10 congestion iterations, 30,096 router violations after six detailed-route iterations, 14,022 with M2 and M3 derated for pin access | whole runs; stage logs |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | `--only lock,design,bench,coverage,mutants` at commit d526ac2 (the whole run of the top read 29 of 30) |
| Coverage | 90% of lines and branches | bank 100% and 97.5%, top 99.75% and 98.19% | whole runs |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, 27 passed (whole run with `--record` at commit 8ab146a); top SIGNOFF OPEN (21 passed) | whole runs |

The bank's figures marked "fresh clone" come from `make handoff-bank` in a fresh clone of commit
4ea5387 (empty HOME, 8 threads a stage), carried on by `git pull` to commit 72193d7 at the ECO
stage's fixes, which reran only the ECO stage and those after it, and from `signoff run
signoff/tl1_bank.toml --record` on those databases. The same clone, carried on to commit a892e6d,
ran the second ECO round and the bank's whole run whose figures stand in runs/signoff.csv. The top's
figures and the flat ones still come from the clean rebuild: `make -j2 signoff` in a fresh clone
of commit 49c9de4 (runs/, Clean rebuild by make signoff), whose top run was repeated with
`--record` at commit 391578a, since the top of the current floorplan has no whole run yet. `make
ci` (run by `.ci/run` with an empty HOME) took 1,228 s (6 passed) in a fresh clone of commit
18fbb62, at the lowest priority beside the top's ECO stage and the bank's closing rounds on 8
threads each (907 s at commit eeda9dd beside one detailed route). The
earlier runs are in `runs/`. Figures that rest on the fakeram and fakeregfile views are
estimates, because those views are typical only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface specification, integration notes, design review table, protocol models |
| `rtl/` | SystemVerilog RTL: `common/`, `bank/` (partition), `top/`, and `macros/` (behavioural models of the SRAM macros) |
| `tb/`, `tests/` | self-checking top-level testbench and the cases that the reference model generates |
| `model/` | Python reference model of the block's function |
| `formal/` | Murphi models of the miss protocol and the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS configuration and the project's own Tcl stages by level |
| `scripts/` | floorplan and scan checks, scan shift simulation, four-state check, flat timing and the other own checks |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its
built-in slang front end, OpenROAD, Verilator and Icarus Verilog, Python 3, and the Debian
package `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (907 s on 8 threads in a fresh clone of commit eeda9dd, beside another run) |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | scan shift simulation through every chain of the placed levels |
| `make function` | sign-off's design and bench checks at both levels |
| `make model` | both Murphi models and their failing variants (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place bank-report` | bank flow through detailed placement, and its timing report |
| `make bank-abstract` | the bank's LEF and Liberty views for the top |
| `make top-place top-report` | top flow through detailed placement |
| `make bank-final bank-gds` | bank through the clock tree, routing, the two ECO rounds on the routed database (hold, setup and slew; then setup and slew on the first round's wires) and extraction to GDS |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode of both levels in `build/handoff/`, with a README in each level's folder |
| `make own-checks` | flat timing of both levels, insertion, skew, tap spread, hold-buffer and SLVT shares, utilization and channels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels (figures into `runs/signoff.csv`), the clock record, the own checks and the scan shift simulation |
| `make release-check` | `signoff run --release` at both levels on what `make signoff` built |

`make ci` runs the reference model's self-test and compares freshly generated cases with the
committed ones, runs the four-state reset check, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, builds the
bank through detailed placement and checks it against the floorplan and scan targets and for
unconstrained endpoints, unmatched constraints, illegal placement and unconnected supplies,
shifts a pattern through its eight scan chains, and runs `signoff run --early` on the placed bank and on the synthesised top.

## Open items

Done so far: scan chains with lockup latches at the top and the two-level shift simulation, the
bank's clock tree with early macro clocks, the top's H-tree stage, routing, GDS and hand-off views
of both levels, a whole signoff run of each level, the own checks on both routed levels, the clock
record of the routed top, the miss arbiter's output queue, coverage in CI, RTL freeze, and a
rebuild of every level from a clean checkout by `make signoff`.

Open:

- The top of the current floorplan does not route. Its router fails on pin access on M2 to M4
  among the ROB's cells, which fill 60.6% of the west arm's rows, and in the output region of the
  west ring; global route does not see this. Derating M2 and M3 for pin access took the six
  iterations' end from 30,096 to 14,022 violations (arm 7,033, output region 4,498), and a
  stronger derating of M2 to M4, which the flow takes now but has not yet run in a stage, read
  16,430 after two iterations against 26,252 in a scratch probe (runs/, Top pin access in the
  channels). The output region needs a change of its own. Setup
  reads -409.6 ps on the extracted route, worst into the low ROB macro's write data; a planned
  answer for long buses (repeaters at placed points along the rings and arm) is not written yet.
  The top's tree stage puts its flops at 519.8 to 575.4 ps at SS on placement parasitics, but the
  coalescer's clock arrived at 658 ps at global route, so insertion over both levels (latest bank
  flop 613.1 ps through its view) and skew stay open.
- A whole `make signoff` of the top takes longer than a working session (global-route stage about
  100 minutes, detailed route 90, then two ECO rounds with their own routes), so the release run
  must start at the beginning of a session, or the top's stages must get faster.
- The bank passes with thin margins: hold +7.7 ps at FF, under the 10 ps that flat timing was seen
  to take from a block, and FF port register skew 3.7 ps inside its limit. The flow's stages before
  the closing rounds, and the top's ECO stages, still read the SDC before the parasitics, so their
  own reports misjudge the port paths by about 22 ps (runs/, Bank closing ECO rounds).
- The routed top and flat figures of the table are the clean rebuild's, of the earlier RTL and
  floorplan. Its other misses, each a row of `signoff/pending`: IR drop of 6.1% against 1.5%
  with the M9 pins as ideal sources (the new grid, 1.21%, is measured only on that old routed
  top), slew on 1,086 pins, port register skew, and LVS (eight M2 shapes missing from the GDS,
  and the merged GDS's bank cell not drawn as in the bank's own GDS). The final stage's new order,
  which fixed the bank's missing shapes, has not reached a routed top of the current floorplan.
- Surviving mutants. In the mutant runs at commit d526ac2 one survives, in the bank: the fill
  buffer's tag register loading on every cycle instead of on `fill_accept` (19 of 20 control
  mutants). The register is read only while its fill is pending or draining, when `fill_ready` is
  low and the primary keeps its PRQ entry, so no request sent with a credit can change what it
  loads. The bank's bench at its own ports catches `breq_ready` stuck at 1, which the top hides
  behind its reset hold. The top has no survivor: the lost reset of a bank's scrubber set, which
  survived while every top scrubber case waited for all sets to be scrubbed, now fails the reset
  run, whose short scrub windows after two resets must pass set 12.
- The rule that no bank port offers or accepts a transfer while the logic behind it is in reset is
  held by an assertion in the top's RTL, which runs in every RTL simulation of the top's bench and
  fails in the reset and random runs of the RTL before commit afce45a. It is not proven formally
  and is not part of the gate-level runs. The top's registers that drive `breq_valid`,
  `bresp_ready`, `miss_ready` and `fill_valid` are now reset one edge ahead of the control behind
  them (yambio-tl1 interface, section Reset at the bank ports), and the top's physical flow has
  not yet been rerun with that change. The bank's own late cycle (its outputs in the cycle after
  the edge that samples `rst_n` low) is checked by the bank bench's `reset` run and never meets a
  transfer inside the top.
- The ROB's side queue works only at a power-of-two depth, because its pointers wrap at the width
  that holds the depth. The design uses 16 places; copies with 10 and 12 returned other entries'
  texels (runs/, Review of the top RTL changes).
- The bank's own bench counts only for coverage and mutants, as the sign-off command defines an
  extra bench; its bench check runs the top-level bench alone.
