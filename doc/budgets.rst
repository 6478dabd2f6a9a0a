.. ==========================================================================
.. budgets.rst
.. split_tree clock latency and port budgets
.. ==========================================================================

===================================
split_tree clock latency and budgets
===================================

1. Clock insertion target
=========================

The chip clocks the ADC interface and the demodulators at an insertion delay
of 595 ps from its ``dsp_clk`` pin at SS. A register of Nzega-CHN that is
clocked at a lower insertion L sees every port path shifted by 595 ps - L:
inputs from the ADC arrive that much later against its edge, and outputs to
the demodulators are captured that much later. At the 450 ps first planned,
the shift would be 145 ps, which the antenna inputs would lose on top of their
445 ps budget and the 220 um climb up the spine.

Nzega-CHN therefore clocks its registers at a mean insertion delay of 560 ps
at SS. The 35 ps left below the limit covers the spread of the registers about
their mean. The table below splits the target between the levels.

==============================  ============  ==============================
Section                         Target (SS)   Where it is built
==============================  ============  ==============================
Top trunk to a partition pin    310 ps        spine trunk and a delay section
                                              at its root, shared by all
                                              four partitions
Partition, pin to registers     250 ps        the partition's own tree, SRAM
                                              clock pins included
Mean insertion at registers     560 ps
Register spread about the mean  +-25 ps       partition and spine subtrees
Latest register or SRAM pin     585 ps        limit 595 ps
==============================  ============  ==============================

The delay section sits in the common part of the trunk, so common path
pessimism removal takes it out of every path inside Nzega-CHN. It only moves
Nzega-CHN's registers toward the ADC interface and the demodulators. The
partition publishes its minimum and maximum latency with its abstract, and the
spine subtree is built to the same mean.

Every port budget below counts from the mean clock arrival at the partition's
registers (``at_mean_arrival`` in the constraints). Before the clock tree the
reference is the ideal clock edge. At the top, the antenna inputs are timed
with 445 ps + 35 ps = 480 ps against the same mean, and the channel outputs
keep 355 ps, since the later capture at the demodulators only adds margin.

2. Distances
============

The partition is placed R0 in the left column and MY in the right, with every
pin edge facing the 40 um spine and 12 um channels round it. The current
floorplan of the partition is 171 um wide and 156 um tall (section 5). The
paths below follow from that and from the spine's plan.

=================================  ===========  =========================================
Path                               Length       Route
=================================  ===========  =========================================
South pins to lower ``ant_`` pins  about 60 um  12 um channel, up the spine, 20 um across
South pins to upper ``ant_`` pins  about 255 um lower partition, row channel, southern
                                                third of the upper partition, 20 um across
Spine centre to ``cfg_`` pins      about 185 um northern third of an upper partition
Link FIFO to ``link_`` pins        about 30 um  FIFO beside its partition's link pins
Reset register to ``rst_n``        about 100 um spine centre to a middle third
=================================  ===========  =========================================

A repeated wire on M4 or M5 at SS is taken as 0.56 ps/um: a BUFx4 every 50 um
at about 23 ps, and a 50 um segment (1.0 kohm, 9.5 fF by the platform's wire
values) adding about 5 ps. This is an estimate until the top is placed.

3. Functional mode budgets
==========================

The budgets below are for mode ``func`` at 888.9 ps, in ps against the mean
register arrival. Every minimum delay is 0. Every input is driven by
BUFx4_ASAP7_75t_R and every output is loaded with 10 fF.

==================  =========  ===========  ===========  ==========================================
Ports               Direction  Delay (max)  Inside       Outside (top) share
==================  =========  ===========  ===========  ==========================================
``ant_*``           in         650          212          480 at the top pin, 20 port buffer,
                                                         145 repeated spine wire
``rst_n``           in         450          412          50 clock to output, 60 fan-out tree,
                                                         55 wire
``cfg_*`` inputs    in         500          362          50 clock to output, 30 broadcast buffers,
                                                         105 wire
``link_ready``      in         250          612          50 clock to output, 40 wire and buffer
``scan_en``         in         400          462          held by the tester, buffered in the spine
``scan_in*``        in         400          462          last flop of the top's chain segment
``cfg_rdata*``      out        500          362          105 wire, 40 partition mux, 30 setup
``link_*``          out        200          662          55 FIFO setup (derated), 20 wire, 25
                                                         write enable gate, 20 early FIFO clock
``stat_*``          out        500          362          top counters, registered on entry
``scan_out*``       out        400          462          first flop of the top's next segment
==================  =========  ===========  ===========  ==========================================

The inside column is the period less the budget and the 27 ps setup
uncertainty. Every input but ``link_ready`` and ``scan_en`` is captured by a
flop at the boundary, and every output comes straight from a flop, so the
inside share only has to carry a port buffer, the wire to the pin and a setup
or clock to output time. ``link_ready`` enables the link register and the
merge FIFO's read, so it keeps the largest share. ``scan_en`` is left free in
this mode so that the chains get hold repair, and it reaches every scan flop
and clock gate through a buffer tree.

The link is one cycle from the link register to the top FIFO's write port.
Its hold margin comes from the FIFO clocks arriving no later than the link
registers, so the link outputs keep a minimum delay of 0.

4. Shift mode budgets
=====================

In mode ``shift`` the clock is 10 ns and ``scan_en`` is held at 1 by case
analysis. Every other port is given 4000 ps in and out, 40% of the period,
against the same mean arrival and with a minimum delay of 0. A scan input
comes from the last flop of the top's chain segment and a scan output goes to
the first flop of the next, a few hundred ps apart at most, so shift timing is
set by hold, which the minimum delays keep.

5. Figures of the first runs
============================

These figures come from the flow's own runs and rest on the typical-only SRAM
model, so they are estimates.

=================================  ================  ===================================
Figure                             Value             Run
=================================  ================  ===================================
Synthesized cells                  40,406            synthesis at SS, first RTL
Partition die                      170.8 x 155.5 um  floorplan, first RTL
Partition core                     168.6 x 153.4 um  floorplan, first RTL
Utilization, cells over core less  49.2 %            placement, first RTL
SRAMs and halos
Utilization with the SRAMs         64.5 %            placement, first RTL
Setup WNS and TNS, ideal clocks    +16.5 ps, 0 ps    placement at SS, first RTL
=================================  ================  ===================================
