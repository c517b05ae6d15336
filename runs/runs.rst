Runs
====

One row per run that decided something. Slack figures are at the ss corner
(1.60 V, 100 C) with 5% OCV and the specification's uncertainty, in the fast
mode unless a mode is named. Figures that touch an SRAM rest on its typical
Liberty view with a 10% derate and are estimates.

.. table:: Runs

   ====  ======================  ==============  ===========  ============  ========  ========  =====  =========================
   Run   Record                  Stage reached   WNS (ns)     TNS (ns)      Hold      Overflow  DRC    Area
   ====  ======================  ==============  ===========  ============  ========  ========  =====  =========================
   001   `r001_first_synthesis`  synthesis       n/a          n/a           n/a       n/a       n/a    26,103 cells, 279,948 um2
   002   `r002_header_overhead`  bench           n/a          n/a           n/a       n/a       n/a    n/a
   003   `r003_mutants`          bench           n/a          n/a           n/a       n/a       n/a    n/a
   004   `r004_first_placement`  placement       -7.30        not reached   not run   not run   not run 31,548 cells (depth 16)
   ====  ======================  ==============  ===========  ============  ========  ========  =====  =========================
