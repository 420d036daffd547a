=======================
Ports and registers
=======================

The decoder is seen through four interfaces. Soft values arrive from the
demapper on a valid/ready stream, hard decisions leave for the framer on a
valid-only stream, configuration and status travel the register ring, and
memory BIST is run through the TAP. Each has its own clock and reset, and the
three clocks are mutually asynchronous. This document gives what a testbench
can see and drive at the ports. How the pipeline computes its outputs is in
the specification.

Top level: ofec_decoder
=======================

=================  =====  =======  ==========================================
port               dir    width    meaning
=================  =====  =======  ==========================================
core_clk           in     1        core clock, 1.0 GHz
core_rst_n         in     1        core reset, active low, asynchronous
dm_valid           in     1        demapper word valid
dm_sob             in     1        word 0 of a coder block
dm_llr             in     96       16 six-bit values, lane l on bits 6l+5:6l
dm_ready           out    1        the top accepts a word when valid and ready
fr_valid           out    1        framer word valid
fr_sob             out    1        word 0 of a block
fr_bits            out    16       hard decisions, lane l on bit l
fr_count_valid     out    1        high with each block's last word
fr_count           out    17       the block's flip total, else 0
ring_clk           in     1        ring clock, 100 MHz
ring_rst_n         in     1        ring reset, active low, asynchronous
ring_in_valid      in     1        ring byte valid
ring_in_data       in     8        ring byte
ring_out_valid     out    1        ring byte valid
ring_out_data      out    8        ring byte
tck                in     1        TAP clock, 25 MHz
trst_n             in     1        TAP reset, active low, asynchronous
tms                in     1        TAP mode select
tdi                in     1        TAP data in
tdo                out    1        TAP data out, changes on the falling edge
scan_en            in     1        scan shift enable
test_mode          in     1        scan test mode
scan_in            in     16       scan chain inputs
scan_out           out    16       scan chain outputs
=================  =====  =======  ==========================================

``scan_en`` and ``test_mode`` must be 0 in functional operation and during
memory BIST.

The scan ports matter only while shifting at the 10 ns test clock. With
``scan_en`` at 0 every scan flop loads its functional input, so the top's
constraints leave paths into scan inputs and out to ``scan_out`` untimed in
the func and bist modes, and the flow checks only their hold. This covers the
hop from one engine's lockup latch to the next engine, which has half a core
cycle. ``scripts/scan_select.tcl`` shows on each level's layout that every SE
pin is driven from ``scan_en`` through buffers alone, that the ``scan_in``
ports reach scan inputs only and that ``scan_out`` is driven by chain ends.

Port timing
-----------

Budgets are counted from the mean clock arrival at the port registers. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

===================================  ==========  =============================
ports                                clock       budget outside the block
===================================  ==========  =============================
dm_valid, dm_sob, dm_llr             core_clk    450 ps input delay
dm_ready                             core_clk    400 ps output delay
fr_*                                 core_clk    400 ps output delay
ring_in_*, ring_out_*                ring_clk    4 ns each way
tms, tdi                             tck         20 ns input delay
tdo                                  tck         20 ns, counted from the
                                                 falling edge of tck
scan_en, test_mode, scan_in,         core_clk    40% of the period each way
scan_out
===================================  ==========  =============================

The three resets are asynchronous inputs and are synchronized inside the
top.

Demapper input
==============

A word is transferred at a rising edge of ``core_clk`` when ``dm_valid`` and
``dm_ready`` were both high in the cycle before it. ``dm_ready`` comes from a
register and never depends on ``dm_valid`` in the same cycle. The top places
no rule on ``dm_valid``: a word offered while ``dm_ready`` is low is not
taken, and the demapper may keep it or withdraw it. ``dm_sob`` and ``dm_llr``
are only looked at in a transfer.

``dm_ready`` is low only in these cases:

* in a core reset and for two cycles after it (see `Resets`_)
* while the top pads a short block (see `Framing`_)
* from the start of a memory BIST pass to three cycles after its end

In the example the demapper pauses for one cycle, which costs one cycle of
throughput and nothing else. Each column is one ``core_clk`` cycle.

