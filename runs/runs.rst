====
Runs
====

Each run that decided something has a short record beside this table:
synthesis-test-patterns.rst (``syn-e16``, ``syn-e8``), placement.rst
(``place-e8``, ``syn-t1``, ``place-t1``), engine-route-first.rst
(``route-e8``), engine-clock-tree.rst (``cts-t1``, ``cts-t2``, ``ir-t1``,
``route-e9``), own-checks.rst (``own-p1``, ``grt-t2``), top-route.rst
(``route-t1``, ``flat-t1``, ``flat-t2``), engine-eco.rst (``eco-e9``),
top-rebuild.rst (``route-t2``, ``route-t3``, ``flat-t3``), engine-e10.rst
(``e10``), top-t4.rst (``route-t4``, ``flat-t4``), engine-e11.rst (``e11``), top-t5.rst
(``route-t5``, ``flat-t5``), engine-e12.rst (``e12``), top-t6.rst
(``route-t6``, ``flat-t6``), post-route-eco.rst (``eco-e12a``, ``eco-t6a``,
``eco-e12b``, ``eco-t6b``), engine-clock-banks.rst (``e13g``), engine-e14.rst (``e14``), engine-e15.rst (``e15``),
engine-eco-e15.rst (``eco-e15a`` to ``eco-e15k``), top-t7.rst (``route-t7a``,
``route-t7``, ``flat-t7``, ``eco-t7``), top-t8.rst (``route-t8``, ``eco-t8``, ``flat-t8``), top-t9.rst (``eco-t9``, ``flat-t9``), top-t10.rst (``eco-t10``, ``flat-t10``, ``eco-t11``, ``eco-t12``), release-13.rst (``e16``, ``eco-e16a`` to ``eco-e16c``, ``route-t13``, ``eco-t13``, ``eco-t13v``, ``flat-t13``, ``eco-t13w``, ``flat-t13w``), top-t14.rst (``eco-t14``, ``eco-t14v``, ``flat-t14``),
top-inserted.rst and mutants.rst (``bench-c1``).
Figures at placement are the flow's own, at SS with OCV derates and ideal
clocks. The overflow at placement is that of a trial global route.

