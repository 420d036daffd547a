=================
Integration notes
=================

One ``ofec_decoder`` decodes one coder-block stream at 16 Gb/s, and the DSP
places thirty-two of them. Each is a hard macro of 384.048 by 557.28 um (run
``eco-t10``), built as a column of six copies of one hardened
``ofec_engine`` with the top's logic in a strip at each end. The hand-off
holds the block's GDS, LEF, Liberty, netlist, SPEF and SDC, the engine's
abstracts and the scan chain definitions. Both levels pass sign-off, but the
block is not released yet. What is still open is listed under `Open items`_
at the end.

Every measured figure below names its run. The current pair is the engine
of run ``eco-e16c`` and the top of run ``eco-t14v``, which ``make views``
writes: both levels built again from an empty build folder after the BIST
status repair. The engine repeats ``eco-e15k`` exactly, and the top is
``route-t13`` through its post-route ECO on the views and GDS of
``eco-e16c``, whose input checks carry the derates, with surplus hold
buffers taken out, and a swap pass of 40 cells. Flat timing of the pair is
run ``flat-t14``, which meets setup and hold in every mode. The pins, the
outline, the bump array and the chains are the same as in the earlier
pairs. Figures that name ``eco-t10`` (with ``eco-e15k``) come from the
earlier top, whose layout differs from ``eco-t14v`` in its
strips' placement and routing, and were not all measured again; the views,
the scan chain definitions and the BIST hand-off were rebuilt on the current
pair. Figures that name only ``route-t5`` or ``e11`` come from the top built
from an empty build folder before that, on the engine ``e11``. The sign-off
figures of the current pair are in the README and in ``runs/``.

Placement
=========

The block stands between carrier recovery and the client framer and must be
placed unrotated and unmirrored (R0). The demapper pins are on the bottom
edge, the framer pins on the top edge, and the clock, reset, ring, TAP and
scan pins on the left edge, with ``core_clk`` and ``core_rst_n`` at the
bottom. Signals inside the block route up to M7 and its power uses M8 and
M9, so chip nets must route around the block, not over it.

The table gives the pin placement of the routed top (run ``route-t5``).
Positions are pin centres in um from the block's lower left corner, measured
along the edge, so they are x on the bottom and top edges and y on the left
edge. Every signal pin is 0.024 um wide and reaches 0.5 um into the block.
The right edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 8 42

   * - pins
     - direction
     - side
     - layer
     - position (um)
   * - ``core_clk``
     - in
     - bottom
     - M5
     - 11.148
   * - ``core_rst_n``
     - in
     - bottom
     - M5
     - 13.116
   * - ``dm_llr[95:0]``
     - in
     - bottom
     - M5
     - 67.452 to 336.732
   * - ``dm_valid``, ``dm_ready``
     - in, out
     - bottom
     - M5
     - 198.012, 198.060
   * - ``dm_sob``
     - in
     - bottom
     - M5
     - 206.172
   * - ``fr_count[7:0]``, ``fr_count_valid``
     - out
     - top
     - M5
     - 34.812 to 63.372, 63.420
   * - ``fr_bits[15:0]``
     - out
     - top
     - M5
     - 67.452 to 336.732
   * - ``fr_valid``, ``fr_sob``
     - out
     - top
     - M5
     - 198.012, 206.172
   * - ``fr_count[16:8]``
     - out
     - top
     - M5
     - 340.812 to 373.452
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``
     - in
     - left
     - M4
     - 1.836, 3.372, 4.908
   * - ``ring_in_data[7:0]``
     - in
     - left
     - M4
     - 6.492 to 17.244
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - left
     - M4
     - 18.780, 20.316, 21.900, 23.436
   * - ``tdo``
     - out
     - left
     - M4
     - 24.972
   * - ``test_mode``, ``scan_en``
     - in
     - left
     - M4
     - 26.508, 28.044
   * - ``scan_in[15:0]``
     - in
     - left
     - M4
     - 29.580 to 52.668
   * - ``scan_out[15:0]``
     - out
     - left
     - M4
     - 508.044 to 537.516
   * - ``ring_out_data[7:0]``
     - out
     - left
     - M4
     - 539.484 to 553.260
   * - ``ring_out_valid``
     - out
     - left
     - M4
     - 555.228
   * - ``VDD``, ``VSS``
     - supply
     - face
     - M9
     - straps 1.8 um wide from y 1.071 to 556.209, VDD at x 6.08 to 378.08
       (63 straps) and VSS at x 3.08 to 381.08 (64 straps), 6 um apart on
       each net

