.. ==========================================================================
.. floorplan.rst
.. Top-level floorplan, pins, grid and clock insertion
.. ==========================================================================

=============================
Nzega-CHN top-level floorplan
=============================

1. Design
=========

The die of ``nzega_chn`` holds the four ``split_tree`` partitions in a 2 x 2
array around a vertical spine. The left column is placed R0 and the right
column MY, so the pin edge of every partition faces the spine. The spine holds
the top logic and its seven SRAMs, laid out along the data flow from south to
north: the link FIFOs beside the partitions that write them, the arbiter at
mid-height, the channel tables and the mixer north of it, and the output
registers at the north edge beside the channel pins. The antenna pins are on
the south edge of the spine, the channel stream on its north edge, and
AHB-Lite and test on the west edge at mid-height. The scripts find every
partition, SRAM and port by query, and take the partition's size from its LEF
abstract.

2. Die size
===========

The die follows from the partition size, the spine width and the channels.
The next table gives the terms and the die that they give with the routed
partition's abstract, whose outline is frozen (runs, run 30). The partition
placed at the derived aspect in run 6 was 175.014 x 151.2 um and gave a die
of 392.040 x 326.430 um.

===========================  ===========  ==========================================
Term                         Value        Derivation
===========================  ===========  ==========================================
Partition width W            174.366 um   from the routed partition's LEF
Partition height H           150.660 um   from the routed partition's LEF
Spine width S                30.0 um      section 3
Edge channel E               6.0 um       section 2.1
Row channel R                12.0 um      section 2.1
Die width                    390.744 um   2E + 2W + S, rounded up to the site
Die height                   325.350 um   2E + 2H + R, rounded up to the row
Aspect (width to height)     1.201        required about 1.2, see below
Die area                     0.1271 mm2
===========================  ===========  ==========================================

The die aspect follows the partition's. For a die of 1.2 at this spine and
these channels the partition must satisfy W = 1.2 H - 6.6 um, which at its
present area is an aspect of about 1.157. The partition's core is shaped to
that (split_tree clock latency and budgets, section 5), and its first
floorplan at 1.098 had given a die of only 1.145. Widening the spine or the
channels to the same end would only add empty area, so the partition's aspect
is the figure to move.

The core fills the die, so standard-cell rows run into every channel and the
spine. Rows under the partitions and SRAMs are cut with a 2 um halo.

2.1 Channels
------------

The plain channels carry little, so they are kept well under the 12 um limit
of the specification where they can be. The next table lists them.

=====================  =======  ================================================
Channel                Width    Content
=====================  =======  ================================================
Between the rows       12 um    AHB-Lite and test buses (110 signals) from the
                                west edge to the spine, with their repeaters
West edge              6 um     jogs of the AHB-Lite and test pins that lie
                                outside the row channel
East, south, north     6 um     taps and supply only
=====================  =======  ================================================

The row channel takes the AHB-Lite and test buses on M4 and M6, which give
about 250 and 180 tracks across 12 um, and leaves rows for their repeaters on
the 177 um run to the spine.

3. Spine
========

The spine runs the full die height between the two columns. Its width is set
by the limits in the next table. The cell area is that of the top's placement
(runs, run 6), 1,413 um2 of standard cells in 10,185 instances, grown by a
third for scan, clock tree and hold buffers.

=================================  ===========  ====================================================
Limit                              Width        Reason
=================================  ===========  ====================================================
Cell area at 54% utilization       16.8 um      (1,884 / 0.54 + 1,989) um2 of cells and SRAM halos
                                                over the 326 um spine height
