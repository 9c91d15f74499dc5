Top cells and the ROB write path
================================

The first-pass top misses its plan in two ways that have one cause. Its
synthesized netlist has 21,701 cells against the plan's estimate of about
16,000, and the plan's placement table puts far more logic in the west arm and
at the centre than their rows can hold. The placer then spread the ROB's
per-entry state over the horizontal arm, which is where 6,739 of the 6,757
detailed-route violations lie, and the worst setup path crosses the die twice.

The figures below were read from the first-pass top: the netlist-only
synthesis of the current RTL (``make top-netlist``), the placed database
``3_3_detail.odb`` (synthesized before the RTL change of ad7f69d, which
differs only in simulation code and by 136 cells, all in the ROB), the routed
``6_1_final.odb`` and the whole signoff run's ``setup.rpt`` at SS. Cells count
toward the unit whose instance name they carry. Unit synthesis of modified
copies (Yosys with slang, flat, outside the flow, scaled to the flow's counts
by 1.19 for the ROB and 1.06 elsewhere) gave the savings. No flow stage and no
timing ran on any option.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Flops
     - Cells, routed
     - Area, routed (um²)
   * - ROB control and macro wrappers
     - 7,504
     - 1,952
     - 7,833
     - 1,368.0
   * - signature unit
     - 2,925
     - 337
     - 2,841
     - 441.4
   * - response buffers (four)
     - 2,464
     - 1,132
     - 2,411
     - 542.5
   * - fill router
     - 2,004
     - 534
     - 2,326
     - 352.2
   * - output buffer
     - 1,428
     - 390
     - 1,358
     - 229.5
   * - miss arbiter
     - 1,217
     - 246
     - 1,293
     - 201.0
   * - coalescer
     - 1,175
     - 234
     - 1,306
     - 194.3
   * - write merger
     - 939
     - 0
     - 1,171
     - 130.3
   * - crossbar
     - 833
     - 256
     - 798
     - 144.8
   * - request input
     - 751
     - 347
     - 764
     - 170.9
   * - configuration, reset, clock mux
     - 461
     - 141
     - 479
     - 81.8
   * - repair buffers without a unit's name
     -
     -
     - 1,978
     - 276.3
   * - hold buffers without a unit's name
     -
     -
     - 3,172
     - 323.7
   * - clock tree
     -
     -
     - 985
     - 168.2
   * - total
     - 21,701
     - 5,569
     - 28,715
     - 4,624.9

The registers are what the plan's pipeline asks for. The ROB's 128 entries
keep their kind, end-of-tile bit and tile (11 flops, one clock gate each) as
the plan says, but these fields and their 128:1 head multiplexers cost about
4,300 cells, although only end-of-tile quads and configuration entries use
them. The fill router's input register and the miss arbiter's holding
registers load through an enable multiplexer, where every other wide register
of the top uses the clock gate wrapper (about 960 cells between them).

Regions
-------

Each unit's placed area was assigned to the region that the plan's placement
table gives it, and set against the region's rows (macros and bank halos
excluded).

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um²)
     - Planned logic (um²)
     - Planned / rows
   * - west ring
     - 1,456.5
     - 914
     - 63%
   * - west arm
     - 1,391.6
     - 1,628 (ROB 1,317)
     - 117%
   * - centre
     - 139.6
     - 848 (crossbar, response buffers, fill broadcast)
     - 608%
   * - whole top
     - 10,099.5
     - 3,958
     - 39%

The top as a whole fits at 39% of its rows, but the plan's table does not. So
the ROB's entry flops were placed from x = 118 to 307 um, its head pointer at
x = 202 to 243 um, the write merger at the spine centre, and the response
buffers in the north and south arms.

The worst path
--------------

The worst setup path (-452.3 ps at SS) runs from ``u_rob/head[4]`` at (233,
132) um to the write data of the ROB's low macro at x = 3.6 um. It spends 108
ps in clock-to-output and inverters, 57 ps reaching the write merger, 556 ps
in the merger's age compare and data select at the centre, and 465 ps in three
repeaters and 150 um of wire to the west ring. The macro's clock is tapped 126
ps ahead of the head flop's, because the plan taps macro clocks early on the
assumption that their inputs come straight from registers, which is not true
of the ROB's write port. Of the 1,150 failing endpoints, 790 start at the ROB
head and pass the write merger.

Next pass
---------

These options keep every function. Savings are at synthesis.

.. list-table::
   :header-rows: 1

   * - Option
     - Saving
     - Cost
   * - one flag per ROB entry and a 16-deep queue of kind, end-of-tile and
       tile for the entries that need them
     - about 3,570 cells, 700 um²
     - ``req_ready`` also falls with 14 such entries outstanding; a review
       entry and a test with one-quad tiles behind a miss
   * - clock gates on the fill router's input and the miss arbiter's holding
       registers
     - about 960 cells
     - none
   * - a one-cycle-old copy of the head index beside the write merger
     - 60 to 110 ps on the head paths
     - seven flops and an assertion that no response arrives within six
       cycles of its entry's allocation
   * - a write register beside the ROB macros
     - flop-to-pin paths at the macros
     - hit latency 13, or 12 with the plan's own fallback of loading the
       texel output register from the merger
   * - fences for ROB control and the write merger in the west arm, response
       buffers in the vertical arm
     - short write path
     - fits only with the first option (about 71% of the west arm's rows)

With the first three options the top comes to about 17,100 cells at
synthesis. The last 1,100 cells to 16,000 would take changes of function or
of the bank interface, so the plan's estimate should be revised through the
design review instead.

Not checked
-----------

None of the options has been through placement or timing. The miss arbiter's
saving is an estimate by hand, since its modified copy did not synthesize
correctly. Repair and hold buffers without a unit's name were not traced to
units. While reading the interface we noticed that its list of reasons for a
low ``req_ready`` left out a full configuration queue (four reference writes
in flight), which also stops the coalescer. The interface now names it, but no
bench run is known to reach it.
