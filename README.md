# yambio-tl1

yambio-tl1 is the texture L1 cache of one shader core in an automotive safety GPU. Each cycle it
accepts a quad of four texel addresses, looks the texels up in four address-interleaved 16 KB
banks, fetches missing 64-byte lines from the L2 with out-of-order fills, and returns the texels
in request order on a 128-bit port. A CRC-32 over every tile is compared with a reference loaded
by configuration packets, and a mismatch raises the safety flag. It is built in ASAP7 at
1.1 GHz (909 ps) as a top level, `yambio_tl1`, with four copies of one hardened bank partition,
`tl1_bank`, 35 SRAM macros in all.

![Routed bank partition](doc/images/tl1_bank_routed.png)

## Status

The bank partition `tl1_bank` is routed to GDS, with its hand-off views, and has had one whole
`signoff run` in every mode; it is not signed off (SIGNOFF OPEN, misses in `signoff/pending`). The
top level `yambio_tl1` is placed on the routed bank's views and has its clock tree, which misses
the insertion and skew limits; its routing and sign-off run have not been done. The RTL is frozen at commit 0a5bcbe (runs/, RTL freeze). The picture is
`make build/tl1_bank/reports/6_1_final.png` of the routed bank: M2 to M5 wires, with the two
fenced data channels between the data macro pairs and the tag macros on the east side.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps, all slack at least 0 | bank routed: setup -67.5 ps, hold -26.9 ps (SS) and -38.4 ps (FF), same in all three modes; top placed: -30.2 ps, ideal clocks | bank: whole signoff run at commit 95e03af; top: `make top-report` |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 57.4% routed; outline 147.312 x 123.120 um | `make own-checks` |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um (placed) | `make top-check` |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,208 at synthesis, 26,080 routed (taps and fill not counted); top 23,630 placed | signoff figures; `make top-report` |
| SLVT share | at most 25% of cells | bank 4.24% routed; top 4.2% placed | `make own-checks`; `make top-report` |
| Hold buffers | under 10% of cell area | bank 5.63% routed; top not measured | `make own-checks` |
| Insertion delay | at most 595 ps from the corner pin | bank alone 217 to 349.4 ps from its clk pin; top flops up to 611.7 ps and bank flops up to 589.4 ps after the top's tree stage (placement parasitics) | `make flat-timing-bank`; `make top-cts` |
| Skew and tap spread | 100 ps across both levels, 20 ps tap to tap | 132.2 ps inside one bank alone; top flops 119.2 ps, taps and bank pins 9.3 ps after the top's tree stage | `make flat-timing-bank`; `make top-cts` |
| Static IR | 2.5% per rail, 1.0% in the partition | bank VDD 0.61%, VSS 0.64%; top not measured | whole signoff run of the bank |
| Routing | no overflow, no DRC beyond a stock block's | bank: overflow 0, 1 router fault, signoff DRC fails (corner spacing and V1 enclosure in the PRQ area) | whole signoff run of the bank |
| Mutants caught | 85% of all, 70% of control | bank 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | CI |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.7% and 99.7% | CI |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF OPEN; top not run | whole signoff run of the bank |

The figures come from the working tree at commit 95e03af on 8 threads, except where the table
names CI, which is `make ci` in a fresh clone of commit 2b4d201. The runs that gave them, and
earlier ones, are in `runs/`. Figures that rest on the fakeram and fakeregfile views are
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
| `make ci` | the test command: what CI runs on every landing (49 minutes on 8 threads in a fresh clone of commit 2b4d201) |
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

Done so far: scan chains with lockup latches at the top and the two-level shift
simulation, the bank's clock tree with early macro clocks, the top's H-tree stage and clock record, routing, GDS and hand-off views of the
bank, a whole signoff run of the bank, the own checks, the miss arbiter's output queue, coverage
in CI, and RTL freeze.

Open:

- The top's corner-fed H-tree stage (`make top-cts`) has run on the routed bank's views: trunk
  169.1 ps, H 108.8 ps, taps and bank pins within 9.3 ps, but the top's flops reach 611.7 ps
  (595 ps limit) with 119.2 ps of skew, and setup reads -104.0 ps after the stage (runs/,
  Top-level clock tree). The top is not routed: global route of an early tree needed 50
  congestion iterations and then read -897.5 ps of setup. So the top's signoff run, flat timing
  and the tap and boundary hold record (`make clock-record`) on a routed top have not run.
- Every miss of the bank's signoff run is a row of `signoff/pending`: setup -67.5 ps, hold
  -38.4 ps at FF mostly on scan inputs, port register skew, slew, corner-spacing DRC in the PRQ
  area, four M2 shapes missing from the GDS, and gate-level bench runs that stop at time 0 on a
  top assertion whose reset guard powers up random.
- Hold after global route is not repaired; it is left to an ECO on the routed database, which is
  not written yet.
- The bank's skew is 132.2 ps inside one copy, against 100 ps across both levels.
- Survivor mutants with no test: the bank's `breq_ready` stuck at 1, the fill buffer's
  `fill_accept` stuck at 1, and the scrubber's reset sync stuck at 1.
- CI takes 49 minutes, against an aim of 20, because the top's synthesis for `signoff run --early`
  reads the routed bank's views, so CI routes the bank first.
- `make signoff` has not been run from a clean checkout; the top's stages from the clock tree on
  are not yet in a state to complete it.
