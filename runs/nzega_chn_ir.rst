.. ==========================================================================
.. nzega_chn_ir.rst
.. Top-level IR drop and the clock offset, run 14
.. ==========================================================================

==========================================
Nzega-CHN top level: IR drop, run 14
==========================================

1. Drop map of run 12
=====================

Sign-off's drop analysis of run 12 (full run, stopped in drc) fed 48 bumps
a rail, 50 um apart, and read a worst drop of 13.57% on VDD and 10.08% on
VSS against the specification's top share of 2.0%. The next lines are from
its VDD report.

::

   Total power      : 5.48e-02 W
   Worstcase IR drop: 8.55e-02 V
   Average IR drop  : 8.05e-03 V
   Percentage drop  : 13.57 %

Binned over 15 by 25 um, the drop map is flat (under 1 mV) over the
partitions and the channels and rises only in the spine. The partitions'
own power is judged in their own run, so the top counts only the spine,
and of the 54.8 mW there the seven SRAMs take 47.9 mW (7.7 mW for each link
FIFO and the phase RAM, 4.7 mW for the table and frequency RAMs, at about
12 mA each). The worst instances are the four FIFOs (85.5, 81.8, 71.1 and
67.7 mV), and spine cells between them still lose 16 to 25 mV, so the
whole path from the bumps down to the spine is short of metal, not one
via. The partitions' pins, fed through many M6 pins under the M7 straps,
lose 0.1 to 0.2 mV.

2. Cause
========

The layout of run 13 around ``u_fifo1`` shows the path of its 12 mA. No
VDD bump lay over the spine: the nearest columns stood 28 um west and 21 um
east of its centre, so the current ran along 1.6 um M8 straps (0.25 ohm a
um) into the spine. M7 had one strap of each net every 10.8 um, and none
of VDD lay over the 6.08 um FIFO, so its current left the SRAM straps
sideways on M6 to the next M7 strap. Thin M5 straps (3.9 ohm a um) over
the SRAM had carried it to the SRAM's edges before those were joined to the
spine's M6 (run 13), which was worth only 12.4 to 11.0% in the flow's
estimate.

3. Fix
======

The M8 and M9 mesh is centred on the spine, with a VDD strap on its centre
line and VSS straps 12.5 um to either side. Bumps are counted from the
strap nearest that centre, and within 27.5 um of it every strap of a rail
carries bumps, so three VDD and two VSS bump columns lie over the spine or
beside it (102 bumps in all, six more than before). The M7 straps are at
5.4 um instead of 10.8 um, which puts one of each net over every link FIFO
and doubles the M6 to M7 vias in the spine. Strap widths stay as they were,
because M8 and M9 allow 2.0 um at most, and the partition pins need no
change.

4. Results
==========

Run 14 was built from the partition up in one folder and judged by
sign-off's grid, routing and ir checks. The ir check takes the partition's
power from its sign-off report, which was not made for this build's
partition: the report of the partition's run 10 stood in for it, and the
top counts the partitions' power as 0 in either case. The next lines are
from its report.

::

   fail drop/VDD: 5.42 % (at most 2), 34.1 mV at u_fifo3.u_ram.u_ram (205.324, 58.8)
   fail drop/VSS: 5.9229 % (at most 2), 37.3 mV at u_fifo1.u_ram.u_ram (185.398, 220.848)

The next table compares the two runs. The cell rows give the worst
standard cell, SRAMs aside.

========================  ===============  ===============
Item                      Run 12           Run 14
========================  ===============  ===============
Drop VDD, worst           13.57 % 85.5 mV  5.42 % 34.1 mV
Drop VSS, worst           10.08 % 63.5 mV  5.92 % 37.3 mV
Drop VDD, worst cell      48.1 mV          16.6 mV
Drop VSS, worst cell      33.6 mV          20.6 mV
Power at SS (sign-off)    54.8 mW          53.9 mW
Bumps                     96               102
grid, routing             pass             pass
Flow setup, hold (ps)     +41.2, +10.0     +12.1, +11.4
========================  ===============  ===============

The spine's cells away from the SRAMs now lose 3 to 5 mV, against 16 to
25 mV before, and the drop left is local to the SRAMs (the link FIFOs at
27 to 37 mV). It still misses the 2.0% share by three times. What remains
is the path from an SRAM's M4 rails up to M7, through 0.12 um M5 straps at
2.16 um and single-row V5 arrays to the spine's M6. Denser and wider
straps over each SRAM, with M6 straps of the SRAM grid, are the next
change. They were not tried.

5. Clock offset
===============

The port budgets count from the mean clock arrival without derate, which
sign-off measured at 521.9 ps on run 13, while the constraints assumed
555 ps. Raising the tree by the 33 ps would push the partitions' latest
registers, already within 5 ps of the 595 ps limit with the derate, past
it. The constraints therefore take the offset as 595 ps less the measured
mean, 73 ps in place of 40 ps. The flow then met setup by 12.1 ps, with
the antenna input ``ant0_q[14]`` into ``u_tree0`` as the worst path and
``chan_ready`` next at 14.5 ps, and hold by 11.4 ps, with hold buffers at
4.00% of the cell area.

6. Not checked
==============

Only grid, routing and ir were run on run 14. Sign-off's slack and clocks
checks were not run, so the un-derated mean of this tree (the flow's
derated top mean is 551.4 ps against 549.1 ps in run 11) and the setup
and hold figures above are the flow's. drc, which had not finished on run
12, was not run.

7. SRAM straps, run 15
======================

Run 14 was judged again with each partition drawing its own 65.6 mW, and
read 5.43% (34.2 mV at ``u_fifo3``) on VDD and 5.95% (37.5 mV at
``u_fifo1``) on VSS. Over a link FIFO the current climbed three 0.12 um M5
straps a net, each joined to the die's M6 by three two-cut V5 arrays, and
the straps ran up to 3.7 um beyond the last M6 crossing. The SRAM grid's M5
straps are now 0.216 um wide at a pitch of 1.08 um, which raises their
number (five VDD straps over a FIFO instead of three) and gives four-cut V5
arrays in place of two-cut ones. The die grid
and its cut pitches are unchanged.

The top was rebuilt from its floorplan and judged by sign-off's grid,
routing and ir checks. The next lines are from its report.

::

   fail drop/VDD: 4.5333 % (at most 2), 28.6 mV at u_fifo3.u_ram.u_ram (205.324, 58.8)
   fail drop/VSS: 5.7437 % (at most 2), 36.2 mV at u_tree3 (297.549, 80.445)

The next table compares the two runs.

========================  ===============  ===============
Item                      Run 14           Run 15
========================  ===============  ===============
Drop VDD, worst           5.43 % 34.2 mV   4.53 % 28.6 mV
Drop VSS, worst           5.95 % 37.5 mV   5.74 % 36.2 mV
Drop VSS, u_fifo1         37.5 mV          30.5 mV
grid, routing             pass             pass
Flow setup, hold (ps)     +12.1, +11.4     +3.7, +10.8
========================  ===============  ===============

On VSS the partitions (28 to 36 mV) now lose more than any SRAM, so the
rest of the VSS drop lies in their path from the bumps and not in the SRAM
grid. On VDD the FIFOs still lead (18 to 29 mV) with the partitions at 20
to 24 mV. M6 straps in the SRAM grid were not tried. Only grid, routing and
ir were run; drc, which would judge the wider V5 arrays against the deck,
and sign-off's slack were not.
