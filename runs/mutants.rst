==================
Mutants survivors
==================

The mutants check of both levels passes its bars. The top's figures come
from the RTL and testbench of the working tree after commit ``23a1e9b``,
checked with ``signoff run`` on ``signoff/ofec_decoder.toml`` (lock, design,
bench, mutants and coverage). The engine's come from commit ``76b76af``
(``make mutants``). Each survivor of the first runs was answered with a
better test where the ports can show the change, and the rest are listed
here with the reason.

========  ==============================  =============================
level     all modules (bar 26 of 30)      control logic (bar 14 of 20)
========  ==============================  =============================
top       30 of 30                        17 of 20
engine    29 of 30                        18 of 20
========  ==============================  =============================

Tests added for survivors: status registers of every node read sixteen times
after the clean run with the ring clock 0.3% off ten core periods (a status
snapshot bit), a core reset shorter than one clock period with ``dm_ready``
checked low from the first edge after it (the reset synchronizer's second
stage, which shows only at that edge), a BIST pass aborted in its first core
cycles (the clear at an early abort), and blocks with two marked errors a
codeword whose flip counts are read from every engine (the engine's status
count and the status acknowledge synchronizer).

Survivors that remain:

=======  ===========================================  =====================================
level    mutant                                       why no port shows it
=======  ===========================================  =====================================
top      a collar's held write bit forced to 0 in     the extra read register load lands
         every cycle                                  in a step in which the crossbar never
                                                      selects that bank
top      output stage's local reset stuck inactive    engine 5's output registers are reset
                                                      first, so the stage only takes zeros
engine   status settle counter bit 2 inverted         the 64-cycle pause is unchanged; a
                                                      snapshot can take a core value up to
                                                      4 ns newer, within the status age
                                                      that the interface allows
engine   collar access enable kept through reset      a stale read after reset is never
                                                      selected by the crossbar
engine   slot 1 count not reset                       each slot count is reloaded before a
                                                      received block can use it
=======  ===========================================  =====================================

BIST controller's failure flag
==============================

The top's mutant that holds the BIST controller's selected failure at 0
(mutant 110 of the draw) needs a failing bank to show, which the design's
own bench cannot make. An extra RTL bench, ``tb/ofec_bist_fault_tb.sv``,
runs the BIST pass with a bank model that holds one bit stuck
(``tests/gate/bank_model.v`` with ``BANK_STUCK_BIT``) at three places:
engine 2, bank 7, row 53, bit 17 stuck at 1; engine 0, bank 0, row 0,
bit 0 stuck at 0; engine 5, bank 11, row 255, bit 63 stuck at 1. Each run
checks the status word against the engine, bank and row of its stuck cell.
It is listed under ``[[extra_bench]]`` of ``signoff/ofec_decoder.toml``.

A trial sign-off run with that entry (``--only design,bench,mutants``)
caught the mutant (``BENCH FAIL: status 00002, expected 3feee``), and the
top's control draw rose to 18 of 20; all modules stayed at 30 of 30.
Sign-off notes that an extra bench does not count at a release, so by the
design's own bench the figure stays 17 of 20 there.

The entry for the held write bit above was corrected from the mutated
netlist: the mutant forces the bit to 0 in every cycle rather than keeping
it through reset. Its reason stands.


Survivors read again
====================

The bench and mutants of both levels were run again on the RTL and bench of
commit ``2b44f0d`` (``--only lock,design,bench,mutants``, 3 threads): the
same five survivors came back with the same draw numbers (engine 17, 90 and
91, top 94 and 109), and no test was added, because none of them changes a
port in a way that the specification rules out.

- Engine 17 (settle counter bit 2 inverted) is not equivalent. The counter
  first reads all ones at the same count, so the pause after a core reset is
  the same. Once settled, the flipped bit makes the settled flag high only
  every fifth cycle, so a core-side load waits up to 4 core cycles longer. The
  ring side captures at the same edges and can return a status value made
  35 to 50 ns later. The snapshot age stays under about 57 ns against the
  interface's ten ring cycles (100 ns), so the specification allows both.
- Engine 90 (collar 5's access enable kept through reset) makes one extra
  read of bank 5 at a stale address after a reset or a BIST pass. The write
  enable is reset, so nothing is written, and the crossbar's reset select
  pipeline never selects that word. Sign-off's proof reads the bank pins as
  outputs once the macro is cut out, and its analysis of unused reads timed
  out at 15 s.
- Engine 91 (a slot count not reset) is reloaded with the incoming count at
  fill word 1023 of each block, before that block's drain sends it.
- Top 94 (collar 8's held write forced to 0) and top 109 (the output stage's
  reset stuck inactive) stand as in the table above.

A side-by-side simulation of the clean and mutated RTL on the same random
traffic, resets, BIST passes and ring reads (a probe, not kept in the
repository) saw no output differ for 90, 91, 94 and 109 over 3 to 6 million
cycles, and for 17 only the newer status values above. The probe also missed
four mutants that the bench catches (0, 10, 16 and 97), so it supports the
reasoning but proves nothing.

Weaknesses: the bench already has the twelve runs that sign-off allows, so a
new test must go inside an existing run; the 100 ns status age limit is loose
against the design's 57 ns, so faults in the status handshake's timing cannot
be caught at the ports.


BIST controller's end clear
===========================

A fault in the BIST controller's end clear, where the cycle count of the
state that clears the engines after a pass runs down instead of up
(``count - 1`` in place of ``count + 1``), passed every test of the
previous bench. The count then goes 0, 15, 14 and down to 7, so the end
clear lasts 10 cycles instead of 8, and busy falls and ``dm_ready`` rises 2
cycles late. At the ports this shows only as the length of the pass on
``dm_ready``: 15,443 cycles instead of 15,441. The bench's ``bist`` run
accepted any length from 15,360 to 15,465 cycles.

The ``bist`` run now requires exactly 15,441 cycles, the figure of the
integration notes (Duration) that the interface document now gives too.
The pass is synchronous to ``core_clk`` from the edge on which ``dm_ready``
falls, so the count needs no tolerance. With the fault put into
``rtl/ofec_bist_control.v`` by hand, the Verilator build of the bench fails
the run (``BENCH FAIL: BIST: dm_ready was low for 15443.0 cycles of a
complete pass, expected 15,441``), and on the RTL as committed it passes
with 15,441.0 cycles.

The same fault lengthens an aborted pass too, but no test can show it
there: from the fall of ``trst_n`` in mid-pass to the rise of ``dm_ready``
the bench's abort takes 13.6 cycles on the RTL and 15.6 with the fault, and
the interface document allows up to 16. That bound is not checked by the
bench.
