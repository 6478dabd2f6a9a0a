.. ==========================================================================
.. nzega_chn_route.rst
.. Record of the top's scan, clock tree, routing and ECO
.. ==========================================================================

=====================================
Top scan, clock tree, routing and ECO
=====================================

1. Runs
=======

The top was taken from synthesis to GDS against three sets of partition
views: those of the placed partition (tree-less), those of the routed
partition with its RVT tree (published mean 319.8 ps at SS), and those of
the routed partition with its LVT tree. Runs 11 and 12 below use the last of
them (published 195.7 to 261.6 ps, mean 225.0 ps at SS), run 11 through the
flow's own session and run 12 through the sign-off command. Timing is at SS
with 5% OCV, hold the worst of SS and FF. The figures rest on the
typical-only SRAM views, so they are estimates.

2. Causes and fixes
===================

**Partition pins in the ideal constraints.** The constraints gave the
partitions' clock pins 555 ps less the partition's mean as ideal latency,
so that their registers would not be charged twice. The timer already takes
a view's clock tree path off the ideal latency at the pin, so the
partitions' registers came out 206 ps early, and placement showed a miss of
240 ps on the antenna inputs of the upper partitions.

.. code-block:: text

   158.9 1047.8   clock network delay (ideal)
        1020.8 ^ u_tree2/dsp_clk (split_tree)
       -239.7   slack (VIOLATED)

The pin latency was dropped, and 555 ps on the clock now stands for every
register, inside the partitions too (Nzega-CHN top-level floorplan,
section 7).

**Trunk too slow for the partition.** With a trunk buffer every 45 um the
partition pins arrived at 256 ps at the first balance, later than the
310 ps that the RVT partition allowed under the 595 ps limit once its own
spread of 89 ps was added. With one every 90 um they arrive at 214 ps, and
the balance adds delay stages from there. The partition's aim is the lower
of the target less its mean and the limit less 5 ps less its maximum.

**Extracted against estimated clock.** The branches balanced on placement
estimates came out 45 to 60 ps earlier on the extracted layout, the spine
more than the partitions (run 11, ECO round 1: registers 517.5 ps, partition
pins 307.2 ps against an aim of 328.4 ps). The ECO stage now trims each
branch on the extracted layout, by whole stages and by the size of the
chain's last cell, judged on global-route estimates. One stage brought the
registers to 549.1 ps. The partition branch stayed 9.4 ps under its aim,
because no size of its root moved it on those estimates, which lie about
40 ps from the extracted figures. On an earlier draw the second round
likewise left the registers 13.7 ps under their aim.

**SRAM clock pins.** Hung on the nearest leaf, the FIFOs' clock pins loaded
that leaf and were clocked 40 to 90 ps late, with the FIFO pointers on the
same leaf. Each SRAM now has a buffer of its own, fed from the level of the
tree that brings it to its aim, with delay stages where it is early.

**Hold cells.** Before the hold buffers were freed for hold repair alone,
8.1% of the top's cell area went to hold buffers, and the freed buffers
then also turned up as repeaters on the antenna inputs. Hold repair now
takes the kit's HB cells and nothing else does: 3.69% in run 11.

**Shift mode.** The shift constraints had no bound on the hclk and dsp_clk
crossings, and the AHB command flops missed hold into the crossing by
339 ps. They now carry the functional bounds (one shift period, no hold),
and shift met setup by 4.8 ns and hold by 8 ps on run 11's layout.

3. Figures of run 11
====================

The next table gives the flow's figures per stage. Insertion delays are late
arrivals at SS over the top's 1,662 registers and seven SRAMs, with the
partitions counted as pin arrival plus the published minimum and maximum.

==========  ========  ========  =========  =====  =====  ===============  ===============  ========
Stage       WNS (ps)  TNS (ps)  Hold (ps)  Ovfl   DRC    Insertion (ps)   Skew (ps)        Hold
                                                         min/max/mean                      cells
==========  ========  ========  =========  =====  =====  ===============  ===============  ========
placement   -25.9     -25.9     (ideal)    n/a    n/a    555 (ideal)      n/a              0
clock tree  +25.0     0         +6.7       n/a    n/a    532/604/570      72.1             1.01 %
routing     +48.5     0         -6.6       0      0      492/569/518      76.9             3.17 %
ECO         +41.2     0         +10.0      0      0      514/581/549      66.7             3.69 %
==========  ========  ========  =========  =====  =====  ===============  ===============  ========

The clock tree figures are placement estimates, and the latest partition
register there (603.8 ps) lies over the limit only on that estimate. The
mean is that of the top's registers. The first global route left 1,350
tracks short on 704 gcell edges, which rip-up and reroute cleared. The
placement row is with ideal clocks, before the tree, and its misses are
the antenna inputs of the upper partitions. Every switching port has a
buffer of its own (198 inputs, 85 outputs). The flow's own shift check on the ECO layout
gave setup +4,794.8 ps and hold +8.0 ps.

4. Not run or not met
=====================

The mean insertion delay of the top's registers is 549.1 ps, 5.9 ps under
the 555 ps that the constraints' chip offset assumes, so the antenna input
budgets are that much optimistic. The scan chains were traced by a script of the flow only, not
simulated.
