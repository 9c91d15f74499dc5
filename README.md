# yambio-tl1

yambio-tl1 is the texture L1 cache of one shader core in an automotive safety GPU. Each cycle it
accepts a quad of four texel addresses, looks the texels up in four address-interleaved 16 KB
banks, fetches missing 64-byte lines from the L2 with out-of-order fills, and returns the texels
in request order on a 128-bit port. A CRC-32 over every tile is compared with a reference loaded
by configuration packets, and a mismatch raises the safety flag. It is built in ASAP7 at
1.1 GHz (909 ps) as a top level, `yambio_tl1`, with four copies of one hardened bank partition,
`tl1_bank`, 35 SRAM macros in all.

## Status: release 1.0

Version 1.0 is taken from commit 3e65c36, and tag v1.0 marks the commit that records it. The bank partition `tl1_bank` is signed off. The top
level `yambio_tl1` is not: its misses are listed below, each with its best figure, its cause and
the attempts at it, and each stays a row of `signoff/pending`. The release goes out from the
release run's routed databases, as they are.

After release 1.0 the top's RTL changed twice, both times in how it treats a stray fill. The fill
router now decides, for the edge at which a fill's beat 0 is taken at the L2 port, whether the
fill answers a request outstanding there, and passes a bank only answers (runs/, Stray fills for
misses still in the top, and Stray fills held in the top). The hand-off SDC is now written for
each mode and corner, with the register that sign-off picks at that corner. Release 1.0's
netlist, GDS and views have none of these changes. The layout of the current RTL runs in a
release clone on a new machine (runs/, Release run of the current flow, sections Sixth start to
Eighth start). There the bank, rebuilt from synthesis, reads SIGNOFF PASS with the same figures.
The top was laid out again from synthesis at commit d9648f3, with the ECO round of commit
8207387, and its whole run reads:

