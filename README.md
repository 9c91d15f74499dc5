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

The bank partition `tl1_bank` is signed off: its whole run reads SIGNOFF PASS (27 passed, run at
commit 8ab146a on the databases of the record Bank closing ECO rounds), and it read the same twice
in the release clone's `make signoff` (commits de2db80 and 6e8409d). Its two closing ECO rounds
read the SDC again after the extraction, split four long select nets and move the late port
registers onto a leaf buffer of their own: setup +7.8 ps at SS (+114.5 ps at FF), hold +14.0 ps at
SS and +7.7 ps at FF, port register skew 41.8 ps, no slew or capacitance miss, no router
violation, DRC and LVS pass, IR drop 0.63% (runs/signoff.csv). `signoff run --release` on it in
the release clone reads SIGNOFF PASS (28 passed, commit 6e8409d).

The release run (`make signoff` in a fresh clone with an empty HOME, carried by `git pull`, 8
threads a stage) was started again from synthesis on a new machine at commit 03ae032 and ran over
two sessions to commit a200d1d (runs/, Release run of the current flow, sections Rebuild on a new
machine and Fourth start). Built from synthesis to its last ECO round in one run (4 h 28 min), the
bank's whole run there reads SIGNOFF PASS tl1_bank (27 passed, twice) with every figure of
runs/signoff.csv as before, to the last digit: setup +7.8 ps, hold +7.7 ps; `signoff run
--release` on it reads SIGNOFF PASS tl1_bank (28 passed).

The top is not signed off, and release 1.0 has not been taken. In the same run the top was built
from synthesis with two cuts a rail via stack, routed, and given its ECO round with hold buffers
moved onto their loads and long clock leaves split. Its detailed route ended at 439 router
violations after six iterations (2,852 in the release run at commit 6e8409d), and its ECO round's
route at 2,178 after five, on its second attempt (the first stopped on a pin without access,
DRT-1231). The GDS merge then stopped on its temporary output name; commit a200d1d fixes it, and
`make signoff-top` in the same clone merged the GDS and ran the top's whole run. Its figures are
below and in runs/signoff.csv; the figures of the release run at commit 6e8409d, before the
changes of the records Top ECO round, GDS merge and the constant miss ID bit, and Top rail via
stacks, are kept where they are named.

