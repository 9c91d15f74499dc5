Review of the top RTL changes
=============================

The three top RTL changes after the freeze (Top RTL changes after the freeze)
were reviewed against yambio-tl1 plan and yambio-tl1 interface at commit
6320b96, in the form of yambio-tl1 design review. We worked cases through the
ROB's side queue (7e31099), the clock gates on the fill router and the miss
arbiter (865b7fc) and the write merger's head copy (9a18b2f), and added the
cases that the bench can reach to two existing runs, since the bench already
holds its 12 runs. The findings are R15 to R19 of the review, and R14 was
worked through again. Only R15, a wrong count in the interface's example, is a
fault, and nothing in the RTL failed.

Bench sections
--------------

The ``reset`` run gained three rounds behind a held miss. In the first the
miss is a one-quad tile itself, and 17 tiles are accepted. In the second the
side queue is filled again, with two tiles waiting in the request input and
``req_ready`` low, and the block is reset. In the third, behind a plain miss,
18 tiles are accepted and compared with references written after the reset::

    stall at record 599: 17 requests accepted, then req_ready low
    stall at record 669: 18 requests accepted, then req_ready low

The ``backpressure`` run now ends with a throughput window of 1,100 one-quad
tiles on hits, each of which takes a side place::

    FIGURE hit_quads_per_cycle 1.000
    FIGURE hit_latency_cycles 12

The reference model's stall count takes the side places of the held entries,
which the first round needs.

Bad inputs
----------

Each new round was seen to fail in a scratch copy under ``build/``, with the
bench binary run directly on the case.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the model's count without the held miss's side place
     - ``BENCH FAIL cycle 3213: record 599: 17 requests accepted before
       req_ready stayed low, expected 18``
   * - reservations kept over a reset, ``reset`` cut down to the new rounds
     - ``BENCH FAIL cycle 149999: watchdog: test reset still running after
       150000 cycles, at record 87``
   * - side queue pointers not reset, ``reset`` cut down to the new rounds
     - ``BENCH PASS``. The full run fails at ``record 98: safety_flag 1 after
       every request before it has left, expected 0``
   * - 8 side places, ``backpressure`` without its rounds behind a held miss
     - ``BENCH FAIL cycle 3077: request port stalled for 2 cycles in the
       throughput window`` and ``record 810: hit latency 14 cycles, limit 13``

The pointer case passes the new rounds because the queue is full at the reset,
so the write pointer has come round to the read pointer again. The earlier
resets of the same run, taken with a few places in use, catch it. With 8
places the window takes 8 quads in every 10 cycles, so a place comes back 10
cycles after it is taken and 16 places leave 6 cycles to spare.

Figures
-------

The figures come from ``signoff run signoff/yambio_tl1.toml --only
lock,design,bench,coverage,mutants -j 3`` at commit ff3f64c, which adds the
bench sections (run ``review-top``), and again at be1c811, which adds only
these documents, with the same figures. Design, bench, coverage and mutants
pass, and ``lock`` reads N/A because this clone has no locked files beside it.
The earlier figures are those of Top RTL changes after the freeze::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 289 s
    figures: bench_hit_quads_per_cycle=1 bench_hit_latency_cycles=12 bench_cycles=3708

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the review (ade2128)
     - Run ``review-top``
   * - hit latency, every run that measures it
     - 12 cycles
     - 12 cycles
   * - throughput, ``workload`` window
     - 1.000 quads per cycle
     - 1.000 quads per cycle
   * - throughput, one-quad tiles in ``backpressure``
     - not measured
     - 1.000 quads per cycle
   * - cycles of ``backpressure`` and ``reset``
     - 4,495 and not recorded
     - 5,667 and 5,521
   * - top coverage, lines and branches
     - 99.76% (841 of 843), 98.25% (337 of 343)
     - 99.76% (841 of 843), 98.25% (337 of 343)
   * - top mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The mutant tool also drew one equivalent mutant in each draw, which it does
not count. The two drawn mutants in the side queue's and the head copy's
logic (a place's write enable and a bit of the head copy in the age compare)
were caught by ``signature`` and ``prq_full``. The coverage is unchanged,
with the same two lines and six branches left, none of them in the new
logic.

Weaknesses and what was not checked
-----------------------------------

The side queue is correct only for a power-of-two depth. Its pointers wrap at
the width that holds the depth, so copies with 10 and 12 places returned other
entries' texels early in ``backpressure``. The design uses 16, so nothing at
the ports shows this, but a change of ``ROB_SIDE_DEPTH`` needs a pointer that
wraps at the depth.

The clock gates and the head copy were judged by reading the RTL and by the
bench runs. No flow stage, gatesim, equivalence, scan check or scan shift
simulation ran on this RTL, and the timing of the new gate enables and of the
side queue's pop path is not known.
