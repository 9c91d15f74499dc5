Top pin access in the channels
==============================

The detailed route of the write merger floorplan stopped at 30,096 violations
after six iterations (record Top write merger in the vertical arm), although
global route had left only 573 overflows. This record finds where the router
fails and why global route does not see it, and changes the top's layer
adjustments.

Where the router fails
----------------------

Binned by 24 um, the release clone's detailed-route report of that run
(27,872 entries, ``reports/route_drc.rpt``) puts 16,000 entries in the west
arm from x = 24 to 144 um (y = 132 to 144 um), 4,000 in the output region of
the west ring and 2,700 at the centre. In the arm the kinds are shorts and
end-of-line keep-outs on M2 to M4 (M2 shorts 2,472, M4 keep-outs 2,366, M2
keep-outs 2,031, M3 shorts 1,631). Between x = 60 and 120 um, 16,585 of the
entries name a ROB net, 6,269 of them two ROB nets.

A scratch read of the placed database (``3_3_detail.odb`` of the same run)
gives the arm's contents per 12 um of length (the arm is 12 um high, so a bin
holds 144 um2 gross):

.. list-table::
   :header-rows: 1

   * - x (um)
     - ROB cell area (um2)
     - Other cells (um2)
     - Cell pins
     - Bank pins on the arm's edges
   * - 24 to 72
     - 68 to 86
     - 2 to 18
     - 2,669 to 3,463
     - 38
   * - 72 to 108
     - 80 to 81
     - 2 to 9
     - 3,020 to 3,563
     - 530 (fill data of banks 0 and 2)
   * - 108 to 132
     - 55 to 71
     - 0 to 18
     - 2,334 to 2,695
     - 0
   * - 132 to 156
     - 0 to 2
     - 6 to 29
     - 288 to 2,351
     - 132 (request pins of bank 0)

So the ROB's cells are packed at the placement density of 0.70 into the west
120 um of their region, and the east 20 um stay empty. The route guides that
cross the line x = 90 um inside the arm (global-route database of that run)
are 1,140, 606 of them on the ROB's own nets (about 285 nets with 10 to 53
loads, the entry index decodes and the head read trees running along the
arm), and they lie on M2 (397), M4 (251), M6 (181), M3 (153) and M1 (83).
Global route treats M2 with a derating of only 0.15 and fills it as a
routing layer, while the router needs most of its tracks in such a strip to
reach the cells' M1 pins.

Layer adjustments
-----------------

