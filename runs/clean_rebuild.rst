Clean rebuild by make signoff
=============================

``make -j2 signoff`` rebuilt both levels from a fresh clone of commit 49c9de4
to GDS and hand-off views, and ran the bank's whole sign-off run, the scan
shift simulation, the own checks and the clock record. It skipped the top's
whole run, because ``signoff-top`` depended on ``signoff-bank``, which fails
while the bank is not signed off::

    make[1]: Target 'signoff-top' not remade because of errors.

Commit 391578a runs the two levels' runs one after the other instead, and
``make signoff-top`` at that commit, in the same clone and environment, ran
the top's whole run on the databases already built (no stage was redone, since
no stage input changed).

Then ``make signoff SIGNOFF_JOBS=6`` at commit 1b864fc, in the same clone and
environment, ran every step of the fixed recipe on those databases from 09:32
to 10:27, with no flow stage redone: both scan shift simulations (SCAN PASS),
the bank's whole run (SIGNOFF OPEN, 21 passed), the top's (SIGNOFF OPEN, 21
passed), the own checks (19 passed, 21 failed, the same results as below) and
the clock record (unchanged). It exits with an error, as it must while checks
fail. It ran with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, on 8 threads a stage, and
the clone started with no ``build/`` folder. Compared with the first pass, the
bank's RTL now judges its assertions only after reset has acted, the top's
rail stacks have a cut pitch, gated clock nets spread over more than two sink
clusters get a tree of their own, and the banks' constant ``miss_id[5]`` has a
listed crossing (runs: RTL freeze, and the commits between 555e8f5 and
1444b4a). The commits after 1444b4a change only documents.

Two earlier clean runs did not finish. One of commit 57f4cbb was stopped at
the top's tree stage, because that commit sent every gated net wider than one
cluster (105 of 133) to the tree builder, and a probe of the tree stage on the
first-pass placement read 680 ps of insertion and -181 ps of setup with it
(623 ps and -92 ps at two clusters' span). One of commit 1444b4a reached the
top's fifth detailed-route iteration (10,690 violations) when its machine was
replaced, and its databases were lost with it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Start
     - End
   * - bank
     - synthesis to detailed placement
     - 05:36
     - 05:40
   * - bank
     - clock tree, global route
     - 05:40
     - 05:47
   * - bank
     - detailed route
     - 05:47
     - 06:10
   * - bank
     - final stage, GDS and views
     - 06:10
     - 06:11
   * - bank
     - whole signoff run
     - 06:11
     - 06:20
   * - top
     - synthesis to detailed placement
     - 06:11
     - 06:19
   * - top
     - clock tree
     - 06:19
     - 06:28
   * - top
     - global route (35 congestion iterations) and repair
     - 06:28
     - 07:56
   * - top
     - detailed route (capped)
     - 07:56
     - 08:50
   * - top
     - final stage, GDS and views
     - 08:50
     - 08:52
   * - both
     - own checks and clock record
     - 08:52
     - 09:00
   * - top
     - whole signoff run, by ``make signoff-top`` at commit 391578a
     - 09:04
     - 09:28

Bank
----

The bank's whole run inside ``make signoff`` reads SIGNOFF FAIL with 20
checks passed, because it records nothing and its record check compared the
new figures with the first pass's (setup slack -26.5 ps, recorded as
-67.5 ps). Run again with ``--record`` in the working tree at commit 4cd3e4e,
which adds a bench of the bank at its own ports, on the same database, it
reads SIGNOFF OPEN with 21 checks passed. Open: routing, DRC, LVS, slack,
clocks and electrical, each a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Clean rebuild
   * - setup, func and capture, SS
     - -67.5 ps (29 endpoints)
     - -26.5 ps (31 endpoints, TNS -279.4 ps)
   * - setup, FF
     - +99.6 ps
     - +100.9 ps
   * - hold, SS and FF
     - -26.9 ps and -38.4 ps
     - -14.1 ps and -28.6 ps (53 endpoints at FF)
   * - DRC markers
     - 10,182
     - 10,056
   * - detailed router faults, global-route overflow
     - 1, 0
     - 2, 0
   * - cells at synthesis, routed
     - 22,208, 26,080
     - 22,234, 26,080
   * - static IR, VDD and VSS
     - 0.61%, 0.64%
     - 0.65%, 0.57%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Top
