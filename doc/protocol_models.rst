Protocol models
===============

A bank answers its misses from fills that the L2 returns out of order, two
beats at a time, and it reuses PRQ entries, IDs and its one fill buffer while
older requests on the same line are still being answered. We check these rules
with two small Murphi models, written before the bank RTL: one of the messages
between the banks and the L2, and one of the bank pipeline, cycle by cycle.
``make model`` runs both with rumur through ``formal/run_models.sh``. It is not
part of CI.

Message model
-------------

``formal/tl1_messages.m`` holds two banks, the top and the L2. Each bank has
three PRQ entries, two lines, one set of one way, its miss queue and its fill
buffer. A lookup is one step at this level: it hits, or it becomes a primary or
a secondary miss. A miss that the bank sends waits in the top's miss arbiter
until it is transferred at the L2 port with the ID {bank, PRQ index}, in any
order over the waiting misses. The request is then outstanding until beat 0 of
a fill for its ID is taken at the port. The L2 answers its outstanding
requests in any order, each with two beats. It may also send a stray fill for
any ID that has no outstanding request, also while the miss for that ID waits
in the top or before the bank has made it.

The top decides in the step that takes beat 0 at the L2 port whether the fill
is an answer. It keeps the fill if its ID has an outstanding request there,
and drops it with its beat 1 otherwise. A kept fill waits in the top's fill
registers, and its bank takes each beat at any later step at which its fill
buffer is free. The bank applies rule 3 of "Miss handling" again when it takes
beat 0. While the fill waits, lookups, misses and transfers at the port go on
in both banks. Reset clears the banks and the top together with the L2 port.
Every other rule is one message or one table action (miss sent, request
transferred, beat taken at the port, beat taken by the bank, fill slot,
drain, release, parity error).

The model checks that every answer, from a hit or a drain, carries the data of
its own line and never that of a stray fill, that a secondary waits only on a
live primary of its line, and that a line has at most one primary. Messages
that a state doesn't expect are errors: beat 0 while another fill is half
received, beat 1 without its beat 0, a second L2 request for an ID that is
still outstanding, an ID sent again while its fill is in the buffer, and a
fill installed for an ID without a sent primary. A bank's ``fill_ready`` must
stay high between the two beats of a fill, and the top must have room for
beat 1 of a fill that it keeps. A liveness property asks that from every state
all requests can still be answered without a reset.

The order of the two beats and the rule that no other fill comes between them
are checked. The order of drains (lowest index first) and of a bank's misses
(order of its primaries) are built into the model and not checked on their
own. The miss arbiter may pick any bank next, which covers round-robin.

The top holds one fill with both its beats, and the port takes a beat 0 only
while the top holds none. In the block, beat 0 of the next fill can enter the
fill register at the edge at which the bank takes beat 1 of the last one, and
the model takes these as two steps. The L2 offering a beat and the port taking
it are one step. The top's decision is part of that step, while the block
makes it in the next cycle from a registered copy of the beat's ID, so the
model doesn't check from which edge a transferred request counts as
outstanding. The top-level bench checks that.

Lookups are atomic here, so the hazards between tag read and miss check
cannot appear. They are the pipeline model's job. The model leaves out the ROB
and texel order, credits and the response queue, the reset pipeline (reset is
one step), and lanes and words (data is one value per beat that names its
line).

Pipeline model
--------------

``formal/tl1_pipeline.m`` is one bank, and one rule firing is one clock edge.
It holds the slot register and the stage registers behind edges 3 to 6, the
valid flops, the tag entries, the data rows, the pseudo-LRU bit, the PRQ
entries in arrival order, the miss queue, the fill buffer, the response queue
with its reservations, the request credits with their return of one per cycle,
the scrubber and its enable, parity injection commands and, as an option, tag
bit flips at any time. Slot choice and edges 3 to 7 follow the sections
"Bank pipeline" and "Miss handling" of yambio-tl1 interface, with no other
stall or bypass. The size is one set, two ways, three lines, three PRQ entries
and a response queue of two.