On the left edge bit 0 of each input bus is the lowest pin and bit 0 of each
output bus the highest. The bottom and top pins follow the window pins of
engine 0 and engine 5, whose ``core_clk`` pin lies at the middle. Lanes 0 to
7 therefore run leftward from the middle and lanes 8 to 15 rightward. Each lane of ``dm_llr`` spreads over its lane of
engine 0's input, and each ``fr_bits`` pin lies over the sign bit of its
lane, so ``fr_bits[0]`` sits straight above ``dm_llr[5]`` at x = 181.692 um.

Power
=====

The block's grid ends in the M9 straps above. It expects one bump array of
50 um pitch over the column, with VDD and VSS alternating in both
directions. Sign-off feeds each bump as points on the M9 straps under its
pad, and the committed list of those points is the one that the grid step
of run ``route-t5`` wrote.

======================  ==========================================================
item                    value (run ``route-t5``)
======================  ==========================================================
pitch and pad           50 um in both directions, 25 um pad
array                   8 columns by 11 rows, 44 VDD and 44 VSS bumps
bump centres            x = 17.024 to 367.024 um, y = 28.640 to 528.640 um
first bump              VDD at (17.024, 28.640) um
feed points             528 on VDD and 561 on VSS, three along each M9 strap
                        under a pad (four or five straps a pad)
======================  ==========================================================

The static IR limit of the specification is 3% at 1.25 times the worst load.
Drop scales with current, so at the workload's power the limit is 2.4%. The
drops of the two levels add, and the whole 2.4% is spent inside the block,
measured from these bumps, so the bumps must sit directly over it.

=============================  ==================  ========================  ============
level                          share of the limit  measured, VDD / VSS       run
=============================  ==================  ========================  ============
inside an engine               0.6%                0.387% / 0.428%           ``eco-e15k``
top, bumps to engine pins      1.8%                0.484% / 0.423%           ``eco-t10``
block                          2.4%
=============================  ==================  ========================  ============

The workload is full-rate decoding at a pre-FEC BER of 2.0e-2. The 72 banks
alone draw about 194 mW at 1.0 GHz, because their clocks run in every cycle
whether they are accessed or not. For the six engines, banks included, the
power run of ``route-t5`` estimates 337 mW at TT in the workload and 228 mW
during a memory BIST pass, from a gate-level replay of engine 0 taken six
times.

Clocks
======

``core_clk`` (1.0 GHz), ``ring_clk`` (100 MHz) and ``tck`` (25 MHz) are
mutually asynchronous, and no phase relation is assumed between them. In the
scan modes ``core_clk`` runs at 100 MHz. The block's Liberty gives the
insertion delay that the chip's tree must balance against.

The insertion delays below are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin in the block's Liberty at SS
and FF, for the rising edge. ``write_timing_model`` wrote them from the
routed database of run ``eco-t10`` (``make views``), with the clocks
propagated from zero source latency. For ``tck`` the range spans both of
its rising-edge arcs.

==========  ========================  ===============  ===============  ===============
clock       period                    setup            SS insertion     FF insertion
                                      uncertainty      min to max (ps)  min to max (ps)
==========  ========================  ===============  ===============  ===============
core_clk    1.0 ns in func and bist,  30 ps, 300 ps    363.0 to 385.8   246.0 to 262.2
            10 ns in the scan modes   in scan
ring_clk    10 ns                     300 ps           223.0 to 474.7   163.7 to 348.4
tck         40 ns                     1.2 ns           122.7 to 164.3   77.9 to 92.2
==========  ========================  ===============  ===============  ===============

Hold uncertainty is 10 ps on every clock. The Liberty files also give the
falling edge, and for ``tck`` the arcs through the inverted branch that
clocks its falling-edge registers. In ``route-t5``'s Liberty one figure
stood apart, the falling-edge maximum of ``core_clk`` at SS (1,025.8 ps).
In ``eco-t10``'s it reads 407.3 ps. The block's core-domain registers take
data on the rising edge, and only the lockup latches on the scan chains open
on the falling edge.

