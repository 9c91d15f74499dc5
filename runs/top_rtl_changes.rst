Top RTL changes after the freeze
================================

The record Top cells and the ROB write path found the top at 21,701 cells
against the plan's 16,000. About 4,300 of them were the ROB's per-entry kind,
end-of-tile flag and tile with their 128:1 head multiplexers, which only
configuration packets and end-of-tile quads use, and about 960 were enable
multiplexers in the fill router and the miss arbiter. Its worst setup path
ran from the ROB head flops through the write merger to the macros' write
data. We made the first three options of that record, one commit each, and
extended the bench to reach the new stall.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 7e31099
     - One flag per ROB entry, and a 16-place side queue that keeps kind,
       end-of-tile flag and tile for configuration packets and end-of-tile
       quads. The coalescer reserves a place when it takes such an entry and
       waits on the 17th, so ``req_ready`` falls.
   * - 865b7fc
     - Clock gate wrapper on the fill router's input register (265 bits) and
       on the miss arbiter's four holding registers (38 bits each).
   * - 9a18b2f
     - The write merger compares ages against its own copy of the head
       index, one cycle old, with an assertion that the copy orders the
       responses as the head would.
   * - ade2128
     - A stall check in the bench and three rounds behind a held miss at the
       end of the ``backpressure`` case.

Cells
-----

Both netlists come from ``make top-netlist FLOW_THREADS=4``, the first in a
clone of commit 2141cab and the second at 9a18b2f, and were counted with
``python3 scripts/cells_by_unit.py build/yambio_tl1-netlist/1_synth.v``. The
script gives the earlier record's figures exactly, except that the 14 cells
of the top module itself are listed on their own here. The area is Yosys's
chip area less the three macros' 894.4 um² of Liberty area::

    Chip area for top module '\yambio_tl1': 4159.274980     (2141cab)
    Chip area for top module '\yambio_tl1': 3578.582740     (9a18b2f)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - ROB control and macro wrappers
     - 7,504
     - 4,344
     - 1,952
     - 862
   * - signature unit
     - 2,925
     - 2,947
     - 337
     - 337
   * - response buffers (four)
     - 2,464
     - 2,464
     - 1,132
     - 1,132
   * - output buffer
     - 1,428
     - 1,428
     - 390
     - 390
   * - fill router
     - 2,004
     - 1,417
     - 534
     - 534
   * - write merger
     - 939
     - 1,227
     - 0
     - 7
   * - coalescer
     - 1,175
     - 1,055
     - 234
     - 234
   * - miss arbiter
     - 1,217
     - 886
     - 246
     - 246
   * - crossbar
     - 833
     - 833
     - 256
     - 256
   * - request input
     - 751
     - 751
     - 347
     - 347
   * - configuration, reset, clock mux
     - 447
     - 447
     - 141
     - 141
   * - top-level glue
     - 14
     - 14
     - 0
     - 0
   * - total
     - 21,701
     - 17,813
     - 5,569
     - 4,486
   * - cell area at synthesis (um²)
     - 3,264.9
     - 2,684.2
     -
     -

The ROB lost 3,160 cells against the 3,570 that the earlier record estimated,
and its clock gates went from 128 to 16. The clock gates saved 587 cells in
the fill router and 331 in the miss arbiter, 918 against the estimate of 960.
The write merger grew by 288 cells, of which 7 are the head copy. ABC maps
each module for delay at 909 ps, and it now builds the merger's data select
from 393 five-input ANDs and 249 buffers where it used 132 AO32 cells and 135
buffers. The coalescer gained a few gates of logic and came out 120 cells
smaller. We did not trace either difference. The total of 17,813 is 713 cells
above the earlier estimate of about 17,100 and 1,813 above the plan's first
estimate, which yambio-tl1 plan now replaces with this count.

Function
--------

Both levels ran ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4``, before in the clone of 2141cab
(without ``lock``) and after at ade2128. The top's bench is also the bank's
bench, so the bank's figures cover the new rounds as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hit latency, every run that measures it
     - 12 cycles
     - 12 cycles
   * - throughput, ``workload`` window
     - 1.000 quads per cycle
     - 1.000 quads per cycle
   * - cycles of the ``backpressure`` run
     - 3,094
     - 4,495
   * - top coverage, lines and branches
     - 99.75% (813 of 815), 98.19% (325 of 331)
     - 99.76% (841 of 843), 98.25% (337 of 343)
   * - bank coverage, lines and branches
     - 100% (469), 97.54% (198 of 203)
     - 100% (469), 97.54% (198 of 203)
   * - top mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - bank mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The survivors are the ones listed before, the scrubber's reset sync at the top
and the fill buffer's tag load enable in the bank. Two of the top's new
mutants fell in the new logic and were caught by ``signature``: a bit of the
head copy inverted in the age compare, and a side queue place's write enable
inverted. ``lock`` reads N/A in this clone, which has no locked files beside
it, and ``make cases-check xcheck`` pass.

The three rounds wait behind a miss whose fill the bench L2 holds for 300
cycles. The bench counts the requests accepted until ``req_ready`` has stayed
low for 50 cycles with a request waiting and compares the count with the
reference model's ``stall_accepts``::

    stall at record 845: 18 requests accepted, then req_ready low
    stall at record 897: 46 requests accepted, then req_ready low
    stall at record 992: 129 requests accepted, then req_ready low

The first round is 40 one-quad tiles, the second a mix of plain quads,
rejected requests, configuration packets and conflicting end-of-tile quads,
and the third plain quads alone, which fill the ROB. A probe in a scratch copy
of the frozen RTL showed that before these rounds only ``miss_order`` filled
the ROB, and the other runs peaked at 35 to 118 entries.

Each new check was seen to fail in a scratch copy under ``build/``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the frozen RTL, with no side queue
     - ``BENCH FAIL cycle 3537: record 845: req_ready never stayed low for 50
       cycles after 46 requests, expected after 18``
   * - side places cut to 15
     - ``BENCH FAIL cycle 3214: record 845: 17 requests accepted before
       req_ready stayed low, expected 18``
   * - the coalescer never stopped for side places
     - ``%Error: tl1_rob.sv:182: Assertion failed in tl1_tb.dut.u_rob``
       (reservations above 16)
   * - the head copy one entry behind the head
     - ``%Error: tl1_write_merger.sv:45: Assertion failed in
       tl1_tb.dut.u_write_merger`` in ``miss_order`` and ``backpressure``
   * - the netlist with ``u_crossbar`` renamed, for the counting script
     - ``instance u_crossbar_renamed belongs to 0 units`` (exit 1)

Not checked
-----------

No flow stage ran after synthesis, so nothing here has been placed or timed,
and gatesim, equivalence and scan were not run on the new RTL. The head copy
takes the head flops off the first pass's worst path (``u_rob/head[4]`` to the
low macro's write data, -452.3 ps), but the clean rebuild's worst path starts
at a response buffer's read pointer, which this change does not shorten. How
the new head path (a 128:1 flag multiplexer feeding the side queue's pop) and
the two new clock gate enables time is not known. The hazard of the side queue
is R14 of yambio-tl1 design review, written with the change and not reviewed
on its own. The miss arbiter's two output queue entries (42 bits each) still
load through enable multiplexers, which the earlier record missed when it
said that every other wide register used the clock gate wrapper. The bench
holds 12 runs, the most that sign-off allows, so the new rounds went into
``backpressure`` rather than a run of their own.
