=====================================
Post-route ECO of both levels, pass 1
=====================================

Runs ``eco-e12a`` (the engine's ECO on ``e12``) and ``eco-t6a`` (the top's
ECO on ``route-t6``, timed on ``e12``'s views) are the first post-route ECO
results of either level routed to the end. The engine ran on 8 threads and
the top on 6, side by side, with the scripts of the commit that adds this
record (``flow/ofec_engine/eco.tcl``, ``flow/ofec_decoder/eco.tcl``) as they
stood before the changes listed at its end, and the margins
``ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=5`` with a hold margin of 8 ps (engine)
and 5 ps (top). Both were judged by ``signoff run`` with ``-D results`` on the
variant's folder: the engine with ``--only parasitics,slack,clocks,electrical,ir,routing``,
the top in full until its drc, which was stopped once routing had failed.

What the engine's ECO does
==========================

Reading ``e12`` with sign-off's parasitics at SS showed four causes:

- ``in_data[39]``'s register hung on leaf 37 at (157.4, 7.8) um, 60 um away,
  behind an 81 ps wire with 245 ps of slew; its neighbours ``in_data[38]``
  to ``[46]``, 9 um off, arrived 100 ps earlier on another leaf. The ECO
  moves a port register that lies more than ``ECO_PORT_BAND`` (35 ps) from
  the port registers' mean onto the clock net of a port register within
  ``ECO_PORT_REACH`` (30 um) that lies nearest the mean. The port registers
  are found by tracing logic from the data inputs to D pins and back from
  the outputs (183 registers on the core clock, against sign-off's 196).
- Two leaves (27 and 29) slewed 81 and 56 ps at their registers.
- The drop peaked where two or three clock drivers stood side by side in the
  rows over a bank's corner (VDD at ``clkbuf_leaf_5_core_clk``, 242.1 um;
  VSS at ``clock_bank_26156``, 182.0 um). A clock driver within 2 um of
  another moves beside a VDD strap, up to 8 um away; drivers on nets with a
  non-default rule stay.
- ``place4352``, a BUFx5 at x = 206 um, drove six loads at x = 89 to 161 um
  (628 ps at ``_37693_/A``); repair_design on the extracted wires buffers it.

The flow's SDC times the scan inputs at the core clock, where sign-off times
shift at 100 MHz in modes of their own; the ECO gives the SI pins the shift
period for setup and keeps hold at the same edge, or setup repair works on
paths that sign-off does not have (-35.6 ps on ``fail_address[3]/SI``).
Setup repair removes no buffer: in a first attempt it removed one, and the
incremental global router then stopped on the lost net (GRT-0703).

Results
=======

Engine, ``e12`` against ``eco-e12a`` (sign-off, the checks named above):

============================  ==============================  ==============================
check                         ``e12``                         ``eco-e12a``
============================  ==============================  ==============================
setup, SS                     met                             -6.2 ps, 1 endpoint (collar 2's
                                                              compare register)
hold, SS / TT / FF            -6.9 / -1.0 / -41.0 ps          -2.9 / -7.2 / -18.8 ps (39
                                                              endpoints at FF, scan inputs)
port registers over 50 ps     1 of 196, 123.6 ps              none
clock pins over 60 ps, TT     5, worst 240.8 ps               2, worst 60.4 ps
pins over 320 ps slew, SS     14, worst 0.628 ns              79, worst 0.719 ns
static drop, VDD / VSS        0.667% / 0.706%                 met / 0.706%
routing                       pass                            fail: minimum area on M2 to M6
============================  ==============================  ==============================

The ECO added 176 cells (128 hold buffers), resized 29 and moved 143 (about
100 clock drivers); detailed routing of every signal net from the kept
global route ended with no violation.

Top, ``route-t6`` against ``eco-t6a`` (sign-off until drc):

============================  ==============================  ==============================
check                         ``route-t6``                    ``eco-t6a``
============================  ==============================  ==============================
setup, SS                     -5.3 ps, 1 endpoint             met
hold                          -0.7 ps at FF,                  func met; scan shift and
                              ``ring_out_valid``              capture -3.8 ps at TT and -9.5
                                                              ps at FF, 5 scan inputs
clock pins over 60 ps, TT     25, worst 75.1 ps               2, worst 61.3 ps
port registers over 50 ps     none                            13 of 135, 60.5 ps
pins over 320 ps slew         1, 0.351 ns (``wire3236/A``)    the same pin
routing, lvs                  pass                            fail: minimum area, corner
                                                              spacing; one M2 shape missing
                                                              from the GDS
ir, gatesim, equiv, rtl,      pass                            pass
crossings, sdc, coverage
============================  ==============================  ==============================

Causes of what got worse
========================

- Both ECOs wrote their database after a closing extraction, which drops
  the router's patch wires (sign-off's routing check says so in its note), so
  both layouts lost their minimum-area patches. The database is now written
  before that extraction.