Note that these figures come from the top's timing model, which times the
six engines by their views. Flat timing of both levels (run ``flat-t10``)
puts 150.1 ps at SS and 120.3 ps at FF between the earliest and the latest
sink of the whole core domain, against the specification's 100 ps
(``flat-t5``: 415.1 ps and 288.4 ps). The spread is the engine's own. The
earliest sinks are an engine's Chase magnitude registers and the latest its
collars' compare registers, and the top's registers (722 to 764 ps at SS)
lie between them.

Resets
======

Each clock has its own active-low reset, and a reset of one domain alone
leaves the other two running. Every reset is asserted asynchronously, also
with its clock stopped, and released through a two-flop synchronizer on its
own clock. The core reset is registered once more before it reaches the
window logic and the engines. A pulse shorter than one clock period still
resets the whole domain.

============  =========  ==================================================
reset         clock      first activity after release
============  =========  ==================================================
core_rst_n    core_clk   ``dm_ready`` rises at the fifth rising edge with
                         ``core_rst_n`` high, so the first word is taken at
                         the sixth. The top then hunts for a block start.
ring_rst_n    ring_clk   The byte taken at the third rising edge with
                         ``ring_rst_n`` high is the first one accepted, and
                         it must be a header.
trst_n        tck        The TAP follows ``tms`` from the third rising edge
                         with ``trst_n`` high.
============  =========  ==================================================

The order of release is free, since each domain starts from its own reset
values. At power-up all three resets should be asserted. ``trst_n`` must
be, because it is the only thing that clears the BIST run request when
``tck`` does not run, and a random run request would start memory BIST and
block traffic. If the host wants a correction enable other than its reset
value of 1, it writes it on the ring while ``core_rst_n`` is still low,
because words written back just after a change may use either setting.

In the scan modes ``test_mode`` bypasses the three synchronizers, and the
tester drives each reset as a synchronous input.

Port timing
===========

The table gives the block's I/O budgets as the constraints set them for
sign-off in the four modes (func, bist, scan_shift and scan_capture). Each
budget is the time outside the block, counted from the mean clock arrival
at the block's port registers. The minimum delay is 0 on every port. Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 16 28

   * - ports
     - clock
     - modes
     - outside the block
     - share of the period
   * - ``dm_valid``, ``dm_sob``, ``dm_llr``
     - core_clk
     - func, bist
     - 450 ps input
     - 45%
   * - ``dm_valid``, ``dm_sob``, ``dm_llr``
     - core_clk
     - scan_shift, scan_capture
     - 450 ps input
     - 4.5%
   * - ``dm_ready``, ``fr_*``
     - core_clk
     - func, bist
     - 400 ps output
     - 40%
   * - ``dm_ready``, ``fr_*``
     - core_clk
     - scan_shift, scan_capture
     - 400 ps output
     - 4%
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - all four
     - 4 ns each way
     - 40%
   * - ``tms``, ``tdi``
     - tck
     - all four
     - 20 ns input
     - 50%
   * - ``tdo``
     - tck
     - all four
     - 20 ns output, from the falling edge
     - 50%
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - core_clk
     - scan_shift, scan_capture
     - 4 ns each way
     - 40%
   * - ``core_rst_n``
     - core_clk
     - scan_shift, scan_capture
     - 4 ns input
     - 40%

IEEE 1149.1 launches ``tdo`` on the falling edge of ``tck``, so its budget
counts from that edge. The demapper and framer budgets are fixed times, so
they take a far smaller share of the 10 ns scan period.

In func and bist, ``scan_en`` and ``test_mode`` are held at 0, and the paths
into scan inputs and out to ``scan_out`` are untimed, because they carry data
only while shifting. ``core_rst_n`` outside the scan modes, and ``ring_rst_n``
and ``trst_n`` in every mode, have no budget against a clock. Each is bounded to one period of its own clock from the pin to its
synchronizer (1 ns for ``core_rst_n``, 10 ns for ``ring_rst_n`` and 40 ns
for ``trst_n``) and has no hold check.

