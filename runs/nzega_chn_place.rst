.. ==========================================================================
.. nzega_chn_place.rst
.. Record of the first nzega_chn placements
.. ==========================================================================

=============
Top placement
=============

1. Stand-in partition
=====================

The first top netlist (9,346 cells) was synthesized and placed before the
partition had a layout, against a stand-in ``split_tree`` abstract of the
planned 155 x 135 um with a 250 ps latency in its timing view. With the
planned 40 um spine and the frequency and phase RAMs side by side, the cells
filled 13% of the spine, so the spine was cut to 30 um and the tables
rearranged. Placement then missed in every draw.

.. code-block:: text

   u_nco.u_phase_ram.u_ram/wdata_in[23] (fakeregfile_64x64)  1366.90 1408.16  -41.26 (VIOLATED)
   u_mixer.rotate_c[15]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)     1408.43 1455.16  -46.73 (VIOLATED)
   u_counters.gen_count[4].counter[29]$_SDFF_PP0_/D          1386.87 1472.78  -85.91 (VIOLATED)

The cause was in synthesis, not in the floorplan. That netlist was made
before the constraints bounded the crossings, and the ``hresetn`` path into
the ``dsp_clk`` reset synchronizer missed by 1,023 ps. Synthesis then relaxes
the whole clock, so the phase adder, the phasor fold and the counters were
built slow. The constraints now bound every crossing path.

2. Partition views
==================

The partition's LEF abstract and SS timing view were then written from its
first placed layout (split_tree placement, run 2), in a session with only the
slow corner loaded, from the partition's constraints without their driving
cells. The abstract is 170.748 x 155.520 um, with the link pins about 53 um
up the spine-facing edge. The quarter-wave RAM no longer fitted between the
row channel and the upper link FIFOs, so it moved above them. The top was
synthesized again with the bounded crossings (9,341 cells, met by 2 ps in
synthesis) and placed.

The next table gives the worst and total negative setup slack of three
placement draws at each spine width, at SS with ideal clocks.

==========  =====  ==================  ==================
Spine       Draw   Worst slack         Total negative
==========  =====  ==================  ==================
30 um       1      +3.2 ps             0
30 um       2      +24.4 ps            0
30 um       3      +13.5 ps            0
40 um       1      +18.5 ps            0
40 um       2      +11.7 ps            0
40 um       3      +6.0 ps             0
==========  =====  ==================  ==================

The 30 um spine was kept. The placer had left the registers of the channel
stream about 80 um south of the ``chan_`` pins, so they were then held in a
region at the north end of the spine. A halo check added to the floorplan
then stopped it twice, once on the phase RAM's halo meeting the frequency
RAM's after rounding to the row, and once, with the planned partition, on the
quarter-wave RAM running into the new region. Both were mended in the script
(placement rounded upward, and a second place for the quarter-wave RAM). The
next table gives the three draws with the registers free, before the check,
and held, in the final floorplan.

==========  ===============  ===============
Draw        Free             Held north
==========  ===============  ===============
1           +3.2 ps          +2.0 ps
2           +24.4 ps         +17.0 ps
3           +13.5 ps         +27.2 ps
==========  ===============  ===============

The draws differ by more than the two floorplans do. Draw 3 with the
registers held was kept. Its closest setup paths are the 32-bit status
counters (+27.2 ps), and its closest hold paths are the antenna inputs of
``u_tree0`` and ``u_tree3`` (+8.4 ps with ideal clocks). It holds 10,311
cells of 1,417 um2, 11.6% of them SLVT.

3. Open points
==============

The die is 383.508 x 335.070 um, an aspect of 1.145 against the required
1.2, because the partition came out at 1.098 instead of about 1.15. The
partition's view holds no clock latency, since it has no tree yet, and the
SRAMs have typical views only, so every figure here is an estimate. The clock
tree, routing, hold at FF, the shift mode, the top's scan chains, IR drop and
the sign-off command's whole run were not done. Early runs of the sign-off command, on both placements and with a draft
configuration, passed the lock, placement, exceptions and constrained checks
and failed sdc on two counts. The partition's view was given without corners,
so it was taken as typical-only and held to the 10% derate, and no
shift-mode port budget was listed in the configuration.

.. code-block:: text

   fail derate/func: u_tree0, u_tree1, u_tree2 and 1 more: derated 5%, with a typical view only (at least 10% each way)
   fail input_delay/shift: ant0_i[0], ant0_i[10], ant0_i[11] and 185 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)
