Release run of the current flow
===============================

``make signoff`` in the release clone: a fresh clone with an empty HOME,
carried by ``git pull``, 8 threads a stage, only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set. Up to its third start, its
bank databases were those of the record Bank closing ECO rounds (``make handoff-bank`` in a clone of
commit 18fbb62 on the release clone's earlier bank databases), copied in
with one time stamp; ``make handoff-bank`` at commit de2db80 then rebuilt
nothing, since no stage's inputs had changed. Release 1.0 was not taken from
it (sections End of the second start and Rebuild on a new machine).

First start, commit de2db80
---------------------------

Started at 19:15 with the bank's whole run beside the top's flow (``make -j2``
in the first step of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - scan shift simulation, bank and top
     - before 19:45
     - SCAN PASS, 8 chains and 40 chains, 770 shift cycles
   * - bank's whole run (``--record``)
     - by 20:06
     - SIGNOFF PASS tl1_bank: 27 passed
   * - top synthesis to detailed placement
     - 19:26
     -
   * - top tree stage
     - 19:41
     - setup -120.3 ps, hold +7.6 ps (placement parasitics)
   * - top global-route stage (110 minutes)
     - 21:31
     - -291.5 ps (TNS -129.4 ns), hold -56.4 ps
   * - top detailed route (48 minutes)
     - 22:19
     - 2,852 router violations after six iterations
   * - top ECO round
     - 22:47
     - failed, three attempts and three more in the next step

The global-route stage and the detailed route are those of the record Top pin
access in the channels (section Both in the release run). The ECO round read
-349.4 ps (TNS -169.3 ns) and hold -18.1 ps on the route's extraction,
repaired setup to -309.4 ps (TNS -103.9 ns, 1,014 of 1,492 endpoints left),
hold at 459 endpoints with 240 hold buffers and 42 delay cells at flop inputs,
and then stopped in legalization: 14 of the 91 cells to place found no site
within the legalizer's default search (DPL-0036). ``make signoff`` went on to
its next step, which ran the same failing stage three times again. It was
stopped there.

Second start, commit 6e8409d
----------------------------

Commit 6e8409d gives the top's ECO round the same legalizer search as its
global-route stage (2,000 sites, 300 rows). ``make signoff`` started again at
22:47 in the same clone; every stage up to the detailed route was kept, since
their inputs had not changed. The bank's whole run read SIGNOFF PASS (27
passed) again, and both shift simulations passed.

The ECO round's first attempt stopped in its route on a pin without an
access point (DRT-1231, ``u_write_merger/age_head[6]`` D pin); the stage's
second attempt destroyed that net's wires and ended at 23:55. Its repair gave
the same figures as above, legalization moved cells up to 52.2 um, and its
route went from 30,112 violations after iteration 0 to 9,454, 8,242, 6,237 and
5,537 after iteration 4, with no antenna violation. The final stage, GDS and
views followed by 23:57.

The final stage's own report then read setup -1,007.4 ps (TNS -178.9 ns) and
hold -8.8 ps. A scratch session on ``6_1_final.odb`` with its extraction at
SS (``report_checks``, func mode) gives the cause: the worst eight endpoints
are fill router input registers, and on the worst one a hold buffer that the
round put on ``l2_fill_data[69]`` (``hold12821``, ``HB4xp67``) drives 68.9 fF
at a slew of 1,704 ps, 479 ps in the cell and 692 ps in the next, because
legalization placed it far from the pin and its net was timed without its
wire when it was inserted. This is the weakness listed for the bank's first
ECO round (hold repair timing new nets without wires), now at the top's L2 fill
ports. The wider search let the stage end, at this cost. The router
violations rose from 2,852 to 5,537 in the round.

The round's setup repair was bounded by ``repair_timing -max_iterations 300``
(``ECO_SETUP_ITERATIONS``). Its table reached iteration 1,776 before the final
row, so the option does not count endpoints as the top's ECO wrapper said (its
comment now says so); the repair ended with 1,014 of its 1,492 endpoints
failing.

End of the second start
-----------------------

``make signoff`` ended at 00:35 with its error status, as it must while checks
fail. After the views: the top's whole run (``--record``, runs/signoff.csv)
read SIGNOFF FAIL yambio_tl1, 20 passed; failed ``ir`` (the pending row had no
miss left: VDD 1.21%, VSS 1.14% against 1.5%; the row is removed) and
``constrained`` (four registers ``u_miss_arbiter/g_held[*].id_q[5]`` behind
the bank's tie-driven ``miss_id[5]``, which has no arc in the bank's views);
open: routing (5,524 violations), DRC (13,314 markers over 18 rules, M4.W.3
9,057, M4.S.1 2,731, M4.AUX.3 1,103), LVS (the merged GDS's bank cell differs
from the bank's own GDS), slack (setup -1,019.5 ps at SS, -707.2 ps at TT,
-535.5 ps at FF; hold -1.0 ps at FF; shift hold -9.3 ps at SS and -16.4 ps at
FF), clocks (slew 196.8 ps at TT on 13 pins) and electrical (slew on 146 pins,
capacitance on 11, at the far hold buffers). Its DRC took most of its 21
minutes.

``make clock-record`` (runs/clock_record.rst): tap buffer outputs and bank
pins at 299.6 to 327.3 ps late at SS (spread 27.6 ps) and 185.2 to 195.6 ps
early at FF (10.4 ps); worst hold across a bank boundary +21.2 ps at FF.