The hand-off SDC files turn the mean arrival into a ``-reference_pin`` at the
register nearest it at all three corners, so the chip's timing can read them
without the sign-off tool's SDC procedures (see *Hand-off views*, How each
view is made).

Corners and derates
===================

The block is timed on the corners of the ASAP7 libraries.

======  ========  ============  ================================================
corner  supply    temperature   used for
======  ========  ============  ================================================
SS      0.63 V    100 C         setup and hold in every mode, and the views
TT      0.70 V    25 C          hold, clock slew and the views
FF      0.77 V    0 C           hold and setup in every mode, and the views
======  ========  ============  ================================================

On-chip variation is 5% on cell and net delays (early 0.95, late 1.05) in
every mode and corner. The hand-off Liberty's delay arcs are written
without it, for the reader to derate as cells, and its input setup and hold
checks include it (*Hand-off views*, How each view is made). The bank
macro (``fakeram_256x64``) comes with a single typical Liberty view, which
is used at every corner with a derate of 10% (early 0.90, late 1.10). Bank
timing and bank power therefore rest on a typical-only model and are
estimates. The kit has one RC set, so each level is extracted once.

Data path
=========

The demapper must be able to wait while ``dm_ready`` is low. That happens for
five cycles after ``core_rst_n`` rises, for up to 1,023 cycles when a short
block is padded, and for about 15.4 us during a memory BIST pass. The framer
has no ready and must take a word in every cycle in which ``fr_valid`` is high.

The pipeline holds 18 blocks. Output moves only while input moves, so the
last blocks of a stream leave only when 18 more blocks have followed them. A
core reset or a BIST pass drops every block in flight, and a block that was
leaving the pipeline is cut short at the framer without its flip count.

``fr_count`` gives the hard-bit changes that the six engines wrote into a
block. A value that one engine flips and a later engine flips back counts
twice, so a pre-FEC BER estimate taken from it reads high by the values that
are flipped back.

The word map is this project's own and not the G.709.6 interleave. The
pipeline therefore decodes only streams encoded with this map and cannot
decode the line signal of a standard transmitter.

Configuration ring
==================

The host reads and writes the block's registers over an eight-bit ring on
``ring_clk``. A byte enters at ``ring_in``, passes the top's node and
engines 0 to 5, and leaves on ``ring_out`` eight cycles later, valid or not.
Each pipeline has its own ring. The hop count has three bits and hop 7 marks
a served packet, so the rings of two pipelines cannot be chained, and the
host needs one ring port per pipeline.

A packet is two valid bytes, a header and a data byte, which need not be in
consecutive cycles.

==========  ======  ===========================================================
byte        bits    meaning
==========  ======  ===========================================================
header      7       1 for a write, 0 for a read
header      6:4     hop count: 0 for the top's node, 1 to 6 for engines 0 to 5
header      3:0     register address
data        7:0     write data, or the read result on the way back
==========  ======  ===========================================================

A node that receives hop 0 serves the packet and forwards it with hop 7.
Hop 7 passes the later nodes unchanged, and any other hop is forwarded
decremented, so every packet leaves on ``ring_out`` with hop 7. A read comes
back with the register's value in the data byte. For example, reading
register 1 of engine 2 (header 0x31, a read with hop 3 and address 1) and
then clearing the correction enable of engine 3 is sent as 0x31, 0x00, 0xC1,
0x00 and returns as 0x71, 0x01, 0xF1, 0x00.

Every node tracks the byte phase of its input from a ring reset on. A lone
valid byte shifts the phase of every node, and only a ring reset puts it
right. A ring reset drops the bytes inside the ring, so the host may then see
a header without its data byte and must discard it. The registers of both
node types are listed in *Ports and registers* (Configuration ring).

Test
====

The TAP is a plain IEEE 1149.1 TAP without a boundary-scan register and can
be placed in the chip's JTAG chain. The maker code of its IDCODE is zero and
must be filled in for the chip. Scan and memory BIST are the two production
tests of the block. Ring and TAP flops are not on the scan chains, and are
tested through their own serial paths.

Scan
----

The 16 scan chains each run from a ``scan_in`` pin near the bottom of the
left edge to a ``scan_out`` pin near the top. Each threads the bottom strip,
engines 0 to 5 in order and the top strip, with a lockup latch at each of
its seven crossings from one clock tree to the next (at the exit of the
bottom strip and of every engine).

