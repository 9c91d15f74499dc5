yambio-tl1 plan
===============

yambio-tl1 is the texture L1 cache of one shader core in an automotive safety
GPU. In every cycle it can accept a quad of four 40-bit texel addresses, look
the texels up in four banks that are interleaved by line address, and return
the four 32-bit texels of each quad in request order on a 128-bit port. A
CRC-32 over the texels of every tile is compared with a reference loaded by
configuration packets, and a mismatch raises the safety flag. The chip places
one copy of the block beside each of its eight shader cores.

We build the block in ASAP7 for 1.1 GHz (909 ps) as a top level that holds four
copies of one hardened bank partition. This plan gives the structure, the
floorplan and the clocking. Port-level behaviour, and the outcome wherever two
requests meet, are specified in yambio-tl1 interface, which is authoritative
where it says more than this plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells
     - Macros
   * - partition
     - ``tl1_bank``
     - 4
     - 22,000 (estimate)
     - 4 ``fakeram7_64x28`` (tags), 4 ``fakeram_256x128`` (data)
   * - top
     - ``yambio_tl1``
     - 1
     - 17,907 (synthesis)
     - 2 ``fakeregfile_128x64`` (reorder buffer), 1 ``fakeram7_256x32``
       (signature references)

The whole block is about 106,000 cells and 35 macros. The top was first
estimated at 16,000 cells. Its synthesized netlist has 17,907, broken down by
unit under Units below, and we keep that size rather than give up function to
reach the estimate. The pending-request queue depth per bank (``PRQ_DEPTH``)
sets the size of the partition. Any depth from 8 to 32 is acceptable, and the
block is built with 24. Each level has its own
sign-off configuration (``tl1_bank`` and ``yambio_tl1``), which includes the
locked limits of the same name.

Clocks, modes and reset
-----------------------

``core_clk`` is the only functional clock. It enters at the southwest corner
from the cluster clock spine. A clock multiplexer near that corner switches
every flop to ``test_clk`` while ``test_mode`` and ``scan_en`` are both high.
The partition has a single clock port ``clk``, on which the SDC of each mode
creates ``core_clk`` or ``test_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at the flops
     - Period
   * - ``func``
     - 0
     - 0
     - ``core_clk``
     - 909 ps
   * - ``shift``
     - 1
     - 1
     - ``test_clk``
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - ``core_clk``
     - 909 ps

``func`` is the main mode and comes first in every configuration. Clock
gating uses one wrapper around the kit's ICG cell, whose test enable is
driven by ``scan_en``. There is no asynchronous crossing.

The reset ``rst_n`` is active low and synchronous to ``core_clk``, because the
ASAP7 scan flops have no asynchronous reset. It is registered at the pin and
carried to each partition through a short register pipeline, and the bank
registers it once more. Control state is reset and wide datapath registers are
not. A bank raises ``breq_ready`` in the first cycle after its own reset ends.
The top keeps its control logic in reset while ``rst_n`` is low at the pin
register or at any stage of the pipeline, and after that until all four banks
are ready. A reset pulse of one cycle therefore reaches every register before
any port accepts a transfer. The registers that drive the banks' handshakes
are reset one edge ahead of the control behind them, so no transfer passes at
a bank port at an edge that resets either side. The chip's side of reset is
given in yambio-tl1 integration notes.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - ``[39:14]``
     - tag, 26 bits
   * - ``[13:8]``
     - set, 64 sets
   * - ``[7:6]``
     - bank
   * - ``[5:2]``
     - 32-bit word within the 64-byte line
   * - ``[1:0]``
     - ignored, since texels are word aligned

Data flow
---------

A hit passes through the registers below. Edge 0 is the clock edge at which
the request port accepts the quad, and the count ends at the edge at which the
texel port transfers its texels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - request input
     - top, west ring
   * - 1
     - coalescer (line compares, bank map, conflict split, ROB entry)
     - top, west arm
   * - 2
     - crossbar output, driving ``breq_*``
     - top, centre
   * - 3
     - bank input slot (request, fill, drain or scrub)
     - bank
   * - 4
     - tag macros read the set
     - bank
   * - 5
     - tag compare, parity, hit way, miss check
     - bank
   * - 6
     - data macros read the line
     - bank
   * - 7
     - texel extraction into the response queue
     - bank
   * - 8
     - response register
     - top, centre
   * - 9
     - ROB macros written
     - top, west ring
   * - 10
     - ROB macros read at the head
     - top, west ring
   * - 11
     - texel output register
     - top, west ring
   * - 12
     - texels transferred (``tex_valid`` and ``tex_ready`` high)
     - west port

