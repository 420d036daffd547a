==========================
Top route-t5 on engine e11
==========================

Run ``route-t5`` builds the whole block from an empty build folder with the
flow of the commit that records it: the engine of run ``e11``
(``runs/engine-e11.rst``), its views (one session a corner) and chains,
then ``make top-place-repair top-cts top-global-route top-route
top-final`` on 8 threads. It is the first top whose engine, views and top
come from one clean build.

Changes since route-t4
======================

- The engine is ``e11``. A clean build synthesizes 32,327 cells, and the
  engine's core, sized from that netlist, came out at 359.64 x 79.92 um
  (die 361.8 x 81.0 um) against ``e10``'s 359.856 x 80.460 um. The channels
  between engines are 9.72 um (9.18 um in ``route-t4``) and the bump points
  moved with the column: the committed ``bumps.toml`` is this run's grid
  step's.
- The flow repairs hold on the ring data inputs against a budget 25 ps
  earlier than sign-off's, since ``route-t4`` missed hold there by 10.7 ps
  at FF after the flow had repaired them to its 10 ps margin. They now meet
  at sign-off.
- The chain tracer looks 64 buffers deep (12 hold buffers on one shift hop
  of ``e11``).

A trial of ``[[inserted]]`` with ``u_engine_0/scan_in*`` among its ports
was refused by sign-off (``matches no port of the final netlist``), so the
rtl and equiv rows of engine 0's scan inputs stay ``tool:`` rows; the rtl
and equiv checks were then run again on their own (``--only rtl,equiv``).

Flow
====

==============================  ==========================================
stage                           ``route-t5``
==============================  ==========================================
tree step, hold repair          1,409 buffers, to +10.0 ps
global route                    no overflow, 154,210 um; setup +5.9 ps;
                                117 hold buffers, to +10.0 ps
