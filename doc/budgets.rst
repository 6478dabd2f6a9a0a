.. ==========================================================================
.. budgets.rst
.. split_tree clock latency and port budgets
.. ==========================================================================

====================================
split_tree clock latency and budgets
====================================

1. Clock insertion target
=========================

Nzega-CHN clocks its registers at a mean insertion delay of 555 ps at SS,
measured late with the constraints' 5% derate. The specification's limit of
595 ps on every flop and SRAM clock pin leaves 40 ps for the late spread of
the registers about their mean, and the 100 ps skew limit leaves 50 ps for
the early one. Sign-off counts the mean midway between early and late, which
comes to about 522 ps on the same tree. The table below splits the target
between the levels.

==============================  ============  ==============================
Section                         Target (SS)   Where it is built
==============================  ============  ==============================
Top trunk to a partition pin    305 ps        spine trunk and a delay section
                                              at its root, shared by all
                                              four partitions
Partition, pin to registers     250 ps        the partition's own tree, SRAM
                                              clock pins included
Mean insertion at registers     555 ps
Register spread about the mean  -50, +40 ps   partition and spine subtrees
Latest register or SRAM pin     595 ps        limit 595 ps
==============================  ============  ==============================

The delay section sits in the common part of the trunk, so common path
pessimism removal takes it out of every path inside Nzega-CHN. The top flow
keeps the partitions' latest register 15 ps under the limit, which holds the
partitions' mean below the target (Nzega-CHN top-level floorplan, section
10). The partition publishes its minimum and maximum latency with its
abstract, and the spine subtree is built to the same mean.

2. Chip clock edge
==================

The chip's tree clocks the ADC interface and the demodulators at 595 ps
from the chip's ``dsp_clk`` pin at SS. This edge is one absolute time per
corner and does not move when the block's tree is rebuilt. At TT and FF the
chip's tree is faster. Its delay is scaled from SS as that of one stage of a
repeated clock trunk: a BUFx12f_ASAP7_75t_R driving 90 um of M5 and the next
buffer (17.6 fF) at an input slew of 20 ps, which is the stage that the
top's own trunk repeats. A chip-level tree is a repeated trunk of such
stages, and its wire delay is small beside the buffers, so it scales with
the buffer. The table below gives the stage delay from the kit's Liberty
(rising output) and the resulting edge.

======  ============  ===========  ==============
Corner  Stage delay   Ratio to SS  Chip edge
======  ============  ===========  ==============
SS      34.1 ps       1.000        595.0 ps
TT      25.2 ps       0.739        439.4 ps
FF      19.4 ps       0.569        338.3 ps
======  ============  ===========  ==============

The block's own trees bracket this ratio. On the routed top of run 15 the
mean arrival of the top's registers is 520.9 ps at SS and 281.2 ps at FF
(0.540), and the partition's sign-off mean of run 10 is 233.9 ps at SS and
141.5 ps at FF (0.605).

Port delays count from a level's mean register arrival, which is sign-off's
convention. At the top, the chip-facing ports (``ant*`` and ``chan_*``) add
the offset from that mean to the chip's edge of the same corner. The
constraints take the mean from the session that reads them, once the tree
is built (``mean_clock_arrival``), and the corner from the sign-off command
or the flow. Before the tree the ideal latency of 555 ps stands in for the
mean, which gives an offset of 40 ps. Flat timing reads the top's
constraints on the flat design, where the partitions' registers raise the
mean, so its offset is smaller by as much and its edge lands at the same
absolute time as the top's. A flow session that holds SS and FF together
takes the larger of the two offsets, because that one is the tighter for
the setup of the inputs and for the hold of the outputs. The next table
gives the delays of the functional mode against the mean.

==================  ================  ====================  ==========================
Ports               Max delay         Min delay             Reason
==================  ================  ====================  ==========================
``ant*`` in         445 ps + offset   0                     sample launched at the
                                                            chip's edge
``chan_ready`` in   355 ps + offset   0                     ready launched at the
                                                            chip's edge
``chan_*`` out      355 ps            minus the offset      held until the chip's edge
``h*``              1.1 ns            0                     ``hclk`` is not tied to
                                                            the chip's tree
==================  ================  ====================  ==========================