=========  ============  ============  ======  ======  =============  =========  =======  ==============================  =======
run        level         stage         WNS ps  TNS ps  hold ps        overflow   DRC      area                            commit
=========  ============  ============  ======  ======  =============  =========  =======  ==============================  =======
syn-e16    ofec_engine   synthesis     n/a     n/a     n/a            n/a        n/a      42,190 cells, 13,371 um2        (*)
syn-e8     ofec_engine   synthesis     n/a     n/a     n/a            n/a        n/a      32,459 cells, 12,354 um2        a289128
place-e8   ofec_engine   placement     +107    0       not run        0 (trial)  not run  core 362.1 x 81.0 um, 44.6%     1a80601
syn-t1     ofec_decoder  synthesis     n/a     n/a     n/a            n/a        n/a      2,375 cells, 355 um2 own logic  1a80601
place-t1   ofec_decoder  placement     -4.2    -26.6   not run        0 (trial)  not run  die 402.7 x 574.0 um            1a80601
route-e8   ofec_engine   GDS           -94     -200    -6.2 (FF)      0          0        47.85%, 10.5% hold buffers      50fad8f
cts-t1     ofec_engine   clock tree    n/a     n/a     n/a            n/a        n/a      regs 301 to 484 ps at SS        6d61fae
cts-t2     ofec_engine   clock tree    -1.6    -1.6    -7.1           n/a        n/a      regs 335 to 440 ps at SS        65709a1
ir-t1      ofec_engine   placement     n/a     n/a     n/a            n/a        n/a      7.1 / 3.5 mV (5.4 / 2.7 um)     6d61fae
own-p1     both          placement     n/a     n/a     n/a            n/a        n/a      own checks, own-checks.rst      803d4fb
grt-t2     ofec_decoder  global route  -10.9   -16.7   +10.0          0          n/a      1,429 hold buffers, 13%         6c75cea
route-e9   ofec_engine   global route  +0.8    0       +10.0          0          n/a      hold repair at GRT: 309 cells   5ceb0fd
route-e9   ofec_engine   GDS           -37.2   -59.1   see sign-off   0          0        47.3%, 6.25% hold buffers       5ceb0fd
eco-e9     ofec_engine   GDS           -110.7  -153.5  -27.7 (FF)     0          0        47.9%, 9.18% hold buffers       f485dd8
route-t1   ofec_decoder  global route  +1.96   0       +10.0          0          n/a      119 hold buffers at GRT         e6918ed
route-t1   ofec_decoder  GDS           -88.1   -954.8  -13.4 (scan)   0          open     12.2% hold buffers              e6918ed
flat-t1    both          GDS           -285.6  -10914  -69.5 (scan)   n/a        n/a      skew 277.1 ps SS, 202.4 FF      e6918ed
flat-t2    both          GDS           -88.1   -1142   -69.5 (scan)   n/a        n/a      SI pins excepted in flat too    (**)
route-t2   ofec_decoder  global route  +10.2   0       +10.0          0          n/a      114 hold buffers at GRT         (c)
route-t2   ofec_decoder  GDS           met     0       met            0          not run  sign-off stopped in drc         (c)
route-t3   ofec_decoder  global route  +8.5    0       not kept       0          n/a      report kept, log lost (d)       3ef22ee
route-t3   ofec_decoder  GDS           met     0       -0.55 (FF)     0          0        11.8% hold buffers              3ef22ee
flat-t3    both          GDS           -33.5   -204.0  -0.5 (FF)      n/a        n/a      skew 287.3 ps SS, 203.3 FF      3ef22ee
e10        ofec_engine   global route  -4.26   -8.37   -40.6          0          n/a      hold repair stopped (RSZ-0064)  ba45413
e10        ofec_engine   GDS           -7.2    -14.0   -28.9 (FF)     0          0        48.0%, 7.46% hold buffers       ba45413
route-t4   ofec_decoder  global route  +21.1   0       not kept       0          n/a      on the views of e10             (e)
route-t4   ofec_decoder  GDS           met     0       -10.7 (FF)     0          0        12.28% hold buffers             (e)
flat-t4    both          GDS           -2.2    n/k     -27.4 (scan)   n/a        n/a      skew 300.6 ps SS, 213.2 FF      (e)
e11        ofec_engine   global route  -2.07   -2.29   -1.1           0          n/a      960 hold buffers at GRT         (f)
e11        ofec_engine   GDS           -33.9   -80.1   +0.9 (FF)      0          0        48.7%, 9.17% hold buffers       (f)
route-t5   ofec_decoder  global route  +5.91   0       +10.0          0          n/a      1,526 hold buffers, e11 views   (f)
route-t5   ofec_decoder  GDS           -2.6    -2.6    -0.8 (scan)    0          0        13.70% hold buffers             (f)
flat-t5    both          GDS           -91.0   -818.3  -71.8 (SS)     n/a        n/a      skew 415.1 ps SS, 288.4 FF      (f)
e12        ofec_engine   global route  +2.78   0       -23.2          0          n/a      971 hold buffers at GRT         (g)
e12        ofec_engine   GDS           met     0       -41.0 (FF)     0          0        49.0%, 7.89% hold buffers       (g)
route-t6   ofec_decoder  global route  +13.6   0       +9.9           0          n/a      51 hold buffers, e11 views      (h)
route-t6   ofec_decoder  GDS           -5.3    -5.3    -0.7 (FF)      0          0        10.30% hold buffers             (h)
flat-t6    both          GDS           -28.8   -344.6  -4.7 (FF)      n/a        n/a      skew 417.7 ps SS, 288.9 FF      (h)
eco-e12a   ofec_engine   GDS           -6.2    -6.2    -18.8 (FF)     0          0        patches lost, routing fails     (i)
eco-t6a    ofec_decoder  GDS           met     0       -9.5 (scan)    0          0        patches lost, routing fails     (i)
eco-e12b   ofec_engine   GDS           -125.7  -174.4  -18.6 (FF)     0          0        49.3%, 8.62% hold buffers       6ec07f3
eco-t6b    ofec_decoder  GDS           +9.3    0       -1.9 (scan)    0          0        10.88% hold buffers             6ec07f3
flat-t6b   both          GDS           -1.2    -1.2    -15.3 (FF)     n/a        n/a      skew 361.2 ps SS, 235.4 FF      d511826
e13g       ofec_engine   global route  +1.80   0       -101.3         0          n/a      820 hold buffers at GRT         fe69587
e14        ofec_engine   global route  n/k     n/k     -78.5 (start)  0          n/a      648 hold buffers at GRT         (j)
e14        ofec_engine   GDS           -8.6    -8.6    -17.8 (FF)     0          0        48.8%, 6.69% hold buffers       (j)
e15        ofec_engine   global route  -4.34   -4.34   -70.2 (start)  0          n/a      933 hold buffers at GRT         66abbeb
e15        ofec_engine   GDS           +9.5    0       -14.7 (FF)     0          0        48.8%, 6.72% hold buffers       66abbeb
eco-e15a   ofec_engine   GDS           -32.6   -34.6   -39.8 (FF)     0          0        VSS drop met, 17 slew pins      ec75010
eco-e15b   ofec_engine   ECO           n/a     n/a     n/a            n/a        n/a      global route stopped at 90 min  5fe2d91
route-t7   ofec_decoder  GDS           +36.6   0       +2.4 (scan)    0          1 short  10.46% hold buffers             (k)
flat-t7    both          GDS           +14.2   0       -14.3 (FF)     n/a        n/a      skew 150.1 ps SS, 120.1 FF      (k)
eco-e15c   ofec_engine   ECO           +9.51   n/a     -2.19 (ECO)    0          2,112    routing stalled, no database    (m)
eco-e15d   ofec_engine   GDS           -12.8   -21.1   -31.4 (FF)     0          0        26 slew pins, VSS 0.643%        (m)
route-t8   ofec_decoder  GDS           n/k     n/k     n/k            0          n/k      M7 edge bands, DRT 0 in 33 min  (l)
eco-t8     ofec_decoder  GDS           +31.2   0       +7.4 (scan)    0          0        11.79% hold buffers             (l)
flat-t8    both          GDS           +14.2   0       -14.3 (FF)     n/a        n/a      skew 150.2 ps SS, 120.0 FF      (l)
eco-e15f   ofec_engine   GDS           +6.4    0       -10.4 (FF)     0          0        port skew, VSS met; 8 clk pins  (n)
eco-e15g   ofec_engine   GDS           +8.6    0       -18.0 (FF)     0          0        second pass; 4 clock pins       (n)
eco-e15h   ofec_engine   GDS           +8.8    0       -18.5 (FF)     0          0        4 hold endpoints; release       (n)
eco-e15j   ofec_engine   GDS           -8.2    -8.2    -0.65 (FF)     0          0        second pass, clock wires kept   (n)
eco-t9     ofec_decoder  GDS           +43.2   0       +4.6 (scan)    0          0        11.14% hold buffers             (n)
flat-t9    both          GDS           +13.5   0       -17.2 (FF)     n/a        n/a      skew 150.2 ps SS, 120.6 FF      (n)
eco-e15k   ofec_engine   GDS           +8.4    0       +2.35 (FF)     0          0        VT swaps only; SIGNOFF PASS     (o)
eco-t10    ofec_decoder  GDS           +37.8   0       +4.6 (scan)    0          0        SIGNOFF PASS; 11.14% hold bufs  (o)
flat-t10   both          GDS           +13.2   0       +4.6 (FF)      n/a        n/a      skew 150.1 ps SS, 120.3 FF      (o)
eco-t11    ofec_decoder  ECO           +12.4   0       +4.2 (ECO)     0          0        8.45% hold buffers, trim 6 ps   (o)
eco-t12    ofec_decoder  ECO           +19.1   0       +1.7 (ECO)     0          0        7.67% hold buffers, trim 4 ps   (o)
e16        ofec_engine   GDS           +5.85   0       see sign-off   0          0        as e15, clean build             (p)
eco-e16a   ofec_engine   ECO           +8.8    0       -18.46 (FF)    0          0        pass 1, as eco-e15h             (p)
eco-e16b   ofec_engine   ECO           -8.3    0       +0.05 (FF)     0          0        pass 2, as eco-e15j             (p)
eco-e16c   ofec_engine   GDS           +8.4    0       +2.35 (FF)     0          0        swaps in bist; SIGNOFF PASS     (p)
route-t13  ofec_decoder  detail route  +11.9   0       see ECO        0          0        GRT slack; on e16's views       (p)
eco-t13    ofec_decoder  ECO           -9.0    n/k     +4.9 (ECO)     0          n/k      177 cells added, 28 resized     (p)
eco-t13v   ofec_decoder  GDS           +5.2    0       +4.9 (scan)    0          0        3 VT swaps; SIGNOFF PASS        (p)
flat-t13   both          GDS           -16.9   -44.7   +4.9 (FF)      n/a        n/a      skew 151.3 ps SS, 120.5 FF      (p)
eco-t13w   ofec_decoder  GDS           +9.1    0       +4.9 (scan)    0          0        8 VT swaps; SIGNOFF PASS        (q)
flat-t13w  both          GDS           +9.1    0       +4.9 (FF)      n/a        n/a      skew 151.3 ps SS, 120.5 FF      (q)
eco-t14    ofec_decoder  ECO           -44.4   n/k     -0.42 (ECO)    0          n/k      479 hold buffers out, +164      (r)
eco-t14v   ofec_decoder  GDS           +7.2    0       +0.9 (scan)    0          0        40 VT swaps; SIGNOFF PASS       (r)
flat-t14   both          GDS           +8.9    0       +0.9 (FF)      n/a        n/a      skew 151.2 ps SS, 120.3 FF      (r)
bench-c1   ofec_decoder  RTL           n/a     n/a     n/a            n/a        n/a      mutants 30/30, 17/20            (s)
=========  ============  ============  ======  ======  =============  =========  =======  ==============================  =======

