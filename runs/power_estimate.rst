.. ==========================================================================
.. power_estimate.rst
.. Calibration of the layout-stage power estimate
.. ==========================================================================

=====================================================
Power estimate of split_tree against release 1.0
=====================================================

1. Method
=========

``make power-estimate-split_tree STAGE=cts`` estimates the partition's power
on the sustained workload at a layout stage before routing, so that layout
and RTL changes for power can be judged without a routed layout. A gate
netlist is written from the stage's database. The simulator runs the
partition bench's workload test on it with the kit's cell models and the
SRAM model, and writes the toggle counts of every net of the partition. A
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
``POWER_WINDOW``         ``run``       ``run`` (whole workload run) or ``measure``
``MAX_UNANNOTATED_PCT``  5             largest share of pins without activity
=======================  ============  ==============================================

The report goes to ``build/split_tree/power_STAGE.txt`` and the instance table,
in the columns of the sign-off command's (instance, cell, internal, switching,
leakage and total power in watts), to ``power_STAGE_instances.tsv`` beside it.
The run takes 15 s with the whole run as window and 30 s with the measuring
window, at four threads.

The ``run`` window averages over the whole workload test (3,393.9 ns of
simulated time), as sign-off does. The ``measure`` window keeps the cycles over
which the bench measures its link rate (cycles 27 to 3,241, printed in its
``link rate`` line). The simulator can start counting at a time but not stop,
so the run is repeated from the window's start and from its end, and the
second count is taken off the first.

2. Calibration
==============

The estimate was run on the clock tree database (``cts.odb``) and the final
database (``final.odb``) of the release 1.0 layouts (run 30), and compared
with that run's sign-off power of the partition. Sign-off's standard-cell
power is ``power_mw - macro_power_mw``, 66.42 - 37.85 = 28.58 mW. Its SRAM
figure includes the 3 mW that the analysis adds to each 64x256 SRAM, so the
SRAM rows are compared on the SRAMs' Liberty power alone (19.85 mW).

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

3. What is unchecked
====================

The calibration rests on one layout and one workload, so the ratios are not
known to hold for a layout whose clock tree or logic changes much. A stage
before the clock tree is not supported, because its clock net has no
buffers and the clock class would be meaningless. The simulation takes every
cell at its RVT model, as the other own checks do, and counts no glitches,
so combinational power is that of clean transitions. Only the partition is
estimated. The top, whose bench drives the four partitions, is not yet
covered. The SRAMs have a typical view only, so every figure here is an
estimate.
