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

Not checked
-----------

The placer's failures were read from its messages and from the placed
positions of the failing cells, and each fix was tried once. Why the legalizer
could not place a cell at an off-grid fence corner was not found.
