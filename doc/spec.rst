=======================================
Open FEC decoder pipeline specification
=======================================

The block is one soft-decision decoding pipeline for the Open FEC code of
ITU-T G.709.6. It takes 16 six-bit soft values per cycle from the demapper at
1.0 GHz, runs them through six identical iteration engines (``ofec_engine``)
and hands 16 hard decisions per cycle to the framer. A coder block holds 16,384
values, so one block passes every 1,024 cycles and the pipeline carries
16 Gb/s. The top level (``ofec_decoder``) holds the input and output stages,
block framing, the configuration ring head, an IEEE 1149.1 TAP, the memory BIST
controller and the reset synchronizers. The kit is ASAP7.

Sizes used below:

======================  ==========================================
value                   meaning
======================  ==========================================
16                      values per word (one word per cycle)
1,024                   words per coder block
128                     component codewords per block
8                       beats (words) of each codeword half
256                     values per codeword (128 new, 128 old)
12                      ``fakeram_256x64`` banks per engine
3                       blocks held per engine (three slots)
======================  ==========================================

Code and word interleave
========================

Component code
--------------

A component codeword is an extended BCH(256,239) word with two-bit
correction. We number its positions ``j = 0 .. 255``. Position 0 is the
overall parity bit. Positions 1 to 255 carry the coefficients of the
BCH(255,239) polynomial, position ``j`` holding the coefficient of
``x^(j-1)``.

The field is GF(2^8) with the primitive polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) and ``alpha = 0x02``. The generator is
``g(x) = m1(x) m3(x)``, the product of the minimal polynomials of ``alpha`` and
``alpha^3``, of degree 16.

The encoder is systematic. Positions 17 to 255 are given (111 information
values and the 128 values of the old half). The BCH parity at positions 1 to 16
is the remainder of ``sum(c_i x^i, i = 16 .. 254)`` divided by ``g(x)``, and
position 0 makes the XOR of all 256 bits zero.

Codeword halves and the word map
--------------------------------

Each value lies in the new half of one codeword and in the old half of one
codeword of the next block, so it is covered twice. Values travel in 16-value
words and a block is 1,024 words. Channel word ``w`` of block ``n`` belongs to
codeword ``c = w div 8`` and is beat ``b = w mod 8`` of that codeword's new
half. Lane ``l`` of a word (0 to 15) is one value.

Old-half beat ``b`` of codeword ``c`` of block ``n`` is word
``((c - s_b) mod 128, b)`` of block ``n-1``, where word ``(c, b)`` means word
``8c + b``. The eight shifts are

======  ===  ===  ===  ===  ===  ===  ===  ===
b       0    1    2    3    4    5    6    7
s_b     5    6    9    14   20   27   37   39
======  ===  ===  ===  ===  ===  ===  ===  ===

Position ``j`` of a codeword is lane ``j mod 16`` of new beat ``j div 16`` for
``j < 128``, and lane ``j mod 16`` of old beat ``(j - 128) div 16`` for
``j >= 128``. The parity positions 0 to 16 therefore lie in the first 17 values
of the new half.

The shifts form a Golomb ruler: all 28 pairwise differences are distinct, also
modulo 128. Two codewords therefore share at most one word, and no two
codewords of one block meet the same two codewords of the next block, which
would otherwise form small closed cycles that the decoder cannot break. The
smallest shift is 5, so a word is revisited no sooner than five codewords
(40 steps) later.

For the first block after a reset the encoder takes block ``n-1`` as all
zeros.

Relation to G.709.6
-------------------

The component code, the block size, the double coverage of every bit, the code
rate of 111/128 and the 2.0e-2 pre-FEC threshold follow the Open FEC code as
summarized in *Open Forward Error Correction* (sections 1 and 2). The
standard's own bit interleaver, its tables of codeword positions and its
scrambler are not reproduced: they are not part of the project's reference
material, and the map above is our own. The line format is therefore not
interoperable with a standard transmitter, and burst tolerance is lower than the
standard's. This is an open item of the design review.

