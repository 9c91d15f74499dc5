Bank layout fixes, clock tree and the ECO on the routed database
================================================================

These runs took the clean rebuild's bank (runs/, Clean rebuild by make
signoff) to LVS and DRC, added an ECO stage on the routed database, and
changed the clock tree stage. Every run used 8 threads in the working tree;
sign-off runs were ``signoff run signoff/tl1_bank.toml --only ...`` with their
own ``--out`` folders under ``build/signoff``.

Router patches, LVS and DRC
---------------------------

The routed database held 49,598 patch shapes (``RECT`` in its DEF), the final
database 537. The final stage wrote the database, the DEF and the netlist
after ``extract_parasitics``, which drops the detailed router's patches. The
GDS, streamed from that DEF, then missed five M2 shapes that the database
still had, and the routing check, which reads the database, found the short
M2 to M4 segments that the patches had covered::

    fail rules/Min_Area/M2: 15086 in build/signoff/base-layout/routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 8253 of 'enclosure of V1 by M2 on one side : 5nm'

The V1 end caps on M2 and the corner spacing that the deck flagged were the
same missing patches. The final stage (``flow/scripts/final.tcl``, shared with
the top) now writes the database, DEF, netlist and SDC ahead of the
extraction. On the same routed database:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``base-layout``)
     - After (``final-fix``)
   * - lvs
     - 5 M2 shapes missing from the GDS
     - pass
   * - drc (KLayout deck, 39 of 195 windows)
     - 10,056 markers in 6 rules beyond a stock block's
     - none beyond a stock block's (14,231 in the 12 stock rules)
   * - routing check
     - 22,000 items, 15,086 of them M2 minimum area
     - 2 (one M4 short and one M4 spacing at one data macro pin)

The remaining router fault is the kit macro's own: ``fakeram_256x128`` has its
``rd_out`` pins on M4 at its edge, 24 nm from the ends of its internal M4
VSS straps, and the router's access to ``rd_out[40]`` of the first data macro
in channel 0 ends 3 nm inside the macro (``Short`` and ``Metal Spacing`` on
M4 at 17.99, 48.30 um). Only a pin that lines up with a strap end is exposed,
and only this one was reached from that side.

ECO stage
---------

``make bank-eco`` runs ``flow/scripts/eco.tcl`` on ``5_2_route.odb`` as stage
``5_3_eco``, between the detailed route and the final stage; the top has the
same stage wired and not run. The routed database is first extracted in a
session of its own (``flow/scripts/extract.tcl``, ``5_2_route.spef``),
because the extraction drops the patches of every net that the ECO does not
reroute. The ECO reads that SPEF at each corner, repairs slew and
capacitance, setup and hold (the HB delay cells freed for hold alone), puts
a delay cell at any pin that hold repair leaves (RSZ-0064), legalizes the new
and resized cells with the others locked, destroys the wires of every net
whose pins changed or moved, and routes them incrementally. A swap between
threshold flavors keeps the cell's pins, so such a cell keeps its wires.

Three tool traps decided the order of the steps:

- ``estimate_parasitics -placement`` before ``global_route -start_incremental``
  stops the route with ``EST-0104 inconsistent parasitics state``;
- with placement estimates set after it, ``repair_timing`` stops with
  ``GRT-0703 No segment was found in the routing that connects to the pin
  position``;
- starting the incremental route after repair instead routed two repaired
  nets of channel 0 straight over a data macro of channel 1 on M2 to M4, and
  the detailed router ended with 16 shorts there.

So the incremental route starts first and no estimates are loaded: a net
that repair changes is timed without its wire (``EST-0027``). The first ECO
on the clean rebuild's route shows what that costs. A hold buffer on
``fill_data[254]``, which fans out to both line registers, was sized for no
wire and drives 21.6 fF with a 518 ps slew, so setup went from -26.5 to
-102.3 ps at that register while hold closed (``eco-first``). Keeping the
flavor swaps' wires took that to -34.7 ps (``eco-second``), and the clock
fix below removes the early fill registers that needed those hold buffers.

An ECO's detailed route on the new routed database stopped with
``DRT-1231 Pin u_response_queue/g_store[5].entry[24]$_DFF_P_/SI does not
have access point``, a pin on a net that the ECO had not touched. A second
``detailed_route`` in the same session started from the failed state and
ended at its iteration cap with 715 violations. The stage now writes such a
pin's net to ``reports/5_3_eco_reroute.txt`` and fails, and make runs it up to
three times, destroying those nets' wires too (``run_stage`` takes the number
of attempts).

Clock tree and port buffers
---------------------------

On the routed database the port register skew came from two fill buffer line
registers, not from a whole gate. ``line_low[218]`` hung on
``clkbuf_1_0__f_u_fill_buffer/low_clk``, a branch net that drives 54 fF and
the leaf buffers below it, and arrived at 206 ps against a mean of 293 ps;
``line_low[122]`` hung at the end of a long branch wire with 133 ps of clock
slew. The tree builder leaves such flops on branch nets. The tree stage
(``flow/tl1_bank/cts.tcl``) now moves every flop on a net that also drives
tree buffers to the nearest leaf net below it (five flops), and moves a clock
gate whose flops' mean lies more than 20 ps from the median flop either up
the tree or down it behind delay buffers (two gates), where before it only
moved late gates by more than 25 ps. At the tree stage, with placement
parasitics, the flops then arrive from 266.4 to 323.5 ps (median 289.3 ps),
against 215.4 to 315.8 ps before.

