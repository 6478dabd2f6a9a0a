.. ==========================================================================
.. budgets.rst
.. split_tree clock latency and budgets, top power grid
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
absolute time as the top's. Setup binds at the slow corner and hold at the
fast one, so a flow session that holds SS and FF together takes the offset
of the input maxima from SS and that of the output minima from FF; a
session of one corner, as in sign-off, flat timing and the hand-off, takes
that corner's offset for both. Until run 47 such a session took the larger
offset, SS's, for both sides, which held the channel outputs about 30 ps
later at FF than sign-off does; hold repair padded them by that much and
the padding cost the outputs about twice as much setup at SS. The flow
also read the constraints at the routing stage before any wire was
estimated, which measured an offset of 328 ps; the constraints are now
read again on the global routes (runs 44 and 47). The next table gives the
delays of the functional mode against the mean.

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

The same difference shows on setup. In the 1.2 GHz grade of run 75 the top
alone read +38.1 ps on ``chan_i[16]`` at SS and flat timing -2.3 ps, with
the reference register in ``u_tree0``. The top's ECO stage therefore gives
the channel outputs a second setup budget in its own sessions: 355 ps less
0.95 times the partition's published mean latency at SS, counted from each
partition's clock pin. A partition register at the mean is that far behind
its clock pin at the early derate, and it shares with the output stage the
clock path that flat timing shares, so setup repair, hold repair and the
threshold voltage recovery keep to the tighter of the two budgets. With
the mean of 265.2 ps of run 76 the second budget was 103.1 ps, about 7 ps
tighter than flat timing's reference in run 75; with run 80's mean of
266.1 ps it is 102.2 ps, and flat timing in ``fast`` at SS reads +26.4 ps
on the channel outputs. Hold keeps the constraints'
budget, and sign-off and the hand-off read the constraints alone.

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
``ant_*``           in     670.4      ``u_tree0``  680        -3.1 (FF)   0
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

Release 1.2 moved three of these budgets, the antenna maximum to 310 ps
and the link and scan output minima to -20 ps and -30 ps, as the end of
this section gives. The inside share of a port is the period less its
budget and the 27 ps setup uncertainty, 182 ps for the antenna inputs until
release 1.1 and 237 ps for the status outputs. Every input but ``link_ready`` and ``scan_en`` is captured by a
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
that closed the window (run 22), but that netlist of 40,813 cells asked for
a core over the partition's outline. With a minimum of -10 ps the partition
missed hold at FF by 4.9 ps on ``ant_q[10]``, with setup at +7.6 ps at SS
(run 23), and no buffer of the kit buys 5 ps at FF for less than 9 ps at SS.
The antenna minimum is therefore 0, as first planned, and the top meets it:
the partition's timing views carry the hold checks of its antenna inputs, so
the top's hold repair pads the few antenna paths of the lower partitions
that reach the pin early. Flat timing, which sees the top's own paths to
those inputs, checks the result. Since release 1.2 a top register drives
each antenna input from beside the pin, and the window is gone.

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

``make derive-budgets`` now takes this derivation by script, from the routed
top with the partition's views and sign-off's extraction, one session a
corner. It judges each group against the budgets in force, not against the
rule. A group fails when a derived maximum lies above its budget or a
derived minimum below it, in any instance at either corner, and each verdict
comes with the unused margin of both sides and the pin, instance and corner
of the worst figure. The budgets that the rule would give are listed beside
them for information only. On release 1.0's own top (run 30) it puts the
maxima of ``ant_*`` (712.3 ps), ``link_*`` (610.9 ps) and ``stat_*`` (665.8 ps)
beyond their budgets, and the ``scan_out*`` minimum at -15.8 ps, while flat
timing of that release closed. The next table gives the derivation on the
top of release 1.1 (run 53), in ps, against the budgets in force.

