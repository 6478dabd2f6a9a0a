.. ==========================================================================
.. aspect.rst
.. Record of the partition aspect change
.. ==========================================================================

==============================
Runs 5 and 6: partition aspect
==============================

1. Cause
========

The first placed partition was 170.748 x 155.520 um (1.098), from a core
aspect of 1.1 in the flow settings. The top's die, two partition columns
around the 30 um spine and two rows around the 12 um row channel with 6 um
edge channels, then came out at 383.508 x 335.070 um, an aspect of 1.145
against the specification's 1.2 (runs 3 and 4).

.. code-block:: text

   floorplan: partition 170.748 x 155.520 um, die 383.508 x 335.070 um, aspect 1.145, spine 30.000 um

2. Fix
======

A die of 1.2 needs a partition with W = 1.2 H - 6.6 um. At the partition's
core area of about 25,800 um2 that is a core aspect of 1.159, and the flow now
sets 1.16 (split_tree clock latency and budgets, section 5). The partition
was synthesized, floorplanned and placed again (run 5), its abstract and its
SS, TT and FF timing views were written, each view in a session with one
corner loaded, and the top was synthesized and placed against them (run 6).

The top's floorplan then stopped once. The upper link FIFOs follow the
partition's link pins, which sit lower on the shorter edge, and the phase
RAM, stacked above the frequency RAM from the row channel up, ran into the
upper east FIFO's halo.

.. code-block:: text

   Error: floorplan.tcl, 250 floorplan: u_nco.u_phase_ram.u_ram and its halo run into u_fifo2.u_ram.u_ram

The stack of the two RAMs now starts 2 um above mid-height, and the halos
stay 5.2 um apart.

3. Results
==========

Both runs were made twice, because the partition RTL changed between the
first attempt and the second. The first gave a partition of
175.284 x 151.740 um and a die of 392.580 x 327.510 um (1.199), with a placed
WNS of +12.9 ps in the partition and +2.2 ps at the top. The next table gives
the second, on the RTL as it now stands, against the runs before the change.
Timing is at SS in mode ``func`` with ideal clocks and placement parasitics.
The figures rest on typical-only SRAM views and, at the top, on the views of
a placed partition without a clock tree, so they are estimates.

==================================  ======================  ======================
Figure                              Runs 2 and 4            Runs 5 and 6
==================================  ======================  ======================
Partition die                       170.748 x 155.520 um    175.014 x 151.200 um
Partition aspect                    1.098                   1.158
Partition WNS, TNS                  +16.5 ps, 0             +12.2 ps, 0
Partition hold, before repair       -10.5 ps                -9.2 ps
Partition utilization, both ways    49.2 %, 64.5 %          49.1 %, 64.5 %
Top die                             383.508 x 335.070 um    392.040 x 326.430 um
Top aspect                          1.145                   1.201
Top WNS, TNS                        +27.2 ps, 0             +19.7 ps, 0
Top hold (ideal)                    +8.4 ps                 +10.3 ps
==================================  ======================  ======================

The partition's closest setup path is now the stage-2 half-band partial sum
(``g_stage[2].g_flop.u_stage.x8`` to ``u_halfband.partial_h_q``). The top's
is still a 32-bit status counter fed from a partition's ``stat_drop``. In run
4 three draws of one floorplan lay between +2.0 and +27.2 ps, and run 6 is
one draw. The floorplan check passes on the partition (aspect 1.158 against
1.16), and the equivalence check proves the placed partition equal to its
RTL. A build from an empty folder gave the same placed DEF at both levels,
byte for byte.

The early runs of the sign-off command passed every check they run on both
levels (SIGNOFF PARTIAL). The top's first early run stopped, because the
partition had only an SS and an FF view and the kit's corners include TT.

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

A TT view is now written too. A run of the crossings check alone, on a copy
of the build in which the placed DEF stood in for the final one, passed all
twelve items once the ``hresetn`` entry was limited to its path into the
``dsp_clk`` reset synchronizer, on both attempts. The test-mode entry for the
reset register is listed with its reason and not verified.

4. Not done
===========

Clock trees, routing, hold repair, timing at FF, the shift mode's timing,
the top's scan chains and IR drop were not run. Run 6 was not drawn more
than once.
