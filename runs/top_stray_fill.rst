Stray fills for misses still in the top
=======================================

A bank marks a primary as sent when its miss port hands the miss to the top,
and keeps a fill for any sent primary that has no fill yet (yambio-tl1
interface, Miss handling, rule 3). Between the bank's miss port and the L2
port the miss arbiter holds each bank's miss in a holding register and two
misses in its output queue, and a request can wait there as long as
``l2_req_ready`` is low. The fill router passed every fill to its bank, so a
stray fill for the ID of such a request was taken as the answer before the L2
had seen the request, and the quad's texels were the stray's data. The
existing stray rounds of the ``reset`` case missed it, because their strays
named IDs that were still inside the bank.

Fix (commit 7538791): the miss arbiter sends the IDs of the misses that it
holds for each bank and of the two in its output queue, with their valid
bits, to the fill router. A beat 0 whose ID matches one of these six is
accepted and dropped at the router, its beat 1 follows that decision, and
neither reaches a bank. Every other fill goes to its bank as before, whose
rule 3 drops those that answer no sent primary or one that already has its
fill.

The first fix (commit 07ac739) kept an outstanding bit for each of the 96 IDs
in use, set one edge after the request's transfer and cleared by the answer's
beat 0, and let only fills with a bit set through. It passed the same bench
runs, but the release clone's placed top at commit c1aff2c (func, SS,
placement parasitics, ``flow/scripts/report_timing.tcl`` in a scratch
session) read -125.0 ps on it::

    Startpoint: l2_fill_id[2] (input port clocked by core_clk)
    Endpoint: u_fill_router/input_valid$_SDFF_PP0_
        500.00  500.00 v input external delay
         32.46  570.74 v input7250/Y (BUFx12f_ASAP7_75t_SL)
         72.83  643.57 v u_fill_router/_2250_/Y (BUFx12f_ASAP7_75t_SL)
    ...
         21.39  977.60 ^ u_fill_router/_3410_/Y (NAND2x1_ASAP7_75t_R)
                -125.01   slack (VIOLATED)

Five buffers of fanout for each ID bit and the 96-way OR of compares took
about 320 ps of the 353 ps that a port path has there, and the outstanding
bits behind it failed by as much. The second fix compares the port's ID with
six registers.

Bench
-----

The ``misses`` case now ends with stray fills for misses behind a closed miss
port: one miss in bank 1 with its request waiting at the port; two misses in
bank 2, the first at the port and the second not yet offered; a freed ID of
bank 1 sent again; two misses in every bank with strays for all 256 IDs; and,
with the fills held at the L2, each of the 96 IDs in turn while its request
waits at the port. Each round then opens the port and checks the texels.
``signoff run signoff/yambio_tl1.toml --only bench``, with the new case in a
clone of the RTL before the fix and then on the fix:

.. list-table::
   :header-rows: 1

   * - RTL and case
     - ``misses`` run
   * - before the fix, whole case
     - ``BENCH FAIL cycle 2426: record 586 lane 0: texel bad5ee40 is data of
       a stray fill`` (ID 0x40, waiting at the port)
   * - before the fix, first round taken out
     - ``BENCH FAIL cycle 2427: record 587 lane 0: texel bad5ee80 is data of
       a stray fill`` (ID 0x80, waiting at the port)
   * - before the fix, first round out and no stray for ID 0x80
     - ``BENCH FAIL cycle 2649: record 588 lane 0: texel bad5ee81 is data of
       a stray fill`` (ID 0x81, not yet offered)
   * - commits 07ac739 and 7538791
     - pass; lock, design, bench (12 runs), coverage and mutants pass

With the first fix, the mutant run of the first version of the case left
``u_fill_router.outstanding[67]`` stuck at 1 alive, since no stray for ID
0x93 came while its request waited in the top. The last round, one ID at a
time, was added for it and caught it. That fix also left ``u_bank0``'s
``fill_ok`` stuck at 1 alive, since the table let no stray reach a bank. In
a scratch clone with that mutant written into the RTL, the bank's own bench
fails it (``reset`` run, assertion ``fill_needs_sent``). With the second fix
the top's mutant run catches 30 of 30 and 20 of 20 control mutants, and the
bank's 30 of 30 and 19 of 20, its one survivor as before.

The message model (doc, Protocol models) now holds the top's miss arbiter
between the bank and the L2 and the top's filter. ``formal/run_models.sh``
at commit 7538791 passes with 7,355,414 states for the model and ends in
"request answered with another line's data" with the filter off.

Cells
-----

``make top-netlist`` in a clone of commit adaf259 and at commit 07ac739,
counted with ``scripts/cells_by_unit.py``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Fill router cells
     - Fill router flops
     - Top cells
     - Yosys chip area
   * - adaf259
     - 1,418
     - 534
     - 17,907
     - 3,592.3 um²
   * - 07ac739 (first fix)
     - 2,298
     - 640
     - 18,500
     - 3,667.4 um²
   * - 7538791
     - 1,517
     - 535
     - 18,028
     - 3,602.7 um²

At commit 07ac739 the write merger, whose RTL did not change, came out of
synthesis with 940 cells instead of 1,227 (1,200 at commit 7538791). The layout of the new RTL is recorded in Release run
of the current flow.
