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

Detailed routing was still running when this record was written: its first
pass showed 9,370 violations at 60%. The run's end, the GDS, the full
sign-off run and the engine's views from the routed database are not
recorded here.

Next: cluster the scan segments so that neighbours in a chain are neighbours
in the layout with some logic depth, size hold margins per corner rather than
with one global margin, and give the clock gates' enables a tree offset or
move the gates towards the tree's root.