(i) ``eco-e12a`` and ``eco-t6a`` ran the ECO scripts of commit ``6ec07f3``
without the changes that ``runs/post-route-eco.rst`` lists at its end, on
``e12`` and on ``route-t6`` with ``e12``'s views; the engine was read by
sign-off with ``--only parasitics,slack,clocks,electrical,ir,routing`` and
the top in full up to its drc, which was stopped.

(h) ``route-t6`` and ``flat-t6`` were built and read with the flow of
commit ``bfb0bb9`` on ``e11``, whose views that commit's abstract step wrote
again; the top's ECO stage was not run on them.

(g) ``e12`` was routed with the engine flow of commit ``9c496c6`` from
``e11``'s synthesis and floorplan, which that flow makes alike, and read
with the sign-off configuration of ``bfb0bb9``. The scan order of
``900754a`` came after it.

(f) ``e11``, ``route-t5`` and ``flat-t5`` were built and read with the
flow of the commit that records them, from an empty build folder.

(e) ``route-t4`` and ``flat-t4`` were built and read with the flow of the
commit that records them, on the engine of ``e10``; n/k: not kept. The DRC column is
detailed routing's count; sign-off's drc did not finish.

(c) ``route-t2`` was built with the flow of commit ``3ef22ee`` without
the items that ``runs/top-rebuild.rst`` marks (t3).

