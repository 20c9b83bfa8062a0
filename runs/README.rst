.. ===========================================================================
.. README.rst  Table of layout runs
.. ===========================================================================

Runs
====

Each row is one run of the flow. Slack figures are at the slow corner for
``clk`` in the functional mode, from the stage named. A record of each run
that decided something is kept beside this table.

=====  ==========  =============  ========  =======  =======  ========  =====  ============  ==========================
Run    Commit      Stage reached  WNS (ns)  TNS (ns)  Hold     Overflow  DRC    Area (um2)    Record
=====  ==========  =============  ========  =======  =======  ========  =====  ============  ==========================
001    dd16151     placement      +1.387    0.0      n/a      n/a       n/a    556,224 (1)   001-coeff-sets.rst
=====  ==========  =============  ========  =======  =======  ========  =====  ============  ==========================

(1) standard-cell area after synthesis, ``COEFF_SETS`` = 8.