The references agree on the routed top of run 24. At FF the top alone
measures a mean of 279.1 ps and an offset of 59.2 ps, and flat timing a
mean of 308.3 ps and an offset of 30.0 ps, so both place the edge at
338.3 ps. The channel outputs then hold at FF by +96.4 ps at the top alone
(worst ``chan_`` output) and +69.3 ps flat (``chan_q``), where the fixed
offset of run 13 gave +8.4 ps and -11.0 ps. The two hold figures still
differ, because the reference register flat timing picks lies in a
partition and shares less of the clock path with the output registers, so
common path pessimism removal gives it less back (runs, run 24).

The input minimum stays at 0, that is at the mean, before the chip's edge,
which is the earlier and therefore the safer arrival for hold. A port path
that misses hold against the edge is repaired in the layout, and the edge
is never moved to pass it.

3. Functional mode budgets
==========================

Every port of the partition faces a register of the top, so its budgets
come from the built top and not from the chip's edge. The figures below
were measured on the routed top of run 15, with its extracted parasitics
and the partition views of run 10, at SS and FF. For each port the top's
report gives the data arrival D at the partition pin, or the latest time R
by which the data must reach it, and the arrival T of the top's clock at
the partition's clock pin. With M the partition's published mean latency
(225.0 ps at SS, 136.9 ps at FF), the budgets are as follows.

==================  ==================================================
Budget              Derivation
==================  ==================================================
Input, max          D - T(early) - 1.05 M
Input, min          D - T(late) - 0.95 M
Output, max         period + T(late) + 0.95 M - R
Output, min         T(early) + 1.05 M - R
==================  ==================================================

The factors on M are the constraints' derates, which the partition's own
timing applies to its reference register. An input's delay therefore holds
the top's launch, the spine path to the pin and the derate of the top's
trunk, which the partition does not see on its own. For the antenna inputs
of ``u_tree0`` the sample enters the top 445 ps plus the offset after the
top's mean, takes 119.7 ps through the port buffer and the spine's
repeaters, and the derate of the trunk adds about 30 ps. The worst instance
sets each budget, with a margin of 5 ps rounded outward to 5 ps. A minimum
that comes out positive is set to 0. The table gives the worst derived
figures and the budgets in ps.

==================  =====  =========  ===========  =========  ==========  ======
Ports               Dir.   Derived    Worst        Budget     Derived     Budget
                           max        instance     max        min         min
==================  =====  =========  ===========  =========  ==========  ======
``ant_*``           in     670.4      ``u_tree0``  680        -3.1 (FF)   -10
``rst_n``           in     554.9      ``u_tree1``  560        55.0        0
``cfg_*`` inputs    in     495.9      ``u_tree2``  505        5.8         0
``link_ready``      in     187.0      ``u_tree0``  195        20.4        0
``scan_in*``        in     504.9      ``u_tree1``  510        14.2        0
``scan_en``         in     none                    400        none        0
``cfg_rdata*``      out    546.2      ``u_tree2``  555        72.7        0
``link_*``          out    587.0      ``u_tree2``  595        5.0         0
``stat_*``          out    619.4      ``u_tree3``  625        24.9        0
``scan_out*``       out    563.2      ``u_tree3``  570        36.5        0
==================  =====  =========  ===========  =========  ==========  ======

The inside share of a port is the period less its budget and the 27 ps
setup uncertainty, 182 ps for the antenna inputs and 237 ps for the status
outputs. Every input but ``link_ready`` and ``scan_en`` is captured by a
flop at the boundary, and every output comes straight from a flop, so these
shares carry a port buffer, the wire to the pin and a setup or clock to
output time. The top holds ``scan_en`` constant in both modes, so it has no
path to derive from and keeps the 400 ps first planned, which gives the
chains hold repair in this mode.

The antenna flops must capture within the window between the maximum and
the minimum budget, and hold buffers lose about half their SS delay at FF,
where the clock loses only 40%. The partition's ECO swaps the RVT hold
buffers of an antenna input short of setup margin for SLVT ones, whose
delay falls less from SS to FF. With budgets 5 ps tighter on every side
that closed the window (run 22), but that netlist of 40,813 cells gave a
core over the partition's outline. With the budgets above the partition
misses hold at FF by 4.9 ps on ``ant_q[10]``, with setup at +7.6 ps at SS
(run 23). Flat timing, which sees the top's own paths to those inputs,
holds every path at FF by +7.8 ps or more (runs, runs 20 to 24).

