yambio-tl1 integration notes
============================

yambio-tl1 is delivered as one hardened block, and the chip places it eight
times, once beside each shader core. These notes give what the chip must do
around the block and what the delivered views contain. Port behaviour is
specified in yambio-tl1 interface, and the block's structure in yambio-tl1
plan.

Figures below name the run that gave them. The routed figures of the top,
the port budget table's slacks among them, come from release 1.1, the release
run's eighth start, with the RTL of commit d9648f3 and the ECO round of commit
8207387 (runs: Release run of the current flow, section Eighth start), whose
top is routed but not clean and not signed off; where that run has no figure,
the clean rebuild's of commit 49c9de4 (runs: Clean rebuild by make signoff)
stands, which has the earlier RTL and top floorplan, and says so. The bank's figures and views come from the closed bank (runs: Bank closing
ECO rounds), which the release run read as it was built.

Rules for the chip
------------------

Two rules bind the chip. The block's own design relies on them, and it cannot
check either one.

First, the block is reset only together with its L2 port, and the L2 port drops
every outstanding fill for this block at that reset. ``rst_n`` must stay low
for at least 16 cycles of ``core_clk``, so that the L2 side has dropped those
fills before the block accepts a fill again. The block itself is safe at its
ports with a reset pulse of any length, because its top level stays in reset
until every bank has left reset (yambio-tl1 interface, section Reset).

A chip that resets the block alone risks a stale line. Request IDs restart
after reset, so the first miss can reuse the ID of a fill that the L2 still
holds from before the reset. That fill is then installed under the new line's
tag and answers the new request with the old line's data, and the real fill is
dropped when it arrives. A stray fill for an ID that has no outstanding request
at the L2 port when its beat 0 is taken is harmless, because the block accepts
and drops it. This holds also while the miss for that ID waits at the miss
port, and when a request with that ID goes out while the stray still waits in
the block for its bank. A reset-free epoch bit in
the ID, which would catch such fills, was not taken, because it leaves the ID
unknown in four-state simulation.

Second, in the ``shift`` and ``capture`` modes the cluster's clock controller
holds ``core_clk`` low except for the launch and capture pulses, and
``scan_en`` changes only while both ``core_clk`` and ``test_clk`` are low. The
block selects ``test_clk`` with a plain multiplexer (``u_clock_mux``, an
``AO22x2`` behind an AND of ``test_mode`` and ``scan_en``) when both are high.
With ``core_clk`` running freely, a change of ``scan_en`` soon after a
``core_clk`` edge would cut a short pulse through that multiplexer, and a whole
burst of capture pulses would pass in one 10 ns tester cycle. The same holds
for ``test_mode`` while ``scan_en`` is high, so ``test_mode`` is set before the
first shift and held for the whole test session.

Outline and pins
----------------

The block is a rectangle of 324.324 x 270.270 um (1.2:1). Its four banks
stand 2 x 2 around a cross-shaped spine, and the top's cells fill the spine
and the rings along the die edge. The east edge carries no pin. Signal pins on
the west edge are on M4, those on the north and south edges on M5.

The pin stage (``flow/yambio_tl1/pins.tcl``) gives each group a span of one
edge, found from the database: the banks as the macro stage placed them and
the unit regions of the floorplan. The pin placer then sets the group's pins
inside its span at least two tracks apart, and it packs most groups into a
small part of the span. The script may still change before release, so the
chip must take pin positions from the released LEF. The positions below are
those of the new floorplan's pin stage.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span that the pin script sets
     - Placed (um along the edge)
   * - ``req_*``
     - west
     - the request region (west ring above the high ROB macro), from its
       lower edge to 2 um below its top
     - 178.0 to 194.6
   * - ``tex_*``
     - west
     - from 6 um above the lower edge of the output region up to the top of
       ``u_bank2``, the lower side of the horizontal arm
     - 116.6 to 129.0
   * - ``rst_n``
     - west
     - the lowest 5 um of the output region
     - 96.0
   * - ``l2_fill_*``
     - north
     - 70 um either side of the vertical arm's centre line (165.300 um)
     - 152.1 to 177.7
   * - ``l2_req_*``
     - north
     - from 85 um east of the vertical arm's centre line to 8 um from the
       east edge, over the miss arbiter
     - 250.3 to 254.5
   * - ``safety_flag``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     - from 14 um to 8 um from the east edge
     - 14.1 to 302.2
   * - ``core_clk``
     - south
     - fixed at half the west ring's width from the west edge
     - 6.000

