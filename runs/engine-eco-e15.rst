=====================================
Engine ECO on e15: eco-e15a, eco-e15b
=====================================

Both trials take the routed ``e15`` (rebuilt, ``runs/engine-e15.rst``)
through the engine's post-route ECO stage in a flow variant of its own, on
8 threads, and neither replaces ``e15``.

eco-e15a
========

ECO script of commit ``ec75010`` (``make engine-eco``, margins of
``flow/flow.mk`` at that commit): port registers over 35 ps from the mean
of all registers move to a register's clock net under the same gate within
30 um, every changed net is estimated after the routed SPEF is read, and
hold repair may not break setup. The step's closing report in the log was
cut off after the database and the SPEF were written (the script was
edited while it ran); the database, fill, reports and GDS are complete,
and sign-off read them.

ECO log (``5_4_eco.log``): 183 port registers against a register mean of
437.5 ps at SS; 30 moved (``in_data[47]``, ``in_data[62]`` and 28
``win_out_data`` registers), while ``in_data[0]`` to ``in_data[10]``, at
517.6 to 520.1 ps on one leaf, found no better net within 30 um; 4 clock
leaves split, 15 clock drivers moved beside straps; 284 slew faults, 36
setup and 451 hold endpoints at the start of repair; 674 cells added
(429 hold buffers), 90 resized. The flow's own reading went from -30.57 ps
setup and -14.26 ps hold before the edits to -32.59 ps and -12.83 ps after
them; detailed routing ended with 0 violations.

Sign-off (``signoff run signoff/ofec_engine.toml -D
results=build/flow-engine/results/asap7/ofec_engine/eco -j 4``, every
check): ``SIGNOFF FAIL ofec_engine``: 24 checks pass (drc among them);
``ir`` fails only because its pending row no longer matches a miss; open
are slack, clocks, electrical and record.

===============================  ==============================  ==============================
check                            ``e15``                         ``eco-e15a``
===============================  ==============================  ==============================
setup, SS                        met (+9.5 ps)                   -32.6 ps, 2 endpoints
                                                                 (``collars[11]`` read data to
                                                                 its compare register)
hold, FF                         -14.7 ps, 90 endpoints          -39.8 ps, 32 endpoints
                                                                 (``win_in_data[4]`` to
                                                                 ``in_data[4]``)
hold, TT                         met                             -18.8 ps, 15 endpoints
port registers over 50 ps        11 of 196, 80.6 ps at SS        11 of 196, 76.7 ps at SS
                                                                 (``in_data[8]``)
clock pins over 60 ps, TT        11, 99.8 ps                     13, 99.7 ps
pins over 320 ps slew            6, 0.536 ns                     17, 0.643 ns (``_31220_/A``)
static drop, VDD / VSS           met / 0.661%                    0.474% / 0.599%, both met
drc                              pass                            pass
===============================  ==============================  ==============================

Register arrivals (``make engine-clock-arrivals`` on the variant): SS
396.5 to 537.2 ps, spread 140.7 ps (``e15``: 144.8), 73% of the registers
within a 50 ps band; FF spread 102.9 ps (``e15``: 105.8).

What it shows: the drivers moved beside the straps bring the VSS drop under
the limit, but the ECO does not reach the late leaf of ``in_data[0]`` to
``in_data[10]``, and its repairs cost hold at FF on that path: the hold
buffer ``hold6310`` on ``win_in_data[4]``, an HB4xp67 in ``e15``, is a
BUFx4 SLVT cell after the ECO. The setup miss and the slew faults are new.
The variant is worse than ``e15`` on slack, slew and clock slew.

eco-e15b
========

ECO script of commit ``5fe2d91`` with leaf moves on (``ECO_LEAF_BAND=40``,
``ECO_LEAF_REACH=60``): a leaf or split buffer whose registers' mean lies
over 40 ps from the register mean takes its input from the clock net under
the same gate whose driver, with 2 ps a micron of wire, comes nearest the
arrival that it needs. It moved 26 leaves, among them
``clkbuf_leaf_37_core_clk_regs`` (+81.5 ps) onto
``clknet_1_0_0_core_clk_regs`` 47.6 um away, and 11 leaves of one gated
tree onto its two top nets, and added 2,158 cells (``eco-e15a``: 674). Its
incremental global route ran alone for 90 minutes without finishing and
was stopped. The flow now leaves the step off (``ECO_LEAF_BAND=0``, commit
``0657438``).