==================  =====  ===========  ===========  ===========  ===========
Ports               Dir.   Derived max  Budget max   Derived min  Budget min
==================  =====  ===========  ===========  ===========  ===========
``ant_*``           in     693.0        680          4.7          0
``rst_n``           in     424.7        560          55.7         0
``cfg_*`` inputs    in     477.3        505          29.9         0
``link_ready``      in     208.7        195          5.3          0
``scan_in*``        in     486.3        510          20.8         0
``scan_en``         in     none         400          none         0
``cfg_rdata*``      out    516.0        555          87.3         0
``link_*``          out    602.2        595          -11.8        0
``stat_*``          out    647.2        625          9.1          0
``scan_out*``       out    506.6        570          -25.0        0
==================  =====  ===========  ===========  ===========  ===========

On the top of run 43 the same derivation gave 700.4 ps for the antenna
maximum, 183.8 ps for ``link_ready``, 609.6 and -4.7 ps for the link
outputs, 641.1 and -0.1 ps for the status outputs and -39.9 ps for the
scan output minimum, and on the top of run 50 697.0 ps for the antenna
maximum. Runs 50 and 53 were built against the same partition with the
flow changes of runs 44 to 49 (and run 53 with the ECO of section 7 of
Nzega-CHN release 1.1), and the figures moved by up to 25 ps between these
tops, which shows again that the budgets are not a fixed point.

The antenna maximum carries the top's own hold padding, which the top adds
to meet the partition's minimum of 0, and the output figures carry the
top's setup uncertainty in R. Re-signing the partition at the rule's figures
failed twice. With an antenna maximum of 715 ps it missed hold at FF by
7.3 ps after its ECO (run 34), and with 680 ps kept for the antenna and the
rule's figures elsewhere it closed at +2.3 ps setup and +3.8 ps hold in the
flow, with a tree 30 ps later (run 35).

Release 1.2 closes the budgets at their causes, which run 53's paths show.

* The antenna paths of ``u_tree0`` and ``u_tree3`` carried two hold buffers
  and an input buffer (134 ps at SS on ``ant0_i[12]``), because the top
  launches a sample at its own mean and the partition's reference register
  lies 15 ps later at FF. The top now registers each antenna in the spine
  beside the partition's antenna pins (Nzega-CHN specification, section
  4.1), so the chip's 445 ps ends at a top register and the partition's
  antenna input sees one short wire from it.
* ``stat_drop`` and ``link_valid`` (through ``link_stall``) fed the
  counters' 32-bit saturating adders in the same cycle. The top's slack on
  those paths (110 ps and 127 ps) came from the partition's unused share,
  which the budgets do not promise. The counters now register their
  events.
* The top was built and repaired against the partition's timing views alone,
  so it used whatever the partition left unused of a budget: the
  ``link_ready`` launch register of ``u_fifo2`` sat 40 ps after the mean
  with a 126 ps clock-to-output into a 5.3 fF load, and the scan and link
  minima leant on the partition's real clock-to-output. Every stage of the
  top's flow now annotates each partition port arc with the figure that its
  budget allows (the maxima from placement on, the minima in the ECO), so
  the top is built against the budgets that the partition is signed off
  against, and the partition's real slack is margin on top.
* The derivation gives no credit for the clock path that the top's launch
  register shares with the partition pin, while the timer gives it back,
  so each annotated check carries an allowance for that credit. The hold
  checks shared the setup checks' 10 ps at FF until run 76, whose
  ``u_tree2/link_ready`` got about 10.5 ps of credit: the ECO read its hold
  as met while ``make derive-budgets`` found it 0.4 ps under its minimum
  budget of 0. The hold checks now take an allowance of their own, 13 ps
  at FF, above the most credit measured, and the ECO pads such a pin until
  the derivation passes (run 80: +14.6 ps at the worst
  ``link_ready`` pin at FF).

