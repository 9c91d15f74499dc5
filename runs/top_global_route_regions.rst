Top global route on the regions
===============================

The first placement of the top's regions (runs: Top regions from the data
flow) left 2,707 overflows after the ten congestion iterations. We read the
congestion report by area and by net, moved the regions that caused the worst
spots, and judged each change at global route from the same netlist (RTL
afce45a) and bank views. The runs below went from the macro stage to global
route in scratch build folders; only the last one is the committed flow.

Where the overflow was
----------------------

The congestion report names the nets in every overflowing cell of the routing
grid. Binned by 12 um, the first placement's overflow sat in four places:

- 937 vertical overflows in the vertical arm from 168 to 204 um, where the
  bank 0 and bank 1 response pins (``bresp_*`` on M4 at 183 to 196 um) enter
  both sides of the arm. The nets there are the two response buffers' own
  (4,423 mentions) and ``bresp_data`` (3,517).
- about 450 horizontal overflows in the west arm, over the ROB region and the
  west banks' fill pins.
- 421 vertical overflows in the west ring by the request pins.
- 140 horizontal overflows in the north ring by the fill router.

Both sides of the arm bring 282 response bits into a 12 um channel, and the
response buffers sat between those pins and the crossbar, so their own wiring
took M2 and M3 where the outputs had to pass. A vertical arm holds about 600
vertical tracks after derating.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Tree stage WNS (ps)
     - Overflow after 10 iterations
   * - first placement
     - regions of 87cf872
     - -72.2
     - -111.8
     - 2,707 (V 1,398)
   * - same placement, 40 iterations
     - none, iterations only
     -
     -
     - 328 after 40, 915,129 um of wire (669,487 after 10)
   * - A
     - north response region from 30 um above the arm to the ring, miss
       arbiter to the north ring east of the fill router with the L2 request
       pins, merge region to 90 um east of the arm, ROB region 150 um,
       density 0.65, bank chains on the west and east edges
     - -63.4
     - -210.4
     - 3,887 (V 103, H 3,769)
   * - B
     - as A, but the miss arbiter above the north response buffers in the
       arm, merge region 50 um east, ROB region 142 um, density 0.75
     - -5.0
     - -116.0
     - 2,823 (V 1,104)
   * - C
     - as B, with the miss arbiter in the north ring east
     - -4.8
     - -77.6 (hold -42.2)
     - 5,737 (V 419)
   * - D
     - as C, density 0.70
     - -6.4
     - -71.1
     - 2,797 (V 79)

Run A cleared the vertical arm (vertical overflow 103), so the north response
buffers belong above the crossing. Its longer merge region pulled the write
merger east and cost 60 ps on the ROB write data, and its low density spread
the fill router toward the west end of the ring, where ``l2_fill_data`` ran
over the top edge of bank 0 on M6 (the horizontal overflow there reached about
1,000). Run B kept the regions short and put the miss arbiter back in the arm,
and the response buffers and the miss buses then met at the banks' miss pins
(200 to 204 um), with 754 vertical overflows between 204 and 216 um. Run C
moved the miss arbiter to the ring, which at a density of 0.75 packed the fill
router and its wiring over bank 0 (about 2,000 horizontal overflows there).
Run D, at 0.70, is the best of the four and clears the vertical arm.

Run D still leaves two spots. About 1,070 horizontal overflows lie at the
centre crossing (x 168 to 180 um), where ``response_data``, the crossbar's
lines, the write merger and ``write_data`` meet, and about 750 over the top
edge of bank 0 (x 84 to 144 um, y 240 to 270 um), where ``l2_fill_data`` runs
from its pins to the fill router's input registers. Many of those grid cells
have a capacity of 3, because the banks' M6 straps take most of a cell there.

The bank chains on the west and east edges (runs A to D) took the scan outputs
off the critical list, but the requirements put the test pins on the south
edge, so the committed flow spreads the scan pins along the whole south edge
instead, from 14 um to the east corner, so that the east banks' chains need not
cross to the west half.

Result
------

The committed flow is run D with the scan pins on the south edge and
``GRT_ALLOW_CONGESTION = 1``, so that after the ten iterations the overflow
passes to the detailed router. ``make top-grt`` at commit 4905a3c (8 threads)
gave these figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (``make top-check top-report``)
     - every region 40.6% to 63.9% of its rows; setup -55.8 ps on
       ``scan_out[22]`` (bank 1's chain, 141 um over bank 3 to its pin), -8.4 ps
       at worst on the ROB macros' write mask; hold +2.7 ps; 21,431 cells,
       3,636.0 um²
   * - tree stage
     - setup -139.1 ps (TNS -88.3 ns), hold -9.5 ps; top flops at 480.3 to
       608.5 ps at SS, skew 128.1 ps
   * - global route
     - 2,350 overflows after 10 iterations (M2 478, M3 26, M4 462, M5 27,
       M6 1,323, M7 34), 715,751 um of wire

The vertical arm stays clear. The global-route parasitics then read -559.5 ps
before repair (1,177 endpoints), worst at the miss arbiter's write pointer.
That path starts at the south banks' miss pins (y 66 to 87 um in the vertical
arm) and ends in the miss region at the east end of the north ring, about
270 um away, through the crowded centre. Repair reached -530.3 ps.

The stage failed twice. First, ``repair_timing`` crashed while it tried to
remove a buffer::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net u_write_merger/net5157. ...
   Signal 11 received
    8# rsz::Resizer::stitchTrees(...)
    9# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)

The top's stage now calls it with ``-skip_buffer_removal``. Second, after the
incremental route that follows repair, which also ends with congestion,
``estimate_parasitics -global_routing`` found no routes::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

So the stage writes no database, and no detailed route was started. The goal
of no overflow after ten iterations is missed after four placements and stays
in the pending list. The miss region's place is wrong for timing: the miss
arbiter serves the south banks as well as the north ring's L2 request pins, so
the next floorplan should put it in the vertical arm between the two pairs of
miss pins and find the congestion relief elsewhere.

Not checked
-----------

The runs A to D used scratch folders with four or eight threads, so their
figures are not repeated exactly by the flow. Their layer-wise overflow came
from the stage logs, and the spots from the congestion reports binned by a
scratch script. Moving the crossbar or splitting the fill bus, which would
address the two spots left, needs changes beyond the regions and was not
tried.