| Level | Whole run (`make signoff`, `--record`), eighth start |
|---|---|
| `tl1_bank` | SIGNOFF PASS tl1_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record |
| `yambio_tl1` | SIGNOFF OPEN yambio_tl1 (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record |

Its top reads setup -400.0 ps at SS (TNS -233.1 ns) on the ROB write path, hold -16.8 ps at FF
and -29.7 ps in shift at FF, slew over the limit on 103 pins, clock slew 73.7 ps at TT, 4,842
routing violations, 415 DRC markers and 42 shorts. `make own-checks` reads 51 passed and 10
failed: flat setup -400.0 ps at SS and +1.1 ps at FF, flat hold -4.8 ps at FF, setup across the
bank boundaries -300.0 ps at SS, insertion 670.3 ps, skew 104.4 ps and tap spread 30.8 ps at SS.
The top's nine hand-off reference registers now match those of its whole run, and the SLVT share
(18.02%) and hold-buffer area (3.05%) pass. That is worse than release 1.0 on setup, hold, slew,
the route and the bank-boundary setup, and better on shorts, clock slew and flat setup at FF
(runs/, Release run of the current flow, section Eighth start; the clock record in runs/ is this
run's). The tables below stay release 1.0's, the release that goes out.
`make release-check` on the new layout reads SIGNOFF PASS tl1_bank: 28 passed, and SIGNOFF FAIL
yambio_tl1 (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical,
record. The `record` check failed because the release clone's runs/signoff.csv had been put back
to release 1.0's figures before the command ran; the committed file holds this run's. Its routed top is
`doc/images/yambio_tl1_routed_eighth.png` (`make build/yambio_tl1/reports/6_1_final_wires.png` in
the release clone), with the 4,842 routing violations still in it.

The release run is `make signoff` in a fresh clone with an empty HOME, carried by `git pull` and
8 threads a stage (runs/, Release run of the current flow). It was started from synthesis on a new
machine at commit 03ae032. Its stages are kept while their inputs do not change, and over three
sessions it ran to commit 3e65c36, which changed only the top's ECO round (section Fifth start).
Every figure below comes from that run at commit 3e65c36 unless another run is named.

| Level | Whole run (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `tl1_bank` | SIGNOFF PASS tl1_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record | SIGNOFF PASS tl1_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults |
| `yambio_tl1` | SIGNOFF OPEN yambio_tl1 (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record | SIGNOFF FAIL yambio_tl1 (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults |

The two `--release` runs are the two commands of `make release-check`, each run alone at `-j 4`
with its own `--out`, beside the flow. `make release-check` itself was not run as one command.

What is signed off: the bank, with setup +7.8 ps at SS (+114.5 ps at FF), hold +14.0 ps at SS and
+7.7 ps at FF in every mode, no slew or capacitance miss, no router violation, DRC and LVS passing,
and IR drop 0.63%. Its views are the ones the top was built with. What is not signed off: the top,
and with it the flat timing over both levels and the top's clock targets. `make own-checks` reads 30 passed and 13 failed: flat setup -346.3 ps at SS and -120.6 ps at FF, flat hold +5.2 ps at SS and -0.9 ps at FF (in every mode), setup across the bank boundaries -116.2 ps at SS, insertion 670.8 ps, skew 106.0 ps and tap spread 29.6 ps at SS. The SLVT share (20.10%), hold-buffer area (3.17%), channels and the bank's utilization pass.

Misses of the top, by row of `signoff/pending`:

| Row | Best figure (run) | Cause | Attempts (runs/) |
|---|---|---|---|
| `yambio_tl1:slack`, `flat_timing` | setup -341.0 ps at SS, TNS -158.1 ns (fourth start, commit a200d1d); -343.9 ps, TNS -128.4 ns, hold -0.9 ps at FF and shift hold -12.0 ps at FF in the release (flat: setup -346.3 ps at SS, -120.6 ps at FF, hold -0.9 ps at FF) | the ECO round's setup repair swaps the tree-stage hold buffers on the L2 fill data nets from HB4xp67_R to BUFx4_SL, so those nets are laid again, over up to 505 um of wire (86 um in the detailed route); behind them, the ROB write path at -273.7 ps and about a thousand endpoints on the long buses of the horizontal arm | Top cells and the ROB write path; Top global route on the regions; Top miss arbiter in the east arm and channel taps; Top write merger in the vertical arm; Top pin access in the channels; Top ECO round, GDS merge and the constant miss ID bit; Release run, fourth and fifth starts |
| `yambio_tl1:electrical` | slew over 0.32 ns on 12 pins, capacitance on one pin at 49.4 fF against 46.1 fF (release); 125 slew pins and no capacitance miss in the fourth start | the same rebuilt fill data nets (0.857 ns), and split buffers that legalization put up to 69 um from their halfway point | Top ECO round, GDS merge and the constant miss ID bit; Release run, fourth start (hold buffers onto their loads) and fifth start (slow wires split halfway) |
| `yambio_tl1:clocks` | clock slew 82.6 ps at TT on four pins (fourth start); 87.3 ps on five in the release, against 60 ps | one response-buffer flop 102 um from its leaf buffer, on a leaf whose other loads are pad buffers, which the ECO round's leaf split skips | Top-level clock tree; Top miss arbiter in the east arm and channel taps; Top ECO round, GDS merge and the constant miss ID bit |
| `yambio_tl1:routing`, `drc`, `lvs` | 2,183 routing violations, 179 DRC markers and 74 shorts (fourth start); 4,009, 399 and 64 in the release | the ECO round's route: the detailed route before it ends at 439 violations, and the round destroys the wires of 880 to 1,401 nets in the horizontal arm and the west ring, whose global route had 2,031 overflows | Top global route on the regions; Top miss arbiter in the east arm and channel taps; Top write merger in the vertical arm; Top pin access in the channels; Top rail via stacks; Release run, fourth and fifth starts |
| `clock_insertion`, `clock_skew`, `tap_spread_slow` | insertion 670.8 ps against 595 ps, skew 106.0 ps against 100 ps (release); tap spread 27.6 ps at SS against 20 ps (release run at commit 6e8409d), 29.6 ps in the release | both ends of the skew are bank flops, `u_bank3`'s response queue at 564.8 ps and `u_bank0`'s valid bits at 670.8 ps: the bank's own tree puts its flops 265 to 361 ps behind a bank pin that arrives at 300.1 to 309.7 ps; the latest tap point is the south-west tap buffer's output (329.7 ps), which drives 82.3 fF (the fourth start's SS path report; the release's reports give 9.2 to 27.6 fF at the other three taps) | Top-level clock tree; Top miss arbiter in the east arm and channel taps (five variants of the tree stage); Top write merger in the vertical arm |

Figures that rest on the fakeram and fakeregfile views are estimates, because those views are
typical only; every top path into or out of an SRAM macro is one of them.

The release's top is a step back from the fourth start on the route and a step forward on timing.
Its ECO round limits setup repair to flavor swaps and splits slow routed wires halfway. That gains
53 ps on the ROB write path, takes the slew miss from 125 pins to 12, setup TNS from -158.1 to
-128.4 ns and hold from -6.0 to -0.9 ps. The route gets worse, from 2,183 violations to 4,009,
and the worst setup does not move. The release is taken from this run and not from the fourth
start, whose route is cleaner, because `make` at commit 3e65c36 rebuilds this run's databases and
the fourth start's flow is no longer the committed one. CI (`.ci/run` with an empty HOME, fresh
clone of commit 3e65c36, at the lowest priority beside the flow) printed "ci: 6 passed, 0 failed"
in 1,073 s.

![Routed top level](doc/images/yambio_tl1_routed.png)

The picture is `make build/yambio_tl1/reports/6_1_final_wires.png` of the release's routed top,
with the 4,009 routing violations still in it. It shows the top's M2 to M7 wires over the four
banks' abstracts, with the top's cells in the 12 um channels (grey).
`doc/images/yambio_tl1_placed.png` is the placed top of the current floorplan (`make top-image` in
a scratch clone of commit a225d67). `doc/images/yambio_tl1_route_stage.png` is its detailed route
with the old derating (30,096 violations). Every unit of the top is fenced next to its pins, banks
and macros (plan, Top regions and layers). The RTL is frozen at commit 0a5bcbe; the changes after
it have their reasons recorded (runs/, RTL freeze; Top RTL changes after the freeze).

Targets of the specification:

| Target | Specification | Measured (release run at commit 3e65c36 unless named) | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank: setup +7.8 ps (SS), +114.5 ps (FF), hold +14.0 ps (SS) and +7.7 ps (FF), the same in all three modes but shift setup; top: setup -343.9 ps (SS), -179.9 ps (TT), -104.8 ps (FF), hold -0.9 ps (FF), shift hold -12.0 ps (FF) (fourth start: -341.0 ps at SS; release run at commit 6e8409d: -1,019.5 ps); flat over both levels: setup -346.3 ps (SS), -120.6 ps (FF), hold +5.2 ps (SS), -0.9 ps (FF); across the bank boundaries setup -116.2 ps (SS) and +63.5 ps (FF), hold +20.8 ps (SS) and +16.0 ps (FF) | bank and top: whole runs; flat: `make own-checks` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 58.1% routed; outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (routed) | `make own-checks` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,234 at synthesis, 26,907 routed; top 17,907 at synthesis and 25,850 routed (25,671 in the fourth start, 21,701 and 28,689 in the clean rebuild of earlier RTL) | whole runs; `make top-netlist`, `make top-report` |
| SLVT share | at most 25% of cells | bank 4.47%, top 20.10% | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Hold buffers | under 10% of cell area | bank 6.75%, top 3.17% | bank: `make build/checks/cells_tl1_bank.result`; top: `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | 670.8 ps (fourth start 672.0 ps, clean rebuild 781.6 ps) | `make own-checks` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | skew 106.0 ps; tap spread 29.6 ps at SS and 9.9 ps at FF over the tap buffers' outputs and the bank pins (fourth start: 106.0, 28.2 and 8.9 ps; release run at commit 6e8409d: 105.5, 27.6 and 10.4 ps) | `make own-checks`; `make clock-record` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank 0.63%; top VDD 1.34%, VSS 1.14% against the top's 1.5% (two cuts a rail via stack; the clean rebuild's old grid read 6.13%, runs/, Top static IR drop) | whole runs |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, no router violation, no DRC marker beyond a stock block's, LVS passes; top: 2,031 overflows after 10 congestion iterations, 439 router violations after six detailed-route iterations, 4,009 routing violations after the ECO round, 399 DRC markers, 64 shorts in LVS (fourth start: 2,183, 179 and 74; clean rebuild of the earlier floorplan: 5,438 router violations, 51,603 DRC markers) | whole runs; stage logs |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | `--only mutants` on the bank at commit ff72134 and on the top at commit e378de5 |
| Coverage | 90% of lines and branches | bank 100% and 97.5%, top 99.75% and 98.19% | whole runs |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, 27 passed (whole run) and 28 passed (`--release`); top SIGNOFF OPEN, 22 passed (whole run) and SIGNOFF FAIL, 23 passed (`--release`) | whole runs, `signoff run --release` |

The bank's figures are those of its whole run in the release run; they have been the same to the
last digit since its closing rounds (whole run at commit 8ab146a, the release run at commits
de2db80, 6e8409d, a200d1d, 3e65c36 and d9648f3, except its power, 51.61 mW at d9648f3 from the
new bench's activity). runs/signoff.csv holds both levels' recorded figures from the release
run's eighth start at commit d9648f3; release 1.0's are in it at commit 3e65c36. The figures marked "fourth start" come from the same
clone at commit a200d1d, those marked "release run at commit 6e8409d" from its second start, and
those marked "clean rebuild" from `make -j2 signoff` in a fresh clone of commit 49c9de4 (runs/,
Clean rebuild by make signoff), of the earlier RTL and floorplan. The earlier runs are in `runs/`.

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
| `make ci` | the test command: what CI runs on every landing (1,359 s by `.ci/run` with an empty HOME in a fresh clone of commit 29d9700 at nice 10 beside the top's ECO round, "ci: 6 passed, 0 failed"; 598 s on an idle machine at commit 4533053) |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | scan shift simulation through every chain of the placed levels |
| `make function` | sign-off's design and bench checks at both levels |
| `make model` | both Murphi models and their failing variants (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place bank-report` | bank flow through detailed placement, and its timing report |
| `make bank-abstract` | the bank's LEF and Liberty views for the top |
| `make top-place top-report` | top flow through detailed placement |
| `make bank-final bank-gds` | bank through the clock tree, routing, four ECO rounds on the routed database (hold, setup and slew; setup and slew on the first round's wires; the closing round on the SDC read after the extraction; hold) and extraction to GDS |
| `make top-final top-gds` | top through the H-tree stage, routing, one ECO round on the routed database (long clock leaves split, slew repair, slow routed wires split halfway, setup repair by threshold flavor swaps with `-max_iterations 300`, the HB delay cells left alone, hold repair with the buffers moved onto their loads, the wires of nets on cells that only changed flavor kept through the incremental global route, guides over the pins of nets whose stored guides do not join them, six route iterations) and extraction to GDS with the bank's layout merged in |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode and corner of both levels in `build/handoff/`, with a README in each level's folder |
| `make own-checks` | flat timing of both levels, insertion, skew, tap spread, hold-buffer and SLVT shares, utilization and channels, and the hand-off SDC's reference registers against those of each level's sign-off run |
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
record of the routed top, the miss arbiter's output queue, coverage in CI, RTL freeze, a
rebuild of every level from a clean checkout by `make signoff`, and release 1.0, signed off at the
bank and not at the top. The release run was carried over three sessions by its kept stages, and
no uninterrupted `make signoff` from an empty build folder has run within one session.

Open:

- The layout of the current RTL (commit d9648f3, ECO round of commit 8207387) ran to its whole
  run (above), and none of the top's misses closed. The ECO round now keeps the wires of 2,327
  nets whose cells only changed flavor and leaves the HB delay cells out of setup repair, so its
  route started from 18,287 violations (47,567 in the seventh start), but it ended at 4,813
  after six iterations. The worst setup path's launch clock goes through a pad buffer that the
  round's clock leaf split loaded with both copies of the leaf buffer (22.4 fF, 129 ps slew),
  and its capture clock reaches the ROB macro through a BUFx2 at 335 ps slew. After the tree
  stage the enable paths of the fill router's two clock gates read -57.3 and -15.1 ps, from
  `u_bank0/fill_ready` (scratch session, propagated clocks).
- The top does not route clean. The detailed route ends at 439 router violations after six
  iterations, but the ECO round lays many nets again. Its route ends at 4,004 violations in the
  release (2,178 in the fourth start) after the round destroyed the wires of 880 nets (1,401
  before), and the whole run counts 4,009 routing violations, 399 DRC markers and 64 LVS shorts, in
  the horizontal arm and the west ring (runs/, Release run of the current flow, section Fifth
  start). The global route leaves 2,031 overflows after its 10 congestion iterations.
- Setup at the top: -343.9 ps at SS in the whole run. The worst paths run from the L2 fill data
  ports. The ECO round's setup repair, limited to flavor swaps, still takes the tree stage's
  hold buffers on them from HB4xp67_R to BUFx4_SL, which the round counts as a changed cell, so
  their nets lose their wires. Its route then lays them over up to 505 um of wire, 252 um of it on
  M7, where the detailed route had 86 um. The swap took 216 of the tree stage's 1,139 hold buffers,
  and it also takes away the delay they were placed for. Behind them come the ROB write path at -273.7 ps and about a thousand
  endpoints on the long buses of the horizontal arm. The ECO round's setup repair bound
  (`-max_iterations 300`) does not count endpoints, and what it counts has not been read. The slow
  wire splits stand up to 69 um from their halfway point where that point falls on a macro.
- The top's ECO round moves its new hold buffers onto their loads before legalization (43 of 243
  stood more than 10 um from their goal, the farthest 23.4 um). It still times new nets without
  their wires. Hold misses by 0.9 ps at FF in func and 12.0 ps at FF in shift.
- The top's clocks: clock slew 87.3 ps at TT on five pins, at a response-buffer flop 102 um from
  its leaf buffer on a leaf that the round's split skips (pending row `yambio_tl1:clocks`).
  Insertion is 670.8 ps against 595, skew 106.0 ps against 100, and tap spread 29.6 ps at SS
  against 20 (own checks).
- The top's Liberty views give some `min_clock_tree_path` values above the `max_clock_tree_path`
  ones (SS fall 501.8 ps; FF 325.6 and 341.0 ps against a max of 206.9 and 223.8 ps). The fourth
  start's views had the same at SS and in the FF fall value, and a second session of the same
  command wrote the same FF view again. The cause has not been traced; doc/integration.rst tells
  the chip to take the early clock arrival from the clock record.
- The ECO round's leaf split skips a leaf that also drives pad buffers, and the clock slew miss
  sits on such a leaf. The setup repair's swap of hold buffers to BUFx4_SL rebuilds the fill data
  nets, and the route then lays them 5.8 times as long. A scratch session that ran the round's repair steps on the route's
  database showed the swap after setup repair and not after the slew repair. Neither has an attempt yet; keeping the hold buffers out of setup repair, as the
  bank's closing round keeps its delay cells, is the next one.
- A whole `make signoff` from a clean checkout takes longer than one working session: the bank
  took 4 h 28 min from synthesis to its views in the rebuild on a new machine (detailed route 70
  minutes, four ECO rounds 2 h 50 min, the first with two retries on pins without access), and
  the top about five and a half hours more in the fourth start (global-route stage 130 minutes,
  detailed route 69, the ECO round 107 with one retry on a pin without access; 109 minutes without
  a retry at commit 3e65c36). Each stage writes
  its database under a temporary name and is kept when its inputs are unchanged, so the run goes
  on from its last finished stage, but a machine that is replaced takes every stage with it.
- The bank passes with thin margins: hold +7.7 ps at FF, under the 10 ps that flat timing was seen
  to take from a block, and FF port register skew 3.7 ps inside its limit. The flow's stages before
  the closing rounds, and the top's ECO stages, still read the SDC before the parasitics, so their
  own reports misjudge the port paths by about 22 ps (runs/, Bank closing ECO rounds).
- Surviving mutants. In the top's mutant run at commit e378de5 (`signoff run --only
  lock,design,bench,coverage,mutants`, 30 of 30 and 19 of 20 control mutants caught) the one
  survivor is the bank's `fill_ok` stuck at 1. The top passes a bank only answers, so no top-level
  run can reach it. With the mutant written into a scratch copy of the RTL, the bank's own bench
  fails it in its `reset` and both `traffic` runs. The bank's mutant run at commit ff72134 did not
  draw it. Its one survivor is, as before, the fill buffer's tag register loading on every cycle
  instead of on `fill_accept`. The register is read only while its fill is pending or draining,
  when `fill_ready` is low and the primary keeps its PRQ entry, so no request sent with a credit
  can change what it loads. The bank's bench at its own ports catches `breq_ready` stuck at 1,
  which the top hides behind its reset hold.
- The rule that no bank port offers or accepts a transfer while the logic behind it is in reset is
  held by an assertion in the top's RTL, which runs in every RTL simulation of the top's bench and
  fails in the reset and random runs of the RTL before commit afce45a. It is not proven formally
  and is not part of the gate-level runs. The top's registers that drive `breq_valid`,
  `bresp_ready`, `miss_ready` and `fill_valid` are now reset one edge ahead of the control behind
  them (yambio-tl1 interface, section Reset at the bank ports); every run of the top's physical
  flow from commit 03ae032 on, the release run's among them, has that change. The bank's own late cycle (its outputs in the cycle after
  the edge that samples `rst_n` low) is checked by the bank bench's `reset` run and never meets a
  transfer inside the top.
- The ROB's side queue works only at a power-of-two depth, because its pointers wrap at the width
  that holds the depth. The design uses 16 places; copies with 10 and 12 returned other entries'
  texels (runs/, Review of the top RTL changes).
- The bank's own bench counts only for coverage and mutants, as the sign-off command defines an
  extra bench; its bench check runs the top-level bench alone.