The budgets moved only where a derivation on a built top showed it, by the
rule. The antenna maximum fell from 680 ps to 310 ps, from 301.9 ps on the
first top with antenna registers (run 56), and the minima of the link and
scan outputs fell to -20 ps and -30 ps, from run 53's -11.8 ps and -25.0 ps,
because the top's link FIFOs and scan flops take those outputs with a later
clock than the partition's mean. With the antenna window gone the partition
of run 57 closes at +28.8 ps setup and +8.7 ps hold in sign-off's timing.
The next table gives the derivation on the top of release 1.2 (run 60,
whose layouts repeat those of runs 57 and 59 byte for byte), in ps, with
the unused margin of each side. Every group passes.

==================  =====  ===========  ===========  ======  ===========  ===========  ======
Ports               Dir.   Derived max  Budget max   Unused  Derived min  Budget min   Unused
==================  =====  ===========  ===========  ======  ===========  ===========  ======
``ant_*``           in     258.2        310          51.8    3.1          0            3.1
``rst_n``           in     375.8        560          184.2   85.4         0            85.4
``cfg_*`` inputs    in     372.8        505          132.2   29.2         0            29.2
``link_ready``      in     180.0        195          15.0    13.6         0            13.6
``scan_in*``        in     481.0        510          29.0    29.5         0            29.5
``scan_en``         in     none         400          \-      none         0            \-
``cfg_rdata*``      out    465.5        555          89.5    74.9         0            74.9
``link_*``          out    574.0        595          21.0    19.3         -20          39.3
``stat_*``          out    399.4        625          225.6   76.2         0            76.2
``scan_out*``       out    354.7        570          215.3   50.0         -30          80.0
==================  =====  ===========  ===========  ======  ===========  ===========  ======

4. Shift mode budgets
=====================

In mode ``shift`` the clock is 10 ns and ``scan_en`` is held at 1 by case
analysis. Every other port is given 4000 ps in and out, 40% of the period,
against the same mean arrival and with a minimum delay of 0. Every scan input
and output of a partition faces a ``dsp_clk`` flop of the top's chain (the
previous or next partition, or the top's own segment), a few hundred ps apart
at most, so shift timing is set by hold, which the minimum delays keep. The
top's own scan ports are derived in section 9.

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

The latency is taken with a transition at the partition's clock pin rather
than an ideal edge, because the first buffer's delay follows it. On the
layouts of run 30 each picosecond of transition moves both published
figures by about 0.3 ps at every corner. Up to run 30 the views assumed 20,
14 and 10 ps at SS, TT and FF, while the built top delivers more at the four
pins. The partition now publishes at the transition that the top delivers,
so that its views hold for the top as built. Driving the partition pins at
20 ps instead would need stronger buffers ahead of the pins, a new top
layout and its sign-off, for a shift of about 1.5 ps in the latency.

The published transition of each corner is the slowest late rising
transition at the four ``dsp_clk`` pins in flat timing, rounded up to the
next whole picosecond. Rounding up moves both figures later by less than
0.3 ps. That keeps the maximum on the safe side for the top's balance
against the 595 ps limit, and the minimum moves by as little against the
20 ps match. The transitions stand in ``flow/split_tree/clock_pin.tcl``,
which the views and the clock report both read. Each view states its
transition beside the latency, and the clock report fails where the top
delivers a slower transition than the view states, so a new layout of
either level shows whether the figures must be published again. The next
table gives the transitions and the latency on the layouts of run 30, before
and after the change, from the clock report (runs, clock pin transition and
a repeatable clock report).

======  ==============  =============  ===============  ===============  =============
Corner  Delivered       Published      Latency before,  Latency after,   Worst match,
        transition      transition,    min, max         min, max         before, after
        (ps)            before, after  (ps)             (ps)             (ps)
                        (ps)
======  ==============  =============  ===============  ===============  =============
SS      24.0 to 24.7    20, 25         237.0, 319.4     238.5, 321.0     3.0, 1.5
TT      17.6 to 18.0    14, 18         179.8, 243.6     180.9, 244.7     not run, 1.5
FF      14.6 to 14.8    10, 15         146.6, 199.6     147.8, 200.9     2.7, 1.4
======  ==============  =============  ===============  ===============  =============

