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
not met there. Section Top handshake registers below gives the RTL change
that meets it.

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

Top handshake registers
-----------------------

The top's registers that drive ``breq_valid``, ``bresp_ready``,
``miss_ready`` and ``fill_valid`` were reset from ``reset``, the same
register as the control behind them. That register is high from the edge two
before E0, but a flop reset from it is low only from the next edge. In that
cycle the handshakes still held their values, and a transfer could pass at the
edge before E0, which resets the control. The RTL now resets
these 16 flops from ``bank_port_reset``, a flop in the reset block that
samples ``~rst_n | hold``. It rises one edge before ``reset`` and falls at the
same edge, so the handshakes are low in every cycle that ends in an edge which
resets either side. The flop drives only the reset terms of those 16 flops,
and their next-state logic is unchanged.

The rule is now an assertion in ``yambio_tl1`` under ``ifndef SYNTHESIS``. At
every edge where ``reset`` is high or a bank's ``breq_ready`` is low, none of
that bank's four handshakes may complete. The top's bench cannot see the
fault at the block's ports. On the RTL of commit 6320b96 with only the
assertion added, built outside the repository with the bench's own Verilator
command, the assertion fails in the reset run and in both random runs::

    [298000] %Error: yambio_tl1.sv:498: Assertion failed in tl1_tb.dut.unnamedblk1: 'assert' failed.
    [2902000] %Error: yambio_tl1.sv:497: Assertion failed in tl1_tb.dut.unnamedblk1: 'assert' failed.

Line 498 is the response handshake and line 497 the request handshake. With
the change (commit afce45a) the same build command passes all three runs, and the
sign-off run below passes every bench run with the assertion compiled in.
Both top runs used ``signoff run signoff/yambio_tl1.toml --only
lock,design,bench,coverage,mutants -j 4``, the one before at commit 6320b96
in a scratch clone, the one after at commit afce45a (``--out
build/signoff/rst-top``)::

    PASS  bench        16 of 16 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 216 s
    figures: bench_hit_quads_per_cycle=1 bench_hit_latency_cycles=12 bench_cycles=3708

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6320b96)
     - After (afce45a)
   * - workload hit latency, cycles
     - 12
     - 12
   * - workload hits per cycle
     - 1.0
     - 1.0
   * - top mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top coverage, lines
     - 99.76% (841 of 843)
     - 99.77% (862 of 864)
   * - top coverage, branches
     - 98.25% (337 of 343)
     - 98.32% (351 of 357)
   * - cycles of the top's ``reset`` run
     - 4,299
     - 4,299
   * - bank mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - bank mutants by the bank's own bench alone
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - bank coverage, lines and branches
     - 100%, 97.54%
     - 100%, 97.54%

The bank's runs used ``signoff run signoff/tl1_bank.toml`` with the same
options (``--out build/signoff/rst-bank`` after). The bank's survivor is the
fill buffer's tag register loading on every cycle, as before. The mutant draw
was the same before and after at both levels, and no mutant fell on the new
flop. The new lines in the top's coverage counts include the assertion.
``make cases-check xcheck`` passed at commit afce45a::

    XCHECK PASS: control outputs known for 384 cycles after reset, 5 texel transfers, 6 misses, 6 fills, safety_flag 1

No timing was run on the change. The handshake flops now take their reset
from one flop with a fanout of 16 instead of the top's reset net, and their
next-state logic is unchanged, so we expect no longer path into them. The
top's physical flow has to be rerun from synthesis to show it. The assertion
was not part of a gate-level run and is not proven formally.

Not checked
-----------

Gate-level simulation was not run. The bank bench's new checks start only once
the first reset has acted, and its ``reset`` and ``scrub`` runs passed from
random starts in a scratch Verilator build (``+verilator+rand+reset+2``, seeds 1 to 5), not in
``signoff`` gatesim. The scrubber bounds of the specification are checked only
at the places the RTL gives. ``make cases-check`` and ``make xcheck`` passed;
the rest of ``make ci`` was not run.
