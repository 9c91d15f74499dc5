# yambio-tl1

yambio-tl1 is the texture L1 cache of one shader core in an automotive safety GPU. Each cycle it
accepts a quad of four texel addresses, looks the texels up in four address-interleaved 16 KB
banks, fetches missing 64-byte lines from the L2 with out-of-order fills, and returns the texels
in request order on a 128-bit port. A CRC-32 over every tile is compared with a reference loaded
by configuration packets, and a mismatch raises the safety flag. It is built in ASAP7 at
1.1 GHz (909 ps) as a top level, `yambio_tl1`, with four copies of one hardened bank partition,
`tl1_bank`, 35 SRAM macros in all.

![Placed top level](doc/images/yambio_tl1_placed.png)

## Status

This is the trial netlist: specification, protocol models, reference model, full RTL, testbench,
constraints by mode, and the flow through placement for both levels. Nothing is routed yet, so
the design is not signed off; the figures below come from placement with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV and 27 ps setup uncertainty | 909 ps, WNS no worse than -45 ps at placement | bank WNS 0.0 ps (worst slack +23.0 ps), top WNS -16.8 ps, TNS -229.5 ps; ideal clocks, placed, banks timed by their views | clean checkout, commit 05cfffb |
| Hit latency | at most 13 cycles | 12 | bench, every run |
| Throughput on conflict-free hits | 1 quad per cycle | 1.0 over 1,000 cycles | bench `workload` |
| Partition utilization | 54% starting | 53.8% at the floorplan, 54.5% placed; outline 147.312 x 123.120 um | clean checkout |
| Die and channels | 1.2:1, channels at most 12 um | 324.324 x 270.270 um, widest channel 12.000 um | clean checkout |
| Cells | about 22,000 per partition, 16,000 at the top | bank 22,208 at synthesis with `PRQ_DEPTH` 24 (19,000 at 16); top 21,612 | Bank sizing by PRQ depth |
| SLVT share | at most 25% of cells | bank 0.4%, top 4.1% (placed) | clean checkout |
| Mutants caught | 85% of all, 70% of control | bank 96.7% and 95%, top 96.7% and 100% | CI |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, bank 100% and 100% | CI |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | not measured: no clock tree yet | |
| Hold buffers | under 10% of cell area | not measured: no hold repair yet (hold before the tree: bank -9.7 ps, top +3.0 ps) | |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | not measured: no routed database yet | |
| Sign-off | SIGNOFF PASS at both levels | not run whole; `--only lock,design,bench,coverage,mutants` and `--early` pass at both levels | CI |

The flow figures come from a fresh clone of commit 05cfffb, built with `make ci` and then `make bank-report top-place top-report top-check CHECK_CI=1` on 8 threads; later commits change no RTL, constraint or flow script. The runs that gave them, and earlier ones, are in `runs/`. The picture above is `make top-image` of that run: banks in blue, SRAM macros in orange, flops in green, other cells in grey, ports in red.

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
| `scripts/` | floorplan and scan check of a placed level |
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
| `make ci` | the test command: what CI runs on every landing (about 16 minutes on 8 threads) |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | scan shift simulation through every chain of the placed levels |
| `make function` | sign-off's design and bench checks at both levels |
| `make model` | both Murphi models and their failing variants (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place bank-report` | bank flow through detailed placement, and its timing report |
| `make bank-abstract` | the bank's LEF and Liberty views for the top |
| `make top-place top-report` | top flow through detailed placement |

`make ci` runs the reference model's self-test and compares freshly generated cases with the
committed ones, runs the four-state reset check, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, builds the
bank through detailed placement and checks it against the floorplan and scan targets and for
unconstrained endpoints, unmatched constraints, illegal placement and unconnected supplies,
shifts a pattern through its eight scan chains, and runs `signoff run --early` on the placed bank and on the synthesised top.

## Open items

Closed in this milestone: the specification and review table, both protocol models (`make model`
passes, each weaker rule fails with its counterexample), the reference model, the full RTL at full
size, the testbench with eleven runs, constraints in three modes at both levels, the flow through
detailed placement at both levels, sizing, placed timing within 45 ps at both levels, and CI.

Open:

- Nothing is routed. A scratch global route of the placed bank still overflows by 1,022, all at the
  pin edge of the east data macro pair; a global route of the top was not finished.
- The top's worst paths (-16.8 ps) ran from `l2_req_ready` into the load enables of the 42 miss
  output registers. The miss arbiter now has a two-entry output queue, so that port reaches three
  flops, and a new placement gives +160.3 ps there. The top then fails by -2.2 ps (TNS -12.4 ps)
  on six write-mask bits of the low ROB macro (Top-level placement).
- No clock tree yet: the H-tree, the macros' early clock taps and hold repair with the HB delay
  cells are set up in the configuration but not run. The clock multiplexer is placed by the placer,
  not fixed at the southwest corner.
- M6 straps of the top run only over the banks and macros, because over the channels they blocked
  the rails' vias; the rails reach the grid through M7. Nothing above M5 is DRC-checked yet.
- The top has 21,612 cells against the plan's 16,000, mostly the ROB's per-entry state in flops.
- Mutants that survive and have no test yet: the bank's `breq_ready` stuck at 1 (the top's reset
  hold covers the same window, so no port shows it), the scrubber's set counter not reset (the
  start rule is now in the specification, the test is not written), and the fill buffer's tag
  register loaded every cycle (no port shows it).
- Coverage, gate-level simulation, equivalence and every layout and timing check of a whole
  `signoff run` have not run in CI or on a full build.
