=================
Engine route e12
=================

Run ``e12`` routes the engine again with the tree finish and repair
settings of commit ``9c496c6``, on 8 threads (``make engine-final``), from
``e11``'s synthesis and floorplan, which that commit's flow makes alike.
Its views come from the abstract step of ``bfb0bb9``. It was judged by
``signoff run signoff/ofec_engine.toml -j 6`` and the own checks. The top
of this pass (``route-t6``) stays on ``e11``; ``e12`` is the engine for the
next top.

Causes and fixes
================

``e11`` missed setup by 33.9 ps at SS on the enable of clock gate
``_55513_``: an AO21x1 drove 20 fF over 16 um and slewed 310 ps, and the
gate's setup time grew to 104 ps with it. Global routing had read -2.1 ps
on that family of paths, because the flow repaired slew to 256 ps (a 20%
margin under the 320 ps limit) on estimates that the routed wires then
exceeded. The margin is now 40% (192 ps).

``e11``'s far-register rule had put one split buffer at the centroid of
two far sinks on either side of a leaf, 61 um from collar 8's compare
register (277 ps of clock slew at TT). The far sinks of a leaf are now
grouped by place first (a group takes every far sink within 12 um of the
farthest one), and each group gets its own buffer: 17 split buffers
serving 1 to 11 sinks, against 6 in ``e11``.

A bank whose nearest tree net would clock it early by more than half a
delay step now gets delay buffers beside it. None needed them in ``e12``:
every bank's net was within 6 ps of its target or late, and bank 11 was
again late by 67 ps (its nearest net is the root).

Stages
======

==========================  ==============================  ==============================
stage                       ``e11``                         ``e12``
==========================  ==============================  ==============================
tree finish, hold start     -109.2 ps, 4,145 endpoints      -95.7 ps, 3,921 endpoints
global route, slew repair   not recorded                    714 nets, 1,291 buffers
global route, setup         -2.07 ps after repair           -70.0 ps before repair, +2.78
                                                            after
global route, hold repair   -88.2 ps start, 960 buffers,    -84.3 ps start, 971 buffers,
                            stopped at -1.1 ps (RSZ-0064)   stopped at -23.2 ps at
                                                            ``in_data[39]`` (RSZ-0064)
detailed route              0 violations, 1 h 49 min        0 violations, 1 h 55 min
==========================  ==============================  ==============================

Register clock arrivals (flops, from the clock port, as the views' step
reads them):

======  ==============================  ==============================
corner  ``e11``                         ``e12``
======  ==============================  ==============================
SS      357 to 584 ps, mean 388 ps      358 to 558 ps, mean 393 ps
FF      218 to 415 ps, mean 212 ps      220 to 395 ps, mean 214 ps
        (early mean)                    (early mean)
======  ==============================  ==============================

The spread is still about 200 ps at SS against the plan's 50 ps. The late
end is collar 8's compare register, which the tree finish clocks 40 ps
after its read registers on purpose, behind a buffer far from its leaf.

Results
=======

The sign-off run (``signoff run signoff/ofec_engine.toml -j 6``) against
``e11``'s:

============================  ==============================  ==============================
check or target               ``e11``                         ``e12``
============================  ==============================  ==============================
setup at SS, func and bist    -33.9 ps, 6 endpoints, enable   met
                              of clock gate ``_55513_``
hold at SS / TT / FF          +11.8 / +11.9 / +0.9 ps         -6.9 / -1.0 / -41.0 ps
port registers over 50 ps     11 of 196, 70.3 ps              1 of 196, 123.6 ps
                                                              (``in_data[39]``)
clock pins over 60 ps at TT   27, worst 277.1 ps              5, worst 240.8 ps (the same
                                                              register's clock pin)
pins over 320 ps slew,        20 / 4 / 0, worst 0.344 ns      14 / 10 / 10, worst 0.628 ns
SS / TT / FF
static drop, VDD / VSS        0.519% / 0.589%                 0.667% / 0.706% (limit 0.6%)
lvs, equiv, rtl, crossings,   pass                            pass
grid, routing, macros,
power, coverage, gatesim
drc                           pass, 67 of 333 windows         pass, 67 of 333 windows
============================  ==============================  ==============================

Lines from the run::

    fail hold/func/FF: -0.040959 ns (at least 0), win_in_data[39] to in_data[39]$_DFF_P_/D; 8 of 12071 endpoints miss, by 0.05855 ns in all
    fail hold/func/SS: -0.006902 ns (at least 0), collars[0].collar.bank.macro/rd_out[35] to collars[0].collar.read_data[35]$_DFFE_PP_/D; 28 of 12071 endpoints miss, by 0.07848 ns in all
    fail port_skew/func/SS/core_clk: 0.12356 ns (at most 0.05), in_data[39]$_DFF_P_/CLK at 0.5244, mean 0.4008; 1 of 196 port registers over
    fail slew/func/TT: 240.8 ps (at most 60), in_data[39]$_DFF_P_/CLK; 5 of 5618 pins over
    fail slew/func/SS: 14 pins over; worst _37693_/A 0.6277 ns (at most 0.32), _38494_/A 0.6276 ns (at most 0.32)
    fail drop/VDD: 0.66657 % (at most 0.6), 4.67 mV at clkbuf_leaf_5_core_clk (242.136, 45.09)
    fail drop/VSS: 0.70557 % (at most 0.6), 4.94 mV at clock_bank_26156 (182.034, 45.36)

The run printed SIGNOFF FAIL, because the pending list at its start held
``e11``'s rows, which carried no ir row; on the committed list, which adds
``e12``'s drop, the verdict is OPEN.

Own checks (``scripts/layout_targets.tcl`` on ``6_final``): utilization
49.0% (39,976 cells of 5,575 um2, taps 92 um2, banks 8,427 um2 in a core
of 28,742 um2); SLVT 11.9%; hold buffers 7.89%, 4,755 buffers (pass;
``e11`` 9.17%), of which 2,745 on scan inputs, 1,025 ahead of logic
inputs, 378 ahead of register data inputs, 373 ahead of bank inputs and
234 behind block input ports; chains 347 to 348 cells; scan wiring 5.10%
(fail; ``e11`` 4.90%).

What it leaves
==============

- Setup now meets: the wider slew margin took the clock-gate enable.
- Hold got worse at the port register ``in_data[39]``, whose leaf is
  late: global routing's repair stopped 23 ps short there, and sign-off
  reads -41 ps at FF. The register lies at the end of a long level-2
  wire, which the port balance cannot bring earlier (it only delays early
  port registers).
- Two pins of one net (``net4351``, a BUFx5 with six loads) slew 628 ps,
  which the margin did not prevent.
- The register spread and the compare registers are the next work, with
  the scan order within clock leaves (``scan_order.tcl``, committed after
  this run) and the collars placed beside their banks.
