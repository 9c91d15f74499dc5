Bank tree stage, repeaters and fence reach
==========================================

These runs went after the bank's open sign-off rows of the ECO'd database
(runs/, Bank layout fixes, clock tree and the ECO on the routed database):
setup -28.3 ps at SS, port register skew 45.54 ps against 45.45 ps, a clock
slew of 107.8 ps at TT on one fill buffer flop, hold -13.5 ps at FF and slew
over 0.32 ns on 48 pins. Trials ran in scratch sessions on 4 threads with the
bank's own stage scripts on copies of its databases. The rebuild ran on 8
threads in the working tree.

Causes
------

The worst setup path runs from a miss queue register through the PRQ's read
select back into the miss queue's ``miss_tag[22]`` register, which drives the
output port. One stage of it, a select buffer driving 24 loads over 53 um of
the PRQ, took 184 ps on the routed extraction (sign-off, func, SS)::

    23   52.53   29.29   31.84  809.30 ^ u_prq/place1667/Y (BUFx10_ASAP7_75t_L)  @(136.1,15.9)
     1    0.66   69.17  183.83  993.13 v u_prq/_11482_/Y (OAI22x1_ASAP7_75t_R)  @(89.6,4.9)

The PRQ clock gate enables behind ``breq_valid`` fail the same way: the port
buffer at (127.0, 2.2) drives one wire of 36 fF and 8.1 kOhm to a buffer at
(19.0, 20.0), 184 ps. The PRQ's 8,419 cells fill the whole band below the
macros, and every entry spans it (each entry's registers lie between x = 1
and 133 um), so no fence can bring the entries near the request pins. At the
tree stage the same paths had 26 ps to spare with placement estimates, so the
first stage that shows them is global route.

The clock rows come from the tree stage. ``line_low[218]`` stands at (138.0,
17.8), 73 um from the nearest flop of its gate's tree, and the move from its
branch net to the nearest leaf gave it a 76 um leaf wire. The port register
skew came from one leaf of the fill buffer's upper gate whose 21 line
registers arrived 48 ps ahead of the mean after routing, where the tree stage
had seen 23 ps.

The ECO stage times every net that it changes without its wires
(``EST-0027``), so its own report read +0.6 ps setup and +10.0 ps hold where
sign-off then read -28.3 and -13.5 ps, and its slew repair left 48 pins over
the limit on nets that it had rerouted.

Fixes
-----

The tree stage (``flow/tl1_bank/cts.tcl``, settings in
``flow/tl1_bank/route.mk``) now

- legalizes the tree right after it is built and keeps it locked while the
  cells added later are legalized;
- gives a flop that lies more than 20 um from every pin of the leaf nets below
  its branch a BUFx4 of its own beside it, fed from the input of the nearest
  leaf buffer, so the long wire is on that buffer's input (five flops);
- pads every leaf whose flops arrive more than 12 ps ahead of the median flop
  with BUFx2 cells in front of its leaf buffer, up to 8 ps of the median (56
  leaves, 57 buffers);
- adds repeaters on nets longer than 80 um (``repair_design
  -max_wire_length``) and removes those that fall over a macro or into a
  fenced channel, since the fence would pull them back and leave the long
  wire after them (388 inserted, 262 kept).

The merge of the main branch brought a new ``join_fences`` in
``flow/scripts/fences.tcl``, which pulls a cell over a macro into a fence
within 70 um. On the bank this put the leaf buffer of 12 fill buffer flops,
which the tree builder had placed between two tag macros, 30 um into data
channel 1, and a trial read hold -130 ps at global route on that leaf. The
reach is now a setting (``FENCE_REACH_UM``, default 70 for the top), and the
bank sets it to 20 um, as before the merge.

The bank's timing views were already written one corner per session: each
Liberty view is its own ``make`` target that passes ``CORNERS`` with one
corner, and ``flow/scripts/abstract.tcl`` stops if more than one is loaded.
The views of the earlier database agree. Over the 189 outputs, the clock to
output at the smallest load reads 232.7 to 398.9 ps in the fast view and
385.0 to 585.8 ps in the slow one (``miss_tag[22]`` 275.0 and 437.8 ps), so
the fast view does not carry slow arcs. Nothing was changed there.

A second ECO round on a fresh extraction of the first round's result (a stage
``5_4_eco`` reading ``5_3_eco.spef``) was prepared and not run, because the
rebuild below left no time for it. A repair with global-route estimates for
the changed nets was tried in a scratch session and stopped with
``RSZ-0074 Failed to build tree from global routes``, because the guides of a
routed database miss pins (``EST-0026``).

Runs
----

``make bank-gds bank-abstract FLOW_THREADS=8`` at commit 9c3f3ac rebuilt the
bank from synthesis, because the merged shared scripts and the bank's
``config.mk`` changed. The pins came out as before (531 pins, same places and
layers, compared against the earlier final DEF). The run passed the tree
stage and global route and was stopped at 22:20 in the detailed router's
43rd iteration, which had held two violations (one M2 short, one M3 spacing)
since its 23rd and took 7 minutes an iteration, so no routed database, ECO or
sign-off run came of it.