``make own-checks``: 33 passed, 10 failed. Flat setup -1,021.2 ps at SS
(func and capture), -549.1 ps at FF; flat hold +18.9 ps at SS and +8.6 ps at
FF; shift setup +4,558.8 ps and hold +9.8 ps at FF; across the bank
boundaries setup -267.0 ps at SS (``fill_data`` into ``u_bank2``) and +66.9 ps
at FF, hold +20.2 ps and +15.4 ps, by port group in doc/integration.rst;
insertion 669.9 ps, skew 105.5 ps; top cells 25,786, SLVT 19.08%, hold-buffer
area 3.16%; bank utilization 58.1% routed.

``signoff run --release`` on the bank in the release clone (commit 6e8409d)
read SIGNOFF PASS tl1_bank, 28 passed. The top's was started beside it and
stopped, since no release was to be taken.

Not run: ``make release-check`` on the top, and release 1.0, which was not
taken: two misses of this run (the unconstrained registers and the far hold
buffers) have no recorded attempt yet, and the route before the ECO round had
half the violations of the final one. Next: the top's ECO round
with hold repair that keeps its buffers at their loads, then the rest of
``make signoff`` in the same clone, which keeps every stage before the ECO
round.

Third start, commits d60759d to 26caf5e
---------------------------------------

The changes of the record Top ECO round, GDS merge and the constant miss ID
bit were carried into the release clone by ``git pull`` and ``make signoff``
started again; every stage up to the detailed route was kept, since their
inputs had not changed, and the bank's whole run read SIGNOFF PASS (27
passed) once more. At commit d60759d (hold buffers moved to their loads) the
ECO round's three attempts each stopped in the route on a pin without an
access point, ``u_write_merger/age_head[1]``, then ``[5]`` and ``[3]`` (about
25 minutes an attempt), which led to the widened list of commit 9b3bf7f.

At commit 26caf5e the round's first attempt split three clock leaves (three
copies), inserted 29 buffers in ``repair_design``, repaired setup from
-349.4 ps to -313.2 ps (TNS -107.9 ns, 1,014 of 1,494 endpoints left), and
mended hold at 460 endpoints with 241 hold buffers and 42 delay cells (hold
-3.84 ps left in the round's own report). All 241 buffers were moved to their
loads; after legalization 49 stood more than 10 um from their goal, the
farthest ``hold12955`` at 23.4 um. The round changed 772 cells and destroyed
the wires of 1,521 nets; its route went from 37,158 violations to 11,222 and
then stopped on two pins without access, ``u_write_merger/age_head[6]`` and
``u_fill_router/fill_data[229]`` (D pins). The second attempt, with the
widened list, was running when the machine was lost, and every database of
the release clone with it.

Rebuild on a new machine
------------------------

The release clone was made again, a fresh clone with an empty HOME, and
``make signoff`` started at 03:32 on commit 03ae032 (the constant miss ID bit
added), all levels from synthesis. Commit 4871f62 (two cuts a rail via stack,
record Top rail via stacks) was carried in by ``git pull`` before any top
stage had started; it changes only the top's grid script, so the bank's
stages kept their inputs.

.. list-table::
   :header-rows: 1

   * - Bank stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 03:42
     -
   * - tree stage
     - 03:56
     - setup +1.95 ps, hold +9.79 ps (placement parasitics)
   * - global-route stage
     - 04:00
     - setup -45.99 ps, hold -83.94 ps
   * - detailed route (70 minutes)
     - 05:10
     - 2 router violations after its 30 iterations; extracted: setup
       -43.15 ps, hold -44.51 ps
   * - first ECO round (hold, setup, slew), three attempts
     - 06:26
     - attempts 1 and 2 stopped on pins without access (DRT-1231:
       ``u_prq/g_entry[12].words[13]`` SE, then
       ``u_response_queue/g_store[4].entry[41]`` D and
       ``u_prq/g_entry[9].words[1]`` SE); the third routed to 1 violation
   * - second ECO round (setup and slew)
     - 07:03
     - extracted before it: setup -50.44 ps, hold -18.23 ps; after its
       repair -24.66 ps; 1 router violation at its cap
   * - closing round
     - 07:36
     - extracted before it: setup -16.10 ps, hold +1.12 ps; six nets
       split for slew, repair to -2.64 ps, 27 port registers moved to
       seven leaf copies; no router violation
   * - hold round
     - 07:59
     - extracted before it: setup +8.67 ps, hold -1.36 ps; one leaf copy
       sized up, delay cells at eight flop inputs; no router violation
   * - final stage, GDS and views
     - 08:00 to about 08:05
     - the stage's own report: setup +2.64 ps, hold -10.07 ps (the SDC read
       before the parasitics, the weakness of the record Bank closing ECO
       rounds)
   * - bank's whole run (``--record``)
     - about 08:19
     - SIGNOFF PASS tl1_bank: 27 passed; setup +7.8 ps, hold +7.7 ps, and
       every figure of runs/signoff.csv as before, to the last digit
   * - ``signoff run --release`` on the bank (``-j 4``, its own ``--out``)
     - 08:49
     - SIGNOFF PASS tl1_bank: 28 passed
   * - scan shift simulation of the bank
     - before 08:05
     - SCAN PASS, 8 chains, 770 shift cycles

The top's stages started at 08:02 on the bank's new views:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 08:20
     - global placement's HPWL 364,502,742 at its last iteration, as in the
       earlier starts
   * - tree stage
     - 08:42
     - setup -120.33 ps (TNS -4.6 ns), hold +7.68 ps (placement
       parasitics), as in the earlier starts
   * - global-route stage
     - running at the end of the session
     -

The session ended with the top's global-route stage running, and the run
stopped with it. The bank's stages and the top's up to the tree stage were
kept in the release clone (section Fourth start).