What is next for the engine's clock: the late leaves come from the tree
finish, which judges on placement estimates that read the routed tree
110 ps early at SS (``runs/engine-e15.rst``). A leaf should be re-driven
there, before routing, on global-route parasitics and without loading the
top nets of a tree with many leaves.

eco-e15c
========

ECO script of commit ``7a223a9`` and the DRT-1231 rounds of the commit that
records this run, on ``e15``'s routed database (variant ``eco3``), with
``ECO_SPEF_DIR`` at sign-off's own parasitics of ``e15``
(``signoff run ... --only parasitics``, the same SPEF as the full run),
``ECO_ROUTE=changed``, ``ECO_PORT_LEAVES=1``, a hold margin of 8 ps and a
clock slew target of 40 ps at SS.

Two findings came before it:

- Read as the flow reads it, the SDC measured the registers' mean clock
  arrival before any parasitics were loaded, so the port budgets were off:
  a first trial with the old order read -30.57 ps of setup on
  ``in_data[31]`` (sign-off: +9.5 ps) and was stopped. With the SDC read
  after the parasitics the ECO's first reading is +9.51 ps setup and
  -15.05 ps hold, as sign-off's (+9.5, -14.7).
- Routing only the changed nets among the kept wires stopped with DRT-1231
  (a pin without an access point) on a scan input that the edits did not
  touch, ``chase.magnitudes.magnitude[96]/SI``, after about 50 minutes on 4
  threads, without a database.

ECO log (``5_4_eco.log``, 6 threads): 30 port registers moved onto earlier
nets; ``in_data[0]`` to ``in_data[10]`` found none within 30 um, so their
leaf ``clkbuf_leaf_37_core_clk_regs`` (+81.5 ps) took its input from
``clknet_1_0_0_core_clk_regs`` 47.6 um away and its repeater
``clock_repeater_106188`` went; 5 clock leaves split; 15 clock drivers moved
beside straps; 280 slew faults (236 buffers, 48 resized); 12 setup
endpoints (27 Vt swaps); 226 hold endpoints after the clock edits, worst
-43.5 ps at ``collars[5].collar.read_data[5]`` SI, of which repair left
-2.19 ps at ``bist_request`` (RSZ-0064); in all 445 cells added, 75
resized, 15 moved; 1,103 nets lost their wires. Detailed routing stopped
with DRT-1231 three times, each on another pin of an untouched scan flop
(``magnitude[96]/SI``, ``collars[0].collar.access_data[11]/SI``,
``collars[4].collar.read_data[57]/SE``); each time the pin's net lost its
wire and routing started again, about 25 minutes a round.
The fourth round got past pin access, but its violations stood at 2,112
from the fifth iteration to the 64th (273 M1 and 615 M2 spacing faults, 340
V5 cut spacing faults among them), and the stage stopped with "ECO routing
left 2112 violations", without a database. ``eco-e15c`` gives no engine.
What it shows: the timing and the edits are now right (the reading equals
sign-off's), but routing the changed nets among the kept wires does not
converge on this engine; the next trial routes every signal wire again
(``ECO_ROUTE=all``), as ``eco-e15a`` did, which then ended with 0
violations.

eco-e15d
========

The same ECO as ``eco-e15c`` (commit ``02fb4ef``, the same edits: 445 cells
added, 75 resized, 15 moved, 30 port registers and one leaf on other nets),
with every signal wire routed again (``ECO_ROUTE=all``, variant ``eco4``,
8 threads): detailed routing ended with 0 violations in about 40 minutes.

Sign-off (``signoff run signoff/ofec_engine.toml -D
results=build/flow-engine/results/asap7/ofec_engine/eco4 -j 12``; read up
to ``ir`` and ``mutants`` for this record): routing, drc, lvs, equiv, rtl
and power pass; it is worse than ``e15`` on every check that ``e15``
misses.

===============================  ==============================  ==============================
check                            ``e15``                         ``eco-e15d``
===============================  ==============================  ==============================
setup, SS                        met (+9.5 ps)                   -12.8 ps, 2 endpoints
                                                                 (``collars[11]`` read data to
                                                                 its compare register)
hold, FF                         -14.7 ps, 90 endpoints          -31.4 ps, 219 endpoints
                                                                 (``bist_start`` to
                                                                 ``bist_request``)
hold, TT                         met                             -18.3 ps, 14 endpoints
port registers over 50 ps, SS    11 of 196, 80.6 ps late         32 of 196, ``in_data[2]``
                                                                 84.9 ps early
clock pins over 60 ps, TT        11, 99.8 ps                     9, 86.3 ps
pins over 320 ps slew            6, 0.536 ns                     26, 0.640 ns (``_31195_/A``)
static drop, VSS                 0.661%                          0.643%
===============================  ==============================  ==============================

What it shows:

- The leaf move overshot. The step judged the new input by the tree
  finish's 2 ps a micron of wire, and ``in_data[0]`` to ``in_data[10]``
  came out 85 ps early instead of 82 ps late; the register mean itself fell
  from 437.5 to 410.4 ps once the leaf loaded ``clknet_1_0_0`` and the
  clock drivers moved, which took 21 more port registers out of the band.
- Routing every wire again undoes the repair: the repair judged e15's
  wires, and the new wires gave 26 slew faults and new setup and hold
  misses. The ECO that can work here either routes only its own nets
  (``eco-e15c``, which stalled) or repairs again after routing.
- ``bist_start`` to ``bist_request`` was the one hold miss that the repair
  could not take in ``eco-e15c`` (-2.19 ps, RSZ-0064), and it is the worst
  after routing.

eco-e15e and eco-e15f
=====================

Both take ``e15``'s routed database through the ECO of the commit that
records them, timed on sign-off's parasitics of ``e15`` (``ECO_SPEF_DIR``),
with the same edits and margins (``flow/flow.mk``'s ``ENGINE_ECO_MARGINS``
at that commit with ``ECO_ROUTE=all``, apart from the routing), 7 threads
each, side by side. The edits now aim at what sign-off read on ``e15`` and at
nothing else:

- The late leaf of ``in_data[0]`` to ``in_data[10]`` takes its input from a
  tap: the nearest clock net under the same gate (none here) whose driver is
  a large buffer and runs 10 to 150 ps before the input it needs,
  ``delaynet_10_core_clk`` 20 um away, through a chain of ``BUFx4f`` cells
  whose length is chosen by timing each length with the changed nets
  estimated: 0 to 7 buffers put the registers -82.1, -62.5, -45.2, -28.0,
  -10.7, +6.5, +23.7 and +41.0 ps from the register mean, and 4 were kept
  (the target was -5 ps). The leaf's repeater ``clock_repeater_106188``,
  left without loads, went. The 53 hold buffers ahead of those 11 registers,
  sized for the late clock, were removed, and hold repair sized the paths
  again: with all of them removed, the registers at -14 ps read hold -43 ps
  and setup +260 ps at SS in a trial on sign-off's parasitics.
- 12 port registers over 45 ps from the mean moved onto earlier nets under
  the same gate (``win_out_data``).
- Clock sinks over 62 ps at SS: ``clkbuf_3_7_0__28819_`` (collar 5's read
  registers, 101.2 ps) and ``clkbuf_leaf_27_core_clk_regs`` (66.1 ps) were
  split; collar 6's bank pin buffer went from BUFx6f to BUFx12f (91.7 to
  76.7 ps by the tables).
