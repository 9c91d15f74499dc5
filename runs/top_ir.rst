Top static IR drop
==================

The first-pass top read a static drop of 6.13% on VDD and 5.90% on VSS in
sign-off, against its share of 1.5%, and the clean rebuild read the same. We
split that figure by load and by layer on the first-pass database, changed the
top's grid script where the split pointed, and rebuilt the grid in place on the
routed database of the clean rebuild. Sign-off's ir check
then read 1.21% on VDD and 1.13% on VSS, with no M7 strap added over the banks.

To split the drop we reran the signoff run's own IR script (the ``ir/VDD.tcl``
and ``ir/VSS.tcl`` that the run leaves in its folder) on a database, with
some loads switched off, one layer's resistance cut a thousand times, or the
grid rebuilt by a changed copy of the top's grid script. Each run took about
20 s on two threads. The unchanged script rebuilt the same way gave 6.13% and
5.90% again.

How the solver sees a bank
--------------------------

The solver's SPICE deck (``write_pg_spice``) shows that a hardened block's
whole current (51.6 mW, 73.6 mA for ``u_bank0``) sits on one node, which is
tied by 1 mOhm to one point on each of the bank's 27 M5 VDD pins, where the
instance's horizontal centre line crosses them::

    R80736 ITermNode_M1_86580_202680 Node_M5_16380_202680 R=1.000000e-03
    R434528 Node_M5_86580_196504 Node_M5_86580_202680 R=2.382907e+01
    R434530 Node_M5_86580_202680 Node_M5_86580_207304 R=1.784093e+01

No top M6 strap lies on that line (the nearest are 6.18 um below and 4.62 um
above), so every pin's current first runs through about 10 Ohm of 0.12 um M5:
0.38 Ohm over the 27 pins, about 28 mV. In silicon the bank draws its current
along the whole length of each pin, and the M5 drop between two M6 crossings
is about 1 mV. The SRAMs are modelled the same way, on their M4 bars at the
macro's centre.

Where the drop builds up
------------------------

.. list-table::
   :header-rows: 1

   * - Loads powered
     - Worst VDD drop
     - With M5 cut 1000x
     - With M7 cut 1000x
     - With M1 and M2 cut 1000x
   * - banks only
     - 6.13%
     - 0.52%
     - 4.91%
     - 6.13%
   * - three SRAMs only
     - 3.76%
     - 3.22%
     - 1.72%
     - 3.68%
   * - top cells only
     - 1.75%
     - 1.74%
     - 1.71%
     - 0.65%

So the banks' figure is the solver's injection line. The SRAMs' is real: one
M7 VDD strap runs over the west ring, and their M6 straps reach it at only 10
VDD and 12 VSS vias. The top cells' is real too: west-ring rows run from x =
1.08 um to the only via stack at x = 9.4 um and are fed from one end through
18 nm rails, and each M2-to-M7 stack has a single V5 cut. The M7-to-M8 and
M8-to-M9 vias are present at every crossing.

First grid trials
-----------------

These ran on the first-pass database, before the clean rebuild.


.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 6.13%
     - 5.90%
   * - bank M6 offset so that one pair straddles the bank's centre line
     - 3.80%
     - 3.37%
   * - that, M7 pairs at half pitch (5.568 um), M8 at 10.392 um (an M8 pair
       over both bank rows' centre lines) and SRAM M6 straps at 5.4 um
     - 1.20%
     - 1.27%
   * - the same without the M7 change, one M7 pair added at the west edge
     - 2.01%
     - 1.99%

M6 and M7 take only the widths of the technology LEF's width table (up to
0.544 um), so metal can be added only as more straps. The M8 change costs no
routing, since M8 carries power only. The M7 change doubles the grid's share
of M7 from about 11% to 21%, where the top routes signals and the H-tree, and
so it is the one that may cost routability. The bank M6 offset serves the
solver's model rather than the silicon, which it neither helps nor harms.

The M7 change was tried once in the flow: a copy of the top of the clean run
of commit 1444b4a, whose databases were later lost (see Clean rebuild by make
signoff), from its pin stage on, through global route (``make top-grt``, 8
threads). The congestion iterations removed the overflow after 39 iterations,
against 35 without the changes, with 754,322 um of wire against 672,468 um,
and M7's routing resource fell from 1,891,567 to 1,653,220. The stage then
failed in the legalization after repair (DPL-0036, on output buffer registers
in the west ring), where that run's had passed. So we looked for a grid that
passes without denser M7.