The bank's detailed route and each ECO round ran to the cap of 30 iterations
with one or two violations left, at about a minute an iteration. The bank's
databases of the earlier starts had come from a chain of runs on older
flows (section First start); this is the first bank built from synthesis to
its last round with the current flow in one run, and its figures before the
closing round are worse than those of the closing record's database
(-16.9 ps at SS before its closing round).

Fourth start, commit 4871f62
----------------------------

The machine stayed, and so did the release clone's databases. ``git pull``
carried in only documents (commit b732bdf), and ``make signoff`` started again
at 09:38 with the same command. Every bank stage and the top's stages up to the
tree stage were kept, since their inputs had not changed. The bank's whole run
read SIGNOFF PASS tl1_bank (27 passed) once more, with the same figures.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Ended
     - Result
   * - global-route stage (130 minutes)
     - 11:48
     - the first global route leaves 2,031 overflows after its 10 congestion
       iterations (1,340 on M6, 394 on M4, 277 on M2), against 2,595 in the
       release run at commit 6e8409d; repair_design adds 1,765 buffers on
       1,553 long wires; setup -287.1 ps (TNS -123.7 ns), hold -45.7 ps
   * - detailed route (69 minutes)
     - 13:01
     - router violations after iterations 0 to 6: 18,614; 4,526; 4,315;
       979; 652; 536; 439 (2,852 in the release run at commit 6e8409d);
       no antenna violation
   * - ECO round
     - 14:48, second attempt
     - extracted before it: setup -317.6 ps, hold -26.1 ps; three clock
       leaves over 80 um split (three copies of their buffers); slew
       repair 26 buffers on 82 nets; setup repair -321.8 ps to -298.6 ps
       (984 of 1,453 endpoints left); hold at 452 endpoints with 244 hold
       buffers and 38 delay cells (-5.1 ps left in the round's own report);
       all 244 buffers moved onto their loads, and after legalization 39
       stand more than 10 um from their goal, the farthest at 23.4 um; 755
       new or changed cells, wires of 1,401 nets destroyed. The first
       attempt's route stopped at the start of its third iteration (5,465
       violations after its second) on a pin without an access point,
       ``u_write_merger/age_head[2]`` D (DRT-1231); the second destroyed the
       wires of that net and of the 14 others of its flop stack, and its
       route went from 23,070 violations to 5,540, 4,414, 2,921 and 2,178
       after its five iterations (0 to 4)
   * - final stage and views
     - 14:52
     - the stage's own report: setup -330.3 ps (TNS -156.6 ns), hold
       -6.9 ps (the SDC read before the parasitics)
   * - GDS merge
     - failed
     - the merge script stopped on its output's name (``6_final.gds.partial``:
       KLayout's ``Layout.write`` cannot tell the format from it), so
       ``make handoff-top`` and with it the top's whole run in this
       ``make signoff`` did not run; commit a200d1d gives the format, and
       ``make signoff-top`` in the same clone then merged the GDS (14:56)
       and ran the whole run

``make signoff`` then went on to the clock record and the own checks, which
do not read the GDS, and ended with its error status. ``make signoff-top``,
started in the same clone at 14:55 after ``git pull`` had carried in commit
a200d1d, rebuilt only the GDS and ran the top's whole run (``--record``,
runs/signoff.csv); ``signoff run --release -j 4`` on the top ran beside it
with its own ``--out``.

The top's whole run: SIGNOFF FAIL yambio_tl1 (not signed off): 21 passed; failed: constrained; open: routing, drc, lvs, slack, clocks, electrical. Its misses, each a row of
``signoff/pending``:

- slack: setup -341.0 ps at SS in func and capture (1,072 of 10,702
  endpoints, TNS -158.1 ns), -181.8 ps at TT, -109.1 ps at FF; output setup
  -65.1 ps at ``l2_req_id[1]``; hold -6.0 ps at FF on two endpoints, shift
  hold -11.8 ps at FF on 68. The worst path runs from ``l2_fill_data[18]``
  to the fill router's input register: the port's input buffer
  ``input6456`` (BUFx2) drives 74.4 fF at a slew of 491 ps and costs 410 ps
  in the next gate. A scratch session on the tree stage's, the global-route
  stage's and the route's databases puts ``input6456`` at x = 248.1 um in
  all three, 80 um east of its port (x = 168.0 um) and of its loads (the
  fill router's gate at x = 172.1 um and the tree stage's hold buffer
  ``hold9372`` at x = 209.4 um). The far hold buffers of the release run at
  commit 6e8409d (-1,019.5 ps) no longer appear.
- electrical: slew over 0.32 ns on 125 pins at SS, worst 0.892 ns on the
  same net; no capacitance miss (11 pins in the release run at commit
  6e8409d, at the far hold buffers).
- clocks: clock slew 82.6 ps at TT on four pins (196.8 ps on 13 before the
  leaf split).
- routing: 2,183 violations, 1,436 in the horizontal arm and 740 in the west
  ring's output region (5,524 in the release run at commit 6e8409d).
- lvs: 74 shorts between nets, VDD to VSS among them, where the routing
  violations are; the bank cell of the merged GDS now matches the bank's own
  GDS.
- drc: 179 markers over 11 rules, in the west ring's output region and the horizontal arm: M4.S.2 92, M5.S.2 26, V4.S.1-2-3 15, M6.S.1 10, M4.AUX.3 8, V5.S.1-2-3 8, M4.S.1 6, M6.AUX.3 6, M7.S.2 4, M5.AUX.3 2, V6.S.1-2-3 2.