==========  ====  ====  ====  ====  ====  ====
cycle       0     1     2     3     4     5
==========  ====  ====  ====  ====  ====  ====
dm_valid    1     1     0     1     1     1
dm_ready    1     1     1     1     1     1
dm_sob      1     0     x     0     0     0
dm_llr      W0    W1    x     W2    W3    W4
==========  ====  ====  ====  ====  ====  ====

Every word that the top passes to engine 0, including padding, is one step
of the whole pipeline. Nothing else moves data, so the pipeline holds its
contents while the demapper sends nothing.

Framing
-------

The top counts the words of a block from 0 to 1023 and always passes whole
1,024-word blocks to the engines. A block start is expected on word 0.

=============================  ==============================================
transfer                       action
=============================  ==============================================
while hunting, after a core    dropped, unless ``dm_sob`` is high, in which
reset or a BIST pass           case the word starts block 0
``dm_sob`` at word 0           normal start of a block
``dm_sob`` at word k, k = 1    early start. The top closes the short block
to 1023                        with ``1024 - k`` words of zero values while
                               ``dm_ready`` is low, then passes this word
                               as word 0 of a new block. Framing error.
no ``dm_sob`` at word 0        missing start. The word starts a new block
                               anyway. Framing error.
=============================  ==============================================

The engines always receive exactly ``1024 - k`` zero words, and no
demapper word is lost or repeated. ``dm_ready`` falls within four rising
edges after the transfer of the early start word and stays low for
``1020 - k`` to ``1024 - k`` cycles. The exact figures depend on how full the
short input buffer is, because the buffer absorbs the words already in
flight. With ``dm_valid`` held high the low time is ``1023 - k`` cycles when
the buffer holds no word beyond the one being passed on. A padding leaves
one more word in the buffer, which stays there until the demapper skips a
cycle in which ``dm_ready`` is high, and an early start in that state holds
``dm_ready`` low for ``1024 - k`` cycles.

Early starts that follow each other closely, even before ``dm_ready`` has
fallen for the first, are padded one after the other, each block with its
own ``1024 - k`` zero words. ``dm_ready`` is then low once for each padding,
for the time given above, and high for at least one cycle between two
paddings.

The example shows a start at word 1021, so three zero words complete the
old block. N0 to N3 are words 0 to 3 of the new block.

================  =====  =====  ====  ====  ====  ====  ====
cycle             0      1      2     3     4     5     6
================  =====  =====  ====  ====  ====  ====  ====
dm_valid          1      1      1     1     1     1     1
dm_ready          1      1      1     1     0     0     1
dm_sob            0      1      0     0     0     0     0
dm_llr            W1020  N0     N1    N2    N3    N3    N3
word to engines   1020   zero   zero  zero  N0    N1    N2
================  =====  =====  ====  ====  ====  ====  ====

The last row is drawn without the fixed delay of the input stage. A late
start is a missing start followed by an early one and counts twice. A start
that comes three words late, for example, lands on word 3 of the block that
the top has already begun, and 1,021 zero words close that block. Words
dropped while hunting are not framing errors. The framing error count
saturates at 255 and is read on the ring (top node, register 3).

Framer output
=============

The framer has no ready. The top sends a word in every cycle in which
engine 5 drains a word of a received block, with ``fr_valid`` high. Word 0 of
a block carries ``fr_sob``. The block's last word carries ``fr_count_valid``
and the block's flip total on ``fr_count``, which is zero on every other
cycle. ``fr_sob`` and ``fr_count_valid`` are only high together with
``fr_valid``, and ``fr_bits`` has no meaning while ``fr_valid`` is low.

In the example a block ends and the next begins, with one cycle of gap that
a demapper pause caused upstream. C is the total of block n.

==============  =====  =====  ====  ====  ====
cycle           0      1      2     3     4
==============  =====  =====  ====  ====  ====
fr_valid        1      1      0     1     1
fr_sob          0      0      0     1     0
fr_bits         1022   1023   x     0     1
fr_count_valid  0      1      0     0     0
fr_count        0      C      0     0     0
==============  =====  =====  ====  ====  ====

