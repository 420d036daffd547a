==============================
First clock tree of the engine
==============================

Run ``route-e8`` took the placed engine (8 test patterns) through the clock
tree, repair and global routing with the hooks that commit ``50fad8f`` added,
as they stood in the working tree an hour before that commit: banks off the clock during tree building and hung on the leaves
that clock the collars' gates afterwards, clock wires estimated on M5, the
constraints read again after the tree, and setup and hold repair at SS and FF
with a 10 ps hold margin. Figures are the flow's own, at SS with OCV.

=============================  =======  =======  ===================================
step                           WNS ps   TNS ps   notes
=============================  =======  =======  ===================================
detailed placement             +107     0        ideal clocks (``place-e8``)
clock tree, before repair      -267     -14,903  propagated clocks
after repair (tree step)       -42      -42      6,709 hold buffers, +3.7% area
global route and repair        -99      -99      1,213 more hold buffers, 0 overflow
=============================  =======  =======  ===================================

Global routing used 27% of the tracks with no overflow on any layer and 545 mm
of wire. The one setup miss left is the enable of a clock gate
(``_55782_/ENA``), a gating check whose clock arrives early at the gate. Most
hold buffers sit on scan-in pins, where the shift path from one flop's output
to the next flop's scan input has no logic. Whether they stay under 8% of the
cell area is not measured yet.

The run then went on through detailed routing, fill and GDS (``engine-final``,
132 minutes, of which detailed routing took 126). Router violations fell from
15,763 to 0 over ten iterations, with 468 mm of wire. A full
``signoff run signoff/ofec_engine.toml`` on that database (36 minutes) gave
SIGNOFF FAIL, with slack, clocks, electrical, ir, gatesim and record failing
and routing and drc passing.

=====================  ===============================================================
check                  figure and cause
=====================  ===============================================================
setup, func and bist   -94 ps at SS (5 endpoints, -200 ps): ``win_in_valid`` drives the
                       input registers' clock gate straight from the port, and that
                       gate is clocked about 210 ps early
hold                   -6.2 ps at FF, ``scan_in[9]`` to a collar's scan input
scan_out in shift      -1.50 ns at SS: the lockup latch leaves half a period against
                       the 60% output budget
port skew              51.4 ps against 50 ps
clock slew             87.8 ps at TT against 60 ps, 7 pins on one long leaf
slew                   431 pins over 320 ps at SS, worst 475 ps
IR drop                VDD 1.07%, VSS 0.81%, against 0.6%
gatesim                24 of 24 runs fail from random and all-one starts: a ring
                       register that starts at one sends 0xff on ``ring_out``, and
                       ``tdo`` is not 0 outside the Shift states
record                 no row in runs/signoff.csv yet
=====================  ===============================================================

The clock tree is the main fault. The tree builder handles the 41 clock gates
as macros and delays the 482 ungated flops through a chain of buffers, so the
flops' clocks arrive 279 to 451 ps after the pin at SS, a skew of 161.5 ps
against the 50 ps that the plan gives an engine. Utilization is 47.85%, hold
buffers are 10.5% of the cell area (target under 8%), SLVT cells 10%.

Not run on this database: the top's flow with its views, flat timing.

