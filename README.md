# yambio-tl1

yambio-tl1 is the texture L1 cache of one shader core in an automotive safety GPU. Each cycle it
accepts a quad of four texel addresses, looks the texels up in four address-interleaved 16 KB
banks, fetches missing 64-byte lines from the L2 with out-of-order fills, and returns the texels
in request order on a 128-bit port. A CRC-32 over every tile is compared with a reference loaded
by configuration packets, and a mismatch raises the safety flag. It is built in ASAP7 at
1.1 GHz (909 ps) as a top level, `yambio_tl1`, with four copies of one hardened bank partition,
`tl1_bank`, 35 SRAM macros in all.

## Status: release 1.1

Version 1.1 is taken from the release run's routed databases at commit e29f645: the RTL of commit
d9648f3, whose fill router passes a bank only the fills that answer a request outstanding at the
L2 port, and the top's ECO round of commit 8207387. Later commits change only documents and
records. It replaces release 1.0 (commit 3e65c36), because that release's top netlist keeps a
stray fill whose ID names a miss still waiting in the top and gives its data as that request's
texels, and its hand-off SDC set the port budgets against a register chosen before the
parasitics were read.

The bank partition `tl1_bank` is signed off. The top level `yambio_tl1` is not: its misses are
listed below, each with its figure in this release, the best figure of any run, its cause and
the attempts at it, and each stays a row of `signoff/pending`. The release goes out from the
release run's routed databases as they are, with the top's routing violations still in them.

The release run is `make signoff` in a fresh clone with an empty HOME, carried by `git pull` and
8 threads a stage (runs/, Release run of the current flow). Its stages are kept while their
inputs do not change. Its clone was last made afresh on a new machine at commit adaf259, where
the bank was built from synthesis (section Sixth start), and in its eighth start the top was laid
out again from synthesis at commit d9648f3 with the bank's stages kept. Every figure below comes
from that run unless another run is named.

