===========================
Top route-t4 on engine e10
===========================

Run ``route-t4`` builds the top again, for the first time on the views of
the engine that a clean build of this repository makes (run ``e10``,
``runs/engine-e10.rst``), with the fixes that ``route-t3``'s sign-off asked
for. It was built with ``make top-place-repair top-cts top-global-route
top-route top-final`` on 8 threads, after ``make engine-abstract
ENGINE_ABSTRACT_SOURCE=6_final`` (one session a corner) and ``make
top-engine-chains`` on the routed engine.

Causes and fixes
================

Grid (static IR drop)
---------------------

``route-t3`` read 50.1% VSS drop at a clock buffer in the bottom strip's top
row. The M5 straps of each strip and channel stopped 72 nm short of the
rail on the edge of the engines' row halo, so that rail had no via to M5
and was fed only from the left margin, 365 um away. The grid now stops one
row short of the rows' halo above and below an engine, and the outer rails
get their vias.

``route-t3`` read 3.54% VDD drop at the engines' supply pins. Its current
file shows how sign-off models an engine: each engine's current enters at
the middle of each of its 15 M6 supply pins, and the M7 strap nearest that
point took 55 of engine 0's 80 mA. Five grid variants were compared on the
floorplan with the engines alone at their sign-off power (55 mW each),
using OpenROAD's own static analysis with the bump points as sources and
the kit's sheet resistances (a trial of our own, not sign-off):

=====================================================  ==========  ==========
grid variant                                           VDD drop    VSS drop
=====================================================  ==========  ==========
``route-t3``'s grid, with the halo fix                 1.86%       3.42%
M7 every 5.4 um                                        1.94%       1.27%
M8 and M9 1.8 um wide every 6 um                       1.21%       3.00%
both, M7 offset 2.0 um                                 1.60%       1.07%
both, M7 offset 3.35 um                                1.10%       1.64%
both, M7 offset 0.65 um (chosen)                       1.58%       0.98%
=====================================================  ==========  ==========

The net whose M7 strap lies at an engine's middle does worst, since all of
that pin's current funnels into the one strap. M7 now runs every 5.4 um with
no strap at the engines' middle, and M8 and M9, which carry no signals,
are 1.8 um wide every 6 um (1.6 um every 10 um before), so that a bump
covers four straps of its net. The bump points follow the grid (528 VDD
and 561 VSS points, from 396 and 264).

Clock tree of the strips
------------------------

The tree builder's default clusters (up to 50 um across) laid leaves along
the 10.8 um bottom strip with up to 56 um of wire past the driver, and 46
clock pins slewed over 60 ps at TT. The strips' trees now take clusters of
at most 12 sinks and 20 um.

Core reset removal
------------------

Six buffers after ``core_rst_n``'s input buffer left removal 1.7 ps short at
FF in the scan modes; there are now eight.

Legalizing repair buffers
-------------------------

The first attempt stopped in detailed placement (DPL-0036): the placer's
repair had put a buffer of a net that crosses engine 0 41 um inside the
engine's outline, beyond the legalizer's stock reach of 100 rows. The
legalizer may now move cells 200 rows.

Sign-off configuration
----------------------

The rtl comparison's 90 differing registers of ``route-t3`` all lay behind
three registers that synthesis cloned or merged: the input buffer's read
pointer, cloned for the word select, and the column reset's first register,
merged into the input stage's release register, which holds the same
value. The comparison then paired the buffer's fill count with neither
netlist. They are listed under ``[[retimed]]``, and on ``route-t3`` every
register (669) and output (47) was then proved equal to the RTL.

What remains of rtl and equiv is engine 0's 16 ``scan_in`` pins: synthesis
ties them, the layout threads the chains from the bottom strip through
them, and ``[[inserted]]`` can name only ports, so they are compared as
macro inputs. This is a limit of the sign-off command and stays pending
with a reason that starts with ``tool:``. What stands in: the engine's own
rtl and equiv checks compare its ``scan_in`` ports as inserted, with
``scan_en`` held at 0, and pass, so the engine's function does not read
them; and the top's scan shift simulation drives every chain through them.

