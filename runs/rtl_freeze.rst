RTL freeze
==========

The RTL is frozen at commit 0a5bcbe, the merge that brought the miss
arbiter's output queue. Later commits up to this record change no file under
``rtl/``. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and the commit that makes it quotes that reason.

Last changes before the freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line that asked for it
     - Figure after the change
   * - the miss arbiter's output stage became a two-entry queue, so that
       ``l2_req_ready`` reaches three flops instead of the load enables of
       all 42 miss output bits
     - ``u_miss_arbiter/l2_req_id[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
       858.35  875.13  -16.78 (VIOLATED)`` (placed top, func, SS)
     - +160.3 ps on that path in a fresh clone of the change; the placed top
       on the routed bank's views then reads -30.2 ps, all on ``scan_out``
       ports of the bank chains

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line that asked for it
     - Figure after the change
   * - the assertions of the coalescer, ROB, output buffer and fill router
       are judged only after a reset of two cycles or more has acted, by a
       flag that exists in simulation only (``ifndef SYNTHESIS``); the
       assertions themselves are unchanged
     - ``[1000] %Error: tl1_coalescer.sv:174: Assertion failed in
       tl1_tb.dut.u_coalescer.unnamedblk5: 'assert' failed.`` (signoff
       gatesim of ``tl1_bank``, every run of the synthesized and the final
       netlist)
     - ``signoff run signoff/tl1_bank.toml --only design,bench,gatesim``:
       gatesim passes every run from three random starts and from all ones,
       on both netlists. The assertion blocks no longer reach synthesis, and
       the top's synthesized netlist comes out with another gate mix (21,701
       cells against 21,837, make top-netlist), so the top's flow reruns from
       synthesis.
   * - the assertions of the bank's arbiter, tag stage, PRQ, fill buffer and
       response queue are guarded in the same way
     - ``%Error: tl1_bank_fill_buffer.sv:108: Assertion failed in
       tl1_tb.dut.u_u_bank2.u_fill_buffer.one_fill_at_a_time: 'assert'
       failed.`` (signoff gatesim of ``yambio_tl1``, every run of both
       netlists, in which the bank's RTL is the model of the hardened bank)
     - ``signoff run signoff/yambio_tl1.toml --only gatesim`` on the routed
       top of the first pass: see the run record of the top. The bank's
       RTL changed, so both levels rerun from synthesis.
   * - the ROB keeps one flag per entry and a 16-place side queue of kind,
       end-of-tile flag and tile for configuration packets and end-of-tile
       quads (commit 7e31099)
     - ``synthesized netlist has 21,701 cells against the plan's estimate of
       about 16,000`` (Top cells and the ROB write path; the ROB's fields
       and head multiplexers about 4,300 of them)
     - ROB 4,344 cells at synthesis, was 7,504; top 17,813 with the next two
       changes (Top RTL changes after the freeze)
   * - the fill router's input register and the miss arbiter's holding
       registers load through the clock gate wrapper (commit 865b7fc)
     - the same record: these registers ``load through an enable
       multiplexer`` (about 960 cells)
     - fill router 1,417 cells, was 2,004; miss arbiter 886, was 1,217
   * - the write merger compares ages against its own copy of the head
       index, one cycle old (commit 9a18b2f)
     - the same record: the worst path ``runs from u_rob/head[4]`` through
       the merger to the low macro's write data (-452.3 ps at SS)
     - not timed yet; the merger has 1,227 cells, was 939

Outline at the freeze
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
   * - ``tl1_bank``
     - 147.312 x 123.120
     - 53.8% at the floorplan, 57.4% routed
   * - ``yambio_tl1``
     - 324.324 x 270.270
     - channels at most 12.000 um wide at placement

Coverage joins CI
-----------------

From the freeze on, ``make ci`` runs ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels. In CI's run on a fresh
clone of commit 2b4d201 (49 minutes on 8 threads) coverage was 100% of lines
and branches in ``tl1_bank`` (459 and 183) and 99.7% of lines and branches in
``yambio_tl1`` (795 of 797 and 294 of 295); the two lines not covered are an
assertion block of the output buffer. Mutants: 29 of 30 and 19 of 20 control
mutants caught in the bank, 29 of 30 and 20 of 20 at the top.
