Top miss arbiter in the east arm and channel taps
=================================================

The regions' floorplan of commit 4905a3c (runs: Top global route on the
regions) left the miss arbiter in the north ring east of the fill router,
270 um from the south banks' miss pins, and its global-route stage stopped at
EST-0005. These runs moved the miss arbiter, found the cause of the stop, and
changed the top's tree stage where the tree builder rooted the quadrants'
trees over the banks.

All runs below went from the top's synthesis to the stage named, in a scratch
clone with ``FLOW_THREADS=7``, on bank views written from the bank's tree-stage
database (commit 4ea5387 of the bank flow) with placement parasitics, because
no routed bank existed yet on this machine. Their clock and slack figures
therefore differ from those on the routed bank's views; the placement and
congestion figures do not depend on the bank's timing.

Miss arbiter
------------

The miss arbiter serves the four banks' miss pins, which sit on the vertical
arm's edges at about 205 to 227 um (banks 0 and 1) and 43 to 65 um (banks 2
and 3), and drives the L2 request pins on the north edge east of the fill
pins. Run B of the earlier record put it in the vertical arm, where its buses
met the response buffers' (754 vertical overflows), and runs C and D in the
north ring, 270 um from the south banks. The east arm is empty, and from its
west end each leg is about 130 um: down or up over bank 1 and bank 3 on M7,
and north over bank 1 to the L2 request pins. The region ``miss`` now spans
60 um of the east arm from the merge region's end (``MISS_REGION_UM``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (``make top-place top-check top-report``)
     - regions 28.6% (miss) to 63.6% (rob) of their rows; setup +6.0 ps at
       worst (the ROB macros' write mask), hold -17.7 ps before the tree;
       21,479 cells, 3,607.7 um²
   * - tree stage (stage as at commit 4905a3c)
     - setup -184.1 ps, hold -8.0 ps; top flops 480.4 to 706.2 ps at SS,
       skew 225.9 ps; 1,704 hold cells
   * - global route, 10 congestion iterations
     - 2,149 overflows (M2 358, M3 49, M4 443, M5 37, M6 1,228, M7 34),
       677,050 um of wire
   * - global-route repair
     - -439.0 ps before, -286.3 ps after (1,467 endpoints), worst into the
       ROB macros' write data

The overflow over bank 0's top edge, where ``l2_fill_data`` met the miss
region's wiring in the north ring, is gone: binned by 12 um, no bin there
holds more than 9 entries. What is left sits at the centre crossing: 874
entries of the congestion report lie at x 168 to 180 um, y 96 to 156 um. The
nets named there are the write merger's own (placement and clone buffers
driving 30 to 75 loads across the merge region), repeater chains along the
arm between about x 130 and x 205 um, and the bank request broadcast to the
east banks' pins at x 232 to 244 um. Where such a wire leaves the arm over a
bank's edge, the cell has no horizontal capacity (M2 to M5 are the bank's, and
M6 is taken by the grid's straps).

A shorter merge region does not fit. With the merge region ending 20 um east
of the vertical arm (``CENTRE_EAST_UM`` 20 in place of 50, scratch clone,
same views), so that fewer of the write merger's and crossbar's cells sit
east of the crossing, the crossbar and write merger filled 92.9% of its rows
and ``make top-check`` failed; at 50 um the first global route of the placed
database (ten iterations, no repair) left 1,826 overflows, 1,489 of them at x
168 to 180 um. The horizontal arm has no rows to spare between the ROB
(63.6%) and the merge region (56.6%), so the relief has to come from moving
wiring or cells out of the arm, which was not tried.

Why the stage stopped
---------------------

After the repair and its incremental route, the shared stage calls
``repair_antennas``. The platform has no antenna diode cell::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

and on the congested top the block then has no routes at all, so the next
``estimate_parasitics -global_routing`` stopped the stage (EST-0005). With a
check for routes after each step and a full route where there were none, the
stage of this run went on, but the full route after repair ended with 5,194
overflows (demand 1,149,248 against 1,040,427 before repair), setup -345.1 ps
and hold -123.7 ps. The top's global-route stage therefore skips antenna
repair, which can insert nothing here (the detailed-route stage checks
antennas on the routed wires), checks for routes after its incremental route,
and routes the whole block again only where none are left.

Channel taps
------------