Each engine holds three blocks, so block n leaves the framer port while block
n+18 enters at the demapper port, delayed by a small fixed number of words
for the registers along the way. Output moves only when input moves. The
framer therefore sees the last blocks of a stream only when 18 more blocks
have followed them, and a testbench compares the two streams word by word,
not cycle by cycle.

After a core reset or a BIST pass ``fr_valid`` stays low until block 0 of
the new stream leaves, which happens while block 18 enters.

Configuration ring
==================

The ring is eight bits wide and runs on ``ring_clk``. A byte goes from
``ring_in`` to the top's node, through engines 0 to 5 and back out on
``ring_out``. A byte presented on ``ring_in`` in cycle c appears on
``ring_out`` in cycle c+8, valid or not. Cycles with ``ring_in_valid`` low
travel the ring as gaps.

Packets
-------

A packet is two valid bytes, a header and a data byte, which need not be in
consecutive cycles.

==========  ======  =========================================================
byte        bits    meaning
==========  ======  =========================================================
header      7       1 for a write, 0 for a read
header      6:4     hop count. 0 addresses the top's node, 1 to 6 engines 0
                    to 5, and 7 means already served.
header      3:0     register address
data        7:0     write data, or the read result on the way back
==========  ======  =========================================================

A node that receives hop 0 serves the packet. A write stores the data byte in
the register, and read-only or unused addresses ignore it. A read replaces
the data byte with the register's value, or with 0 for an unused address.
The node forwards the header with hop 7. A node that receives hop 7 forwards
the packet unchanged, and any other hop is forwarded decremented. Every
packet therefore leaves ``ring_out`` with hop 7.

Every node tracks the byte phase of its input, which starts at the header
after a ring reset. A lone valid byte shifts the phase of every node, and
only a ring reset puts it right.

For example, reading register 1 of engine 2 and then clearing the correction
enable of engine 3 takes these bytes:

====================  ===========  ===========  ===========  ===========
                      cycle 0      cycle 1      cycle 2      cycle 3
====================  ===========  ===========  ===========  ===========
ring_in_data          0x31         0x00         0xC1         0x00
ring_out_data (c+8)   0x71         0x01         0xF1         0x00
====================  ===========  ===========  ===========  ===========

Registers
---------

Engine node registers:

=======  ==========  =====  ==================================================
address  access      reset  contents
=======  ==========  =====  ==================================================
0        read        0x45   identifier
1        read,       0x01   bit 0: correction enable, other bits read 0
         write
2        read,       0x00   scratch
         write
3        read        0x00   bit 0: ``win_in_sob`` did not match word 0,
                            a start off word 0 or none on it (sticky)
4 to 6   read        0x00   the count that this engine sent on
                            ``win_out_count`` with the last received block
                            it drained, bits 7:0, 15:8 and 16
7 to 15  unused      0x00
=======  ==========  =====  ==================================================

Top node registers:

=======  ==========  =====  ==================================================
address  access      reset  contents
=======  ==========  =====  ==================================================
0        read        0x54   identifier
1        unused      0x00
2        read,       0x00   scratch
         write
3        read        0x00   framing error count, saturating at 255
4 to 15  unused      0x00
=======  ==========  =====  ==================================================

The read/write registers live in the ring domain and only a ring reset
returns them to their reset values. The status registers (engine registers
3 to 6, top register 3) hold core-domain values. A core reset clears them,
and so do the clears at the start and at the end of a BIST pass.

The correction enable reaches the engine's core domain through a two-flop
synchronizer and is tracked at all times. Status values reach the ring domain
as snapshots behind a toggle handshake, so a status read returns a value at
most ten ``ring_clk`` cycles (100 ns) old. After a core reset the snapshots
pause for 64 core cycles before they resume.

The count in registers 4 to 6 is the running total of engines 0 up to this
one, so engine k's own flips in a block are its count minus engine k-1's.

Test access port
================

The TAP follows IEEE 1149.1 for its state machine, ``tdi`` and ``tdo``, and
shifts every register least significant bit first. There is no
boundary-scan register, since the block's pins are internal to the DSP. The
differences from a stock TAP are these:

