Bank closing ECO rounds
=======================

These runs took the bank's routed database with both ECO rounds (release
clone, ``signoff run --record`` at commit a892e6d) towards its three open
sign-off rows: setup -16.9 ps at SS, slew over 0.32 ns on 40 pins at SS (55 at
FF) and a port register skew of 52.1 ps against 45.45 ps. Every run was in a
scratch clone with a copy of the release clone's bank databases, 3 threads a
stage (``make -o build/tl1_bank/5_4_eco_setup.odb FLOW_THREADS=3 bank-gds``,
so that the stages up to the second round were not run again), and
``signoff run --only slack,clocks,electrical,routing -j 3``. The copy read
exactly as the release run (``bank3-0``).

Causes
------

Setup. The flow reads the SDC before the parasitics, and the SDC takes the
port budgets' reference register from the mean clock arrival as it stands when
it is read. On the bare tree that register is one that arrives 22 ps early once
the extraction is in, so the ECO rounds saw every input path 22 ps better than
sign-off and every output 22 ps worse. On the second round's database, in one
session with the SDC read before and after the SPEF::

    before: scan_out[7]                          -23.79   order_index[21][1]/D  +5.05
    after:  u_prq/order_index[21][1]$_DFFE_PP_/D -16.91   (sign-off: -16.906)

The second round therefore mended ``scan_out[7]`` and left the request inputs
(``breq_cmd[0]`` through the arbiter into the PRQ order index, 30 of the 42
endpoints) failing.

Slew. Every pin over the limit is a load of one of four nets, a BUFx10 or
BUFx16f that drives 20 to 55 OAI22 and AO221 inputs across 50 um of the PRQ or
the response queue (``u_prq/place1667`` at (136.1, 15.9) with loads down to
x = 83 um, 0.418 ns at the far end). ``repair_design`` judges a net by its own
Steiner estimate, found 11 nets in the second round and none of these.

Port skew. The 18 late port registers sit in two corners of the tree::

    clkbuf_3_0_0_clk_regs/Y  273.8  ->  clkbuf_leaf_1_clk_regs/A  319.0 (slew 138)   SW PRQ leaves
    clkbuf_1_1_0_clk_regs/Y  222.1  ->  clkbuf_3_7_0_clk_regs/A   281.7 (slew 179)   NE valid bits

The SW PRQ leaves (order count, head index, entry busy, 24 registers on five
leaves) hang on a level-3 buffer 70 um to their east, and the NE leaves,
``valid_bits[29][0]`` among them, on a branch wire with 179 ps of slew.

Stages
------

``5_5_eco_close`` (``flow/scripts/eco_close.tcl``) reads the second round's
extraction (``5_4_eco_setup.spef``) and then the SDC again. It splits each net
with a load over the slew limit, putting the loads over three quarters of the
limit behind a BUFx6f at their centre (six nets), repairs setup with a 25 ps
margin and the delay cells held, and moves the port registers that arrive more
than 42 ps after the mean to a copy of their leaf buffer, fed from a nearby
leaf of the same tree that arrives 30 to 45 ps earlier, or else from the
leaf's own input beside that net's driver. ``5_6_eco_hold``
(``flow/scripts/eco_hold.tcl``) reads the closing round's extraction, sizes up
a closing-round clock buffer whose port registers are still late, and puts a
delay cell at each flop input under the 10 ps hold margin with 100 ps of setup
slack. Both route incrementally.

Runs
----

``bank3-1``: the first closing round fed every copy from its leaf's input net.
At the SW leaves that is the 80 um branch of ``clkbuf_3_0_0_clk_regs``, which
the router then laid again, and its slew at the leaves rose from 138 to 361 ps
(setup -62.0 ps, hold -72.2 ps at FF, port skew 119.3 ps). The slew misses of
the data nets were all gone. This version was not taken.

``bank3-2``: the round of the stage as committed, without ``5_6_eco_hold``.
The NE copy beside the branch driver took ``valid_bits[29][0]`` off the limit,
but the SW copy, a BUFx8 behind ``clknet_leaf_8_clk_regs`` driving 14 PRQ
registers, left them 47.6 ps after the mean, and one scan hop from a moved
register read -1.4 ps of hold at FF::

    fail port_skew/func/SS/core_clk: 0.047569 ns (at most 0.04545), u_prq/order_count[3]$_SDFFE_PP0P_/CLK at 0.3437, mean 0.2961; 14 of 2615 port registers over
    fail hold/func/FF: -0.001357 ns (at least 0), u_prq/entry_busy[22]$_SDFF_PP0_/QN to u_prq/entry_primary[7]$_SDFFE_PP0P_/SI

On that database a BUFx12f in place of the SW copy read 40.3 ps in a scratch
session, which is the size ``5_6_eco_hold`` now chooses.

``bank3-3``: both stages at commit 9c15e65. ``5_6_eco_hold`` sized the SW copy
up and put 18 delay cells at flop inputs under 10 ps of hold (``fill_data[242]``
into both line registers, ``entry_primary[7]/SI`` and 15 scan hops); its route
ended with no violation in five iterations. Every slack, clock and electrical
item passes, and the three bank rows of ``signoff/pending`` then fail as
having nothing under them. ``signoff run --only drc,lvs``
(``bank3-3-layout``) passes both.

make's own build
----------------

``make handoff-bank`` then ran both stages at the flow's 8 threads on a clone
of commit 18fbb62 with a copy of the release clone's bank databases (only the
two new stages, the final stage, the GDS and the views ran), and ``make
signoff-bank`` read setup +7.8 ps at SS (+114.5 ps at FF), hold +14.0 ps at SS
and +7.7 ps at FF, port register skew 41.8 ps, clock slew 40.5 ps, no router
violation and no DRC marker, failing only on the three pending rows. With the
rows removed (commit 8ab146a) the same databases read::

    SIGNOFF PASS tl1_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make build/checks/cells_tl1_bank.result`` on them reads hold buffers at
6.75% of cell area and an SLVT share of 4.47%.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Release run (``bank3-0``)
     - ``bank3-2``
     - ``bank3-3``
   * - setup, func and capture
     - -16.9 ps, 42 endpoints
     - +7.5 ps (``breq_cmd[0]`` into ``order_index[14][3]``)
     - +7.8 ps (same path)
   * - output setup
     - -1.8 ps at ``scan_out[7]``
     - +24.2 ps
     - +23.9 ps
   * - setup at TT and FF
     - +58.4 ps, +91.5 ps
     - +82.9 ps, +114.7 ps
     - +83.0 ps, +114.5 ps
   * - hold, SS and FF (every mode)
     - +3.9 ps, +2.6 ps
     - +3.4 ps, -1.4 ps (one endpoint)
     - +14.0 ps, +7.7 ps (``fill_beat`` into ``fill_keep``)
   * - slew over 0.32 ns
     - 40 pins (55 at FF), worst 0.4185 ns
     - none, worst 0.3143 ns (0.309 ns at FF)
     - none, worst 0.3134 ns (0.3122 ns at FF)
   * - port register skew, SS, TT, FF
     - 52.1, 50.5, 51.0 ps
     - 47.6, 40.8, 41.8 ps
     - 41.2, 40.8, 41.8 ps
   * - clock skew
     - 88.4 ps
     - 90.4 ps
     - 90.4 ps
   * - router violations
     - 0
     - 0
     - 0
