Top-level placement
===================

The top level places its 21,600 cells in the 12 um spine arms and the rings
around the four banks. The first run used the shared global placement stage,
with routability-driven placement on. The placer could not converge (21%
overflow) and spread the ROB control, 8,133 cells, east of its macros along
the horizontal arm. Setup at the slow corner ended at -451 ps on 923
endpoints, all on response buffer to write merger to ROB macro write data.

Routability-driven placement inflates cells to relieve congestion, and in
channels 12 um wide that only pushes logic away from the macros that it
feeds. The top therefore got its own global placement stage, timing driven
only, at a density of 0.75 in the channel rows. With the same RTL the worst
slack went to -3.5 ps.

After the bank's data stage was split into two channels, the bank's timing
views changed and the top was placed again.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - routability driven, density 0.62
     - -451
     -
     - 923
   * - timing driven, density 0.75
     - -3.5
     - -3.7
     - 2
   * - same, new bank views
     - -16.8
     - -229.5
     - 39

All 39 endpoints of the last run go from ``l2_req_ready`` into the miss
arbiter's ``l2_req_line`` and ``l2_req_id`` registers. After the 500 ps input
budget, 375 ps remain for four gate levels and the fanout to 42 load enables,
with 68 ps of wire to the farthest register. A skid register behind
``l2_req_ready`` would take the port off that path, and it is the first RTL
change for the next milestone. Hold before the clock tree is +3 ps.

Global placement does not fully converge in the channels (it reverts to an
overflow of 0.194), and detailed placement then legalizes the cells. The
clock multiplexer ended at x = 128 um on the south edge, not at the southwest
corner, and needs a fixed place before the clock tree is built.
