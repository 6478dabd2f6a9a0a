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
clocks are ideal and hold is not repaired. From the clock tree on, hold is
the worst of SS and FF, the flow's figures come from its own session with
both corners loaded (placement estimates after the tree, extracted wires
after routing), and sign-off rows give the sign-off command's figures. The
overflow column counts gcell edges without a free track, and the DRC column
the router's violations. Cell area counts standard cells without taps and
fill. Figures rest on the typical-only
SRAM timing views, so they are estimates. Run 3 used a stand-in partition
view of the planned size, so only its top-level paths mean anything.
The sign-off rows of runs 44, 47, 49, 51, 52, 54, 57 and 59 come from the
sign-off command's timing, clock and placement checks alone, so their DRC
is not run. From run 55 on, the top's ECO rows give the flow's figures
against the partition's budgets (Nzega-CHN release 1.2, section 2), and
its sign-off rows the real views' figures. Run
48's top stopped with the machine before its figures were kept, and only
its failed electrical check was read; run 46's figures were not kept.
Run 72 stopped at the clock tree, whose depth and latency rejected it
(Nzega-CHN release 1.4, section 2). Runs 77, 79 and 81 built only the
layouts of the commits of runs 76, 78 and 80 again, for the base
comparison. Their partitions were built and compared too, and only their
tops' ECO rows are listed. Runs 82 and 83 laid out the repaired top in the
main build and run 85 rebuilt it there from the clock tree with commit
cdade1f, whose top DEFs are identical to run 84's; the ECO rows of runs 82
to 86 give no overflow, because the ECO's incremental routes report none,
and the routing stage before them ended with one gcell edge short of a
track, which detailed routing cleared (0 violations). From run 61 on, WNS and TNS are those of mode ``fast`` (the 1.2 GHz grade)
at SS, and the sign-off rows of runs 61 to 70 come from the sign-off
command's timing checks alone.