Results
=======

Global routing ended with no overflow and setup slack +21.1 ps; detailed
routing ended with no violation. The full sign-off run (``signoff run
signoff/ofec_decoder.toml -j 8``) gave, check by check:

============================  ==================================================================
check                         ``route-t4``
============================  ==================================================================
passed                        lock, design, size, structure, placement, crossings, grid, bench,
                              parasitics, constrained, exceptions, sdc, power, corners, macros,
                              gatesim (24 of 24 runs), coverage, routing, lvs, mutants
slack                         setup and removal met in every mode; hold -10.7 ps at FF,
                              ``ring_in_data[7]`` to ``u_ring_node.scratch_register[7]``, 8
                              endpoints (``route-t3``: removal -1.7 ps, hold -0.55 ps)
clocks                        30 of 699 clock pins over 60 ps at TT, worst 90.5 ps at
                              ``u_framing_status.core_request`` (46 and 93.6 ps in ``route-t3``)
electrical                    4 pins over the slew limit at SS, worst 0.349 ns at ``_2199_/A``
rtl, equiv                    only engine 0's 16 ``scan_in`` pins; 669 of 669 registers proved
ir                            not valid in this run, see below
drc                           had not finished when the machine running it was shut down; not read
============================  ==================================================================

The ir check read 0.46% on VDD and 0.35% on VSS, but sign-off took the
engines' power from the engine's own sign-off folder, which then still held
``route-e9``'s report, whose GDS does not match ``e10``; the engines were
counted at 0 W. With the engines drawing their power, the top's drop of this
grid has not been measured by sign-off; the trial above, with the engines
alone, read 1.58% and 0.98%.

The project's own checks (``make top-targets``) read: SLVT 4.4% (pass);
hold buffers 12.28% of the top's own cell area, 1,362 buffers of 100.1 um2
in 815.1 um2 (fail, limit 8%); 16 chains of 2,118 to 2,119 cells, 0.05%
apart (pass); scan wiring 5.64% of the block's routed length, 19.02% of the
top's own (fail, limit 5%); channels 9.18 um (pass); utilization 83.9%
(information). The gate-level runs on the final netlists of ``route-t4``
and ``e10`` all passed: four-state (6,098 samples, no control output
unknown after reset), scan shift through every chain (engine: 16 chains of
347 to 348 cells; top: 16 chains of 2,118 to 2,119, 33,902 flops), BIST
hand-off (clean banks pass, 4 of 4 stuck cells reported at engine, bank and
row) and BIST power (23.9 mW against 96.0 mW for the top's logic; the
engines 226 mW against 335 mW at TT).

Flat timing (run ``flat-t4``, ``make flat-timing``: both levels' final
netlists and each engine copy's SPEF, every mode at SS and FF):

=====================  ==========================================================
mode and corner        worst slack
=====================  ==========================================================
func, SS setup         -2.2 ps at an engine clock-gate enable (the engine's own miss)
func, FF hold          -19.0 ps, demapper inputs into ``u_input_stage.port_llr``
func, SS hold          -9.7 ps, the same inputs
scan, FF hold          -27.4 ps, the engines' ``in_data[10]`` scan inputs
scan, SS hold          -21.2 ps, ``u_framing.hunting`` scan input
core-domain skew       300.6 ps at SS, 213.2 ps at FF (limit 100 ps)
=====================  ==========================================================

Sizes for the outline: the top holds 5,514 standard cells of 815 um2 and
taps of 172 um2, and six engine macros of 177,113 um2 in a core of
212,320 um2. The routed database and the layout picture of this run were
lost with the machine's build folder before the picture was copied; the
picture in the README is still ``route-t3``'s.