It passes ``ir`` (VDD 1.34%, VSS 1.14% against 1.5%), ``constrained`` apart from its pending row, which
had no miss left (the case analysis on ``miss_id[5]`` took the four
unconstrained registers out; the row is removed), and every other check
(placement, grid, size, design, structure, equiv, bench, parasitics, corners,
crossings, macros, coverage, power, exceptions, sdc, rtl, gatesim, mutants,
levels and goals). ``signoff run --only constrained`` with its own ``--out``,
on the same databases after the row's removal, read PASS constrained, 26 of 26 items passed (SIGNOFF PARTIAL, as a run of one check is).

``make clock-record`` (runs/clock_record.rst): tap buffer outputs and bank
pins within 28.2 ps at SS (limit 20 ps) and 8.9 ps at FF; worst hold across
a bank boundary +22.0 ps at FF (``u_bank1/bresp_data[69]``).

``make own-checks``: 30 passed and 13 failed. Flat setup -344.2 ps at SS (func and capture)
and -124.7 ps at FF; flat hold +1.6 ps at SS and -6.0 ps at FF; shift setup
+4,574.3 ps and hold +1.6 ps at SS, shift hold -1.9 ps at FF; across the bank boundaries setup
-175.1 ps at SS and +63.1 ps at FF, hold +21.2 ps at SS and +16.3 ps at FF;
insertion 672.0 ps and skew 106.0 ps.