The clean rebuild placed the other groups within 0.1 um of these
positions, but ``req_*`` at 131.2 to 147.7 um and ``rst_n`` at 85.1 um,
because its units were not yet fenced into regions.

Clock
-----

``core_clk`` enters on M5 at the southwest corner, 6.000 um from the west
edge on the south edge. Its only load is the clock multiplexer, which the
tree stage places on the core's lower edge right at the pin, and the trunk of
the H-tree starts beside it (yambio-tl1 plan, section Clock tree). There is no
other functional clock and no asynchronous input.

The chip times the block at the ``core_clk`` pin. The Liberty views start
their arcs at that pin and include the routed tree, so their clock tree path
is the insertion delay that the chip sees.

.. list-table::
   :header-rows: 1

   * - Insertion from the ``core_clk`` pin (ps)
     - SS
     - TT
     - FF
     - Run
   * - clock tree path of the top's Liberty view, least to most (no
       derate)
     - 272.0 to 316.5
     - 220.6 to 255.7
     - 206.4 to 223.0 (max only, see below)
     - release 1.1, ``make handoff``
   * - every flop of both levels, SS late with 5% OCV
     - 565.9 to 670.3
     -
     -
     - release 1.1, ``make own-checks``
   * - tap buffer outputs and bank clock pins, SS late and FF early
     - 301.1 to 331.9
     -
     - 185.7 to 196.0
     - release 1.1, ``make clock-record``
   * - top flops, and bank flops through the bank's view (placement
       parasitics)
     - 504.5 to 595.4, banks to 597.7
     -
     - from 281.5
     - new floorplan, tree stage

The top's Liberty views give some ``min_clock_tree_path`` values above the
``max_clock_tree_path`` ones: the fall values at SS (496.6 ps) and TT
(394.9 ps) and both values at FF (321.8 ps rise, 336.6 ps fall, against a
max of 206.4 and 223.0 ps). Views of earlier layouts had the same at SS and
FF, and a second session of the same command on one of those databases wrote
the same FF view again. The cause has not been traced, so the chip should
take the block's early clock arrival from the clock record (185.7 ps at FF at
the earliest bank pin) rather than from these values. The table above gives
the values that lie in order.