---

The top routed with no global-route overflow after 35 congestion
iterations (667,593 um), and the detailed router stopped at its cap with 5,438
violations, 2,390 of them shorts, in the spine. Its whole run in the clone
reads SIGNOFF FAIL with 20 checks passed, failed on levels (the bank's run in
the clone says FAIL, for the record reason above) and record. Run again with
``--record`` in the working tree at commit 391578a on the same database, it
reads SIGNOFF OPEN with 21 checks passed. Open: routing, IR, DRC, LVS, slack,
clocks, electrical and levels. Gate-level simulation and crossings pass now,
and the rail stacks' cut pitch took V6.S.1-2-3 from 15,625 markers to one.

Setup is much worse than in the first pass. The worst paths run over long
nets in the spine that detailed routing left on M2 to M5 with detours, so one
stage costs up to 2.2 ns. In the flat check the worst path is the fill
router's broadcast of ``fill_data[176]`` to the four banks, one net of 155 fF
and 15.9 kOhm that takes 2,225 ps to reach u_bank1's input::

    160.10  329.84   83.81  833.45 v place4753/Y (BUFx3_ASAP7_75t_R)
      0.90  203.74 2225.39 3058.84 v u_bank1/hold4778/Y (HB4xp67_ASAP7_75t_R)

In the top's own run the worst path is a response buffer's read pointer
through the write merger to the ROB macros' write data, where a placement
buffer drives 111 fF (0.94 ns to the next gate). The repair after global
route had brought setup to -458 ps with global-route parasitics before the
incremental route, which then read -1,357 ps. These nets need layer
assignment to M6 and M7 or buffering along the spine, which is the next
closure step, not a rerun of this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Clean rebuild
   * - setup, func and capture, SS
     - -452.3 ps (1,149 endpoints, TNS -124.1 ns)
     - -1,601.5 ps (2,062 endpoints, TNS -1,107 ns)
   * - setup, FF
     - -104.1 ps
     - -1,170.0 ps (931 endpoints)
   * - hold, SS and FF
     - -95.3 ps and -142.9 ps
     - -81.7 ps and -118.4 ps (371 endpoints at FF)
   * - flat setup and hold, SS (make own-checks)
     - -636.0 ps and -95.3 ps
     - -1,775.3 ps and -81.7 ps
   * - global-route iterations, overflow
     - 28, 0
     - 35, 0
   * - detailed router violations at the cap
     - 6,757
     - 5,438
   * - DRC markers
     - 67,932
     - 51,603
   * - cells at synthesis, placed
     - 21,837, 28,715
     - 21,701, 28,689
   * - insertion, skew (make own-checks)
     - 796.8 ps, 302.5 ps
     - 781.6 ps, 299.8 ps
   * - tap spread at the taps' loads, at the tap outputs and bank pins (SS)
     - 61.0 ps, 19.5 ps
     - 76.5 ps, 26.0 ps
   * - hold buffers, SLVT share
     - 7.72%, 12.27%
     - 7.97%, 14.28%
   * - static IR, VDD and VSS
     - 6.13%, 5.90%
     - 6.13%, 5.90%

The clock record (runs: Clock record) and the own checks' figures come from
this run's databases, by its ``make own-checks`` and ``make clock-record``.
The worst hold across a bank boundary there is -13.9 ps at FF, from
``u_bank0/miss_tag[14]`` into the miss arbiter, against +0.4 ps in the first
pass.

What was not run: the detailed router's later iterations, any hold repair
after global route, and the ECO on the routed database, which is not written
yet.
