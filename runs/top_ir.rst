Top static IR drop
==================

The first-pass top reads a static drop of 6.13% on VDD and 5.90% on VSS in
signoff, against its share of 1.5%. We split that figure by rerunning the
signoff run's own IR script (the ``ir/VDD.tcl`` and ``ir/VSS.tcl`` that the
run leaves in its folder) on its ``final.odb``, with some loads switched off,
one layer's resistance cut a thousand times, or the grid rebuilt by a changed
copy of the top's grid script. Each run took about 20 s on two threads. The
unchanged script rebuilt the same way gave 6.13% again.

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

Grid changes, measured
----------------------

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
solver's model rather than the silicon, which it neither helps nor harms; the
grid script will say so where it sets the offset.

Routing cost
------------

The four changes were tried once in the flow: a copy of the top of the clean run
of commit 1444b4a, whose databases were later lost (see Clean rebuild by make
signoff), from its pin stage on, with the changed
grid script, through global route (``make top-grt``, 8 threads). The
congestion iterations removed the overflow after 39 iterations, against 35
without the changes, with 754,322 um of wire against 672,468 um, and M7's
routing resource fell from 1,891,567 to 1,653,220. The stage then failed in
the legalization after repair (DPL-0036, on output buffer registers in the
west ring), where that run's had passed. So the M7 change does cost
the top's routing, and the next pass should weigh it against the extra M7
pair in the west ring alone, once the west ring holds less logic (runs: Top
cells and the ROB write path).

Not checked
-----------

None of these grids has been through detailed routing, DRC or timing, and the scratch
sessions removed the signal wires before rebuilding the grid, so a rerun from
the grid stage will not match exactly. How the solver places a block's node
when its pins do not cross the block's centre was not found out; for this
bank the outline's centre and the pins' centre coincide. The runs used the
first-pass database, whose M2-to-M7 stacks still had the V6 array with cuts
34 nm apart.
