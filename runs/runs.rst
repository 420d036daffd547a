====
Runs
====

Each run that decided something has a short record beside this table.
Figures at placement are the flow's own, at SS with OCV derates.

=========  ==========  =============  =======  =======  =======  ========  =====  ======================
run        level       stage reached  WNS ps   TNS ps   hold ps  overflow  DRC    area
=========  ==========  =============  =======  =======  =======  ========  =====  ======================
syn-e16    ofec_engine synthesis      n/a      n/a      n/a      n/a       n/a    42,190 cells, 13,371 um2
syn-e8     ofec_engine synthesis      n/a      n/a      n/a      n/a       n/a    32,459 cells, 12,354 um2
=========  ==========  =============  =======  =======  =======  ========  =====  ======================
