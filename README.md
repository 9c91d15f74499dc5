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

Both levels are routed to GDS with their hand-off views, and each has had a whole `signoff run`
in every mode; neither is signed off. The bank partition `tl1_bank` reads SIGNOFF OPEN with 22
checks passed (misses in `signoff/pending`). The top level `yambio_tl1` is a first, dirty pass that
reads SIGNOFF OPEN with 19 checks passed: its detailed route was stopped after six iterations
with 6,757 violations in the crowded spine, its clock misses insertion and skew, and slack,
clocks, electrical, crossings, IR drop, routing, DRC, LVS and gate-level simulation are open
(rows `yambio_tl1:*`, and the own checks' rows, in `signoff/pending`). The RTL is frozen at commit 0a5bcbe, with one later change
whose reason is recorded (runs/, RTL freeze). The picture is
`make build/yambio_tl1/reports/6_1_final_wires.png` of the routed top: the top's M2 to M7 wires
over the four banks' abstracts, with the top's cells in the 12 um channels (grey).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank: setup -67.5 ps, hold -26.9 ps (SS) and -38.4 ps (FF), same in all three modes; top: setup -452.3 ps (SS) and -104.1 ps (FF), hold -95.3 ps (SS) and -142.9 ps (FF); flat over both levels: setup -636.0 ps, hold -142.9 ps | bank: whole run; top: whole run; flat: `make own-checks` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 57.4% routed; outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (routed) | `make own-checks` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,208 at synthesis, 26,080 routed; top 21,837 at synthesis, 28,715 placed and routed | signoff figures |
| SLVT share | at most 25% of cells | bank 4.24%, top 12.27% (routed) | `make own-checks` |
| Hold buffers | under 10% of cell area | bank 5.63%, top 7.72% (routed) | `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | 796.8 ps (ROB entry 7, behind a clock gate whose leaf net has a 703 ps slew); bank flops 494.3 to 626.9 ps | `make own-checks` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | skew 302.5 ps; taps and bank pins 19.5 ps at SS and 4.4 ps at FF at the tap buffers' outputs, 61.0 ps at the taps' loads | `make own-checks`; `make clock-record` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank VDD 0.61%, VSS 0.64%; top VDD 6.13%, VSS 5.90% against the top's 1.5% | whole runs |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, 1 router fault, DRC fails in the PRQ area; top: overflow 0 after 28 congestion iterations, 6,757 router violations left by the iteration cap | whole runs; stage logs |
| Mutants caught | 85% of all, 70% of control | bank 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | CI |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.75% and 99.68% | CI |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF OPEN (22 passed); top SIGNOFF OPEN (19 passed) | whole runs |

The bank's figures come from its whole run in the working tree at commit 555e8f5 on the database
of commit 95e03af (the bank's stages are up to date by the content of their inputs); a fresh
clone at commit ddc6b1e read the same, with the lock check not applicable there. The top's figures come
from a working tree whose top was synthesized and placed before the RTL change of commit ad7f69d
(that change leaves the assertions out of synthesis and alters the gate mix), its clock tree stage
at commit 8feaff6, its global route at commit 8c635a8, its detailed route at commit 7b88bdc, and
its final stage and GDS at commit d7b8de0. The top's whole run (`signoff run
signoff/yambio_tl1.toml --record`, whose figures stand in runs/signoff.csv), `make own-checks` and
`make clock-record` read that database in the working tree, between commits d7b8de0 and 0fe630d.
`make ci` took 15 minutes in a fresh clone of commit fbcf26c, and 18 minutes (6 passed) in one of commit 36f9904 beside a signoff run. The runs that gave these figures,
and earlier ones, are in `runs/`. Figures that rest on the fakeram and fakeregfile views are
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
| `make ci` | the test command: what CI runs on every landing (15 minutes on 8 threads in a fresh clone of commit fbcf26c) |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | scan shift simulation through every chain of the placed levels |
| `make function` | sign-off's design and bench checks at both levels |
| `make model` | both Murphi models and their failing variants (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place bank-report` | bank flow through detailed placement, and its timing report |
| `make bank-abstract` | the bank's LEF and Liberty views for the top |
| `make top-place top-report` | top flow through detailed placement |
| `make bank-final bank-gds` | bank through the clock tree, routing and extraction to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make own-checks` | flat timing of both levels, insertion, skew, tap spread, hold-buffer and SLVT shares, utilization and channels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the own checks and the scan shift simulation |

`make ci` runs the reference model's self-test and compares freshly generated cases with the
committed ones, runs the four-state reset check, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, builds the
bank through detailed placement and checks it against the floorplan and scan targets and for
unconstrained endpoints, unmatched constraints, illegal placement and unconnected supplies,
shifts a pattern through its eight scan chains, and runs `signoff run --early` on the placed bank and on the synthesised top.

## Open items

Done so far: scan chains with lockup latches at the top and the two-level shift simulation, the
bank's clock tree with early macro clocks, the top's H-tree stage, routing, GDS and hand-off views
of both levels, a whole signoff run of each level, the own checks on both routed levels, the clock
record of the routed top, the miss arbiter's output queue, coverage in CI, and RTL freeze.

Open:

- The top's spine is too crowded to route well. Global route needs 28 congestion iterations and
  detours long wires (runs/, Top global route and clock routing); detailed route was stopped
  after six iterations with 6,757 violations, all in the spine (y 120 to 160 um). The ROB's
  macros in the west ring are written from the crossing, 150 um away, which binds setup
  (-452.3 ps).
- The clock tree's inner nets are now routed straight on M6 and M7, which brought the taps to
  within 19.5 ps, but leaf nets still detour: one ROB entry's gated clock reaches 796.8 ps with a
  703 ps slew, so insertion, skew (302.5 ps), pulse width and hold miss at the top.
- Every miss of both whole runs is a row of `signoff/pending`. At the top: IR drop of 6.1%
  against 1.5% with the M9 pins as ideal sources, slew on 603 pins, four crossings from the banks'
  constant `miss_id[5]`, LVS (six M2 shapes missing from the GDS, and the merged GDS's bank cell
  not drawn as in the bank's own GDS), and gate-level runs that stop at time 0 on the bank RTL's
  assertions, which, unlike the top's, have no guard for a reset that has not yet acted.
- In the bank: setup -67.5 ps, hold -38.4 ps at FF mostly on scan inputs, port register skew,
  slew, corner-spacing DRC in the PRQ area and four M2 shapes missing from the GDS. Hold after
  global route is not repaired; the ECO on the routed database is not written yet.
- The flat timing check and the clock record measure tap spread at different points (the taps'
  loads and the first cells in the banks, against the tap buffers' outputs and the bank pins), so
  they read 61.0 ps and 19.5 ps.
- `make signoff` has not been seen to complete from a clean checkout: a fresh top from synthesis
  at commit ad7f69d failed in global route's legalization (DPL-0036, since fixed) and its rerun
  was stopped for time.
- Survivor mutants with no test (CI at commit fbcf26c): the bank's `breq_ready` stuck at 1, the
  fill buffer's `fill_accept` stuck at 1, and the scrubber's reset sync stuck at 1.
- `flow/yambio_tl1/route.mk` still appends the bank's GDS to `GDS_FILES`, which the merge never
  reads (the GDS rule passes it on the command line); removing it reruns the top from its tree
  stage, so it waits for the next top run.
