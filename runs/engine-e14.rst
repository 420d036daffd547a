===========================
Engine e14: far sinks moved
===========================

Run ``e14`` routes the engine with the tree finish of commit ``7d4edd2``
from the placement of ``e12`` (same RTL, synthesis and floorplan; the tree
step was run again). Besides the bank changes of ``e13g``
(``runs/engine-clock-banks.rst``), the tree finish now moves every register
that lies over 30 um from its leaf buffer onto the nearest leaf net under
the same gate, within 30 um and clocked within 25 ps of its old leaf, and
spreads clock drivers that stand within 2 um of each other beside the VDD
straps. In ``e12`` the three latest registers were such far sinks
(``collars[8].collar.mismatch`` at 597.7 ps, ``in_data[39]`` at 559.1 ps,
``bist_sequencer.check_read[2]`` at 548.0 ps, against a median of 430.8 ps
at SS); ``e14`` moved 56 registers, these three among them.

A first trial of the move without the 25 ps window (``e14a``, stopped at
global route) put 33 registers of the register tree on leaves of the gates'
tree, about 100 ps earlier, and collar 8's compare register then needed 9
delay buffers. A trial before that moved port registers only and left the
compare register on a split buffer 80 um from its leaf, with 105 ps of hold
at global route.

Global route
============

===============================  ==============  ==============
figure                           ``e12``         ``e14``
===============================  ==============  ==============
hold at repair start             710 endpoints   629 endpoints,
                                                 -78.5 ps,
                                                 -1,879 ps in all
hold buffers inserted            971             648
overflow                         0               0
detailed route violations        0               0
===============================  ==============  ==============

Sign-off, partial
=================

``signoff run signoff/ofec_engine.toml -D results=...`` on ``e14`` was
stopped after 1,234 s to free the machine; lock, design, size, structure,
placement, equiv, lvs, crossings, bench, grid, coverage, parasitics,
corners, macros, power, routing, constrained, exceptions and sdc passed.
Not run: ir, drc, gatesim, rtl, mutants, levels, goals and the rest.

=================================  ==============================  ==============================
check                              ``e12``                         ``e14``
=================================  ==============================  ==============================
setup, SS                          met                             -8.6 ps, 1 endpoint (clock
                                                                   gate ``_55518_/ENA``)
hold, FF                           -41.0 ps, 8 endpoints           -17.8 ps, 34 endpoints (bank
                                   (``in_data[39]``)               11's write data)
hold, SS                           -6.9 ps (bank 0's read data)    met
port registers over 50 ps          1 of 196, 123.6 ps              11 of 196, 54.1 ps at FF
                                                                   (``in_data[8]``)
clock pins over 60 ps, TT          5, 240.8 ps                     11, 143.6 ps
                                                                   (``collars[5]`` read data)
pins over 320 ps slew, SS          14, 0.628 ns                    9, 0.431 ns (a hold buffer)
=================================  ==============================  ==============================

Own checks (``scripts/layout_targets.tcl`` on ``e14``): utilization 48.8%,
SLVT 12.1% of cells, hold buffers 6.69% of cell area (``e12``: 7.89%),
scan wiring 5.31% (``e12``: 5.10%), fail.

What it leaves
==============

``e14`` removes the large misses of ``e12`` (hold at FF 41.0 to 17.8 ps,
the late port register 123.6 to 54.1 ps, slew 0.628 to 0.431 ns) but spreads
smaller ones over more places. The setup miss is on an enable of a clock
gate that the spreading step moved; bank 11's write-data hold at FF and
the port registers 3 to 4 ps over the limit are next. Its drop, drc and
flat timing are not measured, and the top has no views of it yet, so the
release pair stays ``e12`` with ``eco-t6b``.