The nominal hit latency is therefore 12 cycles against the limit of 13, which
leaves one stage for a long wire. If timing needs more, the write merger can
load the texel output register directly whenever its write completes the head
entry, which is what happens in a stream of hits. The interface specification
defines how the latency is counted (section Latency and throughput).

The coalescer groups a quad's lanes by line and sends all of its bank requests
in one cycle, so the hit responses of one quad reach the ROB together and merge
into a single write. A quad with two or more distinct lines in one bank is a
bank conflict. It takes one pass per line in that bank while ``req_ready``
stays low. Without conflicts and misses the block sustains one quad per cycle.

The data macros are interleaved by 16-byte chunk and not by way. Macro *k*
holds bytes 16\ *k* to 16\ *k* + 15 of every line at row {set, way}, so a read
of the four macros at the hit way returns the whole 512-bit line and a fill
writes it in one cycle. A data macro is enabled only when some lane reads its
chunk. The tag macros are one per way with the set as row, and a lookup reads
all four.

Units
-----

The top contains the request input and opcode split, the coalescer, the 4 x 4
crossbar, the reorder buffer (ROB), the signature unit, the miss arbiter, the
fill router, the configuration logic, the reset pipeline and the clock
multiplexer. The ROB keeps texels in its two macros and the pending lanes of
every entry in flops, and ends in an output skid buffer. Only configuration
packets and end-of-tile quads need their kind, end-of-tile flag and tile when
they leave the head. Each entry therefore keeps one flag that says so, and
those fields wait in a 16-place side queue that is read in order as flagged
entries leave. The coalescer reserves a place when it takes such an entry, so
with 16 of them in the ROB the next one waits and ``req_ready`` falls. For
example, behind a plain quad that misses at the head, 18 one-quad tiles are
accepted: 16 take the places and two fill the request input. Behind a one-quad
tile that misses, 17 are accepted, because the miss keeps a place of its own.

The write merger writes the oldest pending index each cycle. It judges age
against its own copy of the head index, which is one cycle old, so the head
flops drive no logic on the path to the ROB macros' write data. The copy gives
the same order as the head itself unless a response names the entry that left
at the last edge. That place is allocated again no earlier than the cycle in
which the copy is stale, and a response takes at least eight cycles from
allocation, so this never happens, and a simulation assertion in the merger
checks it. The miss arbiter serves the four banks round-robin, and the fill
router picks the bank from ``l2_fill_id[7:6]`` and broadcasts one fill data
register to all banks. The fill router also decides whether a fill answers a
request. It keeps one bit per ID (4 banks of 24 PRQ entries), set one edge
after the request's transfer on ``l2_req_*`` and cleared by beat 0 of its
answer. A beat 0 is looked up in the cycle after it was taken, with its ID
from a register, so the table sees exactly the requests that were outstanding
when the beat was taken at the port. Meanwhile the beat waits in the input
register, or in the fill register with no valid bit, and is then passed on or
dropped with its beat 1. A bank therefore gets only answers. We need the
decision at the port because a bank marks a primary as sent when the arbiter
takes its miss, and a fill can wait in the top for its bank for more than a
hundred cycles, so the bank's own check would take a stray as the answer to a
request that went out in the meantime. The lookup costs a kept fill one cycle
when its beat 0 goes straight to the fill register.

The top's synthesized netlist has the cells below (the synthesis stage of the
release run at commit d9648f3, counted by ``scripts/cells_by_unit.py``). The
same run at commit 03ae032 counted 17,907 cells. Since then the fill router
has gained 942 cells and 110 flops for its table of outstanding requests, and
the write merger, whose RTL has not changed, came out 591 cells smaller.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - ROB control and macro wrappers
     - 4,344
     - 862
     - 16
   * - signature unit
     - 2,991
     - 337
     - 0
   * - response buffers (four)
     - 2,464
     - 1,132
     - 8
   * - output buffer
     - 1,428
     - 390
     - 3
   * - fill router
     - 2,360
     - 644
     - 2
   * - write merger
     - 636
     - 7
     - 0
   * - coalescer
     - 1,055
     - 234
     - 1
   * - miss arbiter
     - 908
     - 255
     - 4
   * - crossbar
     - 833
     - 256
     - 4
   * - request input
     - 751
     - 347
     - 2
   * - configuration, reset, clock mux
     - 451
     - 142
     - 4
   * - top-level glue
     - 14
     - 0
     - 0
   * - total
     - 18,235
     - 4,606
     - 44

The bank contains the input arbiter with its credits, the tag stage (four tag
macros, compare and parity), the valid flops (one per way and set, 256 in all)
and the pseudo-LRU bits (3 per set), the pending-request queue (PRQ) with its
miss tracking, a 512-bit fill buffer, the data stage (four data macros and the
extraction muxes), the response queue, the miss queue and the scrubber.