Link FIFO band                     30 um        two FIFOs of 6.08 um with 2 um halos (20.2 um), and
                                                about 10 um between the halos for the FIFO pins,
                                                the FIFO control and the buses that pass (the
                                                upper antennas' 66 wires, the clock trunk)
Frequency RAM band                 30 um        the 14.63 um frequency RAM with halos (18.6 um), and
                                                the phase stage, which reads it, beside its pin
                                                wall (11.4 um)
Vertical routing                   under 8 um   about 300 signals (four FIFO read buses, two antenna
                                                buses, the channel stream) against some 1,500
                                                tracks on M3, M5 and M7 at 30 um
=================================  ===========  ====================================================

The FIFO and frequency RAM bands bind, so the spine is 30 um. The SRAM
footprints with halos add up to 1,989 um2. At 30 um the standard cells fill
14% of the spine's free area in that placement, and most of them gather
around the arbiter at mid-height. A spine of 40 um gave no better slack over
three placement draws (section 8), so the narrower one was kept.

3.1 SRAMs
---------

The SRAMs have all their pins on one edge (M4), and each is turned so that
that edge faces the logic it serves. The next table gives their places.

=====================  =====  ==================================================  ========
SRAM                   Count  Place                                               Orient
=====================  =====  ==================================================  ========
``fakeregfile_32x46``  4      against the partition that writes it, centred on    MY west,
                              that partition's ``link_`` pins                     R0 east
``fakeram7_64x28``     1      west side, just north of mid-height, beside the     MY
                              arbiter
``fakeregfile_64x64``  1      east side, from the top of the frequency RAM's      R0
                              halo upward
``fakeram7_256x32``    1      west side, above the upper link FIFOs               MY
=====================  =====  ==================================================  ========

The quarter-wave RAM goes above the upper FIFOs because the partition's link
pins sit low on its edge (about 53 um up a 151.2 um edge), which leaves too
little height between the row channel and the upper FIFOs for the frequency
RAM and a 42 um RAM on one side. Its pin wall then faces the phasor fold and
the mixer, which the placer gathers around it.

The same height, 44 um from the row channel to the upper FIFOs, must take the
frequency RAM (6 um), the phase RAM (28 um) and three halo gaps of 2 to 4 um.
Started above the row channel, the phase RAM's halo ran into the upper east
FIFO's after rounding to the row, so the stack starts 2 um above mid-height,
inside the row channel's height, where the spine is free. The halos then
stay 5.2 um apart.

A link FIFO is found by tracing its write data back to the partition that
drives it, so the script places it without relying on instance names. Its
pins face the spine centre, because its read port feeds the arbiter and its
write port is fed over it from the partition's link register.

3.2 Output registers
--------------------

The 43 registers that drive the channel stream, with the inverters between
their QN outputs and the ports, are held in a region across the spine in the
top 20 um below the north edge channel. They are found by tracing each
``chan_`` output back to its register. Left free, the placer put them about
80 um south of the pins, beside the mixer. Held, the output stage follows
them north. Setup was met in every draw either way (section 8), so the region
costs no slack at this stage.

Until release 1.2 the region held only the inverters, because the scan
swap after the floorplan put each flop in a new instance outside its group.
The swap now keeps the group, so the registers themselves are held.

The script stops if a spine SRAM, grown by its halo, runs into another or
into this region, as a change of the partition's pin placement could make
happen. Where the quarter-wave RAM has no room between the upper FIFOs and the
region, it goes between the frequency RAM and the upper west FIFO instead,
which is where it lands with a partition of the planned 155 x 135 um.

3.3 Antenna registers
---------------------

Since release 1.2 the top registers each antenna's 33 inputs before its
partition. Each partition's antenna registers, with the inverters behind
their QN outputs, are held in a region 10 um high, centred on the height
of the partition's antenna pins, between its link FIFO (with the FIFO's
halo) and the middle of the spine. They are found by tracing each antenna
pin of the partition back to its register, and the script stops unless it
finds 33 for each partition. On run 60 the regions run from x = 190.4 to
195.4 um for the west partitions and 195.4 to 200.3 um for the east ones,
at y = 55.3 um (lower row) and 218.1 um (upper row).

4. Partitions and antenna order
===============================