Soft values
===========

The demapper gives six-bit two's complement values ``v`` (-32 to 31); a
positive value favours bit 0. The top clips each value to four bits, a hard
bit and a three-bit magnitude:

* hard bit: ``1`` when ``v < 0``, else ``0``
* magnitude: ``min(|v|, 7)``, so -32 gives 7

In a 64-bit engine word, value ``l`` occupies bits ``4l+3 .. 4l``: bit ``4l+3``
is the hard bit and bits ``4l+2 .. 4l`` the magnitude. A bank word uses the same
packing. A value of zero magnitude with hard bit 0 is called a zero value.
A value of magnitude 7 with hard bit 0 is called a strong zero.

Engine
======

An engine runs one soft iteration over a three-block window. It is a pure
function of its input word stream: every accepted input word advances the
whole engine by one step, and with no input the engine holds its state. An
engine has no ready signal and accepts a word in every cycle in which
``win_in_valid`` is high.

Memory map
----------

The twelve banks form three slots of four banks. Block ``j`` lives in slot
``j mod 3``, counting blocks from the last core reset. Word ``(c, b)`` of a
block sits in bank ``4s + (b mod 4)`` of its slot ``s``, at row
``c + 128 (b div 4)``.

Step schedule
-------------

Steps are numbered ``t = 0 .. 1023`` within the period in which block ``n+1``
streams in. In that period:

* The drain reads word ``t`` of block ``n-2`` and sends it downstream.
* The fill writes input word ``t-1`` into the same slot (fill lag 1, so word
  1023 is written at step 0 of the next period).
* The decoder reads codeword ``c = (t - 1) div 8`` of block ``n``, beat
  ``b = (t - 1) mod 8``, in its first pass (decode offset 1, so codeword 127
  reads its last beat at step 0 of the next period).
* The second pass of a codeword re-reads beat ``b`` ``L2 = 25`` steps after its
  first-pass read, and writes the updated word back ``L3 = 30`` steps after the
  first-pass read.

A first-pass or second-pass access of a beat touches two words: the new word
in the slot of block ``n`` and the old word in the slot of block ``n-1``. From
first read to last write-back a codeword takes 38 steps, within the bound of
40 that the revisit distance sets.

In steady state each decode slot sees three accesses per step (first pass,
second-pass read, write-back) on banks ``(t-1)``, ``(t-1-L2)`` and
``(t-1-L3) mod 4``, which differ because ``L2 mod 4 = 1`` and
``L3 mod 4 = 2``. In the first 38 steps of a period, the last codewords of
block ``n-1`` still re-read and write their old halves in the slot that is
being drained and filled, so that slot sees four accesses, on banks ``t``,
``t-1``, ``t-1-L2`` and ``t-1-L3`` modulo 4, which are again distinct. The
reference model enumerates every access over six block periods and checks
that no bank is accessed twice in one step, that every word is read by the
decoder only after it was filled, and that every word is drained only after
its last write-back.

In a cycle that is not a step, every bank that was accessed in the last step
repeats that address as a read with its write enable low, so its output keeps
the word. The collar's read register, like every other stage, loads only on a
step.

Received blocks and the first blocks after reset
------------------------------------------------

An engine keeps a flag for each of the last four blocks that says whether the
block was received since the last core reset (or BIST start). The decoder
reads every value of a block that was not received as a strong zero, in both
passes, and the drain sends such a block with ``win_out_valid`` low. An engine
therefore first asserts ``win_out_valid`` three blocks after it starts to
receive, and the pipeline's latency is 18 blocks.

Chase decoder
-------------

One codeword is decoded every 8 steps. The first pass streams its 256 values
in beat order. For each codeword the decoder computes, bit-exactly:

