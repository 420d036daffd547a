==============================
First placement of both levels
==============================

Both levels were placed at 1.0 GHz on their own floorplans from commit
``d8c63a7`` (engine run ``place-e8``) and ``1a80601`` (top run ``place-t1``),
with 8 test patterns. Figures are the flow's, at SS with 5% OCV derates, the
30 ps setup uncertainty and ideal clocks.

Engine
======

The engine's outline comes from its synthesized area. Synthesis gave
4,099 um2 of cells, counted with scan flops in place of plain flops and 16
lockup latches (4,510 um2), plus 149 um2 of taps and 8,255 um2 of banks. Sized
for 48% at sign-off with 20% growth, the core is 362.1 by 81.0 um (4.47:1).
The twelve banks stand in six mirrored pairs along the upstream edge with
collar channels of 26.9 um. Scan insertion swapped 5,555 flops and stitched
16 segments of 347 to 348 flops, each ending in a lockup latch, with the 47
ring-domain flops left off.

=====================  ============  ============
step                   WNS ps        TNS ps
=====================  ============  ============
global placement       +137          0
resize                 +108          0
detailed placement     +107          0
=====================  ============  ============

Utilization after placement is 44.6%, and a trial global route had no
overflow on any layer (25.7% of tracks). SLVT cells are 16.8% of the
synthesized cells.

The placer pulls the read registers of the outer banks (0 and 11) 80 to
125 um towards the crossbar and leaves the outer collar channels nearly
empty. Timing is met, but the plan wants the bank outputs registered next to
the bank. Inclusive fences around the collars inflated the cell area by 55%
in global placement and left 98 cells unplaced, so they were taken out. Placing
each collar's registers as a fixed column beside its bank's pins is the next
attempt.

Top
===

The column is sized from the engine's abstract: 402.7 by 574.0 um, with a
20 um left margin, a 10.8 um bottom strip, an 8.6 um top strip and five
channels of 8.1 um. The grid runs from M1 to M9 and is fed from one 50 um
array of 8 by 11 bumps, VDD and VSS alternating, 44 a rail.

=======================  ============  ============
step                     WNS ps        TNS ps
=======================  ============  ============
global placement         +53           0
detailed placement       -165          -6,081
placer's timing repair   -4.2          -26.6
=======================  ============  ============

In the first placement of the top (before this commit's RTL change) 33
failing endpoints came from one reset flop that synthesis had made of the
bottom and top strips' two reset copies. The output stage now takes the
reset through two registers, so only one net crosses the column. The
remaining worst path runs from the BIST controller's state through engine
5's BIST result, 480 um away, to the failure record, at -4.2 ps after repair.
Registering the selected engine's result before the record is the next RTL
fix.

Not run: clock trees, routing, hold repair and the top's scan stitching.