A way hits only if its valid flop is set and its tag entry has a set valid bit,
a matching tag and good parity. Reset clears the valid flops, so the tag macros
need no clearing pass. A parity error clears the valid flop and writes no macro,
and the next access fetches the line again. The scrubber checks tag sets in
idle slots in the same way.

Two paths are held to one cycle by the requirements. The first is the tag read,
compare and parity check from edge 4 to edge 5. The second is the CRC-32 over
128 bits, whose state feeds back on every quad. We compute the data term of the
next CRC state one stage earlier from the texels read at the ROB head, so the
loop holds only the 32-bit state term and one XOR.

Configuration packets take a ROB entry like a quad. Reference writes and flag
clears act when they leave the ROB head, where the signature unit also takes
each quad's texels and an end-of-tile quad reads its reference. A flag clear
and a reference write travel through the same stages as the comparison and
update the flag or the table at the same stage, so every update keeps request
order. Scrubber control and parity injection go to their bank through the
crossbar in order with that bank's quads.

The miss handling rules (PRQ reservation, primary and secondary misses, fill
slots, drains and the release of a request ID) are in yambio-tl1 interface,
section Miss handling. They are model-checked in Murphi, and yambio-tl1
protocol models describes the models, their sizes and what they leave out.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area each (um²)
     - Power each (mW)
   * - ``fakeram7_64x28``
     - tags, one per way
     - 16
     - 14.63 x 6.00
     - 87.78
     - 1.0
   * - ``fakeram_256x128``
     - data, one 16-byte chunk of every line
     - 16
     - 16.72 x 84.00
     - 1,404.48
     - 4.0
   * - ``fakeregfile_128x64``
     - ROB texels, lanes 0 and 1 or 2 and 3
     - 2
     - 8.36 x 33.60
     - 280.90
     - 2.5
   * - ``fakeram7_256x32``
     - signature references by tile ID
     - 1
     - 8.36 x 42.00
     - 351.12
     - 1.5

A bank therefore holds 5,969 um² of macros and draws an estimated 20 mW in
them. The top's macros take 913 um² and 6.5 mW, and the block's 35 macros
86.5 mW. Every macro is single-port except the 1R1W register file. Each one sits
behind a wrapper and has a behavioural model of our own, because the kit's
models are missing, have the wrong ports, or merge a write into the old row
contents by OR.

All pins of these macros are on the left edge on M4, and the macros block M1 to
M4. They are placed R0 or MY only, with the pin edge facing the logic that
drives and reads them. Their Liberty views are typical only (218 ps access,
50 ps setup and hold on every input), so the SDC derates them by 10% and every
figure that rests on them is an estimate.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition starts at 54% utilization, counting macros and standard cells,
and this fixes its outline at RTL freeze. The macros take
4 x 87.78 + 4 x 1,404.48 = 5,969 um². Before the first synthesis we estimated
the cells from 22,000 cells at 0.132 um² each, a figure from Yosys and ABC
mapping the bank's main structures to the RVT cells at the slow corner. That
gave 2,906 um² of cells and a partition of about 140 x 117 um.

The flow now derives the outline from the synthesised bank. At
``PRQ_DEPTH`` = 24 the cells take 3,475 um² once the scan flops are swapped
in, so the core needs (5,969 + 3,475) / 0.54 = 17,489 um². With a core margin
of 1.08 um and the shape that the die asks for, the partition is
147.312 x 123.120 um (core 145.152 x 120.960 um = 17,558 um², 53.8%). Scan
flops are already counted, and the clock tree and timing repair come out of
the free area. Placement brought the utilization to 55.1%.

Die and channels
~~~~~~~~~~~~~~~~

The four partitions sit 2 x 2 around a cross-shaped spine, inside a ring of
top-level area along the die edge. No channel is wider than 12 um. The flow
reads the partition's size from its LEF and puts every width on the M4 and M5
track grid, and the three narrow rings absorb what is left so that the die is
exactly 1.2:1.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - west ring
     - 12.000
   * - vertical spine arm
     - 11.976
   * - horizontal spine arm
     - 11.976
   * - east ring
     - 5.724
   * - south ring
     - 6.024
   * - north ring
     - 6.030

The die is 12.000 + 2 x 147.312 + 11.976 + 5.724 = 324.324 um wide and
6.024 + 2 x 123.120 + 11.976 + 6.030 = 270.270 um tall, 1.2:1 and 87,655 um².
The top keeps about 15,100 um² outside the partitions, with about 10,100 um²
of cell rows. Its 18,235 cells (2,760 um² at synthesis in the release run at
commit d9648f3) and 913 um² of macros
fill those rows to 36%, before placement adds scan flops, buffers and the
clock tree.

