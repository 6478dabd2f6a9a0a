.. ==========================================================================
.. clock_edge.rst
.. Chip clock edge and partition budgets, runs 20 to 24
.. ==========================================================================

====================================================
Chip clock edge and partition budgets, runs 20 to 24
====================================================

1. Cause
========

The top's constraints added a fixed offset of 73 ps (595 ps less a mean of
522 ps typed in from run 13) to the chip-facing ports at every corner. Flat
timing reads the same constraints on the flat design, whose mean the
partitions raise, so its chip edge sat about 19 ps later than the top's at
FF, and ``chan_q`` passed hold at the top (+8.4 ps) but failed flat
(-11.0 ps). The partition had been signed off with budgets estimated before
the top existed, among them 650 ps on the antenna inputs, where the upper
partitions' path needs about 683 ps.

2. Fix
======

The chip's edge is now one absolute time per corner, 595 ps at SS,
439.4 ps at TT and 338.3 ps at FF, and the offset is that edge less the
mean measured in the session that reads the constraints (split_tree clock
latency and budgets, section 2). The partition's budgets were derived from
the routed top of run 15 (section 3 of the same document). The top keeps
its partitions' latest register 15 ps under the 595 ps limit instead of
5 ps.

3. Partition runs
=================

Each partition run was built from synthesis in one folder and judged by
sign-off's slack, clocks, electrical, sdc and constrained checks. A first
try with the antenna minimum at -30 ps stopped after the clock tree, where
the antenna inputs missed hold by 32.2 ps at FF with setup at +0.2 ps. The
next table gives the runs.

=====================================  ===============  ===============  ===============  ===============
Item                                   Run 20           Run 21           Run 22           Run 23
=====================================  ===============  ===============  ===============  ===============
Antenna budget, max and min            680, -10 ps      675, -5 ps       675, -5 ps       680, -10 ps
ECO                                    misses only      misses only      under margin,    under margin,
                                                                         SLVT swap        SLVT swap
Synthesized cells                      39,861           40,813           40,813           39,861
Partition die                          174.1 x 150.7    174.7 x 151.2    174.7 x 151.2    174.1 x 150.7
Published mean latency, SS             281.0 ps         239.6 ps         239.6 ps         281.0 ps
Setup WNS, func SS                     +7.9 ps          -4.2 ps          +2.9 ps          +7.6 ps
Hold WNS, func FF                      -4.9 ps          +7.4 ps          +8.3 ps          -4.9 ps
clocks, electrical, sdc, constrained   pass             not finished     electrical pass  pass
=====================================  ===============  ===============  ===============  ===============

Run 20 missed hold on the antenna inputs at FF, 23 endpoints by 67 ps in
all:

.. code-block:: text

   fail hold/func/FF: -0.004909 ns (at least 0), ant_q[10] to antenna_q[10]$_DFF_P_/D; 23 of 33963 endpoints miss, by 0.0671 ns in all

The antenna flops must capture within the window between the maximum and
the minimum budget. Hold buffers lose about half their SS delay at FF,
where the clock loses only 40%, so the margins added to the derived figures
took what the window had. Run 21 set the budgets to the derived figures
rounded outward to 5 ps. It met hold but missed setup on the same inputs by
4.2 ps at SS, where the flow's own session had seen +0.4 ps and left the
ECO idle, because sign-off times one corner at a time and takes its own
reference register for the port budgets. Run 22 lets the ECO repair any
slack under its margins (6 ps for setup) and, on an antenna input under
the setup margin, swaps the RVT hold buffers for SLVT ones, which keep more
of their delay at FF. It passed slack, but its netlist of 40,813 cells gave
a core over the outline (26,413 um2 against 26,300 um2), and the top's
floorplan could then not fit the antenna pins in their region
(PPL-0093). Run 23 returns to the budgets of run 20 with the ECO of run 22.
Its netlist and tree are those of run 20, and the ECO swapped 9 buffers,
but the flow still saw hold at -6.3 ps after repair, and sign-off gave the
same miss as run 20 (-4.9 ps on ``ant_q[10]``). The swap only frees setup,
and buying 5 ps of hold at FF costs about 9 ps of setup at SS with any
buffer of the kit, against the 7.6 ps that run 23 has.

4. Top run
==========