====  ==========  ============  ==========  =========  ========  ==========  =====  =========  =================
Run   Level       Commit        Stage       WNS (ps)   TNS (ns)  Hold (ps)   Ovfl   DRC        Cell area (um2)
====  ==========  ============  ==========  =========  ========  ==========  =====  =========  =================
1     split_tree  uncommitted   placement   -291.7     -33.3     not run     n/a    n/a        not recorded
2     split_tree  c303cdd       placement   +16.5      0.0       -10.5       n/a    n/a        7214
3     nzega_chn   uncommitted   placement   -41.3      -0.097    +7.1        n/a    n/a        1348
4     nzega_chn   uncommitted   placement   +27.2      0.0       +8.4        n/a    n/a        1417
5     split_tree  uncommitted   placement   +12.2      0.0       -9.2        n/a    n/a        7208
6     nzega_chn   uncommitted   placement   +19.7      0.0       +10.3       n/a    n/a        1413
7     split_tree  uncommitted   clock tree  +25.0      0.0       +8.0        n/a    n/a        7617
7     split_tree  uncommitted   routing     +15.2      0.0       +2.4        0      0          7714
7     split_tree  uncommitted   ECO         +15.2      0.0       +8.3        0      0          7725
7     split_tree  uncommitted   sign-off    +16.6      0.0       +8.2        0      0          7725
8     split_tree  uncommitted   routing     +6.8       0.0       +4.6        0      0          7938
9     split_tree  uncommitted   routing     +17.8      0.0       +6.6        0      0          7791
10    split_tree  2840e6a       clock tree  +21.9      0.0       +7.9        n/a    n/a        7717
10    split_tree  2840e6a       routing     +24.4      0.0       +7.5        0      0          7808
10    split_tree  2840e6a       sign-off    +27.7      0.0       +6.9        0      0          7808
11    nzega_chn   2840e6a       clock tree  +25.0      0.0       +6.7        n/a    n/a        1646
11    nzega_chn   2840e6a       routing     +48.5      0.0       -6.6        0      0          1770
11    nzega_chn   2840e6a       ECO         +41.2      0.0       +10.0       0      0          1780
12    nzega_chn   uncommitted   sign-off    +42.1      0.0       +9.6        0      stopped    1780
13    nzega_chn   cdd3945       ECO         +48.4      0.0       +8.4        0      0          1761
13    nzega_chn   cdd3945       sign-off    +46.8      0.0       +8.4        0      not run    1761
14    nzega_chn   d55a9c4       ECO         +12.1      0.0       +11.4       0      0          1752
14    nzega_chn   d55a9c4       sign-off    not run    not run   not run     n/a    0          1752
15    nzega_chn   014640c       ECO         +3.7       0.0       +10.8       0      0          not recorded
16    nzega_chn   800d848       routing     +31.1      0.0       -10.8       0      0          not recorded
16    nzega_chn   800d848       ECO         +11.6      0.0       +9.1        0      0          1792
16    nzega_chn   800d848       sign-off    not run    not run   not run     n/a    0          1792
17    nzega_chn   62331b5       routing     +21.6      0.0       -17.0       0      0          not recorded
17    nzega_chn   62331b5       ECO         +12.7      0.0       +8.5        0      0          1837
17    nzega_chn   62331b5       sign-off    not run    not run   not run     n/a    0          1837
18    nzega_chn   c4bc298       routing     +18.9      0.0       -6.7        0      0          1751
18    nzega_chn   c4bc298       ECO         +10.8      0.0       +10.5       0      0          1768
18    nzega_chn   c4bc298       sign-off    +14.7      0.0       +10.3       n/a    0          1768
19    nzega_chn   cd1537f       ECO         +13.0      0.0       +6.9        0      0          1757
19    nzega_chn   cd1537f       sign-off    +12.6      0.0       +6.7        n/a    not run    1757
20    split_tree  uncommitted   sign-off    +7.9       0.0       -4.9        n/a    n/a        not recorded
21    split_tree  cd20185       sign-off    -4.2       0.0       +7.4        n/a    n/a        not recorded
22    split_tree  0fa8ec3       sign-off    +2.9       0.0       +8.3        n/a    n/a        7835
23    split_tree  3a8b4dc       ECO         +1.3       0.0       -6.3        n/a    0          7818
23    split_tree  3a8b4dc       sign-off    +7.6       0.0       -4.9        n/a    0          7818
24    nzega_chn   e323314       ECO         +16.4      0.0       +5.0        0      0          not recorded
24    nzega_chn   e323314       sign-off    +21.6      0.0       +7.9        0      not run    not recorded
25    split_tree  e6c5e93       ECO         +3.8       0.0       +3.8        0      0          7752
25    split_tree  e6c5e93       sign-off    -1.5       -0.001    +7.7        0      0          7752
25    nzega_chn   e6c5e93       ECO         -0.5       -0.001    +7.8        0      0          1805
26    split_tree  a0d9c7e       ECO         +12.2      0.0       +3.3        0      0          7752
26    split_tree  a0d9c7e       sign-off    +8.5       0.0       +7.5        n/a    not run    7752
26    nzega_chn   a0d9c7e       ECO         +0.5       0.0       +6.8        0      0          1813
26    nzega_chn   a0d9c7e       sign-off    +9.5       0.0       +6.8        n/a    not run    1813
27    split_tree  a0d9c7e       sign-off    +8.5       0.0       +7.5        0      0          7752
27    nzega_chn   a0d9c7e       sign-off    +9.5       0.0       +6.8        0      stopped    1813
28    nzega_chn   ce0c2ac       ECO         +0.7       0.0       +6.9        0      0          not recorded
28    nzega_chn   ce0c2ac       sign-off    +11.0      0.0       +6.9        n/a    not run    not recorded
29    split_tree  ce0c2ac       sign-off    +8.5       0.0       +7.5        0      0          7752
29    nzega_chn   ce0c2ac       sign-off    +11.0      0.0       +6.9        0      0          1806
30    split_tree  b107cb4       sign-off    +8.5       0.0       +7.5        0      0          7752
30    nzega_chn   b107cb4       sign-off    +11.0      0.0       +6.9        0      0          1806
31    split_tree  uncommitted   clock tree  +25.1      0.0       +7.8        n/a    n/a        7801
32    split_tree  uncommitted   ECO         +16.8      0.0       +7.3        n/a    unknown    7765
32    split_tree  uncommitted   sign-off    +23.0      0.0       +6.7        n/a    not run    not recorded
32    nzega_chn   uncommitted   ECO         +6.2       0.0       +6.9        n/a    unknown    1773
33    nzega_chn   uncommitted   ECO         +5.0       0.0       +8.5        n/a    unknown    1755
34    split_tree  uncommitted   ECO         +3.5       0.0       -7.3        0      0          7947
35    split_tree  uncommitted   ECO         +2.3       0.0       +3.8        0      0          7935
36    split_tree  f3c26f1       sign-off    +24.2      0.0       +7.7        0      0          7750
37    split_tree  uncommitted   ECO         +16.0      0.0       +6.5        0      0          7774
37    nzega_chn   uncommitted   ECO         -4.1       0.0       +7.9        0      0          1770
38    split_tree  uncommitted   clock tree  +0.7       0.0       -1.0        n/a    n/a        7981
39    split_tree  uncommitted   clock tree  +0.1       0.0       +4.8        n/a    n/a        8134
40    split_tree  uncommitted   ECO         +16.8      0.0       +5.0        0      0          7901
41    split_tree  uncommitted   ECO         +7.6       0.0       +8.1        0      0          7814
42    split_tree  f690113       sign-off    +17.6      0.0       +7.1        0      0          7814
42    nzega_chn   f690113       sign-off    +7.7       0.0       +8.9        0      0          1806
43    split_tree  a1b78f8       sign-off    +17.6      0.0       +7.1        0      0          7814
43    nzega_chn   a1b78f8       sign-off    +2.6       0.0       +9.4        0      0          1828
44    nzega_chn   uncommitted   sign-off    +11.7      0.0       +10.2       n/a    not run    not recorded
45    split_tree  uncommitted   ECO         +10.6      0.0       +3.9        0      0          7846
46    nzega_chn   uncommitted   ECO         not kept   not kept  not kept    n/a    n/a        not recorded
47    nzega_chn   uncommitted   sign-off    +5.8       0.0       +9.4        n/a    not run    1752
48    split_tree  1a355fa       sign-off    +17.6      0.0       +7.1        0      0          7814
48    nzega_chn   1a355fa       sign-off    not kept   not kept  not kept    n/a    not kept   not kept
49    nzega_chn   98e0d45       sign-off    +6.5       0.0       +7.7        n/a    not run    1771
50    split_tree  98e0d45       sign-off    +17.6      0.0       +7.1        0      0          7814
50    nzega_chn   98e0d45       sign-off    +6.5       0.0       +7.7        0      0          1771
51    nzega_chn   uncommitted   sign-off    +9.8       0.0       +9.0        n/a    not run    1913
52    nzega_chn   uncommitted   sign-off    +12.1      0.0       +9.6        n/a    not run    1756
53    split_tree  882a332       sign-off    +17.6      0.0       +7.1        0      0          7814
53    nzega_chn   882a332       sign-off    +12.1      0.0       +9.6        0      0          1756
54    split_tree  uncommitted   ECO         +2.4       0.0       +3.0        0      0          7847
54    split_tree  uncommitted   sign-off    +4.8       0.0       +4.3        n/a    not run    7847
55    nzega_chn   uncommitted   ECO         -28.9      -0.078    -11.2       0      0          not recorded
56    nzega_chn   uncommitted   ECO         +6.0       0.0       +6.7        0      0          1901
57    split_tree  uncommitted   ECO         +28.7      0.0       +8.7        0      0          7771
57    split_tree  uncommitted   sign-off    +28.8      0.0       +8.7        n/a    not run    7771
58    nzega_chn   uncommitted   ECO         +10.0      0.0       -10.3       0      0          1842
59    nzega_chn   uncommitted   ECO         +6.4       0.0       +3.7        0      0          1836
59    nzega_chn   uncommitted   sign-off    +5.5       0.0       +9.5        n/a    not run    1847
60    split_tree  d18c7b5       sign-off    +28.8      0.0       +8.7        0      0          7771
60    nzega_chn   d18c7b5       sign-off    +5.5       0.0       +9.5        0      0          1847
61    split_tree  d18c7b5       sign-off    -26.8      -0.809    +8.7        n/a    not run    7771
61    nzega_chn   d18c7b5       sign-off    -50.1      -0.898    +9.5        n/a    not run    1847
62    split_tree  uncommitted   ECO         +9.3       0.0       +6.3        0      0          8168
63    split_tree  uncommitted   ECO         +23.2      0.0       +8.1        0      0          8002
64    split_tree  cd434bb       ECO         +9.7       0.0       +8.0        0      0          7792
64    split_tree  cd434bb       sign-off    +12.5      0.0       +8.0        n/a    not run    7792
64    nzega_chn   cd434bb       ECO         +4.8       0.0       +0.9        0      0          1911
64    nzega_chn   cd434bb       sign-off    +3.5       0.0       +7.5        n/a    not run    1911
65    nzega_chn   uncommitted   ECO         +4.5       0.0       +6.3        0      0          1902
66    nzega_chn   uncommitted   ECO         +14.8      0.0       +5.2        0      0          1850
66    nzega_chn   uncommitted   sign-off    +15.5      0.0       +8.7        n/a    not run    1850
67    nzega_chn   uncommitted   ECO         +4.7       0.0       +0.2        0      0          1854
68    nzega_chn   uncommitted   ECO         -6.4       not kept  +0.5        0      0          not recorded
69    nzega_chn   uncommitted   ECO         -4.0       not kept  -3.9        0      0          1989
70    nzega_chn   uncommitted   ECO         +8.1       0.0       +7.4        0      0          1849
70    nzega_chn   uncommitted   sign-off    +7.1       0.0       +9.3        n/a    not run    1849
71    split_tree  9e8b87d       sign-off    +12.5      0.0       +8.0        0      0          7792
71    nzega_chn   9e8b87d       sign-off    +7.1       0.0       +9.3        0      0          1850
72    split_tree  uncommitted   clock tree  not kept   not kept  not kept    n/a    n/a        not recorded
73    split_tree  uncommitted   sign-off    +12.1      0.0       +8.1        n/a    0          7792
73    nzega_chn   uncommitted   ECO         -0.3       not kept  -0.1        0      0          not recorded
73    nzega_chn   uncommitted   sign-off    +0.4       0.0       +10.5       n/a    not run    not recorded
74    nzega_chn   uncommitted   ECO         +0.2       0.0       +5.6        0      0          1920
74    nzega_chn   uncommitted   sign-off    +2.5       0.0       +11.3       n/a    0          1920
75    split_tree  6c77006       sign-off    +12.1      0.0       +8.1        0      0          7792
75    nzega_chn   6c77006       sign-off    +2.5       0.0       +11.3       0      0          1920
76    split_tree  683cd48       sign-off    +12.1      0.0       +8.1        n/a    0          7792
76    nzega_chn   683cd48       ECO         +6.2       0.0       +0.0        0      0          1920
76    nzega_chn   683cd48       sign-off    +5.4       0.0       +6.8        n/a    0          1920
77    nzega_chn   683cd48       ECO         +6.2       0.0       +0.0        0      0          1920
78    split_tree  a4b1573       sign-off    +12.1      0.0       +8.1        n/a    0          7792
78    nzega_chn   a4b1573       ECO         +3.6       0.0       +7.1        0      0          1923
78    nzega_chn   a4b1573       sign-off    +3.7       0.0       +11.3       n/a    0          1923
79    nzega_chn   a4b1573       ECO         +3.6       0.0       +7.1        0      0          1923
80    split_tree  dc3db12       sign-off    +12.1      0.0       +8.1        n/a    0          7792
80    nzega_chn   dc3db12       ECO         +7.3       0.0       +8.5        0      0          1946
80    nzega_chn   dc3db12       sign-off    +6.8       0.0       +10.5       n/a    0          1946
81    nzega_chn   dc3db12       ECO         +7.3       0.0       +8.5        0      0          1946
82    nzega_chn   uncommitted   ECO         -1.7       -0.002    +8.5        n/a    not kept   not recorded
83    nzega_chn   uncommitted   ECO         +1.2       0.0       +8.5        n/a    0          1928
84    split_tree  79a9d2b       sign-off    +12.1      0.0       +8.1        n/a    0          7792
84    nzega_chn   79a9d2b       ECO         +1.2       0.0       +8.5        n/a    0          1928
84    nzega_chn   79a9d2b       sign-off    +1.9       0.0       +8.5        n/a    0          1928
85    nzega_chn   uncommitted   ECO         +1.2       0.0       +8.5        n/a    0          1928
86    split_tree  cdade1f       sign-off    +12.1      0.0       +8.1        n/a    0          7792
86    nzega_chn   cdade1f       ECO         +1.2       0.0       +8.5        n/a    0          1928
86    nzega_chn   cdade1f       sign-off    +1.9       0.0       +8.5        n/a    0          1928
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
* Runs 7 to 10, the partition's clock tree, routing, ECO, GDS, views and
  sign-off (``split_tree-route.rst``)