The west ring is 12 um wide because the top's three macros must stand in it.
They are 8.36 um wide, their pins are on one long edge, and R0 or MY keeps
them upright, so only a vertical channel can hold them. The spine arms carry
partition ports on both sides, so the macros go in the west ring, beside the
outer edges of the west partitions, which carry no ports. They stand R0 with
their pins facing west, toward the port registers of the west ring. The
signature table stands just above the south ring, the low ROB macro (lanes 0
and 1) directly on it, and the high ROB macro (lanes 2 and 3) just above the
horizontal arm, so that the west ring between the two ROB macros is free for
the texel output registers.

The spine arms carry the partition ports and the buses between the partitions
and the top. In the vertical arm north of the centre, the fill bus (263 bits,
with a valid and ready per bank) and the four miss ports (40 bits each) make
about 430 nets, against about 770 tracks on M3, M5 and M7 in 12 um. The west
arm is tighter. The responses from the centre to the write merger
(4 x 139 bits), the bank requests from the coalescer to the crossbar and the
west banks' own request and response ports add up to about 1,200 nets, against
about 760 horizontal tracks on M2, M4 and M6, many of which the cells in the
arm use. These buses can run on M6 over the west partitions, which route only
up to M5.

Partition placement and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is designed once, in the northwest orientation, with all of its
ports on its east and south edges. Its copies are mirrored so that every port
faces the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Lower-left corner (um)
   * - ``u_bank0``
     - northwest
     - R0
     - (12.000, 141.120)
   * - ``u_bank1``
     - northeast
     - MY
     - (171.288, 141.120)
   * - ``u_bank2``
     - southwest
     - MX
     - (12.000, 6.024)
   * - ``u_bank3``
     - southeast
     - R180
     - (171.288, 6.024)

.. list-table::
   :header-rows: 1

   * - Partition edge (northwest orientation)
     - Faces
     - Ports, from the spine's centre outward
   * - south, 147.312 um
     - horizontal arm
     - ``breq_*``, then ``fill_*`` below the mouths of the data channels,
       then ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - east, 123.120 um
     - vertical arm
     - ``bresp_*``, then ``miss_*``
   * - centre, on M5
     - the H-tree above
     - ``clk``

The ``fill_*`` pins sit below the data channels because the fill buffer
halves feed the macros in those channels, and the responses leave on the east
edge toward the centre of the die, where the response registers are.

Inside the partition, the data macros are 84 um tall, which is 68% of the
partition's height, so they can only stand in one row along the north edge.
They form two mirrored pairs (MY and R0), starting at the west edge, and the
pin edges of a pair face a 24 um channel between its two macros that opens
south toward the logic. Each pair holds the two chunks of one fill beat
(chunks 0 and 1 in the west pair, 2 and 3 in the east pair), and the logic of
that channel picks every lane's word from its own chunks, so only 128 bits
leave a channel. That logic is fenced into its channel, next to the pins that
it reads and writes, and no other cell may enter the fence. The channels were
16 um wide at first, and global route then overflowed in and around them, as
the bank's routing record shows. The tag macros sit east of the data macros, beside the compare
logic.

Top regions and layers
~~~~~~~~~~~~~~~~~~~~~~

Every top unit is fenced into a region beside the pins, banks and macros that
it talks to, so that the spine carries buses between units and not the units
themselves. The floorplan script finds each region from the banks, the top's
macros and the core, and fills it with the unit's cells by instance name. A
region is a single box that stops at the banks' halos, because global
placement spreads a fence's cells over its whole box. The floorplan check
fails when a region holds more than 65% of its free rows after placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - Units
   * - request
     - west ring, north of the high ROB macro
     - request input, coalescer, configuration
   * - output
     - west ring, from the signature table up to the west arm
     - texel output buffer, reset pipeline
   * - rob
     - the whole west arm, from the west ring to the vertical arm
     - ROB control beside its two macros
   * - merger
     - vertical arm, from 20 um south of the horizontal arm to 20 um north of
       it, the centre included
     - write merger, between the response buffers that feed it
   * - merge
     - east arm, 50 um from the vertical arm
     - crossbar, beside the east banks' request pins
   * - response_north
     - vertical arm, from the merger up to the north ring
     - response buffers of banks 0 and 1
   * - response_south
     - vertical arm, 65 um south of the merger
     - response buffers of banks 2 and 3
   * - miss
     - east arm, 60 um east of the crossbar
     - miss arbiter, between the four banks' miss pins and the L2 request pins
   * - fill
     - north ring, 80 um on either side of the vertical arm
     - fill router, beside the L2 fill pins
   * - signature
     - south ring, from the west edge to 60 um east of the vertical arm
     - signature unit, below its table

