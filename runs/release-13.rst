===============================================================
Rebuild 13: the BIST status crossing and the bist mode's paths
===============================================================

Two repairs went through one layout pass of both levels. The top's BIST
result is now kept through a core reset and read by the TAP behind a
synchronized valid flag (``rtl/ofec_bist_control.v``, ``rtl/ofec_tap.v``),
and the bist mode no longer holds the engine's BIST select registers
constant, so the paths that start each March test are timed at 1 GHz. Both
levels were built again from a clean build folder by the committed make
targets: the engine and its three ECO passes from a copy of the tree at the
content of commit ``f4b5488``, the top's flow on ``e16``'s views, and the
top's ECO and swap pass on ``eco-e16c``'s views (``553294f``).

Status read across a core reset
===============================

Before the change a core reset cleared done, fail and the failure fields at
a ``core_clk`` edge while busy was low, and the TAP captured them on ``tck``
qualified by busy alone. A reset that lands near the capture edge can give
any mix of old and cleared bits. The BIST fault bench now reads BIST_STATUS
with ``core_rst_n`` falling 0.9 ns before and 0.3 ns after the capture edge
and requires the same status both times:

=========================  ============================  ==========================
stuck cell                 RTL before the change         RTL after
=========================  ============================  ==========================
engine 2, bank 7, 0x35     fail: 00000 before, 0d5d6     pass (0d5d6 both times)
                           after
engine 0, bank 0, 0x00     fail: 00000 before, 00006     pass
                           after
engine 5, bank 11, 0xFF    fail: 00000 before, 3feee     pass
                           after
=========================  ============================  ==========================

Sign-off's lock, design, bench, coverage and mutants checks pass on the top
with the change (coverage 99.0% of lines and 98.6% of branches by the
design's own bench, mutants 30 of 30 and 17 of 20 in control logic, the
same two survivors as before).

BIST select registers in bist mode
==================================

``make engine-bist-paths`` times every path from the sequencer's issue
flag, the request register and the collars' access flag in bist mode, setup
at SS and hold at FF on sign-off's parasitics. With the registers held as
the bist mode held them before, the check finds no timed path and fails
(``make engine-bist-paths-break``).

========  =========  ===============  ==============  ===============  ==============
register  endpoints  ``e16`` setup    ``e16`` hold    release setup    release hold
========  =========  ===============  ==============  ===============  ==============
issue     904        +65.8 ps         +29.5 ps        +73.1 ps         +26.9 ps
request   941        +44.1 ps         +38.4 ps        +49.2 ps         +40.4 ps
access    134        +260.8 ps        +11.9 ps        +262.3 ps        +6.1 ps
========  =========  ===============  ==============  ===============  ==============

The ECO passes 1 and 2 time func as before; pass 3 swaps threshold voltages
in bist, which holds no register and so times every func path as well.

Layout
======

======================  ==========================================================
run                     what it is
======================  ==========================================================
``e16``                 the engine's flow to GDS (8 threads), as ``e15``
``eco-e16a``            ECO pass 1 on ``e16`` (7 threads), as ``eco-e15h``
``eco-e16b``            ECO pass 2 on ``eco-e16a`` (6 threads), as ``eco-e15j``
``eco-e16c``            pass 3, threshold-voltage swaps timed in bist (2 threads)
``route-t13``           the top's flow to detailed route on ``e16``'s views
``eco-t13``             the top's ECO on ``route-t13`` with ``eco-e16c``'s views
``eco-t13v``            swap pass on ``eco-t13``, timed on sign-off's parasitics
``flat-t13``            flat timing of ``eco-t13v`` with six ``eco-e16c``
======================  ==========================================================

