Runs
====

Every run of the flow that decided something, in order. Slack is setup at
the slow corner in the ``func`` mode with ideal clocks, 5% OCV (10% on the
SRAM macros) and 27 ps of setup uncertainty; hold is the worst hold slack
before the clock tree. No run has reached the clock tree or detailed routing,
so there is no DRC count yet. Figures that rest on the fakeram and
fakeregfile views are estimates, because those views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Global-route overflow
     - DRC
     - Cell area (um²)
     - Record
   * - first synthesis, PRQ depth 16, SLVT allowed
     - bank
     - synthesis
     -
     -
     -
     -
     -
     - 2,989
     - Bank sizing by PRQ depth
   * - PRQ depth 16
     - bank
     - detailed placement
     - 0.0 (+20.6)
     - 0
     - -9.1
     -
     -
     - 3,035
     - Bank placement and global-route congestion
   * - PRQ depth 16, scratch global route
     - bank
     - global route
     - -1,156
     - -317,000
     -
     - 2,698
     -
     - 3,631
     - Bank placement and global-route congestion
   * - PRQ depth 24 and 32, synthesis only
     - bank
     - synthesis
     -
     -
     -
     -
     -
     - 3,155 (24)
     - Bank sizing by PRQ depth
   * - PRQ depth 24
     - bank
     - detailed placement
     - 0.0 (+21.5)
     - 0
     - -11.7
     -
     -
     - 3,604
     - Bank sizing by PRQ depth
   * - two data channels, scratch global route
     - bank
     - global route
     - -1,156
     - -239,700
     -
     - 1,022
     -
     - 3,590
     - Bank placement and global-route congestion
   * - routability-driven placement
     - top
     - detailed placement
     - -451
     -
     -
     -
     -
     -
     - Top-level placement
   * - timing-driven placement, density 0.75
     - top
     - detailed placement
     - -3.5
     - -3.7
     - +2.9
     -
     -
     - 3,916
     - Top-level placement
   * - clean checkout at commit 05cfffb
     - bank
     - detailed placement
     - 0.0 (+23.0)
     - 0
     - -9.7
     -
     -
     - 3,525
     - this table
   * - clean checkout at commit 05cfffb
     - top
     - detailed placement
     - -16.8
     - -229.5
     - +3.0
     -
     -
     - 3,911
     - Top-level placement
   * - miss arbiter output queue, fresh clone, 4 threads
     - top
     - detailed placement
     - -2.2
     - -12.4
     - +4.2
     -
     -
     - 3,880
     - Top-level placement

The two rows for commit 05cfffb come from ``make ci`` followed by ``make bank-report
top-place top-report top-check CHECK_CI=1`` in a fresh clone, 1,264 s on 8
threads, and repeat the figures of the working tree exactly. Their cell
counts are 22,208 (bank) and 21,612 (top) at synthesis, and 22,672 and 23,364
after placement, taps not counted. SLVT is 0.4% of the bank's cells and 4.1%
of the top's.

The last row comes from a fresh clone of the branch that adds the miss
arbiter's output queue and its tests: ``make ci`` (840 s) and then ``make
top-place top-report`` (254 s), with ``FLOW_THREADS=4`` and
``SIGNOFF_JOBS=4``. The placed top has 23,457 cells, 3.8% of them SLVT.

Each record has a page of its own in this folder: Bank sizing by PRQ depth,
Bank placement and global-route congestion, Top-level placement, and Own
checks on bad inputs.
