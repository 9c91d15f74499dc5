Top global route and clock routing
==================================

These runs took the top from its clock tree stage to global route. They
started from the tree-stage database of ``make top-cts`` at commit 8feaff6
(the top's first tree on the routed bank's views: setup -104.0 ps, hold +4.5
ps after the stage). Probes ran on 4 threads from that database; the stage
itself on 8. Slack is func at SS from global-route parasitics unless a line
says otherwise.

Congestion: what binds
----------------------

A first probe with the platform's 0.25 adjustment on every layer and three
congestion iterations left 2,756 gcells' worth of overflow, 1,538 of it on
M6. Grouped in 40 um squares, the overflow sits along the spine left of the
crossing (x 120 to 200 um, y 100 to 160 um), almost all of it horizontal.
The overflowing gcells are of two kinds: gcells in the 12 um spine itself
(capacity about 20 to 26 tracks over M2, M4 and M6), and gcells over the
banks next to the spine, where only M6 is free (capacity 3). The nets that
cross them most are the fill data from the L2 port, the crossbar's line
buses, the ROB macros' data and the ROB entries' gated clocks (128 clock
gates of 12 flops each, whose flops spread along the spine).

The spine's cells are packed: about 70% of each 10 um slice of the spine is
cell area along its whole length, and 102% at the crossing (the write merger
and the ROB). A placement at a density of 0.6 instead of 0.75 did not help: at
detailed placement, three congestion iterations left 1,074 of overflow
against 1,001 at 0.75, in the same place, since the spine's width, not the
density target, bounds it.

.. list-table:: Layer adjustments, from the tree-stage database, 50 congestion iterations
   :header-rows: 1

   * - M2 to M5
     - M6 and M7
     - Result
     - Wire (um)
     - Run time
   * - 0.25
     - 0.25
     - overflow not removed after 35 iterations; stopped
     -
     - over 45 min
   * - 0.25
     - 0.05
     - overflow 0 after 28 iterations
     - 645,952
     - 28 min
   * - 0.15
     - 0.05
     - overflow 0 after 29 iterations
     - 597,578
     - 23 min

M6 and M7 carry only long wires and no pin access, so the top's global route
stage (flow/yambio_tl1/global_route.tcl) now derates them by 0.05 and M2 to
M5 by 0.15, the bank's value.

The stage
---------

The top's global route stage on the tree-stage database (commit 8c635a8, 8
threads): overflow 0 after 28 congestion iterations, 597,578 um of wire, 25.5
minutes for the route. Setup repair with global-route parasitics took the
worst slack from -234.4 to -184.0 ps (1,316 endpoints left); after the
incremental route the stage read setup -408.7 ps, TNS -167,572 ps, and hold
-204.9 ps, with no hold repair at this stage.

Clock routing
-------------

The setup and hold misses come mostly from the clock. The H-tree's nets were
routed with the signals and took the detours that the congestion
iterations chose: the centre net, from the crossing to two column buffers 65
um away on the spine, ran down to the south ring on M2 and back up on M7
(560 um of guides, 243 ps at SS), and the trunk's last net took 262 um for 72
um. Tap SW arrived at 566 ps (early) and 644 ps (late) at SS, against about
270 ps after the tree stage. Inner nets of the local trees detoured too: one clock gate's
output net in the output buffer had a slew of 440 ps. The worst hold path then
launched at 852 ps and captured at 1,243 ps.

A clock layer range of M5 to M7 for the global route (``set_routing_layers
-clock``) did not help: setup -526.1 ps and hold -253.2 ps before repair.

The top's detailed route stage (flow/yambio_tl1/detail_route.tcl) now
replaces, before the router starts, the guides of every clock net whose loads
are buffers, clock gates, macros or banks and that spans 4 gcells or more: a
trunk on M6 or M7 through the driver, jogs on the other layer, a via stack at
each pin. On the global-route database above this redrew 343 nets (13,929 um
of guides before, 7,754 um now). With global-route parasitics the tap SW then
arrives at 228 ps instead of 644 ps, hold reads -174.6 ps instead of -204.9
ps, and setup -417.1 ps, still bound by the ROB macros' write data, which run
from the write merger at the crossing to the ROB macros in the west ring.

Detailed route, final stage and the whole run
---------------------------------------------

The first detailed route of the top, with the router's guides as global
route left them, ran about 9 minutes an iteration on 8 threads and left
13,903, 9,031, 7,792 and 7,080 violations after its second to fifth
optimization iterations; it was stopped. The stage then got the clock guides
above and a cap of six optimization iterations (three in each antenna round)
and ran again on the same global-route database (commit 7b88bdc): 34,978
violations after iteration 0, then 16,324, 15,128, 9,560, 8,117, 7,335 and
6,757 after the sixth, 63 minutes in all, 530,825 um of wire. Of the 6,757,
1,668, 1,491, 1,323, 969 and 858 lie in the 40 um squares of the spine from x
120, 160, 0, 200 and 80 um (y 120 to 160 um): end-of-line keep-outs and shorts
on M2 to M4 for the most part. No antenna violation was found, so no antenna
round ran.

The final stage's netlist could not be read back, and 459 nets had no
parasitics in signoff's first whole run, because the tree stage names each
buffer's output net after the buffer. The top's final stage now renames the
466 such nets (commit d7b8de0); its own report then read setup -452.3 ps,
hold -147.1 ps and TNS -127,771 ps with extracted parasitics. The GDS merge
had also left the bank empty, since ORFS's merge does not read route.mk; the
GDS rule now passes the bank's layout on the command line (commit fd5907b).

The whole run of signoff/yambio_tl1.toml on that database, and ``make
own-checks`` and ``make clock-record`` on it, gave the figures of the README
and the rows of ``signoff/pending``. The clock record puts the four tap
buffers' outputs and the bank pins within 19.5 ps at SS (246.6 to 302.6 ps,
late) and 4.4 ps at FF, and the worst hold across a bank boundary at +0.4 ps
(``u_bank0/bresp_rob[0]`` into a response buffer flop at SS).