- The top split its slow leaves with a buffer below the leaf, which clocked
  the farther half one stage later: 13 port registers of the strips then lay
  up to 60.5 ps after the port mean. A slow leaf now gets a clone on its own
  input net (``flow/common/clock_clone.tcl``), in both ECOs.
- Legalization moved new cells up to 17.9 um where the rows were full, and
  the engine's hold buffers ahead of bank 0's read data then slewed over
  400 ps once routed. After legalization the new nets are judged again on
  placement estimates and repaired before routing.
- Hold was repaired on the old wires, and the new routes read 27 ps less
  hold at FF on the engine's scan inputs and 15 ps less on the top's. The hold
  margins are now 12 ps (engine) and 10 ps (top), and the slew margins 40%.
- ``clock_bank_16155`` and ``clock_bank_26156``, the buffers of banks 1 and 11,
  hang on the root net beside the root buffer at (182.0, 45.1) um and stay, as
  drivers on nets with a non-default rule; the VSS drop there is unchanged.
  The cause lies in the tree finish, which hung both banks on the root
  (``runs/engine-clock-banks.rst``).

These changes are in the second pass (``eco-e12b``, ``eco-t6b``).

Pass 2
======

Runs ``eco-e12b`` and ``eco-t6b`` ran the scripts of commit ``6ec07f3``
(margins ``ECO_SLEW_MARGIN=40``, hold 12 ps for the engine and 10 ps for the
top) from the same routed databases, on 8 and 6 threads, the top again on
``e12``'s views. Sign-off judged the top with every check but drc, which was
started in runs of its own (``--only drc``) and had not finished when this
record was written. The engine's full run was stopped once its timing
had shown the setup miss below, to free the cores; by then size, structure,
grid, placement, lvs, equiv, crossings, parasitics, corners, coverage and
bench had passed, and drc, routing, ir, clocks, gatesim and mutants had not
reported.

The top's ECO added 183 cells (70 hold buffers, 104 slew buffers), resized
11 and moved 207, and cloned nine strip leaves; detailed routing ended with no
violation.

============================  ==============================  ==============================
check                         ``route-t6``                    ``eco-t6b``
============================  ==============================  ==============================
setup, SS                     -5.3 ps, 1 endpoint             +9.3 ps
hold, func and bist           -0.7 ps at FF,                  +11.8 ps at FF
                              ``ring_out_valid``
hold, scan modes              met                             -1.9 ps at FF, 1 scan input
clock pins over 60 ps, TT     25, worst 75.1 ps               none
port registers over 50 ps     none                            none
pins over 320 ps slew         1, 0.351 ns (``wire3236/A``)    the same pin, 0.354 ns
static drop, VDD / VSS        0.55% / 0.42%                   0.49% / 0.37%
routing, lvs, ir, gatesim,    pass                            pass
equiv, rtl, crossings, grid,
power, coverage, mutants,
goals
levels                        open (the engine)               open (the engine)
hold buffers (own check)      10.30%                          10.88%
scan wiring (own check)       5.69%                           5.87%
============================  ==============================  ==============================

``wire3236/A`` stays over the limit: the ECO's repair, which aims at 192 ps
on its own extraction, did not take it, where sign-off's extraction reads
354 ps. The cause of the difference is not yet found.

