=======================
Ports and registers
=======================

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

Engine: ofec_engine
===================

Every engine port is registered at the engine's edge.

=================  =====  =======  ==========================================
port               dir    width    meaning
=================  =====  =======  ==========================================
core_clk           in     1        core clock
core_rst_n         in     1        synchronous core reset, active low
win_in_valid       in     1        input word valid; each valid word is a step
win_in_sob         in     1        word 0 of a block (checked only)
win_in_data        in     64       16 four-bit values, lane l on bits 4l+3:4l
win_in_count       in     17       flip count, with the block's last word
win_out_valid      out    1        output word valid
win_out_sob        out    1        word 0 of a block
win_out_data       out    64       16 four-bit values
win_out_count      out    17       flip count, with the block's last word
ring_clk           in     1        ring clock
ring_rst_n         in     1        synchronous ring reset, active low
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