* Runs 11 to 13, the top's scan chains, clock tree, routing, ECO and GDS
  against the routed partition, its full sign-off run (stopped in drc) and
  a partial one after two fixes (``nzega_chn_route.rst``)
* Run 14, the top's supply mesh and bumps centred on the spine, denser M7
  straps, and the clock offset taken from the measured mean
  (``nzega_chn_ir.rst``)
* Run 15, wider and denser M5 straps over the spine's SRAMs
  (``nzega_chn_ir.rst``)
* Run 19, the top's chains through the partitions first, scan ports timed on
  the clock of the flop behind them, and the partitions' scan inputs joined
  in the RTL (``nzega_chn_scan.rst``)
* Flat timing of the top of run 15 with the partition of run 10, and the
  clock report of the same layouts (``flat_timing.rst``,
  ``clock_report.rst``, the latter written by ``make clock-report``)
* Runs 16 to 18, the top's grid derived from its load: dense interleaved
  M8 and M9 straps, M7 on the kit's V6 bars, V7 tabs, strap-only bumps on a
  checkerboard and the bump list written by the floorplan, then the spine's
  trunks kept to M3 and M5 (Nzega-CHN top level: power grid, runs 16 to 18)
* Runs 20 to 24, the chip's clock edge per corner, the partition's budgets
  derived from the routed top, and both levels rebuilt against them
  (``clock_edge.rst``)