The request pins enter the west edge beside the request region, the texel pins
leave beside the output region, the L2 fill pins sit on the north edge around
the vertical arm, and the L2 request pins east of them. The test and scan pins
spread over the whole south edge, so that each bank's chains leave near its
scan ports. The write merger sits in the vertical arm around the centre,
between the response buffers that feed it, and sends its write data west along
the arm to the ROB macros. Together with the crossbar on both sides of the
centre, its own nets crossed the centre more than 500 times, and the first
global route of the placed top left 5,429 overflows (10 congestion
iterations, M6 3,072, M4 1,075, M2 935), most of them at the centre; with the
write merger in the vertical arm, the same route left 1,527 (runs, Top write
merger in the vertical arm). The miss arbiter sits in the east arm, where the
miss buses of the north and south banks come down and up over bank 1 and
bank 3 and its L2 request bus leaves north over bank 1: each leg is about
130 um, where the north ring east of the fill router left 270 um from the south
banks' miss pins. The rest of the east arm, the east ring and the east half of
the south ring hold no unit, since no port or unit of the top faces them, and
they take repeaters and clock buffers. Every top net longer than 100 um gets
repeaters at placed points (``MAX_WIRE_LENGTH_UM``), which covers the fill
bus from the north ring to the four banks' fill pins and the write data from
the merger to the ROB macros.

The top's ports follow the edges of the interface specification. The west edge
has 304 pins (one per 0.85 um), the north edge 311 (one per 1.0 um) and the
south edge 84, and ``core_clk`` is at the southwest corner. Partitions route on
M1 to M5. The top routes on M1 to M7 and may cross the partitions on M6 and M7.
M8 and M9 carry power only.

Clock tree
----------

We build the clock tree with our own script, ``flow/yambio_tl1/cts.tcl``,
which is the top's tree stage (``make top-cts``), on M6 and M7. The trunk runs
from the corner pin through the clock multiplexer, up the middle of the west
ring to the horizontal arm and east along that arm to the centre of the spine.
The spine centre lies at (165.300, 135.132), 3.1 um east of the die centre
because the west ring is wider than the east ring. The trunk starts at
(6.540, 1.080), so it is 134.1 + 158.8 = 292.8 um long. Its buffers stand in
top-level area.