The last column gives the largest difference between flat timing and the
published figures over the four instances. TT was not timed flat before the
change. About 1.4 ps remains, flat
timing being the later, and its cause has not been traced. The top of run
30 was balanced against the latency at 20 ps. Built again against the new
views, it came out with a final DEF equal to run 30's byte for byte.

Release 1.1 changed the tree in three ways, each for power or for the
transition at the pin. The SRAM clock buffers are fed one buffer higher up
the tree than the nearest free-running leaf, so the SRAMs take their edge
near the earliest registers instead of after the latest. Their write ports
then need far fewer hold buffers, and the latest sink of the partition is a
register again. The lower-result words of each stage sit behind clock gates
of their own, which leaves fewer free-running sinks and a shallower tree, and
the builder placed its root 45 um from the port. The wire to it doubled the
clock pin's capacitance to 7.3 fF, and the top's runs then delivered a 38 ps
edge at SS. A BUFx12 beside the port now takes that wire, and the top
delivered 16.2 to 16.8 ps at SS (run 37). The published transitions are
the slowest that a built top delivered, rounded up to the next whole
picosecond, plus 1 ps because the top is rebuilt against the views that
these figures make. Set from run 37 at 18, 14 and 12 ps, they fell short of
run 42's top, whose ECO sized the partition branch's root down and
delivered up to 18.7 ps at SS, and they now stand at 20, 15 and 12 ps from
run 42's 18.7, 13.2 and 10.7 ps. The tree's sizing and trims count the
edge at the pins against these figures. The next table gives the latency
that release 1.1 publishes (run 43).

======  ====================  ======================
Corner  Pin transition (ps)   Min, max, mean (ps)
======  ====================  ======================
SS      20                    222.6, 329.1, 272.6
TT      15                    167.7, 248.6, 203.3
FF      12                    136.1, 203.7, 164.0
======  ====================  ======================

The mean stands within 1.0 ps of release 1.0's at SS and 2.5 ps at FF, but
the spread grew from 82 to 107 ps at SS, because the SRAMs now take the
earliest edge. Hold repair may use the kit's delay cells, except on the
antenna input chains, whose window between setup at SS and hold at FF a
delay cell would narrow. Hold buffers take 3.5% of the standard-cell area.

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
Top die                            390.7 x 325.4 um (0.1271 mm2), aspect 1.201
Top channels                       6 um at the die edges, 12 um between the rows
Spine                              30 um wide
=================================  ==============================================

A later RTL change needs a reason from a report, a review finding or a failing
test, and moves this outline only by a new run recorded in the run table.


9. Scan ports of the top
========================

Each top chain enters at ``scan_in[k]`` on the west edge, passes chain k of
``u_tree0`` to ``u_tree3`` and the top's ``dsp_clk`` flops, crosses a lockup
latch and ends in the top's ``hclk`` flops, which drive ``scan_out[k]``
(Nzega-CHN top-level floorplan, section 9). A scan port is therefore timed on
the clock of the flop behind it, ``scan_in`` on ``dsp_clk`` and ``scan_out``
on ``hclk``, in both modes. The next table gives the paths at the top, from
the placed top of the scan reorder (runs, run 19).

=================================  ============  =========================================
Path                               Length        Estimate at SS
=================================  ============  =========================================
``scan_in[k]`` to ``u_tree0``      about 184 um  20 ps port buffer and 103 ps of
                                                 repeated wire, 125 ps in all
Last ``hclk`` chain flop to        about 180 um  50 ps clock to output, 100 ps of wire,
``scan_out[k]``                                  25 ps tail buffer and 10 fF load
=================================  ============  =========================================

The budgets below follow, in ps against the mean register arrival of the
port's clock, with a minimum delay of 0 everywhere.

==============  ======  =========  ===========  ========================================
Port            Mode    Clock      Delay (max)  Derivation
==============  ======  =========  ===========  ========================================
``scan_in*``    func    dsp_clk    250          the partition's own 400 ps less the
                                                125 ps to ``u_tree0``, rounded down