1. **Hard syndromes.** ``S1 = sum(alpha^(j-1))`` and
   ``S3 = sum(alpha^(3(j-1)))`` over positions ``j >= 1`` whose hard bit is 1,
   and the parity ``P``, the XOR of all 256 hard bits.

2. **Least-reliable search.** The ``L`` values of lowest magnitude, where
   ``L = ceil(log2(TEST_PATTERNS))``. Ties go to the value that arrives first:
   the search order is step (beat), then the new word before the old word,
   then lane. The result is ``LRP_0 .. LRP_(L-1)`` in that sorted order.

3. **Test patterns.** Pattern ``k`` (``k = 0 .. TEST_PATTERNS-1``) flips the set
   ``F_k = {LRP_i : bit i of k is 1}``. Its syndromes are ``S1`` and ``S3``
   plus the contributions of the flipped positions ``j >= 1``, and its parity is
   ``P`` XOR ``|F_k| mod 2``.

4. **Double-error solve** on the pattern's syndromes ``S1'`` and ``S3'``:

   * ``S1' = 0`` and ``S3' = 0``: no BCH error, ``E = {}``.
   * ``S1' != 0`` and ``S3' = S1'^3``: one error at ``j = log(S1') + 1``.
   * ``S1' != 0`` otherwise: with ``c = 1 + S3' / S1'^3``, the pattern fails
     when the trace of ``c`` is 1. Else ``y`` is the root of ``y^2 + y = c``
     whose bit 0 is 0, ``X1 = S1' y``, ``X2 = X1 + S1'``, and
     ``E = {log(X1) + 1, log(X2) + 1}``.
   * ``S1' = 0`` and ``S3' != 0``: the pattern fails.

   The overall parity then decides. When the pattern's parity XOR
   ``|E| mod 2`` is 1, position 0 is added to ``E`` if ``|E| < 2``, and the
   pattern fails if ``|E| = 2``.

5. **Candidate and metric.** A pattern that did not fail gives the candidate
   flip set ``T_k = F_k xor E`` (symmetric difference). Its metric is the sum
   of the magnitudes of all values in ``T_k``, each charged its own magnitude.
   The decoder keeps the codeword's 256 magnitudes until its candidates are
   scored.

6. **Selection.** The best candidate has the smallest metric ``M_b``; a tie
   goes to the lowest ``k``. The competitor metric ``M_c`` is the smallest
   candidate metric strictly greater than ``M_b``. The reliability is
   ``rho = min(7, M_c - M_b)``, or 7 when no such metric exists. When no
   pattern gives a candidate, the codeword has failed.

``TEST_PATTERNS`` is a parameter of ``ofec_engine`` and of the model, a
multiple of 8 from 8 to 32. ``TEST_PATTERNS / 8`` evaluation units each score
one pattern per step. The engine is built with 8 patterns (``L = 3``), the
setting that brought the first synthesis nearest the estimated engine size.

Soft update
-----------

The second pass re-reads the codeword's 16 words and writes them back. Only
the values in the best candidate's flip set ``T`` change: each moves towards
the candidate's decision by ``d = rho div 2`` steps of its signed value, so a
value crosses zero only when the decision is more reliable than the value.
For a position ``j`` with hard bit ``h`` and magnitude ``m``:

=====================================  ==========  ==============
case                                   hard bit    magnitude
=====================================  ==========  ==============
codeword failed, correction disabled   ``h``       ``m``
by the ring, or ``j`` not in ``T``
``j`` in ``T`` and ``d > m``           ``1 - h``   ``d - m``
``j`` in ``T`` and ``d <= m``          ``h``       ``m - d``
=====================================  ==========  ==============

For example, a value of magnitude 1 in ``T`` with ``rho = 7`` changes sign
and leaves with magnitude 2, while a value of magnitude 5 in the same set keeps
its sign with magnitude 2. Values outside ``T`` are not reinforced, because
reinforcing the bits of a wrong candidate made later iterations repeat its
errors (see Decoding performance).