The antenna pins lie on the south edge of the spine in the order antenna 0 to
3 from west to east. The outer pairs of pins feed the lower row and the inner
pairs climb the spine to the upper row, so that no antenna bus crosses
another. The instances therefore sit as in the next table.

============  ============  ======  ========================  ==================
Instance      Antenna       Orient  Lower-left corner         Position
============  ============  ======  ========================  ==================
``u_tree0``   ``ant0_*``    R0      (E, E)                    south-west
``u_tree1``   ``ant1_*``    R0      (E, E + H + R)            north-west
``u_tree2``   ``ant2_*``    MY      (E + W + S, E + H + R)    north-east
``u_tree3``   ``ant3_*``    MY      (E + W + S, E)            south-east
============  ============  ======  ========================  ==================

The antenna buses of ``u_tree1`` and ``u_tree2`` run about 200 um up the
spine to the southern third of their partitions' pin edges, with repeaters in
the spine.

5. Pins
=======

The top's pins are placed by edge and in a fixed order, as the next table
gives. Pins on the south and north edges are on M5, those on the west edge on
M4, at least 0.096 um apart (two M5 tracks). The grid's M5 straps reach the
south and north edges in the spine, so the pin placer is kept 0.096 um clear
of each of them, and the pins are placed after the grid. With three tracks
between pins and the straps left out, 33 antenna pins no longer fitted in a
band of 6.5 um.

==========  ====================================  ==============================================
Edge        Span                                  Pins, in order
==========  ====================================  ==============================================
South       spine, four bands of 6.5 um, west     ``ant0_*``, ``ant1_*``, then ``ant2_*``,
            to east, 2 um clear at the middle     ``ant3_*``, each as valid, I, Q
South       middle of the die, within 2 um        ``dsp_clk``, ``dsp_rst_n``
North       spine, less 2 um at each side         ``chan_valid``, ``chan_id``, ``chan_i``,
                                                  ``chan_q``, ``chan_ready``
West        28 um centred at mid-height           ``scan_out``, ``scan_in``, ``scan_en``,
                                                  ``test_mode``, ``hresetn``, ``hclk``,
                                                  ``hsel``, ``hready``, ``htrans``, ``hwrite``,
                                                  ``hsize``, ``haddr``, ``hwdata``,
                                                  ``hreadyout``, ``hresp``, ``hrdata``
==========  ====================================  ==============================================

6. Power grid
=============

Signals of the top route on M2 to M6, the clock on M2 to M7, and M7 to M9
carry the supply.
The top repeats the partition's rails and M5 straps in the spine and
channels, crosses the whole die with M7 straps that land on the partitions'
M6 supply pins, and carries the supply on M8 and M9 straps of both rails in
turn, fed from a checkerboard of bumps. The straps, vias and bumps are
derived from the load in split_tree clock latency and budgets, section 10.
The next table gives the straps. Pitches are those of one VDD and VSS pair.

=====  ==========  ========  ======================================================
Layer  Width       Pitch     Role
=====  ==========  ========  ======================================================
M1     0.018 um    0.54 um   followpin rails
M2     0.018 um    0.54 um   followpin rails
M5     0.120 um    5.4 um    spine and channel straps, as in the partition
M6     0.288 um    2.16 um   spine and channel straps, across the SRAMs' M5 straps
M7     0.288 um    2.16 um   whole die, onto partition M6 pins and spine M6 straps
M8     1.6 um      6.0 um    horizontal, with V7 tabs at each M7 strap of its rail
M9     2.0 um      6.0 um    vertical, bump landing, VDD on the spine's centre line
=====  ==========  ========  ======================================================

