Top rail via stacks
===================

The detailed route of the top with the strongest derating (record Top pin
access in the channels) still ended with violations in the arm, in the output
region of the west ring and at the centre. This record finds that about a
quarter of them lie on the columns where the top's M7 straps meet the rails,
and narrows the via stacks there.

Where the supply nets meet the router
-------------------------------------

The top's grid joins its M2 rails to the M7 straps by one stacked via at every
crossing (``add_pdn_connect -layers {M2 M7}`` in ``flow/yambio_tl1/pdn.tcl``). The tool sized each array of the stack to the whole width of the
0.544 um strap, so every crossing put landing shapes about 0.5 um wide on M3,
M4 and M5 (V2 to V4 arrays of 1 x 7 cuts at 0.078 um, read from the tree
stage's database: ``VIA23_1_7_78_78`` 0.496 x 0.028 um, ``VIA34_1_7_78_78``
0.508 x 0.034 um, ``VIA45_1_7_78_78`` 0.514 x 0.046 um, 2,396 stacks a net).
A rail runs every 0.27 um, so each strap is a column of M3 and M5 shapes
across the vertical tracks, one every row. The west ring has two strap pairs
along its whole length, and the arm is crossed by a pair every 10.8 um.

Of the 14,022 router violations of the release clone's detailed route with
the 0.5/0.35 derating (commit ac8f03b), 3,596 name ``VDD`` or ``VSS``: M3
2,451, M4 363, M5 436, M6 217. In the arm they sit at x = 20.5, 31.5, 42.5,
53.5, 65, 76, 87, 98, 109.5 and 120.5 um, the strap columns, 100 to 250 a
column; in the output region at x = 4.5 to 5.5 and 8.5 to 9.75 um, the west
ring's two pairs (1,183 of its 4,337). The release run of commit de2db80
(strongest derating, density 0.63; record Release 1.0 run)
still has 800 of its 2,462 reported entries on the supply nets after its six
iterations.

Two cuts a stack
----------------

``-max_columns 2`` on that ``add_pdn_connect`` keeps two cuts in each array,
so the landings shrink to 0.106 x 0.028 um (V2), 0.118 x 0.034 um (V3) and
0.124 x 0.046 um (V4), each a quarter of the width. The M6 to M7 via stays
as wide as the strap, since M6 runs along it. A stack carries the current of
one rail segment 10.8 um long (about 2.9 um2 of cells), and its five cut
levels now have two cuts each instead of seven. The top's drop has not been measured with the change.

A scratch clone of commit de2db80 with this change alone (``make top-grt`` at
8 threads on 4 cores, the closed bank's databases copied in), then the top's
detailed-route stage stopped after its third iteration, against the release
run on the same commit without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stacks as wide as the strap (release run)
     - Two cuts a stack (scratch)
   * - placement and tree stage
     - the same (HPWL 364,502,742, tree stage -120.3 ps)
     - the same
   * - global route: capacity, overflow after 10 iterations, wire
     - 4,040,457; 2,595; 718,435 um
     - 4,097,520; 1,933; 709,166 um
   * - end of the global-route stage: setup (TNS), hold
     - -291.5 ps (-129.4 ns), -56.4 ps
     - -309.8 ps (-130.3 ns), -85.6 ps
   * - router violations, iterations 0, 1 and 2
     - 25,224; 10,150; 8,913
     - 19,138; 4,702; 4,025
   * - on the supply nets, and where (iteration 2 for the scratch)
     - 800 of 2,462 reported after iteration 5
     - 722 of 4,025: arm 2,329 (supply 214), output region 592 (170),
       centre 313 (57), rest 791 (281)

The router's violations after its second iteration fall to less than half.
The stage's end reads 18 ps worse in setup and 29 ps in hold on the same
placement. The repair after global route differs from one global route to the
next, and hold is mended in the ECO round, so this is not judged a cost of the
change, but it has not been shown either way.

The change is one option on that line of ``flow/yambio_tl1/pdn.tcl``:
``add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
-max_columns 2``. It waited until the release run's stages from the grid on
had served, since a change there builds them all again (about three and a
half hours to the detailed route). Those databases were lost with the machine
they stood on, so every top stage was to be built again in any case, and the
change went into the flow ahead of that rebuild (record Release run of the
current flow, section Rebuild on a new machine). A stack carries some
microamperes (one rail segment of 10.8 um, about 2.9 um2 of cells), for which
two cuts a level are ample in silicon as well as in the solver.
