====
Runs
====

Each run that decided something has a short record beside this table:
synthesis-test-patterns.rst (``syn-e16``, ``syn-e8``), placement.rst
(``place-e8``, ``syn-t1``, ``place-t1``), engine-route-first.rst
(``route-e8``) and mutants.rst.
Figures at placement are the flow's own, at SS with OCV derates and ideal
clocks. The overflow at placement is that of a trial global route.

========  ============  ============  ======  ======  =============  =========  =======  ==============================  =======
run       level         stage         WNS ps  TNS ps  hold ps        overflow   DRC      area                            commit
========  ============  ============  ======  ======  =============  =========  =======  ==============================  =======
syn-e16   ofec_engine   synthesis     n/a     n/a     n/a            n/a        n/a      42,190 cells, 13,371 um2        (*)
syn-e8    ofec_engine   synthesis     n/a     n/a     n/a            n/a        n/a      32,459 cells, 12,354 um2        a289128
place-e8  ofec_engine   placement     +107    0       not run        0 (trial)  not run  core 362.1 x 81.0 um, 44.6%     1a80601
syn-t1    ofec_decoder  synthesis     n/a     n/a     n/a            n/a        n/a      2,375 cells, 355 um2 own logic  1a80601
place-t1  ofec_decoder  placement     -4.2    -26.6   not run        0 (trial)  not run  die 402.7 x 574.0 um            1a80601
route-e8  ofec_engine   GDS           -94     -200    -6.2 (FF)      0          0        47.85%, 10.5% hold buffers      50fad8f
========  ============  ============  ======  ======  =============  =========  =======  ==============================  =======

(*) The run used the RTL in the working tree shortly before commit
``11c0e91``, whose decoder was still changing, so a rebuild at that commit
can differ by a few tens of cells (a second build then gave 42,136).