M7 is as wide as the kit's bar via from M6, whose bars span the strap as the
deck requires, and the bars stand 80 nm apart. The V7 cuts sit in tabs of
M8 as wide as the M7 strap, one on each edge of the M8 strap, with the cuts
along the tabs' sides, because the deck takes a V7 only where its side lies
on a side of the M8. The vias from
M8 to M9 are at a cut pitch of 114 nm. The die grid's M5 stops at each
SRAM's halo, so every SRAM carries M5 straps of its own (0.216 um at
1.08 um) across its M4 rails up to the spine's M6. The spine's M5 and M6
straps stop 1 um short of the partitions, because at their edge a strap came
54 nm from the partition's own M6 metal and the router marked the spacing.
Rows are cut 2.5 um above and below each SRAM and partition, since a row in
the 2 um halo above the frequency RAM was left without a via to any strap.
The router holds signal wires to M6, so the spine's vertical trunks run on
M3 and M5, which have about 1,400 tracks across the spine for some 300
trunks.

The bump sites form a checkerboard of 24 um centred on the spine, VDD on
the even sites and VSS on the odd ones, 15 columns by 12 rows, 90 bumps a
rail. Each site lies on an M9 strap of its own rail. A bump is drawn as its
supply pin on the three straps of its rail inside its 16 um footprint, with
no pad metal, so no M9 shape is wider than 2 um and no pad covers the other
rail. The floorplan writes the drop analysis's feed points, five along each
of those straps, to a bump list that the sign-off configuration includes.
The committed copy is checked against the floorplan's in the CI flow lane.

The top's share of the IR-drop limit is 2.0% from the bumps. The platform
gives M8 and M9 no resistance, so the flow's own tools compute no drop here,
and the figure comes from the sign-off run, which takes the kit's values.

7. Clock insertion and port budgets
===================================

The chip clocks the ADC interface and the demodulators at 595 ps, which is
also the specification's limit on the insertion delay to every flop and SRAM
clock pin of the block. Port budgets count from the mean clock arrival at the
block's registers, as the sign-off convention does. A block whose own mean
arrival is L sees the chip's launch and capture edges 595 - L later than its
budgets assume. With the 450 ps of the first plan, an antenna sample launched
at 595 ps would arrive 145 ps later than the 445 ps budget allows for, and an
output that changes at 510 ps would break the demodulator's hold at 595 ps.

The ``dsp_clk`` tree is built to a mean arrival of 555 ps at SS with the
constraints' 5% late derate, so that every sink lies under 595 ps with that
derate. Sign-off counts the mean without the derate, about 522 ps on that
tree (runs, run 13). A mean of 555 ps without derate cannot be had inside
the limit, because the partition's own spread of 66 ps is wider than the
40 ps between such a mean and the limit. The tree keeps its aim, and the
constraints place the chip's edge at one absolute time per corner instead
(595 ps at SS), with the offset from the mean measured in each session.
The edges, their scaling to TT and FF and the resulting delays are given in
split_tree clock latency and budgets, section 2.

The partition's published latency is its own share of the 555 ps, and the top
trunk makes up the rest. The partition's ports face the top's registers, so
its own budgets count from its own mean arrival and are derived from the
built top (split_tree clock latency and budgets, section 3).

Until the tree is built, the constraints stand 555 ps of ideal latency in for
it on ``dsp_clk``. The timer takes the tree that a partition's timing view
holds (its clock tree path) off the ideal latency at the partition's clock
pin, so the ideal figure stands for the insertion to every register, inside
the partitions too, and the pins need no latency of their own. A pin
latency of 555 ps less the published mean, tried first, put the partition's
registers that much early and showed a miss of 240 ps on the antenna inputs
of the upper partitions after placement.

8. Placement
============

The top is placed on its synthesized netlist against the partition's LEF
abstract and SS timing view, both written from the placed partition, each
corner's view in a session with only that corner loaded, from the partition's
constraints without their driving cells. That partition has no clock tree
yet, so its view holds no latency, and the flow says so to the constraints
(section 7). The next table gives the result at SS after global placement,
design repair and detailed placement, with placement parasitics. All figures
are estimates, because the partition view is one of a placed and not a routed
partition, and the SRAMs have typical views only.

