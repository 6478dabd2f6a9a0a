.. ==========================================================================
.. budgets.rst
.. split_tree clock latency and budgets, top power grid
.. ==========================================================================

====================================
split_tree clock latency and budgets
====================================

1. Clock insertion target
=========================

The chip clocks the ADC interface and the demodulators at an insertion delay
of 595 ps from its ``dsp_clk`` pin at SS. A register of Nzega-CHN that is
clocked at a lower insertion L sees every port path shifted by 595 ps - L:
inputs from the ADC arrive that much later against its edge, and outputs to
the demodulators are captured that much later. At the 450 ps first planned,
the shift would be 145 ps, which the antenna inputs would lose on top of their
445 ps budget and the 220 um climb up the spine.

Nzega-CHN therefore clocks its registers at a mean insertion delay of 555 ps
at SS. The 40 ps left below the limit covers the late spread of the registers
about their mean, and the 100 ps skew limit leaves 50 ps for the early one.
The table below splits the target between the levels.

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
pessimism removal takes it out of every path inside Nzega-CHN. It only moves
Nzega-CHN's registers toward the ADC interface and the demodulators. The
partition publishes its minimum and maximum latency with its abstract, and the
spine subtree is built to the same mean.

Every port budget below counts from the mean clock arrival at the partition's
registers (``at_mean_arrival`` in the constraints). Before the clock tree the
reference is the ideal clock edge. At the top, the antenna inputs are timed
with 445 ps + 40 ps = 485 ps against the same mean, and the channel outputs
keep 355 ps, since the later capture at the demodulators only adds margin.

2. Distances
============

The partition is placed R0 in the left column and MY in the right, with every
pin edge facing the 30 um spine and channels of 6 um and 12 um round it. The
current floorplan of the partition is 175 um wide and 151 um tall (section 5).
The paths below follow from that and from the spine's plan.

=================================  ============  =========================================
Path                               Length        Route
=================================  ============  =========================================
South pins to lower ``ant_`` pins  about 60 um   12 um channel, up the spine, 20 um across
South pins to upper ``ant_`` pins  about 255 um  lower partition, row channel, southern
                                                 third of the upper partition, 20 um across
Spine centre to ``cfg_`` pins      about 185 um  northern third of an upper partition
Link FIFO to ``link_`` pins        about 30 um   FIFO beside its partition's link pins
Reset register to ``rst_n``        about 100 um  spine centre to a middle third
=================================  ============  =========================================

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
``ant_*``           in         650          212          485 at the top pin, 20 port buffer,
                                                         145 repeated spine wire
``rst_n``           in         450          412          50 clock to output, 60 fan-out tree,
                                                         55 wire
``cfg_*`` inputs    in         500          362          50 clock to output, 30 broadcast buffers,
                                                         105 wire
``link_ready``      in         250          612          50 clock to output, 40 wire and buffer
``scan_en``         in         400          462          held by the tester, buffered in the spine
``scan_in*``        in         400          462          the top's ``scan_in`` port or the previous
                                                         partition's last chain flop (section 9)
``cfg_rdata*``      out        500          362          105 wire, 40 partition mux, 30 setup
``link_*``          out        200          662          55 FIFO setup (derated), 20 wire, 25
                                                         write enable gate, 20 early FIFO clock
``stat_*``          out        500          362          top counters, registered on entry
``scan_out*``       out        400          462          the next partition's first chain flop, or
                                                         the top's first dsp_clk chain flop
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
the mean over the registers, midway between early and late (runs, run 10).

======  ============  ============  ============
Corner  Minimum (ps)  Maximum (ps)  Mean (ps)
======  ============  ============  ============
SS      195.7         261.6         225.0
TT      146.5         197.5         168.7
FF      118.5         162.1         136.9
======  ============  ============  ============

The mean at SS is 25 ps under the 250 ps of section 1, so the top's trunk
and its delay section carry about 330 ps for the mean insertion of 555 ps.
The latency moved by up to 28 ps between layouts whose cores differ by a
micron, because the builder clusters the registers anew each time, so the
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