====================  =========================================================
setting               value
====================  =========================================================
test clock            ``core_clk`` at 100 MHz (10 ns) in shift and capture
``test_mode``         1 in shift and in capture
``scan_en``           1 in shift, 0 in capture
shift cycles          the chain's length in flops, since the lockup latches
                      take no shift cycle
port budgets          40% of the 10 ns period each way (see `Port timing`_)
====================  =========================================================

With ``test_mode`` at 1 every clock gate is open and the reset synchronizers
are bypassed. The scan flop (``SDFHx1``) has only an inverting output, so
the polarity changes at every flop. A chain of odd length gives
``scan_out`` inverted, and the chain file gives the polarity at every
element.

The chains of run ``route-t5`` on engine ``e11`` are listed below, with
33,902 flops in all. Those of ``eco-t10`` on ``eco-e15k`` have the same
length, engine segment, latches and polarity in every chain. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``.

=====  =====  ============  ==========  =========  =======  ========
chain  flops  bottom strip  per engine  top strip  latches  inverted
=====  =====  ============  ==========  =========  =======  ========
0      2,119  34            347         3          7        yes
1      2,119  34            347         3          7        yes
2      2,119  34            347         3          7        yes
3      2,119  34            347         3          7        yes
4      2,119  34            347         3          7        yes
5      2,119  28            348         3          7        yes
6      2,119  34            347         3          7        yes
7      2,119  34            347         3          7        yes
8      2,119  34            347         3          7        yes
9      2,119  34            347         3          7        yes
10     2,119  28            348         3          7        yes
11     2,119  34            347         3          7        yes
12     2,119  34            347         3          7        yes
13     2,119  34            347         3          7        yes
14     2,118  33            347         3          7        no
15     2,118  28            348         2          7        no
=====  =====  ============  ==========  =========  =======  ========

``make scan-definitions`` writes the chain file
(``ofec_decoder_scan_chains.txt``) and a DEF that holds the SCANCHAINS
section alone (``ofec_decoder_scan_chains.def``) into
``build/scan_definitions``. It reads the top's routed database, the engine's
released database and chain file, and the chains that the top's flow traced.
The chain file's header gives the clock and its shift period, the
``test_mode`` value and ``scan_en`` in shift and capture, and each chain then
lists its flops and latches from ``scan_in`` to ``scan_out`` with their clock
edge, polarity, cell and instance. The DEF gives the same order, without the
edges and polarities. ``make scan-definitions-check`` shifts a pattern
through the final netlists of both levels and compares every chain with the
definitions. On ``route-t5`` and ``e11``, and again on ``eco-t10`` and
``eco-e15k``, it found no difference, and all 16 chains shifted the pattern
exactly.

Memory BIST procedure
---------------------

Every engine carries a March C- sequencer that reaches its twelve banks
through the bank collars, and the BIST controller in the top's bottom strip
runs the six engines one after the other. The tester reaches the controller
through the TAP alone. It writes a run request, waits for the pass and reads
one status register that names the first failing engine, bank and row. The
pass runs on ``core_clk`` at 1.0 GHz with ``scan_en`` and ``test_mode`` at 0,
and it takes the pipeline out of traffic. Blocks in flight are lost, and
``dm_ready`` stays low until the pass is over.

Running a pass
~~~~~~~~~~~~~~

The TAP shifts every register least significant bit first, and ``tdo`` is
launched on the falling edge of ``tck``. From Run-Test/Idle an instruction
scan takes ``tms`` 1, 1, 0, 0, then four shift bits with ``tms`` at 1 on the
last, then 1, 0 back to Run-Test/Idle. A data scan takes ``tms`` 1, 0, 0,
the shift bits with ``tms`` at 1 on the last, then 1, 0.

=====  ===========================  ==========  ===========================================
step   scan                         shifted in  effect
=====  ===========================  ==========  ===========================================
1      ``trst_n`` low, or five      none        TAP in Test-Logic-Reset with IDCODE
       ``tck`` with ``tms`` high,               selected and the run request cleared
       then ``tms`` 0
2      IR 4 bits                    ``1000``    selects BIST_CTRL
3      DR 1 bit                     1           sets the run request at Update-DR, which
                                                starts the pass and lowers ``dm_ready``
                                                (see *Ports and registers*, Memory BIST)