Flip counts
-----------

Every engine counts the hard-bit changes that it writes back into each slot.
A count arrives with each block on ``win_in_count`` in the cycle of the block's
last word (word 1023). When the engine drains a block, it sends that count plus
its own flips into the block on ``win_out_count`` with the block's last word.
``win_out_count`` is zero on every other word. The count leaving engine 5 is
the block's total over the six engines. Counts are 17 bits wide and do not
wrap: a value lies in two codewords, and a codeword changes at most ``L + 3``
values, so six engines change at most 6 x 256 x 8 = 12,288 values of a block.

Decoding performance
====================

The reference model measures the bit error rate after each engine
(``python3 -m model.ber --blocks 250 --streams 4``). Bits 0 and 1 are sent as
+1 and -1 with Gaussian noise, scaled by 4 steps per unit amplitude, rounded
and clipped to six bits, with the noise set for the requested hard-decision
error rate. Each run sends 1,000 coder blocks as four streams of 250, each
from a fresh encoder and pipeline. Engine ``e`` drains a block 3(e+1) blocks
after it enters, so the last blocks of a stream do not reach the later
engines (928 blocks reach the output). Errors are counted over all 16,384
values of a block.

==========  ========  ========  ========  ========  ========  ========
stage       2.0e-2    2.0e-2    1.5e-2    1.5e-2    1.0e-2    1.0e-2
patterns    8         16        8         16        8         16
==========  ========  ========  ========  ========  ========  ========
channel     2.00e-2   2.00e-2   1.50e-2   1.50e-2   1.00e-2   1.00e-2
engine 0    1.47e-2   1.20e-2   4.57e-3   2.96e-3   4.05e-4   2.39e-4
engine 1    1.49e-2   1.02e-2   2.44e-3   1.02e-3   6.54e-5   2.51e-5
engine 2    1.58e-2   9.97e-3   1.70e-3   5.07e-4   2.91e-5   1.37e-5
engine 5    1.83e-2   1.07e-2   1.11e-3   2.13e-4   2.15e-5   1.12e-5
==========  ========  ========  ========  ========  ========  ========

The engine is built with 8 patterns (the first synthesis set it, see the
run records). At the threshold of 2.0e-2 the pipeline does not decode: the
first engine lowers the error rate and the later ones slowly raise it again,
with either setting. The required threshold is therefore not met, and this is
an open item of the design review. At 1.5e-2 and 1.0e-2 every engine improves
the rate. In a run at 1.0e-2 most of the remaining errors were single values
miscorrected in words that the channel had left clean, and the rest lay in
words with three or four errors shared by two codewords (design review R9).

An earlier update rule flipped every value in ``T`` outright with magnitude
``rho`` and raised every other value by ``(rho + 1) div 2``. With 16 patterns
its error rate after engine 5 was 3.4e-2 at a pre-FEC BER of 2.0e-2 (2,000
blocks), worse than the channel, because the values of a wrongly chosen
candidate were reinforced and every later engine repeated its errors. Moving
only the values in ``T``, by ``rho div 2``, replaced it.

Top level
=========

Input stage and framing
-----------------------

The demapper port is registered at the bottom edge, and each value is clipped
to four bits as given under Soft values. The framing logic counts words 0 to
1023 and always hands the engines whole 1,024-word blocks, so a misplaced
block start can never shorten a block inside an engine. A start that comes
early is handled by padding the short block with zero values while
``dm_ready`` is low, and a missing start is supplied at word 1,024. Both are
framing errors. Engines use ``win_in_sob`` only as a check. The framing
table, the handshake and the cases in which ``dm_ready`` is low are given in
*Ports and registers* (Demapper input).

Output stage
------------

After engine 5 the top takes the hard bit of each value and registers the 16
decisions and the block's flip total at the top edge. The framer has no
ready, so the top sends a word in every cycle in which engine 5 drains one.
The signals are given in *Ports and registers* (Framer output).