* ``tdo`` is 0, not high-impedance, outside the Shift-IR and Shift-DR states.
* ``trst_n`` resets the TAP asynchronously, also with ``tck`` stopped, and
  its release is synchronized to ``tck``.
* The maker code in IDCODE is left zero for the integrator to fill in.

The instruction register has 4 bits and captures ``0001``.

===========  ====  =============  ============================================
instruction  code  data register  contents
===========  ====  =============  ============================================
IDCODE       0001  32 bits        0x1F0EC001 (version 1, part 0xF0EC, maker
                                  code 0), selected after TAP reset
BIST_CTRL    1000  1 bit          run request, captures its own value
BIST_STATUS  1001  18 bits        memory BIST status, below
BYPASS       1111  1 bit          captures 0. Every unused code selects
                                  BYPASS.
===========  ====  =============  ============================================

BIST_STATUS:

======  ==========================================================
bits    contents
======  ==========================================================
0       busy, a pass is running
1       done, the last pass tested all six engines
2       fail, the pass found a failure
5:3     engine of the first failure (0 to 5)
9:6     bank of the first failure (0 to 11)
17:10   row of the first failure (0 to 255)
======  ==========================================================

Memory BIST
===========

A pass starts when the core domain sees the run request change from 0 to 1.
This happens at most five ``core_clk`` cycles after the falling edge of
``tck`` in the Update-DR state that sets the request, and ``dm_ready`` is low
from then on. The core side clears the engines and the framing, clears the
status and sets busy. The engines are tested one at a time, from 0 to 5,
each with March C- on its twelve banks in parallel, which takes 2,560 cycles
an engine. A complete pass holds ``dm_ready`` low for exactly 15,441
``core_clk`` cycles, counted from the edge on which it falls; the integration
notes (Duration) give the parts.

The pass continues after a failure, and the status keeps the first failure
in test order. Within one engine and one operation the lowest failing bank
is kept. Done is set when engine 5 finishes. The engines and the framing are
then cleared again, busy falls, ``dm_ready`` rises three cycles later and
the top hunts for a block start. The status stays until the next pass
starts, and the run request stays 1 until it is written 0.

A pass is aborted by writing the run request to 0, by a core reset, or by
anything that puts the TAP in Test-Logic-Reset (``trst_n``, or five cycles of
``tms`` high), because Test-Logic-Reset clears the run request. A tester must
therefore not pass through Test-Logic-Reset while a pass runs. An aborted
pass ends like a complete one, with busy cleared and done left 0, and
``dm_ready`` is high again at most 16 ``core_clk`` cycles after the run
request falls. The request is cleared at the falling edge of ``tck`` in
Update-DR or Test-Logic-Reset, or as ``trst_n`` falls. Fail and the failure
fields show what was found before the abort. A core reset also clears the
status as the TAP reads it, below.

For example, a single bit stuck at 1 in bank 7, row 0x35 of engine 2 fails
the first read of row 0x35 in the element ``up(r0,w1)``. After the pass
BIST_STATUS reads 0x0D5D6 (done, fail, engine 2, bank 7, row 0x35).

Busy and a valid flag reach the TAP through two-flop synchronizers on
``tck``. While busy reads 1, every other bit of BIST_STATUS reads 0. Done,
fail and the failure fields change only as a pass starts, when busy rises,
and while the core side is busy. A core reset leaves them as they are and
clears only the valid flag, which a pass's start sets. While the flag reads
0, every bit of BIST_STATUS reads 0. A capture therefore returns either the
whole result of the last pass or the whole cleared status, never a mix of
the two. Every capture five or more ``tck`` cycles after a core reset begins
reads 0.

Engine: ofec_engine
===================

Every engine port is registered at the engine's edge. The engines abut
through channels, and the top gives each engine port 60% of the period
outside it, which leaves 400 ps inside. Of the 600 ps outside, the
neighbour's register and the channel wire take 20% of the period each, and
20% is margin. The scan outputs are the exception. Each leaves a lockup
latch that opens on the falling edge, half a period after the other outputs
launch, so the engine keeps 60% of the period for them and leaves 40%
outside, which the channel wire and the next engine's scan input path
share.