4      wait in Run-Test/Idle        none        at least 400 ``tck`` cycles (16 us at
                                                25 MHz)
5      IR 4 bits                    ``1001``    selects BIST_STATUS
6      DR 18 bits, repeated         zeros       reads the status. Repeat until busy is 0
                                                and done is 1
7      IR ``1000``, then DR 1 bit   0           clears the run request, which captures 1
=====  ===========================  ==========  ===========================================

The release of ``trst_n`` is synchronized to ``tck``, so the TAP follows
``tms`` only from the third rising edge of ``tck`` after ``trst_n`` rises.
Step 7 is needed before the next pass, because only a rising run request
starts one. The status keeps its value after the request is cleared and
until the next pass starts. Polling in step 6 may start right after step 3
instead of waiting, since the status reads busy and nothing else while the
pass runs. The hand-off bench polls that way, and on the final netlists of
runs ``route-t5`` and ``e11``, and again of ``eco-t10`` and ``eco-e15k``,
it read done 17.0 us after it set the request. On ``eco-t10`` and
``eco-e15k`` the clean banks passed and all eight stuck cells were reported
at their engine, bank and row.

Duration
~~~~~~~~

A pass keeps the controller busy for 15,438 ``core_clk`` cycles, which is
15.44 us at 1.0 GHz. The count is made up as follows.

==================================  ===============
part                                core_clk cycles
==================================  ===============
clearing the engines and framing    16
March C- in each engine             2,560
start and result handover           9 an engine
clearing again at the end           8
total for six engines               15,438
==================================  ===============

``dm_ready`` falls as the pass starts (step 3) and stays low for 15,441
cycles, as the RTL testbench and the final-netlist runs on
``route-t5`` with ``e11`` and on ``eco-t10`` with ``eco-e15k`` measure.

Result registers
~~~~~~~~~~~~~~~~

========================  ==============  ========  =======================================
register                  instruction     bits      meaning
========================  ==============  ========  =======================================
BIST_CTRL                 ``1000``        0         run request. Writing 1 starts a pass,
                                                    writing 0 ends or aborts it
BIST_STATUS               ``1001``        0         busy, a pass is running
\                                         1         done, the last pass tested all six
                                                    engines
\                                         2         fail, the pass found a failure
\                                         5:3       engine of the first failure (0 to 5)
\                                         9:6       bank of the first failure (0 to 11)
\                                         17:10     row of the first failure (0 to 255)
========================  ==============  ========  =======================================

While busy reads 1, every other status bit reads 0. The first failure is
the first in test order, engine 0 first, and the lowest failing bank when
several banks fail in one operation. The failing bit within the 64-bit word
is not reported. A clean pass reads ``0x00002``. For example, a bit stuck in
bank 7, row 0x35 of engine 2 reads ``0x0D5D6``, so the row is the status
shifted right by 10, the bank the next four bits down and the engine the
three below those.

Power of a pass
~~~~~~~~~~~~~~~

Only one engine's banks are accessed in a BIST cycle, so a pass draws less
than full-rate decoding. In run ``route-t5`` the bank accesses of a pass came
to 23.9 mW against 96.0 mW for the full-rate workload. Both figures are
estimates that count 2 mW for each bank accessed in a cycle.

Aborting a pass
~~~~~~~~~~~~~~~

Writing the run request to 0, a core reset, or anything that puts the TAP
in Test-Logic-Reset aborts the pass. A tester must therefore stay out of
Test-Logic-Reset while a pass runs. An aborted pass clears the engines like
a complete one and leaves done at 0. Fail and the failure fields show what
was found before the abort. A core reset clears the status that the TAP
reads. The core keeps the result and clears its valid flag, and BIST_STATUS
reads 0 once the flag has crossed its synchronizer, at every capture five or
more ``tck`` cycles after the reset begins.

