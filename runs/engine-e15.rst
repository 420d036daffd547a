=====================================
Engine e15: clock gates left in place
=====================================

Run ``e15`` builds the engine from synthesis to GDS with the flow of commit
``66abbeb`` (``make engine-final``, 8 threads, then ``signoff run
signoff/ofec_engine.toml -j 8``, every check). It is ``e14``'s tree finish
(``runs/engine-e14.rst``) with one change: the step that spreads crowded
clock drivers beside the VDD straps no longer moves clock gates, and counts
them only as neighbours, since in ``e14`` a gate moved 5 um from its enable
logic missed setup by 8.6 ps. Unlike ``e14``, which reused ``e12``'s
placement, ``e15`` is placed afresh.

Tree finish (``4_2_cts_finish.log``): 38 repeaters, 11 split leaves, 12
compare registers, 56 far sinks moved, 18 early port registers delayed, 79
drivers moved, 287 crowded drivers spread; port registers at SS on
estimates 418.5 to 466.3 ps against a register mean of 428.0 ps, with 51
late ones that the step does not move.

Global route and detailed route
===============================

===============================  ==============  ==============  ==============
figure                           ``e12``         ``e14``         ``e15``
===============================  ==============  ==============  ==============
setup at global route            +2.78 ps        n/k             -4.34 ps
hold at repair start             710 endpoints   629 endpoints,  591 endpoints,
                                                 -78.5 ps        -70.2 ps,
                                                                 -2,450.5 ps
hold buffers inserted            971             648             933
overflow                         0               0               0
detailed route violations        0               0               0
detailed route time, 8 threads   n/k             n/k             1 h 44 min
===============================  ==============  ==============  ==============

Hold repair spent about 600 of its 690 iterations on the scan input of the
port register ``in_data[1]`` (-46.2 ps) before it moved on.

Sign-off
========

``SIGNOFF OPEN ofec_engine``: 24 checks pass (lock, design, size,
structure, placement, equiv, crossings, lvs, bench, grid, coverage,
parasitics, corners, routing, power, macros, gatesim, constrained,
exceptions, sdc, rtl, drc, mutants, goals); open are slack, clocks,
electrical, ir and record. The drc ran on 67 of the die's 333 windows, as
the command draws them.

=================================  ==============================  ==============================
check                              ``e12``                         ``e15``
=================================  ==============================  ==============================
setup, SS                          met                             met (+9.5 ps)
hold, FF                           -41.0 ps, 8 endpoints           -14.7 ps, 90 endpoints, 0.514 ns
                                   (``in_data[39]``)               in all (``win_in_data[4]`` to
                                                                   ``in_data[4]``)
hold, SS / TT                      -6.9 ps / -1.0 ps               met / met
port registers over 50 ps          1 of 196, 123.6 ps              11 of 196, 80.6 ps at SS
                                                                   (``in_data[8]``, 487.2 ps
                                                                   against a mean of 406.6)
clock pins over 60 ps, TT          5, 240.8 ps                     11, 99.8 ps
                                                                   (``collars[5]`` read data)
pins over 320 ps slew              14 at SS, 0.628 ns              6 at every corner, 0.536 ns at
                                                                   SS (``_45676_/B``)
static drop, VDD / VSS             0.667% / 0.706%                 met / 0.661% (4.63 mV at
                                                                   ``hold11506``)
drc                                pass                            pass
=================================  ==============================  ==============================

The hold miss at FF is the input port budget against a late port register:
``win_in_data[4]`` arrives at 231.8 ps through four hold buffers to 338.2
ps, and ``in_data[4]`` is clocked at 347.6 ps, 99 ps after the registers'
mean at FF (248.6 ps). The tree finish only delays early port registers;
the 51 late ones stay late, and routing moved 11 of them over the 50 ps
limit. The other nine hold reports end at four banks' inputs and at the
ring node's registers.