- The clock driver on the worst VSS node (``delaybuf_0_core_clk``, 4.63 mV,
  at the end of a rail that bank 9 cuts) moved beside the last strap that
  feeds the rail, 3 um to the left; no other driver moved (the crowding rule
  is off).
- Slew repair at a 10% margin and setup repair at 3 ps found nothing to do
  by their own reckoning; hold repair at 8 ps took 168 endpoints (-59.5 ps,
  after the hold buffers went) to +1.7 ps. In all, 176 cells added, 53
  removed, 1 resized and 1 moved.

eco-e15e (variant ``eco5``) routed only the changed nets and, with
``ECO_ROUTE_HALO=1.0``, the 1,796 signal nets of the cells beside the
edited ones (2,159 nets in all). Its first round reached 726 violations,
then stopped with DRT-1231 on ``chase.magnitudes.magnitude[96]/SI``; the
second, after that net lost its wire, stopped with DRT-1231 on
``collars[0].collar.access_data[11]/SI``, the same two pins as in
``eco-e15c``, which lie away from every edit. It was stopped there, about 60
minutes in, without a database. Routing among kept wires does not serve this
engine.

eco-e15f (variant ``eco6``) routed every signal wire again: 0 violations
after about 55 minutes. Sign-off (every check, ``-j 12``, 9 minutes):