==============================  ======================  ======================
Item                            Run 4, partition 1.098  Run 6, partition 1.158
==============================  ======================  ======================
Die                             383.508 x 335.070 um    392.040 x 326.430 um
Aspect (width to height)        1.145                   1.201
Standard cells, taps aside      10,311, 1,417 um2       10,185, 1,413 um2
Worst setup slack               +27.2 ps                +19.7 ps
Total negative setup slack      0 ps                    0 ps
Worst hold slack (ideal)        +8.4 ps                 +10.3 ps
==============================  ======================  ======================

Both runs use placement seed 3. In run 4 three draws of the same floorplan
lay between +2.0 and +27.2 ps, and with the output registers left free
between +3.2 and +24.4 ps, so the draws differ by more than the floorplans
do, and the +19.7 ps of run 6 is within that spread. Only one draw of run 6
was made. The closest setup paths in both are the 32-bit status counters,
fed from a partition's ``stat_drop`` (``u_counters.gen_count[7].counter`` in
run 6), and the closest hold paths the antenna inputs of ``u_tree0`` and
``u_tree3``. An earlier synthesis, made before the crossings were bounded,
missed by up to 86 ps after placement, because the unbounded ``hresetn`` path
led synthesis to relax the whole ``dsp_clk`` domain.

9. Scan chains
==============

Every flop of the top becomes the SDFH of the same drive and threshold after
the floorplan, except the three reset synchronizers' first stages, which
stay plain flops with their asynchronous clear. The synchronizers' second
stages also have an asynchronous clear, which no scan flop has, so they keep
their cell behind a scan mux (an AO22 with an inverted ``scan_en``). Two of
them are muxed. The third, ``u_ahb.u_dsp_reset_sync.held``, is left out of
the chains, because its clear comes from the scan flop ``rst_n`` and would
clear it while the chains shift. The level synchronizers' first stages
(``u_crossing.u_request_sync.meta``, ``u_ahb.u_ack_sync.meta``) stay in
their chains, each followed directly by its second stage, so no chain ends
on a first stage and each first stage feeds only its second.

Chain k, k = 0 to 7, enters at ``scan_in[k]``, passes chain k of each
partition and then the top's own segment, which is stitched by location
after a first placement by wire length. The RTL joins the partitions in the
same order (``u_tree0`` from the port, each later one from the previous
one's ``scan_out``), so equivalence compares the partitions' scan inputs
like any other pin, and the flow only checks that join before it stitches
the top's segment. The next table gives the chain in shift order.

=====  ======================================  ==========================================
Step   Cells                                   Clock
=====  ======================================  ==========================================
1      ``scan_in[k]``, west edge               timed against ``dsp_clk``
2      chain k of ``u_tree0``, then of         ``dsp_clk``, through the partitions'
       ``u_tree1``, ``u_tree2``, ``u_tree3``   ``scan_in[k]`` and ``scan_out[k]``
3      207 or 208 dsp_clk flops of the top     ``dsp_clk``
4      lockup latch ``scan_lockup_k``          ``dsp_clk``, transparent while it is low
5      15 or 16 hclk flops of the top          ``hclk``
6      ``scan_tail_k``, ``scan_out[k]``        timed against ``hclk``
=====  ======================================  ==========================================

The latch holds the last dsp_clk flop's value while ``dsp_clk`` is high and
passes it on the falling edge, half a shift period before the next rising
edge of ``hclk``. Setup and hold into the first hclk flop therefore keep
4.2 ns and 5.2 ns in shift (runs, run 19), although the two trees arrive
about 400 ps apart. A run boundary that falls right after a level
synchronizer's first stage is moved past its second stage, so no chain
leaves a first stage for another cell. In functional mode ``scan_en``
deselects every scan input, so the latch's path into an hclk flop carries
nothing. It is bounded by one ``dsp_clk`` period without a hold check. In
shift mode both clocks come from the tester with one waveform and the latch
path is timed.

``scan_en`` drives its 1,818 loads through a tree of BUFx4 cells, 76 leaves
of up to 24 nearby pins and 7 branch buffers fed from the port, because it
is held constant in both modes and timing repair leaves it alone.

10. Clock tree
==============

The ``dsp_clk`` tree is built in three parts. A trunk of BUFx12f buffers,
one every 90 um, rises in the spine from the south-middle pin to the die
centre. There it feeds two roots. The partition root splits north and south
by equal runs to the height of the partitions' clock pins (mid-height of
their spine-facing edges), where one buffer between each pair of pins
drives both partitions of its row. The spine root feeds the tree that the
tree builder makes for the top's own registers and clock gates, with the
partitions and SRAMs taken off the clock net while it is built. Clock wires
are estimated on M5.

