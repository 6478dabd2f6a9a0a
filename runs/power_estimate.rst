.. ==========================================================================
.. power_estimate.rst
.. Calibration of the layout-stage power estimate
.. ==========================================================================

=================================================
Power estimate of both levels against release 1.0
=================================================

1. Method
=========

``make power-estimate-split_tree STAGE=cts`` estimates the partition's power
on the sustained workload at a layout stage before routing, so that layout
and RTL changes for power can be judged without a routed layout, and
``make power-estimate-nzega_chn STAGE=cts`` does the same for the top's own
cells. A gate netlist is written from the stage's database. The simulator
runs the level's bench, workload test, on it with the kit's cell models and
the SRAM models, and writes the toggle counts of every net of the level. The
top runs with the partition's final netlist in its four instances
(``POWER_TREE_DIR``, by default ``build/split_tree``), and is timed with the
partition's abstract and SS view, which carry no power of their own. A
netlist-driven script (``scripts/pin_activity.py``) copies each net's counts
onto every cell pin on the net, because the power engine takes activity by
pin, not by net. The layout tool then reads the stage's database, the SS
libraries, the functional constraints with propagated clocks and the
parasitics, reads the pin activity and reports power by class and by
instance.

The estimate stops, and prints no figure, when more than 5% of the pins are
left without activity (``MAX_UNANNOTATED_PCT``), since the propagated
defaults that the engine gives such pins came out at almost three times the
simulated cell power (78.8 mW against 28.5 mW on the clock tree stage).
``make check-power-bad`` feeds it the simulator's net file unchanged, on
which 177,185 of 180,439 pins have no activity, and the estimate fails as it
must.

The options are listed in the next table.

=======================  ============  ==============================================
Variable                 Default       Meaning
=======================  ============  ==============================================
``STAGE``                ``cts``       stage, which names the database and reports
``POWER_DATABASE``       stage's odb   database to estimate
``POWER_PARASITICS``     placement     ``placement``, ``global_route`` or a SPEF
``POWER_WINDOW``         by level      ``run`` (whole workload run) or ``measure``
``POWER_TREE_DIR``       partition's   final netlist and views of the partition
``MAX_UNANNOTATED_PCT``  5             largest share of pins without activity
=======================  ============  ==============================================

The report goes to ``build/LEVEL/power_STAGE.txt`` and the instance table,
in the columns of the sign-off command's (instance, cell, internal, switching,
leakage and total power in watts), to ``power_STAGE_instances.tsv`` beside it.
At four threads the partition takes 15 s with the whole run as window and
36 s with the measuring window, and the top takes 5.5 minutes, most of it in
three simulations of 1.8 minutes each.

Each level takes by default the window that its sign-off averages over. For
the partition that is the whole workload test (3,393.9 ns of simulated
time). For the top it is the window that its bench prints as the figures
``window_start_ns`` and ``window_end_ns`` (7,162 to 9,865 ns). On the
partition, ``POWER_WINDOW=measure`` keeps the cycles over which the bench
measures its link rate (cycles 27 to 3,241, printed in its ``link rate``
line). The simulator can start counting at a time but not stop, so the run
is repeated from the window's start and from its end, and the second count
is taken off the first.

2. Calibration of the partition
===============================

The estimate was run on the clock tree database (``cts.odb``) and the final
database (``final.odb``) of the release 1.0 layouts (run 30), and compared
with that run's sign-off power of the partition. Sign-off's standard-cell
power is ``power_mw - macro_power_mw``, 66.42 - 37.85 = 28.58 mW. Its SRAM
figure includes the 3 mW that the analysis adds to each 64x256 SRAM, so the
SRAM rows are compared on the SRAMs' Liberty power alone (19.85 mW), which
the report gives as ``macros``.

The next table gives each class in mW, with the ratio of sign-off to the
estimate in parentheses.

===============  ==============  ==============  ==============  ==============  ==============
Class            Sign-off        cts, placement  cts, global     final,          final, layout
                 (final, SPEF)                   route           placement       extraction
