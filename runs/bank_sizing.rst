Bank sizing by PRQ depth
========================

The plan sizes the partition by the pending-request queue depth, accepted from
8 to 32, and asks for the depth that comes nearest 22,000 cells. We
synthesised the bank three times through the project's flow (``make
bank-synth``, ORFS synthesis at the slow corner, SLVT barred) with only
``PRQ_DEPTH`` changed in a copy of the sources, and counted the standard-cell
instances of the netlist.

.. list-table::
   :header-rows: 1

   * - ``PRQ_DEPTH``
     - Cells at synthesis
     - Flops
   * - 16
     - 19,000
     - 3,798
   * - 24
     - 22,289
     - 4,548
   * - 32
     - 25,189
     -

Each PRQ entry costs about 400 cells: its payload (ROB index, lanes, tag, set,
words) behind a clock gate, the line compare of the miss check and the arrival
order. We chose 24, which lands 1.3% above the estimate, and the bench and
case generator follow it. The first synthesis of the bank, before SLVT was
barred from synthesis and at depth 16, gave 22,816 cells with 28.9% SLVT.

The placed bank at depth 24 (``make bank-place bank-report`` in the same copy)
has 22,886 cells without taps, an outline of 147.312 x 123.120 um at 53.8%
starting utilization, and meets setup at the slow corner with 21.5 ps to
spare before the clock tree.

The top level synthesises to 21,514 cells against the plan's 16,000. Most of
the difference is the reorder buffer's per-entry state in flops (pending
lanes, tile fields and kinds for 128 entries) and the response and skid
registers around the write merger.