===============================  ==============================  ==============================
check                            ``e15``                         ``eco-e15f``
===============================  ==============================  ==============================
setup, SS                        met (+9.5 ps)                   met (+6.4 ps)
hold, FF                         -14.7 ps, 90 endpoints          -10.4 ps, 4 endpoints (the
                                                                 sinks of the split leaf's clone)
port registers over 50 ps        11 of 196, 80.6 ps              none, worst 44.6 ps
                                                                 (``win_out_data[30]``)
clock pins over 60 ps, TT        11, 99.8 ps                     8, 119.3 ps
                                                                 (``crossbar.select_read[23]``)
pins over 320 ps slew            6, 0.536 ns                     6, 0.527 ns, the same pins
static drop, VDD / VSS           0.446% / 0.661%                 0.480% / 0.427%
drc, lvs, routing                pass                            pass
===============================  ==============================  ==============================

The project's own checks on it: hold buffers 6.94% of the cell area (4,035),
SLVT 12.0%, utilization 48.9%, chains exact; scan wiring 5.40% (fails, as
``e15``).

What it shows: the tap, the hold buffers sized again and the driver move
close port skew, the engine's hold at the ports and the banks and the VSS
drop, and routing every wire again left setup within 3.1 ps of ``e15``. Three
edits missed: the split gave the clone of ``clkbuf_leaf_27`` its farther
half by distance, two sinks 53 um on either side of it, so its sinks slewed
119 ps and their hold failed; the rest of ``clkbuf_3_7_0__28819_`` still
had four sinks 45 um away (87.7 ps); and slew repair counted the two long
nets behind ``BUFx2`` cells (``place4830``, ``place4635``) as repaired with
no change. Collar 6's bank clock still read 71.5 ps at TT: its pin buffer
stood 14 um from the bank's clock pin.

eco-e15g, eco-e15h and eco-e15i
===============================

The ECO of the commit that records them gained four edits after
``eco-e15f``: a split by place (``ECO_SPLIT_CLUSTERS``: two-means on the
sinks, the clone at the centre of the group farther from the leaf), bank
pin buffers resized up to three sizes and, still over the limit, moved along
their row over the bank's clock pin (collar 6's moved 15 um), and buffers
whose loads still slew over the limit resized and, where the wire itself
slews, a ``BUFx4f`` at the far group of loads (``ECO_SLEW_RESIZE``:
``place4830`` and ``place4635``). A first trial of the second pass stopped
at once: its clones took the names of the first pass's clones.

- ``eco-e15g`` (variant ``eco9``): a second pass on ``eco-e15f``, timed on
  sign-off's parasitics of ``eco-e15f``, every wire routed again (7
  threads, about 65 minutes side by side with ``eco-e15h``): 2 clock leaves
  split, collar 6's pin buffer to BUFx24 and over its pin, 2 slew buffers,
  31 hold buffers for 61 endpoints.
- ``eco-e15h`` (variant ``eco10``): one pass on ``e15`` with every edit of
  ``eco-e15f`` and the four new ones, every wire routed again (7 threads).
- ``eco-e15i`` (variant ``eco11``): a second pass on ``eco-e15h``, hold
  repair alone at a 4 ps margin (5 buffers, 10 nets), routing only those
  nets: the router's first iterations read 338 and then 1,176 violations
  among the kept wires, as in ``eco-e15c``, and it was stopped.

Sign-off of ``eco-e15g`` and ``eco-e15h`` (every check, ``-j 7`` each):

===============================  ==============================  ==============================
check                            ``eco-e15g``                    ``eco-e15h``
===============================  ==============================  ==============================
setup, SS                        met (+8.6 ps)                   met (+8.8 ps)
hold, FF                         -18.0 ps, 5 endpoints           -18.5 ps, 4 endpoints
                                 (collar 6's read data to its    (``collars[8]`` access_write to
                                 compare register)               ``collars[11]`` access_enable SI)
port registers over 50 ps        none, worst 41.2 ps             none, worst 42.6 ps
clock pins over 60 ps, TT        4, 66.5 ps                      none, worst 52.5 ps
                                 (``win_out_data[30]``)
pins over 320 ps slew            none, worst 274.5 ps            none, worst 280.4 ps
static drop, VDD / VSS           0.389% / 0.429%                 0.387% / 0.427%
drc, lvs, routing                pass                            pass
===============================  ==============================  ==============================

``eco-e15h`` misses only hold at FF, at four endpoints within collars 6,
8 and 11 that its repair had met on estimates: the new wires, clock nets
among them (the global router gave up the trunk's non-default rule on
``clknet_0__28819_``), moved the clock arrivals there. Each pass that routes
every wire again leaves a few such misses (``eco-e15f``: 4, ``eco-e15g``:
5), and routing only the changed nets does not converge here. The next pass
keeps the wires of every clock net that it does not change and routes the
signal nets again (``ECO_ROUTE=signal``).