From the centre the H-tree runs along the horizontal arm to the two columns of
partition clock pins, 65.3 um to either side (x = 100.044 and 230.556 um), and
then on M7 over the partitions, 65.6 um up or down, to the four partition
clock pins. The partition's clock pin is on M5, half way up and in the middle
of the data channel nearest the partition's centre, on an M5 track. That is
14.4 um from the centre toward the spine. The centre itself lies on a data
macro, where the bank's own root net found no way out below M6, as the bank's
routing record shows. Every copy is mirrored so that its ports face the spine,
so the four pins sit alike and the four branches stay equal.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Tree stage, new floorplan (SS, placement parasitics)
     - Routed, clean rebuild (SS late, 5% OCV)
   * - clock multiplexer and trunk, from the ``core_clk`` pin to the input
       of ``htree_centre``
     - 200
     - 172.6
     - 194.2
   * - H-tree, from there to the four tap buffer outputs and the four bank
       clock pins
     - 120
     - 102.3 to 103.2
     - 98.0 to 124.0
   * - local tree, below a tap or a bank clock pin
     - 200
     - banks 165.5 to 322.7 (the bank's view), top flops about 229 to 320
     - banks 189.6 to 347.9, top flops about 200 to 476
   * - margin
     - 75
     -
     -
   * - total, corner pin to any flop
     - 595
     - 597.7
     - 781.6

The tree stage figures are the stage's own report (``clock_tree.rpt``) of the
new floorplan at commit 87cf872 (runs: Top regions from the data flow). The
routed trunk and H come from the clean rebuild's routed top with its SPEF,
read in the clock record's setup (``func`` SDC, one corner a session). Its
tap and bank pin arrivals are those of the clock record (runs: Clock record),
and the flop arrivals those of ``make own-checks``. No make target reports
the routed trunk and H yet. At FF, with early arrivals, the same reading
gives 118.6 ps for the trunk and 61.0 to 70.5 ps for the H. The first routed
run of the new floorplan, with ``make clock-record`` and ``make own-checks``,
will refresh the routed column.

The trunk spends much of the budget ahead of the tree. Its 200 ps for 293 um
allow about 0.68 ps per um, multiplexer included. The top's own flops hang
from taps at the same depth as the partition pins, and their local trees are
built to the partition's internal insertion delay. The skew limit is 100 ps
across the flops of both levels, and the taps may spread by at most 20 ps. Tap
spread is the difference between the latest and the earliest clock arrival
over the eight ends of the H-tree, which are the outputs of the four tap
buffers and the clock pins of the four banks. It is read from the routed top
with its extracted parasitics and the banks' timing views, one corner per
session, as late arrivals at SS and early arrivals at FF, and each corner must
stay within 20 ps. The clock record measures it (``make clock-record``), and
``make own-checks`` judges the record's figures. The clean rebuild reads
26.0 ps at SS and 9.5 ps at FF, and the new floorplan's tree stage 0.8 ps at
SS before routing.

How the script finds its objects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage names no instance of the design. It finds what it builds around
from the database, and it stops with an error where the design does not match.

.. list-table::
   :header-rows: 1

   * - Object
     - How the script finds it
   * - banks
     - every instance of the master ``tl1_bank``, each put in the quadrant
       that holds its centre, and the stage stops unless every quadrant has
       one
   * - spine
     - the vertical arm's centre line midway between the northwest bank's east
       edge and the northeast bank's west edge, and the horizontal arm's
       midway between the southwest bank's top and the northwest bank's
       bottom, which cross at the spine centre
   * - columns and west ring
     - a column lies at the mean x of the ``clk`` pins of its two banks, and
       the west ring's middle halfway between the core's west edge and the
       southwest bank
   * - corner pin and clock multiplexer
     - the block pin ``core_clk``, whose net must have exactly one load, the
       multiplexer, and the net on the multiplexer's output is the root
   * - sinks
     - every pin on the root net is taken off it: the banks' ``clk`` pins,
       the clock pins of the other macros, and flops, latches and clock gates
       by the quadrant of their centre, and any other cell stops the stage
   * - rows
     - every row of the block, so that a trunk buffer is put only where a row
       can hold it

Trunk and H
~~~~~~~~~~~

The multiplexer is placed on the core's lower edge at the pin. The trunk
takes ``HTREE_TRUNK_STEP_UM`` (75 um) as its longest step. The first trunk
buffer (``htree_trunk_0``) stands at the trunk's start beside the
multiplexer, and the others at equal steps along the path. A step that falls
on a macro or its halo, where there is no row, moves back along the path one
micron at a time until it reaches a row. On the new floorplan that gave four
trunk buffers, and the second moved back 21 um to the nearest row, at
y = 53.3 um. The
trunk and the H use ``BUFx16f_ASAP7_75t_SL``.

The centre buffer (``htree_centre``) ends the trunk at the spine centre and
drives the two column buffers (``htree_column_w`` and ``htree_column_e``) in
the horizontal arm. Each column buffer drives four leaf buffers
(``BUFx12f_ASAP7_75t_SL``) 2 um off the arm's centre line on their quadrant's
side: the bank branch ``htree_bank_<quadrant>`` at the column, which drives
the bank's ``clk`` pin, and the tap ``htree_tap_<quadrant>``, 4 um toward the
spine, which takes every sink of its quadrant. The tree's cells are legalized
once and then fixed in place.

Channel taps
~~~~~~~~~~~~

A quadrant's flops and clock gates lie in the channels around its bank: the
horizontal arm beside the tap, the vertical arm, the ring above or below the
bank, and the west or east ring. The tree builder roots each net's tree at the
middle of its sinks, which for a whole quadrant lies over the bank, where there
are no rows, and legalization moved those first buffers up to 80 um. On the
regions' floorplan the fill router's clock gates in the north ring were then
clocked through the west ring, 706 ps from the corner pin. So the sinks in the
outer ring and in the west or east ring hang on a channel tap
(``htree_channel_<quadrant>_<channel>_<step>``) at their middle. Its chain
starts beside the quadrant's tap from the column buffer, so that it is no sink
of the tap net's tree, and runs along the channels (horizontal arm, then the
vertical arm or the side ring, then the outer ring, the shorter way) with a
``BUFx12f_ASAP7_75t_SL`` every ``HTREE_TRUNK_STEP_UM`` at most. The tree
builder then builds one tree in each such ring. The vertical arm stays on the
quadrant's tap: with a channel tap there as well, the response buffers' flops
came 110 ps later. The tree stage's figures with and without channel taps are
in runs/ (Top miss arbiter in the east arm and channel taps).

Local trees and padding
~~~~~~~~~~~~~~~~~~~~~~~

Below the taps and the channel taps the tool's tree builder makes the local
trees. A clock gate on
a tap net goes to the tree builder as well when it drives 30 flops or more
(``CTS_CLUSTER_SIZE``) or its flops spread over more than two cluster
diameters (100 um). A smaller gate drives its flops through one
``BUFx4_ASAP7_75t_SL`` beside it. On the new floorplan the four tap nets and
28 gated nets went to the tree builder, and 16 gates got a single buffer.

The script then pads the tree with ``BUFx2_ASAP7_75t_SL`` cells in four steps,
against ``BANK_CLOCK_INSERTION_PS`` (270 ps), the median arrival at the bank's
flops below its pin in the bank's tree stage.

