Bank clock tree and global-route congestion
===========================================

These runs took ``tl1_bank`` from the placed database through the clock tree
to global route. Each row was started with ``make bank-grt`` (8 threads in the
working tree, 4 in the trial copies) and differs from the one above it only
as the first column says.

Clock tree
----------

The tree builder keeps the macros off the register tree, so the first version
of the tree stage hung each macro's clock pin on the nearest tree net of the
free-running clock. Only three such nets existed, because every leaf below
the root sits behind a clock gate, and the macros landed 23 to 125 ps away
from their target of 35 ps ahead of the flops. One data macro was reached by
a wire of 255 ps with a slew of 570 ps::

  u_data_stage/g_channel[0].u_channel/g_chunk[0].u_data_ram/u_ram/clk (fakeram_256x128)
     570.1  255.2  362.1 ^

Hold repair then had 173 ps to mend at that macro's ``ce_in`` and left the
stage at -49.1 ps setup and -26.5 ps hold (RSZ-0064).

The stage now gives each macro its own SLVT buffer beside the clock pin, fed
from the latest free-running net that still arrives in time, with delay
buffers in front until the pin arrives within 8 ps of the target. The same
routine moves a clock gate up the tree when its flops arrive more than 25 ps
after the median flop. On the placed bank of the last row below, the flops
arrive between 227.4 and 293.0 ps (median 269.6 ps, estimated on M5 wires),
the macros between 227.8 and 241.6 ps against a target of 234.6 ps, and the
stage ends at +6.8 ps setup and +9.7 ps hold with 2,436 hold buffers. Of
2,059 hold buffers in an earlier run of the same stage, 1,658 drive a scan
input, so most hold repair is on the chains between flops of different leaf
buffers.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M2 / M3 / M4 / M5)
     - Where
   * - 16 um channels, channel logic fenced into them, density 0.62,
       layer adjustment 0.25
     - 28,635 (14,486 / 10,177 / 2,488 / 1,484)
     - 80% in gcells over the data macros, which have no horizontal and
       no M3 track, on nets of the channel logic that could not fit in the
       channel
   * - 24 um channels, soft blockages instead of fences
     - 10,791 (8,063 / 613 / 1,873 / 242)
     - channel mouths
   * - 24 um channels, fences
     - 3,446 (1,109 / 925 / 787 / 625)
     - channel mouths and the band below the macros
   * - the same, density 0.45
     - 689 (260 / 2 / 399 / 28)
     - channel mouths
   * - the same, layer adjustment 0.15
     - 60 (0 / 0 / 53 / 7)
     - only the net ``clk``: the bank's clock pin at the centre now lay on
       a data macro
   * - clock pin moved to the middle of the nearest channel
     - 0
     -

A fence keeps each channel's extraction logic beside the macro pins that it
reads, so that only the 128 lane bits and the fill data cross the mouth.
Without it the logic spreads below the mouth and all 256 read bits of each
macro pair run down the channel. Spreading the other logic at density 0.45
gives the mouth's wires room in the band below the macros. The platform's
layer adjustment of 0.25 holds back a quarter of every layer for the
detailed router; 0.15 was enough here, and the detailed route below shows
whether it holds.

Detailed route and the first whole sign-off run
-----------------------------------------------

Three faults stopped the first attempts before the router finished:

- the detailed router found no path to the clock pin (DRT-0255), because the
  pin stood between two M5 tracks; it now snaps to the nearest track;
- a repair buffer fell in the 0.13 um gap between two abutting data macros,
  belonged to no fence and could not be legalized (DPL-0036); a macro's halo
  now counts as the macro when such a cell joins the nearest fence;
- hold repair after global route faced 12,190 ps of hold TNS (worst -70.0 ps
  at a fill buffer line register) and its buffers overflowed the incremental
  route (GRT-0232), so that stage now repairs setup only.

With these, ``make bank-final bank-gds bank-abstract`` routed the bank:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow or DRC
     - Cell area (um²)
   * - clock tree (placement parasitics)
     - +6.8
     - 0
     - +9.7
     -
     - 10,076 (design area)
   * - global route
     - -54.4
     - -507.2
     - -70.0
     - overflow 0
     - 10,079 (design area)
   * - detailed route and extraction
     - -67.5
     - -212.9
     - -47.4
     - 1 M2 spacing fault (router)
     - 10,079 (design area), 4,034 cells

``signoff run signoff/tl1_bank.toml`` on that database (whole, every mode)
ended ``SIGNOFF FAIL`` with 19 checks passed. Equivalence, crossings, IR drop,
power, grid, placement, macros, design, bench and mutants passed. The misses,
now rows of ``signoff/pending``, are these:

- slack: setup -67.5 ps at SS (fill buffer line to ``bresp_data``), hold
  -26.9 ps at SS and -38.4 ps at FF on 247 endpoints, nearly all scan inputs;
- clocks: port register skew 67.6 ps against 45.5 ps, and a clock slew of
  215 ps on two fill buffer flops;
- electrical: slew over 0.32 ns on 78 pins;
- routing and drc: corner spacing and V1 enclosure faults (M3.S.6 1,635,
  V1.M2.EN.2 8,188 and others) that the router's rules do not hold, all in
  the PRQ area below the channel mouths, and four M2 shapes missing from the
  GDS;
- gatesim: the top bench stops at time 0 on the coalescer's credit
  assertion, whose reset guard powers up random at gate level;
- structure: ``miss_id[5]`` is constant and ``test_mode`` is unread; both are
  now listed under ``[[allow]]`` with their reasons, and the second run passed
  them.

The flat reading of one bank copy (``make flat-timing-bank``, func at SS)
gave the same setup slack, hold -41.6 ps, insertion from 217 to 349.4 ps and a
skew of 132.2 ps inside the bank alone, against 100 ps for both levels. The
fill buffer flops are the early end, the arbiter and tag stage flops the late
end.

Not run here: detailed routing with the platform's layer adjustment of 0.25,
which may avoid the corner spacing faults, and any ECO on the routed
database.
