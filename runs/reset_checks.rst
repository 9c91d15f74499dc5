Scrubber start set and bank reset outputs
=========================================

Two reset behaviours were not held by any bench at the level where they
matter: the set at which a bank's scrubber starts after a reset, at the top,
and the bank's outputs in the cycle after the edge that samples its ``rst_n``
low. Both levels ran ``signoff run --only lock,design,bench,coverage,mutants
-j 3`` before the change, at commit 2141cab, and after it, at commit d526ac2.

Scrubber start set
------------------

The top's mutant run had one survivor::

    PASS  mutants      2 of 2 items passed, 295 s
            note: survivor 16 (all): rtl/bank/tl1_bank_scrubber.sv:32: u_bank1.reset_sync_n
            stuck at 1 as the condition of 'next_set <= '0;', in the logic of
            u_bank1.u_scrubber.next_set

With that fault the scrubber keeps its place over a reset. Every scrubber case
of the top's bench waited long enough for all 64 sets to be scrubbed, so the
start set never showed. The bank's bench already fails on it in its ``scrub``
run.

The reset case of the top's bench now ends with two rounds. Each resets the
block, stops the four scrubbers with the first four requests, fills set 12 of
every bank, holds the fill of a fifth line, injects a parity fault into way 2
and opens a window of 17 sets. If the window passes set 12 the held fill takes
way 2 and the line in way 0 still hits; if not, the fill evicts way 0 and the
bench counts one L2 request more than the model. A window of 15 sets closes
each round, so a scrubber that kept its place starts the second window at
least 32 sets after the first and misses set 12 in one of them. The interface
specification now bounds the scrubber's place after a reset and the sets that
a window checks, and the model takes the set that a window has passed from a
flag on the packet that stops it. A probe in a scratch simulation showed the
scrubbers stopped at sets 5 to 8 and each window at exactly 17 sets.

After the change the mutant fails the reset run::

    16,all,caught,test=reset,"rtl/bank/tl1_bank_scrubber.sv:32: u_bank1.reset_sync_n stuck at 1 ...

With the reset of the set counter removed in every bank of a copy of the RTL
outside the repository, the reset run fails in both rounds (``record 627: 2
L2 requests since the last sync, expected 0`` and the same at record 667).

Bank outputs around a reset
---------------------------

The bank registers ``rst_n`` once more before its logic sees it. Read from
``rtl/bank``, its logic still runs at the edge E0 that samples ``rst_n`` low,
so in the next cycle ``bresp_valid`` and ``miss_valid`` can be high and
``fill_ready`` and ``breq_credit`` too, while its reset is already asserted. A
transfer at the following edge would be lost. Inside the top this never
happens, because the top's registers that drive the bank's handshakes are
reset from the edge before E0. The interface specification now gives the
bank's outputs edge by edge (section Reset at the bank ports), and the bank
bench's ``reset`` run checks them: a valid never falls while its ready is low
and ``fill_ready`` falls only at an edge that takes a beat 1, the outputs are
low from E1 to R0, and after R1 ``fill_ready`` is high and the others low. The
run fails unless each output was high in the cycle after some reset edge::

    test reset: 5 reset edges, then high: bresp_valid 3, miss_valid 1, fill_ready 1, breq_credit 2

The check failed on three bad inputs outside the repository: a copy of the
RTL whose logic resets at E0 (``bresp_valid fell while bresp_ready was low``),
a copy with one more reset register (outputs high after a reset edge), and a
copy of the bench that expects ``fill_ready`` low after R1.

A scratch simulation of the top's bench with probes inside the design counted
transfers at the bank ports by the reset state of each side. No bank output
that was high in its late cycle met a ready or valid from the top. The other
way round, in the cycle after the top's own reset register rises, its four
handshake registers still hold their values, and the reset run passed 2
requests, 2 responses, 1 miss and 1 fill beat at the next edge between running
banks and top control being reset (the random runs passed 5 requests and 3
responses each). Nothing of them reaches the block's ports, but the rule that
no transfer is offered or accepted while the logic behind it is in reset is
not met there; meeting it needs an RTL change, and this task changed no RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2141cab)
     - After (d526ac2)
   * - top mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top coverage, lines and branches
     - 99.75%, 98.19%
     - 99.75%, 98.19%
   * - bank mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - bank mutants by the top's bench alone
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - bank coverage, lines and branches
     - 100%, 97.54%
     - 100%, 97.54%
   * - cycles of the top's ``reset`` run
     - 3,679
     - 4,299

The bank's survivor is unchanged: its fill buffer's tag register loading on
every cycle. The draw of mutants was the same before and after at both levels.

Not checked
-----------

Gate-level simulation was not run. The bank bench's new checks start only once
the first reset has acted, and its ``reset`` and ``scrub`` runs passed from
random starts in a scratch Verilator build (``+verilator+rand+reset+2``, seeds 1 to 5), not in
``signoff`` gatesim. The scrubber bounds of the specification are checked only
at the places the RTL gives. ``make cases-check`` and ``make xcheck`` passed;
the rest of ``make ci`` was not run.