Configuration ring
==================

Configuration travels an eight-bit ring on ``ring_clk``. It enters at the
top's node, passes engines 0 to 5 and returns to ``ring_out``. Every node
registers the ring once. Because the engines are identical and hardened once,
a packet addresses a node by hop count rather than by a fixed address, and
every node decrements the count on the way. The packet format and the
registers of both node types are given in *Ports and registers*
(Configuration ring).

The correction enable reaches the engine's core domain through a two-flop
synchronizer and is always tracked, so the core copy equals the ring register
two core cycles after any write or reset. Status values travel to the ring
domain as a snapshot behind a toggle handshake, renewed every few ring
cycles. Ring registers are not reset by a core reset, so an engine never
decodes with a setting that differs from its ring register.

Test access port
================

The TAP on ``tck`` follows IEEE 1149.1 for its state machine, ``tdi`` and
``tdo``. It holds BYPASS, IDCODE and the BIST control and status registers, and
there is no boundary-scan register, since the block's pins are internal to the
DSP. ``trst_n`` resets the TAP asynchronously, also with ``tck`` stopped, and
its release is synchronized to ``tck``. This matters at power-up, when ``tck``
may not run, because a random value of the run request would otherwise start
memory BIST and block traffic. ``tdo`` changes on the falling edge of ``tck``
and is 0 outside the Shift-IR and Shift-DR states. The instructions and
registers are given in *Ports and registers* (Test access port).

Memory BIST
===========

Setting the run request starts a pass. The core side takes the request
through a synchronizer and, on its rising edge, clears every engine's window
state and the top's framing as a core reset does, holds ``dm_ready`` low, and
tests the engines one at a time, 0 to 5. Blocks in flight are lost. Each
engine runs March C- on its twelve banks in parallel at 1.0 GHz through the
bank collars:

``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``

with all-zero and all-one 64-bit words, one operation per cycle. That is ten
operations on each of 256 rows, or 2,560 cycles an engine. An engine records
its first failing bank and row (the lowest bank when several fail together),
and the top keeps the first failure of the pass.

Clearing the run request, or a TAP reset, aborts the pass. At the end of a
pass, done or aborted, the engines and the framing are cleared again and
traffic resumes with a hunt for a block start. BIST status bits stay until
the next pass starts. Testing one engine at a time keeps the BIST power below
the workload's (see Floorplan, power and clocking).

Clocks, resets and modes
========================

=========  ===================================  =====================
clock      period                               domain
=========  ===================================  =====================
core_clk   1.0 ns (func, bist), 10 ns (scan)    datapath, BIST, scan
ring_clk   10 ns                                configuration ring
tck        40 ns                                TAP
=========  ===================================  =====================

The clocks are mutually asynchronous. Each has an active-low reset
(``core_rst_n``, ``ring_rst_n``, ``trst_n``), synchronized once in the top.
The core and ring resets reach the engines as synchronous resets, because
ASAP7's scan flops have no asynchronous reset. The TAP's flops are not on
scan chains and take ``trst_n`` asynchronously.

===========  ===================================================================
reset        effect of this reset alone
===========  ===================================================================
core_rst_n   Clears the engines' window state, counts and outputs, the framing
             (which goes back to hunting), the BIST controller and the output
             stage. ``dm_ready`` is low until two cycles after the reset ends.
             Ring registers keep their values, and the engines track them
             again after the reset.
ring_rst_n   Returns the ring registers to their reset values and drops the
             packets in flight. ``ring_out_valid`` is low and ``ring_in`` is
             ignored. The core copies follow the reset values.
trst_n       Resets the TAP to Test-Logic-Reset with IDCODE selected and clears
             the run request, which aborts a BIST pass.
===========  ===================================================================

The cycles in which each port comes out of reset are given in *Ports and
registers* (Resets).

