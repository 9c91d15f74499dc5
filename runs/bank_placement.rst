Bank placement and global-route congestion
==========================================

The first placements of ``tl1_bank`` met setup at the slow corner after
repair, with ideal clocks, 5% OCV, 10% on the macros and 27 ps of setup
uncertainty. Before repair the bank missed by 137 ps on 357 endpoints, all in
the tag path and the PRQ order logic. Repair closed them with buffers and
upsizing and left 20.6 ps of slack (``make bank-place bank-report``).

A global route of that placed bank, taken in a scratch session to judge
routability before any tree or detailed route, did not converge::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              314247        165593           52.70%             2 /  0 / 1904
  M3              421470        264654           62.79%             0 /  2 / 156
  M4              322687        125146           38.78%             3 /  0 / 604
  M5              309027         77702           25.14%             1 /  2 / 34
  Total          1367431        633095           46.30%             6 /  4 / 2698

The congestion map put all of it at the mouths of the two data channels,
where the data macros' read data escape. The extraction muxes pulled the
512-bit line and the fill buffer out of both channels into one place, so about
530 nets left each channel. Soft placement blockages over the channels had
already cut the overflow from 8,108 to 2,772, and moving the ``fill_*`` pins
under the channel mouths gave 2,698. Widening the channels from 16 to 24 um
made it worse (3,111), which showed that the channel width was not the cause.

We then split the data stage into two channel modules, one per fill beat. Each
holds the two data macros and the fill-buffer half of its beat and picks every
lane's word from its own chunks, so 128 bits leave a channel instead of more
than 256. The final per-lane choice between the channels is a 2:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - One data stage
     - Two channels
   * - global-route overflow
     - 2,698
     - 1,022
   * - M2 / M3 / M4 / M5 overflow
     - 1,904 / 156 / 604 / 34
     - 869 / 17 / 130 / 6
   * - routing usage
     - 46.3%
     - 39.8%
   * - wire length
     - 451,182 um
     - 385,658 um
   * - placed worst setup slack
     - 20.6 ps
     - 23.1 ps
   * - cell area
     - 3,631.0 um²
     - 3,589.6 um²

The remaining overflow lies at the east pair's pin edge, on the macros' own
pin nets, which no RTL change removes. It was the first item for routing,
as the bank's routing record shows. Slack read after global route (-1,156 ps in both runs) comes from a
few detoured nets driven by small cells and is not a usable figure until
repair runs after global route. Neither global route was carried into detailed
routing.
