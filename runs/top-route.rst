=========================
Top routed on the engine
=========================

The top was built from its RTL of commit ``76b76af`` on the views of the
routed engine ``route-e9`` (run ``route-t1``), with the flow of commit
``e6918ed`` and the GDS merge setting of ``e3c4c51``; a build at
``e3c4c51`` differs only in the clock delay nets' names. Figures at global route are the flow's, at SS with OCV and
propagated clocks; the routed figures are sign-off's and the project's own
checks'.

Views
=====

The views now come from the routed database, one session a corner, without
port drivers. The strips' balancing read no insertion delay from them at
first, because the written Liberty quotes the pin name (``pin("core_clk")``);
the parser now takes both forms. The engines' clock pins then sit at 870 ps
at SS, of which the views give 388 ps of insertion.

Scan paths outside shift
========================

Global routing on these views missed setup by 68 ps at ``u_engine_3/scan_in[2]``
and by 130 ps at ``scan_out[13]``. Both are shift paths: the first leaves an
engine's lockup latch at the falling edge, so it has half a core cycle. With
``scan_en`` at 0 no scan input is sampled, so the top's constraints leave
paths into SI pins, the engines' ``scan_in`` pins and ``scan_out`` untimed
in the func and bist modes, and the flow keeps their hold
(``doc/interface.rst``). ``scripts/scan_select.tcl`` shows on both levels'
layouts that the premise holds, and fails on a layout with one SE pin moved
to its flop's D net.

=======================  ==========  ==========  ==============
step                     WNS ps      hold ps     hold buffers
=======================  ==========  ==========  ==============
global route, before     -68         +10.0       165
global route, after      +1.96       +10.0       119
=======================  ==========  ==========  ==============

Detailed routing
================

The first detailed route stopped improving at 33 violations after ten
passes, all on M6 at the engines' left edges: line ends of the top's nets
next to the engines' pins touched the M6 obstruction that the floorplan
draws over each engine. The obstruction now stops 0.2 um inside the
engines' left and right edges (the engine's own M6 starts 1.08 um in), and
the route finished with no violation after four passes, in 59 minutes on 8
threads, with 172 mm of wire and 47,179 vias. The final GDS first failed
to merge, because the top's setting let no cell be empty once the engine's
GDS was given, and the kit's banks have no layout; ``fakeram.*`` is now
allowed empty at both levels.

Results
=======

``signoff run`` in full on ``route-t1`` did not finish within the session:
when it stopped, drc had checked 163 of its 437 windows, and ir, power,
crossings, equiv, rtl, structure, levels, goals and record had not reported.
The checks that had reported, from the run's log:

======================  ====================================================
check                   result
======================  ====================================================
lock, design, bench,    pass
coverage, size,
placement, grid,
routing, corners, sdc,
constrained,
exceptions
slack                   setup -88.1 ps at SS on the BIST controller's
                        address select (27 endpoints); removal -59.1 ps of
                        ``core_rst_n`` at its synchronizer in the scan
                        modes; hold -13.4 ps at ``scan_in[4]``
clocks                  66 of 699 clock pins slew up to 229 ps at TT (ring
                        registers)
electrical              40 pins over 320 ps, worst 0.81 ns on the TAP's
                        asynchronous set and reset pins
gatesim                 0 of 13: the synthesized netlist trips the engine's
                        assertion "two accesses to one bank in a step" in
                        engine 2; the final netlist does not read, because
                        a clock delay buffer and its net share a name
parasitics              71 of 6,190 nets have partial parasitics (the same
                        names)
macros                  the engine's LEF differs on M6 from the routing copy
                        that the top was laid out with
lvs, mutants            pass
drc (163 of 437         119,224 markers, nearly all via rules of the top's
windows)                grid and routing: V7.M8.AUX.2 (52,398), V4.M5.AUX.2
                        (25,514), V6.M7.AUX.2 (18,999), V2.M3.AUX.2
                        (11,040), V5.M6.AUX.2 (7,118), then spacing rules
                        by the hundred
======================  ====================================================

The own checks on ``route-t1``:

======================================  ========================================  =======
check                                   figure                                    verdict
======================================  ========================================  =======
scan shift through the top's chains     16 chains of 2,118 to 2,119 flops shift   pass
                                        the pattern exactly (top and engine
                                        final netlists, Verilator)
memory BIST, final netlists             clean banks pass; 4 stuck cells           pass
                                        reported at engine, bank and row
chains at the top                       2,118 to 2,119 cells, 0.05% apart          pass
channels between engines                8.64 um                                   pass
SLVT share, top                         7.0% of cells                             pass
hold-buffer area, top                   12.17% (1,330 buffers)                    fail, 8%
scan wiring, block with six engines     5.77% of routed length                    fail, 5%
flat timing, func at SS (``flat-t2``)   setup -88.1 ps, hold +8.3 ps              fail
flat timing, scan modes                 hold -69.5 ps at SS, -42.1 ps at FF       fail
core-domain skew, flat                  277.1 ps at SS, 202.4 ps at FF            fail, 100
======================================  ========================================  =======

Of the top's hold buffers, 582 sit ahead of scan inputs in the strips' own
chains, 420 ahead of the port buffers on the engines' inputs and 221 ahead
of D pins. In the first flat run (``flat-t1``, setup -285.6 ps) every one of
the 20 worst setup endpoints at SS was the first scan flop of an engine,
reached from the previous engine's lockup latch: the top's constraints
excepted that hop at the engine's ``scan_in`` pin, which in a flat netlist is
a hierarchical pin and not an endpoint. With the SI pins named at every
level (``flat-t2``) the worst path is the BIST controller's address select,
as in the top's own sign-off, and five engines' collar compares follow. Flat timing also counts 97 clock drivers as partly annotated,
because of the shared names above. The engines' registers and banks arrive
from 507 to 783 ps at SS (the banks 60 ps ahead of the registers by design)
and the top's from 693 to 744 ps.

The clock delay buffers of the top's tree (``post_cts.tcl``) now name their
nets apart from themselves, and the simulation netlist writer renames such
a net, so the scan shift above ran; the routed top still has the shared
names until it is built again.
