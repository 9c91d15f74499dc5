yambio-tl1 interface
====================

yambio-tl1 is the texture L1 cache of one shader core. It accepts one quad of
four texel addresses per cycle, returns the four 32-bit texels of every quad in
request order, fetches missing 64-byte lines from the L2 and checks a CRC-32
over every tile that it returns. This document gives what is seen at the ports
of the top level ``yambio_tl1`` and of the bank partition ``tl1_bank``, and the
outcome wherever two requests can meet on one address or resource. The
structure behind it is in the plan.

Every port is synchronous to ``core_clk`` (in the ``shift`` mode to
``test_clk``). Every output is driven by a register (the ``l2_req_*`` outputs
by a 2:1 multiplexer between two registers, selected by a third) and every
input goes to registers through a few gates at most, so no path runs
combinationally from an input to an output. A valid/ready transfer happens at
a rising edge at which both signals are high. A sender never lowers valid, and
never changes its payload, while valid is high and ready is low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - southwest corner
     - functional clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - west
     - request handshake
   * - ``req_op``
     - in
     - 2
     - west
     - 0 quad, 1 configuration packet, 2 and 3 rejected
   * - ``req_addr``
     - in
     - 160
     - west
     - lane *i* byte address at ``[40i+39:40i]``
   * - ``req_tile``
     - in
     - 8
     - west
     - tile ID, read on end-of-tile quads and reference writes
   * - ``req_eot``
     - in
     - 1
     - west
     - the quad is the last of its tile
   * - ``tex_valid``, ``tex_ready``
     - out, in
     - 1
     - west
     - texel handshake
   * - ``tex_data``
     - out
     - 128
     - west
     - lane *i* texel at ``[32i+31:32i]``
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1
     - north
     - miss handshake
   * - ``l2_req_line``
     - out
     - 34
     - north
     - line address, byte address bits ``[39:6]``
   * - ``l2_req_id``
     - out
     - 8
     - north
     - request ID: bank in ``[7:6]``, PRQ index in ``[5:0]``
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - in, out
     - 1
     - north
     - fill handshake
   * - ``l2_fill_id``
     - in
     - 8
     - north
     - ID of the request that the fill answers
   * - ``l2_fill_beat``
     - in
     - 1
     - north
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``l2_fill_data``
     - in
     - 256
     - north
     - byte *k* of the beat at ``[8k+7:8k]``
   * - ``safety_flag``
     - out
     - 1
     - south
     - sticky signature mismatch
   * - ``test_clk``
     - in
     - 1
     - south
     - scan shift clock, 10 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - test control, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - south
     - chains 0 to 7 in the top, 8 + 8b to 15 + 8b in bank *b*

Address map
-----------

