.. ==========================================================================
.. split_tree-route.rst
.. Record of the split_tree clock tree, routing and sign-off runs
.. ==========================================================================

=================================================
Runs 7 to 10: split_tree to GDS and its sign-off
=================================================

1. Run 7, first pass to GDS
===========================

The placed partition of run 5 was taken through the clock tree, hold and
setup repair at SS and FF, routing on M2 to M6, fill, the ECO stage, the GDS
and the views. The tree was built of BUFx12 LVT buffers with the SRAM clock
pins off the net, and each SRAM was then hung on a buffer of its own below
the nearest free-running leaf. The builder reported the tree as below.

.. code-block:: text

   Latency 261.5 - 280.6 ps, skew 19.1 ps, largest slew at a register 37.4 ps, wire 22182 um
   Created 739 clock buffers.

Setup fell from +25.0 ps after the tree to -49.7 ps on the first global
routes, and repair on the global routes brought it back to +14.2 ps. Global
routing left no edge without a free track, but 673 gcell edges exceed the
capacity less the 25% adjustment, almost all in the 20 um channel between
the stage-4 and stage-5 SRAM columns, where four pin walls of 521 signal
pins each meet. Detailed routing converged in five iterations to no
violation. The first attempt stopped at fill, because only RVT fillers were
named and the rows hold cells of all three thresholds.

The extracted routed layout missed hold by 3.6 ps at one endpoint in the ECO
stage's own session, which the route stage had read as +2.4 ps, and the ECO
stage mended it with 139 hold buffers and an incremental route (10
violations, then none).

2. Run 8, an RVT tree
=====================

The partition's latency in run 7 was under the planned 250 ps at SS, so the
tree was built once of BUFx12 RVT buffers on the same placement. Everything
but the latency got worse, and the LVT tree was kept.

=============================================  ============  ============
Figure (pin to registers, SS)                  Run 7, LVT    Run 8, RVT
=============================================  ============  ============
Mean latency                                   205.9 ps      319.8 ps
Earliest early to latest late arrival          69.1 ps       88.9 ps
Routed setup WNS                               +15.2 ps      +6.8 ps
Hold buffers, share of cell area               4.1 %         5.4 %
=============================================  ============  ============

3. Sign-off of run 7
====================

The first full sign-off run took 31 minutes at ``-j 6``. Timing, the clock
tree, DRC, LVS, routing, IR drop, the bench on the final netlist and the
equivalence checks passed. Two checks failed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 504 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ant_valid, cfg_valid, link_ready
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL split_tree (not signed off): 26 passed; failed: electrical, record

Repair had buffered the other inputs on its own, some of them only with hold
buffers. The placement stage now puts a buffer on every input port after
global placement (60 buffers). The record check wants a row of the main
figures in ``runs/signoff.csv``, which the next run writes with
``--record``.

4. Runs 9 and 10, the core from the measured growth
===================================================

Run 7's routed cells (taps, tree, repair and hold buffers, no fill) filled
52.6% of the core less the SRAMs and their halos, against the 54% of the
specification, because the core had been sized for 15% growth and 12.1% came.
Run 9 sized the core for 12.5% growth with the port buffers added, and came
to 54.02%, just over the floorplan check's bound of 54%, since the port
buffers and 500 more hold buffers made the growth 13.0%. Run 10 sizes the
core for 13.5% growth and passes the check at 53.9%.

==========================================  ============  ============  ============
Figure                                      Run 7         Run 9         Run 10
==========================================  ============  ============  ============
Growth setting                              15 %          12.5 %        13.5 %
Core                                        172.854 x     171.774 x     172.206 x
                                            149.040 um    148.500 um    148.500 um
Routed cells, taps included                 7,800 um2     7,866 um2     7,883 um2
Utilization, cells over core less SRAMs     52.6 %        54.0 %        53.9 %
Utilization with the SRAMs                  66.5 %        67.4 %        67.3 %
Setup WNS, global routes before repair      -49.7 ps      -23.6 ps      -64.6 ps
Setup WNS, routed and extracted             +15.2 ps      +17.8 ps      +24.4 ps
Hold WNS, routed and extracted              +8.3 ps       +6.6 ps       +7.5 ps
Hold buffers, share of cell area            4.2 %         4.8 %         4.5 %
Mean latency, pin to registers, SS          205.9 ps      196.7 ps      225.0 ps
==========================================  ============  ============  ============

The latency moved by up to 28 ps between runs whose floorplans differ by a
micron, because the builder clusters the registers anew each time. The
published figure is that of the final layout.

5. Sign-off of run 10
=====================

The second full run, with ``--record``, took 29 minutes and passed. It wrote
the row of main figures to ``runs/signoff.csv``, so its own record check
compared nothing.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 548 s
   PASS  slack        36 of 36 items passed, 553 s
   PASS  clocks       10 of 10 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1668 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS split_tree: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The next table gives the sign-off figures of both runs.

==========================================  ============  ============
Figure                                      Run 7         Run 10
==========================================  ============  ============
Setup slack, SS                             +16.6 ps      +27.7 ps
Hold slack, FF                              +8.2 ps       +6.9 ps
Hold slack, SS                              +22.4 ps      +18.9 ps
Mean clock arrival, SS (port driver in)     238.1 ps      233.9 ps
Clock skew                                  31.8 ps       30.4 ps
Port register skew                          22.5 ps       18.9 ps
Clock slew at registers, TT                 23.1 ps       22.3 ps
Standard-cell area                          7,725 um2     7,808 um2
Utilization with the SRAMs                  66.5 %        67.3 %
DRC and router violations                   0, 0          0, 0
IR drop                                     0.69 %        0.68 %
Power, workload at SS                       65.4 mW       65.6 mW
==========================================  ============  ============

The sign-off command's mean arrival counts the BUFx4 driving cell that the
constraints put on the clock port, which the published latency leaves out.
Its notes say that paths through the SRAMs rest on their typical-only view
and that power and IR drop take the SRAMs from the specification's 3 mW
each, so those figures are estimates. The run checks one partition alone:
flat timing with the top and the match of the published latency within
20 ps are not covered here.

6. Rebuild
==========

``make split_tree`` into an empty build folder, on the scripts as they now
stand, took 3 minutes 21 seconds and gave the same synthesized netlist,
placed and final DEF, abstract, timing views and latency, byte for byte. The
GDS then differed only in the time stamps that KLayout writes, so the stream
script now writes none. The GDS of the signed-off run and the one streamed
without time stamps hold the same cells and shapes (KLayout's layout
comparison), and two streams of the final DEF are now equal byte for byte.
