yambio-tl1 design review
========================

The plan was reviewed before any design work by working concrete cases through
it, and only faults that a failing case could show were kept. R1 to R10 came
from that review, and R11 to R13 from a second reading of the plan. R14 is the
hazard of the ROB's side queue, which came after the RTL freeze (Top RTL
changes after the freeze) and was written down with that change.

R14 to R19 come from a review of the three top RTL changes after the freeze:
the side queue, the clock gates on the fill router and the miss arbiter, and
the write merger's copy of the head index. We worked cases through the RTL of
each change and ran the ones that the bench can reach. R16 to R19 found no
failing case, and their rows say what was tried. Each fault has been fixed in
yambio-tl1 plan or yambio-tl1 interface, and each is covered by a test or run.
The models are described in yambio-tl1 protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Covered by
   * - R1
     - high
     - A fill read the set and wrote its victim's tag in one slot of the
       single-port tag macros. A lookup of the victim line in the next slot
       still read the old tag and hit, but read the data macros after the fill
       had written the new line. It returned the new line's words as the old
       line's texels. Writing the tag one edge earlier only moved the
       collision onto the next lookup's tag read.
     - The valid bits are flops beside the pseudo-LRU bits. A fill chooses its
       victim from them at the bank input, writes the tag at its own edge 4 and
       the line at its own edge 6, and reads no macro. Lookups ahead of it see
       the old line in both macros, and lookups behind it the new one.
     - The bank pipeline model, in which no lookup may return another line's
       data. The ``victim`` run, with hits to the victim line in the slots
       right behind each fill into a full set.
   * - R2
     - medium
     - A lookup or scrub that found a parity error at edge 5 had to write the
       entry invalid. On a single-port macro that write took the edge of a
       later lookup's tag read, so either the repair or the read was lost.
     - A parity error clears the way's valid flop and writes no macro.
     - The ``parity`` run, which injects tag parity errors by configuration
       packets while quads stream to the same bank and lets the scrubber find
       others.
   * - R3
     - medium
     - Counted from the transfer that accepts a quad to the transfer of its
       texels, the pipeline takes 12 cycles and not 11. With the two spare
       stages first planned, a quad would have taken 14, over the limit of 13.
     - The nominal latency is 12 with one spare stage, and the interface
       specification defines the count. If timing needs another stage, the
       write merger loads the texel output register directly when its write
       completes the head entry.
     - The latency figure of every run that measures it, held to 13 by the
       sign-off goal.
   * - R4
     - medium
     - The top raised ``req_ready`` one cycle after reset while the banks were
       still in reset behind the reset pipeline, or still clearing 64 tag sets
       through single-port macros. The first quad was dropped or read
       uncleared tags, and its ROB entry never completed.
     - Reset clears the valid flops, so no clearing pass is needed. Each bank
       reports ready once its own reset has ended, and the top holds
       ``req_ready`` and ``l2_fill_ready`` low until all four banks are ready.
     - Every run that resets presents a request in the first cycle after reset
       ends. The ``reset`` run and both ``random`` runs reset the block in mid-traffic.
   * - R5
     - high
     - A drain freed the primary's PRQ entry first. A new request took that
       index, missed on another line and sent an L2 request with the same ID.
       The rest of the old fill's drain then answered it with the old line's
       texels.
     - The primary's entry, and with it the ID, is freed last. That happens
       only when no entry waits on the ID and no lookup of the line that read
       the tags before the fill's tag write is still short of its miss check.
     - The message model, which checks ID reuse and data ownership. The
       ``prq_full`` run, with many secondary misses on one line while new
       misses to other lines arrive at a full PRQ.
   * - R6
     - high
     - Configuration packets acted as they left the ROB head, but the
       end-of-tile quad ahead of them was compared only when it crossed the
       texel port, behind the skid buffer. A reference rewritten for the next
       frame was read for the current tile and raised a false flag. A flag
       clear could overtake a pending mismatch in the same way.
     - The signature unit and the configuration packets act at one point, as
       entries leave the ROB head in order. An end-of-tile quad reads its
       reference as it leaves the head.
     - The ``signature`` run, which rewrites a tile's reference right behind
       its end-of-tile quad with ``tex_ready`` held low, and clears the flag
       right behind a mismatching tile.
   * - R7
     - high
     - The block was reset alone while the L2 still held a fill for ID 0x00.
       After reset the first miss reused that ID for another line. The stale
       fill was installed under the new tag and answered the new request, and
       the real fill was dropped when it came.
     - The chip resets the block only together with its L2 port, which drops
       the block's outstanding fills (yambio-tl1 integration notes). A fill
       whose ID has no request outstanding at the L2 port is dropped, and
       reset clears every outstanding request. An epoch bit in the ID that
       survives reset was rejected, because it leaves the ID unknown in
       four-state simulation. A chip that breaks the rule can still get a
       stale line installed.
     - The ``reset`` run and the ``random`` runs, whose bench L2 drops its outstanding fills at reset. A
       stray fill for an unused ID after reset must be dropped and change
       nothing.
   * - R8
     - medium
     - With ``core_clk`` running freely, a rise of ``scan_en`` 100 ps after a
       ``core_clk`` edge cut a short pulse through the plain clock
       multiplexer. A low ``scan_en`` let about eleven capture pulses through
       in one 10 ns tester cycle.
     - The chip's clock controller holds ``core_clk`` low in the test modes
       except for the launch and capture pulses, and changes ``scan_en`` only
       while both clocks are low (yambio-tl1 integration notes).
     - The rule is the chip's, and no test of the block can show it. The
       block's side is covered by the scan shift simulation and by timing in
       the ``capture`` mode.
   * - R9
     - high
     - The ROB macros are 8.36 x 33.6 um with their pins on a long edge, so
       they can only stand upright. They fit neither the 12 um tall horizontal
       arm nor a 6 um west ring, and the vertical arm carries partition ports
       on both sides.
     - The west ring is 12 um wide. It holds the two ROB macros on either
       side of the horizontal arm and the signature table near the southwest
       corner, upright with their pin edges facing the logic, beside the west
       partitions' outer edges, which carry no ports.
     - The floorplan check in CI (macro orientation, channel widths, pin
       sides), and legal macro placement in the early and the full sign-off
       runs of ``yambio_tl1``.
   * - R10
     - medium
     - A bank has about 700 macro inputs with 50 ps of hold each. With plain
       buffers, about five per input because the platform bars the HB delay
       cells, they alone would take about 10% of the cell area.
     - The macros' clock pins are tapped 30 to 40 ps ahead of the flops that
       drive them, and the HB delay cells are released for hold repair. We
       expect hold buffers near 3% of the cell area.
     - The hold buffer area script, on the first routed run of each level and
       on every run after it.
   * - R11
     - high
     - A lookup read the tags after the fill's tag write and found a parity
       error on the new line, injected or from a bit flip. It missed, and at
       its miss check became a waiter on the primary's ID, which the plan's
       rule allowed to be freed on the same edge. It then waited on a free ID,
       so the ROB head hung, or it got another line's data once the ID was
       reused.
     - Rule 6 of yambio-tl1 interface, section Miss handling. The primary is
       held while any lookup of its line is between its tag read and its miss
       check. Such a lookup either hits the new line or waits on the ID and is
       answered from the same fill buffer.
     - The bank pipeline model with parity errors and injection, which finds
       this case when the weaker rule is selected. The ``drain_parity`` run,
       which corrupts a new line's tag while its secondary misses are still
       being drained and then looks the line up again.
   * - R12
     - high
     - A reset pulse of one cycle let the top's miss arbiter leave reset
       before the banks entered it. The arbiter accepted a miss from before
       the reset and sent it to the freshly reset L2. The stale fill then
       landed on a reused PRQ index as a new line's data.
     - The top holds its control logic in reset while any register of the
       reset pipeline is low and until every bank reports ready. ``rst_n``
       must stay low for at least 16 cycles (yambio-tl1 integration notes).
     - The ``reset`` run and the ``random`` runs, with a reset pulse of one cycle and one of 16 cycles,
       each in mid-traffic with misses queued. No miss from before a reset may
       reach the L2 port after it.
   * - R13
     - high
     - A flag clear directly behind a mismatching end-of-tile quad acted as it
       left the ROB head, while the comparison set the flag two cycles later.
       The flag ended high, against request order.
     - The flag clear travels through the same stages as the comparison, and
       both update the flag at one stage.
     - The ``signature`` run, with the clear directly behind the mismatching
       quad. The flag must end low.
   * - R14
     - high
     - A miss holds the ROB head while one-quad tiles stream in behind it.
       The ROB has room for 127 of them, but the side queue that keeps the
       kind, end-of-tile flag and tile of such entries has 16 places. Without
       a stall the 17th tile's fields would overwrite the oldest, so that tile
       would be compared with another tile's reference, and every later
       flagged entry would read the wrong place.
     - The coalescer reserves a side place when it takes a configuration
       packet or end-of-tile quad, and waits while all 16 are reserved, so
       ``req_ready`` falls (yambio-tl1 interface, section Requests). Places are
       freed as flagged entries leave the head.
     - The ``backpressure`` run, which ends with three rounds behind a held
       miss (one-quad tiles, a mix of plain quads, rejected requests,
       configuration packets and conflicting end-of-tile quads, and plain
       quads that fill the ROB) and checks the number of requests accepted before
       ``req_ready`` falls against the reference model. The ROB's assertions
       on the queue's reservations. Worked through again in the review, the
       case stands as written, and the fix holds in the cases of R15 to R17.
   * - R15
     - low
     - The interface said that 18 one-quad tiles are accepted behind a miss
       at the ROB head before ``req_ready`` falls. That holds only when the
       miss is a plain quad. When the miss is a one-quad tile itself, it
       keeps one of the 16 side places, so 17 tiles are accepted. A testbench
       written from the example alone expects 18.
     - The example in yambio-tl1 interface, section Requests, and in
       yambio-tl1 plan, section Units, now gives both counts. The reference
       model counts the side places of the held entries.
     - The ``reset`` run, with one-quad tiles behind an end-of-tile miss (17
       accepted, then ``req_ready`` low). With the held entry's place left
       out of the model's count the run fails (17 accepted, 18 expected).
   * - R16
     - none
     - No failing case found. We tried a reset of 16 cycles with all 16 side
       places reserved, two one-quad tiles waiting in the request input and
       ``req_ready`` low. Reset clears the reservation count, the room flag
       and both queue pointers. The per-entry flags keep their values, but a
       flag is read only for an entry written after the reset.
     - None needed.
     - The ``reset`` run fills the queue behind a held end-of-tile miss,
       resets the block, and then takes 18 tiles behind a plain miss, each
       compared with its own reference and one with a wrong reference. A
       copy of the RTL that kept its reservations over the reset stopped
       taking requests after it. A copy without the pointer reset passed
       this round, because 16 writes bring the write pointer round to the
       read pointer again, and failed earlier in the run (record 98, a wrong
       flag).
   * - R17
     - none
     - No failing case found. We tried conflict-free hits at one quad per
       cycle with every quad a one-quad tile, so that each one takes a side
       place. A place can be taken again one cycle after its entry leaves the
       head, 10 cycles after it was taken, so 16 places leave 6 spare and the
       stream never waits. Hit latency stays at 12.
     - None needed.
     - The ``backpressure`` run ends with a throughput window of 1,100 such
       tiles (1.000 quads per cycle, hit latency 12). With 8 places the
       window fails with stalls of 2 cycles in every 10 and a hit latency of
       14.
   * - R18
     - none
     - No failing case found for the clock gates on the fill router's input
       register and the miss arbiter's four holding registers. Each gate
       opens on exactly the condition of the enable multiplexer it replaces
       (input register empty or fill register free, a bank's miss accepted).
       Neither register has a reset for the gate to hold back. Each gate
       takes ``scan_en`` at its test enable like every other gate, so the
       flops shift whatever the enable is.
     - None needed.
     - Every bench run moves fills and misses through both registers, also
       across the resets of the ``reset`` and ``random`` runs. The scan
       shift simulation and the scan check were not run on this RTL.
   * - R19
     - none
     - No failing case found for the write merger's copy of the head index.
       The copy is one entry behind the head only in the cycle after an entry
       leaves. Every entry still in the ROB keeps its age order then, and only
       the index that has just left would be judged wrongly. That place can
       be allocated again in that cycle when the ROB was full, but a response
       to it comes at least eight cycles later. We worked this through with
       the ROB full and with the head wrapping from 127 to 0.
     - None needed.
     - The merger's assertion, in every run. The last round of
       ``backpressure`` fills the ROB with plain quads and allocates every
       place again as soon as it is freed, and the ``reset`` and
       ``backpressure`` runs hold the texel port low with the ROB full.
       With the copy one more entry behind, the assertion fails in
       ``miss_order`` and ``backpressure``.