The engine repeats its earlier chain exactly: ``e16`` closes at +5.85 ps of
setup in the flow's own final report, pass 1 leaves -18.46 ps of hold at FF
as ``eco-e15h`` did, and pass 3 starts at setup -8.34 ps and hold +0.05 ps
(in bist, on sign-off's parasitics) and swaps the same 12 cells to +8.45 and
+3.05 ps. Sign-off of ``eco-e16c`` (``-j 6 --record``) gives SIGNOFF PASS
with 28 checks: setup +8.4 ps at SS and hold +2.35 ps at FF in every mode,
IR drop 0.428%, as for ``eco-e15k``. With three registers fewer held in bist,
sign-off counts 16 exceptions instead of 19 and 48,805 timed endpoints
instead of 48,787.

The top's ECO (``eco-t13``) added 177 cells, resized 28 and moved 144. Its
own closing reading was not met, and on sign-off's parasitics the swap pass
read -9.0 ps of setup at SS on ``u_framing_status.settle_count[1]``, a strip
path through three wire buffers. Swapping ``wire2823`` and ``wire2822`` to
SLVT gave +14.0 ps, and one NAND2 on a clock-gate enable went from 1.5 to
9.1 ps. No hold endpoint in func fell under 6 ps. Sign-off of ``eco-t13v``
(``-j 10 --record``, every check, drc on 437 of 2,184 windows) gives SIGNOFF
PASS with 29 checks: setup +5.2 ps at SS, hold +4.9 ps at FF in the scan
modes and +9.0 ps in func and bist, worst clock pin slew 39.9 ps, port skew
54.9 ps, IR drop 0.426%, and ``levels`` reads the engine's pass. The
first pass ``eco-t13`` was not read by sign-off in full (its run was stopped
once the swap pass had its parasitics).

========================================  ==============  ==============
own check (``make top-targets``)          ``eco-t10``     ``eco-t13v``
========================================  ==============  ==============
SLVT share                                5.5%            5.7%
hold buffers, share of the top's cells    11.14%          10.68%
scan chains                               2,118 to 2,119  2,118 to 2,119
scan wiring, block                        6.14%           6.16%
channels                                  9.72 um         9.72 um
========================================  ==============  ==============

Flat timing (``flat-t13``, 701 s):

=============  ============  ============  ============  =============
mode           setup SS      hold SS       hold FF       core skew SS/FF
=============  ============  ============  ============  =============
func           -16.9 ps      +23.6 ps      +6.6 ps       151.3 / 120.5
bist           -16.9 ps      +23.6 ps      +6.1 ps       151.3 / 120.5
scan modes     +127.2 ps     +23.6 ps      +4.9 ps       151.3 / 120.5
=============  ============  ============  ============  =============

The setup miss was the core reset into engine 5: the top's path to the
engine's ``core_rst_n`` pin, then the engine's own input registers
(``step``, ``window_reset_n``, ``core_reset_n``). On the views the top read
this pin as met (+5.2 ps on the ECO's result before the swap pass).

Derates in the engine's views
=============================

``write_timing_model`` leaves the constraints' derates out. The top derates
a view's delay arcs as it does any cell, but not its setup and hold checks,
so the engine's inner clock and data paths behind each input lost their 5%
derate at the top. On ``eco-e16c`` at SS, with the view's 30 ps input slew
and no port drivers, the setup check of ``core_rst_n`` reads -154.8 ps in
the view, which is exactly the underated paths (slack 524.8 ps against
495.8 ps with the derates), and -125.8 ps with them. The views now take the
difference into every input check (``flow/common/view_derate.tcl``, in the
engine's abstract step and the block's hand-off views): 444 checks on 111
inputs, by up to 32.7 ps at SS, 24.1 ps at TT and 19.3 ps at FF.

The release's swap pass ran again on the ECO's sign-off parasitics with the
rewritten views (``eco-t13w``). It read ``u_engine_5/core_rst_n`` at
-23.8 ps and swapped five cells on that path (two wire buffers and a
placement buffer to SLVT, one inverter from RVT to SLVT) to +10.2 ps, and
the same three cells as ``eco-t13v`` elsewhere: 8 swaps, no cell added or
moved. No hold endpoint fell under 6 ps. The scan chains are unchanged.

========================================  ==============  ==============
figure                                    ``eco-t13v``    ``eco-t13w``
========================================  ==============  ==============
sign-off setup, SS (views)                +5.2 ps         +9.1 ps
sign-off hold, FF (views)                 +4.9 ps         +4.9 ps
flat setup, SS, func and bist             -16.9 ps        +9.1 ps
flat hold, FF                             +4.9 ps         +4.9 ps
flat core skew, SS / FF                   151.3 / 120.5   151.3 / 120.5
========================================  ==============  ==============

Sign-off of ``eco-t13w`` (``-j 10 --record``, every check, drc on 437 of
2,184 windows) gives SIGNOFF PASS with 29 checks: setup +9.1 ps at SS in
func and bist, hold +4.9 ps at FF in the scan modes and +9.0 ps in func and
bist, IR drop 2.98 mV (0.426%), and ``levels`` reads the engine's pass.

Flat timing of ``eco-t13w`` with six ``eco-e16c`` (``flat-t13w``) now meets
setup and hold in every mode and corner. Its worst setup path is the top's
clock-gate enable ``_3828_/ENA`` (+9.1 ps), the same endpoint and slack as
the swap pass read on the views, and the worst inside an engine is
``u_engine_3/_55518_/ENA`` (+13.2 ps). Every session still fails on the
core-domain skew.

``eco-t13w`` was the top's release until the ECO ran again with surplus hold
buffers taken out (``top-t14.rst``, release ``eco-t14v``).

Not run or not met
==================

- Flat core-domain skew, the top's hold buffers and the scan wiring, as in
  the pending list.
- The top's sign-off times bist with the engine's views, which are written in
  func. The BIST boundary paths (``bist_start`` into the request register,
  ``bist_done`` and ``bist_fail`` from the sequencer) are in those views, and
  the engine's own sign-off and ``make engine-bist-paths`` time the inside.
- The fault bench runs in sign-off's coverage and mutants checks, not in its
  bench check. The demonstration that it fails on the earlier RTL was run
  once by hand with Verilator on a copy of the tree; it is not a make target.
- ``make signoff`` was not run end to end as one command.
