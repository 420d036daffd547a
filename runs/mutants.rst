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
top      a collar's held write bit keeps its value    the extra read register load lands
         through reset                                in a step in which the crossbar never
                                                      selects that bank
top      output stage's local reset stuck inactive    engine 5's output registers are reset
                                                      first, so the stage only takes zeros
top      BIST controller's selected failure stuck     needs a failing bank, which the bench
         at 0                                         cannot make; the gate-level BIST run
                                                      of tests/gate injects stuck cells and
                                                      reads the failure, outside the draw
engine   status settle counter bit 2 inverted         the counter reaches all ones on the
                                                      same cycle (equivalent)
engine   collar access enable kept through reset      a stale read after reset is never
                                                      selected by the crossbar
engine   slot 1 count not reset                       each slot count is reloaded before a
                                                      received block can use it
=======  ===========================================  =====================================