Flat timing of the release pair (run ``flat-t6b``: ``make flat-timing`` on
``e12`` and ``eco-t6b``, every mode at SS and FF):

============================  ==============================  ==============================
figure                        ``flat-t6`` (``e11``,           ``flat-t6b`` (``e12``,
                              ``route-t6``)                   ``eco-t6b``)
============================  ==============================  ==============================
setup, SS                     -28.8 ps, 19 endpoints          -1.2 ps, 1 endpoint (engine 5's
                                                              BIST failure bank into
                                                              ``u_bist_control``)
hold, SS                      +13.9 ps                        -6.9 ps, bank 0's read data in
                                                              every engine (``e12``'s own)
hold, FF                      -4.7 ps, two ring inputs        -15.3 ps at engine 0's
                                                              ``in_data[39]`` (``e12``'s own);
                                                              -5.1 ps at a ring input
core-domain skew, SS / FF     417.7 / 288.9 ps                361.2 / 235.4 ps
============================  ==============================  ==============================

The engine's ECO added 842 cells (495 hold buffers with the 12 ps margin,
and 68 buffers and 64 resizes in the repair after legalization), resized 55
and moved 143; detailed routing ended with no violation. Sign-off:

============================  ==============================  ==============================
check                         ``e12``                         ``eco-e12b``
============================  ==============================  ==============================
setup, SS                     met                             -125.7 ps, 7 endpoints (the
                                                              collars' compare registers)
hold, SS / TT / FF            -6.9 / -1.0 / -41.0 ps          met / -8.8 / -18.6 ps (33
                                                              endpoints at FF)
pins over 320 ps slew, SS     14, worst 0.628 ns              45, worst 0.675 ns
hold buffers (own check)      7.89%                           8.62%
scan wiring (own check)       5.10%                           5.04%
============================  ==============================  ==============================

Hold repair runs with ``-allow_setup_violations``, and with a 12 ps margin it
delayed the compare paths, whose capture register is clocked 40 ps late on
purpose, into a setup miss of 125.7 ps. Neither pass is better than ``e12``
on every check, so the engine's release stays ``e12`` and its ECO stays a
variant judged with ``-D results``. The ECO does not converge while it repairs
on the old wires and then routes every net again: the next engine changes
belong in the tree finish (``runs/engine-clock-banks.rst``), before routing,
and a post-route pass should keep the routed wires of untouched nets.

Hand-off checks on the release pair
===================================

On ``e12`` and ``eco-t6b``, with the flow of commit ``d511826``:
``make views views-break`` wrote every view and its negative tests failed as
they must; ``make scan-definitions scan-definitions-check`` found the 16
chain definitions equal to the netlist, and the scan shift through the top's
final netlist with six engines shifted all 16 chains of 2,118 to 2,119 flops
exactly (450 s); ``make bist-handoff`` passed the clean banks and reported all
8 stuck cells at their engine, bank and row, and both negative tests failed
as they must.

Drc of eco-t6b and a third top pass
===================================

``signoff run ... --only drc -j 4`` on ``eco-t6b`` passed (7,642 s, 437 of
the die's 2,184 windows).

The two misses of ``eco-t6b`` were traced on its database. The closing
reading of the ECO already matched sign-off (hold -1.90 ps, 354 ps at
``wire3236/A``); the repairs had judged other parasitics. ``read_spef`` put
``route-t6``'s 13.9 fF back on ``u_framing_status.core_hold[7]``'s output
after a slew buffer had taken its far load, so hold repair read that scan
path at +30.5 ps, and ``repair_design`` skips the ring_clk net behind
``wire3236/A``. Commit ``0543026`` estimates every changed net after the read
and gives clock pins over the margin a midway repeater. Run ``eco-t6c`` (that
commit, ``route-t6`` with ``e12``'s views, 4 threads) routed with no
violation, but its closing reading is setup -1.70 ps and hold -6.36 ps; its
sign-off has not been run, so ``eco-t6b`` stays the top's release.