Run 24 took the top from synthesis to GDS against the partition of run 23,
in the same folder, and was judged by sign-off's slack, clocks, sdc and
constrained checks, which all passed. The partition's published maximum of
317.0 ps set the partition pins' aim at 263.0 ps (580 ps less the maximum),
and the ECO met it within 0.1 ps. The flow's clock report after the ECO
gives the insertion at SS with the late derate.

==================================  ===========  ===========  ===========
Sinks                               Min (ps)     Max (ps)     Mean (ps)
==================================  ===========  ===========  ===========
Top registers (1,662)               530.4        551.4        542.1
Link FIFOs (four)                   505.3        519.2
Frequency, phase and table RAMs     537.7        538.9
Partitions ``u_tree0`` to ``3``     513.1        580.8        546.5 to 547.4
Whole design                        505.3        580.8
==================================  ===========  ===========  ===========

The latest sink lies 14.2 ps under the 595 ps limit (594.6 ps in run 15),
and the skew over the whole design is 75.5 ps. Sign-off measured the mean
of the top's registers, midway between early and late, in each corner's
own session and took the offset from it, as the next table gives.

======  ==========  ===========  ===========  ============  ============
Corner  Chip edge   Mean         Offset       Setup WNS     Hold WNS
======  ==========  ===========  ===========  ============  ============
SS      595.0 ps    518.4 ps     76.6 ps      +21.6 ps      +23.1 ps
TT      439.4 ps    365.6 ps     73.8 ps      +136.6 ps     +13.2 ps
FF      338.3 ps    279.1 ps     59.2 ps      +203.9 ps     +7.9 ps
======  ==========  ===========  ===========  ============  ============

The worst output hold at FF is +96.4 ps (``chan_i[1]``), where run 13
had +8.4 ps on ``chan_q``. Shift met setup by 4.80 ns and hold by 7.9 ps.
The worst setup at SS is an antenna input into the partition's view
(``ant3_i[4]``, +21.6 ps).

Flat timing (the project's flat script) read both levels as sign-off
wrote them, the top of run 24 and the partition of run 23, with their
extracted parasitics, and the top's constraints. The next lines are its
verdicts.

.. code-block:: text

   FAIL flat func SS: setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 23.0 ps, 199 drivers without parasitics
   FAIL flat func FF: setup WNS 203.5 ps, TNS 0.0 ps, hold WNS 7.8 ps, 199 drivers without parasitics
   FAIL flat shift SS: setup WNS 4796.0 ps, TNS 0.0 ps, hold WNS 23.0 ps, 199 drivers without parasitics
   FAIL flat shift FF: setup WNS 4861.1 ps, TNS 0.0 ps, hold WNS 7.8 ps, 199 drivers without parasitics

Setup and hold close in both modes, and each verdict fails on the drivers
without parasitics alone (142 in run 13). Flat timing measured a mean of
541.3 ps at SS and 308.3 ps at FF, and took offsets of 53.7 ps and 30.0 ps,
so the FF edge lies at 338.3 ps in both references. ``chan_q`` holds at FF
by +69.3 ps flat, where it missed by 11.0 ps before. A session of its own
on the same files gave that figure. The next table compares the top alone
and flat timing at FF.

==============================  ============  ============
Item at FF                      Top alone     Flat
==============================  ============  ============
Mean register arrival           279.1 ps      308.3 ps
Offset to the chip's edge       59.2 ps       30.0 ps
Chip edge                       338.3 ps      338.3 ps
Channel output hold, worst      +96.4 ps      +65.9 ps
``chan_q`` hold                 at least      +69.3 ps
                                +96.4 ps
Hold WNS                        +7.9 ps       +7.8 ps
==============================  ============  ============

The channel outputs' hold still differs by about 27 ps between the two,
although the edge is the same. The flat reference register lies in a
partition and shares only the trunk with the output registers, so common
path pessimism removal gives it 10.1 ps back, against more for a top
register that shares the spine tree.

5. Not run or not checked
=========================

The partition's hold miss of run 23 is open. The partition's equivalence,
structure, drc, lvs, goals and other sign-off checks were not run on these
layouts, and neither were the top's electrical, ir, drc and other checks.
The sign-off runs of runs 21 and 22 were stopped once their slack (and for
run 22 electrical) had reported. The budgets were derived from the top of
run 15, built against the partition of run 10. Derived again on the top of
run 24, the link, status and scan outputs and the minimum of
``link_ready`` lie beyond their budgets (split_tree clock latency and
budgets, section 3). The scan chains were not simulated.
