.. ==========================================================================
.. split_tree-placement.rst
.. Record of the first split_tree placements
.. ==========================================================================

=====================================
Runs 1 and 2: split_tree placement
=====================================

1. Run 1
========

The first placement of the full partition (40,406 synthesized cells, six
``fakeram7_64x256``, eight scan chains) ran with design repair only. Setup
failed on 209 endpoints at SS with ideal clocks.

.. code-block:: text

   worst slack max -291.7
   tns max -33.3 ns
   g_stage[5].g_sram.u_stage.captured[100] (SDFHx1 QN, 118 ps with its fan-out)
   -> 7 x FAx1 -> OR2/OA21/OR3/NAND2/AO32/AO21 carry -> XNOR2
   -> g_stage[5].g_sram.u_stage.u_halfband.partial_h_q[22]   arrival 1123 ps, required 831 ps

Every failing path is the same shape: the half-band partial sum formed from
the captured SRAM word, about 20 cell levels in one cycle.

2. Run 2
========

Timing repair was added to the placement stage. It sized the partial-sum
adders and moved 8,424 cells to a faster threshold, while SLVT stayed at 15.9%
of cells, under the specification's 32%.

=============  =========  =========
Figure         Run 1      Run 2
=============  =========  =========
WNS            -291.7 ps  +16.5 ps
TNS            -33.3 ns   0.0 ns
Worst hold     not read   -10.5 ps
SLVT share     not read   15.9%
=============  =========  =========

3. Open points
==============

The margin is thin before the clock tree and routing, and the half-band
partial sum is the first path expected to fail. If it does, the carry-save rows
in the half-band will be registered before the final carry-propagate add. Hold
is not repaired before the clock tree. The run rests on the typical-only SRAM
timing views, so its figures are estimates.
