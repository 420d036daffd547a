=============================================
Top route-t6: strips balanced to the engines
=============================================

Run ``route-t6`` lays out the top again on engine ``e11``, with the views
written again by the abstract step of commit ``bfb0bb9`` and the top's flow
of that commit, on 6 threads (``make top-place-repair top-cts
top-global-route top-route top-final``). It answers the first class of the
closure work: the core clock across the hierarchy.

Cause
=====

``flat-t5`` clocked the top's BIST start register at 953 ps and engine 4's
step register at 712 ps at SS. The top balanced its strips to the views'
``max_clock_tree_path``, which follows the engine's latest register (collar
8's compare register, 584 ps from the engine's clock pin), while the
engine's registers average 388 ps. The strips therefore came about 240 ps
after the engines' registers, and the flat run's I/O reference, the mean of
all registers, fell far ahead of the input registers (hold -71.8 ps at the
demapper inputs, -99.3 ps on a scan input). The views hid this, since the
top's own sign-off counts only the top's registers.

A second gap was the views' input slew. ``write_timing_model`` gives single
values, taken at the slew that the SDC gives an input (none, so 0 ps). A
strip drove ``u_engine_4/bist_start`` with 332 ps of slew, and the flat run
read 88 ps less setup on that path than the top's sign-off on the views,
most of it in the engine's first buffer, which took 118 ps at that slew.

Changes
=======

- The abstract step writes, beside each view, the mean late and early
  arrival of the engine's flops from its clock port
  (``ofec_engine_CORNER.insertion``: 388.2 ps late at SS and 212.2 ps early
  at FF for ``e11``), and the top's clock balance uses it for the engines.
- Each view is written at 30 ps of input slew and states
  ``max_transition : 60`` on every data input, which the top's repair and
  sign-off then hold. Over 0 to 60 ps the input checks move by about 9 ps
  either way from their value at 30 ps (a trial on ``e11`` read 17 ps for
  ``bist_start`` from 0 to 60 ps).
- The routing copy of the engine's LEF states its M6 supply pins as
  2.7 um segments under each M7 strap of their net (990 a net), so that
  sign-off draws the engine's current where the top's straps take it. The
  grid step checks that every segment lies under a strap of its net
  (11,880 segments) and stops otherwise, which ``make top-segments-break``
  shows.

Flow
====

==============================  ==========================================
stage                           ``route-t6``
==============================  ==========================================
tree step                       branch means 7.8 ps apart at SS and 4.2 ps
                                at FF on the estimate, engines counted at
                                their register mean (route-t5 balanced
                                them at the latest register); 1,110 hold
                                buffers
global route                    no overflow, 162,574 um; setup met after
                                repair; 51 hold buffers