``scan_out*``   func    hclk       1100         the AHB budget, which leaves 1325 ps
                                                for a path of about 175 ps
``scan_in*``    shift   dsp_clk    4000         40% of the 10 ns shift period
``scan_out*``   shift   hclk       4000         40% of the 10 ns shift period
==============  ======  =========  ===========  ========================================

The scan ports are idle in ``func``, and their budgets there only keep the
paths short. In ``shift`` the minimum of 0 binds. It counts from the mean
arrival of the port's own clock, so a ``scan_in`` bit changes no earlier
than the mean ``dsp_clk`` arrival at the top's registers and reaches
``u_tree0`` about 125 ps later, after the latest ``u_tree0`` flop (581 ps at
SS) has taken the previous bit. Timed against ``hclk``, whose flops sit some
400 ps earlier, the same minimum put the change hundreds of ps inside the
hold window of the ``u_tree0`` flops (design review, finding L5). A
``scan_out`` bit leaves an ``hclk`` flop at least a clock-to-output time
after the mean ``hclk`` arrival, which meets the minimum of 0.
10. Top power grid
==================

10.1 Load and share
-------------------

The top's share of the IR-drop limit is 2.0% of 0.63 V, 12.6 mV on each
rail from the bumps, and the partition keeps 1.0% from its own pins. The
drop analysis charges each partition its sign-off power and each spine
SRAM its Liberty power plus the specification's macro power. The next table
gives the current that the grid carries at SS.

================================  ===========  ===========================================
Load                              Current      Derivation
================================  ===========  ===========================================
Partition, each                   104.1 mA     65.6 mW at 0.63 V (runs, run 10)
Spine, SRAMs included             85.6 mA      53.9 mW, the top's sign-off power (runs,
                                               run 15)
Link FIFO or phase RAM, each      12.2 mA      7.7 mW, Liberty power and 1.5 mW
Frequency or quarter-wave RAM     7.5 mA       4.7 mW
Whole die, each rail              502 mA       4 x 104.1 + 85.6 mA
Mean density                      3.95 uA/um2  502 mA over the 390.7 x 325.4 um die
Spine density                     8.77 uA/um2  85.6 mA over the 30 x 325.4 um spine
================================  ===========  ===========================================

The resistances below are those that sign-off's analysis uses. M7 to M9
have 0.401 ohm a square, M6 0.38 and M5 0.463. A V4 or V5 cut is 11.8 ohm,
a V6 or V7 cut 8.2 ohm and a V8 cut 6.3 ohm. The estimates below count a
bar cut as one cut.

10.2 Straps and vias
--------------------

M8 and M9 carry nothing but the supply, so each is filled with straps of
both rails in turn, as wide and as close as the kit allows. The deck asks
1.0 um between straps of 1 um and wider, which M9 keeps, and M8 keeps 1.4 um
between straps and 1.2 um at its tabs. M7 is set to 0.288 um, the width of the
kit's bar via from M6, so that every V6 spans its strap as the deck requires.
The next table gives the straps. Pitches are those of one VDD and VSS pair.

=====  ========  ========  =============  ==============================================
Layer  Width     Pitch     Sheet, a rail  Role
=====  ========  ========  =============  ==============================================
M9     2.0 um    6.0 um    1.20 ohm/sq    vertical, bump landing, VDD on the spine's
                                          centre line
M8     1.6 um    6.0 um    1.50 ohm/sq    horizontal, with the V7 tabs on both edges
M7     0.288 um  2.16 um   3.01 ohm/sq    vertical, whole die, onto every partition M6
                                          pin and every spine M6 strap
M6     0.288 um  2.16 um   2.85 ohm/sq    horizontal, spine and channels, across the
                                          SRAMs' M5 straps
=====  ========  ========  =============  ==============================================

