Top write merger in the vertical arm
====================================

The floorplan of the record Top miss arbiter in the east arm and channel taps
left 2,558 overflows at the end of the top's first global route on the routed
bank's views, most of them at the centre crossing. This record finds which
nets cross the centre, moves the write merger out of the horizontal arm into
the vertical arm around the centre, and judges that at the first global route
of the placed top.

Which nets cross the centre
---------------------------

A scratch session read the release clone's global-route database (commit
1f327fe, ``build/yambio_tl1/5_1_grt.odb``) and counted the route guides of
the layers M2 to M7 that cross the vertical line x = 180 um, 9 um east of the
vertical arm's east edge, between y = 96 and 156 um, by the unit of each net's
driver and sinks (repeaters and repair buffers counted as buffers):

.. list-table::
   :header-rows: 1

   * - Driver
     - Sinks
     - Guides crossing x = 180 um
   * - write merger
     - write merger
     - 553
   * - buffers
     - buffers
     - 288
   * - write merger
     - ROB
     - 116
   * - response buffers 0 to 3
     - write merger
     - 320
   * - buffers
     - banks 1 and 3 (fill and request broadcast)
     - 86
   * - buffers
     - write merger
     - 76
   * - crossbar
     - crossbar lanes
     - 119

In all 1,739 guides crossed that line (M2 492, M4 323, M6 501), and 1,476 the
line x = 200 um, 496 of them the write merger's own nets. The merge region
held the crossbar and the write merger together from x = 154 to 221 um, so the
placer spread the write merger's mux trees over 67 um of a 10 um high arm,
and its own nets, its inputs from the response buffers in the vertical arm
and its outputs to the ROB macros in the west ring all crossed the centre.
The congestion report's horizontal overflow lay in a column over the west
edges of banks 1 and 3 (x = 177 to 183 um, y = 93 to 153 um), where such a
wire leaves the arm on M6.

The change
----------

The write merger gets a region of its own in the vertical arm, from 20 um
below to 20 um above the horizontal arm, the centre included
(``MERGER_REACH_UM``). The response buffers that feed it lie directly above
and below it, and its write data leave west along the arm to the ROB macros.
The ROB's region now reaches the vertical arm, and the crossbar keeps the 50 um
of the horizontal arm east of the centre, beside the east banks' request pins.
The empty stretch of the vertical arm above the centre, which carried the
north response buffers' outputs to the old merge region, is the merger's.

Figures
-------

Both placed databases were built on the routed bank's views of the release
clone: the old floorplan by ``make handoff-top`` in the release clone (commit
1f327fe), the new one by ``make top-check top-report`` in a scratch clone with
``FLOW_THREADS=4``. The first global route is a scratch session on each placed
database with the shared stage's layer adjustment (0.25 on M2 to M7; the top's
own stage uses 0.15 on M2 to M5 and 0.05 on M6 and M7) and ten congestion
iterations, without repair, on one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old floorplan
     - Write merger in the vertical arm
   * - regions at placement
     - 28.5% (miss) to 63.6% (rob)
     - 28.5% (miss) to 61.6% (output); rob 60.6%, merge 43.0%, merger 36.2%
   * - placed setup at SS
     - -12.8 ps (``scan_out[15]``), -3.5 ps on functional paths
     - -6.5 ps (``scan_out[15]``), +5.0 ps on functional paths (response
       buffer read pointer to the high ROB macro)
   * - placed hold
     - +2.2 ps
     - +0.9 ps
   * - first global route, overflow
     - 5,429 (M2 935, M3 154, M4 1,075, M5 101, M6 3,072, M7 92)
     - 1,527 (M2 444, M3 43, M4 370, M5 51, M6 586, M7 33)
   * - wire length
     - 658,230 um
     - 624,532 um
   * - overflow at x = 168 to 180 um
     - 3,396 of 5,429 (congestion report entries, 12 um bins)
     - 341 of 1,527

The overflow left by the new floorplan lies along the ROB's stretch of the
horizontal arm (x = 36 to 120 um, where the west banks' request and fill pins
are) and at the centre (341), with 85 at the fill router in the north ring.

Tree and global-route stages
----------------------------

