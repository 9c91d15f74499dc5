Runs
====

Every run of the flow that decided something, in order. Slack is setup at
the slow corner in the ``func`` mode, 5% OCV (10% on the SRAM macros) and 27
ps of setup uncertainty, with ideal clocks before the clock tree and
propagated clocks from it on; after detailed routing the figures come from
extracted parasitics. Hold is the worst hold slack at the stage. Figures that rest on the fakeram and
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
   * - fences over 16 um channels, tree stage with macro clock buffers
     - bank
     - global route
     -
     -
     -
     - 28,635
     -
     -
     - Bank clock tree and global-route congestion
   * - 24 um channels, soft blockages
     - bank
     - global route
     -
     -
     -
     - 10,791
     -
     -
     - Bank clock tree and global-route congestion
   * - 24 um channels, fences
     - bank
     - global route
     -
     -
     -
     - 3,446
     -
     -
     - Bank clock tree and global-route congestion
   * - the same, density 0.45
     - bank
     - global route
     -
     -
     -
     - 689
     -
     -
     - Bank clock tree and global-route congestion
   * - the same, layer adjustment 0.15
     - bank
     - global route
     -
     -
     -
     - 60 (net clk)
     -
     -
     - Bank clock tree and global-route congestion
   * - clock pin in a channel, routed
     - bank
     - detailed route
     - -67.5
     - -212.9
     - -47.4
     - 0
     - 1 (router); signoff drc fails
     - 4,034
     - Bank clock tree and global-route congestion
   * - miss arbiter output queue, bank views from the routed bank
     - top
     - detailed placement
     - -30.2
     - -121.8
     - +0.5
     -
     -
     - 3,958
     - this table
   * - H-tree stage on the routed bank's views
     - top
     - clock tree
     - -104.0
     - -5,790.8
     - +4.5
     -
     -
     -
     - Top-level clock tree
   * - global route, 0.15 on M2 to M5, 0.05 on M6 and M7
     - top
     - global route
     - -408.7
     - -167,572
     - -204.9
     - 0
     -
     -
     - Top global route and clock routing
   * - detailed route with straight clock guides, six iterations, then the final stage
     - top
     - final
     - -452.3
     - -127,771
     - -147.1
     -
     - 6,757 (router)
     -
     - Top global route and clock routing
   * - clean rebuild by ``make signoff``, commit 49c9de4
     - bank
     - final
     - -26.5
     - -279.4
     - -28.6
     - 0
     - 10,056
     - 4,029
     - Clean rebuild by make signoff
   * - clean rebuild by ``make signoff``, commit 49c9de4
     - top
     - final
     - -1,601.5
     - -1,107,000
     - -118.4
     - 0
     - 51,603 (5,438 router)
     - 4,615
     - Clean rebuild by make signoff
   * - ROB side queue, clock gates, head copy in the merger, commit 9a18b2f
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 2,684
     - Top RTL changes after the freeze
   * - bench, coverage and mutants, commit d526ac2
     - bank
     - RTL
     -
     -
     -
     -
     -
     -
     - Scrubber start set and bank reset outputs
   * - bench, coverage and mutants, commit d526ac2
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - Scrubber start set and bank reset outputs
   * - bench, coverage and mutants, commit afce45a
     - bank
     - RTL
     -
     -
     -
     -
     -
     -
     - Scrubber start set and bank reset outputs
   * - bench, coverage and mutants, commit afce45a
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - Scrubber start set and bank reset outputs
   * - top grid rebuilt on the clean rebuild's routed database, ir check
       1.21% VDD and 1.13% VSS
     - top
     - grid (scratch)
     -
     -
     -
     - 0
     -
     -
     - Top static IR drop
   * - review of the top RTL changes, bench, coverage and mutants, commit
       ff3f64c
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - Review of the top RTL changes
   * - final stage writes the layout before extraction, on the clean rebuild's route
     - bank
     - final
     - -26.5
     - -279.4
     - -28.6
     - 0
     - 0 beyond stock; routing check 2
     -
     - Bank layout fixes, clock tree and the ECO on the routed database
   * - first ECO stage on the clean rebuild's route
     - bank
     - ECO and final
     - -102.3
     -
     - -1.4
     -
     -
     -
     - Bank layout fixes, clock tree and the ECO on the routed database
   * - ECO keeping flavor swaps' wires, same route
     - bank
     - ECO and final
     - -34.7
     -
     - -6.5
     -
     -
     -
     - Bank layout fixes, clock tree and the ECO on the routed database
   * - flops off branch nets, gate moves both ways, sized port buffers, ECO stage
     - bank
     - final
     - -28.3
     - -322.5
     - -13.5
     - 0
     - 0 beyond stock; router 0
     - 4,089
     - Bank layout fixes, clock tree and the ECO on the routed database
   * - regions from the data flow (ROB region 136 um, response regions 66 um), commit 87cf872
     - top
     - detailed placement
     - -72.2
     - -197.7
     - +3.1
     -
     -
     - 3,569.7
     - Top regions from the data flow
   * - same
     - top
     - clock tree
     - -111.8
     - -55,917
     - +5.0
     -
     -
     -
     - Top regions from the data flow
   * - same, global route with 0.25 on every layer, 10 iterations
     - top
     - global route (failed)
     -
     -
     -
     - 10,564
     -
     -
     - Top regions from the data flow
   * - same, global route with 0.15 on M2-M5 and 0.05 on M6-M7, commit eec215f
     - top
     - global route (failed)
     -
     -
     -
     - 2,707
     -
     -
     - Top regions from the data flow
   * - tree stage with far flops on own buffers, early leaves padded, repeaters
       over 80 um, fence reach 20 um, commit 9c3f3ac
     - bank
     - clock tree
     - +2.0
     - 0
     - +9.8
     -
     -
     - 10,150 (design area)
     - Bank tree stage, repeaters and fence reach
   * - same
     - bank
     - global route
     - -46.0
     - -46.0
     - -83.9
     - 0
     -
     - 10,157 (design area)
     - Bank tree stage, repeaters and fence reach
   * - same, detailed route stopped in its 43rd iteration
     - bank
     - detailed route (stopped)
     -
     -
     -
     -
     - 2 (router)
     -
     - Bank tree stage, repeaters and fence reach
   * - regions, same placement, 40 congestion iterations (scratch)
     - top
     - global route (failed)
     - 
     - 
     - 
     - 328
     -
     - 
     - Top global route on the regions
   * - regions run A: north responses to the ring, miss arbiter in the north ring, merge 90 um, ROB 150 um, density 0.65 (scratch)
     - top
     - global route (failed)
     - -210.4 (tree)
     - 
     - 
     - 3,887
     -
     - 
     - Top global route on the regions
   * - regions run B: miss arbiter above the north responses, merge 50 um, ROB 142 um, density 0.75 (scratch)
     - top
     - global route (failed)
     - -116.0 (tree)
     - 
     - 
     - 2,823
     -
     - 
     - Top global route on the regions
   * - regions run C: as B with the miss arbiter in the north ring (scratch)
     - top
     - global route (failed)
     - -77.6 (tree)
     - 
     - -42.2
     - 5,737
     -
     - 
     - Top global route on the regions
   * - regions run D: as C at density 0.70 (scratch)
     - top
     - global route (failed)
     - -71.1 (tree)
     - 
     - +6.7
     - 2,797
     -
     - 
     - Top global route on the regions
   * - run D with the scan pins on the whole south edge, commit 4905a3c
     - top
     - detailed placement
     - -55.8
     - -268.0
     - +2.7
     - 
     -
     - 3,636.0
     - Top global route on the regions
   * - same
     - top
     - clock tree
     - -139.1
     - -88,327
     - -9.5
     - 
     -
     - 
     - Top global route on the regions
   * - same, global route passing its overflow on, repair without buffer removal
     - top
     - global route (failed, EST-0005)
     - -530.3
     - -156,738
     - 
     - 2,350
     -
     - 
     - Top global route on the regions
   * - top, new floorplan on the routed bank's views (release clone, commit 1f327fe)
     - top
     - detailed placement
     - -12.8
     - -28.5
     - +2.2
     -
     -
     - 3,595.8
     - Top miss arbiter in the east arm and channel taps
   * - same
     - top
     - clock tree
     - -105.8
     -
     - +8.3
     -
     -
     -
     - Top miss arbiter in the east arm and channel taps
   * - same
     - top
     - global route
     - -351.8
     - -129,425
     - -110.9
     - 2,558
     -
     -
     - Top miss arbiter in the east arm and channel taps
   * - bank, tree stage of commit 9c3f3ac, ECO stage of commit 293ac4f (release clone)
     - bank
     - whole sign-off run
     - -72.0
     - -1,827
     - +2.6
     - 0
     - 0 (one router violation)
     - 4,152.0
     - Bank tree stage, repeaters and fence reach
   * - bank, ECO stage moving hold repair's delay cells to their loads (scratch, not taken)
     - bank
     - ECO and final stage, partial sign-off run
     - -133.9
     - -2,959
     - -0.4
     - 0
     - 0 (one router violation)
     -
     - Bank tree stage, repeaters and fence reach
   * - miss arbiter in the east arm (scratch bank views)
     - top
     - detailed placement
     - +6.0
     - 0
     - -17.7
     -
     -
     - 3,607.7
     - Top miss arbiter in the east arm and channel taps
   * - same, tree stage of commit 4905a3c
     - top
     - clock tree
     - -184.1
     - -101,442
     - -8.0
     -
     -
     -
     - Top miss arbiter in the east arm and channel taps
   * - same, global route and repair, full reroute after antenna repair
     - top
     - global route
     - -345.1 (-286.3 after repair)
     - -201,511
     - -123.7
     - 2,149 (5,194 after the reroute)
     -
     -
     - Top miss arbiter in the east arm and channel taps
   * - same placement, channel taps in the outer and side rings from the column buffers
     - top
     - clock tree
     - -107.6
     - -70,233
     - -9.8
     -
     -
     -
     - Top miss arbiter in the east arm and channel taps
   * - same, free-running branches rooted at their leaf buffers
     - top
     - clock tree
     - -72.2
     - -43,173
     - +5.0
     -
     -
     -
     - Top miss arbiter in the east arm and channel taps
   * - release clone, old floorplan, detailed route of the global-route database (stopped)
     - top
     - detailed route, first iteration
     -
     -
     -
     - 63,659 router violations
     -
     -
     - Top write merger in the vertical arm
   * - write merger in the vertical arm, placed (scratch, 4 threads)
     - top
     - detailed placement
     - -6.5 (+5.0 functional)
     - -8.9
     - +0.9
     - 1,527 at a first route without repair (5,429 for the old floorplan)
     -
     - 3,590.6
     - Top write merger in the vertical arm
   * - same, tree and global-route stages (scratch, 4 threads)
     - top
     - global route
     - -530.3 (-150.7 after repair)
     - -163,169
     - -168.1
     - 606
     -
     -
     - Top write merger in the vertical arm
   * - same, release clone (8 threads)
     - top
     - global route
     - -321.2 (-167.4 after repair)
     - -72,737
     - -48.5
     - 573
     -
     -
     - Top write merger in the vertical arm
   * - same, global-route stage routed again after repair_design (scratch, 8 threads)
     - top
     - global route
     - -231.5 (-123.6 after repair)
     - -97,383
     - -56.8
     - 573
     -
     -
     - Top write merger in the vertical arm
   * - same, release clone, detailed route (six iterations)
     - top
     - detailed route
     - -355.9 (extracted, at the ECO stage's start)
     - -130,790
     - -20.6
     - 30,096 router violations
     -
     -
     - Top write merger in the vertical arm
   * - second ECO round on the release clone's routed bank (scratch, 4 threads)
     - bank
     - ECO and final stage
     - -16.9
     - -236
     - +2.6
     - 0 (no router violation)
     -
     -
     - Bank tree stage, repeaters and fence reach
   * - closing ECO round on the second round's extraction (scratch, 3 threads)
     - bank
     - ECO and final stage
     - +7.5
     - 0
     - -1.4
     - 0 (no router violation)
     -
     -
     - Bank closing ECO rounds
   * - same, with the hold and skew check on its extraction, commit 9c15e65
     - bank
     - ECO and final stage
     - +7.8
     - 0
     - +7.7
     - 0 (no router violation)
     -
     -
     - Bank closing ECO rounds
   * - pin-access probe A, global route again with 0.15 on M2 to M5 (scratch, 3 threads)
     - top
     - detailed route, two iterations
     -
     -
     -
     - 3,427; 61,044 and 46,867 router violations
     -
     -
     - Top pin access in the channels
   * - probe B, 0.5 on M2 and 0.35 on M3 (scratch, 3 threads)
     - top
     - detailed route, two iterations
     -
     -
     -
     - 6,925; 40,843 and 26,252 router violations
     -
     -
     - Top pin access in the channels
   * - probe C, 0.65 on M2, 0.5 on M3, 0.3 on M4 (scratch, 3 threads)
     - top
     - detailed route, two iterations
     -
     -
     -
     - 31,738 and 16,430 router violations
     -
     -
     - Top pin access in the channels
   * - release clone, global-route stage with A, commit c261bc0
     - top
     - global route
     - -185.9
     - -42,173
     - -44.2
     - 651
     -
     -
     - Top pin access in the channels
   * - release clone, global-route stage with B, commit ac8f03b
     - top
     - global route
     - -270.3
     - -126,022
     - -53.4
     - 1,252
     -
     -
     - Top pin access in the channels
   * - same, detailed route (six iterations)
     - top
     - detailed route
     - -409.6 (extracted, at the ECO stage's start)
     - -163,080
     - -18.6
     - 14,022 router violations
     -
     -
     - Top pin access in the channels
   * - same with PLACE_DENSITY 0.63 (scratch, 3 threads)
     - top
     - detailed route, two iterations
     - -286.3 (end of the global-route stage)
     - -178,052
     - -38.3
     - 1,072; 31,670 and 17,689 router violations
     -
     -
     - Top pin access in the channels
   * - release clone, C and density 0.63 together, commit de2db80
     - top
     - global-route stage
     - -291.5
     - -129,387
     - -56.4
     - 2,595
     -
     -
     - Top pin access in the channels
   * - same, detailed route (six iterations)
     - top
     - detailed route
     - -349.4 (extracted, at the ECO round's start)
     - -169,286
     - -18.1
     - 2,852 router violations
     -
     -
     - Release run of the current flow
   * - same, ECO round with the wider legalizer search, commit 6e8409d
     - top
     - final stage
     - -1,007.4 (a hold buffer on ``l2_fill_data[69]`` driving 68.9 fF)
     - -178,869
     - -8.8
     - 5,537 router violations
     -
     -
     - Release run of the current flow
   * - same, whole run, clock record and own checks
     - top
     - whole run
     - -1,019.5 (flat -1,021.2)
     - -181,400
     - -16.4 (shift, FF)
     - 5,524 routing violations
     - 13,314
     - 4,542.6
     - Release run of the current flow
   * - release clone's flow with two cuts a rail via stack (scratch, 8 threads on 4 cores)
     - top
     - detailed route, three iterations
     - -309.8 (end of the global-route stage)
     - -130,281
     - -85.6
     - 1,933; 19,138, 4,702 and 4,025 router violations
     -
     -
     - Top rail via stacks
   * - rebuild on a new machine from synthesis, commit 03ae032 (bank stages)
     - bank
     - whole run and ``--release``
     - +7.8 (SS, sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0; no router violation after the hold round
     - pass
     - 4,156.3
     - Release run of the current flow
   * - same, carried to commit 4871f62 (two cuts a rail via stack) before the top's stages
     - top
     - tree stage
     - -120.3
     - -4,619
     - +7.7
     -
     -
     -
     - Release run of the current flow
   * - same, fourth start, commit 4871f62
     - top
     - global-route stage
     - -287.1
     - -123,707
     - -45.7
     - 2,031
     -
     -
     - Release run of the current flow
   * - same, detailed route (six iterations)
     - top
     - detailed route
     - -317.6 (extracted, at the ECO round's start)
     - -149,148
     - -26.1
     - 439 router violations
     -
     -
     - Release run of the current flow
   * - same, ECO round (second attempt), GDS merge fixed at commit a200d1d
     - top
     - whole run (``--record``)
     - -341.0 (SS, sign-off)
     - -158,100
     - -11.8 (FF, shift)
     - 2,183 routing violations, 74 LVS shorts
     - 179
     - 4,512.8
     - Release run of the current flow
   * - same, fifth start, commit 3e65c36: ECO round with setup repair by
       flavor swaps, slow wires split halfway, seven route iterations
     - top
     - whole run (``--record``)
     - -343.9 (SS, sign-off; TNS and hold better, route worse)
     - -128,400
     - -12.0 (FF, shift)
     - 4,009 routing violations, 64 LVS shorts
     - 399
     - 4,526.0
     - Release run of the current flow
   * - sixth start, a new machine, bank from synthesis (commits adaf259 and
       7538791)
     - bank
     - whole run (``--record``)
     - +7.8 (SS)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,156.3
     - Release run of the current flow
   * - same, fill router with an outstanding table (commit c1aff2c)
     - top
     - detailed placement
     - -125.0 (fill router, port paths)
     - -64,116
     - +2.0
     -
     -
     - 3,680.5
     - Stray fills for misses still in the top
   * - same, fill router comparing the arbiter's waiting IDs (commit 7538791)
     - top
     - detailed placement
     - -58.0 (``rst_n`` to ``l2_fill_ready``)
     - -248
     - +1.7
     -
     -
     - 3,624.0
     - Stray fills for misses still in the top
   * - same
     - top
     - tree stage
     - -129.95
     - -10,311
     - +9.2
     -
     -
     - 3,930.3
     - Release run of the current flow
   * - seventh start (commit f1da54f, the flow and RTL of commit 7538791)
     - top
     - global route
     - -368.7
     - -162,576
     - -85.9
     - 2,315
     -
     -
     - Release run of the current flow
   * - same
     - top
     - detailed route
     - -346.1 (extracted, at the ECO round's start)
     - -174,745
     - -18.7
     - 353 router violations
     -
     -
     - Release run of the current flow
   * - same
     - top
     - ECO round, stopped at its route's start (DRT-0218) in six attempts
     -
     -
     -
     -
     -
     -
     - Release run of the current flow
   * - eighth start (commit d9648f3, fill router deciding at the L2 port)
     - top
     - detailed placement
     - -20.2 (ROB entry pending bits)
     - -61
     -
     -
     -
     -
     - Stray fills held in the top
   * - same
     - top
     - tree stage
     - -94.6
     - -36,603
     - +6.7
     -
     -
     -
     - Release run of the current flow
   * - same
     - top
     - global route
     - -336.0
     - -168,227
     - -64.7
     - 2,413
     -
     -
     - Release run of the current flow
   * - same
     - top
     - detailed route
     -
     -
     -
     - 418 router violations
     -
     -
     - Release run of the current flow
   * - same, ECO round of commit 8207387
     - top
     - whole run
     - -400.0
     - -233,100
     - -29.7 (shift, FF)
     - 4,842 routing violations
     - 415
     - 4,593.3
     - Release run of the current flow
   * - bench, coverage and mutants, commit f3aff5d
     - bank
     - RTL
     -
     -
     -
     -
     -
     -
     - Scrubber place over a stop
   * - bench, coverage and mutants, commit f3aff5d
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - Scrubber place over a stop

The two rows for commit f3aff5d are ``make function-ci`` in the working tree
(``-j 8``), which builds no layout. They decided that the reset case's new
round, in which a scrubber must keep its place over every stop, passes at both
levels with the mutant and coverage figures unchanged.

The rows of the rebuild on a new machine come from ``make signoff`` in a new
release clone (fresh clone, empty HOME, 8 threads a stage); the bank's row is
its whole run with ``--record`` and ``signoff run --release -j 4``, the top's
the tree stage's own report with placement parasitics. In the fourth start
the top's rows are the global-route stage's own report, the ECO round's
reading of the route's extraction before its repair, and the whole run of
``make signoff-top`` at commit a200d1d. The fifth start's row is the whole run inside ``make signoff`` at
commit 3e65c36, which rebuilt only the top's ECO round and the stages after
it; release 1.0 is taken from it. In the sixth start the bank's row is its whole run at
commit 7538791 on stages built from synthesis at commit adaf259, the top's
placement rows are ``flow/scripts/report_timing.tcl`` in scratch sessions
on the release clone's ``3_3_detail.odb`` (func, SS, ideal clocks, placement
parasitics), and the tree stage's row is its own report. In the seventh start
the top's rows are the global-route stage's own report, the ECO round's
reading of the route's extraction before its repair, and the ECO round whose
route stopped on guides that did not join a net's pins. In the eighth start
the placement row is the last line of the placement stage's setup repair
(ideal clocks, placement parasitics, its start-point TNS), and the tree
stage's and global-route stage's rows are their own reports. The whole run's row
is ``signoff run signoff/yambio_tl1.toml --record`` inside ``make signoff``. Release 1.1 is taken from the databases
of that whole run.

The rows of the write merger in the vertical arm come from ``make top-check
top-report top-grt FLOW_THREADS=4`` in a scratch clone of commit a225d67 on
the release clone's routed bank, and from ``make signoff`` in the release
clone at commit a225d67 (8 threads a stage). The second ECO round's row is
the ECO stage's script run again without hold repair on a copy of the release
clone's ECO'd bank, then the final stage, and ``signoff run --only
timing,electrical,clocks,routing``; its hold is the FF corner's. The closing
round's row is ``make -o build/tl1_bank/5_4_eco_setup.odb FLOW_THREADS=3
bank-gds`` in a scratch clone with the release clone's bank databases, then
``signoff run --only slack,clocks,electrical,routing``; its hold is the FF
corner's.

The bank row of the release clone is ``signoff run signoff/tl1_bank.toml
--record`` there, on the databases that ``make handoff-bank`` built in a
fresh clone (empty ``HOME``, 8 threads a stage) of commit 4ea5387 carried on
to commit 72193d7; its figures stand in runs/signoff.csv.

The four rows of the miss arbiter in the east arm ran in a scratch clone of
commit 4ea5387 with the changes of commit db0593d, ``FLOW_THREADS=7``, on bank
views written from the bank's tree-stage database with placement parasitics;
the four tree-stage variants ran the stage script alone on the same placed
database with four threads.

The two rows for commit 05cfffb come from ``make ci`` followed by ``make bank-report
top-place top-report top-check CHECK_CI=1`` in a fresh clone, 1,264 s on 8
threads, and repeat the figures of the working tree exactly. Their cell
counts are 22,208 (bank) and 21,612 (top) at synthesis, and 22,672 and 23,364
after placement, taps not counted. SLVT is 0.4% of the bank's cells and 4.1%
of the top's.

The row for the miss arbiter's output queue comes from a fresh clone of the branch that adds the miss
arbiter's output queue and its tests: ``make ci`` (840 s) and then ``make
top-place top-report`` (254 s), with ``FLOW_THREADS=4`` and
``SIGNOFF_JOBS=4``. The placed top has 23,457 cells, 3.8% of them SLVT.

The bank rows from the tree stage on were run on 22 December with ``make
bank-grt`` in trial copies (4 threads) and with ``make bank-final bank-gds
bank-abstract`` in the working tree (8 threads), the last at commit 95e03af.
The last row is ``make top-place top-report`` on the views of that routed
bank, at the same commit: 23,630 cells, 4.2% SLVT, and its six worst
endpoints are the bank chains' ``scan_out`` ports in func mode.

The two top rows come from the working tree: the global route stage at commit
8c635a8 on the tree-stage database of commit 8feaff6, and the detailed route
and final stages at commits 7b88bdc and d7b8de0 on that global-route database
(8 threads). Slack there is the stages' own report over both corners, with
global-route parasitics and then extracted ones.

The synthesis row for commit 9a18b2f is ``make top-netlist FLOW_THREADS=4``
in the working tree: 17,813 cells against 21,701 at commit 2141cab, which
gave 3,265 um² of cells in the same target. No flow stage ran on it.

The grid row comes from scratch sessions on copies of the clean rebuild's
databases, at commit 0b52db4 of the grid script (two threads, one a global route): the grid rebuilt
in place on ``6_final.odb`` and judged by ``signoff run --only ir`` on a copy
of the top's configuration, and a global route of the tree-stage database
with the new grid. No flow stage was run.

The two clean-rebuild rows come from the whole sign-off runs of the databases
that ``make -j2 signoff`` built in a fresh clone of commit 49c9de4 (8 threads a
stage), recorded with ``--record`` in the working tree at commits 4cd3e4e
(bank) and 391578a (top). Their DRC is the sign-off deck's count.

The two rows for commit d526ac2 are ``signoff run --only
lock,design,bench,coverage,mutants -j 3`` in the working tree, which build no
layout. They decided that the top's bench catches every drawn mutant (30 of
30) and that the bank's outputs around a reset hold to the interface
specification. The row for commit ff3f64c is the same command with the
review's new bench rounds, and decided that they pass and that the new RTL
still catches every drawn mutant.

The two rows for commit afce45a are the same command with ``-j 4``. They
decided that resetting the top's bank handshake registers one edge earlier
passes every bench run, the new bank port assertion included, and keeps the workload
figures (hit latency 12 cycles, 1.0 hits per cycle).

The four rows of 23 December come from the working tree on 8 threads, judged
by ``signoff run --only`` (slack, clocks and electrical; routing, DRC and LVS)
and, for the last, by the whole run with ``--record`` at the commit that adds
its record.

The four rows of the top's regions come from ``make top-place top-check
top-report`` and then ``make top-grt`` in the working tree on 8 threads, with
the RTL of commit afce45a and the bank's views of the clean rebuild. Slack
there is the placement report's and the tree stage's, with placement
parasitics.

The three rows of commit 9c3f3ac come from ``make bank-gds bank-abstract
FLOW_THREADS=8`` in the working tree, which rebuilt the bank from synthesis
and was stopped in detailed route. Slack there is the stages' own report over
both corners with the flow's constraints. They decided that the PRQ and miss
queue paths of the bank's setup row have slack at global route. The bank's
sign-off figures are still those of the ECO'd database above.

The rows of the top's pin access come from the release clone (``make signoff``
in a fresh clone with an empty HOME, carried by ``git pull``, 8 threads a
stage, on the bank with both ECO rounds) and from scratch sessions on the
global-route database of the scratch clone of the record Top write merger in
the vertical arm (3 threads), where the global-route column gives the overflow
of a global route from scratch, then the router's violations.

The rows of the release run come from ``make signoff`` in the release clone
(record Release run of the current flow); slack there is the stages' own
report over both corners. The rail via row is ``make top-grt`` in a scratch
clone of commit de2db80 with the grid change alone, then the top's
detailed-route stage stopped after its third iteration.

Each record has a page of its own in this folder: Release run of the current
flow, Top ECO round, GDS merge and the constant miss ID bit, Top rail via stacks, Top pin access in the
channels, Bank closing ECO rounds, Top write merger in the
vertical arm, Top miss arbiter in the east arm and channel taps, Top global
route on the regions, Bank tree stage, repeaters and fence reach, Top regions from the data
flow, Bank layout fixes, clock tree and the ECO on the routed database, Bank
sizing by PRQ depth,
Bank placement and global-route congestion, Bank clock tree and global-route
congestion, Top-level placement, Top-level clock tree, Top global route and
clock routing, Clock record, RTL freeze, Own checks on bad inputs, Top cells
and the ROB write path, Top static IR drop, Clean rebuild by make signoff,
Top RTL changes after the freeze, Scrubber start set and bank reset outputs,
Review of the top RTL changes, Stray fills for misses still in the top, Stray fills held in the top, and Scrubber place over a stop. Top cells reads the first-pass top's
databases and reports, and ran no flow stage. Top static IR drop split the
drop on the first-pass databases and measured the new grid in scratch
sessions.