The deck takes a V7 only where the side of its cut lies on a side of the M8
above it, and a horizontal M8 strap has no such side along its length. Each
crossing of an M7 and an M8 strap of one rail therefore gets a tab of M8,
0.288 um wide and 0.2 um tall, on each edge of the strap, with a column of
three cuts along each side of the tab. The strap and its two tabs stay within
M8's 2.0 um. The next table gives the vias.

=====  ===========================================  =====  ==========  ===================
Via    Crossing                                     Cuts   Resistance  One a rail per
=====  ===========================================  =====  ==========  ===================
V8     M9 2.0 um over M8 1.6 um, 114 nm pitch       252    0.025 ohm   36 um2
V7     tab of 0.288 x 0.2 um, two columns of three  6      1.37 ohm    6.48 um2
V6     M7 over an M6 pin, bars at 80 nm             4      2.05 ohm    11.66 um2 over a
                                                                       partition
=====  ===========================================  =====  ==========  ===================

10.3 Bumps
----------

The bumps stand on a checkerboard of 24 um, centred on the spine, with VDD on
the even sites and VSS on the odd ones. Both rails thus have the same number
of bumps in the same pattern, shifted by one site, and the spine's centre
column carries both rails in turn. Each site lies on an M9 strap of its own
rail. The die holds 15 columns and 12 rows of sites, 90 bumps a rail, and
each bump carries 5.6 mA on average. A 16 um pad would cover the other
rail's straps and break M9's 2 um width, so a bump is drawn as its supply
pin on the three straps of its own rail within its footprint. The drop
analysis feeds it at five points along each of those straps, 3 um apart.

Each rail's bump serves 1,152 um2, a disc of radius R = 19.2 um, fed over
about a = 8 um. In a mesh of sheet resistance 1.34 ohm/sq (the geometric
mean of the M8 and M9 figures) at the mean density J, the drop from the bump
to the edge of its cell is
Rs J (R\ :sup:`2` ln(R/a) - (R\ :sup:`2` - a\ :sup:`2`)/2) / 2 = 0.45 mV.
Over the spine the density is 2.2 times as high (0.99 mV). The outer rows
and columns lie about 30 um from the die edge, and the strip beyond them,
fed from one side, adds Rs J w\ :sup:`2` / 2 = 2.5 mV at w = 30.7 um.

The site pitch is set by the spine. The terms below the mesh in sections
10.4 and 10.5 take up to 8 mV, which leaves about 4 mV of the share for the
mesh and for its crowding around an SRAM. A checkerboard of 24 um puts a
bump of each rail within 24 um of every point of the spine and keeps the
spreading there under 1 mV. At 34 um the same estimate gives 3.3 mV over
the spine.

10.4 Drop to a partition pin
----------------------------

The analysis feeds a partition at one node of each M6 pin, at the pin's
centre, so its 104.1 mA leaves through 28 points of each rail, 3.7 mA a pin
on average. The pin then carries the current sideways to the V6 bars of the
M7 straps on either side, about 1 um away. The next table gives the series
terms at the mean pin current.

============================  ==========  ================================================
Term                          Drop        Derivation
============================  ==========  ================================================
M6 pin, centre to the V6      2.6 mV      1.86 mA on each side over 0.99 and 1.17 um at
                                          1.32 ohm/um
V6, two crossings             3.8 mV      1.86 mA each at 2.05 ohm
M7, V6 to the tabs            1.0 mV      0.93 mA each way over 0.75 um at 1.39 ohm/um
V7, eight tabs                0.6 mV      0.47 mA each at 1.37 ohm
V8 and the mesh               0.5 mV      section 10.3, inside the bump array
Sum                           8.5 mV      2.5 mV more at the die edge
============================  ==========  ================================================

The estimate leaves out the further crossings along each pin and strap,
which share the current, so it is an upper bound. Sign-off measured 6.1 to
7.8 mV on VDD and 6.3 to 7.5 mV on VSS at the four partitions (runs,
run 18). Most of it lies in the pin metal and the V6 bars at the pin's
centre, which a uniform load over the partition would not see (0.3 mV for
those terms at the mean density).

