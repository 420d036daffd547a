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

* the drain reads word ``t`` of block ``n-2`` and sends it downstream;
* the fill writes input word ``t-1`` into the same slot (fill lag 1; word 1023
  is written at step 0 of the next period);
* the decoder reads codeword ``c = (t - 1) div 8`` of block ``n``, beat
  ``b = (t - 1) mod 8``, in its first pass (decode offset 1, so codeword 127
  reads its last beat at step 0 of the next period);
* the second pass of a codeword re-reads beat ``b`` ``L2 = 25`` steps after its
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
one pattern per step.

Soft update
-----------

The second pass re-reads the codeword's 16 words and writes back, for every
position ``j`` with hard bit ``h`` and magnitude ``m``:

================================  ==============  ==================================
case                              hard bit        magnitude
================================  ==============  ==================================
codeword failed, or correction    ``h``           ``m``
disabled by the ring
``j`` in ``T`` of the best        ``1 - h``       ``rho``
candidate
otherwise                         ``h``           ``min(7, m + (rho + 1) div 2)``
================================  ==============  ==================================

Flip counts
-----------

Every engine counts the hard-bit changes that it writes back into each slot.
A count arrives with each block on ``win_in_count`` in the cycle of the block's
last word (word 1023). When the engine drains a block, it sends that count plus
its own flips into the block on ``win_out_count`` with the block's last word.
``win_out_count`` is zero on every other word. The count leaving engine 5 is
the block's total over the six engines. Counts are 17 bits wide and do not
wrap, because six engines can change at most 98,304 values of a block.

Top level
=========

Input stage and framing
-----------------------

The demapper port is registered at the bottom edge, clipped and framed. The
framing logic counts words 0 to 1023 and always hands the engines whole
1,024-word blocks; engines use ``win_in_sob`` only as a check.

=============================  ==============================================
event                          action
=============================  ==============================================
after core reset or BIST       hunt: accepted words are dropped until the
                               first word with ``dm_sob`` high, which starts
                               block 0
``dm_sob`` at word 0           normal start of a block
``dm_sob`` at word 1 .. 1023   early start: the top closes the short block
                               with zero values while ``dm_ready`` is low,
                               then takes the word as word 0 of a new block;
                               framing error
no ``dm_sob`` at word 0        missing start: the word starts a new block
                               anyway; framing error
=============================  ==============================================

A late start is a missing start followed by an early one. ``dm_ready`` is low
in core reset, for two cycles after it, while padding, and during memory BIST.
Framing errors are counted (eight bits, saturating) and readable on the ring.

Output stage
------------

After engine 5 the top registers the hard bit of each value on ``fr_bits``
(lane ``l`` on bit ``l``) at the top edge, with ``fr_valid`` and ``fr_sob`` on
word 0 of each block. On each block's last word ``fr_count_valid`` is high and
``fr_count`` carries the block's flip total; otherwise both are zero. The
framer has no ready: the top sends a word in every cycle in which engine 5
drains one.

Configuration ring
==================

Configuration travels an eight-bit ring on ``ring_clk``: from ``ring_in`` to
the top's node, then through engines 0 to 5, and back to ``ring_out``. Every
node registers the ring once, so a byte takes 8 ``ring_clk`` cycles from
``ring_in`` to ``ring_out``.

A packet is two valid bytes, a header and a data byte. Each node tracks the
byte phase of its input, which starts at the header after ring reset. Valid
bytes of a packet need not be consecutive.

==========  ======  =========================================================
byte        bits    meaning
==========  ======  =========================================================
header      7       1 for a write, 0 for a read
header      6:4     hop count: 0 addresses the top's node, 1 to 6 engines 0
                    to 5, 7 means already served
header      3:0     register address
data        7:0     write data, or the read result on the way back
==========  ======  =========================================================

A node that receives hop 0 serves the packet: a write stores the data byte in
the register (read-only and unused addresses ignore it), a read replaces the
data byte with the register's value (0 for an unused address). It forwards the
header with hop 7. A node that receives hop 7 forwards it unchanged, and any
other hop is forwarded decremented.

Engine node registers:

=======  ========  =====  =====================================================
address  access    reset  contents
=======  ========  =====  =====================================================
0        read      0x45   identifier
1        read,     0x01   bit 0: correction enable; other bits read 0
         write