Each SRAM is then given a clock buffer of its own beside its clock pins,
fed from the net on the path to the nearest leaf whose arrival one stage
later comes closest to the registers' mean, and moved up that path or given
delay stages until it lies within half a stage of it. A link FIFO aims
50 ps earlier than the registers, so that it is clocked no later than the
partition's link register. The FIFO's write port still needs 50 ps of hold
(the fakeregfile model), so the link data also carry hold buffers.

The branches are then balanced to their aims, measured at SS with the
constraints' late derate. The spine's registers aim at the mean of 555 ps.
The partition pins aim at 555 ps less the partition's published mean, but
no later than 580 ps less its published maximum, so that the partition's
latest register stays 15 ps within the 595 ps limit. That second bound is the one
that holds, because the partition's own spread (69 ps at SS) is wider than
the 40 ps between the mean and the limit. Delay stages (BUFx4) go into the
common trunk as far as both branches need them and into the branch that
needs more after that. The tree builder's balance was estimated on
placement, where the clock wires come out slower than extracted, and not by
the same amount on each branch, so the ECO stage measures the extracted
layout and trims each branch again, by whole stages behind its root and by
the size of the chain's last cell.

The next table gives the insertion delay of the routed, extracted layout at
SS with the late derate (runs, run 11), against the partition's published
latency of 195.7 to 261.6 ps (mean 225.0 ps). The partitions' rows are the
pin's arrival plus the published minimum and maximum.

==================================  ===========  ===========  ===========
Sinks                               Min (ps)     Max (ps)     Mean (ps)
==================================  ===========  ===========  ===========
Top registers (1,662)               537.3        559.0        549.1
Link FIFOs (four)                   524.1        535.4
Frequency, phase and table RAMs     535.1        564.3
Partitions ``u_tree0`` to ``3``     514.3        581.1        547.3 to 548.1
Whole design                        514.3        581.1
==================================  ===========  ===========  ===========

The skew over the whole design is 66.7 ps and the latest sink 581.1 ps,
within the 100 ps and 595 ps limits. These are late arrivals, with the
constraints' 5% derate. The sign-off command counts the mean without it and
gave 521.9 ps for the same tree (runs, run 13). The constraints measure it
again in each session (section 7).

11. Routing, ECO and GDS
========================

Every port that switches is given a buffer of its own during placement.
The routing stage takes signals on M2 to M6 and clocks on M2 to M7. After
global routing the design is repaired for slew and capacitance, then for
setup and hold at SS and FF, and routed in detail, and every row is filled.
The ECO stage extracts the
routed layout, trims the clock as in section 10, repairs what still misses,
and routes the changed nets again with the other cells locked in place. Hold
repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which the rest
of the flow keeps out with the fractional drives, because they give the most
delay for their area. The final stage writes the database and the DEF, and
a KLayout script streams the GDS from the DEF with the standard cells'
layouts and the partition's own GDS in its four places. The SRAMs have no
layout and stay black boxes.

12. Spare cells
===============