10.5 Drop to a spine SRAM
-------------------------

An SRAM's current enters its M4 rails, climbs the SRAM grid's M5 straps
(0.216 um at 1.08 um) to the spine's M6 and M7, and spreads into the mesh
around the SRAM's footprint. The next table gives the estimate for each
SRAM, summed over V4, V5, V6, M7, V7, the crowding of the mesh around the
footprint, Rs I ln(R/r) / 2 pi with r the radius of the footprint, and the
spine's mean mesh drop of 0.99 mV.

====================================  =======  ===================  ========  ===============
SRAM                                  Current  Straps over it       Estimate  Run 18, VDD and
                                               (M5, M6, M7, tabs)             VSS
====================================  =======  ===================  ========  ===============
``fakeregfile_32x46`` (link FIFO)     12.2 mA  6, 7, 3, 17          8.6 mV    5.7, 6.5 mV
``fakeregfile_64x64`` (phase)         12.2 mA  8, 12, 4, 37         5.1 mV    3.1, 3.2 mV
``fakeram7_64x28`` (frequency)        7.5 mA   14, 2, 7, 14         6.3 mV    4.9, 5.0 mV
``fakeram7_256x32`` (quarter-wave)    7.5 mA   8, 19, 4, 56         2.6 mV    1.3, 1.3 mV
====================================  =======  ===================  ========  ===============

The FIFO's estimate is made of 1.0 mV in V4, 0.9 mV in V5, 1.2 mV in V6,
0.4 mV in M7, 1.0 mV in V7 and 3.2 mV of crowding. Every SRAM has M7 straps
of both rails over it at 2.16 um, well inside the 5.4 um that keeps a FIFO's
current off the thin M6 straps. The measured figures are the worst of each
SRAM's instances, and they lie at 50 to 80% of the estimates, which count
only the straps over the footprint.

11. Budgets of the 1.2 GHz grade
================================

Mode ``fast`` times the same layouts with ``dsp_clk`` at 833.3 ps. The
derivation of section 3 gives each group the top's own share of the path,
in which the period cancels, so ``make derive-budgets`` on the top of
release 1.2 (run 60's layouts, timed in run 61) gave the same figures in
``fast`` as in ``func``. The
shorter period therefore falls on the partition. Each maximum of ``fast``
is the maximum of ``func`` less 55 ps, which leaves the partition the time
that ``func`` leaves it less 0.6 ps, unless the top's derived figure with
5 ps in hand is larger. ``scan_en`` keeps 400 ps, because the top holds it
constant, and the minima are those of ``func``, because hold does not
depend on the period. Every budget of ``fast`` thus asks at least as much
of either level as ``func`` does, so layouts built in ``fast`` meet
``func`` too.

The next table gives the budgets of ``fast`` in ps against those of
``func`` and the figures derived on run 61's top.

================  ====  ========  ========  ===========  ========  ========
Ports             Dir.  func max  Derived   fast max     func min  fast min
================  ====  ========  ========  ===========  ========  ========
``ant_*``         in    310       258.2     265          0         0
``rst_n``         in    560       375.8     505          0         0
``cfg_*`` inputs  in    505       372.8     450          0         0
``link_ready``    in    195       180.0     185          0         0
``scan_in*``      in    510       481.0     490          0         0
``scan_en``       in    400       no path   400          0         0
``cfg_rdata*``    out   555       465.5     500          0         0
``link_*``        out   595       574.0     580          -20       -20
``stat_*``        out   625       399.4     570          0         0
``scan_out*``     out   570       354.7     515          -30       -30
================  ====  ========  ========  ===========  ========  ========

On the top of release 1.3 (run 71) every group passes in both modes. The
least unused margin in ``fast`` is 7.1 ps on the ``link_ready`` maximum
(177.9 ps against 185 ps), and 6.0 ps on its minimum at FF.