(d) A rebuild started by file dates (the engine's RTL had been touched
during the run) overwrote the global route log of ``route-t3`` before it
was stopped; its routed database, report and later stages are those of the
run.

(**) ``flat-t2`` reads the databases of ``route-t1`` and ``route-e9`` with
the constraints of the commit that records it, whose scan exception also
names the SI pins inside the engines.

(*) The run used the RTL in the working tree shortly before commit
``11c0e91``, whose decoder was still changing, so a rebuild at that commit
can differ by a few tens of cells (a second build then gave 42,136).

(j) ``e14`` ran the tree finish of commit ``7d4edd2`` on ``e12``'s
placement, with the tree step run again; its setup at global route was not
kept. For ``e14`` and ``e15`` the hold column at global route gives the
worst hold at the start of repair. ``e15`` is built from synthesis with the
flow of ``66abbeb``; its sign-off read the routed database of the run.

(k) ``route-t7`` was placed on views of ``e15``'s ``4_cts`` database
(``route-t7a``) and its tree and routing were built again on the routed
``e15``'s views, with the flow of ``0aaf9b4`` and 6 threads; its sign-off
ran every check but drc. The DRC column gives sign-off's routing rules.
``flat-t7`` reads ``route-t7`` and ``e15``.

(l) ``route-t8`` ran global and detailed route again on ``route-t7``'s
clock tree with the M7 edge bands, and ``eco-t8`` is its post-route ECO,
both with the flow of commit ``7a223a9`` and the commit that records them
(6 and 8 threads); sign-off read ``eco-t8`` on ``e15``'s views, every
check but drc in one run and drc in another. The DRC column gives
sign-off's routing rules. ``flat-t8`` reads ``eco-t8`` and ``e15``.