=================  =====  =======  ==========================================
port               dir    width    meaning
=================  =====  =======  ==========================================
core_clk           in     1        core clock
core_rst_n         in     1        synchronous core reset, active low,
                                   sampled at each edge. A word taken
                                   with it low is not a step, and the
                                   first word taken with it high is one.
                                   The window outputs clear one edge
                                   after it is first sampled low.
win_in_valid       in     1        input word valid; each valid word is a step
win_in_sob         in     1        word 0 of a block (checked only)
win_in_data        in     64       16 four-bit values, lane l on bits 4l+3:4l
win_in_count       in     17       flip count, with the block's last word
win_out_valid      out    1        output word valid
win_out_sob        out    1        word 0 of a block
win_out_data       out    64       16 four-bit values
win_out_count      out    17       flip count, with the block's last word
ring_clk           in     1        ring clock
ring_rst_n         in     1        synchronous ring reset, active low,
                                   which acts one edge after it is
                                   sampled. The byte at the first edge
                                   with it low is still served, and the
                                   first byte accepted is the one at the
                                   second edge with it high.
ring_in_valid      in     1        ring byte valid
ring_in_data       in     8        ring byte
ring_out_valid     out    1        ring byte valid
ring_out_data      out    8        ring byte
bist_start         in     1        BIST request, a level held for the test
bist_done          out    1        high from the end of the test while
                                   bist_start is high
bist_fail          out    1        a failure was seen
bist_fail_bank     out    4        first failing bank
bist_fail_addr     out    8        first failing row
scan_en            in     1        scan shift enable
test_mode          in     1        scan test mode
scan_in            in     16       scan segment inputs
scan_out           out    16       scan segment outputs
=================  =====  =======  ==========================================

The window ports carry one word per step and have no ready, since an engine
accepts a word in every cycle in which ``win_in_valid`` is high. The count
ports are zero except on word 1023 of a block. An engine drains blocks that
it has not received with ``win_out_valid`` low, so the next engine takes no
step for them.

On the rising edge of ``bist_start`` the engine clears its failure record
and runs March C- on its banks. ``bist_done`` rises at the end of the test
and stays high while ``bist_start`` is high. ``bist_fail``,
``bist_fail_bank`` and ``bist_fail_addr`` are valid while ``bist_done`` is
high and hold until the next rising edge of ``bist_start``. Lowering
``bist_start`` before ``bist_done`` stops the test. The engine's window is
not usable after a test until the top clears it.

Resets
======

Each clock domain has its own reset, and a reset of one domain alone leaves
the other two running. Every reset is asserted asynchronously and released
through a two-flop synchronizer on its own clock, so the synchronized reset
ends at the second rising edge at which the reset input is high. The core
domain registers it once more before it reaches the window logic and the
engines, so its internal reset ends at the third such edge. That register
is cleared with the synchronizer, so the internal reset, too, starts as soon
as the reset input falls.

===========  ===============================  ================================
reset        seen at the ports while low      first cycles after release
===========  ===============================  ================================
core_rst_n   ``dm_ready`` low. The framer     ``dm_ready`` rises two cycles
             port may carry the stream's      after the internal reset ends,
             next words up to the third       at the fifth rising edge with
             rising edge after                ``core_rst_n`` high, so the
             ``core_rst_n`` falls, and then   first word is taken at the
             ``fr_valid``, ``fr_sob`` and     sixth. The top hunts for a
             ``fr_count_valid`` are low and   block start.
             ``fr_count`` is 0. The ring
             and the TAP work normally. A
             BIST pass is aborted.
ring_rst_n   ``ring_out_valid`` low,          The byte taken at the third
             ``ring_in`` ignored, packets in  rising edge with ``ring_rst_n``
             flight dropped. Ring registers   high is the first one accepted,
             return to their reset values,    and it is a header. Status
             and the engines' correction      reads may return 0 for the
             enables follow within three      first ten cycles.
             core cycles. Traffic goes on.
