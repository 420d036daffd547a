=================
Integration notes
=================

One ``ofec_decoder`` decodes one coder-block stream at 16 Gb/s, and the DSP
places thirty-two of them. Each is a hard macro about 360 by 545 um, built
as a column of six copies of one hardened ``ofec_engine`` with the top's
logic in a strip at each end. The hand-off holds the block's GDS, LEF,
Liberty, netlist, SPEF and SDC, the engine's abstracts and the scan chain
definitions.

Placement
=========

The block stands between carrier recovery and the client framer and must be
placed unrotated and unmirrored (R0). The demapper pins are on the
bottom edge, the framer pins on the top edge, and the clock, reset, ring, TAP
and scan pins on the left edge, with ``core_clk`` and ``core_rst_n`` at the
bottom. Signals inside the block route up to M7 and its power uses M8 and
M9, so chip nets must route around the block, not over it.

Power
=====

The block's grid ends in M9 straps. It expects one bump array of 50 um pitch
over the column, with VDD and VSS alternating, which is 7 by 11 bumps. The
whole static IR budget (3% at 1.25 times the worst load) is spent inside the
block, measured from these bumps, so they must sit directly over it. The 72
banks alone draw about 194 mW at 1.0 GHz because their clocks run in every
cycle. The logic's share comes from the workload run on the final netlist.

Clocks and resets
=================

``core_clk`` (1.0 GHz), ``ring_clk`` (100 MHz) and ``tck`` (25 MHz) are
mutually asynchronous, and no phase relation is assumed between them. Port
budgets count from the mean clock arrival at the block's port registers, and
the block's Liberty gives the insertion delay that the chip's tree must
balance against. In scan, ``core_clk`` runs at 100 MHz.

The three resets are asynchronous and synchronized inside. Each domain can
be reset alone, and the order of release is free. ``trst_n`` must be
asserted at power-up, since it is the only thing that clears the BIST run
request when ``tck`` does not run.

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

Configuration, test and BIST
============================

Each pipeline has its own ring. The hop count has three bits and hop 7 marks
a served packet, so the rings of two pipelines cannot be chained, and the
host needs one ring port per pipeline.

The TAP is a plain IEEE 1149.1 TAP without a boundary-scan register and can
be placed in the chip's JTAG chain. The maker code of its IDCODE is zero and
must be filled in for the chip. Memory BIST of all 72 banks is run through
the TAP at the functional clock and takes traffic down for the whole pass.
It draws less power than the workload, because only one engine's banks are
accessed at a time.

The 16 scan chains each run from a ``scan_in`` pin near the bottom of the left
edge to a ``scan_out`` pin near the top, through every engine, with a lockup
latch at each crossing between clock trees. The chains' lengths and order
are given in the scan chain definitions. Ring and TAP flops are not on the
chains.

Memory BIST procedure
=====================

Every engine carries a March C- sequencer that reaches its twelve banks
through the bank collars, and the BIST controller in the top's bottom strip
runs the six engines one after the other. The tester reaches the controller
through the TAP alone. It writes a run request, waits for the pass and reads
one status register that names the first failing engine, bank and row. The
pass runs on ``core_clk`` at 1.0 GHz with ``scan_en`` and ``test_mode`` at 0,
and it takes the pipeline out of traffic. Blocks in flight are lost, and
``dm_ready`` stays low until the pass is over.

Running a pass
--------------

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
3      DR 1 bit                     1           sets the run request at Update-DR. The
                                                pass starts within five ``core_clk``
                                                cycles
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
pass runs. Our hand-off bench polls that way and reads done 17.0 us after it
set the request.

Duration
--------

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

``dm_ready`` falls about four cycles after Update-DR and stays low for
15,441 cycles, which the RTL testbench and the final-netlist run both
measure.

Result registers
----------------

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

Power
-----

Only one engine's banks are accessed in a BIST cycle, so a pass draws less
than full-rate decoding. In run ``route-t5`` the bank accesses of a pass came
to 23.9 mW against 96.0 mW for the full-rate workload. Both figures are
estimates that count 2 mW for each bank accessed in a cycle.

Aborting a pass
---------------

Writing the run request to 0, a core reset, or anything that puts the TAP
in Test-Logic-Reset aborts the pass. A tester must therefore stay out of
Test-Logic-Reset while a pass runs. An aborted pass clears the engines like
a complete one and leaves done at 0. Fail and the failure fields show what
was found before the abort, and a core reset clears them as well.

Final-netlist simulation
------------------------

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
builds, and gave these results.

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
