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