trst_n       TAP in Test-Logic-Reset with     The TAP follows ``tms`` from
             IDCODE selected, ``tdo`` 0, run  the third rising edge of
             request 0, which aborts a BIST   ``tck`` with ``trst_n`` high.
             pass. Works without ``tck``.
===========  ===============================  ================================

The core reset in cycles. ``core_rst_n`` is shown as sampled at each rising
edge and the other rows as they are after it.

==================  ====  ====  ====  ====  ====  ====  ====
rising edge         0     1     2     3     4     5     6
==================  ====  ====  ====  ====  ====  ====  ====
core_rst_n          0     1     1     1     1     1     1
synchronized reset  1     1     0     0     0     0     0
internal reset      1     1     1     0     0     0     0
dm_ready            0     0     0     0     0     1     1
==================  ====  ====  ====  ====  ====  ====  ====

With ``dm_valid`` high after edge 5, the first word is taken at edge 6. A
reset pulse shorter than one clock period still resets the whole core
domain, because the synchronizer's flops clear asynchronously. Counting the
first edge after such a pulse as edge 1, ``dm_ready`` is low after edges 1
to 4 and high after edge 5, and the framer port clears as in the table,
since the output stage takes every core reset two registers later. A
word whose handshake completes at the first edge with ``core_rst_n`` low is
dropped with the blocks in flight.

Conflicts and special cases
===========================

The table gives the outcome wherever two requests can meet on one register
or resource, or says that the order is free.

=================================  ===========================================
case                               outcome
=================================  ===========================================
ring write to the correction       The core copy follows the ring register
enable while the engine decodes    two core cycles later, three at most
                                   because the clocks are asynchronous. The
                                   update of each word uses the core copy as
                                   it stands three steps before the word is
                                   written back, and a word that takes the
                                   copy in that window may use either
                                   setting. A change made while no words
                                   enter takes effect from the words written
                                   back at the fourth step after they
                                   resume. For a bit-exact comparison the
                                   enable is changed in core reset or while
                                   no words enter.
ring read of a status register     The read returns a snapshot at most ten
while the core side updates it     ring cycles old. The three bytes of a flip
                                   count are separate reads and may come from
                                   different blocks, so read 4, 5, 6 and 4
                                   again, and repeat when register 4 changed.
a read and a write of one          Served in ring order. A read that follows
register on the ring               a write returns the written value.
ring packets addressed to a node   Served by the ring register as usual.
in core reset                      Writes are taken and the core copy
                                   follows when the reset ends. Status reads
                                   return the last snapshot or 0.
ring reset with packets in         Bytes inside the ring are dropped, so the
flight                             host may see a header without its data
                                   byte and must discard it.
BIST run request set while a pass  Ignored. A new pass needs the request
runs                               written 0, which aborts the running pass,
                                   and then 1. Two Update-DR states are at
                                   least three ``tck`` cycles apart, so the
                                   core side always sees the 0.
BIST started during traffic        Traffic is lost. ``dm_ready`` falls, the
                                   words and blocks in the pipeline are
                                   dropped, and a block that was leaving is
                                   cut short at the framer without its
                                   count. Up to the third rising edge after
                                   ``dm_ready`` falls the framer may still
                                   carry the stream's next words, but no
                                   BIST data reaches it.
BIST run request 1 when a core     Starts nothing. The request must be
reset ends                         written 0 and then 1.
core reset during a pass           The pass is aborted, the status is
                                   cleared (see `Memory BIST`_), and the run
                                   request stays 1.
``trst_n`` during a pass           The pass is aborted. The status shows the
                                   aborted pass.
core reset during traffic          All blocks in flight are lost, and a
                                   block that was leaving is cut short at the
                                   framer without its count.
traffic during a ring reset or a   Undisturbed, except that the correction
TAP reset                          enables return to 1 and that a TAP reset
                                   aborts a running BIST pass.
ring and TAP during a core reset   Undisturbed. A capture of BIST_STATUS
                                   returns the last pass's whole result or
                                   the cleared status.
block start at an unexpected word  See `Framing`_.
release of the three resets        The order is free. Each domain starts
                                   from its own reset values.
=================================  ===========================================
