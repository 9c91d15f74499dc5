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

The release clone's databases were lost with the machine they stood on, and `make signoff` was
started again from synthesis in a new fresh clone with an empty HOME (commit 03ae032, carried to
4871f62 by `git pull` before any top stage; runs/, Release run of the current flow, section
Rebuild on a new machine). Built from synthesis to its last ECO round in one run for the first
time (4 h 28 min at 8 threads a stage), the bank's whole run there reads SIGNOFF PASS tl1_bank (27
passed) with every figure of runs/signoff.csv as before, to the last digit: setup +7.8 ps, hold
+7.7 ps, and `signoff run --release` on it reads SIGNOFF PASS tl1_bank (28 passed). The top's
stages of that run had passed the tree stage (setup -120.3 ps and hold +7.7 ps with placement
parasitics, as in the earlier release run) and were in the global-route stage when this README was
written; that run stops with the session. The top's figures below are still those of the release run at commit 6e8409d, which came before
the changes of the records Top ECO round, GDS merge and the constant miss ID bit, and Top rail via
stacks.

The top is not signed off, and release 1.0 has not been taken. The release run (`make signoff` in
a fresh clone with an empty HOME, carried by `git pull`, 8 threads a stage) rebuilt the top from
synthesis on the closed bank and routed it, but its ECO round ended with the top at -1,007.4 ps:
a hold buffer that the round put on an L2 fill port was legalized far from its pin and drives
68.9 fF (runs/, Release run of the current flow). With M2 to M4 derated for pin access and a
placement density of 0.63 together, the top's detailed route ends at 2,852 router violations
after six iterations in 48 minutes, against 14,022 in 86 minutes before, and the extracted route
reads -349.4 ps (runs/, Top pin access in the channels). A third of what is left lies on the
columns where the M7 straps' via stacks cross the rails; with two cuts a stack, a scratch probe
left 4,025 after three iterations against 8,913 (runs/, Top rail via stacks). That change waits
until release 1.0 has been taken from the release run, whose stages from the grid on it would
rebuild. Release 1.0 was not taken from this run: two of its misses (the unconstrained registers
below and the far hold buffers) have no recorded attempt yet, and its route before the ECO round
had half the violations of its final one, so it is not the best routed database.