``signoff run --release`` on the top: SIGNOFF FAIL yambio_tl1 (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, constrained (the last on the pending row that no longer had a miss, as in the whole run).

Release 1.0 was not taken from this run. Its misses are far smaller than the
release run's at commit 6e8409d, but the electrical miss and the setup miss
behind it have a cause found in this run (an input buffer 80 um from its
port and loads since placement) with no attempt at it yet, and the routing,
DRC and LVS misses of the ECO round's route are five times those of the
detailed route before it.

Fifth start, commit 3e65c36
---------------------------

Commit 3e65c36 changes the top's ECO round alone (``flow/yambio_tl1/eco.tcl``),
so ``make signoff`` in the release clone, started again at 16:28 after ``git
pull``, kept every bank stage and every top stage up to the detailed route,
and rebuilt the ECO round, the final stage, the views, the GDS and the whole
run. The round's three changes each answer a finding of the fourth start:

- setup repair by threshold flavor swaps only (``-sequence vt_swap``): the
  fourth start's repair had resized 261 cells up and swapped pins on 239,
  whose wires were destroyed and laid again, and its final stage read
  -330.3 ps against -317.6 ps extracted before the round;
- slow routed wires split halfway: a net whose loads read over three quarters
  of the slew limit gets a BUFx6f halfway between its driver and those loads
  (repair_design times the routed nets by wire load models and had left
  526.6 ps of slew on the ROB's long data wires, where one wire took 250 ps
  of the worst ROB write path);
- six route iterations instead of four.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Ended
     - Result
   * - ECO round (109 minutes, first attempt)
     - 18:21
     - extracted before it: setup -317.6 ps, hold -26.1 ps, as in the
       fourth start; three clock leaves split; slew repair 26 buffers on 82
       nets and 29 resized cells; 188 of 192 slow nets split halfway; setup
       repair by flavor swaps on 1,050 cells, -288.4 to -288.6 ps (TNS
       -142.8 to -116.3 ns, 949 of 1,427 endpoints left; the swaps did not
       improve the worst endpoint, the high ROB macro's ``wmask_in[41]``); 243
       hold buffers at 451 endpoints and 38 delay cells (-5.1 ps left in the
       round's own report); after legalization 43 hold buffers stand more
       than 10 um from their load centre (farthest 23.4 um) and 90 of the
       188 split buffers more than 10 um from their halfway point (farthest
       69.1 um, where the halfway point fell on a macro); 743 new or changed
       cells and the wires of 880 nets destroyed (755 and 1,401 in the
       fourth start); route violations after iterations 0 to 6: 27,577;
       8,172; 6,743; 5,214; 4,752; 4,381; 4,004 (fourth start: 23,070 to
       2,178 after five), 96 minutes; no pin lost its access point
   * - final stage, views and GDS merge
     - 18:24
     - the stage's own report: setup -333.1 ps (TNS -127.2 ns), hold
       -3.1 ps (fourth start -330.3 ps, -156.6 ns, -6.9 ps)

The top's whole run (``make signoff-top`` inside ``make signoff``,
``--record``, runs/signoff.csv): SIGNOFF OPEN yambio_tl1 (not signed off): 22
passed; open: routing, drc, lvs, slack, clocks, electrical. Against the fourth
start:

- slack: setup -343.9 ps at SS in func and capture (1,051 of 10,702
  endpoints, TNS -128.4 ns; fourth start -341.0 ps, 1,072, -158.1 ns),
  -179.9 ps at TT (39 endpoints), -104.8 ps at FF (2); output setup -73.8 ps
  at ``l2_req_id[1]`` (22 of 215 outputs); hold -0.9 ps at FF on one
  endpoint (``u_miss_arbiter/miss_ready[1]`` scan input; -6.0 ps before),
  shift hold -2.2 ps at SS, -5.2 ps at TT and -12.0 ps at FF (61 endpoints,
  ``req_addr[157]`` into the request input's payload). The ROB write path
  that was second worst gains 53 ps (-327.0 to -273.7 ps). The worst path is
  again an L2 fill data input, ``l2_fill_data[17]``: its input buffer
  ``input6445`` (BUFx2) drives 74.0 fF at a 487 ps slew and the next gate
  takes 387 ps. A session on the three databases read the buffer's net:
  in the detailed route it holds 85.8 um of wire from the buffer to the fill
  router's gate and the tree stage's hold buffer ``hold9333``; both rounds
  replaced that hold buffer's cell (HB4xp67 by BUFx4), so the net was laid
  again, over 171.7 um in the fourth start and 494.1 um in this one (251.5 um
  of it on M7). The fourth start's worst, ``l2_fill_data[18]`` (``input6456``
  and ``hold9372``), went the same way, from 88.3 um to 504.9 um. The
  round's route, not the placement, makes these nets slow. A scratch session
  (scripts of commit 3e65c36) ran the round's repair steps on the route's
  database and printed the two hold buffers' cells after each: HB4xp67_R
  after the slew repair, BUFx4_SL after the setup repair by flavor swaps
  (1,050 cells swapped, as in the round), and the same after hold repair.
  The swap takes a hold buffer to a cell that the round's footprint test
  counts as changed, so its nets lose their wires. It also takes away the
  delay that the buffer was placed for. The route's database holds 1,139
  HB4xp67_R hold buffers and no BUFx4_SL; after the round, 1,166 HB4xp67_R
  and 216 BUFx4_SL (``make own-checks``, cells report), so the swap took 216
  of the tree stage's hold buffers, and the round's 243 new ones came after it.
- electrical: slew over 0.32 ns on 12 pins at SS (125 before), 8 at TT and
  7 at FF, worst 0.857 ns at ``u_fill_router/_1695_/A2`` on the net above
  and 0.851 ns at a split buffer's input (``slow_wire17112462/A``);
  capacitance over the limit on one pin, ``u_crossbar/_1004_/Y`` 49.4 fF
  against 46.1 fF (none before).
- clocks: clock slew 87.3 ps at TT on five pins (82.6 ps on four before).
  A session on the fourth start's final database traced the worst,
  ``g_response[0].u_response_buffer/write_pointer``: it is the one flop on
  the leaf net ``clknet_1_1__leaf_htree_tap_nw_regs``, 102 um from the leaf
  buffer at (126.9, 137.7) um, whose other five loads are pad buffers beside
  it. The round's leaf split takes only a leaf whose every load is a flop's
  clock pin, so it left this one.
- routing: 4,009 violations (2,183 before): 2,937 in the horizontal arm (y
  120 to 150 um), 1,065 in the west ring (x under 14 um), mostly shorts and
  end-of-line keep-outs on M2 to M4, around the ROB's select nets in the
  arm and the output buffers in the west ring; of the 188 split buffers' halfway
  points, 37 are in the arm and 74 in the west ring.
- drc: 399 markers over 16 rules (179 over 11 before): M4.S.2 148, V4.S.1-2-3
  46, M5.S.2 50, M5.S.1 36, M4.AUX.3 34, M4.S.1 20, M5.AUX.3 18, M6.S.1 12,
  V3.S.2 10, V5.S.1-2-3 7, M6.S.2 6, M6.AUX.3 4, V6.S.1-2-3 4, M7.S.2 2,
  V3.S.1 1, V3.W.1 1, all at the routing violations.
- lvs: 64 shorts (74 before), VDD to VSS among them, at the routing
  violations.

It passes ``ir`` (VDD 1.34%), ``constrained`` (26 of 26) and every other check.

``make clock-record`` (runs/clock_record.rst): tap buffer outputs and bank
pins within 29.6 ps at SS (limit 20 ps) and 9.9 ps at FF; worst hold across
a bank boundary +21.8 ps at FF (``u_bank1/bresp_data[69]``).

``make own-checks``: 30 passed and 13 failed. Flat setup -346.3 ps at SS (func
and capture) and -120.6 ps at FF; flat hold +5.2 ps at SS and -0.9 ps at FF
in every mode; shift setup +4,576.2 ps at SS; across the bank boundaries
setup -116.2 ps at SS (``breq_lanes`` into ``u_bank3``) and +63.5 ps at FF,
hold +20.8 ps at SS and +16.0 ps at FF; insertion 670.8 ps (``u_bank0``'s
valid bits) and skew 106.0 ps (from ``u_bank3``'s response queue at
564.8 ps); tap spread 29.6 ps at SS and 9.9 ps at FF; SLVT share 20.10%
(18.57% before, with 1,050 flavor swaps), hold-buffer area 3.17%; 25,850
routed top cells.

``signoff run --release`` at each level, each with its own ``--out`` beside
the flow (the two commands of ``make release-check``, at ``-j 4``):

- bank: SIGNOFF PASS tl1_bank: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults
- top: SIGNOFF FAIL yambio_tl1 (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The round gained where it aimed, at the ROB write path (53 ps), the slew
miss (125 to 12 pins), the setup TNS (-158.1 to -128.4 ns) and hold (-6.0 to
-0.9 ps), and lost on the route: its splits lay 376 long nets again through
the horizontal arm and the west ring, and the route ends at 4,009
violations against 2,183. The worst setup path did not move, since its
cause is the round's own route of a rebuilt fill data net.

Release 1.0 is taken from this run at commit 3e65c36, not signed off at the
top. The fourth start's route is cleaner, but the committed flow rebuilds
this run's databases and not that one's. The README sums up each miss with
its best figure, cause and attempts.

Sixth start, a new machine, commits adaf259 to 7538791
------------------------------------------------------

The machine was replaced, and every database of the release clone with it.
The release clone was made again (fresh clone, empty HOME, 8 threads a
stage), and ``make -k -j2 signoff-bank scan-sim-bank`` started at 05:45 on
commit adaf259, the bank from synthesis. The top's RTL then changed (record
Stray fills for misses still in the top), which no bank stage reads.

.. list-table::
   :header-rows: 1

   * - Bank stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 05:49
     -
   * - tree stage, global-route stage
     - 05:58, 06:00
     -
   * - detailed route (49 minutes)
     - 06:49
     -
   * - four ECO rounds
     - 07:35, 07:55, 08:13, 08:27
     - the first round stopped on pins without access and destroyed their
       nets' wires for its next attempt, as in the fourth start
   * - final stage, GDS and views
     - 08:28 to 08:50
     -
   * - bank's whole run (``--record``)
     - 08:50
     - SIGNOFF PASS tl1_bank: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record

``make signoff`` then ran at commit c1aff2c (the fill router with a table of
outstanding IDs) from 08:50, and again at commit 7538791 (the fill router
comparing the miss arbiter's waiting IDs) from 09:08, after the placed top of
the first had read -125.0 ps on the table's port paths. Both kept every bank
stage. At commit 7538791 the bank's SDC views were written again, one file
per mode and corner, the bank's whole run read SIGNOFF PASS tl1_bank, 27
passed, and left runs/signoff.csv unchanged, so every recorded bank figure is
the same to the last digit. Both shift simulations passed (8 chains and 40
chains, 770 shift cycles). ``scripts/reference_pins.py`` on the bank's nine
SDC files and its whole run read PASS on all nine (SS
``u_prq/g_entry[7].arg[1]``, TT ``u_response_queue/g_store[5].entry[69]``,
FF ``u_response_queue/g_store[5].entry[97]``, the same in every mode).

.. list-table::
   :header-rows: 1

   * - Top stage (commit 7538791)
     - Ended
     - Result
   * - synthesis to detailed placement
     - 09:21
     - 21,656 cells; func at SS with ideal clocks and placement parasitics
       (scratch report): setup -58.0 ps, TNS -247.5 ps, seven fill router
       endpoints, the worst ``rst_n`` to ``l2_fill_ready`` through the
       reset hold, the rest from ``l2_fill_id`` through the new compares
   * - tree stage
     - 09:33
     - setup -129.95 ps (TNS -10.3 ns) at ``u_fill_router/l2_fill_ready``,
       hold +9.2 ps, 967 hold buffers (release run at commit 3e65c36:
       -120.3 ps, -4.6 ns, +7.7 ps); tap spread 6.5 ps, top flops' skew
       59.1 ps at SS
   * - global-route stage
     - running at the end of the session
     - the first global route left 2,315 overflows after its 10 congestion
       iterations (1,518 on M6, 497 on M4, 275 on M2; 2,031 in the fourth
       start), and setup repair started from -467.0 ps over 1,330
       endpoints, the worst at ``u_rob/u_ram_low/u_macro/wdata_in[10]``

The session ended with the top's global-route stage running, and the run
stops with it. Every bank stage and the top's stages up to the tree stage are
kept in the release clone. Not run yet at commit 7538791: the top's global
route to its views, GDS and whole run, the clock record, the own checks with
the top's reference registers, and ``make release-check``.

Seventh start, commit f1da54f
-----------------------------

The machine stayed, and so did the release clone's databases. ``git pull``
carried in only documents, and ``make signoff`` started again at 11:55 with
the same command. Every bank stage and the top's stages up to the tree stage
were kept. The bank's whole run read SIGNOFF PASS tl1_bank: 27 passed once
more, and runs/signoff.csv did not change. Both shift simulations passed
again (8 chains and 40 chains, 770 shift cycles).

.. list-table::
   :header-rows: 1

   * - Top stage (commit 7538791's RTL and flow)
     - Ended
     - Result
   * - global-route stage (122 minutes)
     - 13:58
     - the first global route left 2,315 overflows after its 10 congestion
       iterations (1,518 on M6, 497 on M4, 275 on M2); repair_design added
       1,865 buffers on 1,656 nets (1,649 long wires, 36 slew misses);
       setup repair went from -467.0 to -338.9 ps (825 cells resized, 755 of
       them flavor swaps, 37 buffers, 49 pin swaps; 1,322 of 1,330 endpoints
       left, the worst at ``u_rob/u_ram_low/u_macro/wdata_in[10]``); the
       stage's own report: setup -368.7 ps (TNS -162.6 ns), hold -85.9 ps
       (fifth start -287.1 ps, -123.7 ns, -45.7 ps)
   * - detailed route (40 minutes)
     - 14:38
     - router violations after iterations 0 to 6: 19,052; 4,745; 4,780;
       1,112; 532; 414; 353 (fifth start 439); no antenna violation
   * - ECO round
     - failed, six attempts from 14:39 to 15:47
     - extracted before it: setup -346.1 ps, hold -18.7 ps (fifth start
       -317.6 ps, -26.1 ps); two clock leaves over 80 um split (five copies
       of their buffers); slew repair 22 buffers on 76 nets and 24 resized
       cells; 180 of 185 slow nets split halfway; setup repair by flavor
       swaps on 1,038 cells, its own table from -255.1 ps with the changed
       nets on wire load models, 959 of 1,278 endpoints left, the worst
       unchanged at ``u_rob/u_ram_low/u_macro/wdata_in[26]``; hold repair at
       762 endpoints with 386 buffers and 177 delay cells (-20.2 ps left in
       its table, -30.4 ps in the round's report); after legalization 54 of
       the 386 moved hold buffers stand more than 10 um from their load
       centre (farthest 28.2 um) and 110 split buffers more than 10 um from
       their halfway point (farthest 65.9 um); 894 new or changed cells,
       wires of 894 nets destroyed. The detailed route then stopped while
       it read the guides: "Guide is not connected to design for net
       u_output_buffer/_0272_" (DRT-0218). Every attempt did the same, three
       in the first step of ``make signoff`` and three in ``make
       signoff-top``.

So the top has no routed database at commit 7538791. ``make signoff`` went
on to the clock record, which stopped for want of the top's final database,
and to the own checks: 13 passed and 18 failed, the bank's nine reference
registers passing as before and the top's nine failing because their SDC
files and the top's whole run are missing.

A scratch session ran the round's own steps on the same route database and
wrote the database that its detailed route reads. It held 3,775 nets without
wires. 2,219 of them had only the guides that the detailed route had stored
in the routed database, where the global router marks the guides that reach
a pin and these had no such mark. Comparing the two databases' cells and nets:
2,173 of those nets had been routed, had the same pins, and had a cell that
setup repair had swapped to another threshold flavor, and their wires were
gone; 20 had a new hold buffer on them, ``u_output_buffer/_0272_`` among
them. The incremental global route had laid none of them again, and a second
incremental route in the same session, after reconnecting a pin of each, left
all of them as they were. In the fifth start, on the machine before, a flavor
swap kept its nets' wires (section Fifth start).

The top's ECO round now mends such guides after its incremental global route
(commit 60f89f1, ``flow/yambio_tl1/eco.tcl``): a net without wires
that keeps only stored guides, and whose guides do not join its pins (guides
on one layer that touch, on neighbouring layers that overlap, each pin
touching one on its own layer), gets one more guide on each layer from its
lowest pin's to two above, over its pins' box widened to whole global-route
cells. On the database above the check finds 530 such nets, ``_0272_`` among
them, and joins each one; the detailed route then read the guides without
DRT-0218 and began its first iteration (scratch session, stopped there).

``make signoff`` started again at 16:35 after ``git pull`` had carried in
commit 60f89f1, which reruns only the top's ECO round and the stages after
it. The bank's whole run read SIGNOFF PASS tl1_bank: 27 passed again, and
both shift simulations passed. The round's route read the guides this time. Its first attempt went from
47,567 violations after iteration 0 to 15,730 after iteration 1 (fifth start
27,577 and 8,172), and stopped at the start of its second iteration on a pin
without an access point (DRT-1231, the scan input of
``u_crossbar/g_bank[1].line_q[17]``). The second attempt destroyed the wires
of that net and of the five others of its flop stack, and started its route
again. It was in its first iteration when the session ended, and the stop
ends the run. Not run yet at commit 60f89f1: the top's ECO round to its end,
its final stage, GDS, views and whole run, the clock record, the own checks
with the top's reference registers, and ``make release-check``.

Eighth start, commit d9648f3
----------------------------

Commit d9648f3 changed the top's fill router and miss arbiter (record Stray
fills held in the top), so the top's layout had to be built again from
synthesis, and the ECO round of commit 60f89f1 never reached its end on the
RTL before. ``git pull`` carried the change into the release clone, and
``make signoff`` started at 17:55 with the same command. The bank's stages
were kept, and its whole run read SIGNOFF PASS tl1_bank: 27 passed again.
Both shift simulations passed, the top's now with 776 shift cycles over its
40 chains (the router's 110 new flops).

.. list-table::
   :header-rows: 1

   * - Top stage (commit d9648f3)
     - Ended
     - Result
   * - synthesis
     - 17:58
     - 18,235 cells, 4,606 flops, 44 clock gates (``scripts/cells_by_unit.py``)
   * - detailed placement
     - 18:14
     - setup repair from -268.5 to -20.2 ps with ideal clocks (912
       endpoints, 619 left, the worst a ROB entry's pending bits; the
       seventh start's database read -60.2 ps at ``u_fill_router/l2_fill_ready``)
   * - tree stage
     - 18:24
     - setup repair from -208.9 ps (at the router's input clock gate) to
       -62.7 ps; hold repair to +8.2 ps; the stage's own report: setup
       -94.6 ps (TNS -36.6 ns), hold +6.7 ps (seventh start -129.95 ps,
       -10.3 ns, +9.2 ps)
   * - first global route of the global-route stage
     - by 18:39
     - 2,413 overflows after its 10 congestion iterations (1,639 on M6, 433
       on M4, 317 on M2; seventh start 2,315)
   * - global-route stage (103 minutes)
     - 20:07
     - repair_design added 1,869 buffers on 1,648 nets (1,633 long wires,
       63 slew misses); setup repair went from -470.4 to -293.5 ps (576
       cells resized, 463 of them flavor swaps, 66 buffers, 66 pin swaps;
       1,583 of 1,590 endpoints left, the worst at
       ``u_rob/u_ram_high/u_macro/wmask_in[2]``); the stage's own report:
       setup -336.0 ps (TNS -168.2 ns), hold -64.7 ps (seventh start
       -368.7 ps, -162.6 ns, -85.9 ps)
   * - detailed route (41 minutes)
     - 20:48
     - router violations after iterations 0 to 6: 20,606; 5,478; 5,199;
       1,406; 683; 548; 418 (seventh start 353)
   * - ECO round (76 minutes, first attempt, with commit 8207387)
     - 22:16
     - extracted before it: setup -405.1 ps (TNS -222.1 ns), hold -17.3 ps
       (seventh start -346.1 ps, -18.7 ps); four clock leaves over 80 um
       split (nine copies of their buffers); 184 of 190 slow nets split
       halfway; setup repair by flavor swaps on 1,073 cells with the HB
       delay cells left alone, its table from -343.5 to -289.4 ps (1,194
       of 1,375 endpoints left, the worst a ROB entry's pending bits); hold
       repair at 375 endpoints with 224 buffers and 25 delay cells (-12.8
       ps left in its table); 497 new or changed cells, wires of 497 nets
       destroyed (894 and 894 in the seventh start); the wires of 2,327 of
       2,327 nets on cells that only changed flavor put back after the
       incremental global route; 55 nets left with stored guides, 21 of them
       mended; router violations after iterations 0 to 6: 18,287; 7,814;
       6,890; 5,575; 5,254; 5,006; 4,813 (the seventh start's first attempt
       47,567 and 15,730 after iterations 0 and 1; the fifth start's round
       ended at 4,004)
   * - final stage
     - 22:17
     - the stage's own report on its extraction: setup -400.0 ps (TNS
       -233.9 ns), hold -27.8 ps
   * - GDS, views and the whole run (``signoff run --record``)
     - 22:44
     - SIGNOFF OPEN yambio_tl1 (not signed off): 22 passed; open: routing,
       drc, lvs, slack, clocks, electrical (the release: the same checks
       open)

The whole run's figures against the release (commit 3e65c36):

.. list-table::
   :header-rows: 1

   * - Check
     - Release
     - Eighth start
   * - setup, func, SS
     - -343.9 ps, TNS -128.4 ns
     - -400.0 ps, 1,282 of 10,941 endpoints, TNS -233.1 ns
   * - setup, func, TT
     -
     - -137.4 ps, 278 endpoints
   * - output ports, func, SS
     -
     - -99.9 ps (``l2_req_line[31]``)
   * - hold, func, FF
     - -0.9 ps
     - -16.8 ps (``l2_fill_data[241]`` to the fill router's input register)
   * - hold, shift, FF
     - -12.0 ps
     - -29.7 ps, 34 endpoints
   * - slew over 0.32 ns, SS
     - 12 pins
     - 103 pins, worst 0.715 ns at ``hold13399/A``
   * - capacitance
     - one pin, 49.4 fF
     - one pin, 48.45 fF (``u_coalescer/dispatch_valid``)
   * - clock slew at TT
     - 87.3 ps, five pins
     - 73.7 ps, 13 pins
   * - routing violations
     - 4,009
     - 4,842
   * - DRC markers beyond a stock block's
     - 399 over 16 rules
     - 415 over 15 rules
   * - shorts in LVS
     - 64
     - 42
   * - mutants
     - pass
     - pass, survivor: the bank's ``fill_ok`` stuck at 1

The worst setup path runs from ``g_response[0].u_response_buffer/read_pointer``
through the write merger to ``u_rob/u_ram_high/u_macro/wmask_in[1]``, the ROB
write path. Its launch clock arrives at 639.9 ps: the ECO round split the
leaf behind ``htree_pad_ne_135``, a BUFx2 pad buffer, and put both copies on
that buffer's output, which then drives 22.4 fF at a 129 ps slew. Its capture
clock reaches the ROB macro's ``wclk`` through ``htree_pad_nw_11``, a BUFx2
that drives the macro's two clock pins, 59.7 fF at a 335 ps slew. The ECO
round's repair table ended at -289.4 ps, with its new nets timed without
wires. Neither clock effect has been traced further.

The clock record and ``make own-checks`` then ran on the same databases. The
own checks read 51 passed and 10 failed: flat setup -400.0 ps at SS (func and
capture) and +1.1 ps at FF, flat hold -4.8 ps at FF, setup across the bank
boundaries -300.0 ps at SS (the release: -116.2 ps), insertion 670.3 ps, skew
104.4 ps and tap spread 30.8 ps at SS. All eighteen hand-off reference
registers, the top's nine among them, match their whole runs' registers. The
SLVT share reads 18.02% and the hold-buffer area 3.05%.

``make release-check`` then read SIGNOFF PASS tl1_bank: 28 passed, and
SIGNOFF FAIL yambio_tl1 (not signed off): 22 passed; failed: routing, drc,
lvs, slack, clocks, electrical, record. The ``record`` check compared this
run's figures with release 1.0's, because the clone's runs/signoff.csv had
been put back to the committed file before the command ran ("setup_slack_ns:
-0.40002, recorded as -0.34389"); runs/signoff.csv now holds this run's
figures; the check ran again with it in the next session (section Release
1.1). No further ECO ran on the routed top.

Release 1.1
-----------

Release 1.1 is taken from the eighth start's databases, in place of release
1.0 (fifth start, commit 3e65c36), whose top RTL keeps a stray fill for a miss
still waiting in the top and whose hand-off SDC chose each port budget's
register before the parasitics were read. No stage ran again for it.

``make release-check`` then ran once more as one command in the release
clone, now at commit de59818 (documents only after commit e29f645), with
runs/signoff.csv as committed, from 00:14 to 00:43 (28 min 51 s, ``-j 8`` a
level, empty HOME):

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
   * - ``tl1_bank``
     - SIGNOFF PASS tl1_bank: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults
   * - ``yambio_tl1``
     - SIGNOFF FAIL yambio_tl1 (not signed off): 23 passed; failed: routing,
       drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
       antenna, rebuilt, faults

Its ``record`` check passed at both levels (17 of 17 items at the top), and
every other figure is the whole run's: setup -400.0 ps at SS, hold -16.8 ps at
FF and -29.7 ps in shift, 103 slew pins, clock slew 73.7 ps, 42 shorts. Its
mutant run on the top again left the bank's ``fill_ok`` stuck at 1 as the one
survivor (control mutant 109).