Clock gates are not written in the RTL. Synthesis puts an ASAP7 ICG cell on
each register enable, with its test enable tied to ``test_mode`` afterwards.

Signoff modes are ``func``, ``scan_shift``, ``scan_capture`` and ``bist``. In
both scan modes ``core_clk`` runs at 100 MHz, ``test_mode`` is 1, clock gates
are open and reset synchronizers are bypassed.

Floorplan, power and clocking
=============================

The decoder is a column of the die between carrier recovery and the client
framer, so the window flows from bottom to top. Engines 0 to 5 are stacked in
that order, all in the same orientation, with the top's logic in a strip
below engine 0 and a strip above engine 5.

Engine
------

An engine is a slab of about 4.5 to 1. Its window input lies on the long
bottom (upstream) edge with ``core_clk`` at the centre, and every window
output pin sits on the top edge straight above its input twin. The control,
ring, BIST and scan pins go on the left edge.

The twelve banks take 12 × 16.72 × 42.0 = 8,427 um². The core must reach 48%
utilization at sign-off with cells, taps and banks counted, and the routed
cell area is about 20% above the synthesized one once the clock tree, repair
and hold cells are in. Taps (one 0.03 um² cell per 25 um of row) add under
0.5%. The core area is therefore

``A = (1.2 × synthesized cell area + 8,427 um²) / 0.476``

with width ``sqrt(4.5 A)``. The planned core of 330 by 74 um (24,420 um²)
held 2,660 um² of synthesized cells, and the banks alone took 34.5% of it.
The first synthesis with 8 test patterns gave 4,099 um², or 4,510 um² once
every flop is counted as the scan flop that replaces it and the 16 lockup
latches are added. The floorplan script then sets a core of 362.1 by 81.0 um
(29,331 um², 4.47:1), in which the banks take 28.7%, and a die of 364.3 by
82.1 um.

The banks stand upright in six mirrored pairs along the bottom edge. The two
banks of a pair face their pin edges across a collar channel (26.9 um in the
first placement, at least 10 um), which
holds both banks' collar registers (138 per bank), the BIST input muxes and
the hold buffers. That is about 100 um² of cells in a 420 um² channel, and its
480 vertical tracks on M3 and M5 carry the pair's 276 nets to the logic
above. A pair is
43.4 um wide, so the pairs sit on a 55 um pitch with about 11.6 um of
standard-cell rows between them. The crossbar, the Chase decoder and the
update logic fill the 32 um strip above the banks, with the decoder at the
centre. Since the bank output is registered in the collar, a read then has a
whole cycle to cross at most half the slab (about 165 um) to the decoder.

Engines route M1 to M6. Their grid has M1 and M2 rails and M5 and M6 straps,
is strapped over every bank to the bank's M4 supply pins, and ends in M6
supply pins.

Column
------

The top is the engine's width plus a 20 um margin on the left for the top's
ring, scan and BIST nets and its left-edge pins, and the height of six
engines, five channels of at most 10 um and two strips. With the first
placed engine that is a die of 402.7 by 574.0 um, with channels of 8.1 um, a
bottom strip of 10.8 um and a top strip of 8.6 um. The strips' height is set by the routing from the port
pins to the engine pins and by the clock branches, not by cell area, since
the top's logic needs only a few hundred um². The bottom strip holds the
input stage, the TAP, the BIST controller, the ring head and the reset
synchronizers, with the demapper pins on the bottom edge. The top strip holds
the output stage and the ring tail, with the framer pins on the top edge.
The ring, TAP and scan pins are on the left edge.

The channels between engines are no wider than 10 um. The window nets cross
them straight, because each engine's output pins lie directly below the next
engine's input pins. The top routes signals up to M7 and may cross the
engines there. M8 and M9 carry power only.

Power
-----