The top's whole run in the release run (`make signoff-top`, commit 6e8409d) reads SIGNOFF FAIL
(20 passed): it fails `constrained` on four top registers behind the bank's constant `miss_id[5]`,
and `ir` only because the pending row for the drop no longer had a miss (VDD 1.21%, VSS 1.14%
against 1.5%; the row is gone); routing (5,524), DRC (13,314 markers against 51,603 in the clean
rebuild), LVS (the merged GDS's bank cell), slack, clock slew and electrical are open. Its clock
record puts the tap buffers' outputs and the bank pins within 27.6 ps at SS (limit 20 ps) and 10.4
ps at FF, and the worst hold across a bank boundary at +21.2 ps (runs/, Clock record). Its own checks (`make own-checks`) read 33 passed and 10 failed: flat setup -1,021.2 ps at SS
and -549.1 ps at FF, flat hold +18.9 ps at SS and +8.6 ps at FF (shift +27.0 and +9.8 ps),
insertion 669.9 ps against 595, skew 105.5 ps against 100 and tap spread 27.6 ps at SS; the SLVT
share (19.08%), hold-buffer area (3.16%), channels and the bank's utilization pass.

The top level has every unit fenced next to its pins, banks and macros (plan, Top regions and
layers), with the write merger in the vertical arm around the centre. Each miss is a row of
`signoff/pending` (`yambio_tl1:*` and the own checks' rows). The RTL is frozen at commit 0a5bcbe,
with later changes whose reasons are recorded (runs/, RTL freeze; Top RTL changes after the
freeze). The picture is `make build/yambio_tl1/reports/6_1_final_wires.png` of the release run's routed
top (commit 6e8409d, after its ECO round, with the 5,524 routing violations still in it): the top's
M2 to M7 wires over the four banks' abstracts, with the top's cells in the 12 um channels (grey).
`doc/images/yambio_tl1_placed.png` is the placed top of the current floorplan (`make top-image` in
a scratch clone of commit a225d67) and `doc/images/yambio_tl1_route_stage.png` its detailed route
with the old derating (30,096 violations).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank (closing ECO rounds, whole run at commit 8ab146a): setup +7.8 ps (SS), +114.5 ps (FF), hold +14.0 ps (SS) and +7.7 ps (FF), the same in all three modes but shift setup; top (release run, commit 6e8409d): setup -1,019.5 ps (SS), -707.2 ps (TT), -535.5 ps (FF), hold -1.0 ps (FF), shift hold -16.4 ps (FF); flat over both levels: setup -1,021.2 ps (SS), -549.1 ps (FF), hold +18.9 ps (SS), +8.6 ps (FF) | bank: whole run; top: whole run; flat: `make own-checks` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 58.1% routed (release run); outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (routed) | `make own-checks` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,234 at synthesis, 26,907 routed (closing rounds, commit 8ab146a); top 17,907 at synthesis and 25,786 routed (release run, commit 6e8409d; 21,701 and 28,689 in the clean rebuild); 133,414 routed over all levels | whole runs; `make top-netlist`, `make top-report` |
| SLVT share | at most 25% of cells | bank 4.47% (closing rounds, commit 8ab146a), top 19.08% (release run) | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Hold buffers | under 10% of cell area | bank 6.75% (closing rounds, commit 8ab146a), top 3.16% (release run) | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | 669.9 ps at the latest bank flop, top flops 571.8 to 650.4 ps (release run; 781.6 ps in the clean rebuild) | `make own-checks` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | skew 105.5 ps; tap spread 27.6 ps at SS and 10.4 ps at FF over the tap buffers' outputs and the bank pins (release run; 299.8 and 26.0 ps in the clean rebuild) | `make own-checks`; `make clock-record` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank 0.63% (fresh clone); top VDD 1.21%, VSS 1.14% against the top's 1.5% (release run; the clean rebuild's old grid read 6.13% and 5.90%, runs/, Top static IR drop) | whole runs |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, no router violation, no DRC marker beyond a stock block's, LVS passes; top (clean rebuild): overflow 0 after 35 congestion iterations, 5,438 router violations left by the iteration cap, 51,603 DRC markers; top of the current floorplan (release run, commit 6e8409d, not signed off): 2,595 overflows after 10 congestion iterations, 2,852 router violations after six detailed-route iterations, 5,524 routing violations after the ECO round (whole run), 13,314 DRC markers; earlier: 30,096 and 14,022 router violations before the pin-access derating and density | whole runs; stage logs |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | `--only lock,design,bench,coverage,mutants` at commit d526ac2 (the whole run of the top read 29 of 30) |
| Coverage | 90% of lines and branches | bank 100% and 97.5%, top 99.75% and 98.19% | whole runs |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, 27 passed (whole run with `--record` at commit 8ab146a, and in the release run at commits de2db80 and 6e8409d); top SIGNOFF FAIL, 20 passed (release run, commit 6e8409d, `--record`) | whole runs |

The bank's figure marked "fresh clone" (IR) comes from `make handoff-bank` in a fresh clone of
commit 4ea5387 and its whole run; the bank's other figures come from its closing rounds' whole run
at commit 8ab146a and the release run. The top's figures marked "release run" and the flat ones
come from `make signoff` in the release clone at commit 6e8409d (runs/, Release run of the current
flow), which wrote the top's row of runs/signoff.csv; figures marked "clean rebuild" come from
`make -j2 signoff` in a fresh clone of commit 49c9de4 (runs/, Clean rebuild by make signoff) and
are of the earlier RTL and floorplan. `make ci` (run by `.ci/run` with an empty HOME) took 1,165 s
(6 passed) in a fresh clone of commit 2c5def9, at the lowest priority beside the top's flow (1,153 s at
commit 03ae032 beside the bank's) (598 s
on an idle machine at commit 4533053). The earlier runs are in `runs/`. Figures that rest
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
| `make ci` | the test command: what CI runs on every landing (1,165 s by `.ci/run` with an empty HOME in a fresh clone of commit 2c5def9 beside the top's flow; 598 s on an idle machine at commit 4533053) |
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

- The top does not route clean. With M2 to M4 derated for pin access and a placement density of
  0.63, the detailed route ends at 2,852 router violations, and the ECO round's route at 5,537
  (runs/, Release run of the current flow), most of them in the ROB's stretch of the west arm. A
  third lie on the via stacks under the M7 straps; two cuts a stack halved the router's
  violations in a scratch probe (runs/, Top rail via stacks), and that change waits until release
  1.0 has been taken from the release run. Setup reads -349.4 ps on the extracted route, worst into
  the low ROB macro's write data; a planned answer for long buses (repeaters at placed points along
  the rings and arm) is not written yet.
- The top's ECO round mends hold with buffers that it times without their wires, and legalization
  can then place them far from their pins: in the release run one on an L2 fill port drives
  68.9 fF, and the top reads -1,019.5 ps at SS where the round's repair had left -309.4 ps. Its
  setup repair's bound (`-max_iterations 300`) does not count endpoints, as the top's ECO wrapper
  said until this record; what it counts has not been read.
- A whole `make signoff` from a clean checkout takes longer than one working session: the bank
  took 4 h 28 min from synthesis to its views in the rebuild on a new machine (detailed route 70
  minutes, four ECO rounds 2 h 50 min, the first with two retries on pins without access), and
  the top about five hours more (global-route stage 110 minutes, detailed route 48, the ECO round
  about 40 with one retry). Each stage writes its database under a temporary name and is kept when
  its inputs are unchanged, so the run goes on from its last finished stage, but a machine that is
  replaced takes every stage with it.
- Four top registers (`u_miss_arbiter/g_held[*].id_q[5]`) were unconstrained in the release run,
  since the bank drives `miss_id[5]` from a tie cell and its timing views have no arc from that
  pin (pending row `yambio_tl1:constrained`). The top's constraints now hold that pin at 0 by case
  analysis; no whole run has read it yet.
- The bank passes with thin margins: hold +7.7 ps at FF, under the 10 ps that flat timing was seen
  to take from a block, and FF port register skew 3.7 ps inside its limit. The flow's stages before
  the closing rounds, and the top's ECO stages, still read the SDC before the parasitics, so their
  own reports misjudge the port paths by about 22 ps (runs/, Bank closing ECO rounds).
- The top's other misses in the release run's whole run, each a row of `signoff/pending`: clock
  slew at TT on 13 pins, slew on 146 pins and capacitance on 11, all at the ECO round's far hold
  buffers, LVS (the merged GDS's bank cell is not drawn as in the bank's own GDS) and DRC
  (13,314 markers, mostly M4 width and spacing in the channels). The top's IR drop now passes with the new grid (VDD 1.21%, VSS 1.14% against 1.5%).
  Flat setup (-1,021.2 ps), insertion (669.9 ps), skew (105.5 ps) and tap spread at SS (27.6
  ps) miss in the release run's own checks.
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