Own checks (``make engine-targets`` on ``e15``): utilization 48.8%, SLVT
12.1% of cells, hold buffers 6.72% of cell area (3,918 buffers, 370.6 um2:
1,908 on logic inputs, 422 on bank inputs, 31 on register data inputs),
16 chains of 347 to 348 cells (spread 0.29%), pass; scan wiring 5.40%
(24,006 um in 444,701 um: shift nets 4,831, added to shared nets 11,042,
scan_en and test_mode 8,132), fail.

What it leaves
==============

``e15`` meets setup, the VDD drop and drc, and is better than ``e12`` on
hold, slew, the VSS drop and the worst clock pin, but misses port skew on 11
registers (80.6 ps) where ``e12`` missed on one (123.6 ps). Next in the tree
finish: bring the late port registers to the mean (a nearer or earlier
leaf), which is also the FF hold miss, and size the clock pins' leaves. The
top has not been laid out on ``e15``'s views yet: ``make engine-abstract
ENGINE_ABSTRACT_SOURCE=6_final`` wrote them (SS, TT and FF, one run each),
and the top's flow and ECO on them are the next runs.

The routed engine is ``runs/ofec_engine_routed_e15.png``.

Rebuild and register arrivals
=============================

On a new machine the engine was built again from synthesis with the flow
of commit ``0aaf9b4`` (``make engine-final``, 8 threads), whose engine
steps are those of ``66abbeb``. It repeated ``e15``: the tree finish gave
the same edits (38 repeaters, 11 split leaves, 18 early port registers
delayed, register mean 428.0 ps on estimates) and global route the same
hold repair (591 endpoints, 933 buffers). The sign-off figures above
therefore stand for the rebuilt database, which was not signed off again.

``make engine-clock-arrivals`` reads the registers' clock arrivals (banks
apart) with the flow's SPEF of ``6_final`` and the platform's wire model
(late at SS and TT, early at FF). Sign-off extracts on its own and took
its SS mean as 406.6 ps, so the two differ by a few tens of ps in level;
the spread is the figure that counts.

======  ==========  ===============  ===========  ====================  ==================
corner  mean (ps)   range (ps)       spread (ps)  within a 50 ps band   banks from mean
======  ==========  ===============  ===========  ====================  ==================
SS      437.5       395.5 to 540.3   144.8        3,921 of 5,555 (71%)  -44.6 to +20.9
TT      327.9       291.2 to 420.3   129.1        4,359 of 5,555 (78%)  -26.0 to +27.5
FF      230.4       201.4 to 307.1   105.8        4,624 of 5,555 (83%)  -13.6 to +32.5
======  ==========  ===============  ===========  ====================  ==================

The latest registers are the collars' compare registers (delayed on
purpose, up to +102.8 ps at SS), collar 5's read registers on two split
buffers (+90.6 ps) and the input registers ``in_data[0]`` to
``in_data[10]`` on one leaf, ``clkbuf_leaf_37_core_clk_regs`` (+81.5 ps at
SS, +74 ps at FF). That leaf stands 28 ps of wire beyond a repeater that
the tree finish placed 31 ps of wire from its driver
(``clkbuf_2_2__f_core_clk_regs``): a stage (35 ps) and about 60 ps of wire
between that net's driver and the leaf; the earliest registers (-42 ps) are the Chase
magnitude registers on ``clkbuf_leaf_24__28834_``.

The placement estimate, which the tree finish works on, reads the tree far
early: on ``4_cts`` the same report gives an SS mean of 327.5 ps and a
spread of 103.3 ps (99% of the registers within the band), and the banks
26.9 to 100.9 ps ahead of the mean. Routed, the mean moved 110 ps later,
the spread grew by 41 ps and the banks' lead fell to between 44.6 ps ahead
and 20.9 ps behind. The tree finish's choices (repeaters, leads, port
delays) rest on that estimate, which is why its late leaves came out
later still; judging them on global-route parasitics is the next step for
the tree finish.
