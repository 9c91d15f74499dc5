yambio-tl1 integration notes
============================

yambio-tl1 is delivered as one hardened block, and the chip places it eight
times, once beside each shader core. These notes give what the chip must do
around the block and what the delivered views contain. Port behaviour is
specified in yambio-tl1 interface, and the block's structure in yambio-tl1
plan.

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
dropped when it arrives. A stray fill for an ID that has no outstanding miss
is harmless, because the block accepts and drops it. We rejected a reset-free
epoch bit in the ID, which would catch such fills, because it leaves the ID
unknown in four-state simulation.

Second, in the ``shift`` and ``capture`` modes the cluster's clock controller
holds ``core_clk`` low except for the launch and capture pulses, and
``scan_en`` changes only while both ``core_clk`` and ``test_clk`` are low. The
block selects ``test_clk`` with a plain multiplexer when ``test_mode`` and
``scan_en`` are both high. With ``core_clk`` running freely, a change of
``scan_en`` soon after a ``core_clk`` edge would cut a short pulse through that
multiplexer, and a whole burst of capture pulses would pass in one 10 ns tester
cycle.

Clocks and pins
---------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Use
   * - ``core_clk``
     - southwest corner
     - functional clock, 909 ps, from the cluster clock spine
   * - ``test_clk``
     - south
     - scan shift clock, 10 ns
   * - ``test_mode``, ``scan_en``
     - south
     - test mode selection, both 0 in functional operation
   * - ``rst_n``
     - west
     - synchronous reset, active low
   * - ``req_*``, ``tex_*``
     - west
     - request and texel ports toward the shader core
   * - ``l2_*``
     - north
     - miss and fill ports toward the L2 crossbar
   * - ``safety_flag``, ``scan_in``, ``scan_out``
     - south
     - safety flag and scan chains

The block's clock tree has at most 595 ps of insertion delay from the
``core_clk`` pin to any flop. The arcs of the Liberty view start at that pin
and include the insertion delay, so the chip times the block at its
``core_clk`` pin. There is no other clock and no
asynchronous input.

Port budgets
------------

Every port is registered inside the block, so no path runs combinationally
through it. A budget is the part of the clock period that the chip uses outside
the block, counted from the mean clock arrival at the block's port registers.
The block meets timing with the rest of the period, driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF at every port.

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
straps from above. The static IR limit of 2.5% per rail covers the block from
these straps down, with 1.0% for the partitions and 1.5% for the top, and the
chip's own drop up to the straps comes on top of it. The macros draw an
estimated 86.5 mW, and the cells' power comes from the sustained workload's
activity.

Scan
----

The 40 chains run from ``scan_in[n]`` to ``scan_out[n]``, shifted by
``test_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
   * - 0 to 7
     - top level
   * - 8 to 15
     - bank 0 (``u_bank0``)
   * - 16 to 23
     - bank 1 (``u_bank1``)
   * - 24 to 31
     - bank 2 (``u_bank2``)
   * - 32 to 39
     - bank 3 (``u_bank3``)

The scan flops have only an inverted output, so a chain inverts its data at
some stages. The test pattern tool reads this from the netlist. Clock gates
pass the clock while ``scan_en`` is high.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the top with the four partitions merged in
   * - LEF
     - abstract with the pins, the M8 and M9 supply straps and the blockages
   * - Liberty
     - timing model at the slow and the fast corner, each written in a session
       of its own
   * - netlist
     - Verilog of both levels, with the scan flops and the clock tree
   * - SPEF
     - extracted parasitics of both levels, at each corner
   * - SDC
     - constraints of the ``func``, ``shift`` and ``capture`` modes

The Makefile builds every view from a clean checkout.

Limits of the views
-------------------

The views rest on the kit's fakeram and fakeregfile macros, whose Liberty is
typical only (218 ps access, 50 ps setup and hold on every input). Our timing
derates them by 10%, but every figure that rests on them, including the
block's Liberty arcs through the reorder buffer and the signature table, is an
estimate. The macro power figures are estimates of the same kind. The Liberty
view models the block at its ports only, so a chip that times with it sees no
path inside the block. Flat timing of both levels with their parasitics is part
of the block's sign-off, and the chip can repeat it with the netlists and the
SPEF.
