=============
Design review
=============

The plan was reviewed by readers who had only the requirements and the plan
in hand. They worked concrete cases through it, recomputed its budgets and
kept only the faults that they could show with a failing case. Every fault is
listed below with the fix that went into the specification, or the reason
why there is none, and the test or run that covers it.

Bench runs are named as in the testbench (``workload``, ``stalls``, ``clean``,
``framing``, ``core_reset``, ``ring_reset``, ``tap_reset``, ``ring``, ``tap``,
``bist``, ``bist_traffic``, ``bist_abort``). The bank-conflict and loop-bound
assertions in the RTL are active in every bench run. Entries marked (*) name
scripts or runs that are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The kit's ``fakeram_256x64`` model ORs the write data into the old
       word. Writing 0011 over 1100 leaves 1111, so the window is corrupted
       and March C- fails at bank 0, row 0 of a clean memory.
     - serious
     - Our own overwrite model with the macro's pins sits behind the bank
       wrapper and is named as the macro's model at both levels.
     - tests/unit/bank (0 written over 1), ``bist``
   * - R2
     - At a block boundary the last codewords of block n-1 still use the
       slot that has begun to drain and fill. With fill lag 2, decode offset
       6, L2 = 9 and L3 = 19, five accesses land on that slot's four banks
       at step 5.
     - serious
     - Fill lag 1 and decode offset 1, with (1 + L2) mod 4 and
       (1 + L3) mod 4 equal to 2 and 3. The specification takes L2 = 25 and
       L3 = 30, so a codeword's first read and last write-back are 38 steps
       apart, within the bound of 40.
     - ``python3 -m model.mapcheck``, one-access-per-bank assertion
   * - R3
     - Steps in cycles 0 and 1 read A and B from one bank and cycle 2
       stalls. A collar register that loads every cycle takes B over A
       before the next stage has taken A, so A is lost and B used twice.
     - serious
     - In a cycle without a step every bank accessed in the last step
       repeats that address as a read, and the collar register loads only
       on a step.
     - ``stalls`` (step, step, stall on every beat)
   * - R4
     - A block start at word 1,000 restarts engine 0 with codewords 125 to
       127 undecoded and 24 stale words of block n-3 decoded as block n.
     - serious
     - Engines always receive whole 1,024-word blocks. The top pads an
       early block with zero values while ``dm_ready`` is low and starts a
       block at word 1,024 when the start is missing. Both are framing
       errors.
     - ``framing`` (early, late and missing starts)
   * - R5
     - BIST started in mid-traffic rewrites banks that the engines still
       mark as holding blocks, so up to 18 blocks of March data would reach
       the framer with ``fr_valid`` high. A TAP reset in mid-BIST leaves
       half-written banks the same way.
     - serious
     - The start and the end of a pass clear every engine's window and
       output state and the top's framing, as a core reset does. Blocks in
       flight are lost.
     - ``bist_traffic``, ``bist_abort``
   * - R6
     - A pattern that flips LRPs 17 and 90, with the solve returning 37 and
       201, needs the magnitudes at 37 and 201, which the first pass has
       already streamed past.
     - serious
     - The decoder keeps the codeword's 256 magnitudes until its
       candidates are scored, at a cost of about 2,300 flops and the read
       selectors. A cheaper rule that charged the (L+1)th magnitude was
       dropped (see S2).
     - bit-exact comparison with the model in every run
   * - R7
     - A clock trunk tapped from bottom to top puts engine taps about 84 um
       apart, 40 to 50 ps each at SS, so engines 0 and 5 differ by about
       200 ps against a 100 ps skew target.
     - serious
     - ``core_clk`` enters at mid-column and reaches the six engines and
       both strips through branches of equal length and stage count. The
       budget is 30 ps between taps, 50 ps in an engine and 20 ps in the
       top.
     - flat-timing and skew scripts at SS and FF (*)
   * - R8
     - In a 330 by 74 um core the banks take 34.5% and the synthesized
       cells nearly fill the rest up to 48%. The usual 8 to 24% growth to
       the routed design then gives 49 to 53%.
     - serious
     - The core is sized for 20% growth plus taps and hold cells, and the
       column's width and height are derived from the engine.
     - floorplan target script on the routed engine (*)
   * - R9
     - Two codewords that meet share a whole 16-value word. Three channel
       errors in that word defeat both algebraic decodes unless a test
       pattern flips one of them. At a pre-FEC BER of 2.0e-2 about 3.8
       words a block carry three or more errors.
     - serious
     - None within the required engine, which reads a codeword as 16 whole
       words in 8 cycles. The post-FEC BER after six iterations at the
       threshold is measured and reported in the specification.
     - ``python3 -m model.ber``
   * - R10
     - IEEE 1149.1 launches TDO on the falling edge of TCK. A 20 ns output
       budget counted from the rising edge leaves no time at all.
     - minor
     - The ``tdo`` output delay counts from the falling edge of ``tck``,
       with the reason written in the constraints.
     - sign-off timing of the top in every mode
   * - R11
     - The grid was planned at 2 mW a bank, but the bank's Liberty charges
       1.345 pJ on each clock edge, about 2.7 mW a bank and 194 mW for 72
       banks, and sign-off power uses the Liberty.
     - minor
     - The grid is sized on the Liberty figure, each bump is given as
       points on the M9 straps under its pad, and the IR budget is shared
       as 0.6% in an engine and 1.8% in the top.
     - IR-drop run of the top (*)
   * - R12
     - The top's planned 13,000 cells are about five times what its units
       need (about 450 flops and 2,500 cells).
     - minor
     - The cell count of the first synthesis replaces the estimate in the
       documents. Nothing is added to reach a size.
     - first synthesis of the top, recorded with the runs
   * - S1
     - The word map is our own and is not the G.709.6 interleave, so the
       stream of a standard transmitter cannot be decoded.
     - serious
     - Open. The component code, block size, double coverage and rate are
       the standard's, but its bit-position tables, interleaver and
       scrambler are not in the project's reference material. The line
       format is not interoperable, as the specification states. The
       engine structure (16 whole words per codeword half, one codeword
       per 8 cycles) stays.
     - nothing yet, open item
   * - S2
     - Charging a position solved outside the searched set with the
       (L+1)th magnitude undercharges it, so the decoder prefers wrong
       codewords.
     - serious
     - Every flipped value is charged its own magnitude. RTL and model keep
       the codeword's 256 magnitudes until its candidates are scored.
     - bit-exact comparison with the model in every run
   * - S3
     - ``trst_n`` cannot reset the TAP while ``tck`` is stopped, so a
       random power-up state of the BIST control could start BIST and
       block traffic.
     - serious
     - The TAP flops take ``trst_n`` asynchronously. Assertion acts at
       once and the release is synchronized to ``tck``.
     - ``tap_reset`` (``trst_n`` low with ``tck`` stopped from time zero)
   * - S4
     - Shifts of 5, 21, ..., 117 are all 5 modulo 16. The code then splits
       into 16 independent small codes with many closed cycles of length
       four.
     - serious
     - The shifts are 5, 6, 9, 14, 20, 27, 37 and 39, a Golomb ruler. The
       model checks that all pairwise differences are distinct.
     - ``python3 -m model.mapcheck``
   * - S5
     - A core reset alone can leave an engine decoding with a correction
       enable that differs from its ring register.
     - serious
     - Ring registers keep their values in a core reset, and the core copy
       of the correction enable is tracked continuously through a two-flop
       synchronizer. It follows the ring register two core cycles after
       any reset or write. A write during core reset is taken by the ring
       register, whose logic is not in reset.
     - ``core_reset`` (engine 3's correction disabled during core reset)
   * - S6
     - The IR-drop analysis placed each rail's bumps 50 um apart in two
       interleaved arrays, about 154 bumps, twice what one 50 um array
       provides.
     - serious
     - One 50 um array with VDD and VSS alternating. Only those bumps are
       given to sign-off, and the straps are sized to meet 1.8% in the top.
     - IR-drop run of the top (*)