We also tried ``clock_tree_synthesis -no_insertion_delay`` with the same gate
moves in a probe of the tree stage. Without the tree builder's padding the
median fell to 255.9 ps, but some flops arrived at 96 ps and setup read
-16.7 ps, so it was dropped.

The request and fill inputs' port buffers (BUFx2 and BUFx3 from
``buffer_ports``) drove 23 to 46 fF across the PRQ and both data channels,
with slews of 155 to 165 ps, and the PRQ clock gate enables missed setup
behind them. The tree stage sizes those 317 buffers to ``BUFx6f`` before its
timing repair.

Rebuilt bank
------------

``make bank-gds bank-abstract`` then reran the bank from the tree stage: tree,
global and detailed route (no violations left), extraction, the ECO stage
(394 new or changed cells, 358 hold buffers, wires of 445 nets rerouted; its
first attempt stopped on DRT-1231 and the second finished), final stage, GDS
and views. ``make handoff-bank`` and ``signoff run signoff/tl1_bank.toml -j 8
--record`` on that database read 21 checks passed, with routing, DRC and LVS
failing only on their now empty ``signoff/pending`` rows (removed since), and
slack, clocks and electrical open. The pictures ``doc/images/tl1_bank_placed.png``
and ``doc/images/tl1_bank_routed.png`` are ``make build/tl1_bank/reports/3_3_detail.png``
and ``build/tl1_bank/reports/6_1_final.png`` of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean rebuild
     - This run
   * - setup, func and capture, SS
     - -26.5 ps (31 endpoints, TNS -279.4 ps)
     - -28.3 ps (26 endpoints, TNS -322.5 ps)
   * - output setup, SS
     - met
     - -11.6 ps at ``scan_out[7]``
   * - setup, TT and FF
     - met
     - +54.3 ps and +92.5 ps
   * - hold, SS, TT and FF (every mode)
     - -14.1, -17.9 and -28.6 ps (53 endpoints at FF)
     - +15.5, +5.3 and -13.5 ps (2 endpoints at FF, ``scan_in[6]`` into a PRQ scan input)
   * - mean clock arrival, SS
     - 286.1 ps
     - 285.9 ps
   * - clock skew, SS
     - 158.9 ps
     - 92.4 ps
   * - port register skew, SS (limit 45.45 ps)
     - 95.4 ps (89 registers)
     - 45.54 ps (2 registers)
   * - clock slew, TT (limit 60 ps)
     - 129.5 ps (4 pins)
     - 107.8 ps (1 pin, ``line_low[218]``)
   * - slew over 0.32 ns, SS
     - 202 pins
     - 48 pins
   * - DRC beyond a stock block's, router faults
     - 10,056 markers, 2
     - 0, 0
   * - LVS
     - 5 M2 shapes missing
     - pass
   * - hold buffers, SLVT share (``make build/checks/cells_tl1_bank.result``)
     - 5.72%, 3.94%
     - 6.54% (2,622), 4.08%
   * - cells routed, utilisation
     - 26,080, 57.4%
     - 26,442, 57.7%

The outline is unchanged (147.312 x 123.120 um, ``goals`` passed).

Open and not checked
--------------------

Setup did not improve. In the flow's own report of this database (final
stage, -48.8 ps) the PRQ clock gate enables fail behind ``breq_valid``::

     7   41.9   26.6   22.2  669.4 ^ input3307/Y (BUFx6f_ASAP7_75t_SL)
    10    8.4   33.6  183.9  853.4 ^ u_prq/_11877_/Y (BUFx12f_ASAP7_75t_SL)
               103.5   14.3  995.6 ^ u_prq/g_entry[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)

The sized port buffer now drives 42 fF, but the net runs from the pin across
the bank to the PRQ logic, and that wire with the next buffer takes 184 ps,
while the gate's clock pin arrives at 144 ps, far ahead of the mean flop
arrival that the input budget counts from. Placing the PRQ allocation logic
beside the request pins is the
fix that this points to, and it was not tried. The ECO's setup repair also
works with the changed nets' wires left out, and a second ECO round on a
fresh extraction, which would see them, was wired and then dropped for time.

The insertion delay target of about 250 ps was not reached (mean 285.9 ps at
SS); only the padding-free tree probe got lower, and it was dropped as above.
``line_low[218]`` keeps a 107.8 ps clock slew after its move, and the move's
choice of leaf by distance to the leaf buffer alone is the likely cause. The
two hold endpoints at FF were left by hold repair on nets that it timed
without their wires. Not run: ``make own-checks`` (flat timing, which needs a
routed top), the top's new ECO stage, and the DRC deck on the die's other
156 windows.
