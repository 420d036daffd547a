=========================================
Top t10: the ECO on the views of eco-e15k
=========================================

``eco-t10`` is the top's post-route ECO stage (``flow/ofec_decoder/eco.tcl``)
run again on ``route-t8``'s routed database with the views, scan chain file
and GDS of the engine ``eco-e15k``, the first engine to pass its sign-off.
It used 8 threads and a hold margin of 6 ps, as ``eco-t9`` did.

======================================  ==============================  ==============================
figure                                  ``eco-t9``                      ``eco-t10``
======================================  ==============================  ==============================
ECO edits                               196 cells added, 12 resized,    196 cells added, 12 resized,
                                        133 moved                       133 moved
ECO closing reading (own extraction)    setup +43.2 ps, hold +4.6 ps    setup +37.8 ps, hold +4.6 ps
======================================  ==============================  ==============================

Sign-off (``signoff run signoff/ofec_decoder.toml -j 12 --record``, every
check, drc included, about 25 minutes) gives
``SIGNOFF PASS ofec_decoder: 29 passed``. The ``levels`` check reads the
engine's own run (``build/signoff/ofec_engine/report.json says PASS``).

================================  ==================  ==================
check                             ``eco-t9``          ``eco-t10``
================================  ==================  ==================
setup, SS                         +43.2 ps            +37.8 ps
hold, FF                          +4.6 ps (scan)      +4.6 ps (scan)
clock pins over 60 ps, TT         0, worst 42.5 ps    0, worst 42.5 ps
port skew, SS core_clk            22.6 ps             22.7 ps
static drop, VDD / VSS            0.484% / 0.423%     0.484% / 0.423%
drc, lvs, routing                 pass                pass
levels                            fail (engine)       pass
================================  ==================  ==================

The top's own checks (``make top-targets``): SLVT 5.5% (pass), hold buffers
11.14% of the top's cell area, 1,321 buffers (fail), 16 chains of 2,118 to
2,119 cells (pass), scan wiring 6.14% of the block (fail), channels 9.72 um
(pass).

flat-t10
========

``scripts/flat_timing.sh`` on ``eco-t10`` and ``eco-e15k`` (every mode at SS
and FF, 516 s):

=============  ============  ============  ============  =============
mode           setup SS      hold SS       hold FF       core skew SS/FF
=============  ============  ============  ============  =============
func           +13.2 ps      +23.6 ps      +4.8 ps       150.1 / 120.3
bist           +13.2 ps      +23.6 ps      +4.8 ps       150.1 / 120.3
scan modes     +298.6 ps     +23.6 ps      +4.6 ps       150.1 / 120.3
=============  ============  ============  ============  =============

Setup and hold now meet in every mode at both corners (``flat-t9``: hold
-7.0 ps in func and -17.2 ps in the scan modes at FF, within the engines).
Every session still fails on the core-domain skew: the earliest sinks are
the engines' Chase magnitude registers (711 ps at SS) and the latest the
collars' compare registers (862 ps), the engine's own register spread of
144.8 ps. The top's registers lie at 722 to 764 ps, within that range.

eco-t11 and eco-t12: surplus hold buffers taken out
===================================================

Most of ``eco-t10``'s 1,321 hold buffers were inserted by the flow's repair
at clock tree and global route, on estimates. Read on sign-off's scan shift
mode at FF, 799 of them had more hold slack through them than their own
delay plus 6 ps. With ``ECO_HOLD_TRIM`` the top's ECO takes out every hold
buffer whose surplus is at least that margin, one at a time with the
estimated net checked, before its own repairs. Both trials ran the ECO on
``route-t8`` with ``eco-e15k``'s views at 8 threads, in variants of their
own (``TOP_ECO_VARIANT``).

===========================  ==================  ==================  ==================
figure                       ``eco-t10``         ``eco-t11``         ``eco-t12``
===========================  ==================  ==================  ==================
trim margin, hold margin     none, 6 ps          6 ps, 6 ps          4 ps, 4 ps
hold buffers taken out       0                   360 (3 put back)    403
ECO closing setup / hold     +37.8 / +4.6 ps     +12.4 / +4.2 ps     +19.1 / +1.7 ps
hold buffers (top-targets)   11.14%, 1,321       8.45%, 961          7.67%, 877
===========================  ==================  ==================  ==================

``eco-t12`` meets the hold-buffer target by the project's own check, but
neither trial has been read by sign-off, drc or flat timing, so ``eco-t10``
stays the top's release. The ECO figures are its own extraction's, which
read ``eco-t10``'s hold as sign-off did (+4.6 ps).
