===============================
Engine banks on the clock tree
===============================

The flat core-domain skew (417.7 ps at SS in ``flat-t6``, against 100 ps) is
mostly the engine's own: its banks are clocked far ahead of its registers.
This record gives the arrivals of ``e12``, the cause, and the tree-finish
change judged at global route in trial ``e13g``, which no routed run has used
yet.

Arrivals of ``e12``
===================

Rising arrivals at SS from the clock port, with sign-off's parasitics of
``e12`` (func mode, OCV derates, the clock port's own latency left out):

=======================  ===========================================
sinks                    arrival
=======================  ===========================================
5,571 flops              398 to 598 ps; 1% at 401, median 431, 99% at 482
12 banks                 225 to 355 ps
=======================  ===========================================

The flops' body spreads 81 ps between the 1% and 99% points; the tail above
482 ps is the collars' compare registers (delayed by 40 ps on purpose for the
BIST compare's setup) and ``in_data[39]``. The banks lead the flops' median by
76 to 206 ps, where the tree finish aimed at 80 ps (60 ps of lead and a
20 ps buffer).

That lead costs on both sides of the banks:

- Read data: the paths from a bank to its collar's read registers have
  487 ps of setup slack at SS, and hold repair has put delay on each of them
  (a 294 ps HB4xp67 on ``collars[5].collar.read_data[51]``).
- Write side: the address of bank 11, which is clocked from the root net, has
  13 ps of setup slack at SS.

Cause
=====

The tree finish chooses, for each bank, the tree net whose driver's arrival
plus 2 ps a micron of wire comes nearest the bank's target. That rate is a
leaf's loaded wire; the bank gets a buffer beside the chosen net's driver,
which drives the wire to the bank quickly. Far nets therefore looked late
enough when they were not: banks 1 and 11 hung on the root net, clocked about
200 ps early at the tree step. Its delay-buffer rule used the same estimate
and added none. The two bank buffers on the root also stand beside the root
buffer at (182.0, 45.1) um, which is the engine's worst VSS drop
(``runs/post-route-eco.rst``).

Change, trial ``e13g``
======================

``flow/ofec_engine/cts_finish.tcl`` (settings in ``flow/ofec_engine/config.mk``):

- the net is chosen with 0.5 ps a micron of buffered wire;
- a second buffer stands over each bank's clock pin, so the pin sees a short
  wire (bank pins slewed 100 to 480 ps at SS in ``e12``);
- once every other clock edit stands, each bank's arrival is measured, and
  delay buffers ahead of its last buffer take up what is left;
- the lead is 30 ps instead of 60 ps.

Trial ``e13g`` ran the tree and global route from ``e12``'s placement on one
thread, with the flow of the commit that adds this record. Arrivals on
placement estimates at the same stage, read alike for both:

============================  ==========================  ==========================
figure                        ``e12`` (global route)      ``e13g``
============================  ==========================  ==========================
flops, 1% / median / 99%      311 / 327 / 351 ps          308 / 323 / 350 ps
banks                         72 to 273 ps                227 to 301 ps
banks' lead on the median     54 to 255 ps                22 to 96 ps
flops and banks, whole range  334 ps                      179 ps
hold at repair start          710 endpoints, -6,390 ps    485 endpoints, -2,211 ps
                              in all                      in all
hold buffers at global route  971                         820
setup after repair            +2.78 ps                    +1.80 ps
============================  ==========================  ==========================

Both runs stop hold repair at ``in_data[39]`` (-23.2 and -101.3 ps), the
late port register whose leaf lies 60 um away; the post-route ECO moves that
register onto a port register's net nearby, and the tree finish does not yet.

The tree finish's own estimate (its SDC before the port budgets) put the
banks within 25 ps of their target, where the reading above puts them 22 to
96 ps ahead of the median; the reading above is the one that matched sign-off
on ``e12``.

What it leaves
==============

- The engine's range is still 179 ps on estimates, against the plan's 50 ps
  for an engine's tree: the compare registers' 40 ps delay, the late port
  register and the banks' remaining lead. Flat skew of 100 ps needs all three.
- The trial is judged at global route only; the change is not yet routed or
  signed off.
