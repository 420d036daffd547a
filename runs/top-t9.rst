========================================
Top t9: the ECO on the views of eco-e15h
========================================

``eco-t9`` is the top's post-route ECO stage (``flow/ofec_decoder/eco.tcl``,
commit that records it) run again on ``route-t8``'s routed database, with the
views of the engine ``eco-e15h`` (``make engine-abstract
ENGINE_ABSTRACT_SOURCE=6_final``; the abstract LEF is the same as
``e15``'s), its scan chain file and its GDS in the merge, 8 threads, with a
hold margin of 6 ps (``eco-t8``: 10 ps).

======================================  =====================================
figure                                  ``eco-t9``
======================================  =====================================
ECO edits                               196 cells added, 12 resized, 133
                                        moved (``eco-t8``: 261, 12, 199)
ECO closing reading (own extraction)    setup +43.2 ps, hold +4.6 ps
======================================  =====================================

Sign-off (``signoff run signoff/ofec_decoder.toml -D
engine_results=...eco10``, every check but drc at ``-j 7``, drc apart at
``-j 8``): every check passes but ``levels``, which reads the engine's own
sign-off of ``eco-e15h`` (FAIL: hold at FF), and ``record``. drc passes on
the 437 windows that the command draws, with 610,543 markers in 17 rules that
stock blocks break too, which it does not judge.

================================  ==================  ==================
check                             ``eco-t8``          ``eco-t9``
================================  ==================  ==================
setup, SS                         +31.2 ps            +43.2 ps
hold, FF                          +7.4 ps (scan)      +4.6 ps (scan)
clock pins over 60 ps, TT         0, worst 47.8 ps    0, worst 42.5 ps
pins over the slew limit          0                   0
port skew, SS core_clk            24.2 ps             22.6 ps
static drop, VDD / VSS            0.487% / 0.426%     0.484% / 0.423%
drc                               pass                pass
================================  ==================  ==================

The top's own checks (``make top-targets``): SLVT 5.5% (pass), hold
buffers 11.14% of the top's cell area, 1,321 buffers (fail), 16 chains of
2,118 to 2,119 cells (pass), scan wiring 6.13% of the block (fail),
channels 9.72 um (pass).

flat-t9
=======

``scripts/flat_timing.sh`` on ``eco-t9`` and ``eco-e15h`` (every mode at SS
and FF, 558 s):

=============  ============  ============  =========================  =============
mode           setup SS      hold SS       hold FF                    core skew SS/FF
=============  ============  ============  =========================  =============
func           +13.5 ps      +23.9 ps      -7.0 ps, 12 endpoints      150.2 / 120.6
bist           +13.5 ps      +23.9 ps      -7.0 ps, 18 endpoints      150.2 / 120.6
scan modes     +298.6 ps     +23.6 ps      -17.2 ps, 26 endpoints     150.2 / 120.6
=============  ============  ============  =========================  =============

Every failing endpoint lies within an engine (2 to 5 in each), none between
the levels and none at the top's registers (``flat-t8`` on ``e15``: 438 at
-14.3 ps). The skew is the engine's own register spread (144.9 ps at SS).
