Top-level clock tree
====================

The top's clock tree stage (``make top-cts``) builds the trunk and the H by
script and lets the tool's tree builder make the local trees below the four
taps. These runs used the top placed from the current RTL on 4 threads, with
the bank's timing views written from the bank's clock tree database and
placement parasitics (its routed views did not exist yet). Every figure here
is a slow-corner estimate from placement parasitics, and rests on the
typical-only macro views. Logs are ``build/yambio_tl1/logs/asap7/yambio_tl1/base/4_1_cts.log``
of each run.

What the runs decided
---------------------

The tree builder does not balance a clock gate's branch against the free
branches when it is given the nets by name. It logs ``Balancing latency for
clock`` with no clock name, then ``CTS-0179 No paths found for pin`` on every
sink, and ``inserted 0 delay buffers``. The gated branches then spread from
443 to 665 ps. The stage therefore pads every branch itself with
``BUFx2_ASAP7_75t_SL`` cells (15.8 ps each) until its flops arrive, on
average, at the bank's internal insertion below the tap.

Padding each branch at its own root took 927 pads, and with the tree
builder's 877 buffers (it built an H of four levels for each of the reorder
buffer's 11-flop clock gates) the legalizer failed on 54 cells in the east
arm (``DPL-0036``). A gate with fewer than 30 flops now drives them through
one buffer, and pads go as high in the tree as every branch below can share
them. The tree then needs about 620 local tree buffers (128 of them single
buffers below gates) and 315 pads, and legalizes.

The multiplexer (``AO22x2``) drove the first 73 um of trunk itself, which put
the spine centre at 199 ps. A trunk buffer beside it brought that to 161 ps.
The bank branches end 67 um over the banks on a 12.8 fF pin, so the bank pins
arrived 36 ps after the taps. One pad at each tap's input now holds the four
taps and the four bank pins within 6.6 ps.

The free-running tree of the southwest quadrant spans the west ring, the
south ring and the arm around its bank, and the tree builder drew it across
the bank: one leaf wire ran 160 um and its flops arrived at 590 ps. The
builder's repair of clock wires over 151 um buffers that wire, and the latest
top flop before timing repair fell from 595 to 585 ps.

After hold repair, 60 cells failed to legalize beside the reorder buffer
macros, where the west ring's rows are short. The stage now legalizes with a
search of 108 by 81 um at that point, and the stage completes. Its clock
report (``build/yambio_tl1/reports/clock_tree.rpt``) reads, at SS after
repair and legalization:

.. code-block:: text

   Trunk, multiplexer included: 169.1 ps (budget 200 ps)
   Tap spread over the taps and bank pins: 4.6 ps (target 20 ps)
   H-tree to the taps: 108.5 ps at most (budget 120 ps)
   Top flops at SS: insertion 508.4 to 617.7 ps, skew 109.2 ps; at FF from 279.7 ps
   Bank flops at SS through the view: latest 569.2 ps; with the top flops, insertion at most 617.7 ps (limit 595 ps)

with setup WNS -149.5 ps, TNS -20,378 ps, hold WNS +2.2 ps and 3,032 hold
buffers. Legalization moved cells up to 42 um, pads and local tree buffers
among them, and the quadrants' mean flop arrival drifted from the bank's
544 ps at the pin to 551 to 566 ps. The 595 ps insertion limit and the
100 ps skew limit are therefore missed at this stage.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Earlier trees
     - Last run through hold repair
   * - multiplexer and trunk, to the centre buffer
     - 199 ps
     - 161 ps
   * - H, centre buffer to the taps
     - 81 ps
     - 110 to 116 ps, one pad at each tap
   * - taps and bank pins
     - 36 ps apart
     - 270.7 to 277.1 ps (taps), 274.5 to 275.5 ps (bank pins)
   * - top flops below their tap
     - 443 to 665 ps from the pin
     - branch means 262 to 284 ps against 270 ps; latest flop 585 ps from
       the pin
   * - local tree buffers, pads
     - 877, 927
     - about 620, 315
   * - macros ahead of their quadrant's flops (target 35 ps)
     -
     - 34.2 to 41.9 ps
   * - setup WNS, TNS after repair
     -
     - -118.8 ps, -872 ps (worst at ``u_bank1/scan_in[3]``)
   * - hold WNS after repair, hold buffers
     -
     - +5.6 ps, 3,071 buffers, about 310 um² (7.6% of the top's 4,123 um²
       of cells, from the repair's area column)

What is open
------------

- The bank flops arrive 227 to 293 ps after their pin (the bank's tree stage),
  so with the pin at 275 ps the two levels together span about 475 to 585 ps
  at SS, near the 100 ps skew limit. The early end is the reorder buffer's
  single-buffer gates, the late end the southwest ring.
- The hold buffers (3,071) repair shift paths between branches (worst before
  repair -82 ps at ``u_signature/head_tile[3]`` SI), which the skew causes.
- Setup misses at the bank's ``scan_in`` inputs come from the bank's view,
  where the scan path is timed at the functional period.
- Nothing holds the trunk and the H to M6 and M7 beyond the banks'
  blockages. A global route of the tree, to see the layers, was started at
  one thread and stopped after 30 minutes in its 31st extra iteration.
- ``make clock-record`` has not run on a routed top, since none exists yet.
  Its two scripts did run, in a scratch copy that reads placement
  parasitics, on the tree before timing repair, and wrote the whole table.
  The worst boundary hold there was -157.8 ps at FF, from
  ``u_bank2/miss_tag[5]`` to the miss arbiter in the north arm, which hangs
  from another tap; hold repair has not been checked against it.

Global route after an early version of the stage
------------------------------------------------

An earlier version of the stage, on a copy of the same placed top, stopped in
hold repair: 3,536 hold endpoints (worst -94.1 ps, TNS -35.6 ns), whose
buffers found no room left in the 12 um channels (``DPL-0036``). With hold
repair left out of that copy, the stage ended at -77.6 ps setup, and global
route of that database (``make top-grt``, 4 threads) needed all 50 of its
congestion iterations, about 50 minutes, to end with no overflow. M6 and M7
carried 15.6% and 21.6% of their capacity, M2 to M5 31% to 36%. Setup with
global-route parasitics then read -897.5 ps before repair, against -77.6 ps
with placement parasitics, so the top's long nets over the banks need buffering
before routing. Detailed routing of the top was not reached.

On the routed bank's views
--------------------------

``make top-cts`` in the working tree at commit 8feaff6 (8 threads), on the
top placed from the views of the routed bank, gave this clock report
(``build/yambio_tl1/reports/clock_tree.rpt``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - SS late (ps)
     - FF early (ps)
   * - the four top taps
     - 268.6 to 277.9
     - 153.3 to 156.8
   * - the four bank clock pins
     - 271.1 to 271.6
     - 164.4 to 164.9

The trunk took 169.1 ps, the H 108.8 ps, and the taps and bank pins spread by
9.3 ps at SS. The routed bank's view gives a clock path of 184.4 to 317.7 ps
inside the bank, against the 270 ps that the stage pads the top's branches
to. The top's flops arrive between 492.4 and 611.7 ps at SS, a skew of
119.2 ps, and the latest bank flop at 589.4 ps, so the insertion delay is at
most 611.7 ps against 595 ps. After repair the stage reads setup -104.0 ps
(TNS -5,790.8 ps) and hold +4.5 ps, with 3,498 cells from hold repair.