The limit is 595 ps from the pin to any flop. Release 1.1 misses it by
75.3 ps at the latest bank flop (``u_bank0``'s valid bits, 670.3 ps); the
clean rebuild reached 781.6 ps.

The chip's registers at the block's ports must be clocked to match the
block's registers, because every port budget counts from the mean clock
arrival at the block's registers and not from the pin. The chip's clock
skew against that mean comes out of the budget.

Port budgets
------------

Every port is registered inside the block, so no path runs combinationally
through it. A budget is the part of the clock period that the chip uses outside
the block, counted from the mean clock arrival at the block's registers.
The block meets timing with the rest of the period, driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF at every port. The minimum delay is
0 at every port, so for hold the chip must not change an input before that
mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` and ``capture`` (ps)
     - ``shift`` (ps)
     - Other side
   * - ``req_*``, ``rst_n``
     - 400
     - 4,000
     - shader core, beside the west edge
   * - ``tex_*``
     - 360
     - 4,000
     - shader core, beside the west edge
   * - ``l2_*``
     - 500
     - 4,000
     - L2 crossbar across the core
   * - ``safety_flag``, ``scan_*``, ``test_*``
     - 455
     - 4,000
     - cluster safety and test logic

Power
-----

The block's supply pins are the straps of its M8 and M9 mesh, ``VDD`` and
``VSS``. M8 and M9 carry nothing but this mesh, so the chip can reach the
straps from above. On M9 each rail has 15 straps 1.6 um wide at a pitch of
21.6 um, which run the full height of the block (``VDD`` from x = 5.48 um,
``VSS`` from x = 2.28 um). The chip lands its grid on these M9 straps. The
LEF of release 1.1 also lists 50 M8 straps a rail as pins (the clean rebuild's
13).

The static IR limit of 2.5% per rail covers the block from the M9 straps
down, and the chip's own drop up to the straps comes on top of it. We share
the limit between the levels, since a bank cell sees the drop of both.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured VDD, VSS
     - Run
   * - partition
     - 1.0% (6.3 mV)
     - 0.63%, 0.63%
     - closed bank, its whole sign-off run in the release run
   * - top, as routed, two cuts a rail via stack
     - 1.5% (9.45 mV)
     - 1.45%, 1.26%
     - release 1.1, top's whole sign-off run
   * - top, as routed, stacks as wide as the strap
     - 1.5% (9.45 mV)
     - 1.21%, 1.14%
     - release run at commit 6e8409d, top's whole sign-off run
   * - top, old grid
     - 1.5% (9.45 mV)
     - 6.13%, 5.90%
     - clean rebuild, top's whole sign-off run

The top's share is met by the new grid in the flow. In the top's whole
sign-off run of release 1.1 the block draws 245.1 mW, 228.3 mW of it in its
macros (the four banks through their views, and the top's SRAMs), with the
cells' activity from the sustained workload; the SRAM figures in it are
estimates.

Scan
----

The 40 chains run from ``scan_in[n]`` to ``scan_out[n]``, shifted by
``test_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` high. A bank's
chains pass through the top without a top flop, so ``scan_in[8 + 8b + k]``
enters chain *k* of bank *b* and leaves it at ``scan_out[8 + 8b + k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops per chain, clean rebuild
     - Flops per chain, release 1.1
     - ``scan_in`` on the south edge (um)
     - ``scan_out`` on the south edge (um)
   * - 0 to 7
     - top level
     - 697 (chain 0), 696
     - 576 (chains 0 to 5), 575
     - 14.1 to 14.7
     - 161.8 to 162.6
   * - 8 to 15
     - bank 0 (``u_bank0``, northwest)
     - 570
     - 570
     - 29.3 to 30.8
     - 52.5 to 53.9
   * - 16 to 23
     - bank 1 (``u_bank1``, northeast)
     - 570
     - 570
     - 300.2 to 302.2
     - 277.0 to 278.2
   * - 24 to 31
     - bank 2 (``u_bank2``, southwest)
     - 570
     - 570
     - 29.7 to 30.4
     - 52.7 to 53.8
   * - 32 to 39
     - bank 3 (``u_bank3``, southeast)
     - 570
     - 570
     - 299.9 to 302.1
     - 277.4 to 278.5

The flow orders the top's chains by the quadrant tap that clocks each flop and
puts a lockup latch (``DLLx1_ASAP7_75t_R``, transparent while its clock is
low) wherever a chain passes to another tap. The stitch of release 1.1 has
three: ``scan_lockup_0`` in chain 1 (northwest to northeast),
``scan_lockup_1`` in chain 4 (northeast to southeast) and ``scan_lockup_2``
in chain 6 (southeast to southwest); the clean rebuild had two, in chains 2
and 4. The longest chains, the top's, take 576 shift cycles, about 5.8 us at
100 MHz. ``make scan-sim`` in the release run's eighth start shifted 200
random bits through all 40 chains of the placed top, the banks' chains
through the bank's placed netlist, in 776 shift cycles without a mismatch.

The scan flops have only an inverted output, so a chain may invert its data.
In release 1.1 the top's chains 6 and 7 invert and its chains 0 to 5 and the
banks' chains do not (the clean rebuild inverted chain 0 only). The test pattern tool
reads this from the netlist. Clock gates pass the clock while ``scan_en`` is
high.

Constraints by mode
-------------------

The SDC of each mode holds the chip to the figures below. All three derate
cells and nets by 5% (OCV) and the top's macros by 10%, and give 27 ps of
setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Held by the chip
     - Port budgets
   * - ``func``
     - ``core_clk``, 909 ps
     - ``test_mode`` and ``scan_en`` at 0
     - as in Port budgets, with ``test_clk`` as an input of the test group
   * - ``shift``
     - ``test_clk``, 10 ns
     - ``test_mode`` and ``scan_en`` at 1
     - 4,000 ps at every port, with ``core_clk`` as an input
   * - ``capture``
     - ``core_clk``, 909 ps
     - ``test_mode`` at 1, ``scan_en`` at 0
     - as in ``func``

The SDC assumes that the chip balances its registers at the ports against
the block's mean register clock arrival, that it drives every input at least
as strongly as a ``BUFx4_ASAP7_75t_R`` and loads every output with no more
than 4 fF, and that the clock controller keeps to the rules above. No mode times ``core_clk`` and
``test_clk`` together, so the chip must never run both at the flops at once.

Partition budgets of ``tl1_bank``
---------------------------------

The bank is hardened once and placed four times, mirrored so that its ports
face the spine. Each of its port groups has a budget in every mode, set in
``constraints/tl1_bank/`` (``bank_budget`` in each mode's SDC, applied by
``interface.sdc``) and again in ``signoff/tl1_bank.toml`` for the sign-off's
port check. A budget counts from the mean clock arrival at the bank's
registers. An input budget holds the top register's clock-to-output (about
68 ps at SS for an ``SDFHx1``) and the wire to the bank's pin, and the bank
keeps 909 - 27 - budget ps for its side. An output budget holds the wire from
the pin, any logic ahead of the top's register and its setup time (about
25 ps). Across one boundary the two sides therefore add up to the period less
the uncertainty. The only rate that the plan sets for a long wire is the
trunk's 0.68 ps per um, so the allowance per um below is compared with it.

