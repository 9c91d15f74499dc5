Top regions from the data flow
==============================

The first-pass top left its units to timing-driven placement in the spine. The
ROB's entry state then spread over the horizontal arm, the centre held 608% of
its rows, and detailed routing left 5,438 violations in the spine (runs/, Top
cells and the ROB write path). This pass fences every top unit into a region
next to the pins, banks and macros it talks to (plan, Top regions and layers),
with the RTL of commit afce45a (17,813 cells at synthesis instead of 21,701).
The runs below are ``make top-place top-check top-report`` in the working tree
on 8 threads, with the bank's views of the clean rebuild.

Region fill
-----------

The fill is the area of a region's member cells against its free rows (rows
less tap cells), from ``flow/yambio_tl1/region_fill.tcl``. At synthesis, with
the final boxes:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um²)
     - Cells at synthesis (um²)
     - Fill
   * - request
     - 875.0
     - 409.7
     - 46.8%
   * - output
     - 464.9
     - 240.6
     - 51.8%
   * - rob
     - 1,225.8
     - 669.0
     - 54.6%
   * - merge
     - 751.2
     - 280.7
     - 37.4%
   * - response_north, response_south
     - 573.6 each
     - 277.1 each
     - 48.3%
   * - miss
     - 624.0
     - 155.2
     - 24.9%
   * - fill
     - 604.3
     - 260.8
     - 43.2%
   * - signature
     - 865.2
     - 453.5
     - 52.4%

With the frozen RTL the ROB's region could not be made to fit: 1,262 um² of
ROB control against 1,036 um² of rows in 110 um of the west arm (122%), and
98% with the whole arm. The side queue of commit 7e31099 brought it to 669 um².

What the placer and legalizer needed
------------------------------------

Five runs failed before placement and legalization went through. Each failure
changed the scripts as follows.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - ``PPL-0111``, 130 texel pins with 62 slots
     - the pin script took the first box of a two-box region
     - the pins follow the region's lowest box
   * - ``DPL-0017`` on a signature cell
     - global placement keeps a fence's cells in the bounding box of all its
       boxes: 1,917 of 2,780 signature cells lay over bank 2
     - every region is one box
   * - ``DPL-0017`` again, the signature's columns at 104% of their rows
     - a box that takes in a bank's halo strip, which has no rows, is packed
       by the placer at 0.75 of the box and so above its rows
     - boxes stop at the banks' halos
   * - ``DPL-0036`` on 732 ROB, crossbar and fill cells
     - the buffers that timing-driven global placement adds join no fence, and
       lay over the banks up to 26 um from the arm
     - the stitch stage joins cells to fences before it legalizes, and a cell
       over a macro joins a fence up to 70 um away, in x or in y
   * - ``GPL-0305``, divergence
     - hard placement blockages beside the top's macros made every region's
       target density negative (``Placement target density: -14.7100`` for
       the ROB)
     - no blockages; the low ROB macro stands on the signature table, and the
       output region lies between the two ROB macros, so no region holds a
       macro
   * - ``DPL-0017`` on a repeater (``wire7594``) that repair placed at the
       corner of a response region
     - the region boxes were off the row and site grid; the same cell outside
       the group was placed 0.3 um away
     - boxes shrink onto the row and site grid, and the legalizer in the
       detailed placement stage searches 2,000 sites and 300 rows


Placement, clock tree and global route
--------------------------------------

With the boxes above, the placed top passed legalization. The floorplan check
(``make top-check``) then failed on two regions, since repair had added
buffers to them::

   FAIL region rob holds 806.6 of 1225.1 um2 of rows, 65.8 %, over 65 %
   FAIL region response_north holds 371.9 of 570.3 um2 of rows, 65.2 %, over 65 %

The ROB's region grew from 130 to 136 um and the response regions from 60 to
66 um. In the next run the ROB's region filled again as repair added drivers
for the write data to the low macro, which now stands 45 um further south::

   FAIL region rob holds 848.9 of 1281.7 um2 of rows, 66.2 %, over 65 %

Every other region stayed between 29% and 62%. Setup at the slow corner after
placement is -72.2 ps (TNS -197.7 ps), on seven ``scan_out`` ports alone:
their chains leave the north banks' scan pins on the west and east arms and
cross the die to the south edge through three repeaters (242 ps of the path).
The worst functional endpoint has +17.7 ps, and hold before the tree is +3.1 ps.
The first pass had -2.2 ps on functional paths at this stage, with 21,701 cells.

The clock tree stage met its own targets on the top's flops: the four taps
arrive within 0.8 ps of each other at 275.7 ps, the H-tree takes 103.2 ps
against its 120 ps, and the top's flops see 504.5 to 595.4 ps of insertion at
SS with 90.9 ps of skew. Setup after the tree is -111.8 ps (TNS -55.9 ns) and
hold +5.0 ps, both with placement parasitics.

Global route with the platform's adjustment of 0.25 on every layer and ten
congestion iterations did not converge (``GRT-0116``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              385020        137215           35.64%             4 /  1 / 888
   M3              469139        186081           39.66%             1 /  6 / 2150
   M4              379725        147887           38.95%             6 /  1 / 1077
   M5              359248        132670           36.93%             1 /  7 / 1553
   M6              860297        210180           24.43%             4 /  1 / 3256
   M7             1441025        229329           15.91%             1 /  5 / 1640
   Total          3894454       1043362           26.79%            17 / 21 / 10564

Of the 10,564 overflows in the congestion report, 4,088 lie over the banks,
2,100 in the vertical arm north of the centre (response buffers and miss
arbiter, with the fill bus running through), 2,027 in the west ring (request
pins and registers), 1,156 in the west arm and 398 in the north ring. The wire
was 688,776 um. The top's layer-wise adjustment of the first pass (0.15 on M2
to M5, 0.05 on M6 and M7) was then restored for the next run.


With 0.15 on M2 to M5 and 0.05 on M6 and M7 the overflow fell to 2,707 after
the ten iterations, with 669,487 um of wire, and the stage still stopped
(``GRT-0116``)::

   M2              438748        139165           31.72%             4 /  1 / 235
   M3              509064        179335           35.23%             1 /  4 / 539
   M4              423195        149535           35.33%             3 /  1 / 243
   M5              400083        135558           33.88%             2 /  4 / 493
   M6              943041        189487           20.09%             4 /  1 / 803
   M7             1883559        234716           12.46%             1 /  5 / 394
   Total          4597690       1027796           22.35%            15 / 16 / 2707

Of these, 861 lie in the vertical arm north of the centre, 675 over the banks,
421 in the west ring, 306 in the west arm and 140 in the north ring. The
vertical arm north of the centre carries the response buffers of banks 0 and 1,
the miss arbiter and the fill bus from the north ring down to the horizontal
arm, so the next pass should move the miss arbiter's holding registers of banks
2 and 3 south and take the fill bus over the banks. The west ring holds the
request pins, whose 180 nets enter beside the request region on M4 and M5. The
first pass reached no overflow only after 29 to 38 iterations with these
adjustments, so the ten-iteration goal is not met by either run.

Not checked
-----------

No detailed route, extraction or sign-off run was made on the new floorplan,
so the top's routed figures in the README still come from the clean rebuild.
The placer's failures were read from its messages and from the placed
positions of the failing cells, and each fix was tried once. Why the legalizer
could not place a cell at an off-grid fence corner was not found.