The outputs take far more than the first estimate, because the top does
not register them at the pin. ``link_valid`` feeds the FIFO's status logic
(about 460 ps at SS to ``not_empty``), and ``stat_drop`` the drop counters'
adders. The link still holds its minimum of 0, because the FIFO clocks
arrive before the link registers. The budgets are not a fixed point. The same derivation on the top of
run 24, built against the partition of run 23, gives 643.5 ps for the link
outputs, 635.9 ps for the status outputs, 618.0 ps for the scan outputs
and -3.1 ps for the minimum of ``link_ready``, beyond their budgets,
because the top placed its logic after those pins against a partition that
delivered them early. The flat timing of the two runs still closes
(section 2), and the next derivation must take these figures.

4. Shift mode budgets
=====================

In mode ``shift`` the clock is 10 ns and ``scan_en`` is held at 1 by case
analysis. Every other port is given 4000 ps in and out, 40% of the period,
against the same mean arrival and with a minimum delay of 0. A scan input
comes from the last flop of the top's chain segment and a scan output goes to
the first flop of the next, a few hundred ps apart at most, so shift timing is
set by hold, which the minimum delays keep.

5. Partition floorplan
======================

The partition's core is sized from its cell area and shaped so that the top's
die comes out at the 1.2:1 of the specification. The die is two partition
columns around the 30 um spine and two rows around the 12 um row channel,
with 6 um channels at the edges (Nzega-CHN top-level floorplan, section 2).
For a partition of width W and height H the die is 2W + 42 um wide and
2H + 24 um tall, so a die of 1.2:1 needs W = 1.2 H - 6.6 um. The core lies
1.08 um inside the partition's edge on every side, which gives
W\ :sub:`core` = 1.2 H\ :sub:`core` - 6.17 um. The next table derives the
core from the synthesized netlist of the latest RTL and the growth measured
on the routed partition.

==================================  ==============  =========================================
Term                                Value           Derivation
==================================  ==============  =========================================
Cell area after the scan swap       6,961 um2       synthesized netlist, DFFHQN as SDFH
Growth to the routed cells          13.5 %          measured 13.0 % (runs, run 9): taps,
                                                    port, repair, tree and hold buffers,
                                                    and half a point of margin
Utilization                         54 %            cells over the core less SRAMs and halos
SRAM keep-out                       10,931 um2      three columns of two with 2 um halos
Core area                           25,563 um2      6,961 x 1.135 / 0.54 + 10,931
Core height                         148.5 um        root of 1.2 H\ :sup:`2` - 6.17 H = 25,563
Core width                          172.1 um        1.2 x 148.5 - 6.17
Core aspect, set in the flow        1.16            172.1 / 148.5 = 1.158, rounded
==================================  ==============  =========================================

The flow rounds the core to whole row pairs and sites. The result is a core
of 172.206 x 148.500 um and a partition of 174.366 x 150.660 um (1.157),
which gives a die of about 390.7 x 325.3 um (1.201). The routed cells then
fill 53.9% of the core less the SRAMs and their halos (runs, run 10). The
first routed partition, sized for 15% growth, came to 52.6%, and a core
sized for 12.5% came to 54.02%, over the target, so the margin of half a
point is kept. The offset of 6.6 um depends on the channels and the spine,
not on the partition's size, so the aspect holds to within a few thousandths
while the cell area moves by 10%. The SRAM columns need 100 um of height plus
the 25 um southern band, far less than the core's height, so they do not
bind.

6. Clock tree and published latency
===================================

The partition's ``dsp_clk`` tree is built of BUFx12 LVT buffers, balanced by
the tree builder to a skew bound of 25 ps and estimated on M5, where its
trunks run. The SRAM clock pins are taken off the clock net while the tree
is built, because the builder would otherwise give them a tree of their own
and clock them early. Each is then driven by a BUFx12 of its own, placed
beside the pin and fed from the net that feeds the nearest free-running leaf
buffer, so that it sits one buffer below that net like the registers of the
leaf. After the tree the constraints are read again, so that the port
budgets count from the mean arrival of the built tree, and setup and hold
are repaired at SS and FF in one session.