===============  ==============  ==============  ==============  ==============  ==============
clock            4.924           5.068 (0.972)   5.110 (0.964)   5.066 (0.972)   4.993 (0.986)
sequential       11.423          11.547 (0.989)  11.600 (0.985)  11.462 (0.997)  11.470 (0.996)
combinational    12.229          11.921 (1.026)  12.482 (0.980)  12.182 (1.004)  12.437 (0.983)
standard cells   28.576          28.536 (1.001)  29.193 (0.979)  28.710 (0.995)  28.900 (0.989)
leakage, cells   0.793           0.796           0.796           0.792           0.792
SRAM, Liberty    19.846          19.592          19.873          19.592          19.861
===============  ==============  ==============  ==============  ==============  ==============

The standard-cell estimate at the clock tree stage with placement
parasitics is within 0.2% of sign-off, and within 2.2% with global route
parasitics. The classes differ more than the sum. Placement parasitics put
the clock 3% high and the combinational logic 3% low. Global route raises
the combinational switching power by 8% over placement (7.73 against 7.18
mW), which overshoots sign-off's extraction. The final database under the
same placement estimate gives 0.6% more than the clock tree stage, which is
what routing repair and the ECO add to the cells. On the final database
with the layout's own extraction the table of instances matches sign-off's
row for row (289,880 instances, the same names). Of the 8,376 instances
above 1 uW, half lie within 0.5% of sign-off's figure and nine in ten
within 3.1%.

A later layout is judged at the clock tree stage by multiplying the
standard-cell estimate with placement parasitics by 1.00, or that with
global route parasitics by 0.98. The goal of release 1.1, at most 25.0 mW
of cell power, thus needs about 25.0 mW on the placement estimate of
``cts.odb``.

The ``measure`` window gives 30.20 mW of cell power on the clock tree stage
(placement parasitics), 5.8% above the whole run, because the run's first 27
and last 579 cycles carry no link traffic. Sign-off averages over the whole
run, so the calibration above uses ``run``.

3. Calibration of the top
=========================

The top was estimated on its clock tree and final databases of run 30, with run 30's
final partition netlist and views, and compared with the top's sign-off
power of the same run. Sign-off's cell power is 317.08 - 310.37 = 6.72 mW,
and its macro figure holds the four partitions at their own sign-off power.
The next table gives each class in mW, with the ratio of sign-off to the
estimate in parentheses.

===============  ==============  ==============  ==============
Class            Sign-off        cts, placement  final,
                 (final, SPEF)                   placement
===============  ==============  ==============  ==============
clock            1.001           1.023 (0.979)   1.019 (0.983)
sequential       1.760           1.757 (1.002)   1.794 (0.981)
combinational    3.954           3.856 (1.026)   4.129 (0.958)
standard cells   6.716           6.636 (1.012)   6.941 (0.968)
leakage, cells   0.247           0.224           0.247
===============  ==============  ==============  ==============

The top's cell power at the clock tree stage is 1.2% under sign-off. The
final database gives 4.6% more than the clock tree stage under the same
estimate, 3.4% above sign-off, so the top's figure at the clock tree stage
is close to sign-off only because the repair that routing and the ECO add
is offset by an estimate that reads high on the routed top. The cause of
that was not traced, and the top was not estimated with the layout's own
extraction. Over the whole run instead of the window the top's cell power
would be 2.95 mW, because the window is the part of the run in which the
output carries one sample per cycle. The goal of release 1.1, at most
6.8 mW of the top's cell power, thus needs about 6.7 mW on the placement
estimate of ``cts.odb``.

4. What is unchecked
====================

The calibration rests on one layout and one workload, so the ratios are not
known to hold for a layout whose clock tree or logic changes much. A stage
before the clock tree gives a figure, but it is not calibrated, because its
clock net has no buffers yet. The simulation runs the cells without delays,
so it counts no glitches and combinational power is that of clean
transitions. The top's window comes from the simulator's own run and is
25 ns shorter than sign-off's workload time (2,703 against 2,728 ns). The SRAMs have a typical view
only, so every figure here is an estimate.