The static IR limit is 3% at 1.25 times the worst load. Drop scales with
current, so at the workload's power the budget is 3% / 1.25 = 2.4%. The
drops of the two levels add, and we give 0.6% to the inside of an engine and
1.8% to the top (4.2 mV and 12.6 mV at 0.70 V), because the top carries every
engine's current sideways from the bumps.

The top adds M7 straps that land on the engines' M6 pins, and M8 and M9
straps, fed from one bump array of 50 um pitch on M9 with VDD and VSS
alternating. Over the first placed column that is 8 by 11 bumps, 44 of each
rail, and no spot is more than about 50 um from a bump of its own rail.
Only these bumps are given to sign-off, each as points on the M9 straps under
its pad. The straps are sized to keep the top's drop within 1.8%.

The workload is full-rate decoding at a pre-FEC BER of 2.0e-2. The bank's
Liberty charges 1.345 pJ on each clock edge, or 2.69 mW for a bank at
1.0 GHz. The bank clocks are not gated, so every bank draws this whether it
is accessed or not, which gives 32.3 mW an engine and 194 mW for 72 banks.
The planning estimate of 2 mW for a bank accessed every cycle gives only
96 mW, with 8 of 12 banks accessed a step. Sign-off power uses the Liberty,
so the grid is sized on 194 mW for the banks (about 280 mA at 0.70 V, or
7 mA a VDD bump) plus the logic's power from the workload run.

Memory BIST tests one engine at a time. Its 12 banks are accessed every
cycle, 24 mW by the planning estimate, against 48 bank accesses a cycle at
full rate (96 mW). With the Liberty the banks draw the same 194 mW in both
modes, so the difference lies in the logic. During BIST no engine takes a
step, and only one sequencer and its collars switch.

Clock tree
----------

A trunk tapped from bottom to top would put about 200 ps between engine 0
and engine 5, against a skew target of 100 ps across the core domain.
``core_clk`` therefore enters at the bottom edge, runs up to the middle of
the column (about 272 um) and drives the six engine pins and both strips
through branches of equal length and equal stage count. The longest
branches reach the two strips and engine 0, at about 260 um, and the others
are matched to them. Each engine builds its own tree from its pin, with the
banks' clock pins on the register tree, and the top's flops are delayed to
match the engines' insertion delay.

=============================  ======
skew budget                    ps
=============================  ======
between branch taps            30
inside an engine               50
inside the top                 20
total across the core domain   100
=============================  ======

The flat timing and skew scripts check this at SS and FF.

Scan and test
=============

There are 16 scan chains. Each starts at a ``scan_in`` pin near the bottom
of the left edge, threads the bottom strip, engines 0 to 5 in order and the
top strip, and ends at a ``scan_out`` pin near the top of the left edge, so
no chain needs a return wire. Shift and capture run at 100 MHz with
``test_mode`` at 1, which opens the clock gates and bypasses the reset
synchronizers.

Each engine's flops are split into 16 segments of equal length, stitched in
placement order, and each segment ends in a lockup latch of its own. With
one more latch at the exit of the bottom strip, a chain meets a lockup latch
at each of its seven crossings from one clock tree to the next, 112 latches
in all. The latch holds the data for half a shift period, far more than the
skew between trees.

The engines are identical, so segment k has the same length in all six. When
an engine's flop count is not a multiple of 16, some segments are one flop
longer and their chains gain six flops. The top's segments are cut to take
those six back, so the chains come out within one flop of each other. That
meets 1% for any chain above 100 flops, and the collar registers alone give
each chain 6 × 12 × 138 / 16, about 620 flops. Each chain crosses each
channel once, and the scan wiring stays well under 5% of the routed length.

Ring and TAP flops are not on the chains. They are clocked by ``ring_clk``
and ``tck``, and the TAP's take ``trst_n`` asynchronously. They are tested
through their own serial paths. The banks are tested by memory BIST, and
their collar registers are on the chains. On the final netlist a BIST pass
must report nothing on clean memories, and must report the engine, bank and
row of a stuck bit injected into one bank.