The partition publishes the latency below with its abstract, in
``build/split_tree/latency.txt``. It runs from the partition's clock pin to
every register and SRAM clock pin of the routed, extracted layout, with the
constraints' derates applied (the minimum is early, the maximum late) and
without the port's driving cell, as the timing views hold it. The mean is
the mean over the registers, midway between early and late. The budgets of
section 3 were derived with the latency of run 10, and the partition of
run 23 was built with them.

======  =====================  =====================
Corner  Run 10, min/max/mean   Run 23, min/max/mean
        (ps)                   (ps)
======  =====================  =====================
SS      195.7, 261.6, 225.0    250.2, 317.0, 281.0
TT      146.5, 197.5, 168.7    189.9, 240.5, 213.2
FF      118.5, 162.1, 136.9    153.3, 197.5, 174.2
======  =====================  =====================

The mean of run 10 at SS is 25 ps under the 250 ps of section 1, so the
top's trunk and its delay section carry about 330 ps for the mean insertion
of 555 ps. The latency moved by up to 28 ps between layouts whose cores
differ by a micron, and by 41 ps between runs 20 and 21 (281.0 ps and
239.6 ps), whose netlists differ only by the budgets they were synthesized
with, because the builder clusters the registers anew each time, so the
top must take it from ``latency.txt`` of the layout that it is built
against. A tree of RVT buffers came to a mean of 320 ps, with a wider spread,
a third more hold buffers and half the setup margin (runs, run 8), so the
faster tree was kept. The spread between the earliest early and the latest
late arrival, 66 ps at SS, includes the 5% derates on both sides. The SRAM
clock pins arrive at the late end of the registers' spread, the latest of
them 1 ps after the latest register at SS. Hold buffers take 4.5% of the
standard-cell area, against the limit of 10%.

7. Figures of the partition
===========================

These figures rest on the typical-only SRAM model, so they are estimates.
The first two columns come from the flow's own runs on the placed partition
with ideal clocks, before hold repair: the first placement (runs, run 2) and
the placement at the derived aspect (runs, run 5). The last comes from the
sign-off run on the routed partition with its clock tree (runs, run 10),
where hold is repaired and timed at SS and FF.

=================================  ================  ===================  ===================
Figure                             Run 2             Run 5                Run 10
=================================  ================  ===================  ===================
Synthesized cells                  40,406            39,970               39,970
Partition die                      170.8 x 155.5 um  175.0 x 151.2 um     174.4 x 150.7 um
Partition core                     168.6 x 153.4 um  172.9 x 149.0 um     172.2 x 148.5 um
Utilization, cells over core less  49.2 %            49.1 %               53.9 %
SRAMs and halos
Utilization with the SRAMs         64.5 %            64.5 %               67.3 %
Setup WNS and TNS at SS            +16.5 ps, 0 ps    +12.2 ps, 0 ps       +27.7 ps, 0 ps
Hold WNS                           -10.5 ps          -9.2 ps              +6.9 ps (FF)
Hold buffers, share of cell area   none              none                 4.5 %
SLVT share of placed cells         15.9 %            15.5 %               17.7 %
=================================  ================  ===================  ===================

8. RTL freeze and outline
=========================

The RTL of both levels is frozen at commit 403b382. The core that gives 54%
utilization by the review's definition (finding R10) is therefore fixed from
the routed partition of run 10, and the die of the top follows from it with
the spine and channels of the top-level floorplan. The next table gives the
outline.

=================================  ==============================================
Item                               Outline
=================================  ==============================================
Partition core                     172.2 x 148.5 um, routed utilization 53.9 %
Partition die                      174.4 x 150.7 um (26,270 um2)
Top die                            392.0 x 326.4 um (0.1280 mm2), aspect 1.201
Top channels                       6 um at the die edges, 12 um between the rows
Spine                              30 um wide
=================================  ==============================================

A later RTL change needs a reason from a report, a review finding or a failing
test, and moves this outline only by a new run recorded in the run table.
