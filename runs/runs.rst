.. ==========================================================================
.. runs.rst
.. Table of layout runs
.. ==========================================================================

===============
Nzega-CHN runs
===============

1. Run table
============

Every layout run that decided something is listed below, with the stage it
reached. Timing is at SS in mode ``func``. Until the clock tree is built,
clocks are ideal and hold is not repaired. Figures rest on the typical-only
SRAM timing views, so they are estimates. Run 3 used a stand-in partition
view of the planned size, so only its top-level paths mean anything.

====  ==========  ============  ==========  =========  ========  ==========  =====  =========  =================
Run   Level       Commit        Stage       WNS (ps)   TNS (ns)  Hold (ps)   Ovfl   DRC        Cell area (um2)
====  ==========  ============  ==========  =========  ========  ==========  =====  =========  =================
1     split_tree  uncommitted   placement   -291.7     -33.3     not run     n/a    n/a        not recorded
2     split_tree  c303cdd       placement   +16.5      0.0       -10.5       n/a    n/a        7214
3     nzega_chn   uncommitted   placement   -41.3      -0.097    +7.1        n/a    n/a        1348
4     nzega_chn   uncommitted   placement   +27.2      0.0       +8.4        n/a    n/a        1417
5     split_tree  uncommitted   placement   +12.2      0.0       -9.2        n/a    n/a        7208
6     nzega_chn   uncommitted   placement   +19.7      0.0       +10.3       n/a    n/a        1413
====  ==========  ============  ==========  =========  ========  ==========  =====  =========  =================

2. Records
==========

The records below give the cause and the fix of each deciding run.

* First cell counts of both levels and the choice of six stages
  (``split_tree-size.rst``)
* Runs 1 and 2, placement of split_tree without and with timing repair
  (``split_tree-placement.rst``)
* Runs 3 and 4, placement of nzega_chn against a stand-in partition view and
  against the placed partition's view (``nzega_chn_place.rst``)
* Runs 5 and 6, the partition at the aspect that gives a die of 1.2:1, and
  the top placed against its views (``aspect.rst``)
