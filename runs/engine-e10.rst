=================
Engine route e10
=================

Run ``e10`` routes the engine again from the same RTL and synthesis as
``route-e9``, with the fixes from that route's sign-off and from the
post-route ECO (``eco-e9``) moved ahead of routing. It was built with
``make engine-final`` in a work folder of its own on 8 threads and judged
with ``signoff run signoff/ofec_engine.toml -D results=...`` on that
folder. ``route-e9`` stays the release.

Causes and fixes
================

The core was sized for 20% growth from the scan netlist, where ``route-e9``
grew 18%, and ended at 47.3% against the 48% target. It is now sized for
16% (``ENGINE_GROWTH``), which gave a core of 359.856 x 80.460 um in place
of 362.232 x 81.000 um. Each scan segment is also shortened by 2-opt moves
after the band ordering, because the shift hops made up most of the 5.07%
of scan wiring.

The ECO's clock edits now run in the tree finish step (``cts_finish.tcl``)
after the banks are hung on the tree, and before the port budgets are read
and timing is repaired, so that the repair sees them:

- a BUFx12f halfway ahead of each leaf buffer whose estimated input slew at
  SS is over 100 ps (9 leaves), since the placement estimate reads these
  slews about a quarter lower than the routed wires did,
- a BUFx6f among the far registers of each leaf whose registers slew over
  40 ps at SS (10 leaves),
- every clock driver whose rail feed is longer than that of a cell midway
  between two M5 straps moved next to the nearest strap in its row (77
  cells). Nothing is routed yet, so trunk buffers move too. The cells are
  legalized and the estimates refreshed after the moves.

Port registers get no split buffer. A trial of the edits on ``route-e9``'s
tree showed that the extra stage clocked far input registers up to 77 ps
after the port mean.

The setup miss was the BIST compare of collar 8. Its read registers sit
below a clock gate and reached the compare 92 ps after the free mismatch
register once routed, where the estimate on that tree put them 22 ps
apart. The mismatch register of each collar is now clocked 40 ps after the
mean of its read registers, by 0 to 3 BUFx2 on its clock pin. Its own paths
into the BIST sequencer had at least 214 ps to spare at SS in
``route-e9``.

Early port registers get BUFx2 delay on their clock pins until each lies
within 15 ps of the port registers' mean at SS (14 registers). Each scan
input reaches its first flop through the port buffer alone, and
``route-e9`` read 28 ps less hold on that path at sign-off than the tree
step did. After repair, such paths get BUFx2 delay until the estimated hold
slack is 35 ps (5 buffers on 4 inputs).

The clock balance kept the free flops' median of its first round as its
target, while the gates it moved loaded the free nets. In the first attempt
of this run the median rose from 356 to 382 ps, the gated branches ended
about 26 ps early, and hold repair at global routing started from -90.8 ps
(TNS -4,902 ps at 1,164 endpoints, against -56.7 ps and 251 endpoints in
``route-e9``). The run was stopped there. ``clock_balance.tcl`` now takes the
median again each round, and the second attempt settled at 374 ps in three
rounds with six gates moved.

Global routing
==============

The second attempt was still worse than ``route-e9`` at global routing:

=========================  ================  ================  ================
after repair at GRT        ``route-e9``      ``e10`` first     ``e10`` second
=========================  ================  ================  ================
setup WNS                  +0.8 ps           +2.6 ps           -4.26 ps
hold, start of repair      -56.7 ps, 251     -90.8 ps, 1,164   -121.4 ps, 700
hold after repair          +10.0 ps          stopped           -40.6 ps
overflow                   0                 0                 0
wire length                527,306 um        515,840 um        514,547 um
=========================  ================  ================  ================

The worst hold path runs into the input registers ``in_data[*]`` on leaf
``clkbuf_leaf_33_core_clk_regs``. The global-route parasitics give the
level-2 net that feeds this leaf 125 ps of wire delay and 374 ps of slew at
FF, where the placement estimate saw a few ps. The leaf is 70 um from its
driver on a net of 172 um, so the repeater rule, which reads the estimate,
skipped it. Hold repair then stopped on it with RSZ-0064::

            0 |       0 |       0 |            0 |    +0.0% | -121.352 | -5859.121 | in_data[11]$_DFF_P_/D
        final |       0 |       1 |            0 |    +0.6% | -40.908 | -620.200 | in_data[10]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