eco-e15j
========

A second pass on ``eco-e15h`` (variant ``eco12``, 6 threads), timed on
sign-off's parasitics of ``eco-e15h``: hold repair alone at a 6 ps margin
took the 12 endpoints under it with 11 cells; every signal net was routed
again while the 795 clock nets that it did not change kept their wires
(``ECO_ROUTE=signal``): 0 violations, about 60 minutes.

Sign-off (every check, ``-j 14``): clocks, electrical, IR, drc, lvs and
routing pass; slack misses at two port paths, setup -8.2 ps at SS from
``win_in_data[33]`` to ``in_data[33]`` and hold -0.65 ps at FF at
``in_data[58]``; every other endpoint meets, and the four hold misses of
``eco-e15h`` are gone. Kept clock wires kept the clock arrivals: the
remaining misses are on input paths whose new wires and hold buffers the
repair judged on estimates. It is not the release: the top, its flat
timing and its drc were run on ``eco-e15h``, and a pass that repairs these
two paths (setup with hold buffers held, the same kept clock wires) is the
next step (``make engine-eco-pass2`` makes this one).

eco-e15k
========

Both of ``eco-e15j``'s misses sit on input paths whose window is narrow in
one direction only. At SS, ``in_data[33]`` missed setup by 8.2 ps behind two
HB4xp67 hold buffers (273 ps) while its hold at FF had 49 ps to spare. At FF,
``in_data[58]`` missed hold by 0.65 ps with 142 ps of setup to spare. A
third routed pass would move every signal wire again, and each such pass
has left a few new misses of this size. The LVT, RVT and SLVT versions of an
ASAP7 cell share their outline and pin shapes, so a threshold-voltage swap
changes no wire, and timing on sign-off's parasitics of the unchanged wires
is exact.

``flow/ofec_engine/eco_vt.tcl`` reads ``eco-e15j`` with sign-off's SS and FF
parasitics and the functional mode. For each endpoint under the setup margin
it swaps cells of its worst path to a faster version, and for each under the
hold margin to a slower one, one cell at a time. A swap stays only when the
endpoint gains and the cell's own paths keep the other check's margin. Pin
shapes are compared before each swap. With margins of 5 ps (setup) and 8 ps
(hold), 12 cells were swapped in about 4 minutes on 2 threads (variant
``eco17``, kept as ``eco3``), for example:

::

    ECO: hold6740 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, in_data[33]$_DFF_P_/D +37.5 ps
    ECO: input104 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, in_data[58]$_DFF_P_/D +3.0 ps
    ECO edits: 12 cells swapped to another threshold voltage, no cell added or moved

Of the 30 endpoints under 8 ps of hold, 10 gained. The rest have no
swappable cell on their path (register to register) or would have lost
setup margin. The same run at 4 ps margins (``eco16``) swapped 4 cells.

Sign-off of ``eco-e15k`` (every check, ``-j 14``, ``--record``):
``SIGNOFF PASS ofec_engine: 28 passed``.

================================  ==========================  ==========================
check                             ``eco-e15j``                ``eco-e15k``
================================  ==========================  ==========================
setup, SS                         -8.2 ps (``in_data[33]``)   +8.4 ps (a clock gate's enable)
hold, FF                          -0.65 ps (``in_data[58]``)  +2.35 ps (``in_data[58]``)
hold, SS / TT                     +20.7 / +13.9 ps            +20.7 / +13.9 ps
port registers from the mean, SS  within 50 ps                worst 41.9 ps
clock pins over 60 ps, TT         none                        none, worst 54.6 ps
pins over 320 ps slew             none                        none, worst 271.7 ps
static drop, VDD / VSS            n/k                         0.387% / 0.428%
drc, lvs, routing                 pass                        pass
================================  ==========================  ==========================

The project's own checks on ``eco-e15k`` (``make engine-targets``):
utilization 48.9%, SLVT 12.0% of cells, hold buffers 6.95% of cell area, 16
chains of 347 to 348 cells, all pass. Scan wiring is 5.41% of routed length
and fails, as on ``eco-e15h``.

The swaps are judged in the functional mode only. The scan modes' extra
endpoints (scan inputs) are not repaired by this pass, and sign-off reads
them within the same hold figure.

The release is ``eco-e15k`` (``make engine-release``: passes 1 and 2 as
``eco-e15h`` and ``eco-e15j``, then this swap pass), flow variant ``eco3``.