A scratch session took the global-route stage's database of the scratch clone
of the record Top write merger in the vertical arm (routed again right after
``repair_design``, the flow of commit a225d67 with that fix), routed it
globally again from scratch with ten congestion iterations, and ran the top's
detailed-route stage on it with the router stopped after its first
optimization iteration (3 threads each):

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Global-route overflow
     - Wire length
     - Router violations, iteration 0
     - Iteration 1
   * - A: 0.15 on M2 to M5, 0.05 on M6 and M7 (the stage's until now)
     - 3,427 (M3 937, M5 754, M6 636, M7 589)
     - 713,861 um
     - 61,044
     - 46,867
   * - B: 0.5 on M2, 0.35 on M3, 0.15 on M4 and M5, 0.05 on M6 and M7
     - 6,925 (M3 1,792, M6 1,805, M7 1,197)
     - 739,908 um
     - 40,843
     - 26,252
   * - C: 0.65 on M2, 0.5 on M3, 0.3 on M4, 0.15 on M5, 0.05 on M6 and M7
     - see below
     -
     - 31,738
     -

Global route reports twice the overflow with B, and the router finds a third
fewer violations in each of its first two iterations. After the first
iteration B's report still places them in the ROB's stretch of the arm (about
11,000 from x = 24 to 120 um), in the output region (4,242) and at the
centre (1,681), as shorts on M3 (4,813) and end-of-line keep-outs on M4
(3,857) and M2 (2,982). The top's global-route stage now uses B
(``flow/yambio_tl1/global_route.tcl``).

Probe C, with M2 and M3 derated further and M4 as well, read 31,738 after
iteration 0. It came after the release clone's global-route stage had been
started with B, and has not gone further than that.

In the global-route stage
-------------------------

The release clone (``make signoff``, 8 threads a stage, the bank with both
ECO rounds) ran the top's global-route stage twice on the same tree database,
first with A (commit c261bc0) and, after that had finished, with B (commit
ac8f03b):

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - overflow after the 10 congestion iterations
     - 651
     - 1,252
   * - setup before ``repair_timing``
     -
     - -404.8 ps (1,541 endpoints)
   * - end of the stage: setup (TNS), hold
     - -185.9 ps (-42.2 ns), -44.2 ps
     - -270.3 ps (-126.0 ns), -53.4 ps

With M2 and M3 held back, the wires in the channels detour to M4 to M7 and
the stage ends 84 ps worse, its worst path still the write data from the
write merger to the low ROB macro (``u_rob/u_ram_low/u_macro/wdata_in``).
Whether the router's gain is worth that is judged on the detailed route
and its ECO stages below.

Detailed route with B
---------------------

The release clone's detailed route of B's global-route database (six
iterations, 8 threads, 86 minutes) went from 41,233 violations after the
first iteration to 26,563, 24,999, 18,204, 16,477 and 14,022, against 59,289
to 30,096 with A's stage at commit a225d67 (114 minutes). It still stops far
from clean. Binned as before, the arm holds 7,033 of the 14,022 (x = 24 to
144 um), the output region of the west ring 4,498 (4,531 before, so B did
not help there), the centre 1,447 and the rest 1,044; the kinds are M3 shorts
(2,922), M4 end-of-line keep-outs (1,779), M2 shorts (1,364) and M2
keep-outs (1,362). The ECO stage read setup -409.6 ps (TNS -163.1 ns) and
hold -18.6 ps on the extraction of this route at its start, and was still
running at the end of this record.

Probe C read 16,430 after its second iteration on the scratch database,
against 26,252 for B, and the top's global-route stage takes C from the commit
after this record on. No global-route stage, timing repair or full detailed
route has run with C yet. The output region needs a change of its own: its cells fill 61.6% of
the west ring's stretch between the low ROB macro and the arm, beside
the texel pins on the die's west edge.

Placement density
-----------------

A scratch clone of commit ac8f03b with ``PLACE_DENSITY`` at 0.63 in place of
0.70 (``make top-grt FLOW_THREADS=3`` on the release clone's bank with both ECO
rounds, then the router stopped after its second iteration) lets the ROB's
cells spread over the whole arm. Against the release clone's run with B at
0.70 (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.70 (release clone)
     - 0.63 (scratch)
   * - global-route stage: first overflow
     - 1,252
     - 1,072
   * - end of the stage: setup (TNS), hold
     - -270.3 ps (-126.0 ns), -53.4 ps
     - -286.3 ps (-178.1 ns), -38.3 ps
   * - router violations, iterations 0 and 1
     - 41,233 and 26,563
     - 31,670 and 17,689

The flow takes 0.63 together with C from the commit after this record on;
the two have not run together yet.

Both in the release run
-----------------------

The release clone (``make signoff`` with an empty HOME, 8 threads a stage, the
closed bank's databases copied in; record Release 1.0 run) ran the top from
synthesis at commit de2db80 with the strongest derating and density 0.63
together:

.. list-table::
   :header-rows: 1

   * - Figure
     - B at 0.70 (commit ac8f03b)
     - C at 0.63 (commit de2db80)
   * - global route: overflow after 10 iterations, wire
     - 1,252
     - 2,595; 718,435 um
   * - setup before ``repair_timing``, and after it
     - -404.8 ps; -269.4 ps
     - -387.4 ps (1,548 endpoints); -267.8 ps
   * - end of the stage: setup (TNS), hold
     - -270.3 ps (-126.0 ns), -53.4 ps
     - -291.5 ps (-129.4 ns), -56.4 ps
   * - router violations after iterations 0 to 5
     - 41,233; 26,563; 24,999; 18,204; 16,477; 14,022
     - 25,224; 10,150; 8,913; 4,447; 3,456; 2,852
   * - detailed route's time, wire, vias
     - 86 minutes
     - 48 minutes; 680,240 um; 486,109 vias
   * - extracted route at the ECO round's start: setup (TNS), hold
     - -409.6 ps (-163.1 ns), -18.6 ps
     - -349.4 ps (-169.3 ns), -18.1 ps

Global route reports twice the overflow, since it now keeps M2 to M4 free for
pin access, and the router ends at a fifth of the violations in half the
time. Its report holds 2,462 entries: 1,569 in the arm, 508 in the output
region (4,337 before), 186 at the centre and 199 elsewhere; 800 of them name
a supply net (record Top rail via stacks). The kinds are M3 shorts (701), M2
and M4 end-of-line keep-outs (342 and 292) and M2 shorts (271).
