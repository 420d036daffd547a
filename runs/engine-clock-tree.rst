======================================
Engine clock tree and grid, second cut
======================================

The first route (``route-e8``) showed a clock skew of 161.5 ps inside the
engine and a static drop of 1.07% on VDD. These trials looked at both on placed
engines (8 test patterns) before the next route: ``cts-t1`` and ``ir-t1``
on the RTL of commit ``6d61fae``, ``cts-t2`` on that of ``76b76af`` with
the denser grid below. Figures are the flow's own, at SS with OCV, from
estimated parasitics.

Clock tree
==========

The engine has 41 clock gates, each driving one gated branch of 12 to 924
registers, and 482 free registers. Reading the arrival of every register's
clock pin after the tree step showed that the registers inside each gated
branch agree within 15 ps, while the branches' mean arrivals range from
305 to 483 ps. The two latest gates sit on leaves whose other sinks are
about 50 um away, and the banks hung on the gates' leaves had up to 80 um
of wire (280 ps of slew at their clock pins).

``cts_finish.tcl`` now runs after the tree step, in a session of its own.
It moves each late gate to the free net whose arrival fits best, puts delay
buffers (BUFx2) ahead of each early gate, and clocks each bank through a
BUFx12f beside the driver of the free net whose arrival comes 60 ps ahead
of the flops.

===========================  ==============  ==============  ============
run                          registers, SS   registers, FF   banks, SS
===========================  ==============  ==============  ============
``cts-t1`` stock tree        301 to 484 ps   155 to 282 ps   177 to 360
``cts-t2`` balanced          335 to 440 ps   171 to 253 ps   209 to 275
===========================  ==============  ==============  ============

``cts-t2`` is the step as committed in ``65709a1``, after timing repair. The
latest 135 registers (425 to 440 ps) are free flops below the trunk nets
that the moved gates and the banks' buffers now load. ``-balance_levels``
gave exactly the stock tree, and ``-no_insertion_delay`` spread the
registers and banks from 228 to 493 ps.

The estimator stopped with an inconsistent parasitics state (EST-0104)
when pins were moved in the database between two estimates inside the tree
step's session, and when a buffer went in right after a pin moved. Pins
now move through the timer's ``connect_pin`` and ``disconnect_pin``, and
buffers go in after a fresh estimate.

Grid
====

The flow's own static analysis of the placed engine at 69 mW (``ir-t1``)
read 7.1 mV of worst drop on VDD with M5 straps every 5.4 um and 3.5 mV
with straps every 2.7 um. With the denser straps, global routing left 221
gcells over capacity in the decoder's rows after 25 extra iterations, so
the straps went back to 5.4 um and the engine's IR drop stays open. At
5.4 um, nine gcells there still stayed one track over after 60 extra
iterations with the platform's 25% of tracks held back (none in
``route-e8``, whose repair had no slew margin). The router proposed 12%,
and the engine now holds back 20%. Whether the denser straps route with
that setting is not tried yet.

Route ``route-e9``
==================

The engine was then built again with the committed flow (grid at 5.4 um,
commit ``5ceb0fd``). On its placement the balancing converged in three
rounds (one gate moved, 30 delay buffers), and timing repair after the tree
left setup at 0 and hold at +0.6 ps at the estimate. Global routing with 20%
of the tracks held back found no overflow after its extra iterations (527
mm of wire), and its repair left setup at +0.8 ps and hold at +10.0 ps, with
309 hold buffers more. The placement and tree databases of this run were
made before a comment in the grid script changed; the date-based flow would
have built them again, with the same content, so they were kept.

Detailed routing took 1 h 44 min on 8 threads: its iterations left 13,485,
3,677, 2,992 and 158 violations, and the tenth none, with 451 mm of wire and
no antenna fault. The flow's own final report (extracted parasitics, SS,
the flow's constraint mode with BIST and scan paths all timed) reads:

====================================  ==================================
figure                                value
====================================  ==================================
worst setup slack                     -37.2 ps, TNS -59.1 ps
worst path                            ``collars[8].collar.read_data[27]``
                                      to ``collars[8].collar.mismatch``,
                                      the BIST compare
static drop, VDD / VSS                0.96% / 0.81% (flow's own)
utilization (cells, taps, banks)      47.3%, target 48%
hold buffers                          3,363 cells, 6.25% of cell area
SLVT share                            11.4% of cells
chains                                16 of 347 to 348 cells, 0.29%
scan wiring                           5.07% of routed length, target 5%
====================================  ==================================

On the routed engine's netlist, the scan shift run moves its pattern
exactly through all 16 chains, and the memory BIST hand-off run (the top's
RTL with six copies of the routed engine) passes clean banks and reports
all four injected stuck cells at their engine, bank and row.

A full ``signoff run signoff/ofec_engine.toml`` on this database (8 jobs)
passed lock, design, size, structure, placement, equiv, grid, crossings,
macros, bench, lvs, coverage, parasitics, corners, routing, constrained,
sdc, rtl, power, gatesim (24 of 24 runs, which all failed in ``route-e8``)
and drc, and failed these:

===========  ==================================================================
check        figure and cause
===========  ==================================================================
slack        setup -37.2 ps at SS in func and bist, ``collars[8]`` BIST compare
             (2 endpoints); hold -9.9 ps at SS to -14.4 ps at TT from
             ``scan_in[0]`` to ``win_out_data[19]``'s scan input (11 endpoints
             at FF, -77 ps in all)
clocks       port registers up to 73.5 ps from the mean (7 of 193, limit 50);
             clock slew 131 ps at TT at 26 pins in collar 5 (limit 60)
electrical   36 pins over 320 ps of slew at SS, worst 0.59 ns (431 in
             ``route-e8``)
===========  ==================================================================

The static drop is 0.79% on VDD and 0.76% on VSS (limit 0.6%, 1.07% in
``route-e8``), exceptions pass, and record has no row in runs/signoff.csv
yet. Verdict: SIGNOFF FAIL, with 23 checks passed, slack, clocks,
electrical and record failed and ir open. Setup at scan_out, which failed
by 1.5 ns in ``route-e8``, and the clock-gate enable miss are gone.

The routed engine is ``runs/ofec_engine_routed.png`` (banks in mirrored
pairs along the upstream edge, logic above).

Not checked
===========

The trials used estimated parasitics and the flow's activity, not
sign-off's.