(m) ``eco-e15c`` ran the engine's ECO of commit ``7a223a9`` with the
DRT-1231 rounds of ``02fb4ef`` on ``e15`` (6 threads), timed on sign-off's
parasitics; WNS is its first reading, hold what its repair left, DRC the
detailed router's count when it stopped. ``eco-e15d`` is the same ECO with
every wire routed again (8 threads), read by sign-off.

(n) ``eco-e15f`` to ``eco-e15j`` ran the engine ECO of commit ``089763d`` and
the commit that records them on ``e15`` (``eco-e15g`` and ``eco-e15j`` as
second passes on ``eco-e15f`` and ``eco-e15h``), each read by sign-off in
full; ``eco-e15e`` and ``eco-e15i`` stopped in detailed routing (the
changed nets among kept wires) and give no row. ``eco-t9`` is the top's ECO
on ``route-t8`` with ``eco-e15h``'s views and GDS, read by sign-off in
full (drc in a run of its own); ``flat-t9`` reads ``eco-t9`` and
``eco-e15h``.

(o) ``eco-e15k`` is the threshold-voltage swap pass of
``flow/ofec_engine/eco_vt.tcl`` (commit that records it) on ``eco-e15j``,
2 threads, read by sign-off in full with ``--record``. ``eco-t10`` is the
top's ECO on ``route-t8`` with ``eco-e15k``'s views and GDS, read by sign-off
in full with ``--record``; ``flat-t10`` reads ``eco-t10`` and ``eco-e15k``. ``eco-t11`` and ``eco-t12`` are
the same ECO with surplus hold buffers taken out, given by the ECO's own
closing reading and not read by sign-off.

(p) ``e16`` to ``eco-e16c`` and ``route-t13`` to ``flat-t13`` rebuilt both
levels from a clean build folder after the BIST status and bist-mode
repairs (``release-13.rst``): the engine chain at the content of commit
``f4b5488``, the top's ECO and swap pass at ``553294f``. WNS and hold of
``e16``, ``eco-e16a`` and ``eco-e16b`` are the flow's or the next pass's
own readings (``eco-e16b``'s as read on sign-off's parasitics by pass 3);
``eco-t13`` gives the swap pass's reading on sign-off's parasitics.
``eco-e16c`` and ``eco-t13v`` were read by sign-off in full with
``--record``; ``flat-t13`` reads ``eco-t13v`` and ``eco-e16c``.

(q) ``eco-t13w`` is the top's swap pass of commit ``9b41571`` on ``eco-t13``'s
sign-off parasitics, with ``eco-e16c``'s views rewritten so that their input
checks carry the derates (8 threads), read by sign-off in full with
``--record``; ``flat-t13w`` reads ``eco-t13w`` and ``eco-e16c``.

(r) ``eco-t14`` is the top's ECO of commit ``bc81983`` on ``route-t13`` with
``ECO_HOLD_TRIM=4`` and a hold margin of 4 ps, on ``eco-e16c``'s views with
derated checks (8 threads); its WNS and hold are its own closing reading.
``eco-t14v`` is the swap pass on ``eco-t14``'s sign-off parasitics (8
threads), read by sign-off in full with ``--record``; ``flat-t14`` reads
``eco-t14v`` and ``eco-e16c``.

(s) ``bench-c1`` is ``signoff run --only lock,design,bench,mutants,coverage``
(8 threads) on the top's RTL and testbench of commit ``19ae7d1``, whose bench
requires a complete BIST pass to hold ``dm_ready`` low for exactly 15,441
cycles (mutants.rst): 12 runs pass, mutants 30 of 30 and 17 of 20 by the
design's own bench, lines 99.0% and branches 98.6%.
