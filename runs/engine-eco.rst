=====================
Engine post-route ECO
=====================

``route-e9`` failed sign-off on setup (-37.2 ps on a collar's BIST
compare), hold (-14.4 ps at one scan input), port skew (seven port
registers up to 73.5 ps from the mean), clock slew (26 register clock pins
over 60 ps at TT) and 36 slew pins, with the static drop at 0.79%. The ECO
(``make engine-eco``, flow variant ``eco``, run ``eco-e9``) works on the
routed database with the flow of commit ``f485dd8``.

Causes
======

Reading the routed engine with sign-off's parasitics showed:

- The late port registers sit on eight leaves of the register tree whose
  buffers see input slews of 150 to 220 ps at SS. Their level-2 nets run
  long wires, and the leaf buffers take up to 133 ps. Their registers arrive
  at 416 to 445 ps against a port mean of 378.
- The 26 slow register clock pins sit on seven leaves whose far registers
  are 20 to 40 um from the leaf buffer.
- The drop is not spread over the grid: 28 of 121,331 VDD nodes exceed
  0.6%, all at four row ends next to a bank's halo, where the rails are fed
  from one side only, up to 5 um from the last M2 to M5 via. Clock buffers
  stand at each of them.

Changes
=======

- A BUFx12f halfway along the wire ahead of each leaf buffer whose input
  slews over 120 ps (ten leaves).
- A BUFx6f among the far registers of each leaf whose registers slew over
  55 ps at SS (seven leaves).
- Clock drivers at row ends whose rail feed is longer than that of a cell
  midway between two straps move next to the nearest strap (ten cells;
  trunk buffers with non-default rules stay).
- Then repair_design and repair_timing (hold margin 15 ps) on parasitics
  extracted from the routed wires, with placement estimates for the new
  nets only, and a full re-route of the signal nets from a new global route.

Moving the late port registers onto nearby earlier nets was tried first.
With a wire estimate of 2 ps a micron the search chose root nets 170 um
away and left the registers 60 ps early (-63 ps of setup at the input
registers), and within 40 um it found no net that helped. The repeaters
address the same leaves at their cause.

Two tool traps set the ECO's shape. Detailed routing of the changed nets
alone, on the reloaded routed database, read zero-length segments, reported
750,000 violations and crashed in its connectivity check, so every signal
net is routed again. The incremental global router lost track of a net
whose buffer repair removed (GRT-0703), so the global route is redone in
full after the edits. Without estimates for the repeaters' nets, hold
repair took their leaves for 40 ps early and added 1,700 hold buffers.

Results
=======

The full re-route finished with no router violation (1 h 21 min of detailed
routing on 8 threads). Sign-off judged it with ``-D results`` of the flow
variant:

=========================  =======================  =======================
check                      ``route-e9``             ``eco-e9``
=========================  =======================  =======================
static drop, VDD           0.79%                    0.607% (4.25 mV at a
                                                    trunk buffer left in
                                                    place)
register clock pins over   26, worst 131 ps         6, worst 93.7 ps
60 ps at TT
port registers over 50 ps  7 of 193, 73.5 ps        20 of 193, 71.8 ps
setup at SS                -37.2 ps                 -110.7 ps (3 endpoints)
hold at FF                 -12.5 ps                 -27.7 ps (40 endpoints)
slew pins over 320 ps, SS  36                       177
utilization (own check)    47.3%                    47.9%
hold-buffer area           6.25%                    9.18%
=========================  =======================  =======================

Gatesim, lvs, equiv, crossings, parasitics and routing pass on it as on
``route-e9``. The row-end moves and the split leaves did what they were
for. The rest got worse because the repair judged the old wires and the
re-route laid new ones: the worst setup path is the same collar 8 compare,
now behind a BUFx2 whose new wire slews 391 ps at its far end, and the
repeaters made some leaves earlier than the port mean, which moved other
port registers out of the band. With placement estimates for the
repeaters' nets, hold repair still added about 1,700 buffers.

``route-e9`` stays the engine that the top uses. The clock edits belong
before routing, in the tree's finish step, where the repair that follows
sees the wires it will get; the post-route ECO should only resize and
buffer a few cells on the routed wires once detailed routing can be made
to keep them (the flow's notes suggest reading the routed design from DEF).