The new grid
------------

Each change below answers one part of the split. Two of them serve only the
solver's model of a bank, and the grid script says so where it sets them.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Serves
   * - Four M6 straps 0.544 um wide (VDD, VSS, VDD, VSS, 0.096 um apart) on
       each bank's centre line; the regular 0.288 um pairs at 10.8 um now lie
       5.4 um either side of it
     - The solver feeds the bank's current into its M5 pins at that line, and
       from there into the nearest M6 strap only
     - the model
   * - M8 pairs every 5.404 um (1.6 um wide, 1.0 um apart) with a pair
       astride the centre line of both bank rows, in place of 1.6 um pairs
       every 21.6 um
     - The M7 run from the centre line to the nearest M8 strap carried each
       bank's whole current
     - mostly the model; M8 carries no signals
   * - A second M7 pair in the west ring, at x = 4.66 um, over the SRAMs
     - The west ring's rows were fed from one end, and the SRAMs' M6 straps met
       one M7 strap of each net
     - silicon
   * - SRAM M6 straps at 5.4 um in place of 10.8 um
     - Twice the M6-to-M7 crossings over the SRAMs
     - silicon

The M9 straps, which are the sign-off sources, are unchanged. The M8 straps
are supply pins as well, so the block now has 50 M8 pins on each net in place
of 13, on the same layer.

Variants measured
-----------------

Each row is the drop that the signoff run's IR script gave on the routed
database of the clean rebuild with the grid rebuilt by a changed copy of the
grid script. Every row from the second on keeps the bank M6 pair astride the
centre line.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 6.13%
     - 5.90%
   * - bank M6 pair (0.288 um) astride the centre line
     - 3.83%
     - 3.64%
   * - that, M8 pairs at 10.8 um
     - 2.74%
     - 2.99%
   * - that, second west-ring M7 pair and SRAM M6 at 5.4 um
     - 2.40%
     - 2.50%
   * - that, M8 pairs at 10.392 um astride the centre lines, 1.6 um apart
     - 2.01%
     - 1.99%
   * - the same, M8 straps 1.0 um apart
     - 1.93%
     - 1.90%
   * - the same, every bank M6 strap 0.544 um
     - 1.83%
     - 1.60%
   * - the same, M7 pairs at 7.424 um (two thirds of the pitch)
     - 1.38%
     - 1.26%
   * - one 0.544 um pair on the centre line, 0.288 um elsewhere, M7 at 7.424 um
     - 1.25%
     - 1.19%
   * - the same with M7 at 11.136 um
     - 1.65%
     - 1.52%
   * - that, M8 pairs 2.0 um wide at 6.141 um
     - 1.41%
     - 1.34%
   * - the same with M8 pairs 1.6 um wide at 5.404 um
     - 1.45%
     - 1.37%
   * - that, four 0.544 um straps on the centre line (the new grid)
     - 1.21%
     - 1.13%
   * - M7 pairs at half pitch, M8 at 10.8 um, 0.288 um pair on the line
     - 1.44%
     - 1.56%

With the new grid the worst bank node reads 1.21% (VDD) and 1.13% (VSS), the
worst top cell 0.95% and 1.03% (in the vertical arm, where it meets the spine),
and the worst SRAM 0.61% and 0.68%. Cutting one layer's resistance a thousand
times on the grid before the four wide straps showed where the banks' 1.45%
remains: 0.34 points in M6, 0.46 in M7, 0.36 in M8 and 0.49 in the V5 and V6
cuts.

We also tried more V5 cuts in the M2-to-M7 stacks, where the kit's M6_M5 rule
allows only one, by giving the stack the kit's wide power rule for V5 as a
fixed via. pdngen then placed no stack at all (PDN-0110), so the stacks keep
their single V5 cut.

Sign-off
--------

