=====================
Top built again
=====================

The top was built twice more on the views of the routed engine
``route-e9``, after the first fixes of the RTL freeze (the core's internal
reset and the engines' schedule assertions) and with the flow changes below.
``route-t2`` is the first of these builds, with the flow of commit
``3ef22ee`` except for the items marked (t3). Its sign-off run was stopped in
drc once ``route-t3`` was under way. ``route-t3`` is the build of commit
``3ef22ee``. A third build, started between them, was stopped in detailed
routing when the unmatched parasitics below came to light.

Causes and fixes
================

The BIST controller picks one engine's result through a mux whose inputs
sit at the engines' pins along the column. The strips took its registers,
but the placer spread the mux and the result decode over the left margin,
up to 290 um above the bottom strip, so the select went up the column and
the result came back (setup -88.1 ps in ``route-t1``). The fan-in cones of
the controller's registers (324 cells) now go into the bottom strip before
the incremental placement, and each engine's result comes down once.

Moving registers into the strips left their tie cells behind, so the TAP's
unused set pins had wires of up to 300 um (0.81 ns of slew). Each tie cell
now moves with its register.

The ring clock's tree spans both strips and the engines' ring pins, and
some of its leaf drivers stood in the middle of the column, up to 100 um
from their registers (229 ps of clock slew). After the tree is built, such
a driver moves to its registers.

In the scan modes ``core_rst_n`` is driven against the core clock's mean
arrival, and the reset synchronizer, clocked 100 ps later in the bottom
strip, missed removal by 59 ps. Hold repair does not treat removal, so a
fixed chain of six buffers follows the port's input buffer.

``route-t2`` then met setup everywhere, but the flow's final report showed
the new asynchronous reset of ``window_reset_n`` missing recovery by 37.6 ps:
placement had buffered the core reset as one tree over both strips, and the
register's reset pin hung on a branch that went 190 um up the margin and
back. The pin now sits on the root of that tree (t3). Routing detours also
left 13 pins over the slew limit, so the repair now keeps 20% slew and 10%
capacitance margin (t3). The delay chain's buffers had no supply
connection, since dont_touch cells are skipped by global connection, which
now runs first (t3).

The ``scan_out`` buffers were named after their ports, brackets included.
The parasitics readers do not match such a name once it is escaped, so 32
nets had no parasitics and power and IR drop could not run. The buffers
and their nets are now named without brackets (t3).

Sign-off now names the routing copy of the engine's LEF, which the top is
laid out with, and lists the engines' ``scan_in`` pins as inserted, since
synthesis ties them and the layout threads the chains through them.

Sign-off of route-t2
====================

Stopped in drc. Every other check had reported:

===========  ========================================================================
check        result
===========  ========================================================================
slack        every mode and corner passes (only the pending row of route-t1 failed)
macros       passes (only the pending row failed)
lvs          passes
electrical   13 pins over 320 ps at SS, worst 487 ps on a ring status net
clocks       51 of 699 clock pins over 60 ps at TT, worst 97.5 ps on a bottom strip leaf
grid         the six delay buffers' supply pins on no net
parasitics   32 nets without parasitics (the bracketed ``scan_out`` buffer names)
power, ir    could not run (same names)
gatesim      assertions at the first clock edge from random starts
equiv        the engines' ``scan_in`` pins differ from synthesis (not yet listed)
rtl          90 registers behind ``window_reset_n`` unmatched against the RTL
===========  ========================================================================

The clock slew at the bottom strip comes from leaves that span up to 56 um
of the thin strip with their driver at one end (``dm_ready``'s leaf has 16
loads from x = 77 to 134 um, driven from x = 58 um). That needs smaller
clusters in the strips' trees, which is not in ``route-t3``.

Sign-off of route-t3
====================

``signoff run`` in full on ``route-t3`` (``-j 10``), with the pending list
and configuration of commit ``3ef22ee``. The configuration then still listed
the engines' ``scan_in`` pins under [[inserted]], which takes only ports, so
rtl and equiv stopped with an error; both were run again on their own with
the entry removed. IR drop was run again on its own once the bump points
were those of this grid (below).

===========  =================================================================================
check        result
===========  =================================================================================
slack        setup met in every mode and corner; removal -1.7 ps at FF in the scan modes
             (``core_rst_n`` at the synchronizer's first stage), hold -0.55 ps at FF on one
             scan hop (``u_framing.out_data[51]`` to ``u_input_stage.entry[3][49]``)
clocks       46 of 699 clock pins over 60 ps at TT, worst 93.6 ps (``u_input_stage.dm_ready``)
electrical   1 pin over 320 ps at SS, 342 ps (``u_framing_status.settle_count[5]``)
gatesim      24 of 24 runs pass, synthesized and final netlists, three random starts and ones
parasitics   passes (the bracket-free names)
grid         passes
power        passes
macros       passes with the routing copy of the engine's LEF
lvs          passes
rtl          90 registers behind ``window_reset_n`` reported as differing from the RTL, and the
             engines' 16 ``scan_in`` pins
equiv        the engines' 16 ``scan_in`` pins (synthesis ties them, the layout threads them)
ir           VDD 3.54% at engine 0's supply pins, VSS 50.1% at one bottom strip clock buffer
             (limit 1.8%)
drc          passes on 437 of the die's 2,184 windows (268,853 markers in 16 rules that
             stock blocks break too, not judged)
others       lock, design, size, structure, placement, bench, crossings, corners, coverage,
             routing, constrained, exceptions, sdc and mutants pass
===========  =================================================================================

``parasitics``, ``macros``, ``gatesim`` and ``drc`` failed in that run only
on their pending rows from ``route-t1``, under which nothing failed any
more. The rows are gone now. ``levels`` fails because the engine's own
sign-off (``route-e9``) fails and predates the RTL changes, and ``record``
has no row yet; both are listed.

The rtl comparison reports every register whose synchronous reset comes
from ``window_reset_n``, which the core reset now clears asynchronously,
while the TAP's registers, built the same way, match, and the gate-level runs
of both netlists pass from every start. We have not found the cause.

The committed bump points were still those of an early floorplan with a
402.7 x 574.0 um die, so the first IR drop run found a VDD source on no wire.
With the grid step's own points, VDD drops 3.54% at the engines' supply pins
and VSS 50.1% at a clock buffer in the top row of the bottom strip, just
under engine 0. The grid check passes, so that row's VSS rail is joined, but
only through a long path. Neither figure was seen before, since ``route-t1``'s
IR drop never ran. The grid needs work on both counts.

The project's own checks on ``route-t3``: scan shift through the 16 chains
of the top and engine final netlists passes (2,118 to 2,119 flops, 480 s);
the BIST hand-off on both final netlists passes and reports 4 of 4 stuck
cells at their engine, bank and row; the layout targets give SLVT 4.4%,
chains 0.05% apart, channels 8.64 um, and miss hold buffers (11.8% of the
top's cell area, 1,316 buffers) and block scan wiring (5.80%).

Flat timing (``flat-t3``)
=========================

``make flat-timing`` on ``route-t3`` and ``route-e9``:

==============  ===================  ===================  =====================
mode, corner    setup WNS ps         hold WNS ps          core skew ps
==============  ===================  ===================  =====================
func, SS        -33.5                +7.8                 287.3
func, FF        +243.2               +0.5                 203.3
bist, SS / FF   -33.5 / +243.2       +7.8 / +0.5          287.3 / 203.3
scan_shift, SS  +228.5               +7.8                 287.3
scan_shift, FF  +531.4               -0.5                 203.3
scan_capture    as scan_shift        as scan_shift        as scan_shift
==============  ===================  ===================  =====================

Every setup miss lies inside the engines, on the collar 8 BIST compare
that the engine's own sign-off reports (``route-e9``). The top's scan
hold miss of ``flat-t2`` (-69.5 ps) is gone.