The tree stage's clock report put the north-west quadrant's mean flop
arrival 98 ps above the bank's (644.2 against 546.1 ps). The arrivals by leaf
net showed why: the tree builder rooted the north-west tap net's tree at the
middle of its sinks, over bank 0, and legalization put its first buffers in
the west ring at (3, 200) and (4, 233) um, so the fill router's clock gates in
the north ring at (164, 268) um were clocked from the tap at (91, 140) through
the west ring and a leaf buffer at (86, 265), and their flops arrived at up to
706.2 ps. Three variants of the tree stage ran on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Top flops at SS (ps)
     - Skew (ps)
     - Quadrant means nw, ne, sw, se (ps)
     - Setup, hold (ps)
     - Hold cells
   * - as at commit 4905a3c
     - 480.4 to 706.2
     - 225.9
     - 644.2, 544.9, 539.5, 554.6
     - -184.1, -8.0
     - 1,704
   * - channel taps in the vertical arm and both rings, chains hung on the tap
       net
     - 460.9 to 683.5
     - 222.5
     - 622.2, 659.4, 560.4, 624.8
     - -144.9, -9.8
     - 1,748
   * - channel taps in the outer and side rings, chains hung on the tap net
     - 484.3 to 667.7
     - 183.4
     - 622.1, 548.5, 561.9, 560.4
     - -107.5, -16.5
     - 1,342
   * - channel taps in the outer and side rings, chains from the column buffer
       (commit db0593d)
     - 519.8 to 656.7
     - 136.9
     - 619.5, 552.3, 573.6, 545.8
     - -107.6, -9.8
     - 1,315
   * - as above, free-running branches rooted at their leaf buffers, no
       branch pads at a root that another branch passes (commit 1f327fe)
     - 517.6 to 566.8
     - 49.2
     - 537.4, 551.9, 542.7, 545.9
     - -72.2, +5.0
     - 1,049

With a channel tap in the vertical arm the response buffers' gated trees came
about 110 ps later, so the vertical arm stays on the quadrant's tap. Hung on
the tap net, a chain came out of two levels of the tap net's own tree (the
west-ring chain started at 395 ps), so the chains now start beside the tap
from the column buffer. The committed stage's tap spread is 9.3 ps.

With chains from the column buffers the latest flops were still the fill
router's (656.7 ps). The arrivals by leaf net showed seven pad buffers, about
120 ps, at the input of the north-west outer chain's first buffer. The branch
padding step put them there: a free-running flop's branch root was the pin by
which its subtree left the tap net, which for a channel tap is the head of
the chain, so the pads meant for the ring's few free-running flops, 110 ps
short, delayed the fill router's clock gates below the same pin as well. The
tree stage now roots a free-running flop's branch at the input of the leaf
buffer that drives it, and a root that another branch passes on its way up
takes no branch pads (the tree padding step already gives it what every
branch below can share). With that, every top flop is within 566.8 ps of the
corner pin at SS, against the 595 ps target, and the skew among them is
49.2 ps, on the placement parasitics of the tree stage and the scratch bank
views.

On the routed bank
------------------

The release clone then built the top on the routed bank's views (``make
handoff-top``, empty ``HOME``, 8 threads a stage, commit 1f327fe from the tree
stage on; the stages before it are those of commit 72193d7, whose inputs are
the same).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (``make top-report top-check``)
     - every region 28.5% (miss) to 63.6% (rob) of its rows, check passes;
       setup -12.8 ps at ``scan_out[15]`` and -3.5 ps at worst on the
       functional paths (ROB entry flags), within the 45 ps (5% of the
       period) that the plan allows at placement; hold +2.2 ps; 21,524 cells,
       3,595.8 um², 7.0% SLVT
   * - tree stage
     - setup -105.8 ps, hold +8.3 ps; top flops 520.6 to 561.4 ps at SS,
       skew 40.8 ps; bank flops through the view up to 612.9 ps; tap spread
       8.2 ps; 1,071 hold cells
   * - global route, 10 congestion iterations
     - 2,558 overflows (M2 472, M3 21, M4 497, M5 13, M6 1,544, M7 11),
       1,638 report entries, most at x 168 to 180 um as before
   * - global-route repair
     - 1,214 buffers by repair_design; setup -378.3 ps before repair,
       -198.4 ps after it (1,377 endpoints)
   * - end of the stage (after the incremental route)
     - setup -351.8 ps (TNS -129,425 ps), hold -110.9 ps; the stage wrote its
       database, with antenna repair skipped

The stage's own end figure is worse than its repair's, because the
incremental route after legalization detours the repaired nets again. Its
worst path (global-route parasitics, SS) runs from a response buffer's read
pointer through the write merger into the low ROB macro's write data: a
repeater (``BUFx16f``) drives 46.4 fF of wire with 247.4 ps of delay on the way
from the merge region to the macro in the west ring, and the launching flop's
clock arrives at 638.4 ps against 558.6 ps at the macro, 77 ps later than the
tree stage estimated on placement parasitics. The detailed route of this
database started in the same clone at 05:16 and was stopped with the session.

The picture ``doc/images/yambio_tl1_placed.png`` is ``make
build/yambio_tl1/reports/3_3_detail.png`` of the placed top in the release
clone, on the routed bank's views (commit 1f327fe): the miss arbiter is the
block in the east arm.

Not run
-------

No detailed route, ECO stage or sign-off run was made on these scratch
databases; the committed flow runs on the routed bank's views in the release
clone.