1. Each top macro gets a branch of its own from its quadrant's tap and is
   padded to 35 ps ahead of that insertion (``MACRO_CLOCK_ADVANCE_PS``),
   because the long wire to the west ring would slow every flop on a shared
   net. The mean delay of these pads sets the pad step (15.7 ps on the new
   floorplan).
2. A branch is a clock gate below a tap, or the free-running flops on one
   leaf buffer (or on the tap net itself). For each
   node from a branch root up to the tap, the shortfall is the least over the
   branches below it, and the node takes as many pads as that shortfall holds
   after the pads above it. Pads therefore go as high in the tree as every
   branch below can share them (102 pads at 26 pins on the new floorplan).
3. Each branch root then takes the pads that still bring its flops' mean
   arrival nearest the insertion, in up to three passes with the measured pad
   delay (13 pads on the new floorplan, for 48 branches). A root that another
   branch passes on its way up (a leaf buffer that also clocks a clock gate)
   takes none here, since they would delay that branch as well. With the
   subtree's exit pin from the tap net as the free-running root, the pads for
   a ring's few free-running flops went to the head of its channel tap and
   delayed its clock gates by 120 ps (runs/, Top miss arbiter in the east arm
   and channel taps).
4. Each tap is padded at its input until its output arrives with its
   quadrant's bank pin, whose branch runs 65.6 um over the bank and sees the
   bank's pin load (one pad at each tap on the new floorplan).

The stage then repairs setup with 20 ps of margin and hold with 10 ps, the
kit's HB delay cells released for hold alone, and legalizes. Its clock report
gives the trunk, the taps and bank pins at SS and FF, the H, the tap spread
and the insertion and skew of the top's flops. The router takes
clock nets above the leaves on M4 to M7, since it has no layer range for
single nets, so only the bank branches, which cross the banks, are held to M6
and M7.

Clocks at the boundaries and at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flops at a partition boundary hang from the tap of their own
quadrant, beside the branch that feeds the partition. A flop in the same
column as its bank shares the clock path with the bank's flops down to the
column buffer (263 to 267 ps of the bank pin's 292 to 301 ps at SS in the
clean rebuild), and a flop in the other column only down to the centre buffer
(225 ps). With 5% OCV on both sides, every 100 ps of clock path that two
flops do not share costs 10 ps of hold margin. The worst hold across a
boundary in the clean rebuild is -18.8 ps at FF, from ``u_bank0/miss_tag``
into the miss arbiter (yambio-tl1 integration notes, section Partition
budgets of ``tl1_bank``).

A bank has 4 x (128 + 8 + 2) + 4 x (28 + 6 + 2) = 696 macro inputs, each
with 50 ps of hold. About 25 ps of that remains beyond the driving flop's own
clock-to-output at the fast corner. Plain buffers for it would take about 10%
of the cell area. We therefore tap the macros' clock pins 30 to 40 ps ahead of
the flops that drive them (yambio-tl1 design review, R10). Their inputs come
straight from registers, so setup can spare that time, and the read paths gain
it. The kit's HB delay cells are released for the remaining hold repair. We
expected hold buffers near 3% of the cell area, and measured 6.54% in the
bank after its ECO stage and 7.97% in the routed top of the clean rebuild.
The early macro pins are not flops, so they stay out of the skew figure. The
top's tree stage logs each macro's arrival against its quadrant's flops
(36.3, 37.1 and 45.7 ps ahead on the new floorplan), and the bank's tree stage
does the same for the bank's macros.

Inside the bank the tool's tree builder makes the register tree, and the tree
stage then evens it out. A leaf whose flops arrive more than 12 ps ahead of the
median flop gets small delay buffers in front of its leaf buffer, because the
bank's port registers must stay within 5% of the period (45.45 ps) of their
mean. A flop that the builder left on a branch net, more than 20 um from every
leaf, gets a buffer of its own beside it, so that its clock pin does not sit at
the end of a long leaf wire.

Power
-----

A partition has M1 and M2 rails and M5 straps, and the M5 straps are its power
pins. The top has rails in the channels, M6 and M7 straps over the whole die,
and an M8 and M9 mesh whose straps are the block's supply pins.

The static IR limit is 2.5% of 0.63 V per rail. A partition's cells draw their
current through the top's grid down to the partition's M5 pins, and then
through the partition's own straps and rails. Each level is analysed with
sources at its own pins, so the drop at a partition cell is the sum of the two.
We therefore share the limit between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.63 V
   * - partition
     - 1.0%
     - 6.3 mV
   * - top
     - 1.5%
     - 9.45 mV
   * - both
     - 2.5%
     - 15.75 mV

