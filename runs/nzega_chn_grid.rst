.. ==========================================================================
.. nzega_chn_grid.rst
.. Top-level power grid and bumps, runs 16 to 18
.. ==========================================================================

================================================
Nzega-CHN top level: power grid, runs 16 to 18
================================================

1. Cause
========

Run 15 read a drop of 4.53% on VDD (28.6 mV at ``u_fifo3``'s SRAM) and
5.74% on VSS (36.2 mV at ``u_tree3``) against the top's share of 2.0%
(12.6 mV). Its M8 and M9 straps were 1.6 um wide with one VDD and VSS pair
every 25 um, so each rail had one strap every 25 um, a sheet of about
6.3 ohm a square. A bump fed one strap over its 16 um pad, which in such a
mesh acts almost as a point. The spreading estimate of the grid derivation
(split_tree clock latency and budgets, section 10.3) gives about 23 mV for
that mesh with a bump every 50 um and a feed of 1.5 um. The spine, which draws 2.2 times the die's
mean density, had three VDD bump columns near it and two of VSS. At the
SRAMs the current also crossed M7 straps of 0.544 um at 5.4 um on its way
down, and the spine's M6 only every 5.4 um.

2. Fix
======

The grid was derived from the load before it was built (split_tree clock
latency and budgets, section 10). M8 and M9 are filled with VDD and VSS
straps in turn, 1.8 um (1.6 um from run 18) and 2.0 um wide at a pair
pitch of 6 um, a sheet of 1.2 to 1.5 ohm a square for each rail. M7 and the spine's M6 are 0.288 um
wide at 2.16 um. The bumps stand on a 24 um checkerboard centred on the
spine, 90 a rail in the same pattern, each drawn as its supply pin on the
three straps of its own rail inside its footprint and fed at 15 points along
them. The floorplan writes those feed points to a bump list that sign-off
includes, and ``check-bumps-nzega_chn`` in the CI flow lane fails when the
committed copy differs.

Three classes of the deck that the top's DRC showed in run 15 follow from
the same straps and vias. V6.M7.AUX.2 marks a V6 that does not span its M7
strap, and the square cut arrays on 0.544 um M7 never did. M7 is now as
wide as the kit's bar via (0.288 um), with its bars 80 nm apart, because the
via rule's own pitch leaves them 34 nm apart against the deck's 45.
V7.M8.AUX.2 marks a V7 whose side does not lie on a side of its M8, and a
horizontal M8 strap has such sides only at its ends. Each V7 now sits in a
0.2 um M8 tab as wide as the M7 strap, with its cuts along the tab's sides
(one tab a crossing in runs 16 and 17, one on each edge of the strap from
run 18). M9.W.5 marked the 16 um bump pads, which are gone.

3. Results of run 16
====================

Run 16 was built from synthesis on the partition of run 10 at commit
800d848 and judged by sign-off's grid, routing and ir checks. The next lines
are from its report.

::

   PASS  grid         7 of 7 items passed, 234 s
   PASS  routing      6 of 6 items passed, 378 s
   drop/VDD: 1.6217 % (at most 2), 10.2 mV at clock_delay_macro_01467 (199.935, 229.23)
   drop/VSS: 1.3387 % (at most 2), 8.43 mV at u_tree3 (297.549, 80.445)

The ir check failed only on the two pending rows of run 15, under which
nothing failed any more. The next table gives the worst drop of each group
of loads, read from the voltage files of the two rails.

=======================================  ===============  ===============
Load                                     VDD              VSS
=======================================  ===============  ===============
Partitions, ``u_tree0`` to ``u_tree3``   8.8, 8.6, 7.3,   7.7, 7.4, 8.3,
                                         7.5 mV           8.4 mV
Link FIFOs, ``u_fifo0`` to ``u_fifo3``   4.9, 6.1, 6.1,   6.4, 6.2, 5.6,
                                         4.8 mV           7.2 mV
Frequency, phase, quarter-wave RAM       5.4, 3.4, 1.5    5.6, 3.6, 1.4
                                         mV               mV
Worst cell                               10.2 mV          below 8.4 mV
=======================================  ===============  ===============

4. Drop map against the estimate
================================

The partitions lead on VSS. The current file shows that the analysis feeds
a partition at the centre of each of its 28 M6 pins (x = 93.183 um for the
left column, 297.549 um for the right), so all of its 104.1 mA leaves
through those 28 points, between 1.7 and 6.1 mA a pin. At the worst pin of
``u_tree0`` (y = 148.3 um) 3.07 and 3.04 mA run along 0.99 and 1.17 um of
the 0.288 um pin to the nearest VDD M7 straps, which is about 4 mV in the
pin metal alone, and 2.19 mA go down the nearer V6. The grid derivation's
estimate for this grid, 10.1 mV with one tab a crossing (split_tree clock
latency and budgets, section 10.4), is an upper bound that matches this
picture. Where an M7 strap of a
rail passes within 0.2 um of the centre, that rail's drop is about 1 mV
lower: VSS over the left partitions (a strap 0.09 um from the centre) reads
7.4 and 7.7 mV against 8.6 and 8.8 mV on VDD, and the right partitions show
the opposite. The pin pattern, long pins fed at one point each, therefore
sets most of the partitions' drop. With a uniform load over the partition
the same terms would come to about 0.3 mV.

The SRAMs lie at 55 to 70% of their estimates for this grid, which count
only the straps over each footprint. The worst point of VDD is a clock
buffer beside ``u_fifo2``, at the end of a cell row whose nearest VDD M5
strap is cut by the SRAM's halo (section 5). The SRAM's neighbourhood is at
about 6 mV, and the rest is the rail.

The flow's setup after the ECO was led by ``ant2_valid`` into ``u_tree2``
(+11.6 ps), one of the upper antennas' inputs that climb the spine, where
run 15 was led by ``chan_ready`` (+3.7 ps).

5. Runs 17 and 18
=================

The spine's vertical trunks still used 17.5 mm of M7 in run 16, all of it
in the spine. Run 17 (commit 62331b5) cut the router's M7 capacity over the
spine by 80%, but the global router overran the adjusted capacity (53 gcell
edges, "all have free tracks") and M7 rose to 18.6 mm. Run 18 (commit
c4bc298) holds signal wires to M6 in the routing stage instead, which left
1.6 mm on M7 and moved the trunks to M3 (40.4 mm) and M5 (42.1 mm). Run 18
also puts a V7 tab on both edges of each M8 strap, now 1.6 um wide, which
doubles the V7 cuts (38,734 tabs) and halves the M7 run from a V6 to the
nearest tab. The next lines are from run 18's report.

::

   PASS  grid         7 of 7 items passed, 190 s
   PASS  routing      6 of 6 items passed, 296 s
   drop/VDD: 1.5916 % (at most 2), 10 mV at clock_delay_macro_01467 (199.935, 229.23)
   drop/VSS: 1.1825 % (at most 2), 7.45 mV at u_tree2 (297.549, 243.261)

Run 17's grid was that of run 16, and its drop the same (1.62% and 1.34%).
The next table compares the runs.

========================  ================  ================  ================
Item                      Run 15            Run 16            Run 18
========================  ================  ================  ================
Drop VDD, worst           4.53 % 28.6 mV    1.62 % 10.2 mV    1.59 % 10.0 mV
Drop VSS, worst           5.74 % 36.2 mV    1.34 % 8.4 mV     1.18 % 7.5 mV
Drop, link FIFOs          18 to 30 mV       4.8 to 7.2 mV     4.3 to 6.5 mV
Drop, partitions          20 to 36 mV       7.3 to 8.8 mV     6.1 to 7.8 mV
Bumps, VDD and VSS        54 and 48         90 and 90         90 and 90
M8, M9 straps (um)        1.6, 1.6 at 25    1.8, 2.0 at 6     1.6, 2.0 at 6
M7 straps (um)            0.544 at 5.4      0.288 at 2.16     0.288 at 2.16
V7 tabs                   none              19,367            38,734
Signal wire on M7         19.6 mm           17.5 mm           1.6 mm
grid, routing             pass              pass              pass
Setup after routing (ps)  not recorded      +31.1             +18.9
Flow setup, hold (ps)     +3.7, +10.8       +11.6, +9.1       +10.8, +10.5
Sign-off setup, hold      not run           not run           +14.7, +10.3
(ps)
========================  ================  ================  ================

The worst VDD point stayed at the clock buffer beside ``u_fifo2``, at the
end of a cell row that stops at the FIFO's halo. The VDD M5 strap at
x = 200.29 um is cut there by the halo, so the row reaches the next one
5.0 um away, at 194.89 um. Run 18's setup after the ECO is led by ``ant1_valid`` into
``u_tree1`` (+10.8 ps), and after routing by a mixer product (+18.9 ps).
Sign-off's slack check on run 18 passed all 42 items, with setup at
+14.7 ps (``ant1_valid`` into ``u_tree1``, func, SS) and hold at +10.3 ps
(``u_mixer.rotate_i[7]`` to ``u_mixer.rotate_i[6]``, FF). These figures
rest on the typical-only SRAM views and are estimates.

6. Checks of the bump list and the deck
=======================================

The bump list was checked once against a copy with one feed point moved by
100 um, as the project's bad-input target does, and the check failed as it
must.

::

   FAIL bumps: .../checks/bad/bumps.toml differs from .../nzega_chn/bumps.toml, which the floorplan wrote

A full DRC of the top was not run. The flow's KLayout deck was run on three
clips outside the project: the floorplan's grid alone over 60 x 60 um of
the spine and both partitions' edges, and the final GDS of runs 16 and 18
over 30 x 30 um of the spine around ``u_fifo0`` and ``u_fifo3``. The sign-off
DRC of run 15's layout, read when 259 of its windows had finished, showed
V6.M7.AUX.2 and V7.M8.AUX.2 in all 259 and M9.W.5 in 166. No clip showed
any of these three, nor V6.S.1-2-3 or any M8, M9 or V8 marker away
from the clip's edges, where vias are cut in two. The final clips showed
V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5, M5.S.5 and the standard
cells' own classes, which run 15's windows show as well, and M4.W.3 on the
pads of the SRAM grid's V4, which the clip leaves without the black-box
SRAMs' own M4.

7. Not checked
==============

Only grid, routing and ir were run on runs 16 to 18, and slack on run 18.
Sign-off's clocks, electrical and drc checks were not run, and the timing
figures of runs 16 and 17 are the flow's. The estimates count a bar via as
one cut, and how the drop analysis counts it was not read from the tool.
Current density is not judged by sign-off and was not checked. The bump
pitch, the feed of a bump at 15 points and the 16 um footprint are the
project's model of a bump, not a package's.