2        read,     0x00   scratch
         write
3        read      0x00   bit 0: a block start was seen off word 0 (sticky)
4 .. 6   read      0      flip count of the last drained block, bits 7:0,
                          15:8 and 16
=======  ========  =====  =====================================================

Top node registers:

=======  ========  =====  =====================================================
address  access    reset  contents
=======  ========  =====  =====================================================
0        read      0x54   identifier
2        read,     0x00   scratch
         write
3        read      0x00   framing error count
=======  ========  =====  =====================================================

The correction enable reaches the engine's core domain through a two-flop
synchronizer and is always tracked, so the core copy equals the ring register
two core cycles after any write or reset. Status values travel to the ring
domain as a snapshot behind a toggle handshake, renewed every few ring cycles.

Test access port
================

The TAP on ``tck`` follows IEEE 1149.1 for its state machine, ``tdi`` and
``tdo``. Its instruction register has 4 bits and captures ``0001``. ``trst_n``
resets the TAP asynchronously, without ``tck``; its release is synchronized to
``tck``. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside the
Shift-IR and Shift-DR states. There is no boundary-scan register, since the
block's pins are internal to the DSP.

===========  ====  ============  ==============================================
instruction  code  data register  contents
===========  ====  ============  ==============================================
IDCODE       0001  32 bits       0x1F0EC001 (version 1, part 0xF0EC, maker code
                                 left zero for the integrator), selected after
                                 TAP reset
BIST_CTRL    1000  1 bit         run request; captures its value
BIST_STATUS  1001  18 bits       bit 0 busy, 1 done, 2 fail, 5:3 engine,
                                 9:6 bank, 17:10 address of the first failure
BYPASS       1111  1 bit         captures 0; every unused code selects it
===========  ====  ============  ==============================================

Memory BIST
===========

Setting the run request starts a pass. The core side takes the request through
a synchronizer and, on its rising edge, clears every engine's window state and
the top's framing as a core reset does, holds ``dm_ready`` low, and tests the
engines one at a time, 0 to 5. Blocks in flight are lost. Each engine runs
March C- on its twelve banks in parallel at 1.0 GHz through the bank collars:

``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``

with all-zero and all-one 64-bit words, one operation per cycle, 2,560 cycles
an engine. An engine records its first failing bank and row (the lowest bank
when several fail together). The top keeps the first failure of the pass.
Clearing the run request, or a TAP reset, aborts the pass. At the end of a pass,
done or aborted, the engines and the framing are cleared again and traffic
resumes with a hunt for a block start. BIST status bits stay until the next
pass starts.

Clocks, resets and modes
========================

=========  ================================  ===============================
clock      period                            domain
=========  ================================  ===============================
core_clk   1.0 ns (func, bist), 10 ns (scan)  datapath, BIST, scan
ring_clk   10 ns                             configuration ring
tck        40 ns                             TAP
=========  ================================  ===============================

The clocks are mutually asynchronous. Each has an active-low reset
(``core_rst_n``, ``ring_rst_n``, ``trst_n``), synchronized once in the top.
The core and ring resets reach the engines as synchronous resets, because
ASAP7's scan flops have no asynchronous reset. The TAP's flops are not on
scan chains and take ``trst_n`` asynchronously.

===========  ===================================================================
reset        effect of this reset alone
===========  ===================================================================
core_rst_n   clears the engines' window state, counts and outputs, the framing
             (back to hunting), the BIST controller and the output stage;
             ``dm_ready`` is low until two cycles after it ends; ring registers
             keep their values and the engines track them again after it
ring_rst_n   returns ring registers to their reset values and drops packets in
             flight; ``ring_out_valid`` is low and ``ring_in`` is ignored; the
             core copies follow the reset values
trst_n       resets the TAP to Test-Logic-Reset with IDCODE selected and clears
             the run request, which aborts a BIST pass
===========  ===================================================================

Clock gates are not written in the RTL. Synthesis puts an ASAP7 ICG cell on
each register enable, with its test enable tied to ``test_mode`` afterwards.

Signoff modes are ``func``, ``scan_shift``, ``scan_capture`` and ``bist``. In
both scan modes ``core_clk`` runs at 100 MHz, ``test_mode`` is 1, clock gates
are open and reset synchronizers are bypassed.
