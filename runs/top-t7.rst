=====================================
Top t7: the top on e15's routed views
=====================================

The top laid out on the views of the engine ``e15`` (rebuilt,
``runs/engine-e15.rst``), with the top's flow of commit ``0aaf9b4``, whose
top steps are those of ``7be884b``; 6 threads.

route-t7a: views of the placed tree
===================================

To start before the engine was routed, the top was first placed and routed
on views written from ``e15``'s ``4_cts`` database (``make engine-abstract
ENGINE_ABSTRACT_SOURCE=4_cts``, placement estimates, propagated clocks).
Their register insertion was 309.5 ps late at SS and 159.1 ps early at FF;
the routed engine's views then gave 396.5 ps and 216.8 ps, 87.0 ps and
57.7 ps more. A top balanced to the first would clock its strips about
87 ps ahead of the engines' registers at SS, so ``route-t7a`` was kept only
as logs (clock tree: register arrivals within 29.0 ps at SS on its own
views; 1,106 hold buffers at the tree step, 52 at global route; detailed
route 0 violations in 44 min).

route-t7: the tree again on the routed views
============================================

``route-t7`` keeps ``route-t7a``'s placement, which the placer's timing
repair made on the placed views, and builds the tree, global route and
detailed route again on the routed views (the flow's ``do-cts do-route``,
then ``do-finish do-gds``):

======================================  =====================================
figure                                  ``route-t7``
======================================  =====================================
branch means of the core clock, SS/FF   spread 7.4 ps / 6.2 ps (engines with
                                        their view insertion)
all registers, SS / FF                  within 27.2 ps / 19.7 ps
hold buffers, tree step / global route  1,130 / 61
detailed route                          0 violations, 41 min, 151,307 um
flow's final report                     setup +36.63 ps, hold met
======================================  =====================================

Sign-off (``signoff run signoff/ofec_decoder.toml -D
results=build/flow-top/results/asap7/ofec_decoder/base -j 6 --only`` every
check but drc, which was not run): ``SIGNOFF FAIL ofec_decoder``; 23 checks
pass (equiv, lvs, grid, crossings, rtl, gatesim, ir, coverage, mutants,
bench, power, sdc among them).

================================  =========================================
check                             ``route-t7``
================================  =========================================
setup, SS                         met, +36.6 ps (every mode)
hold, FF                          met, +2.4 ps in the scan modes, +5.5 ps in
                                  func and bist; outputs +15.3 ps
slack check                       fails only because its pending row
                                  (``eco-t6b``'s miss) no longer matches
clock pins over 60 ps, TT         14 of 699, worst 76.2 ps at ``_3852_/CLK``
pins over 320 ps slew             2 at SS, worst 0.3815 ns at
                                  ``u_framing_status.ring_value[5]`` D
routing rules                     1 short on M6 between ``net4402`` and the
                                  engine obstruction at (21.393, 56.912) um
static drop, VDD / VSS            0.411% / 0.393% (limit 1.8%)
drc                               not run
================================  =========================================

``net4402`` runs from a wire repeater in the channel above engine 0
(38.8, 94.6 um) down to one in the left margin (19.6, 48.5 um), and drops
from M7 to M6 at the left edge of engine 0, where the floorplan's M6
obstruction over the engine begins 0.2 um inside it. The flow's router
reported no violation there; sign-off reads a short.

Own checks (``make top-targets`` on ``route-t7``): SLVT 5.7% of cells
(pass); hold buffers 10.46% of the top's cell area, 1,231 buffers (fail);
16 chains of 2,118 to 2,119 cells (pass); scan wiring 19.04% of the top's
own length and 6.13% of the block (fail); channels 9.72 um (pass).

flat-t7
=======

``make flat-timing`` on ``route-t7`` and ``e15`` (both netlists and SPEFs,
every mode at SS and FF):

=============  ============  ============  ============  =============
mode           setup SS      hold SS       hold FF       core skew SS/FF
=============  ============  ============  ============  =============
func, bist     +14.2 ps      +23.2 ps      -14.3 ps      150.1 / 120.1
scan modes     +287.0 ps     +21.1 ps      -14.3 ps      150.1 / 120.1
=============  ============  ============  ============  =============

Setup meets at both corners and hold at SS, so every path between the
levels meets there. At FF the report lists the 20 worst hold endpoints
(of a total of -2,450.9 ps), and all are the engine's own, at the banks'
write data inputs (``collars[9].collar.bank.macro/wd_in[47]``, -14.26 ps,
in every engine). The func session at FF was run again with the report
widened to 3,000 endpoints a group (a local copy of the script, not
committed): 438 endpoints fail, all inside the engines, 414 at the banks'
write data, 12 at their write enables and 12 at ``step_control``'s stream
age registers (-3.55 ps); none at the top's own registers. Their
startpoints were not listed.
The core clock's arrivals span 715 to 865 ps at SS in the engines and 726
to 771 ps at the top's registers (``flat-t6b``: skew 361.2 ps at SS and
235.4 ps at FF): the top now sits inside the engines' range, and the skew
left is the engine's own spread (``runs/engine-e15.rst``: 144.8 ps), from
its Chase magnitude registers (earliest) to collar 5's compare register
(latest).

eco-t7: the ECO stage
=====================

The top's post-route ECO (``make top-eco``, 7 threads) changed 934 nets
(250 cells added, 19 resized, 241 moved). Its first run ended with two
spacing faults between ``net4402`` and the engine obstruction, which 64
router iterations did not clear. The stage now routes the nets that the
router's report names again, twice at most: in its second run the first
such round ended with three faults, again on ``net4402``, and the second
stood at five after several iterations and was stopped. ``eco-t7`` gave no
database. The net needs its way into the left margin changed (for example,
an M6 keep-out beside the engines' edge for the top's router), not more
router iterations.

The routed top is ``runs/ofec_decoder_routed_t7.png``.