Texel addresses are byte addresses of 40 bits. Texels are 32-bit words and
word aligned, so bits ``[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[39:14]``
     - tag, 26 bits
   * - ``[13:8]``
     - set, 64 sets
   * - ``[7:6]``
     - bank
   * - ``[5:2]``
     - word in the 64-byte line
   * - ``[1:0]``
     - ignored

Memory is little-endian. Word *w* of a line is bytes ``4w`` to ``4w+3``, so it
is ``l2_fill_data[32(w mod 8)+31:32(w mod 8)]`` of beat ``w / 8``. The texel of
a lane is the word at its address.

Requests
--------

``req_op`` selects the kind of request.

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Kind
     - Outcome
   * - 0
     - quad
     - one texel transfer with the four texels, in request order
   * - 1
     - configuration packet
     - acts in request order, no texel transfer
   * - 2, 3
     - rejected
     - accepted and discarded: no texel transfer, no state change

A configuration packet carries its command in ``req_addr[3:0]`` (lane 0 bits
``[3:0]``) and its argument in lane 0 and lane 1 as below. Unused bits are
ignored.

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Fields
     - Effect
   * - 0
     - no operation
     -
     - none
   * - 1
     - reference write
     - tile ``req_tile``, value ``req_addr[71:40]``
     - writes the reference of the tile and marks it loaded
   * - 2
     - flag clear
     -
     - clears ``safety_flag``
   * - 3
     - scrubber control
     - bank ``req_addr[7:6]``, enable ``req_addr[40]``
     - starts or stops the scrubber of that bank
   * - 4
     - parity injection
     - line ``req_addr[39:6]``, way ``req_addr[41:40]``
     - writes the tag entry of that set and way in that bank with the line's
       tag and a wrong parity bit
   * - 5 to 15
     - reserved
     -
     - none, as no operation

Every quad and configuration packet takes one entry of the 128-entry reorder
buffer (ROB), so all of them keep request order. Reference writes and flag
clears act when the packet leaves the ROB head. Scrubber control and parity
injection are sent to their bank through the crossbar in order with the quads
for that bank. Their ROB entry is complete as soon as it is allocated.

``req_ready`` is low during reset, while any bank is not yet ready after its
reset, while the ROB is full, while a quad with a bank conflict is being split,
while a bank has no credit for the next request, while a reference write
waits because four earlier ones have not yet left the ROB head, and while a
configuration packet or end-of-tile quad waits because 16 earlier ones have
not yet left the ROB head. Plain quads and rejected requests never wait for
that last reason. A request that has to wait stays in the first of the
request input's two places, the input accepts one more request into the
second, and ``req_ready`` then falls. For example, with a plain quad waiting
for a miss at the ROB head and a stream of one-quad tiles behind it, 18 of the
tiles are accepted before ``req_ready`` falls. When the miss is a one-quad tile
itself, it keeps a place, and 17 tiles are accepted behind it.

Texel port
----------

Quads leave on the texel port in the order in which they were accepted. A quad
whose lanes name the same word gets that word in each lane. The texels are the
memory contents that the L2 returned for the line, whatever the order of the
fills. ``tex_valid`` is low during reset. ``tex_ready`` may stay low for any
number of cycles. The ROB then fills and ``req_ready`` falls, but no request is
lost and misses keep being served. With ``tex_ready`` low from an idle start,
133 quads are accepted: 128 in the ROB, three in the texel output buffer and
two in the request input.

L2 port
-------

A miss sends one request ``(l2_req_line, l2_req_id)``. The ID is
``{bank, PRQ index}`` and stays in use until the bank has answered every
request that waits on the line, so at most one request per ID is outstanding.
The L2 returns exactly one fill per request, in any order. Each fill is two
beats, beat 0 first, with no other fill's beat between them, and both carry the
same ``l2_fill_id``. Gaps between the beats are allowed. A request is
outstanding from the edge after its transfer on ``l2_req_*`` until beat 0 of
a fill for its ID is taken, so a fill taken at the edge that transfers its
request does not answer it. A fill whose ID has an outstanding request when its beat 0 is
taken is that request's answer. Every other fill, such as one for a miss
whose request is still waiting at the miss port or has not yet been offered
there, is accepted and dropped, both beats, and the request's own fill answers
it once it is out. While the top holds a fill for a bank that is still
answering from its fill buffer, ``l2_fill_ready`` is low for fills of every
bank. This lasts while lookups of the line just filled keep arriving at that
bank. A quad that waits at the ROB head for a held fill ends it by filling the
ROB. ``l2_fill_ready`` falls only between beat 1 of one fill and beat 0 of the
next.

The miss port sends requests for one bank in the order of its primary misses
and serves the four banks round-robin. While misses of two or more banks are
waiting and ``l2_req_ready`` is high, it sends one request per cycle.
``l2_req_valid`` is low during reset.

Reset
-----

``rst_n`` is sampled by a register at the pin and sent to the banks through a
register pipeline. The whole block is then reset: the valid bits, PRQs, fill
buffers, response and miss queues, ROB control, credits, reference-loaded bits,
scrubber enables (set) and ``safety_flag`` (cleared). The reference table
contents, ROB data and other wide data registers are not reset.

The top keeps its own control logic in reset for as long as ``rst_n`` is low at
its pin register or at any register of the reset pipeline, and then until every
bank reports ready. A bank reports ready in the first cycle after its own reset
ends. While the top is in reset, ``req_ready``, ``l2_fill_ready``,
``l2_req_valid`` and ``tex_valid`` are low, so no port accepts or offers a
transfer while the logic behind it is in reset. A reset pulse of one cycle is
therefore safe at the block's ports.

Misses and fills outstanding at reset are forgotten. The block must be reset
only together with its L2 port, and ``rst_n`` must stay low for at least 16
cycles so that the L2 drops every fill for this block (integration notes).

After reset the block accepts a request in the first cycle in which
``req_ready`` is high; a request presented then is served like any other.

Reset at the bank ports
~~~~~~~~~~~~~~~~~~~~~~~

The bank registers its ``rst_n`` once more before its logic sees it, and
drives ``breq_ready`` from that register. We count edges from E0, the edge at
which the bank samples ``rst_n`` low, to R0, the next edge at which it
samples ``rst_n`` high. The bank's logic is reset at every edge from E1 to
R0 and runs again from R1. At E0 it still works as at any other edge, so its
outputs in the next cycle are what operation gives. A valid whose ready is
low stays high, ``fill_ready`` falls only at an edge that takes a beat 1, and
``breq_credit`` can return a credit.

.. list-table:: Bank outputs around a reset
   :header-rows: 1

   * - Cycle after edge
     - ``breq_ready``
     - ``bresp_valid``, ``miss_valid``, ``breq_credit``
     - ``fill_ready``
   * - E0
     - 0
     - as in operation
     - as in operation
   * - E1 to the edge before R0
     - 0
     - 0
     - 0
   * - R0
     - 1
     - 0
     - 0
   * - R1
     - 1
     - 0
     - 1

With a reset of one cycle at the bank, E1 is R0 and the second row is empty.

The cycle after E0 can therefore offer and accept transfers while the logic
behind them is in reset. A response or miss taken at E1 would be lost, a fill
beat taken at E1 would be dropped, and the credit is for a PRQ entry that E1
frees anyway. The bank relies on the logic that drives it: at the edges from
E1 to R0 no transfer may be offered to it or taken from it, and a credit must
not be counted.

The top meets this rule with a cycle to spare. Its pin register samples
``rst_n`` low three edges before E0, and its control is reset at every edge
from the one before E0 up to R1. The registers that drive ``breq_valid``,
``bresp_ready``, ``miss_ready`` and ``fill_valid`` are reset from one edge
earlier, the edge two before E0, up to R1. They take their reset from a flop
of their own (``bank_port_reset``), which is set by the pin and by the reset
hold and falls at the same edge as the top's reset register. The four
handshakes are therefore low in every cycle that ends in an edge which resets
either side. That includes the cycle after E0, while the bank's logic still
runs, and the cycle after the edge two before E0, while the top's reset
register is already high but its control still runs. The credit counters stay
at ``PRQ_DEPTH``. Nothing is offered to a bank in reset, nothing that it offers
is taken, its late credit is not counted, and no transfer passes at an edge
that resets the top's control.

.. list-table:: Top handshakes around a reset
   :header-rows: 1

   * - Cycle after edge
     - top's reset register
     - handshake registers
   * - E0 minus 3
     - 0
     - as in operation
   * - E0 minus 2 to R0
     - 1
     - 0
   * - R1
     - 0
     - as in operation

A credit that a bank returns at the edges before E1 meets a counter that is
being reset. It is not counted, which matches the bank, because the bank frees
its PRQ at E1. In simulation the top's RTL asserts at every edge and bank port
that no transfer passes while the top's reset register is high or the bank's
``breq_ready`` is low, that is, at every edge that resets either side.

Configuration and safety
------------------------

The signature is the CRC-32 of IEEE 802.3 (reflected, polynomial
``0xEDB88320``, initial value ``0xFFFFFFFF``, final inversion), the same as
``zlib.crc32``. It runs over the bytes of every texel transfer, byte *k* of a
transfer being ``tex_data[8k+7:8k]`` and byte 0 first. It restarts after each
end-of-tile quad and after reset. Configuration packets and rejected requests
do not take part.

When an end-of-tile quad (``req_eot`` = 1) leaves the ROB head, its CRC, which
includes its own texels, is compared with the reference of its ``req_tile``.
``safety_flag`` rises on a mismatch, and also when no reference write for that
tile has left the ROB head since reset. It stays high until a flag clear leaves
the ROB head or reset. Reference writes, flag clears and comparisons take
effect in request order. A reference write right behind an end-of-tile quad
does not change that quad's comparison, and a flag clear right behind a
mismatching end-of-tile quad leaves the flag low. In that last case the flag is
high for the one cycle between the two updates. A quad leaves the ROB head
into the texel output buffer, which holds three quads, so a comparison can act
before the texel transfers of its end-of-tile quad and of up to two older
quads, and a flag clear before those of up to two older quads.

.. list-table:: Configuration state
   :header-rows: 1

   * - State
     - Size
     - Reset
     - Written by
   * - reference table
     - 256 x 32 bits
     - not reset
     - reference write
   * - reference-loaded bits
     - 256
     - 0
     - reference write
   * - ``safety_flag``
     - 1
     - 0
     - comparison (set), flag clear (clear)
   * - scrubber enable, per bank
     - 4
     - 1
     - scrubber control

Latency and throughput
----------------------

The hit latency of a quad is the number of rising edges from the edge at
which its request transfer happens to the edge at which its texel transfer
happens. It is measured on quads whose lines all hit, that meet no bank
conflict, and that reach the ROB head without waiting for an older quad or
for ``tex_ready``. The nominal latency is 12 and the limit is 13.

The throughput is the number of texel transfers divided by the number of
cycles over a window of at least 1,000 consecutive cycles in which
``req_valid`` and ``tex_ready`` are high and every quad is a conflict-free hit.
It must be 1.0.

A quad whose lanes name one line, or lines in different banks, is conflict
free. A quad with two or more distinct lines in one bank is a bank conflict
and takes one pass per line in its busiest bank. ``req_ready`` is low for the
extra passes.

Bank partition ``tl1_bank``
---------------------------

The bank holds 16 KB as 64 sets of 4 ways. The top instantiates it four times
as ``u_bank0`` to ``u_bank3``; bank *b* holds the lines whose address bits
``[7:6]`` equal *b*. The bank never learns its own number. The top adds it to
miss addresses and IDs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock from the top's clock multiplexer
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``breq_valid``
     - in
     - 1
     - a request or command this cycle; needs a credit
   * - ``breq_cmd``
     - in
     - 2
     - 0 lookup, 1 scrubber control, 2 parity injection, 3 not used
   * - ``breq_rob``
     - in
     - 7
     - ROB index of the quad
   * - ``breq_lanes``
     - in
     - 4
     - lanes of the quad served by this line
   * - ``breq_tag``, ``breq_set``
     - in
     - 26, 6
     - the line
   * - ``breq_words``
     - in
     - 16
     - word of lane *i* at ``[4i+3:4i]``
   * - ``breq_arg``
     - in
     - 2
     - way for injection; enable in bit 0 for scrubber control
   * - ``breq_credit``
     - out
     - 1
     - returns one request credit
   * - ``breq_ready``
     - out
     - 1
     - the bank is out of reset
   * - ``bresp_valid``, ``bresp_ready``
     - out, in
     - 1
     - response handshake
   * - ``bresp_rob``, ``bresp_lanes``
     - out
     - 7, 4
     - the request's ROB index and lanes
   * - ``bresp_data``
     - out
     - 128
     - texel of lane *i* at ``[32i+31:32i]``; lanes outside the mask are
       undefined
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1
     - miss handshake
   * - ``miss_tag``, ``miss_set``
     - out
     - 26, 6
     - the missing line
   * - ``miss_id``
     - out
     - 6
     - PRQ index of the primary miss
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill handshake
   * - ``fill_id``, ``fill_beat``
     - in
     - 6, 1
     - as ``l2_fill_id[5:0]`` and ``l2_fill_beat``
   * - ``fill_data``
     - in
     - 256
     - as ``l2_fill_data``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the bank's eight scan chains

The top holds ``PRQ_DEPTH`` (24) credits for each bank after reset and spends one on
every ``breq_valid``. The bank returns a credit, one per cycle at most, for
each PRQ entry that it frees, so a request always finds a free PRQ entry.
``breq_ready``, ``breq_credit``, ``bresp_*``, ``miss_*`` outputs and
``fill_ready`` come from registers in the bank. ``bresp_ready``,
``miss_ready`` and ``breq_*`` come from registers in the top.

Bank pipeline
~~~~~~~~~~~~~

A request is written into a free PRQ entry as it arrives. Requests wait in
the PRQ in arrival order until the bank input gives them a pipeline slot. One
slot starts per cycle, chosen in this order: a fill whose two beats are in the
fill buffer, a drain that answers one waiting entry from the fill buffer, the
oldest waiting request (lookup or command), and a scrub. A lookup or drain
takes its slot only with a response queue entry reserved. Once in the
pipeline nothing stalls. Reset sets each bank's scrubber to set 0. It checks
one set per scrub slot in increasing order, wrapping from set 63 to set 0, and
stopping and starting it keeps its place.

Reset also enables the scrubbers, and each starts in the first cycle after its
bank's reset ends. A scrubber control packet accepted in one of the first four
cycles in which ``req_ready`` is high finds its scrubber at set 12 or below,
with no later set checked since the reset. While a scrubber is enabled and
its bank has nothing else to do, it checks one set per cycle. Two scrubber
control packets for one bank accepted n cycles apart, with no other request
and no fill beat for that bank between them, therefore let it check at least
n - 1 sets.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lookup
     - Fill
     - Drain
     - Scrub
   * - 3
     - slot starts
     - slot starts, victim chosen
     - slot starts
     - slot starts
   * - 4
     - tag macros read the set
     - tag written, valid flop set
     -
     - tag macros read the set
   * - 5
     - compare, parity, miss check
     -
     -
     - parity check
   * - 6
     - data macros read the line
     - line written
     -
     -
   * - 7
     - texels extracted into the response queue
     -
     - texels extracted from the fill buffer
     -

A tag entry holds the tag in bits ``[25:0]``, a valid bit in bit 26 and in bit
27 the parity of bits ``[26:0]``, so the XOR of all 28 bits is 0. A way hits
when its valid flop is set, the entry's valid bit is set, the tags match and
the parity is good. A way whose valid flop is set and whose entry has bad
parity never hits, and the lookup or scrub clears its valid flop; no macro is
written. A fill that sets a valid flop on the same edge wins over such a
clear.

The victim of a fill is the lowest-numbered way whose valid flop is clear, or
else the way that the set's tree pseudo-LRU names. The tree has bit 0 choosing
ways 0 and 1 (0) or ways 2 and 3 (1), bit 1 choosing way 0 (0) or 1 (1), bit 2
choosing way 2 (0) or 3 (1). A hit at edge 5 and a fill at edge 4 point the
bits on the path to their way away from it. When both update one set on the
same edge, the fill's update is applied last. The bits are 0 after reset.

Miss handling
~~~~~~~~~~~~~

1. A hit and a command free their PRQ entry at edge 5.
2. A lookup that misses keeps its entry. At its miss check it looks for an
   outstanding primary entry for the same line. If there is one, it waits on
   that primary's ID. Otherwise it becomes a primary and its index joins the
   miss queue, to be sent on the miss port.
3. A fill is kept only if, when its beat 0 is accepted, its ID names a primary
   that has been sent on the miss port and has no fill yet. Beat 1 follows
   the decision made at beat 0. Any other fill is accepted and dropped. The
   top passes a fill to a bank only if its ID had an outstanding request at
   the L2 port when its beat 0 was taken there (section L2 port), and it takes
   that decision in the next cycle, before the bank sees the beat. A bank
   therefore gets only answers, whatever happens to its misses while the fill
   waits in the top.
4. When beat 1 arrives the fill takes a slot. Lookups with an earlier slot see
   the old line in both macros, lookups with a later slot see the new one.
5. After the fill's slot, every entry waiting on the ID, the primary itself
   included, is answered by a drain slot from the fill buffer, one per cycle,
   lowest index first. Each answered entry other than the primary is freed.
6. The primary entry, and with it the ID and the fill buffer, is freed last:
   only when no entry waits on the ID, no drain slot for it is still in the
   pipeline, and no lookup for the same line has started its slot but not yet
   made its miss check. Such a lookup either hits the new line or waits on the
   ID and is answered from the same fill buffer. The last case covers a lookup
   that read the tags after the fill's tag write and found a parity error on
   the new line.
7. ``fill_ready`` is low from beat 1 until the primary is freed. A fill never
   needs a PRQ entry, so a bank with a full PRQ always drains.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lanes of one quad on one line
     - one bank request with the lanes' mask; each lane gets its own word
   * - lanes on distinct lines in distinct banks
     - one request per bank in the same cycle, no conflict
   * - two or more distinct lines of a quad in one bank
     - one pass per line in that bank, lanes of a pass chosen by line;
       ``req_ready`` low for the extra passes; texels as without the conflict
   * - hit under miss to the same line
     - the later lookup misses and waits on the outstanding primary's ID
       (secondary miss); both are answered from one fill
   * - secondary misses on one line
     - each waits on the primary's ID and is answered by its own drain slot;
       one L2 request for the line
   * - a fill and a lookup of its victim line
     - a lookup with an earlier slot gets the old line; one with a later slot
       misses and fetches it again
   * - a fill and a lookup of its own line right behind it
     - the later lookup hits the new line
   * - scrub and fill on one set
     - ordered by slot; a scrub with an earlier slot checks the old entries, a
       later one the new
   * - parity error found by a lookup
     - the way is invalidated and the lookup misses; texels are correct
   * - parity error found by the scrubber
     - the way is invalidated; the next lookup of that line misses
   * - parity error on a line whose fill is still draining
     - the lookup waits on the draining ID and is answered from the fill
       buffer (rule 6)
   * - reference write behind an end-of-tile quad of that tile
     - the quad is compared with the old reference
   * - end-of-tile quad behind a reference write of its tile
     - the quad is compared with the new reference
   * - flag clear behind a mismatching end-of-tile quad
     - the flag ends low
   * - configuration packets and tiles in flight
     - configuration acts in request order relative to every quad
   * - two fills for one ID
     - the second is dropped if its beat 0 is taken before the ID is sent
       again
   * - a fill for an ID whose request waits at the miss port or has not been
       offered there
     - accepted and dropped; the request's own fill answers it once it is out
   * - ``l2_req_ready`` low
     - misses queue in their banks; hits keep flowing until the ROB head waits
       on a miss and the ROB fills
   * - ``l2_fill_valid`` held, ``l2_fill_ready`` low
     - the fill waits; nothing is lost
   * - ``tex_ready`` low
     - the head waits; the ROB fills and ``req_ready`` falls
   * - configuration packets and end-of-tile quads behind a miss
     - the 17th waits in the request input and ``req_ready`` falls. Texels,
       comparisons and configuration act in request order once the miss is
       filled
   * - reset in mid-traffic
     - every request accepted before reset is forgotten, with no texel
       transfer for it; requests after reset are served normally
   * - the first cycle after reset ends
     - a request presented while ``req_ready`` is first high is accepted and
       served