The macro power estimates (20 mW per bank, 6.5 mW at the top) are in the
locked limits of each level. The cells' power comes from the activity of the
testbench's sustained workload.

Test
----

The design has full scan, with 40 chains on ``scan_in`` and ``scan_out``.
Chains 0 to 7 are in the top, and bank *b* has chains 8 + 8\ *b* to
15 + 8\ *b*. If 18% of its cells are flops, as in the estimate above, a bank
has some 4,000 flops or 500 per chain, so one chain load in ``shift`` mode
takes about 5 us at 100 MHz. Synthesis maps plain flops to ``DFFHQN`` cells,
and the flow swaps them for ``SDFH`` scan flops, which have only an inverted
output, so the chains invert. ``capture`` mode is launch-on-capture at the
functional period, for path-delay and transition-fault test. In the test modes
the chip holds ``core_clk`` low except for the launch and capture pulses, as
yambio-tl1 integration notes state, so the plain clock multiplexer cannot
glitch.

Verification
------------

This plan, yambio-tl1 interface and a reference model come before the RTL. The
miss handling is model-checked in Murphi with two models at the smallest size
at which requests collide. One covers the messages between a bank and the L2,
and the other follows the bank pipeline and its tables cycle by cycle.
``make model`` runs them outside CI.

The self-checking top-level testbench is written from the specification by
someone other than the RTL's author, and the bank is tested where it stands,
inside the top. A bench L2 returns fills out of order. The sustained workload
prints ``FIGURE hit_quads_per_cycle`` over at least 1,000 cycles of
conflict-free hits with ``tex_ready`` high, and every run that measures latency
prints ``FIGURE hit_latency_cycles`` as the largest latency seen. Every case of
yambio-tl1 design review has a run or check that covers it.

A second, smaller bench drives one bank at its own ports and counts for the
bank's coverage and mutants. The top hides some of the bank's behaviour behind
its reset hold, such as ``breq_ready`` while the bank is in reset and the
bank's outputs in the cycle after the edge that samples ``rst_n`` low. Its
runs cover resets of one to sixteen cycles in mid-traffic with a lookup in the
first cycle after each, and hold every bank output to yambio-tl1 interface,
section Reset at the bank ports, cycle by cycle. In the cycle after that edge
a valid must not fall while its ready is low, and the reset run fails unless
each of ``bresp_valid``, ``miss_valid``, ``fill_ready`` and ``breq_credit``
was high there at least once. The runs also cover out-of-order and stray fills
with a full PRQ, and a short scrub window that decides which way a held fill
evicts.

The top's bench checks the set at which the scrubbers start after a reset. Its
reset case stops every scrubber right after each of two resets and then opens
a window of 17 sets that must pass set 12, where a parity fault decides the
victim of a held fill. The window rests on the bounds that yambio-tl1
interface, section Bank pipeline, gives for where a scrubber stands after a
reset and how far a window takes it. The RTL stops the scrubbers at sets 5 to
8. A scrubber that kept its place over a reset misses set 12 in one of the two
rounds, and the mutant run of ``yambio_tl1`` at commit d526ac2 catches that
fault this way. The top reads 30 of 30 mutants there, where it read 29.

The same case then checks that a scrubber keeps its place over a stop. Bank 2
holds a fill for set 48 with a parity fault in way 2 and gets five windows of
16 sets, which walk more than 64 sets in all. A scrubber that keeps its place
passes set 48 and the fill takes way 2. One that starts again from set 0 at
every stop never reaches it, and the fill evicts way 0. The bank's own bench
does not check this.

No bench sees the load enable of the fill buffer's tag register. The register
is read only while its fill is pending or draining, and then ``fill_ready`` is
low and the primary keeps its PRQ entry, so only a request sent without a
credit could change what it loads.

The rule that no transfer passes at a bank port while either side is in reset
cannot be seen at the block's ports, since a transfer lost there leaves no
trace once both sides have been reset. The top's RTL therefore asserts it in
simulation. At every edge where the top's reset register is high or a bank's
``breq_ready`` is low, none of that bank's four handshakes may complete. The
assertion fails in the reset and random runs on the RTL before commit afce45a,
which reset the top's handshake registers one edge too late, and passes in
every run of the top's bench at that commit.

``signoff`` judges the testbench on RTL and netlists, coverage, mutants,
equivalence, timing in every mode at both corners, the electrical rules, the
layout, the power grid with its static IR drop, DRC and LVS. Our own scripts
cover the rest:

- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- flat timing across both levels with extracted parasitics
- insertion delay, skew across both levels and tap spread
- hold buffer area and the SLVT share of the cells
- channel widths and partition utilization

In CI, the design and bench checks, the flow through global placement and the
early sign-off check run on every landing, together with a check that holds
the placed design to this floorplan and to the scan structure.
