=========================
Own checks before routing
=========================

The project's own checks first ran on databases before routing (run
``own-p1``): the engine placed with the RTL of ``6d61fae`` and after the
clock tree with that of ``76b76af``, and the top placed and after its tree
on views of the placed engine (``grt-t2``). Routed figures replace these in
the route records.

=====================================  ===================================  ==============
check                                  figure                               verdict
=====================================  ===================================  ==============
four-state run of the top (RTL)        6,098 samples, no control output     pass
                                       unknown after reset
scan shift, engine netlist             16 chains of 347 to 348 flops shift  pass
                                       the pattern exactly
memory BIST, gate-level engines        clean banks pass; 4 stuck cells      pass
                                       reported at engine, bank and row
BIST power against the workload        23.9 mW against 96.0 mW of bank      pass
                                       accesses (2 mW a bank accessed
                                       every cycle)
engine utilization, after the tree     46.8% (cells, taps, banks)           fail, 48%
SLVT share, engine / top               11.6% / 7.4% of cells                pass, 28%
hold-buffer area, engine / top         6.0% / 10.1% after the tree          top fails, 8%
chains at the top (placed top)         2,118 to 2,119 cells, 0.05% apart    pass, 1%
scan wiring, engine / block            5.49% / 5.92% (estimated)            fail, 5%
channels between engines               8.64 um                              pass, 10 um
=====================================  ===================================  ==============

Each check also ran on its broken input and failed there: a four-state
run with one reset dropped, a netlist with one scan link cut and one with
a flop removed, a BIST run whose clean case hides a stuck cell, a BIST
schedule that tests all six engines at once (140.8 mW), a chain cut in the
database, an SLVT share forced to 100%, an engine moved 5 um up, and a
missing database.

The BIST power figures count 2 mW for each bank accessed in a cycle, as
the requirement's estimate does. The logic's own power (OpenROAD at TT
from a gate-level replay of engine 0) was 14.4 mW an engine in the workload
and 1.1 mW in a BIST pass, on the placed netlist without a clock tree.

Flat timing ran only on development netlists with estimated parasitics,
whose SPEF left 67 clock drivers of the top partly annotated, so its
figures are not recorded here.

Not run before routing: scan shift through the top's chains, flat timing
on routed netlists, the memory BIST with the top's netlist. The scan
simulation has no delays, so hold in shift is left to static timing.