The top's whole run (`make signoff-top`, commit a200d1d, `--record`) reads SIGNOFF FAIL yambio_tl1 (not signed off): 21 passed; failed: constrained; open: routing, drc, lvs, slack, clocks, electrical. Its one
failure, `constrained`, is its pending row, which no longer had a miss: the case analysis on the
banks' constant `miss_id[5]` constrains the four registers. The row is removed, and `signoff run
--only constrained` with its own `--out` then reads PASS constrained, 26 of 26 items passed (SIGNOFF PARTIAL, as a run of one check is). It now passes `ir` (VDD 1.34%,
VSS 1.14% against 1.5%), and the bank cell of its merged GDS matches the bank's own GDS. Open, each
a row of `signoff/pending`: slack (setup -341.0 ps at SS, -181.8 ps at TT, -109.1 ps at FF; hold
-6.0 ps at FF, shift hold -11.8 ps at FF), electrical (slew on 125 pins, worst 0.892 ns), both at
their worst on one L2 fill port whose input buffer has stood 80 um from its port and its loads
since placement; clock slew 82.6 ps at TT on four pins (196.8 ps on 13 before); routing (2,183
violations, in the horizontal arm and the west ring's output region), LVS (74 shorts at those
violations) and DRC (179 markers over 11 rules, in the west ring's output region and the horizontal arm: M4.S.2 92, M5.S.2 26, V4.S.1-2-3 15, M6.S.1 10, M4.AUX.3 8, V5.S.1-2-3 8, M4.S.1 6, M6.AUX.3 6, M7.S.2 4, M5.AUX.3 2, V6.S.1-2-3 2). Its clock record puts the tap buffers' outputs and the bank pins
within 28.2 ps at SS (limit 20 ps) and 8.9 ps at FF, and the worst hold across a bank boundary at
+22.0 ps (runs/, Clock record). Its own checks (`make own-checks`) read 30 passed and 13 failed: flat setup
-344.2 ps at SS and -124.7 ps at FF, flat hold +1.6 ps at SS and -6.0 ps at FF, insertion
672.0 ps against 595, skew 106.0 ps against 100 and tap spread 28.2 ps at SS; the SLVT share
(18.57%), hold-buffer area (3.18%), channels and the bank's utilization pass. `signoff run
--release` on the top reads SIGNOFF FAIL yambio_tl1 (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, constrained (the last on the pending row that no longer had a miss, as in the whole run).

The top level has every unit fenced next to its pins, banks and macros (plan, Top regions and
layers), with the write merger in the vertical arm around the centre. Each miss is a row of
`signoff/pending` (`yambio_tl1:*` and the own checks' rows). The RTL is frozen at commit 0a5bcbe,
with later changes whose reasons are recorded (runs/, RTL freeze; Top RTL changes after the
freeze). The picture is `make build/yambio_tl1/reports/6_1_final_wires.png` of the routed top of the
release run's fourth start (commit a200d1d, after its ECO round, with the 2,183 routing violations
still in it): the top's
M2 to M7 wires over the four banks' abstracts, with the top's cells in the 12 um channels (grey).
`doc/images/yambio_tl1_placed.png` is the placed top of the current floorplan (`make top-image` in
a scratch clone of commit a225d67) and `doc/images/yambio_tl1_route_stage.png` its detailed route
with the old derating (30,096 violations).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank (closing ECO rounds, whole run at commit 8ab146a): setup +7.8 ps (SS), +114.5 ps (FF), hold +14.0 ps (SS) and +7.7 ps (FF), the same in all three modes but shift setup; top (fourth start, commit a200d1d): setup -341.0 ps (SS), -181.8 ps (TT), -109.1 ps (FF), hold -6.0 ps (FF), shift hold -11.8 ps (FF) (release run at commit 6e8409d: setup -1,019.5 ps at SS); flat over both levels: setup -344.2 ps (SS), -124.7 ps (FF), hold +1.6 ps (SS), -6.0 ps (FF) | bank: whole run; top: whole run; flat: `make own-checks` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 58.1% routed (release run); outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (routed) | `make own-checks` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,234 at synthesis, 26,907 routed (closing rounds, commit 8ab146a); top 17,907 at synthesis and 25,671 routed (fourth start, commit a200d1d; 25,786 in the release run at commit 6e8409d, 21,701 and 28,689 in the clean rebuild); 133,299 routed over all levels | whole runs; `make top-netlist`, `make top-report` |
| SLVT share | at most 25% of cells | bank 4.47% (closing rounds, commit 8ab146a), top 18.57% (fourth start) | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Hold buffers | under 10% of cell area | bank 6.75% (closing rounds, commit 8ab146a), top 3.18% (fourth start) | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | 672.0 ps (fourth start; 669.9 ps in the release run at commit 6e8409d, 781.6 ps in the clean rebuild) | `make own-checks` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | skew 106.0 ps; tap spread 28.2 ps at SS and 8.9 ps at FF over the tap buffers' outputs and the bank pins (fourth start; 105.5, 27.6 and 10.4 ps in the release run at commit 6e8409d, 299.8 and 26.0 ps in the clean rebuild) | `make own-checks`; `make clock-record` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank 0.63% (fresh clone); top VDD 1.34%, VSS 1.14% against the top's 1.5% (fourth start, two cuts a rail via stack; 1.21% and 1.14% in the release run at commit 6e8409d; the clean rebuild's old grid read 6.13% and 5.90%, runs/, Top static IR drop) | whole runs |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, no router violation, no DRC marker beyond a stock block's, LVS passes; top (clean rebuild): overflow 0 after 35 congestion iterations, 5,438 router violations left by the iteration cap, 51,603 DRC markers; top of the current floorplan (fourth start, commit a200d1d, not signed off): 2,031 overflows after 10 congestion iterations, 439 router violations after six detailed-route iterations, 2,183 routing violations after the ECO round (whole run), 179 DRC markers, 74 shorts in LVS; release run at commit 6e8409d: 2,595 overflows, 2,852 router violations, 5,524 routing violations, 13,314 DRC markers; earlier: 30,096 and 14,022 router violations before the pin-access derating and density | whole runs; stage logs |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | `--only lock,design,bench,coverage,mutants` at commit d526ac2 (the whole run of the top read 29 of 30) |
| Coverage | 90% of lines and branches | bank 100% and 97.5%, top 99.75% and 98.19% | whole runs |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, 27 passed (whole run with `--record` at commit 8ab146a, and in the release run at commits de2db80 and 6e8409d); top SIGNOFF FAIL, 21 passed (fourth start, commit a200d1d, `--record`; 20 passed in the release run at commit 6e8409d) | whole runs |

The bank's figure marked "fresh clone" (IR) comes from `make handoff-bank` in a fresh clone of
commit 4ea5387 and its whole run; the bank's other figures come from its closing rounds' whole run
at commit 8ab146a and the release run. The top's figures marked "fourth start" and the flat ones
come from `make signoff` and then `make signoff-top` in the release clone at commit a200d1d (runs/,
Release run of the current flow, section Fourth start), which wrote the top's row of
runs/signoff.csv; those marked "release run at commit 6e8409d" from its second start; figures marked "clean rebuild" come from
`make -j2 signoff` in a fresh clone of commit 49c9de4 (runs/, Clean rebuild by make signoff) and
are of the earlier RTL and floorplan. `make ci` (run by `.ci/run` with an empty HOME) took 1,198 s
(6 passed) in a fresh clone of commit 3835e08, at the lowest priority beside the top's flow (1,165 s at
commit 2c5def9; 598 s on an idle machine at commit 4533053). The earlier runs are in `runs/`. Figures that rest
on the fakeram and fakeregfile views are estimates, because those views are typical only.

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
| `make ci` | the test command: what CI runs on every landing (1,198 s by `.ci/run` with an empty HOME in a fresh clone of commit 3835e08 beside the top's flow; 598 s on an idle machine at commit 4533053) |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | scan shift simulation through every chain of the placed levels |
| `make function` | sign-off's design and bench checks at both levels |
| `make model` | both Murphi models and their failing variants (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place bank-report` | bank flow through detailed placement, and its timing report |
| `make bank-abstract` | the bank's LEF and Liberty views for the top |
| `make top-place top-report` | top flow through detailed placement |
| `make bank-final bank-gds` | bank through the clock tree, routing, four ECO rounds on the routed database (hold, setup and slew; setup and slew on the first round's wires; the closing round on the SDC read after the extraction; hold) and extraction to GDS |
| `make top-final top-gds` | top through the H-tree stage, routing, one ECO round on the routed database (slew, setup repair with `-max_iterations 300`, hold) and extraction to GDS with the bank's layout merged in |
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

- The top does not route clean. In the fourth start of the release run (commit a200d1d), with two
  cuts a rail via stack, the detailed route ends at 439 router violations after six iterations,
  but the ECO round destroys the wires of 1,401 nets and its route ends at 2,178 after five, with
  2,183 in the whole run's routing check, 179 DRC markers and 74 LVS shorts, in the horizontal arm
  and the west ring's output region (runs/, Release run of the current flow). The global route
  leaves 2,031 overflows after its 10 congestion iterations.
- Setup at the top: -341.0 ps at SS in the whole run. The worst path runs from `l2_fill_data[18]`
  through its input buffer, which has stood 80 um east of its port and its loads since placement
  and drives 74.4 fF; the same net holds the worst slew of the electrical miss (0.892 ns). Why
  the ECO round's repair_design left it has not been traced. Beyond that net, 1,072 endpoints
  miss; the route's extraction read -317.6 ps before the ECO round, worst into the low ROB macro's
  write data, and a planned answer for long buses (repeaters at placed points along the rings and
  arm) is not written yet. The ECO round's setup repair bound (`-max_iterations 300`) does not
  count endpoints; what it counts has not been read.
- The top's ECO round moves its new hold buffers onto their loads before legalization (39 of 244
  stood more than 10 um from their goal, the farthest 23.4 um); it still times new nets without
  their wires. Hold misses by 6.0 ps at FF in func and 11.8 ps at FF in shift.
- The top's clocks: clock slew 82.6 ps at TT on four pins after the leaf split (pending row
  `yambio_tl1:clocks`), insertion 672.0 ps against 595, skew 106.0 ps against 100 and tap spread
  28.2 ps at SS against 20 (own checks).
- A whole `make signoff` from a clean checkout takes longer than one working session: the bank
  took 4 h 28 min from synthesis to its views in the rebuild on a new machine (detailed route 70
  minutes, four ECO rounds 2 h 50 min, the first with two retries on pins without access), and
  the top about five and a half hours more in the fourth start (global-route stage 130 minutes,
  detailed route 69, the ECO round 107 with one retry on a pin without access). Each stage writes
  its database under a temporary name and is kept when its inputs are unchanged, so the run goes
  on from its last finished stage, but a machine that is replaced takes every stage with it.
- The bank passes with thin margins: hold +7.7 ps at FF, under the 10 ps that flat timing was seen
  to take from a block, and FF port register skew 3.7 ps inside its limit. The flow's stages before
  the closing rounds, and the top's ECO stages, still read the SDC before the parasitics, so their
  own reports misjudge the port paths by about 22 ps (runs/, Bank closing ECO rounds).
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