Both levels carry groups of spare cells in their base layers, for changes
made by metal and vias alone (specification, section 8). A group abuts in
one row, and its cells are named ``spare_NN_role``, with NN the group
number. The groups are placed in the floorplan stage, after the macros,
taps and power grid and before the logic, so that the placer fills in
around them.

12.1 Mix
--------

The next table gives the cells of a group in the order in which they abut,
with the reason for each. Every cell is RVT, never SLVT, and of a drive
that synthesis and repair map to (x1, ``BUFx2`` and ``HB1xp67``). The row
height is 0.27 um.

==========  ===========  ==========  =================================================
Role        Cell         Width (um)  Reason
==========  ===========  ==========  =================================================
flop        ``SDFHx1``   1.350       A new register. It is a scan flop, clocked from
                                     an ungated leaf of its domain's tree, with SE on
                                     ``scan_en`` and in the level's scan chains, so a
                                     change connects only its D and output.
inv_0       ``INVx1``    0.162       Inversion, and with ``nand2`` and ``nor2`` any
inv_1                                two-input AND or OR term.
buf         ``BUFx2``    0.270       Drive for a new net that runs to another group
                                     or across a unit.
nand2       ``NAND2x1``  0.324       Two-input term.
nor2        ``NOR2x1``   0.324       Two-input term.
xor2        ``XOR2x1``   0.648       Compare and toggle, as in a counter or a parity
                                     bit.
aoi22       ``AOI22x1``  0.540       A two-way select or two gated terms in one cell.
oai22       ``OAI22x1``  0.540       The dual of ``aoi22``.
hold_0      ``HB1xp67``  0.216       The delay cell of the flow's hold repair, for the
hold_1                               hold of a new path, since the change cannot
                                     repair hold by sizing.
tielo       ``TIELOx1``  0.162       Drives ``spare_NN_low``, which ties every other
                                     input of the group, the flop's D included.
tiehi       ``TIEHIx1``  0.162       Output open, for a change that needs a constant 1.
==========  ===========  ==========  =================================================

The flop's output drives the next cell of its chain, and every output other
than the flop's and the tie-low cell's is open. A group is 5.076 um wide
(1.371 um2). The groups beside SRAM write ports carry two more ``HB1xp67``
(``hold_2``, ``hold_3``), because the write ports need about 50 ps of hold
at FF (Nzega-CHN design review, finding E4), and are 5.508 um wide
(1.487 um2).

12.2 Placement
--------------

Each level's spare regions are found by query, from the SRAM and link FIFO
boxes, the positions of the AHB-Lite pins and the output-register region
(section 3.2), and never from fixed coordinates. The groups of a region
stand on an even grid over it, whose pitch follows from the region's size
and its number of groups. Each group is placed in the row nearest its aim
that has a free span for it, two sites clear of its neighbours, and held in
place. Rows stop at the halos, so no group lies inside a halo, and none lies
in the row channel or the edge channels.

Gates and tie cells are marked dont_touch as they are placed. The flops are
held too, except while the clock tree is built, because the tree builder
must reconnect their clock pins to the leaves of the tree. Every stage from
placement on checks that each spare keeps the master, origin and
orientation that the floorplan gave it, and stops if one does not.

12.3 Top regions
----------------

All the top's groups lie in the spine, which is 30 um wide. The next table
gives the regions from south to north. The groups of the two FIFO regions
stand between the link FIFOs of a pair, at their write ports, and those of
the phase region face the phase RAM's pins. The link FIFOs and the phase RAM
are written every cycle, so these groups carry the two extra hold buffers. Every group has a ``dsp_clk`` flop except those of
the AHB-Lite band, whose flops are on ``hclk``.

==========  ==================================  ======  =============  ====================================
Region      Place                               Groups  Pitch          Logic served
==========  ==================================  ======  =============  ====================================
antenna     south end, below the lower link     2       30 x 22.4 um   antenna registers near the south
            FIFOs                                                      pins