A tag entry is tracked only while its valid flop is set, because a flop is set
only together with a fill's tag write. Its contents are then a tag and a flag
that says whether the parity is good. A flipped valid bit shows up as bad
parity. Data rows and the fill buffer hold the name of the line whose data
they carry.

The model checks these points:

- a hit reads a data row that holds its line at edge 6, and a drain reads a
  fill buffer that holds its line at edge 7
- the fill buffer is not reused before the fill's line write
- a secondary waits only on a live primary of its line, and a line has at
  most one primary and is valid in at most one way
- a lookup that found its line at the tag read still hits at the compare
- a lookup that reads the tags after its line's fill wrote them hits, unless
  that way has gone bad
- an L2 request names a sent primary and no ID has two requests out
- credits account for every PRQ entry, and reservations never exceed the
  response queue
- every request can still be answered (liveness, second configuration) and no
  state is stuck

The model leaves out reset, stray fills (message model), other banks and sets,
four ways (the pseudo-LRU tree becomes one bit), lanes and words, and the top's
request register, so a returned credit can be used one edge earlier than in
the block. The miss and response handshakes fire between edges, so the model
may take two of them in one cycle, which only adds behaviour. Bit flips are
checked at two PRQ entries. At three entries one run with bit flips and
without the liveness check passed with 11,688,363 states in 262 s. That is
too close to the limit of five minutes, so the three-entry run uses injection
commands only.

Results
-------

``formal/run_models.sh`` builds each configuration in ``build/formal/``,
runs it with four threads and a limit of 600 s, and fails on any error,
failed invariant, deadlock, failed liveness or time-out. Each variant sets
one flag in the model and must end in the counterexample named below. The
three that break a bank rule also take the top out (``WithTop`` and
``TopFilter`` off), so that each miss goes straight to the L2 and each fill
straight to its bank. The times are from one run of the whole script on the
development machine, with other work running, and the whole script took about
5 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Outcome
   * - ``messages``
     - two banks, three entries, two lines each, the top's miss arbiter,
       decision and fill registers
     - 6,540,980
     - 187 s
     - pass
   * - ``messages-free-primary-first``
     - ``FreePrimaryFirst``, banks alone
     - 3,916
     - 0 s
     - secondary waits on a freed primary
   * - ``messages-accept-at-beat-1``
     - ``AcceptAtBeatOne``, banks alone
     - 3,244
     - 0 s
     - request answered with a stray fill's data
   * - ``messages-reset-alone``
     - ``ResetAlone``, banks alone
     - 443
     - 0 s
     - beat 1 without its beat 0
   * - ``messages-no-top-filter``
     - ``TopFilter`` off
     - 29,819
     - 0 s
     - request answered with a stray fill's data
   * - ``pipeline``
     - three entries, injection
     - 4,939,840
     - 47 s
     - pass
   * - ``pipeline-flips``
     - two entries, injection and bit flips, liveness
     - 559,947
     - 15 s
     - pass
   * - ``pipeline-weak-release``
     - ``WeakRelease``, three entries
     - 23,132
     - 0 s
     - secondary waits on a freed primary
   * - ``pipeline-flips-weak-release``
     - ``WeakRelease``, two entries, bit flips
     - 3,317
     - 0 s
     - secondary waits on a freed primary

A variant stops at its first error, so its state count changes a little from
run to run with four threads, and so can the trace it prints.

Decisions the specification does not state
------------------------------------------