Global route is the earliest stage that showed the setup misses, so the new
global-route database was read in a scratch session with the ``func``
constraints at SS and global-route parasitics::

    u_prq/g_entry[17].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  952.29  931.40   20.89 (MET)
    u_miss_queue/miss_tag[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1207.64 1185.23   22.41 (MET)

The PRQ gate enables and the miss queue's tag registers, the two groups of the
setup row, have 20.9 and 22.4 ps to spare there. The one setup miss is the
output ``scan_out[7]`` at -46.1 ps: the last flop of chain 7,
``u_valid_lru/valid_bits[29][0]`` in the north-east corner, clocked at 391.7 ps
against a mean of about 299 ps, drives the pin on the south edge through four
repeaters. Hold misses by -83.9 ps at FF on a scan hop between fill buffer
flops clocked 120 ps apart (``line_high[162]`` at 174.5 ps,
``line_low[127]`` at 294.7 ps), which the ECO stage repairs with buffers.

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Earlier database
     - This run
   * - tree stage: setup and hold (flow constraints, both corners)
     - +4.8 ps, +9.9 ps
     - +2.0 ps, +9.8 ps
   * - tree stage: flop clock arrival, placement estimate
     - 266.4 to 323.5 ps (median 289.3)
     - 280.3 to 318.0 ps (median 291.9)
   * - tree stage: hold buffers
     - 2,245
     - 2,369
   * - global route: overflow
     - 0
     - 0
   * - global route: setup and hold after repair
     - -16.6 ps (TNS -181.8), -40.9 ps
     - -46.0 ps (one endpoint, ``scan_out[7]``), -83.9 ps

Open and not checked
--------------------

Every row of the bank in ``signoff/pending`` stays at the figure of the
earlier database, which is still ``build/tl1_bank/6_1_final.odb`` with its
GDS and views. The build folder now holds this run's databases through global
route, so ``make bank-gds`` will route again from there. What was not done:

- a detailed route that ends; the two violations that stalled it were not
  located, because the router writes its report only at the end;
- the ECO stage and any sign-off run on the new tree, so the clock rows
  (port register skew, clock slew) are judged only by the tree stage's
  estimate, and hold and slew not at all;
- the second ECO round, and an ECO repair that sees the wires of the nets it
  changes;
- the late clock of the north-east corner's valid bit registers, which sets the
  ``scan_out[7]`` miss and the upper end of the flop arrivals, and the
  120 ps between the fill buffer's two gated trees at FF;
- the top on the new fence reach: its default stays 70 um, so the top's stages
  are unchanged.

Routed bank with the new tree stage and the ECO stage
-----------------------------------------------------

``make handoff-bank`` in a fresh clone (release clone, empty ``HOME``, 8
threads) of commit 4ea5387, carried on after ``git pull`` at the ECO stage's
fixes below, routed the bank with this tree stage and wrote its GDS, views
and mode SDCs. The stages up to the detailed route ran once; only the ECO
stage and those after it ran again at each fix, since only their inputs
changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree stage
     - setup +1.95 ps, hold +9.79 ps (the stage's own report, placement
       parasitics)
   * - global route
     - no overflow, 355,608 um; setup -46.0 ps, hold -83.9 ps
   * - detailed route (30 iterations)
     - two violations from its 23rd iteration, no antenna violation
   * - ECO stage, start (extracted)
     - setup -43.2 ps, hold -44.5 ps (416 endpoints)
   * - ECO stage, end
     - 6 hold buffers, 44 delay cells at flop inputs, 409 new or changed
       cells; its route sat at one violation from its 22nd iteration
   * - whole run, ``signoff run --record``
     - SIGNOFF FAIL, 23 passed; setup -72.0 ps (136 endpoints), hold +2.6 ps
       at FF; DRC and LVS pass; one router violation; port register skew
       52.0 ps; slew over 0.32 ns on 77 pins

Three faults in the ECO stage showed up on the way, since this was the first
run of its hold mending on a database where hold repair left endpoints:

- ``get_lib_cells`` returned the delay cell of both corners' libraries, and
  ``insert_buffer`` stopped the stage (STA-0116); it now takes one.
- The loop took every input pin, clock pins among them, and setup then read
  -971.8 ps in the stage. It now takes data and scan inputs with 100 ps of
  setup slack, puts the cell beside its flop, and finds the cell by the
  object that ``insert_buffer`` returns, whose name it extends with a number.
- The ECO route had no iteration cap and sat at one violation from its 22nd
  iteration at up to 6 minutes an iteration, so it was stopped at its 48th;
  it now stops at ``DETAIL_ROUTE_ITERATIONS`` (30 for the bank).

What the whole run shows:

- Hold passes in every mode and corner (+2.6 ps at FF, +3.7 ps at SS), where
  the earlier database missed by 13.5 ps at FF.
- Setup is worse: the worst path runs from ``breq_valid`` through a hold
  buffer, ``u_prq/hold6712`` (HB4xp67_ASAP7_75t_R), that the ECO stage's hold
  repair put on the input's net, into the PRQ's order counter. That cell
  drives 9.5 fF of wire with 243 ps of delay once routed; the stage timed its
  new net without a wire. The cell is absent from the routed database before
  the ECO stage.
- The clock slew row now passes (40.6 ps at TT), and skew is 88.2 ps. The
  port register skew is 52.0 ps at SS, latest at
  ``u_valid_lru/valid_bits[29][0]`` (348 ps against a mean of 296 ps), the
  late north-east valid bit registers that the tree stage record named.
- The layout passes DRC and LVS, and one M3 spacing fault between VDD and a
  PRQ net at (101.6, 15.4) um stays from the router.

Not done: a second ECO round, and hold repair that sees the wires of the nets
it makes, which is what the setup miss needs; and a route that ends with no
violation.

The pictures ``doc/images/tl1_bank_placed.png`` and
``doc/images/tl1_bank_routed.png`` are ``make build/tl1_bank/reports/3_3_detail.png
build/tl1_bank/reports/6_1_final.png`` in the same clone.

A fix of the setup miss that failed
-----------------------------------

To keep the ECO's hold cells off routed wires, a scratch clone moved every
delay cell that the ECO stage had not found in the routed database to the
middle of its loads, after hold repair, and ran the ECO stage and the final
stage again on the same routed database (8 threads), then ``signoff run
--only slack,clocks,electrical,routing``. It moved 347 delay cells: hold
repair's summary reports six hold buffers, but a scratch session of the
stage up to its hold repair on the same database found 347 new HB4xp67 cells
(``hold7003`` and on), none of them in the routed database. Setup fell to
-133.9 ps at SS
(``breq_words[2]`` into a PRQ entry, 120 endpoints), TT setup and FF hold
missed too (-15.0 ps and -0.4 ps), and slew rose to 0.835 ns at the inputs of
the moved cells. The change was not taken. So the ECO's hold repair adds some
350 delay cells, placed where the tool puts them and timed without their
wires, and that, not one cell, is what the bank's setup and slew rows now
rest on.

A second ECO round
------------------

The first round times the nets that it changes without their wires. A second
round on its own output, with the wires in the extraction, can mend what the
first round's delay cells did to setup and slew. A scratch clone took the
release clone's bank databases (commit 72193d7 of the bank flow), extracted
``5_3_eco.odb`` in a session of its own, and ran the ECO stage's script on it
again with hold repair and the delay-cell mending turned off, then the final
stage, the GDS and ``signoff run --only timing,electrical,clocks,routing``
(4 threads a stage).

The round's own report, on the extraction, read setup -50.4 ps before repair
(114 endpoints, worst at a miss queue register) and -24.7 ps after it (one
endpoint, ``scan_out[7]``): 90 cells resized (81 of them to a faster
threshold flavor, 9 up in size) and 2 buffers inserted on 11 slew misses. Its
incremental route destroyed the wires of 57 nets and ended with no violation
after six iterations, in 30 minutes.

.. list-table::
   :header-rows: 1

   * - Check (SS unless named)
     - After the first round (whole run)
     - After the second round
   * - setup, func and capture
     - -72.0 ps, 136 of 9,846 endpoints, 1.827 ns in all
     - -16.9 ps, 42 endpoints, 0.236 ns in all, worst ``breq_cmd[0]`` into a
       PRQ entry's order index
   * - setup at TT and FF
     - +59.1 ps, +92.0 ps
     - +58.4 ps, +91.5 ps
   * - hold
     - +3.7 ps (SS), +2.6 ps (FF)
     - +3.9 ps (SS), +2.6 ps (FF)
   * - output setup
     - -1.1 ps at ``scan_out[7]``
     - -1.8 ps at ``scan_out[7]``
   * - slew over 0.32 ns
     - 77 pins, worst 0.4177 ns
     - 40 pins, worst 0.4185 ns at a PRQ gate input (``u_prq/_11658_/B1``)
   * - router violations
     - 1 (M3 spacing to VDD)
     - 0; the pending routing row then fails as having nothing under it
   * - port register skew
     - 52.0 ps
     - 52.1 ps (unchanged: the round does not touch the tree)

The second round roughly quarters the setup miss and halves the slew misses,
and its route ended clean. The release run's bank was built before it, so the
bank's rows in ``signoff/pending`` keep the first round's figures. The round
is now a stage of its own after the ECO stage at both levels
(``5_4_eco_setup``, ``flow/scripts/eco_setup.tcl``), which the next rebuild
runs.