* Runs 25 to 30, the clean sign-off runs of release 1.0 and the repairs
  between them (``release-1.0.rst``)
* The layout-stage power estimate of both levels, calibrated on the
  databases of run 30 against its sign-off power (``power_estimate.rst``)
* The partition's latency published at the clock pin transition that the
  top of run 30 delivers, and a clock report that repeats byte for byte on
  the same layouts (``clock_transition.rst``)
* Runs 31 to 53, the power recovery of release 1.1, the channel outputs'
  padding, its clean runs, the timing view's full adder arcs, the full
  adders taken off the top's port paths, and the tables of power by cause
  before and after (``release-1.1.rst``, ``power_run30_split_tree.rst``,
  ``power_run30_nzega_chn.rst``, ``power_run43_split_tree.rst``,
  ``power_run43_nzega_chn.rst``, ``power_run50_nzega_chn.rst``,
  ``power_run53_nzega_chn.rst``)
* Runs 54 to 60, the interface closure of release 1.2: antenna and counter
  event registers, the top built against the partition's budgets, the
  budgets moved as the built tops showed, sign-off's extraction in the ECO
  stages, and the clean run (``release-1.2.rst``)
* Run 61, the layouts of release 1.2 timed in the 1.2 GHz grade, with the
  failing endpoints by path class (``speed_grade_trial.rst``), and runs 62
  onwards, the closure of that grade (``release-1.3.rst``)
* Runs 72 to 81, spare cell groups in the base of both levels: the spare
  flops kept off the partition's tree while it is built, the top's ECO with
  a last round that only repairs, the first release run with its flat
  timing miss, the channel outputs counted as flat timing counts them, the
  partition pins' hold allowance, the partition's views on sign-off's
  extraction, the release run 80 and the second layout runs of the base
  comparison (Nzega-CHN release 1.4: spare cells in the base, runs 72 to
  81), with the worst setup paths of run 80 from sign-off's reports
  (Nzega-CHN run 80: worst setup paths in ``fast`` at SS)
* Runs 82 to 86, the top's reset races repaired: the faults and their
  bench results before and after, the clock report's SRAM pins and flat
  timing's SRAM derate, the threshold voltage recovery that judged flops
  by their outputs alone (run 82), the first full run 84, the release run
  86 and the base comparison against run 85 (Nzega-CHN release 1.5: reset
  races of the top repaired, runs 82 to 86)