The new floorplan then went through the tree stage and the global-route stage
twice: in the scratch clone with ``FLOW_THREADS=4``, and in the release clone
(``make signoff`` from commit a225d67 on, 8 threads a stage, the bank's
databases unchanged). The old floorplan's figures are the release clone's at
commit 1f327fe (record Top miss arbiter in the east arm and channel taps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Old floorplan, 8 threads
     - New, 4 threads
     - New, 8 threads
   * - tree stage: setup, hold
     - -105.8 ps, +8.3 ps
     - -111.6 ps, +7.9 ps
     - -111.6 ps, +7.2 ps
   * - tree stage: top flops at SS, skew, tap spread
     - 520.6 to 561.4 ps, 40.8 ps, 8.2 ps
     - 519.7 to 571.1 ps, 51.5 ps, 7.8 ps
     - 519.8 to 575.4 ps, 55.6 ps, 7.8 ps
   * - global route, overflow after 10 iterations
     - 2,558 (M2 472, M4 497, M6 1,544)
     - 606 (M2 140, M4 203, M5 2, M6 261)
     - 573
   * - repair: setup before, after
     - -378.3 ps, -198.4 ps
     - -274.0 ps, -150.7 ps
     - -199.8 ps, -167.4 ps
   * - end of the stage: setup (TNS), hold
     - -351.8 ps (-129.4 ns), -110.9 ps
     - -530.3 ps (-163.2 ns), -168.1 ps
     - -321.2 ps (-72.7 ns), -48.5 ps

The first route's overflow fell to a quarter, and the centre crossing is no
longer where it lies. The stage's end figures differ by 200 ps between two
runs of the same flow at four and eight threads, and both lose most of their
repair in the incremental route after it. Both worst paths now run from the
coalescer's dispatch registers in the west ring to the crossbar's lanes in
the east arm: in the 4-thread run the dispatch register drives 56.8 fF
(746 ps slew) to an inverter at (8.2, 220.1) um, which drives 34.8 fF over
112 um to the first repair repeater at (38.4, 138.5) um in the arm (590 ps),
and the launch clock arrives at 658 ps through the north-west side channel's
chain, against about 520 ps at the crossbar's lanes. The 8-thread run's worst
path is the same bus (45.3 and 39.0 fF, -321.2 ps). The repeaters of such a
bus are placed on the repair's Steiner tree, which runs over bank 0, and the
legalizer moves them up to 103 um into the rings and the arm (the stage's
largest displacement), so the stretch before the first repeater is left long.
The crossbar sits 20 to 50 um further east than in the old merge region, which
lengthens this bus. A planned answer for such buses (repeaters at placed points
along the rings and the arm) is not written yet.

The incremental route also left routes missing at repair's repeaters: the
8-thread stage printed GRT-0304 279 times during repair and EST-0026 472 times
at its end (236 pins), the 4-thread stage 39 and 50 times.

The old floorplan's detailed route, started from its global-route database in
the release clone, read 63,659 violations after its first iteration
(20 minutes) and was stopped for this floorplan.

Routes missing after repair
---------------------------

The shared global-route stage runs ``repair_design`` and ``repair_timing``
back to back and routes the changed nets again only once, after both. So
``repair_timing`` estimated the nets that ``repair_design`` had made (1,206
repeaters in 1,124 nets) from guides that did not reach their new pins
(GRT-0304 on 279 nets), and after the incremental route 236 pins of repair's
repeaters still had no route (EST-0026), in the release clone's stage. The
platform's own stage legalizes and routes again between the two repairs. A
scratch clone ran the top's stage that way (legalization, incremental route
and new parasitics right after ``repair_design``) on the release clone's tree
database, 8 threads, like the release clone's stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage of commit a225d67 (release clone)
     - Routed again after ``repair_design`` (scratch)
   * - setup before ``repair_timing``
     - -199.8 ps
     - -295.7 ps (on routes that reach every repeater)
   * - setup after ``repair_timing``
     - -167.4 ps
     - -123.6 ps
   * - end of the stage: setup (TNS), hold
     - -321.2 ps (-72.7 ns), -48.5 ps
     - -231.5 ps (-97.4 ns), -56.8 ps
   * - GRT-0304 and EST-0026 warnings
     - 279 and 472
     - none
   * - largest legalization move
     - 103.0 um
     - 103.0 um after ``repair_design``, 27.6 um after ``repair_timing``

The worst path gains 90 ps and no route is missing any more, though the total
of the misses grows by a third; the change is taken into the top's stage
(``flow/yambio_tl1/global_route.tcl``) after the release clone's run, which was
already routing.

Detailed route of the new floorplan
-----------------------------------

The release clone's detailed route of the global-route database of commit
a225d67 (six optimization iterations, 8 threads, 114 minutes) went from
59,289 violations after the first iteration to 44,686, 41,717, 35,062, 32,601,
31,106 and 30,096, so it stopped far from clean. The violation report (which
counts at most 10,000 of a kind) lists shorts and end-of-line keep-outs on M2
to M4 above all, and binned by 24 um they lie in the ROB's stretch of the
horizontal arm (x = 24 to 144 um: about 16,400 entries), in the output region
of the west ring (x = 0 to 24 um, y = 96 to 120 um: 4,531) and at the centre
(2,772). The nets named are the ROB's own (21,100 mentions), the crossbar's
lanes toward the west banks' request pins (6,100) and the output buffer's
(5,400). The global route showed almost none of this (573 overflows, most of
them there too), because what binds in the ROB region is pin access on M2 and
M3 among cells that fill 60.6% of a 10 um high strip, not the tracks between
global-route cells. Extracted, the routed database read setup -355.9 ps
(TNS -130.8 ns) at the start of the ECO stage. That stage was stopped
during its setup repair, after 30 minutes, so that the release clone could
rebuild the bank with the second ECO round; the top of this floorplan has no
ECO'd, final or signed-off database.

The route stalls rather than runs out of iterations: the bank's detailed route
in the same clone went from 16,719 violations to 6,241, 5,336, 1,022 and 398
in its first five iterations, while the top's lost only 1,000 to 2,500 an
iteration from the fourth on, so a higher cap would not clear it.

The ROB's entry state needs fewer cells or more rows than the west arm has;
the crossbar's lanes for banks 0 and 2 cross the ROB region on their way to
pins at x = 133 to 139 um. Neither was changed in this record.

Pictures: ``doc/images/yambio_tl1_placed.png`` is ``make top-image`` of the
scratch clone's placed top (commit a225d67 of the floorplan, 4 threads), and
``doc/images/yambio_tl1_route_stage.png`` is ``make
build/yambio_tl1/reports/5_2_route_wires.png`` of the release clone's detailed
route: the top's M2 to M7 wires over the banks' abstracts, where its long
wires run on M7 over the two west banks.
