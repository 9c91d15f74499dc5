Stray fills held in the top
===========================

The fill router of commit 7538791 dropped a stray fill whose ID named a miss
that the miss arbiter held at the edge where the stray's beat 0 was taken at
the L2 port. The bank made its own decision later, when it took the beat from
the fill register, against its PRQ's sent marks, which are set when the
arbiter takes a miss. A stray that the arbiter's miss got the ID of at the
port edge itself, or at any edge before the bank took the beat, was kept as
the answer, and the request's own fill was dropped. The gap has no bound,
because the fill register waits for its bank's ``fill_ready``, which stays low
while lookups of the line just filled keep the bank answering from its fill
buffer. In the bench round below it was 63 cycles.

Fix
---

Commit d9648f3 decides at the port. The fill router keeps one bit per ID (4
banks of 24 PRQ entries), set one edge after a request's transfer from a
register in the miss arbiter (``sent_valid``, ``sent_id``) and cleared by
beat 0 of its answer. The arbiter no longer exports the misses that it holds.
The bit is read in the cycle after the beat, from a registered copy of the
beat's ID, and at that edge the table holds exactly the requests transferred
before the beat and not yet answered. Meanwhile the beat sits in the input
register, or in the fill register with no valid bit to any bank, and is then
passed on or dropped with its beat 1. A bank gets only answers.

The first outstanding table (commit 07ac739, record Stray fills for misses
still in the top) looked the port's ID up in the same cycle and missed setup
by 125 ps at placement. Reading it a cycle later keeps the port paths as they
were, at one cycle of fill latency when beat 0 goes straight to the fill
register. ``l2_fill_ready`` still falls only between beat 1 of one fill and
beat 0 of the next, and a simulation assertion in the router now checks that.

Bench
-----

The ``reset`` case ends with 15 rounds in which bank 1's last free ID misses
behind a closed miss port and a stray for that ID comes at an edge that moves
from 6 before to 8 after the arbiter takes the miss. The ``misses`` case ends
with 24 rounds, one per ID of bank 3, in which a stray follows a fill whose
line keeps bank 3 answering from its fill buffer while a new line gets the
stray's ID and sends its request. Its pass of strays over all 96 IDs behind a
closed miss port now runs twice, the second time on IDs that have been
answered since the reset. ``signoff run signoff/yambio_tl1.toml --only
lock,design,bench -j 4``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset`` run
     - ``misses`` run
   * - commit 1f9230b, with the new rounds
     - ``BENCH FAIL cycle 8153: record 1044 lane 0: texel bad5ee57 is data
       of a stray fill`` (stray and the arbiter's take at edge 7918)
     - ``BENCH FAIL cycle 9042: record 1903 lane 0: texel bad5eec3 is data
       of a stray fill`` (the bank took the stray 63 cycles after the port)
   * - commit d9648f3
     - pass
     - pass

The other ten runs pass at both commits.

The mutant run at commit e378de5 (``--only
lock,design,bench,coverage,mutants``, top) catches 30 of 30 and 19 of 20
control mutants, with lines at 99.8% and branches at 98.4%. Before the last
bench commit two mutants survived. One stopped the table's clear for ID 0xd2
alone, which the second pass over the IDs catches ("request ID d2 reused while
its request for line 3100112eb is outstanding"). The other was bank 1's
pseudo-LRU update of set 24 on a hit and a fill at the same edge, which the
``victim`` case missed because the fill router's decision cycle had moved
three of the banks' fills off their lookups. It now releases its fills 4
cycles apart and reads "129 L2 requests since the last sync, expected 128"
with the mutant. Both were shown with the mutant written into a scratch copy
of the RTL. The survivor left is the bank's ``fill_ok`` stuck at 1, which the
top can no longer reach. The bank's own bench fails that mutant in its
``reset`` and both ``traffic`` runs (scratch copy, assertions left out as in
the mutant runs). The bank-level mutant run did not draw it.

Message model
-------------

The message model now holds a kept fill in the top until its bank takes it,
and the top decides at the port step from the requests outstanding there
(commit ff72134, Protocol models). ``formal/run_models.sh`` passes with
6,540,980 states for ``messages``. A scratch copy with the decision of commit
7538791 and the held fill fails after 47,461 states with "request answered
with a stray fill's data".

Layout
------

The release run's synthesis at commit d9648f3 counts 2,360 cells and 644
flops in the fill router, 942 cells and 110 flops more than at commit
03ae032. Its stages' own reports, func at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit 7538791 (sixth start)
     - Commit d9648f3 (eighth start)
   * - detailed placement, after repair (ideal clocks)
     - -60.2 ps at ``u_fill_router/l2_fill_ready``
     - -20.2 ps at a ROB entry's pending bits
   * - tree stage, after repair
     - -129.9 ps, TNS -10.3 ns
     - -94.6 ps, TNS -36.6 ns

After the tree stage, a scratch session on its database (func at SS,
propagated clocks, placement parasitics) reads -57.3 ps at the enable of the
router's input clock gate and -15.1 ps at the fill register's gate. Both
paths start at ``u_bank0/fill_ready``, which the bank's view gives at 555.6 ps
after its clock pin. The table lookup is not on them. The rest of the layout
is in the record Release run of the current flow, section Eighth start.
