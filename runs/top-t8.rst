=====================================
Top t8: M7 edge bands and the ECO
=====================================

``route-t8`` and ``eco-t8`` take ``route-t7``'s placement and clock tree
(``runs/top-t7.rst``), on the views of the routed engine ``e15``, through
global route, detailed route and the post-route ECO again, with two
changes of commit ``7a223a9`` and the one after it.

The M6 short at engine 0's edge
===============================

Sign-off's routing rules read one short in ``route-t7``: ``net4402`` came
down M7 on the track 0.224 um inside engine 0's left edge and dropped to
M6 there, and the M6 pad of that via overlapped the floorplan's M6
obstruction, which starts 0.2 um inside each engine's edge, by 51 nm
(``drt::check_drc`` on the flow's own ``6_final.odb`` finds the same
marker). Neither the flow's router nor the ECO's router cleared it.

Fix (``flow/ofec_decoder/pre_global_route.tcl``): after the grid, an M7
obstruction 0.15 to 0.32 um inside each engine's left and right edges,
the engine's full height (12 bands), covers the M7 tracks whose vias
would land on or beside the M6 obstruction's edge. No M7 strap lies in
a band, so the grid is unchanged. The next free track lands its M6 pad
0.077 um clear of the obstruction.

The ECO's port budgets
======================

The SDC measures the registers' mean clock arrival as it is read, and its
port budgets count from that mean. Both ECO stages read the SDC before
the routed parasitics, so their budgets followed the flow's estimates:
``eco-t7``'s first reading of hold was -35.8 ps where sign-off read
+2.4 ps, and its repair added 117 hold buffers against that reading.
With the SDC read after the parasitics, ``eco-t8``'s first reading was
setup +33.7 ps and hold -0.9 ps.

Runs
====

======================================  =====================================
figure                                  ``route-t8`` / ``eco-t8``
======================================  =====================================
detailed route (6 threads)              0 violations, 33 min, 151,200 um
ECO edits (8 threads)                   8 clock leaves split, 23 slew
                                        buffers, 136 hold buffers (margin
                                        10 ps, after the leaf splits read
                                        -8.0 ps); 261 cells added, 12
                                        resized, 199 moved
ECO routing                             every signal wire again, 0
                                        violations, 26 min, 151,672 um
ECO closing reading (own extraction)    setup +31.2 ps, hold +7.4 ps
======================================  =====================================

Sign-off (``signoff run signoff/ofec_decoder.toml --only`` every check
but drc, ``-j 6``, on ``eco-t8`` and ``e15``'s views and GDS):
``SIGNOFF FAIL ofec_decoder``, 24 checks pass. ``routing``, ``clocks``
and ``electrical`` fail only because their pending rows (``route-t7``'s
misses) no longer match: nothing fails under them. ``levels`` stays open
on the engine's own sign-off, and ``record`` on the missing row. drc ran
apart (``--only drc -j 3``, 71 minutes): pass, on the 437 windows that
the command draws of the die's 2,184, with 610,709 markers in 17 rules
that stock blocks break too, which it does not judge.

================================  ==================  ==================
check                             ``route-t7``        ``eco-t8``
================================  ==================  ==================
setup, SS                         +36.6 ps            +31.2 ps
hold, FF                          +2.4 ps             +7.4 ps (scan),
                                                      +9.3 ps (func)
clock pins over 60 ps, TT         14, 76.2 ps         0, worst 47.8 ps
pins over 320 ps slew             2, 0.3815 ns        0
port skew, SS core_clk            met                 24.2 ps (at most 50)
routing rules                     1 short (M6)        0
drc (437 of 2,184 windows)        not run             pass, 0 judged
static drop                       0.411% / 0.393%     0.487% (worst)
router violations                 0                   0
================================  ==================  ==================

The top's own checks (``make top-targets`` on ``eco-t8``): SLVT 5.4% of
cells (pass); hold buffers 11.79% of the top's cell area, 1,386 buffers
(fail; ``route-t7`` 10.46%, the ECO's 10 ps margin added 136); 16 chains
of 2,118 to 2,119 cells (pass); scan wiring 6.13% of the block (fail);
channels 9.72 um (pass).

flat-t8
=======

``scripts/flat_timing.sh`` on ``eco-t8`` and ``e15`` (every mode at SS and
FF, with the list of every failing endpoint of commit ``7a223a9``):

=============  ============  ============  ============  =============
mode           setup SS      hold SS       hold FF       core skew SS/FF
=============  ============  ============  ============  =============
func, bist     +14.2 ps      +23.2 ps      -14.3 ps      150.2 / 120.0
scan modes     +301.5 ps     +23.2 ps      -14.3 ps      150.2 / 120.0
=============  ============  ============  ============  =============

Every failing endpoint at FF, in every mode, lies within an engine: 438,
73 in each, at the banks' write data and enables and at ``step_control``'s
stream age registers, with startpoints in the same engine. No path
between the levels and none of the top's own fails. The skew is ``e15``'s
own register spread.

The routed top is ``runs/ofec_decoder_routed_t8.png``.