The models had to settle the points below. They hold in both models, and the
specification should take them over.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - fill kept or dropped
     - decided when beat 0 is accepted, by the top at the L2 port and by the
       bank when it takes the beat from the top; beat 1 follows that decision
       (see the third counterexample)
   * - fill slot
     - starts at the edge after beat 1 is accepted, when both beats are in
       the buffer
   * - victim choice
     - from the valid flops and pseudo-LRU bits as they stand before the
       fill's edge 3; a clear or hit on that edge is not seen
   * - pseudo-LRU on one edge
     - when a hit (its edge 5) and a fill (its edge 4) update the bits on the
       same edge, the fill's update is applied last
   * - parity clear
     - a lookup or scrub clears the valid flop of every way whose entry has
       bad parity, not only of a way with a matching tag
   * - response reservation
     - taken at edge 3, given back at the miss check by a lookup that misses,
       and turned into a queue entry at edge 7 by a hit or drain
   * - oldest request without a reservation
     - waits, and no younger request passes it; the slot goes to a scrub
   * - new request
     - takes the lowest free PRQ entry, and its slot in the same cycle when
       nothing older waits and no fill or drain starts
   * - drained entries
     - a secondary is freed at edge 5 of its drain slot; the primary is marked
       answered there and kept
   * - drain in the pipeline
     - up to and including its edge 7, so the primary is released at the
       earliest on the next edge
   * - hold for a lookup of the line
     - from its tag read (edge 4) to its miss check (edge 5); a scratch run
       that also held it from edge 3 passed both configurations
   * - scrubber control
     - acts at edge 3 of its slot
   * - injection into a way with its valid flop clear
     - changes no outcome, because the next fill rewrites the entry

We also saw that while a fill is held, every lookup of its line whose entry
has gone bad becomes a secondary and keeps the primary, its ID and
``fill_ready`` low. A steady stream of such lookups delays the bank's other
fills until the ROB fills and the stream stops. The liveness check shows that
every request is still answered.

Counterexamples
---------------

Each counterexample below comes from a variant flag in the model. The steps
are those that the model printed, with clock edges counted from the first
request.

Release without the hold for late tag reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``WeakRelease``, the primary is held only for lookups that read the tags
before its fill's tag write (design review R11). Line A, one bank, three PRQ
entries:

.. list-table::
   :header-rows: 1

   * - Clock
     - Step
   * - 1
     - a lookup of A arrives in entry 0 and takes the slot
   * - 3
     - it misses and no primary covers A, so entry 0 becomes the primary and
       the L2 takes its request with ID 0
   * - 4, 5
     - both beats of ID 0 arrive
   * - 6
     - the fill slot starts and chooses way 0
   * - 7
     - the fill writes A's tag into way 0 and sets its valid flop, and the
       drain slot for entry 0 starts
   * - 9
     - the fill writes A's line, entry 0 is answered and held, and a parity
       injection into way 0 arrives in entry 1 and takes the slot
   * - 10
     - the injection writes way 0 with bad parity, and a second lookup of A
       arrives in entry 2 and takes the slot
   * - 11
     - the drain's texels enter the response queue, and the lookup reads the
       tags after the fill's write and finds bad parity in way 0
   * - 12
     - the lookup misses, finds entry 0 still allocated and becomes a
       secondary on ID 0, while on the same edge the weaker rule frees entry
       0, ID 0 and the fill buffer

Entry 2 now waits on a free ID. If ID 0 goes out again for line B, the drains
of B's fill answer entry 2 with B's texels. If it doesn't, entry 2 is never
answered and the ROB head waits forever. The run with bit flips finds the
same trace with a flip in place of the injection and two PRQ entries. Under
rule 6 of "Miss handling" the lookup holds the release on edge 12, becomes a
secondary, is answered from the fill buffer, and the primary is freed after
it.

Bench test: line A misses and the bench L2 returns its fill. At each of
several offsets after beat 1, a parity injection into the way that A's fill
chose follows, then lookups of A in the next cycles and misses to another
line of the same bank right behind them. Every lookup of A returns A's
texels, and the ROB drains.

Primary freed by its own drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``FreePrimaryFirst``, the primary's entry and ID are freed when its own
drain answers it (design review R5). Bank 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - a lookup of line 0 misses and becomes the primary in entry 0
   * - 2
     - a lookup of line 1 misses and becomes the primary in entry 1
   * - 3
     - a lookup of line 0 misses and waits on ID 0 in entry 2
   * - 4
     - the request for entry 0 goes out, the L2 returns both beats, and the
       fill slot installs line 0
   * - 5
     - the first drain answers entry 0, the lowest index, and frees it with
       its ID

Entry 2 now waits on a free ID, and the invariant stops the model here. Next,
a lookup of another line would take entry 0 and become the primary for ID 0,
and the next drain of the old fill would answer it with line 0's data.

Bench test: many secondary misses on one line while new misses to other lines
arrive at a full PRQ, checked against the reference model.