fifo_south  between the lower link FIFOs        2       15 x 24.8 um   lower link FIFO write ports
ahb         band 24 um high, centred on the     4       15 x 12 um     AHB-Lite end, crossing on ``hclk``
            height of the AHB-Lite pins
phase       west of the phase RAM, over its     2       17.6 x 14 um   phase RAM write port, phase stage
            height
middle      between the lower and upper link    12      15 x 23 um     crossing, counters, frequency and
            FIFO pairs                                                 phase stages, mixer, arbiter
fifo_north  between the upper link FIFOs        2       15 x 24.8 um   upper link FIFO write ports
output      from the upper FIFOs to the         7       15 x 16.6 um   output stage
            output-register region
==========  ==================================  ======  =============  ====================================

The AHB-Lite band lies within the height of the middle region. The control
logic that a change is most likely to touch (the AHB-Lite end, the
crossing, the frequency and phase stages, the counters and the output
stage) gets the closest pitch.

12.4 Partition regions
----------------------

The partition's groups follow its SRAM columns (split_tree clock latency
and budgets, section 5). The control strip runs the full core height on the
east side, from the last SRAM column's face strip to the spine-facing edge.
The two write regions span the height of the SRAM columns, one in the pin
channel between the first two columns, which the write ports of stages 4
and 5 face, and one in a strip 10 um wide on the east face of the last
column, where the write ports of stage 6 lie. Their groups carry the two
extra hold buffers. The south band lies under the SRAMs. Every group has a
``dsp_clk`` flop. The next table gives the regions.

=============  ===============  ======  ==============  ======================================
Region         Size             Groups  Pitch           Logic served
=============  ===============  ======  ==============  ======================================
control        36.5 x 148.5 um  8       36.5 x 18.6 um  select map, merge, schedule, the last
                                                        stage's control
write_channel  16.0 x 97.6 um   2       48.8 um         stage 4 and 5 write ports
write_face     10.0 x 97.6 um   2       48.8 um         stage 6 write ports
south          135.8 x 48.8 um  6       33.9 x 24.4 um  adder trees of the flop stages and
                                                        their control
=============  ===============  ======  ==============  ======================================

The south band's six groups stand on a grid of 4 x 2 at the widest pitch,
because a change is least likely in the adder trees.

12.5 Amounts
------------

The amount of spare cells is their area over the level's standard-cell
area, taps and fill aside. The top must carry at least 2 %, and the
partition at least 0.3 % (about 24 um2). The partition's amount is set by
its utilization of 54 %, which counts the spares, and under which release
1.3 left 31 um2. The next table gives the amounts.

==============  ======  ===========  ==========  ===============  ======  ==============
Level           Groups  Spare cells  Spare area  Standard cells   Share   Required
==============  ======  ===========  ==========  ===============  ======  ==============
``split_tree``  18      242          25.14 um2   about 7,800 um2  0.32 %  at least 0.3 %
``nzega_chn``   31      415          43.19 um2   about 1,920 um2  2.2 %   at least 2 %
==============  ======  ===========  ==========  ===============  ======  ==============

Four groups of the partition and six of the top carry the two extra hold
buffers. The top holds 27 spare flops on ``dsp_clk`` and 4 on ``hclk``, and
the partition 18.

``make check-spares-split_tree`` and ``make check-spares-nzega_chn`` check
the amount and fail below it. They also report the spares by kind and the
Manhattan distance from each functional flop to the nearest spare flop,
worst and 95th percentile. Their figures are given in the release record.

12.6 Pictures
-------------

The pictures below mark the spare groups on each level.

.. image:: split_tree_spares.png
   :width: 480
   :alt: split_tree placed, with its spare groups marked

``split_tree`` with its spare groups, drawn from the placed layout by
``make picture-spares``.

.. image:: nzega_chn_spares.png
   :width: 120
   :alt: nzega_chn placed, with the spare groups in the spine marked

``nzega_chn`` with its spare groups, drawn from the placed layout by
``make picture-spares``.
