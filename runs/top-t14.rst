=====================================================
Top t14: the ECO takes surplus hold buffers out
=====================================================

The top's ECO ran again on ``route-t13`` with ``eco-e16c``'s views, now with
input checks that carry the derates (``release-13.rst``), and with
``ECO_HOLD_TRIM=4``: every hold buffer whose path keeps at least 4 ps of
hold slack beyond the buffer's own delay is taken out before the ECO's own
repairs, which then hold to a 4 ps margin (as trial ``eco-t12`` did on the
earlier layout, ``top-t10.rst``). The swap pass followed on sign-off's
parasitics of the result, with the release's margins. Both ran at 8 threads
with the flow of commit ``bc81983`` in variants of their own, and they are
the top's release since the next commit, whose ``TOP_ECO_MARGINS`` carry
the trim.

======================  ==========================================================
run                     what it is
======================  ==========================================================
``eco-t14``             the top's ECO on ``route-t13`` with the hold-buffer trim
``eco-t14v``            swap pass on ``eco-t14``, timed on sign-off's parasitics
``flat-t14``            flat timing of ``eco-t14v`` with six ``eco-e16c``
======================  ==========================================================

``eco-t14`` found 960 hold buffers with 4 ps of surplus and took out 479,
putting none back. Its repairs then added 164 cells (27 of them hold
buffers), resized 31 and moved 122, and detailed routing ended with no
violation. Its own closing reading was setup -44.4 ps and hold -0.42 ps; as
for ``eco-t13``, sign-off's parasitics read setup far better.

On sign-off's parasitics the swap pass read setup -28.3 ps at SS on
``u_framing_status.settle_count[1]`` (the strip path that ``eco-t13v``
mended) and hold +1.02 ps in func at FF. It swapped 5 cells on that path
(-28.3 to +8.9 ps), one on the core reset into engine 5 (+0.4 to +7.2 ps),
and 34 input buffers of the input stage from LVT to RVT for hold, until its
budget of 40 swaps ran out with ``u_input_stage.port_llr[6]`` at +6.0 ps.
Its closing reading was setup +7.2 ps and hold +2.9 ps in func.

Sign-off of ``eco-t14v`` (``-j 10 --record``, every check, drc on 437 of
2,184 windows) gives SIGNOFF PASS with 29 checks: setup +7.2 ps at SS in
func and bist and +134.4 ps in the scan modes, hold +0.9 ps at FF in the
scan modes and +1.9 ps in func and bist, IR drop 3.08 mV on VDD (0.44%) and
3.36 mV on VSS (0.48%), and ``levels`` reads the engine's pass.

========================================  ==============  ==============
figure                                    ``eco-t13w``    ``eco-t14v``
========================================  ==============  ==============
hold buffers, share of the top's cells    10.68%, 1,239   6.76%, 747
  at block input ports                    612             405
  at scan inputs                          572             332
SLVT share                                5.7%            6.2%
top cell area                             879.1 um2       842.2 um2
sign-off setup, SS                        +9.1 ps         +7.2 ps
sign-off hold, FF, scan / func            +4.9 / +9.0 ps  +0.9 / +1.9 ps
flat setup, SS                            +9.1 ps         +8.9 ps
flat hold, FF, scan / func                +4.9 / +6.6 ps  +0.9 / +6.6 ps
flat core skew, SS / FF                   151.3 / 120.5   151.2 / 120.3
worst IR drop                             0.426%          0.48%
========================================  ==============  ==============

The hold-buffer share now meets its target (under 8%). The price is hold
margin: the worst hold path, at FF in the scan modes, is the scan input of
``u_input_stage.port_llr[52]`` at +0.9 ps, both in sign-off on the views and
in flat timing (``flat-t14``, whose worst func hold lies inside an engine at
+6.6 ps as before). Flat setup is +8.9 ps at SS, on the clock-gate enable
``_3828_/ENA`` of the top.

Rebuilt and passing on ``eco-t14v`` with ``eco-e16c``: the views and their
break, the scan definitions with their check and break, the BIST hand-off,
the gate-level sims, scan-select, layout-targets-break, flat-timing-break
and top-scan-chains-break. ``make top-targets`` still fails on the scan
wiring alone (6.16% of the block).
