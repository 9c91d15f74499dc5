Top ECO round, GDS merge and the constant miss ID bit
=====================================================

The release run at commit 6e8409d (record Release run of the current flow)
left six of the top's misses with a cause read but no attempt made: the far
hold buffers of the ECO round (slack, electrical, flat timing), the clock
slew at TT, the merged GDS's bank cell (LVS, DRC), and the four unconstrained
registers behind ``miss_id[5]``. This record gives each cause, the change made
for it, and what scratch sessions on the release run's databases showed. The
databases were lost with the machine they stood on before any stage after the
changes had ended, so no whole run has read these changes yet (record Release
run of the current flow, section Rebuild on a new machine).

Scratch sessions ran ``openroad`` on copies of the release run's
``5_2_route.odb`` and ``6_1_final.odb`` through the flow's ``run`` target
with the top's configuration (4 threads); the GDS comparisons ran KLayout's
Python module (``$PYTHON_EXE``) on the release run's GDS files.

Hold buffers at their loads
---------------------------

Cause. ``repair_timing -hold`` in the ECO round places each new hold buffer
at its driver and times it without a wire; the legalizer then puts it at the
nearest free site. In the release run ``hold12821`` on ``l2_fill_data[69]``
stood 51.5 um short of its load and drove 68.9 fF at a slew of 1,704 ps, and
the final stage read -1,007.4 ps where the round's repair had left -309.4 ps.

Change (commits d60759d and f7b37dd, ``flow/yambio_tl1/eco.tcl``). Before
legalization, every new hold buffer (a name ``hold<n>`` at any depth of the
hierarchy that the routed database did not have) is moved onto the centre of
its loads and joins their fence; the legalizer then gets the round's wider
search (2,000 sites, 300 rows). The first pattern missed buffers that repair
names inside a module (``u_fill_router/hold12819`` and 13 more); the second
catches them.

Figures. On the release run's final database, 226 of its 240 hold buffers
were moved by the first pattern and all 240 by the second; after
legalization 46 of 226 stood more than 10 um from their goal, the farthest
22.0 um. In the release run's ECO round at commit 26caf5e (record Release run of
the current flow, section Third start) 241 of 241 were moved, 49 more
than 10 um, the farthest ``hold12955`` at 23.4 um.

Nets stacked with a pin that lost its access
--------------------------------------------

Cause. The round's detailed route stops on a pin without an access point
(DRT-1231), also on nets it did not touch, and the stage's next attempt
destroys that net's wires. In the release run the attempts stopped on
``u_write_merger/age_head[1]``, then ``[5]`` and ``[3]``, each after about 25
minutes: seven ``age_head`` flops of one master stand in one column at
x = 160.434 um, and each attempt freed one of them.

Change (commit 9b3bf7f). Before the incremental route, the nets listed by
earlier attempts are widened to the nets (at most eight pins, no clock) of
every cell of the same master in the same column within 5 um of a listed
sequential load. On the release run's routed top, the first listed net
widened to 16.

Clock leaves that span the arm
------------------------------

Cause. The whole run's clock slew miss (196.8 ps at TT against 60 ps) was all
on one leaf, ``clkbuf_2_0_0_htree_tap_se_regs``: a BUFx12f at (169.1, 129.1)
um driving twelve flops over 86.7 um.

Change (commit 26caf5e). Before repair, a leaf net whose driver and flops
span more than 80 um (half-perimeter) is split: the half of its flops farther
from the buffer gets a copy of the buffer at its centre, on the buffer's own
input net, so that no level is added; each part is split again while it
spans more. On the routed top three leaves split, with three copies.

Bank cell of the top's GDS
--------------------------

Cause. The top's GDS was merged by the flow's KLayout step with the bank's GDS
among its additional layouts. That merge drew every standard cell of the bank
twice (once from the top's cell library, once from the bank's GDS) and gave
the bank's ``VIA45_1_2_58_58`` the top's cell of that name, whose M4 enclosure
is 480 x 384 nm against the bank's 416 x 96 nm. On the release run's GDS the
bank cell differed from the bank's own GDS on M4 in 9,963 polygons.

Change (commit aee8524). The top's GDS is merged with the standard cells
alone (the bank cell left empty), and ``flow/scripts/merge_block_gds.py``
then reads the bank's GDS into it, renaming each cell that both layouts name
alike but draw differently. A flattened XOR of the bank cell in the new
merge against the bank's own GDS found no layer that differs. The script
stops with status 1 when the top's bank cell is not empty, which was seen
on the release run's old GDS.

The constant miss ID bit
------------------------

Cause. The PRQ has 24 entries and a 5-bit index, and the bank drives
``miss_id[5]`` from a tie cell; its timing views have no arc from that pin, so
the four registers ``u_miss_arbiter/g_held[*].id_q[5]`` were timed in no mode
(sign-off's ``constrained`` check).

Change (commit 03ae032, ``constraints/yambio_tl1/interface.sdc``): case
analysis 0 on every bank's ``miss_id[5]``, in every mode. The bench's L2 model
fails any miss ID with an index of 24 or more, so the constant is also checked
in every top bench run. On the release run's final database ``check_setup``
listed the four registers without the constraint and none with it.

Not run
-------

No whole sign-off run, own check or clock record has read any of these
changes. The release run's third start is the only flow run that did (all
but the constant), and it was stopped by the loss of the machine.