Final-netlist simulation
~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off includes a simulation of the pass on the final netlists of the
top and the engine. It drives the TAP as above and replaces the bank model
with one that can hold a single stuck bit, placed by engine, bank, row and
bit. A clean run must read ``0x00002``, and each run with a stuck bit must
read exactly the engine, bank and row of that bit. After a full build,
``make bist-handoff`` takes both final databases from the build folder.
Databases of another build are named as in this example::

    make bist-handoff ENGINE_WORK=<engine flow folder> ENGINE_STAGE=6_final \
        TOP_ODB=<top 6_final.odb> BUILD=<build folder>

It writes both netlists from the databases, runs the cases below with two
simulations at a time, and then its two negative tests. On the engine of
run ``e11`` and the top of run ``route-t5`` it took seven minutes from an
empty build folder, most of them for the netlists and the two simulation
builds, and gave these results. On ``eco-t10`` and ``eco-e15k`` it gave the
same results.

=======================================  =========  ======
stuck bit (engine, bank, row, bit)       status     result
=======================================  =========  ======
none                                     0x00002    pass
0, 0, 0, 0, stuck at 0 and at 1          0x00006    pass
5, 11, 255, 63, stuck at 0 and at 1      0x3FEEE    pass
2, 7, 0x35, 17, stuck at 0 and at 1      0x0D5D6    pass
3, 5, 128, 40, stuck at 0 and at 1       0x2015E    pass
=======================================  =========  ======

The negative tests must fail, and they do. In the first the clean case hides
a stuck bit in engine 4, bank 3, row 17, and in the second the bit of row
0x35 is checked against row 0x36.

Hand-off views
==============

The views and the corner and mode of each are listed in *Hand-off views*,
which also says how each one is made. ``make views`` writes them from the
routed databases that sign-off judges into ``build/views``, and then checks
that none is missing or empty, that every SDC stands alone and that the
block GDS holds the engine's layout. On ``route-t5`` and ``e11`` it wrote 28
files, and the block GDS places the engine six times with its 450,488
shapes. On ``eco-t10`` and ``eco-e15k`` it wrote 28 files, and the engine
has 441,792 shapes. The scan chain definitions come from ``make
scan-definitions`` (see `Scan`_), and the BIST simulation of the final
netlists from ``make bist-handoff`` (see `Final-netlist simulation`_).

Open items
==========

The table lists what the runs have left open, in brief. Every miss in it
also stands in the sign-off pending list with its figure, and the run
records hold the detail.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - item
     - measured
     - limit
     - run
   * - post-FEC BER after six engines at a pre-FEC BER of 2.0e-2
     - 1.83e-2 with 8 test patterns, so the threshold is not met (the
       decoder works at 1.5e-2 and below)
     - decode at the threshold
     - the reference model's BER run (specification, Decoding performance)
   * - word map
     - the project's own, not the G.709.6 interleave
     - interoperable line format
     - *Design review*, S1
   * - skew across the core domain
     - 151.2 ps at SS, 120.3 ps at FF (the engine's register spread)
     - 100 ps
     - ``flat-t14``
   * - engine register clock arrivals
     - 395.6 to 540.4 ps at SS, a spread of 144.8 ps with 72.8% of the
       registers in a 50 ps band, and 106.0 ps at FF
     - 50 ps (the plan's share)
     - ``eco-e15k``
   * - top hold margin
     - +0.9 ps at FF in the scan modes, on the scan input of
       ``u_input_stage.port_llr[52]``, on the views and flat (met, thinly)
     - 0
     - ``eco-t14v``, ``flat-t14``
   * - scan wiring of the block
     - 6.16% of the routed length (the engine's own 5.41%)
     - under 5%
     - ``eco-t14v`` with ``eco-e16c``
   * - surviving mutants
     - five, three in the engine and two in the top (the limit is met)
     - 26 of 30 and 14 of 20 control mutants caught
     - sign-off of ``eco-e16c`` and ``eco-t14v``

Both levels pass sign-off on the current pair, the top with its ``levels``
check reading the engine's pass. Setup and hold meet in every mode on the
views, and so do port skew, clock slew, slew, routing, drc, lvs and IR drop.
What is left lies outside sign-off's checks. The core-domain skew shows only
in flat timing, because the block's Liberty times the engines by their
views. DRC
of the top ran on 437 of the die's 2,184 windows (``eco-t10``), and that of
the engine on 67 of 333 (``eco-e15k``). Release 1.0 is not made, because the
full ``make signoff`` from a clean checkout has not been run to its end.