Fill kept or dropped at beat 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``AcceptAtBeatOne``, the bank decides at beat 1 whether to keep a fill.
Rule 3 of "Miss handling" doesn't say at which beat the check is made, and
this trace shows that the answer matters. Bank 1:

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - a lookup of line 1 misses and becomes the primary in entry 0, not yet
       sent
   * - 2
     - beat 0 of a stray fill for ID {1, 0} arrives, while that ID has no
       request, and the bank keeps it until beat 1
   * - 3
     - the request for entry 0 goes out with ID {1, 0}
   * - 4
     - beat 1 of the stray arrives, and ID {1, 0} is now a sent primary
       without a fill, so the bank keeps the fill
   * - 5
     - the fill slot installs the stray's data as line 1, and the next lookup
       of line 1 hits and returns data of no line

Rule 3 of "Miss handling" therefore decides at beat 0: a fill is kept only if
its ID names a primary that has been sent on the miss port and has no fill
yet, and beat 1 follows that decision. Once the request is out at the L2 port,
a stray fill for that ID cannot be told from its answer, and the model assumes
none is sent then. This variant, like the other two that break a bank rule,
runs on the banks alone (``WithTop`` and ``TopFilter`` off).

Bench test (three rounds in the ``reset`` run): the bench L2 sends beat 0 of
a stray fill for an ID of a bank and holds beat 1 back. Lookups then miss in that bank, and beat 1
follows only after a request with ID 0 has gone out. The stray is dropped,
the real fill is kept, and the texels are those of the line.

Fill for a request not yet out at the L2 port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``TopFilter`` off, the top passes every fill to its bank, and only the
bank's rule 3 decides, when it takes beat 0 from the top's fill registers. A
bank marks a primary as sent when the top's miss arbiter takes the miss, and
the request can then wait in the arbiter while ``l2_req_ready`` is low
(``messages-no-top-filter``, bank 0):

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - a lookup of line 1 misses and becomes the primary in entry 0
   * - 2
     - the miss arbiter takes the miss, and the bank marks entry 0 as sent
   * - 3
     - the L2 sends both beats of a stray fill for ID {0, 0}, which has no
       request out at the L2 port, and the top holds them for bank 0
   * - 4
     - the bank takes both beats and keeps the fill, because ID {0, 0} is a
       sent primary without a fill
   * - 5
     - the fill slot installs the stray's data as line 1, and the next lookup
       of line 1 hits and returns data of no line

A stray can also pass the port before the bank has made the miss for its ID,
and wait in the top until the arbiter has taken it. The wait can be long,
because a bank that answers from its fill buffer keeps its ``fill_ready`` low
while lookups of that line keep arriving. Whatever the block knows of its
misses when the stray is taken at the port can therefore change before the
bank sees it. The top decides in the step that takes beat 0 at the L2 port,
from the requests outstanding there (yambio-tl1 interface, L2 port), so every
fill that reaches a bank answers a request, and the model passes.

Bench tests: the top-level bench's ``misses`` run sends stray fills for IDs
whose requests wait at the closed miss port or have not been offered there,
for every ID of every bank in turn. Its last rounds send a stray to a bank
that is answering from its fill buffer, while a new miss of that bank gets the
stray's ID and sends its request. The last rounds of the ``reset`` run move a
stray's beat 0, one edge per round, over the edge at which the miss arbiter
takes the miss for its ID.

Reset without the L2 port
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ResetAlone``, the block is reset and its L2 port is not (design review
R7).

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - the L2 sends beat 0 of a fill for ID {0, 0}
   * - 2
     - the block is reset, the L2 port is not
   * - 3
     - beat 1 reaches a bank whose fill buffer was cleared, a message that
       its state doesn't expect

In a scratch run in which the bank ignored such a beat, the model next found
the bank sending a request for an ID whose fill from before the reset the L2
still held, which is how a stale line gets installed under a reused ID. With
the L2 port reset together with the block, the L2 drops beat 1 and every
outstanding fill, and the model passes.

Bench test: the mid-traffic reset run, with the reset placed between the two
beats of a fill and the bench L2 dropping the rest of that fill and every
outstanding fill.