| Level | Whole run (`make signoff`, `--record`) | `make release-check` (`signoff run --release`) |
|---|---|---|
| `tl1_bank` | SIGNOFF PASS tl1_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record | SIGNOFF PASS tl1_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults |
| `yambio_tl1` | SIGNOFF OPEN yambio_tl1 (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record | SIGNOFF FAIL yambio_tl1 (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults |

`make release-check` ran as one command in the release clone, on the same databases and with
runs/signoff.csv as committed, in 28 min 51 s (`-j 8` a level); its `record` check passes at both
levels.

What is signed off: the bank, with setup +7.8 ps at SS (+114.5 ps at FF), hold +14.0 ps at SS and
+7.7 ps at FF in every mode, no slew or capacitance miss, no router violation, DRC and LVS passing,
and IR drop 0.63%. Its views are the ones the top was built with. What is not signed off: the top,
and with it the flat timing over both levels and the top's clock targets. `make own-checks` reads
51 passed and 10 failed: flat setup -400.0 ps at SS (+1.1 ps at FF), flat hold -4.8 ps at FF
(+11.2 ps at SS), setup across the bank boundaries -300.0 ps at SS, insertion 670.3 ps, skew
104.4 ps and tap spread 30.8 ps at SS. The SLVT share (18.02%), hold-buffer area (3.05%),
channels, the bank's utilization and all 18 hand-off reference registers pass.

Misses of the top, by row of `signoff/pending`:

| Row | This release | Best of any run | Cause | Attempts (runs/) |
|---|---|---|---|---|
| `yambio_tl1:slack`, `flat_timing` | setup -400.0 ps at SS (1,282 of 10,941 endpoints, TNS -233.1 ns), -137.4 ps at TT, +1.1 ps at FF; output ports -99.9 ps at SS; hold -16.8 ps at FF, shift hold -29.7 ps at FF; flat setup -400.0 ps at SS, flat hold -4.8 ps at FF, across the bank boundaries -300.0 ps at SS | setup -341.0 ps at SS (fourth start, commit a200d1d); hold -0.9 ps at FF (release 1.0) | the ROB write path, from a response buffer's read pointer through the write merger to the high ROB macro's write mask: its launch clock passes a BUFx2 pad buffer that the ECO round's leaf split loaded with both copies of a leaf buffer (22.4 fF, 129 ps slew), and its capture clock reaches the macro through a BUFx2 at 335 ps slew; the worst hold is at the fill router's input register on `l2_fill_data[241]`; the boundary miss (`fill_ready` out of `u_bank2`) is not traced | Top cells and the ROB write path; Top global route on the regions; Top miss arbiter in the east arm and channel taps; Top write merger in the vertical arm; Top pin access in the channels; Top ECO round, GDS merge and the constant miss ID bit; Release run of the current flow, fourth to eighth starts |
| `yambio_tl1:electrical` | slew over 0.32 ns on 103 pins at SS, worst 0.715 ns at `hold13399/A`; capacitance 48.45 fF against 46.08 fF at `u_coalescer/dispatch_valid` | 12 slew pins (release 1.0); no capacitance miss (fourth start) | not traced in this release; its worst pins are the input of a hold buffer and, at FF, the scan enable pins of ROB entries (0.53 ns) | Top ECO round, GDS merge and the constant miss ID bit; Release run of the current flow, fourth start (hold buffers onto their loads) and fifth start (slow wires split halfway) |
| `yambio_tl1:clocks` | clock slew 73.7 ps at TT on 13 pins against 60 ps (`g_response[0].u_response_buffer/slot_valid[0]`) | this release | not traced in this release; in release 1.0 the miss was a flop on a leaf that the ECO round's leaf split skips, because the leaf also drives pad buffers | Top-level clock tree; Top miss arbiter in the east arm and channel taps; Top ECO round, GDS merge and the constant miss ID bit |
| `yambio_tl1:routing`, `drc`, `lvs` | 4,842 routing violations (3,215 in the horizontal arm around the ROB, 1,588 in the west ring's output region, 39 elsewhere), 415 DRC markers over 15 rules, 42 shorts in LVS | 2,183 violations and 179 DRC markers (fourth start); 42 shorts (this release) | the ECO round's route: the round's 497 new or changed cells lose their nets' wires, its route starts from 18,287 violations and ends at 4,813 after six iterations; the detailed route before it ends at 418 after six, and the global route leaves 2,413 overflows after 10 congestion iterations | Top global route on the regions; Top miss arbiter in the east arm and channel taps; Top write merger in the vertical arm; Top pin access in the channels; Top rail via stacks; Release run of the current flow, fourth to eighth starts |
| `clock_insertion`, `clock_skew`, `tap_spread_slow` | insertion 670.3 ps against 595 ps, skew 104.4 ps against 100 ps, tap spread 30.8 ps at SS against 20 ps (10.3 ps at FF passes) | insertion 669.9 ps (release run at commit 6e8409d); skew 104.4 ps (this release); tap spread 26.0 ps (clean rebuild) | both ends of the skew are bank flops, `u_bank3`'s response queue at 565.9 ps and `u_bank0`'s valid bits at 670.3 ps: the bank's own tree puts its flops about 265 to 361 ps behind a bank pin that arrives at 301.1 to 309.2 ps; the latest tap point is the south-west tap buffer's output at 331.9 ps | Top-level clock tree; Top miss arbiter in the east arm and channel taps (five variants of the tree stage); Top write merger in the vertical arm |

Figures that rest on the fakeram and fakeregfile views are estimates, because those views are
typical only; every top path into or out of an SRAM macro is one of them.

![Routed top level](doc/images/yambio_tl1_routed.png)

The picture is `make build/yambio_tl1/reports/6_1_final_wires.png` of the release's routed top in
the release clone, with the 4,842 routing violations still in it. It shows the top's M2 to M7
wires over the four banks' abstracts, with the top's cells in the 12 um channels (grey).
`doc/images/yambio_tl1_placed.png` is the placed top of the current floorplan (`make top-image` in
a scratch clone of commit a225d67). `doc/images/yambio_tl1_route_stage.png` is its detailed route
with the old derating (30,096 violations). Every unit of the top is fenced next to its pins, banks
and macros (plan, Top regions and layers). The RTL is frozen at commit 0a5bcbe; the changes after
it have their reasons recorded (runs/, RTL freeze; Top RTL changes after the freeze).

Targets of the specification:

| Target | Specification | Measured (release 1.1 unless named) | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank: setup +7.8 ps (SS), +114.5 ps (FF), hold +14.0 ps (SS) and +7.7 ps (FF), the same in all three modes but shift setup; top: setup -400.0 ps (SS), -137.4 ps (TT), +1.1 ps (FF), output ports -99.9 ps (SS), hold +7.9 ps (SS), +1.1 ps (TT), -16.8 ps (FF), shift hold -14.8 ps (SS), -16.4 ps (TT), -29.7 ps (FF) (best: -341.0 ps at SS in the fourth start); flat over both levels: setup -400.0 ps (SS), +1.1 ps (FF), hold +11.2 ps (SS), -4.8 ps (FF); across the bank boundaries setup -300.0 ps (SS) and +55.8 ps (FF), hold +18.2 ps (SS) and +14.0 ps (FF) | bank and top: whole runs; flat: `make own-checks` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 58.1% routed; outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (routed) | `make own-checks` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,234 at synthesis, 26,907 routed; top 18,235 at synthesis and 26,378 routed | whole runs |
| SLVT share | at most 25% of cells | bank 4.47%, top 18.02% | `make own-checks` |
| Hold buffers | under 10% of cell area | bank 6.75%, top 3.05% | `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | 670.3 ps | `make own-checks` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | skew 104.4 ps; tap spread 30.8 ps at SS and 10.3 ps at FF over the tap buffers' outputs and the bank pins | `make own-checks`; `make clock-record` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank 0.63%; top VDD 1.45%, VSS 1.26% against the top's 1.5% | whole runs |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, no router violation, no DRC marker beyond a stock block's, LVS passes; top: 2,413 overflows after 10 congestion iterations, 418 router violations after six detailed-route iterations, 4,813 after the ECO round's route, 4,842 routing violations, 415 DRC markers and 42 shorts in LVS in the whole run | whole runs; stage logs |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | `--only mutants` on the bank at commit ff72134 and on the top at commit e378de5 |
| Coverage | 90% of lines and branches | bank 100% and 97.5%, top 99.78% and 98.44% | whole runs |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, 27 passed (whole run) and 28 passed (`make release-check`); top SIGNOFF OPEN, 22 passed (whole run) and SIGNOFF FAIL, 23 passed (`make release-check`) | whole runs, `make release-check` |

The bank's figures have been the same to the last digit since its closing rounds (whole run at
commit 8ab146a, and every start of the release run), except its power, 51.61 mW in this release
from the top bench's activity. runs/signoff.csv holds both levels' recorded figures from this
release's whole runs. The figures marked "fourth start" come from the same clone at commit
a200d1d, those marked "release run at commit 6e8409d" from its second start, and "clean rebuild"
from `make -j2 signoff` in a fresh clone of commit 49c9de4 (runs/, Clean rebuild by make signoff),
of the earlier RTL and floorplan. The earlier runs are in `runs/`.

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
| `make ci` | the test command: what CI runs on every landing (709 s by `.ci/run` with an empty HOME in a fresh clone of commit e3e1bcb on an otherwise idle machine, "ci: 6 passed, 0 failed") |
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
rebuild of every level from a clean checkout by `make signoff`, and release 1.1, signed off at the
bank and not at the top. The release run was carried over several sessions by its kept stages, and
no uninterrupted `make signoff` from an empty build folder has run within one session.

Open:

- Setup at the top: -400.0 ps at SS on the ROB write path, from
  `g_response[0].u_response_buffer/read_pointer` through the write merger to
  `u_rob/u_ram_high/u_macro/wmask_in[1]`. Its launch clock arrives at 639.9 ps: the ECO round split
  the leaf behind `htree_pad_ne_135`, a BUFx2 pad buffer, and put both copies of the leaf buffer on
  that buffer's output, which then drives 22.4 fF at a 129 ps slew. Its capture clock reaches the
  ROB macro's clock pins through `htree_pad_nw_11`, a BUFx2 that drives 59.7 fF at a 335 ps slew.
  The ECO round's setup repair, by flavor swaps with the HB delay cells left alone, ended its table
  at -289.4 ps with its new nets timed without wires. The output ports miss by -99.9 ps
  (`l2_req_line[31]`, from the miss arbiter's read pointer). After the tree stage the enable paths
  of the fill router's two clock gates read -57.3 and -15.1 ps, from `u_bank0/fill_ready`
  (scratch session, propagated clocks), and the flat run's worst bank-boundary setup is
  `fill_ready` out of `u_bank2` at -300.0 ps at SS; neither has been traced further.
- The top does not route clean. The global route leaves 2,413 overflows after its 10 congestion
  iterations, and the detailed route ends at 418 router violations after six iterations. The ECO
  round then changes 497 cells, whose nets lose their wires; it keeps the wires of the 2,327 nets
  on cells that only changed flavor through the incremental global route, and its route goes from
  18,287 violations to 4,813 after six iterations. The whole run counts 4,842 routing violations
  (3,215 in the horizontal arm around the ROB, 1,588 in the west ring's output region), 415 DRC
  markers over 15 rules and 42 LVS shorts.
- Hold at the top: -16.8 ps at FF in func, at the fill router's input register on
  `l2_fill_data[241]`, and -29.7 ps at FF in shift (34 endpoints). The ECO round moves its new hold
  buffers onto their loads before legalization, but still times new nets without their wires.
- Slew over 0.32 ns on 103 pins at SS, worst 0.715 ns at the input of the hold buffer
  `hold13399`, and at FF the scan enable pins of ROB entries at 0.53 ns; capacitance 48.45 fF at
  `u_coalescer/dispatch_valid` against 46.08 fF. Not traced in this release.
- The top's clocks: clock slew 73.7 ps at TT on 13 pins against 60 ps, the worst at
  `g_response[0].u_response_buffer/slot_valid[0]` (not traced). Insertion is 670.3 ps against 595,
  skew 104.4 ps against 100, and tap spread 30.8 ps at SS against 20 (own checks). The ECO round's
  leaf split skips a leaf that also drives pad buffers, and when it splits a leaf behind a pad
  buffer it loads that pad buffer with the copies.
- The top's Liberty views give some `min_clock_tree_path` values above the `max_clock_tree_path`
  ones: the fall values at SS (496.6 ps) and TT (394.9 ps) and both values at FF (321.8 and
  336.6 ps against a max of 206.4 and 223.0 ps). Earlier runs' views had the same at SS and FF.
  The cause has not been traced; doc/integration.rst tells the chip to take the early clock
  arrival from the clock record.
- A whole `make signoff` from a clean checkout takes longer than one working session: the bank
  took 4 h 28 min from synthesis to its views in the rebuild on a new machine (detailed route 70
  minutes, four ECO rounds 2 h 50 min, the first with two retries on pins without access), and
  the top 4 h 49 min in the eighth start from synthesis to its whole run (global-route stage 103
  minutes, detailed route 41, ECO round 76). Each stage writes its database under a temporary
  name and is kept when its inputs are unchanged, so the run goes on from its last finished stage,
  but a machine that is replaced takes every stage with it.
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
- Only the top bench's `reset` case checks that a scrubber keeps its place over a stop, in one
  bank and at one set. With the scrubber's set register cleared on every cycle out of reset in a
  scratch copy of the RTL, that run fails and the bank's own bench still passes (runs/, Scrubber
  place over a stop).
- The bank's own bench counts only for coverage and mutants, as the sign-off command defines an
  extra bench; its bench check runs the top-level bench alone.