We let this attempt route rather than restart again. The tree step and
global routing take half an hour, and with detailed routing at two hours
on the shared machine the sign-off run would not have finished. Detailed
routing ended with no violation after 1 h 58 min.

Results
=======

============================  ==============================  ==============================
check or target               ``route-e9``                    ``e10``
============================  ==============================  ==============================
setup at SS, func and bist    -37.2 ps, 2 endpoints, BIST     -7.2 ps, 5 endpoints, enable
                              compare of collar 8             of clock gate ``_55884_``
hold at SS / TT / FF          -9.9 / -14.4 / -12.5 ps,        +3.0 / +5.0 / -28.9 ps,
                              ``scan_in[0]`` to a scan input  23 endpoints at FF into
                                                              ``in_data[*]``
port registers over 50 ps     7 of 193, 73.5 ps               39 of 194, 111.0 ps
clock pins over 60 ps at TT   26, worst 131.2 ps              5, worst 82.7 ps
pins over 320 ps slew,        36 / 19 / 19, worst 0.59 ns     14 / 7 / 1, worst 0.365 ns
SS / TT / FF
static drop, VDD / VSS        0.787% / 0.756%                 0.621% / 0.536%
drc, lvs, routing, equiv,     pass                            pass
crossings, gatesim, mutants
utilization (own)             47.3%                           48.0%
SLVT share (own)              11.4%                           11.1%
hold buffers (own)            6.25%, 3,363                    7.46%, 4,279
scan wiring (own)             5.07%                           4.92%
chain lengths (own)           347 to 348                      347 to 348
routed wire length (own)      451,865 um                      442,417 um
============================  ==============================  ==============================

The own figures come from ``make engine-targets`` on ``6_final``, and drc
ran on 67 of the die's 333 windows in both runs. The 5
scan-input delay buffers are not named ``hold<N>``, so the hold-buffer
share leaves them out (about 0.5 um2). Lines from the sign-off run::

    fail setup/func/SS: -0.007236 ns (at least 0), step_control.streams[4].age[2]$_SDFFE_PN0P_/QN to _55884_/ENA; 5 of 12071 endpoints miss
    fail hold/func/FF: -0.028862 ns (at least 0), collars[4].collar.read_data[14]$_DFFE_PP_/QN to in_data[10]$_DFF_P_/SI; 23 of 12071 endpoints miss
    fail port_skew/func/SS/core_clk: 0.11102 ns (at most 0.05), in_data[10]$_DFF_P_/CLK at 0.4667, mean 0.3557; 39 of 194 port registers over
    fail drop/VDD: 0.62129 % (at most 0.6), 4.35 mV at clock_bank_66195 (214.434, 42.39)

The compare, the scan inputs, clock slew, pin slew, the drop, utilization
and scan wiring all improved, and VSS now meets its share. Setup misses by
7.2 ps on a clock-gate enable. Hold at FF and port skew got worse, both
from the late leaf above. The worst drop has moved to a bank's clock
buffer (BUFx12f), which the row-end rule did not move. The verdict is
SIGNOFF OPEN, with slack, clocks, electrical, ir and record open and the
other 23 checks passing.

Note that the port balance measured against the port registers' own mean,
while sign-off measures port skew against the mean of every register of the
clock, which lay about 13 ps earlier in the estimate.

The next attempt should place repeaters on the level-2 clock nets by the
driver's distance to each leaf rather than by estimated slew, or judge the
clock edits on global-route parasitics, since the estimate misses these
nets by over 100 ps.

Not run
=======

The second drc draw with another ``--seed``, which would look for the
M2.A.1, M2.S.2, M1.A.1, V1.M2.EN.2, M4.W.5 and M3.A.1 markers that the
top's run finds at every engine copy, was not run, because the sign-off
run took 44 minutes on the shared machine and ended too late for it. So
those markers are neither confirmed nor cleared in the engine's GDS. The
top was not rebuilt on ``e10``, so flat timing, the top's scan shift and
the abstracts were not run on it. No row was added to the run table.
