============================================
First synthesis and the TEST_PATTERNS choice
============================================

The engine was synthesized at the SS corner with the project's synthesis
script (Yosys, ABC delay script, LVT, RVT and SLVT cells, clock gates on
register enables, flops without a scan twin left out), first with the
planned 16 test patterns (run ``syn-e16``) and then with 8 (run ``syn-e8``).
The run with 8 patterns used the RTL of commit ``a289128`` (it set the
parameter); the one with 16 used the RTL shortly before commit ``11c0e91``.

==========  ========  ======  =====  ===========  ===========  =====================
run         patterns  cells   flops  cell area    macro area   post-FEC BER at 2.0e-2
==========  ========  ======  =====  ===========  ===========  =====================
syn-e16     16        42,190  6,114  5,111 um2    8,260 um2    1.07e-2
syn-e8      8         32,459  5,602  4,094 um2    8,260 um2    1.83e-2
==========  ========  ======  =====  ===========  ===========  =====================

The counts are the flow's ``synth_stat`` figures and include every cell of the
netlist. The bit error rates are the model's (``python3 -m model.ber --blocks
250 --streams 4``, 1,000 blocks) after six engines.

TEST_PATTERNS is set to 8, the value that brings the engine nearest the
specification's estimate of 24,000 cells. Even so the engine is 35% over the
estimate. The decoder alone is about 17,000 cells at 8 patterns, and most of
the excess comes from keeping every codeword's 256 magnitudes until its
candidates are scored (about 2,000 flops in three stores and two 256-way
selectors per evaluation unit), which the metric that charges every flipped
value its own magnitude needs. ASAP7's only scan-capable flop has an inverted
output, which adds an inverter to most flops. Nothing was cut or added to
reach a size.

The smaller setting costs decoding performance. At 1.5e-2 the rate after six
engines is 1.1e-3 with 8 patterns against 2.1e-4 with 16, and at 2.0e-2 the
pipeline does not reach the threshold with either setting (the
specification's Decoding performance section).
