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
   * - ``scripts/check_floorplan.tcl`` on the bank, clock pin rule
     - a placed bank of the 24 um channels whose clock pin still stood at
       the centre, on a data macro
     - ``FAIL port clk lies at {inside 73.656 61.56}, the plan gives
       channel``, ``CHECK FAIL: 1 failures``
   * - ``scripts/check_floorplan.tcl`` on the top
     - ``u_bank1`` set to R0 and moved, a ROB macro set to MX, ``req_valid``
       moved north
     - ``FAIL bank u_bank1 is R0``, ``FAIL port req_valid lies at north, the
       plan gives west``, ``CHECK FAIL: 11 failures``
   * - ``scripts/reference_pins.py`` on the bank
     - the release run's bank SDC of commit c1aff2c, written before the
       parasitics with both corners loaded, copied for each corner, against
       the bank's whole run at that commit
     - ``FAIL reference_pins_tl1_bank_func_slow_core_clk
       hand-off=u_prq/g_entry[11].set[0]$_DFF_P_/CLK
       sign-off=u_prq/g_entry[7].arg[1]$_DFF_P_/CLK`` and eight more, exit 1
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
   * - ``scripts/scan_sim.py`` on the top with the banks' netlists and the
       quadrant clocks delayed by 0 to 3 ns (``make scan-sim-top``)
     - the placed top of the earlier stitch, ordered over the whole die
       without lockup latches
     - 585 lines such as ``scan_in 0: changes quadrant from sw to se without
       a lockup latch``, ``chain 0: 690 flops, not inverting, 200 bits
       checked, 104 mismatches, FAIL``, ``SCAN FAIL 8 of 40 chains failed
       the shift, 585 wiring faults``, exit 1
   * - the same
     - chains grouped by each flop's own location instead of the clock gate
       that it hangs behind, with latches at those changes only
     - ``SCAN FAIL 6 of 40 chains failed the shift, 589 wiring faults``,
       exit 1
   * - the same
     - ``scan_lockup_1`` made a ``DHLx1``, a latch that is transparent while
       its clock is high
     - ``chain 4: 691 flops, inverting, 200 bits checked, 96 mismatches,
       FAIL``, ``SCAN FAIL 1 of 40 chains failed the shift, 0 wiring
       faults``, exit 1
   * - the same
     - the clock of ``scan_lockup_2`` taken through an inverter
     - ``chain 6: 690 flops, not inverting, 200 bits checked, 97
       mismatches, FAIL``, ``SCAN FAIL 1 of 40 chains failed the shift, 0
       wiring faults``, exit 1
   * - the same
     - ``scan_lockup_0`` taken out and the chain joined around it
     - ``scan_in 1: changes quadrant from nw to ne without a lockup latch``,
       ``chain 1: 691 flops, inverting, 200 bits checked, 101 mismatches,
       FAIL``, exit 1
   * - the same
     - the SI pin of the 300th flop of top chain 3 left open
     - ``chain 3: broken 0 scan loads on the net after 299 flops``, ``this
       level: the chains hold 5134 of its 5526 scan flops``, exit 1
   * - the same
     - the SI pin of the 100th flop of bank chain 2 left open in the bank's
       database
     - ``chain 10: broken 0 inside u_bank0 after 99 flops`` and the same for
       chains 18, 26 and 34, ``tl1_bank: the chains hold 4089 of its 4560
       scan flops``, exit 1
   * - ``scripts/check_floorplan.tcl`` on the top
     - the bad tops above: earlier stitch, stitch by flop location,
       ``DHLx1`` lockup, inverted lockup clock, lockup taken out
     - ``CHECK FAIL: 585 failures`` with lines such as ``FAIL chain 0 crosses
       from sw to se without a lockup latch``; ``CHECK FAIL: 589
       failures``; ``FAIL chain 4: lockup latch scan_lockup_1 is
       DHLx1_ASAP7_75t_R, not a latch that is transparent while its clock is
       low``; ``FAIL chain 6: lockup latch scan_lockup_2 is clocked in the
       opposite phase to its flop ...``; ``FAIL chain 1 crosses from nw to ne
       without a lockup latch``, exit 2 from make each time
   * - ``make clock-record`` (``scripts/clock_record.tcl`` and
       ``scripts/clock_record.py``)
     - the routed top's database missing (none was built yet); then, in a
       scratch folder, a fast-corner record whose hold slack for
       ``u_bank2`` outputs reads ``inf``
     - ``FAIL no database .../build/yambio_tl1/6_1_final.odb``, exit 2
       from make; then ``CLOCK RECORD FAIL fast.txt:17: unparsed line 'hold
       u_bank2 out inf a/CLK b/D'``, exit 1; after the tap lookup by net
       name (``htree_tap_<quadrant>`` with or without ``_net``), a scratch
       copy of the routed top whose ``htree_tap_se_net`` was renamed: ``FAIL
       3 htree_tap_* nets with a driver, not 4``, exit 2 from make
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
   * - the testbench's miss order checks (``miss_order``)
     - in copies of the RTL: the miss arbiter with fixed priority; a bank
       miss queue that sends every other pair of primaries swapped; the
       arbiter's output queue taking a miss only when it is empty
     - ``round robin: bank 0 served after bank 0 while bank 1 had a miss
       waiting``; ``bank 0 requested line 000910030 before its older miss
       for line 00091002c``; ``l2_req_valid low with l2_req_ready high while
       4 banks have misses waiting``. The other runs passed on the first
       and third, so only ``miss_order`` sees them.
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

The good top in these runs is the placed top of a build with the top's
quadrant stitch, on the views of the placed bank. There ``make scan-sim``
shifted 200 random bits through the bank's 8 chains in 770 shift cycles
(20 s), and through all 40 chains of the top in 891 shift cycles (132 s).
Chains 0 to 7 hold 690 or 691 top flops and pass three lockup latches
between them, and chains 8 to 39 hold the 570 flops of one bank chain each.
``scripts/check_floorplan.tcl`` passed on both databases.

A SPEF with one ``*CONN`` line taken out still passed the annotation check of
``scripts/flat_timing.tcl``, because the pin stays in the net's resistor
network and OpenSTA reports the net as annotated. Only a SPEF that no longer
parses, or a net that is missing from it, is caught.

Tap lookup on the routed top
----------------------------

On the routed top the top's final stage renames every net that bears its
driver's name, so the tap nets are ``htree_tap_<quadrant>_net``, and the tree
builder adds nets such as ``htree_tap_nw_regs`` below the taps. The flat
timing check first matched every ``htree_tap_*`` net and read a tap spread of
254.2 ps, which counted the local trees' inner nets as taps; the clock record
found no tap at all. Both now take the four nets ``htree_tap_<quadrant>``,
with or without ``_net``, and the flat check fails unless it finds all four
(before, it failed only on none). The flat check then read 61.0 ps and the
clock record 19.5 ps. On a bank copy alone, which has no tap
(``make flat-timing-bank``), the changed flat check fails with ``FAIL
tap_spread 0-tap-nets-1-banks <=20ps``. The clock record's changed lookup has
not been run on a bad input again.