detailed route                  0 violations, 1 h 25 min
final report (flow's SDC)       setup -2.6 ps, 1 endpoint; hold -4.0 ps
                                on a ring input against the flow's
                                stricter budget
==============================  ==========================================

Sign-off
========

The full sign-off run (``signoff run signoff/ofec_decoder.toml -j 10``,
after ``e11``'s own run) gave, check by check:

============================  ==================================================================
check                         ``route-t5``
============================  ==================================================================
passed                        design, size, structure, placement, parasitics, corners,
                              constrained, exceptions, sdc, grid, crossings, bench, macros,
                              power, gatesim (24 of 24 runs), coverage, routing, mutants, lvs
slack                         setup -2.6 ps at SS in func and bist,
                              ``u_bist_control.bist_start[4]`` to ``u_engine_4/bist_start``
                              (1 endpoint); hold -0.8 ps at FF in the scan modes,
                              ``scan_in[8]`` to ``u_input_stage.entry[2][6]`` SI (1 endpoint);
                              removal met; the ring inputs met (-10.7 ps in ``route-t4``)
clocks                        27 of 699 clock pins over 60 ps at TT, worst 86.6 ps at
                              ``u_output_stage.fr_count[6]`` (30 and 90.5 ps in ``route-t4``)
electrical                    3 pins over the slew limit at SS, worst 0.360 ns at ``_3199_/A1``
ir                            2.95% on VDD at engine 3's supply pins, 2.23% on VSS at engine
                              2's (limit 1.8%), with each engine at its own run's power
rtl, equiv                    only engine 0's 16 ``scan_in`` pins differ (run again with
                              ``--only rtl,equiv`` after the refused ``[[inserted]]`` trial)
drc                           pass, on 437 of the die's 2,184 windows
levels                        open: the engine's own run is not PASS
============================  ==================================================================

The run printed SIGNOFF FAIL: it read the pending list as it stood at its
start, whose top drc row (from ``route-t4``) and engine ir row matched
nothing, so drc passed with a stale row and levels read the engine's FAIL
from that same stale row. Both rows are removed; the verdict on this list
is OPEN.

Lines from the run::

    fail setup/func/SS: -0.002619 ns (at least 0), u_bist_control.bist_start[4]$_SDFFE_PN0P_/QN to u_engine_4/bist_start; 1 of 1260 endpoints miss
    fail hold/scan_shift/FF: -0.000764 ns (at least 0), scan_in[8] to u_input_stage.entry[2][6]$_DFFE_PP_/SI; 1 of 1917 endpoints miss
    fail slew/func/TT: 86.554 ps (at most 60), u_output_stage.fr_count[6]$_SDFF_PN0_/CLK; 27 of 699 pins over
    fail slew/func/SS: 3 pins over; worst _3199_/A1 0.3595 ns (at most 0.32), u_framing_status.settle_count[4]$_SDFFE_PN0N_/SI 0.3494 ns (at most 0.32)
    fail drop/VDD: 2.9516 % (at most 1.8), 20.7 mV at u_engine_3 (202.068, 324.357)
    fail drop/VSS: 2.2283 % (at most 1.8), 15.6 mV at u_engine_2 (202.068, 233.253)
    fail macros: 16 of 702 macro inputs differ from the RTL: u_engine_0/scan_in[0], u_engine_0/scan_in[1], ...

The drop is the first that sign-off has read on this grid with the engines
drawing their power (``route-t4``'s read them at 0 W). The grid trial of
``runs/top-t4.rst`` read 1.58% and 0.98% with OpenROAD's own analysis;
sign-off reads 2.95% and 2.23% at the points where it injects each
engine's current, the middle of each M6 supply pin (x = 202.1 um, the
engines' middle). How the engine's current is spread over its pins
decides this figure, and the grid's answer to it is the next work on the
drop.

Own checks and simulations
==========================

``make top-targets`` on ``6_final``: SLVT 4.3% of cells (pass); hold
buffers 13.70% of the top's own cell area, 1,559 buffers of 114.6 um2 in
836.3 um2 (fail, limit 8%; 12.28% in ``route-t4``); 16 chains of 2,118 to
2,119 cells, 0.05% apart (pass); scan wiring 5.64% of the block's routed
length, 19.22% of the top's own (fail, limit 5%); channels 9.72 um (pass);
utilization 83.4% (information): 5,754 standard cells of 836 um2, taps of
174 um2 and six engines of 175,835 um2 in a core of 211,994 um2.

Gate-level runs on the final netlists of ``route-t5`` and ``e11``, all
passing: four-state (6,098 samples, no control output unknown after
reset, on the RTL); scan shift through every chain (engine: 16 chains of
347 to 348 cells; top: 16 chains of 2,118 to 2,119, 33,902 flops); BIST
hand-off (clean banks pass; 4 of 4 stuck cells reported at engine, bank
and row); BIST power (23.9 mW against 96.0 mW of bank accesses; engines
228 mW against 337 mW at TT).

Flat timing (run ``flat-t5``, ``make flat-timing``: both levels' final
netlists and each engine copy's SPEF, every mode at SS and FF):

=====================  ==========================================================
mode and corner        worst slack
=====================  ==========================================================
func, SS setup         -91.0 ps, ``u_bist_control.bist_start[4]`` into engine 4's
                       ``step`` register: the top's register is clocked at 953 ps,
                       engine 4's at 712 ps
func, SS hold          -71.8 ps, demapper inputs into ``u_input_stage.port_llr``
func, FF hold          -58.3 ps, the same inputs
func, FF setup         +237.1 ps
bist                   as func
scan modes, SS hold    -99.3 ps, ``scan_in[8]`` into ``u_input_stage.entry[2][6]`` SI
scan modes, FF hold    -49.1 ps, the same path
scan modes, setup      met (+255.1 ps at SS)
core-domain skew       415.1 ps at SS, 288.4 ps at FF (limit 100 ps); earliest at
                       engine 1's bank 1, latest at engine 4's collar 8 compare
                       register
=====================  ==========================================================

Flat timing is worse than in ``flat-t4`` (setup -2.2 ps, hold -19.0 ps,
skew 300.6 ps): the engine's compare register behind the far split buffer
now ends the skew range, and the top's strip registers sit further from
the engines' registers than the views let the top's sign-off see.
