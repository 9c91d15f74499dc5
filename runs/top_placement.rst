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
   * - miss arbiter with its output queue
     - -2.2
     - -12.4
     - 6

All 39 endpoints of the last run go from ``l2_req_ready`` into the miss
arbiter's ``l2_req_line`` and ``l2_req_id`` registers. After the 500 ps input
budget, 375 ps remain for four gate levels and the fanout to 42 load enables,
with 68 ps of wire to the farthest register. A skid register behind
``l2_req_ready`` would take the port off that path, and it is the first RTL
change that followed. Hold before the clock tree is +3 ps.

The miss arbiter then got a two-entry output queue whose entries load from
the holding registers, so ``l2_req_ready`` reaches only the read pointer and
the two entry valid flops. In a fresh clone of the commit that adds the
queue's tests, ``make ci`` and then ``make top-place top-report`` on 4 threads
gave these lines for the port, from ``report_checks`` on the placed database:

.. code-block:: text

   u_miss_arbiter/read_pointer$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  845.62  685.30  160.31 (MET)
   l2_req_line[12] (output)              382.00  359.11   22.89 (MET)

The input path went from -16.8 ps to +160.3 ps. The request outputs now pass a
2:1 multiplexer after their registers and keep 22.9 ps against the 500 ps
output budget. The six endpoints that still fail are bits 26 to 31 of the
write mask of the low ROB macro (worst -2.2 ps), at the end of the response
buffer to write merger path, where a BUFx24 with a slew violation on its
input takes 203 ps. Hold before the clock tree is +4.2 ps.

Global placement does not fully converge in the channels (it reverts to an
overflow of 0.194), and detailed placement then legalizes the cells. The
clock multiplexer ended at x = 128 um on the south edge, not at the southwest
corner, and needs a fixed place before the clock tree is built.
