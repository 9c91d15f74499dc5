Scrubber place over a stop
==========================

The interface specification says that stopping and starting a scrubber keeps
its place. No bench held that. A fault that clears the scrubber's set
register on every cycle out of reset, instead of during reset, passed every
run of CI (``rtl/bank/tl1_bank_scrubber.sv``, condition of the ``next_set``
reset inverted). With it the scrubber goes back to set 0 whenever a slot is
not a scrub slot, which happens at every stop and at every request for the
bank. Every window of the top's bench either waited long enough for all 64
sets to be walked without a break, or had to pass a set no further than 17
sets from set 0, so a scrubber that starts over still passed it.

Test
----

The reset case of the top's bench now ends with one more round. It resets the
block, stops the four scrubbers, fills the four ways of set 48 in bank 2,
holds the fill of a fifth line of that set, and injects a parity fault into
way 2 after the fifth line's lookup has gone by. Bank 2 then gets five
windows of 16 sets, each opened and closed by scrubber control packets 17
cycles apart with nothing else for the bank between them. By the
specification's bound each window walks at least 16 sets, so the five walk at
least 80 and pass set 48 from wherever the scrubber stood. The held fill then
takes the cleared way 2, and the line in way 0 still hits. A scrubber that
starts over at each stop checks only sets 0 to about 16 in each window, the
tree evicts way 0 and the bench counts one L2 request more than the model.
The model is told by a flag on the last closing packet that the scrubber has
passed set 48.

Only bank 2 takes the windows. With the fill held, the quad waits at the ROB
head, and a configuration packet waits while 16 earlier ones have not left
it. A first version with windows in all four banks (40 packets) stopped the
bench there (``watchdog: test reset still running after 150000 cycles``),
and a second without a held fill passed with the fault, because the fifth
line's own lookup found the parity error and cleared the way before its fill.

Runs
----

With the fault written into a scratch copy of the RTL outside the repository,
``signoff run signoff/yambio_tl1.toml --only bench``::

    before (cases of commit cd0b6a8):  PASS  bench        16 of 16 items passed, 18 s
    after (cases of commit f3aff5d):   FAIL  bench        15 of 16 items passed, 16 s
            fail run/test=reset: BENCH FAIL cycle 5869: record 829: 1 L2 requests since
            the last sync, expected 0, after: NOTE cycle 5814: line 0008840c2 requested
            again, ID 80

``make function-ci`` on the design as it is, at commit f3aff5d, passed both
levels in 5 min 36 s (``-j 8``).

.. list-table::
   :header-rows: 1

   * - Figure
     - At commit f3aff5d
     - Last recorded before
   * - top mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (commit e378de5)
   * - top coverage, lines and branches
     - 99.78%, 98.44%
     - 99.78%, 98.44% (release 1.1 whole run)
   * - bank mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (commit ff72134)
   * - bank coverage, lines and branches
     - 100%, 97.54%
     - 100%, 97.5% (release 1.1 whole run)
   * - cycles of the top's ``reset`` run
     - 11,801
     - 11,484 (``--only lock,design,bench`` at commit cd0b6a8)

The mutant draw does not include this fault, so the mutant figures do not
change, and the survivors are the ones the README lists.

Not checked
-----------

The bank's own bench still passes with the fault: its ``scrub`` run passed
in a ``signoff run signoff/tl1_bank.toml --only coverage`` of the scratch
copy, which failed only on the top-level bench's ``reset`` run. The bank's
sign-off catches the fault through that top-level run. Only bank 2 and one
set are tested for the place over a stop. No layout stage was run.