The distances are from the new floorplan, from the bank's pins to the region
that holds the top register. The slacks are the worst over the four copies,
measured at the far side of each bank port in the flat timing of both levels
with their extracted parasitics, as ``make own-checks`` of release 1.1
reports them by port group (``scripts/flat_timing.tcl``, functional mode, SS
and FF; runs: Release run of the current flow, section Eighth start). Over the
whole boundary the worst there are setup -300.0 ps at SS (``fill_ready`` out
of ``u_bank2``) and +55.8 ps at FF (``scan_out`` out of ``u_bank0``), hold
+18.2 ps at SS and +14.0 ps at FF (both ``bresp_data`` out of ``u_bank0``).
``capture`` gives the same slacks as ``func``.

.. list-table::
   :header-rows: 1
   :widths: 16 5 11 22 22 12 12

   * - Ports
     - Dir
     - ``func``, ``shift``, ``capture`` (ps)
     - Top register and distance
     - How the budget follows
     - Flat SS setup, hold (ps), release 1.1
     - Flat FF setup, hold (ps), release 1.1
   * - ``breq_valid``, ``breq_cmd``, ``breq_rob``, ``breq_lanes``,
       ``breq_tag``, ``breq_set``, ``breq_words``, ``breq_arg``
     - in
     - 300, 4,200, 300
     - crossbar output registers (``u_crossbar``: ``valid_q`` and the gated
       ``cmd_q``, ``rob_q``, ``lanes_q``, ``line_q``, ``words_q``,
       ``arg_q``), merge region at the centre, within 15 um
     - 232 ps for 15 um leaves much room on the top's side, and the bank
       keeps 582 ps, which ``breq_valid`` needs to cross the bank to the
       PRQ's clock gate enables
     - +75.9 (``breq_tag``, ``u_bank2``), +88.4 (``breq_cmd``, ``u_bank3``)
     - +452.9 (``breq_cmd``, ``u_bank0``), +42.6 (``breq_cmd``, ``u_bank3``)
   * - ``breq_credit``, ``breq_ready``
     - out
     - 400, 4,200, 400
     - credit counters in the coalescer (request region, west ring), 160 to
       240 um, and the reset hold register in ``u_reset`` (output region,
       west ring), 130 to 180 um
     - about 1.5 ps per um at 240 um after the setup, ahead of the credit
       counter's adder, and the reset hold's AND of the four ``breq_ready``
       ahead of its register
     - -196.5 (``breq_ready``, ``u_bank1``), +381.2 (``breq_ready``, ``u_bank2``)
     - +140.6 (``breq_ready``, ``u_bank1``), +214.0 (``breq_ready``, ``u_bank2``)
   * - ``bresp_valid``, ``bresp_rob``, ``bresp_lanes``, ``bresp_data``
     - out
     - 400, 4,200, 400
     - the two slot registers, the valid flops and the ``bresp_ready``
       register of the bank's response buffer (``g_response[b]``,
       response regions in the vertical arm), 1 to 11 um
     - far more than the wire needs, and the top spends it on
       ``bresp_valid``, which reaches a slot's clock gate enable and the
       next ``bresp_ready``
     - +100.7 (``bresp_valid``, ``u_bank0``), +18.2 (``bresp_data``, ``u_bank0``)
     - +442.1 (``bresp_valid``, ``u_bank0``), +14.0 (``bresp_data``, ``u_bank0``)
   * - ``bresp_ready``
     - in
     - 300, 4,200, 300
     - ``bresp_ready`` register of the response buffer, 1 to 11 um
     - as for ``breq_*``
     - +158.7 (``u_bank3``), +268.2 (``u_bank0``)
     - +445.3 (``u_bank3``), +145.7 (``u_bank0``)
   * - ``miss_valid``, ``miss_tag``, ``miss_set``, ``miss_id``
     - out
     - 400, 4,200, 400
     - holding registers of the miss arbiter (``u_miss_arbiter``: gated
       ``tag_q``, ``set_q``, ``id_q`` and ``held_valid``, miss region north
       of the centre), within 15 um for banks 0 and 1, about 140 um for
       banks 2 and 3
     - about 2.7 ps per um for the south banks after the setup
     - +284.5 (``miss_valid``, ``u_bank2``), +191.1 (``miss_tag``, ``u_bank0``)
     - +530.1 (``miss_valid``, ``u_bank2``), +126.7 (``miss_tag``, ``u_bank3``)
   * - ``miss_ready``
     - in
     - 300, 4,200, 300
     - ``miss_ready`` register of the miss arbiter, same distances
     - about 1.7 ps per um for the south banks
     - +57.2 (``u_bank2``), +333.7 (``u_bank1``)
     - +459.2 (``u_bank2``), +133.8 (``u_bank1``)
   * - ``fill_valid``, ``fill_id``, ``fill_beat``, ``fill_data``
     - in
     - 450, 4,200, 450
     - one fill register in the fill router (``u_fill_router``: per-bank
       ``fill_valid`` and the gated ``fill_id``, ``fill_beat``,
       ``fill_data``, fill region in the north ring) drives all four banks,
       124 to 146 um straight over the banks and about 190 to 215 um along
       the arms
     - the largest input budget, because one register drives four banks:
       about 1.8 ps per um along the arms, and the bank keeps 432 ps for
       its fill buffer registers below the data channels
     - -155.6 (``fill_data``, ``u_bank2``), +264.5 (``fill_beat``, ``u_bank1``)
     - +220.9 (``fill_data``, ``u_bank2``), +144.5 (``fill_beat``, ``u_bank1``)
   * - ``fill_ready``
     - out
     - 400, 4,200, 400
     - the fill router's ``fill_valid`` and ``l2_fill_ready`` registers and
       both clock gate enables, through an OR over the four banks, same
       distances
     - about 1.9 ps per um along the arms, less the OR and the gate
       enables' setup
     - -300.0 (``u_bank2``), +381.7 (``u_bank3``)
     - +105.6 (``u_bank2``), +216.4 (``u_bank3``)
   * - ``rst_n``
     - in
     - 300, 4,200, 300
     - ``bank_rst_n_q[b]`` of the reset pipeline (``u_reset``, output
       region, west ring), about 40 um for banks 0 and 2, 270 um for banks
       1 and 3
     - about 0.86 ps per um for the east banks, just above the trunk's rate
     - +77.2 (``u_bank3``), +295.4 (``u_bank0``)
     - +429.6 (``u_bank3``), +134.8 (``u_bank0``)
   * - ``scan_in``
     - in
     - 555, 4,200, 555
     - the top's ``scan_in`` pins on the south edge, no register, 130 um
       (west banks) to 250 um (east banks)
     - the top's test budget of 455 ps at its pin plus 100 ps for the wire
       across the top, 0.4 ps per um for the east banks (in ``shift`` the
       top's 4,000 ps plus 200 ps)
     - -92.2 (``u_bank2``), +174.7 (``u_bank1``)
     - +114.9 (``u_bank3``), +78.6 (``u_bank0``)
   * - ``scan_out``
     - out
     - 555, 4,200, 555
     - the top's ``scan_out`` pins on the south edge, 130 to 225 um
     - as for ``scan_in``
     - -99.9 (``u_bank0``), +285.3 (``u_bank1``)
     - +55.8 (``u_bank0``), +162.0 (``u_bank2``)
   * - ``scan_en``, ``test_mode``
     - in
     - 555, 4,200, 555
     - the top's pins on the south edge, 130 to 400 um
     - as for ``scan_in``, but ``scan_en`` is a constant in every mode and
       ``test_mode`` has no load in the bank, so neither budget times a
       path
     - no path
     - no path
   * - ``clk``
     - in
     - none
     - leaf buffer ``htree_bank_<quadrant>`` in the horizontal arm, 66 um
       below or above the pin
     - the clock itself, whose arrival the clock record gives
     - 
     - 

The toml and the constraints agree on every data port. The toml's ``shift``
row names every port (``*``), so it takes in ``clk`` as well, where the SDC
sets no delay on the clock port. The toml's comment says that the fill ports
come from a fill register in the centre, but in the new floorplan the fill
router is fenced in the north ring. The budgets date from the first
constraints (commit 4a579fd), before the top was placed, and were not changed
since.

In ``shift`` every setup slack across the boundaries of release 1.1 exceeds
5.4 ns (5,404.8 ps at SS), and the worst hold across them is +79.2 ps at FF.
The clock record (runs: Clock record) gives hold across each boundary from
the top's view of the banks, with +19.4 ps at FF as its worst
(``u_bank0/bresp_data[71]`` into a response buffer slot).

Setup misses across the boundary at SS in release 1.1: ``fill_ready`` out of
``u_bank2`` (-300.0 ps, at the ECO round's split buffer
``u_fill_router/slow_wire6413078``), ``breq_ready`` out of ``u_bank1`` into
the reset hold in the west ring (-196.5 ps, at the repeater
``u_reset/wire12296``), ``fill_data`` into ``u_bank2`` (-155.6 ps, at the hold
buffer ``u_bank2/hold5775``), ``scan_out`` out of ``u_bank0`` (-99.9 ps), the
test input ``scan_in`` into ``u_bank2`` (-92.2 ps) and ``breq_credit`` out of
``u_bank3`` into the coalescer's credit counters (-60.8 ps). None of them has
been traced. In the current
floorplan the coalescer's credit counters lie 160 to 240 um from the banks'
``breq_credit`` pins, and the east banks' scan pins 250 um from the top's
pins, where the 100 ps that the test budget allows for the wire cannot cover
it at the trunk's rate.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/tl1_bank``
and ``build/handoff/yambio_tl1`` from that level's routed database, together
with a README. The chip needs both folders, because the top's netlist and
layout hold the bank as a cell.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - layout with the kit's cells merged in, and in the top's file the
       bank's layout as well
   * - LEF
     - ``LEVEL.lef``
     - abstract with the outline, the signal pins, the supply pins (M5 on the
       bank, M8 and M9 on the top) and the blockages of the used layers
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own
       from the routed database and its parasitics, with arcs from the clock
       pin through the routed tree, without derates
   * - netlist
     - ``LEVEL.v``
     - Verilog with the scan flops, lockup latches and clock tree, without
       the physical-only cells
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted parasitics, the same extraction in all three files, since
       the kit's extraction rules hold one RC corner
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func``, ``shift`` and
       ``capture`` at ``slow``, ``typical`` and ``fast``
     - each mode's constraints as written by the tool from the routed
       database, with every port budget set against the register nearest
       the mean clock arrival at that corner (``-reference_pin``), so no
       procedure of the sign-off installation is needed

The Makefile builds every view from a clean checkout, and ``make handoff``,
on which the sign-off targets depend, writes the SDC files with
``flow/scripts/mode_sdc.tcl``, each in a session of its own with one corner,
as sign-off times each corner. The register nearest the mean differs by
corner, so each corner has its own file. That session reads the level's
extracted parasitics and then the mode's SDC again, so that the register is
chosen on the routed tree with its wires, and it reads the kit's sequential
libraries from a copy whose clock gate arcs have no ``when`` condition, as
sign-off's do. With the condition, the gated flops lose their rising clock
edge in ``shift``, where ``scan_en`` is set by case analysis. ``make
own-checks`` compares each file's reference register with the one that the
level's sign-off run picked at that corner (``scripts/reference_pins.py``).

Limits of the views
-------------------

The views rest on the kit's fakeram and fakeregfile macros, whose Liberty is
typical only (218 ps access, 50 ps setup and hold on every input), and the
same view serves at SS, TT and FF. The kit has no layout for them, so their
cells in the GDS are empty. Our timing derates them by 10%, but every figure
that rests on them is an estimate, and with it the block's own sign-off
behind the Liberty views. Every Liberty and SDC file begins with a comment
line that says so, and each level's README repeats it. The macro power
figures are estimates of the same kind.

The Liberty view models the block at its ports only, so a chip that times with
it sees no path inside the block. Flat timing of both levels with their
parasitics is part of the block's sign-off, and the chip can repeat it with
the netlists and the SPEF.