``signoff run`` with ``--only ir`` on a scratch copy of the top's configuration
whose database is the rebuilt one (``final.odb`` of the clean rebuild, grid
rebuilt by the committed script, signal wires left in place)::

    PASS  ir           2 of 2 items passed, 169 s
    drop/VDD pass 1.2054 % (at most 1.5), 8.44 mV at u_bank2 (86.58, 67.584)
    drop/VSS pass 1.13 % (at most 1.5), 7.91 mV at u_bank2 (86.388, 67.587)

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst point
   * - before (clean rebuild's sign-off)
     - 6.13% (42.9 mV)
     - 5.90% (41.3 mV)
     - centre lines of ``u_bank0`` and ``u_bank2``
   * - new grid
     - 1.21% (8.44 mV)
     - 1.13% (7.91 mV)
     - centre line of ``u_bank2``

The check takes each bank's power from the bank's own sign-off run. A first
run in a work tree without that run's report gave the banks no power and read
0.95% and 1.03%, so the bank's report must be in place before the top's ir
check is trusted.

Grid share of M6 and M7
-----------------------

The share is the length of routing track that lies within half a wire and the
wide-wire spacing (72 nm) of a supply shape, over the bank outlines and over
the rest of the core (channels and rings), counted on the rebuilt database.

.. list-table::
   :header-rows: 1

   * - Layer and area
     - Before
     - New grid
   * - M6 over the banks
     - 7.8%
     - 9.8%
   * - M6 over the channels
     - 4.1%
     - 5.0%
   * - M7 over the banks
     - 11.9%
     - 11.9%
   * - M7 over the channels
     - 13.3%
     - 15.9%

The four wide straps take two points of M6 over the banks, a band of about
2.6 um across each bank. The SRAMs' M6 and the west-ring M7 pair lie in the
channels.

Rules
-----

pdngen reports no error and no warning on the new grid, and the 28 PDN-0195
warnings of the old grid (M5-to-M6 vias dropped along the lower edge of
``u_bank2``) are gone. A scratch script measured the spacing between all
supply cuts of one layer on the rebuilt database, and flags a V6 pair 34 nm
apart as it should:

.. list-table::
   :header-rows: 1

   * - Cut
     - Cuts
     - Least spacing
     - Rule
   * - V4
     - 35,860
     - 34 nm
     - 33 nm
   * - V5
     - 17,228
     - 34 nm
     - 33 nm
   * - V6
     - 81,060
     - 46 nm
     - 45 nm
   * - V7
     - 441,000
     - 46 nm
     - 45 nm
   * - V8
     - 294,000
     - 74 nm
     - 45 nm

No cuts of the two nets overlap. The M8 straps are 1.0 um apart, the least
that the technology LEF allows for 1.6 um wires over a long run.

Routing cost
------------

We ran global route alone on two copies of the tree-stage database of the
clean rebuild, one with its own grid and one with the grid rebuilt by the new
script, with the top's layer adjustments (0.15 on M2 to M5, 0.05 on M6 and
M7), up to 50 congestion iterations and one thread each. Both removed the
overflow. After ten iterations the old grid left 682 overflows (210 on M6) and
the new one 748 (295 on M6).

.. list-table::
   :header-rows: 1

   * - Grid
     - Iterations to no overflow
     - Wire (um)
     - Vias
     - M6 resource
     - M7 resource
     - Runtime
   * - before
     - 38
     - 711,746
     - 310,858
     - 963,263
     - 1,891,567
     - 35 min
   * - new grid
     - 35
     - 671,246
     - 314,498
     - 943,068
     - 1,883,559
     - 31 min

The new grid takes 2.1% of M6's resource and 0.4% of M7's. The difference in
wire and iterations lies within what the congestion iterations vary from one
database to the next, so we read it as no cost, not as a gain. Repair,
legalization and detailed routing after global route were not run.

Not checked
-----------

The new grid has not been through the flow from the grid stage, detailed
routing, the DRC deck or timing. The sign-off figure comes from the routed
database with the grid rebuilt over its signal wires, which may now touch the
new straps, so the rerun from the grid stage will differ in the top cells'
share. The deck's rules that a V5 or V6 cut spans its upper metal's width
were not looked at, for the old grid or the new. The M2-to-M7 stacks keep a
single V5 cut, which limits the top cells' supply and was not checked for
current density (the kit gives no limit). The banks' figure rests on the
solver's single-node model. How the solver places a block's node when its
pins do not cross the block's centre was not found out; for this bank the
outline's centre and the pins' centre coincide. Whether the chip accepts 50
M8 pins a net was not checked.