detailed route                  0 violations, 2 h 15 min on 6 threads
                                (the last violation, an M7 short at engine
                                0's corner, cleared in a late guide pass)
final report (flow's SDC)       setup -5.3 ps, hold -6.7 ps on
                                ``ring_out_valid`` against the flow's
                                stricter budget
==============================  ==========================================

Flat timing
===========

``make flat-timing`` on ``route-t6`` and ``e11`` (run ``flat-t6``), every
mode at SS and FF:

=====================  ==========================  ==============================
mode and corner        ``flat-t5``                 ``flat-t6``
=====================  ==========================  ==============================
func/bist setup, SS    -91.0 ps (top's BIST        -28.8 ps at ``e11``'s clock-gate
                       start into engine 4)        enable in every engine, -20.9 ps
                                                   at collar 2's compare register,
                                                   -19.0 ps from engine 5's
                                                   ``bist_fail_bank[1]`` into the
                                                   BIST controller (19 endpoints)
func/bist hold, SS     -71.8 ps (demapper inputs)  +13.9 ps
func/bist hold, FF     -58.3 ps (demapper inputs)  -4.7 ps at two ring inputs
scan shift hold, SS    -99.3 ps (``scan_in[8]``)   +13.9 ps
scan hold, FF          -49.1 ps                    -4.7 ps at the same ring inputs
setup at FF, scan      met                         met
core-domain skew, SS   415.1 ps                    417.7 ps
core-domain skew, FF   288.4 ps                    288.9 ps
=====================  ==========================  ==============================

The top's registers now arrive at 700 to 743 ps at SS, among the engines'
registers, and the top-to-engine paths that failed in ``flat-t5`` meet. The
strips are clocked about 220 ps earlier than before, so the engine-to-top
path from engine 5, at the top of the column, into the BIST controller in
the bottom strip lost that much and misses by 19.0 ps (the top's sign-off
reads it at -5.3 ps on the views). The ring inputs' flat reference is the
mean of every ring register, the engines' status synchronizers included,
and at FF it falls 77 ps ahead of the clock at the capturing scratch
register, so two ring inputs read 4.7 ps short where the top's sign-off
meets them. The other
misses lie inside the engine: ``e11``'s clock-gate enable and its collar
compare registers. The skew is the engine's own spread: its banks are
clocked 60 ps ahead of the registers around them by design, and collar 8's
compare register, behind a split buffer, ends the range (506 to 924 ps in
engine 0 at SS). The skew target of 100 ps cannot be met while the engine
clocks its banks early and its compare registers late.

Sign-off
========

``signoff run signoff/ofec_decoder.toml -D results=... -D top_build=...
-D engine_build=...`` on ``route-t6`` with ``e11``'s views and reports,
``-j 8``:

============================  ==================================================================
check                         ``route-t6``
============================  ==================================================================
passed                        design, size, structure, placement, parasitics, corners,
                              constrained, exceptions, sdc, grid, crossings, bench, macros,
                              power, gatesim (24 of 24 runs), coverage, routing, mutants, lvs,
                              rtl, equiv
slack                         setup -5.3 ps at SS in func and bist,
                              ``u_engine_5/bist_fail_bank[1]`` to
                              ``u_bist_control.selected_bank[1]`` (1 endpoint); output hold
                              -0.7 ps at FF on ``ring_out_valid`` (func and scan shift);
                              hold met on every internal path (route-t5: setup -2.6 ps into
                              engine 4, hold -0.8 ps on a scan input)
clocks                        25 of 699 clock pins over 60 ps at TT, worst 75.1 ps at
                              ``u_output_stage.fr_count[7]``; port skew met
electrical                    1 pin over the slew limit at every corner, ``wire3236/A`` at
                              0.351 ns
ir                            0.55% on VDD and 0.42% on VSS (limit 1.8%; route-t5: 2.95% and
                              2.23%), with each engine at its own run's power (336 mW in all)
drc                           pass, on 437 of the die's 2,184 windows
goals                         the outline goal passes: die 214,022 um2 against 217,000
levels                        open: the engine's own run (``e11``) is not PASS
============================  ==================================================================

The engine-to-top path that now misses setup is the price of the
balance: the strips' registers are clocked about 200 ps earlier than in
``route-t5``, so paths from the engines into the strips lost that much.
This one runs from engine 5, at the top of the column, to the BIST
controller in the bottom strip. The run printed SIGNOFF FAIL, because the
pending list at its start still held ``route-t5``'s ir row, under which
nothing failed; the row is removed, and on the committed list the verdict
is OPEN.

Own checks
==========

``scripts/layout_targets.tcl`` on ``route-t6``: hold buffers 10.30% of
the top's cell area, 1,199 buffers (``route-t5``: 13.70%, 1,559), of which
637 stand behind block input ports, 538 on scan inputs, 20 ahead of logic
inputs and 4 ahead of register data inputs (``route-t5``: 755, 523, 178
and 103); scan wiring 5.69% of the block (fail, 5.64% in ``route-t5``);
chains 2,118 to 2,119 cells; channels 9.72 um; SLVT 4.7%; utilization
83.4% with 5,897 standard cells of 860 um2.

Hand-off runs on the final netlists of ``route-t6`` and ``e11``: ``make
scan-definitions-check`` wrote the block's chain definitions and shifted
every chain against them (``SCAN-SHIFT PASS: 16 chains of 2118 to 2119
flops shift the pattern exactly, as the definitions give them``, 0
differences between the definitions and the netlist), and ``make
scan-definitions-break`` failed as it must; ``make bist-handoff`` passed
clean banks and reported 8 of 8 stuck cells at exactly their engine, bank
and row, and both of its negative tests failed as they must.

Not run
=======

The post-route ECO (``make top-eco``) was not run on ``route-t6``: its
full routing pass takes as long as the top's detailed route, which left no
time for a sign-off run of its result in this pass. The four-state and BIST
power runs of ``tests/gate`` were not run again on ``route-t6``; sign-off's
gatesim ran on it.
