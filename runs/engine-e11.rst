=================
Engine route e11
=================

Run ``e11`` routes the engine again from the same RTL, with the two clock
tree changes that ``e10``'s record called for (``cts_finish.tcl``). It was
built with ``make engine-final`` on 8 threads from an empty build folder,
then ``make engine-abstract ENGINE_ABSTRACT_SOURCE=6_final`` (one session a
corner), ``make top-engine-chains`` and ``signoff run
signoff/ofec_engine.toml -j 6``. It replaces ``e10`` as the engine that a
clean build makes and that the top uses (``route-t5``).

Causes and fixes
================

``e10`` missed hold by 28.9 ps at FF into the input word registers behind
one leaf whose level-2 wire the placement estimate read as a few ps of
slew, and global-route parasitics as 374 ps. The leaf was 70 um from its
driver, and the repeater rule, which reads the estimated slew, skipped it.
Every leaf more than 40 um from its driver now gets the halfway repeater
whatever its estimated slew (45 repeaters, against 9 in ``e10``).

``e10`` balanced the port registers against their own mean, while sign-off
measures them against the mean of every register of the clock, about 13 ps
earlier, and read 111 ps of port skew. The balance now delays early port
registers to within 15 ps of the mean of all registers (16 registers
delayed; the port registers then spanned 419 to 463 ps against a mean of
428 ps at SS on the estimate).

A third change is in the top's chain tracer (``scan_chains.tcl``): hold
repair strung 12 buffers on the shift hop into collar 8's BIST compare
register, deeper than the tracer's limit of 8, and ``make
top-engine-chains`` stopped. The tracer now looks 64 buffers deep.

Stages
======

==========================  ==========================  ==========================
stage                       ``e10``                     ``e11``
==========================  ==========================  ==========================
tree finish, hold start     not kept                    -109.2 ps, 4,145 endpoints;
                                                        1,117 buffers to +9.1 ps
global route, setup WNS     -4.26 ps                    -2.07 ps
global route, hold repair   -121.4 ps start, stopped    -88.2 ps start, 888
                            at -40.6 ps (RSZ-0064)      endpoints; 960 buffers to
                                                        -1.1 ps of the 10 ps margin
                                                        (RSZ-0064)
detailed route              0 violations, 1 h 58 min    0 violations, 1 h 49 min
==========================  ==========================  ==========================

Results
=======

============================  ==============================  ==============================
check or target               ``e10``                         ``e11``
============================  ==============================  ==============================
setup at SS, func and bist    -7.2 ps, 5 endpoints, enable    -33.9 ps, 6 endpoints, enable
                              of clock gate ``_55884_``       of clock gate ``_55513_``
hold at SS / TT / FF          +3.0 / +5.0 / -28.9 ps          +11.8 / +11.9 / +0.9 ps (met)
port registers over 50 ps     39 of 194, 111.0 ps             11 of 196, 70.3 ps
clock pins over 60 ps at TT   5, worst 82.7 ps                27, worst 277.1 ps
pins over 320 ps slew,        14 / 7 / 1, worst 0.365 ns      20 / 4 / 0, worst 0.344 ns
SS / TT / FF
static drop, VDD / VSS        0.621% / 0.536%                 0.519% / 0.589% (met)
drc, lvs, routing, equiv,     pass                            pass
rtl, crossings, gatesim,
mutants, power, coverage
utilization (own)             48.0%                           48.7%
SLVT share (own)              11.1%                           11.6%
hold buffers (own)            7.46%, 4,279                    9.17%, 5,539 (fail)
scan wiring (own)             4.92%                           4.90%
chain lengths (own)           347 to 348                      347 to 348
routed wire length (own)      442,417 um                      437,424 um
============================  ==============================  ==============================

The own figures come from ``make engine-targets`` on ``6_final``. Lines
from the sign-off run::

    fail setup/func/SS: -0.033935 ns (at least 0), step_control.streams[4].age[0]$_SDFFE_PN1P_/QN to _55513_/ENA; 6 of 12071 endpoints miss, by 0.08007 ns in all
    fail port_skew/func/SS/core_clk: 0.070307 ns (at most 0.05), in_data[39]$_DFF_P_/CLK at 0.467, mean 0.3967; 11 of 196 port registers over
    fail slew/func/TT: 277.08 ps (at most 60), collars[8].collar.mismatch$_DFF_P_/CLK; 27 of 5618 pins over
    fail slew/func/SS: 20 pins over; worst _38121_/A 0.3443 ns (at most 0.32), _38511_/A1 0.3441 ns (at most 0.32)
    pass drop/VDD: 0.51914 % (at most 0.6), 3.63 mV at clkbuf_0_core_clk (182.358, 45.09)
    pass drop/VSS: 0.58929 % (at most 0.6), 4.12 mV at clock_bank_25970 (182.034, 45.36)

Hold now meets at every corner and the drop meets the engine's share; port
skew fell from 111 to 70 ps. The verdict is SIGNOFF OPEN on slack, clocks,
electrical and record once the stale ``ir`` row is removed (the run itself
printed FAIL for that row alone).

What got worse, and why:

- Setup: the clock-gate enable ``_55513_/ENA`` is driven by an AO21x1 over
  a 16 um wire with 20 fF of load, which slews 310 ps at SS, and the gate's
  setup time grows to 104 ps with it. Global routing read -2.1 ps on this
  family of paths and the routed wires 34 ps worse.
- Clock slew: collar 8's compare register is 58 um from its leaf. The far
  register rule put one BUFx6f at the centroid of that leaf's two far
  sinks, which lie on either side of the leaf, so the buffer sits 61 um from
  the compare register and its clock pin slews 277 ps at TT. The tree
  finish read that register's clock 64 ps after its read registers, and
  its shift hop then took 12 hold buffers. A split buffer must serve sinks
  that lie near each other: the next attempt groups the far sinks by place
  before it splits them.
- Hold buffers: 9.17% against 8%. Tree finish started hold repair from
  -109 ps (the compare register above) and 4,145 endpoints; bank 11's clock
  could be hung only 75 ps from its target (the nearest free net is the
  root), and the repair at global routing worked longest on its write-data inputs.

Not run
=======

The post-route ECO stage (``make engine-eco``) was not run on ``e11``. drc
ran on 67 of the die's 333 windows; a second draw with another ``--seed``
was not run. Mutants: 29 of 30 caught (18 of 20 control), as in ``e10``.
