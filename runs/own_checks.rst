Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on
purpose, in a scratch copy, and failed as below. The bad inputs are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl`` on the bank
     - a data macro turned R180, one scan input opened,
       ``MAX_ROUTING_LAYER`` set to M6
     - ``FAIL MAX_ROUTING_LAYER is M6, the plan gives M5``, ``FAIL macro ...
       is R180, its pins need R0 or MY``, ``FAIL chain 0 stops after 319 flops
       before scan_out[0]``, ``CHECK FAIL: 13 failures``, exit 2
   * - the same, with ``CHECK_CI=1``
     - an SDC naming a port that does not exist
     - ``FAIL constraint: [WARNING STA-0366] port 'breq_opcode*' not found.``
   * - the same, with ``CHECK_CI=1``
     - the bank after global placement, before chains are stitched and cells
       legalized
     - ``FAIL the chains hold 0 of 4548 scan flops``, ``FAIL
       check_placement: DPL-0033``, ``FAIL supply VDD does not reach every
       cell: PSM-0069``
   * - ``scripts/check_floorplan.tcl`` on the top
     - ``u_bank1`` set to R0 and moved, a ROB macro set to MX, ``req_valid``
       moved north
     - ``FAIL bank u_bank1 is R0``, ``FAIL port req_valid lies at north, the
       plan gives west``, ``CHECK FAIL: 11 failures``
   * - ``formal/run_models.sh``
     - the weaker release rule left on and the time limit cut to 5 s
     - ``FAIL: timed out after 5 s``, ``FAIL: invariant "secondary waits on a
       live primary of its line" failed``, ``MODELS FAIL``, exit 1
   * - ``model/tl1_model.py --self-test``
     - one pseudo-LRU tree bit inverted
     - ``self-test FAILED (2 failures)``
   * - ``scripts/xcheck.sh``
     - the safety flag's reset removed in a copy of the RTL; then the ROB
       count's reset removed
     - ``XCHECK FAIL cycle 17: safety_flag is unknown (X)``, ``XCHECK FAIL:
       57 unknown samples in 384 cycles after reset``; then ``XCHECK FAIL
       cycle 28: tex_valid is unknown (X)``, exit 1 both times
   * - ``scripts/scan_sim.py`` on the bank
     - ``scan_in[2]`` and ``scan_in[5]`` swapped in a copy of the database;
       then the SE pin of one flop of chain 3 left open
     - ``SCAN FAIL 2 of 8 chains failed the shift, 2 wired wrongly``; then
       ``chain 3: ... 200 mismatches, FAIL``, exit 1 both times
   * - ``scripts/scan_sim.py`` on the top
     - ``scan_in[0]`` and ``scan_in[1]`` swapped
     - ``SCAN FAIL 2 of 8 chains failed the shift, 2 wired wrongly``
   * - ``make cases-check``
     - any change to a generated case
     - ``diff`` of the changed file, exit 1
   * - the testbench
     - one-line faults in copies of the RTL: parity ignored in the hit,
       flag clear at head-leave, port reset one edge late, reset hold too
       short, primary freed early, rule 6 guard removed, fill judged at
       beat 1, valid bits not reset in one set, same-edge pseudo-LRU order
       swapped
     - ``BENCH FAIL`` in ``parity``, ``signature``, ``reset``, ``reset``,
       every run, ``drain_parity``, ``reset``, ``victim`` and ``victim``
       in turn
   * - ``scripts/flat_timing.tcl`` (``make flat-timing-bank``, a bank copy
       after the clock tree inside a wrapper, placement parasitics)
     - the bank's SPEF cut off half-way; then one net taken out of it
     - ``FAIL flat_func_slow stopped(exit-1) Error: 1670 bank.spef line
       299895, syntax error``, the same for ``func_fast``, exit 2; then
       ``FAIL flat_annotation_func_slow 1 =0`` naming the net's driver
   * - the same
     - ``INSERTION_LIMIT_PS=300`` and ``TAP_SPREAD_LIMIT_PS=5``
     - ``FAIL clock_insertion 356.0ps <=300ps``, ``FAIL tap_spread
       0-tap-nets-1-banks <=5ps`` (a bank alone has no H-tree taps)
   * - ``scripts/check_cells.tcl`` on the bank after the clock tree
     - ``HOLD_AREA_LIMIT_PCT=5`` and ``SLVT_LIMIT_PCT=2``; then no routed top
       database
     - ``FAIL tl1_bank_hold_buffer_area 8.08% <5%``, ``FAIL
       tl1_bank_slvt_share 3.52% <=2%``; then ``FAIL cells_yambio_tl1
       stopped(exit-1) [ERROR ORD-0007] .../6_final.odb does not exist.``
   * - ``scripts/outline_result.py`` over ``scripts/check_floorplan.tcl``
     - the placed bank given as its floorplan database; ``CHANNEL_LIMIT_UM``
       set to 11.9 on a placed top; then no top database
     - ``FAIL bank_utilization_start 57.6% 53-55%``; ``FAIL
       top_channel_width 12.000um(west_ring) <=11.9um``; then ``FAIL
       top_channel_width unread-0-channels <=12um``, exit 2 each time

A SPEF with one ``*CONN`` line taken out still passed the annotation check of
``scripts/flat_timing.tcl``, because the pin stays in the net's resistor
network and OpenSTA reports the net as annotated. Only a SPEF that no longer
parses, or a net that is missing from it, is caught.
