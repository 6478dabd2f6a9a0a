.. ==========================================================================
.. release-1.0.rst
.. Clean sign-off runs of release 1.0, runs 25 to 30
.. ==========================================================================

=====================================================
Nzega-CHN release 1.0: clean sign-off runs 25 to 30
=====================================================

1. Runs
=======

Each clean run builds both levels from a fresh clone with ``make signoff``
(six layout threads, the partition's sign-off and the top's layout side by
side, then the top's sign-off with six jobs and the own checks), and
``make handoff`` follows it. Runs 26 and 28 are builds of the same commits
in a working folder, which judged the repairs before a clean run started.
The next table gives each run and where it stopped.

====  =========  =============================================================
Run   Commit     Result
====  =========  =============================================================
25    e6c5e93    Clean run. The partition's sign-off failed setup at SS by
                 1.5 ps on ``ant_q[14]``, and ``make signoff`` stopped there.
                 The top's flow had missed setup by 0.5 ps on an antenna
                 path into ``u_tree2``.
26    a0d9c7e    Working build. Partition sign-off slack and clocks pass
                 (+8.5 ps setup at SS, +7.5 ps hold at FF), the top's
                 (+9.5 ps, +6.8 ps). Flat timing missed setup at SS by
                 7.0 ps on ``chan_i[14]``.
27    a0d9c7e    Clean run of run 26's commit. The partition signed off
                 (SIGNOFF PASS), and the run was stopped in the top's drc once
                 run 28 had shown the repair of the flat miss. Every top check
                 that had reported by then passed.
28    ce0c2ac    Working build. The top's slack +11.0 ps and +6.9 ps, flat
                 timing passes in both modes at SS and FF (+1.3 ps setup at
                 SS, +6.9 ps hold at FF).
29    ce0c2ac    Clean run. SIGNOFF PASS at the partition. The top passed 29
                 checks and failed ``record`` alone, on the pending row
                 ``nzega_chn:record`` that its own run made stale, and
                 ``make signoff`` stopped before the own checks. Its own
                 checks and hand-off were run afterwards in the same clone.
30    b107cb4    Clean run of release 1.0 (section 3), the pending list
                 emptied and nothing else changed.
====  =========  =============================================================

2. Causes and fixes
===================

Run 25's partition miss lay on an antenna input with two RVT hold buffers,
82 ps at SS, which hold at FF needs within the window that the antenna
budgets leave (680 ps maximum, 0 minimum). The ECO swapped such buffers to
SLVT only where its own session found setup under its margin, and it rated
``ant_q[14]`` about 15 ps better than sign-off, whose reference register
for the budgets differs. The ECO now swaps the RVT hold buffers of every
antenna input and repairs setup to 12 ps. The following lines are run 25's
partition report.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 355 s
           fail setup/func/SS: -0.001459 ns (at least 0), ant_q[14] to
           antenna_q[14]$_DFF_P_/D; 1 of 33963 endpoints miss

The top's miss followed from the partition's latency, which grew from
195.7 to 261.6 ps (run 10) to 237.0 to 320.1 ps at SS with the derived
budgets. The top balances the partition pins to 595 ps less its guard less
the partition's maximum, so with 15 ps of guard the pins came early and the
antenna paths lost setup. A guard of 10 ps keeps the latest sink at
583.6 ps (run 26) and gives those paths 5 ps.

Flat timing of run 26 missed setup on the channel outputs. The output
budget of 355 ps counts from the flat design's reference register, which
lies in a partition and shares less clock path with the output registers
than the top's own reference, and the path held five RVT hold buffers
(about 210 ps at SS) for hold up to the chip's edge at FF. The top's first
ECO round now swaps every RVT hold buffer of a channel output to SLVT (97
cells), whose delay falls less from SS to FF, and hold repair pads what FF
lacks. The following lines are run 26's and run 28's flat timing.

.. code-block:: text

   run 26  FAIL flat func SS: setup WNS -7.0 ps, TNS -22.2 ps, hold WNS 15.2 ps
   run 28  PASS flat func SS: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 20.3 ps
   run 28  PASS flat func FF: setup WNS 184.6 ps, TNS 0.0 ps, hold WNS 6.9 ps

Run 26's first flat timing read the partition parasitics of run 25's sign-off
folder, which the working build had copied, and showed 92 loaded drivers
without parasitics. The figures above come from a second session on the
layout's own extraction.

3. Release run
==============

Run 30 built both levels from a fresh clone of commit b107cb4 with
``make signoff THREADS=6 TOP_SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in 95
minutes, and then ran ``make handoff`` and ``make check-handoff`` in the
same clone. The hand-off's top views and netlists were built in that clone
while the top's sign-off ran, so ``make handoff`` found them up to date and
collected them. The run's layouts and sign-off figures are those of run 29,
which it repeated figure for figure. The sign-off command's verdict lines
follow.

.. code-block:: text

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks gave the following lines.

.. code-block:: text

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10677 flops, lengths 1334 to 1335
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 44490 flops, lengths 5558 to 5564
   xstate split_tree RTL: PASS xstate split_tree: 5018 cycles, no unknown control output (3252 link
       words, 0 slips)
   xstate split_tree split_tree_final.v: PASS xstate split_tree: 5018 cycles, no unknown control
       output (3252 link words, 0 slips)
   xstate nzega_chn RTL: PASS xstate nzega_chn: 9219 clock edges, no unknown control output (390
       samples out, 68 error cycles)
   xstate nzega_chn nzega_chn_final.v: PASS xstate nzega_chn: 9219 clock edges, no unknown control
       output (390 samples out, 68 error cycles)
   latency: PASS latency: worst 8 cycles (channel 0) over 962 words, limit 12
   PASS hold_buffer_area split_tree: 4.45 % of cell area (4433 cells, 348.6 of 7827.3 um2), limit
       under 10 %, counted by instance names matching ^hold[0-9]+$
   PASS slvt_share split_tree: 20.3 % of cells (9696 of 47843, taps and fill aside), limit 32 %
   PASS utilization split_tree: 53.5 % of the core less macros and halos (7827 of 14626 um2), 67.1 %
       with the macros, target 54 %
   PASS hold_buffer_area nzega_chn: 3.84 % of cell area (1171 cells, 78.0 of 2032.6 um2), limit under
       8 %, counted by instance names matching ^hold[0-9]+$
   PASS slvt_share nzega_chn: 21.2 % of cells (2697 of 12748, taps and fill aside), limit 32 %
   PASS flat func SS: setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 20.3 ps, 155 drivers without parasitics
       (155 unloaded), 0 partly
   PASS flat func FF: setup WNS 187.4 ps, TNS 0.0 ps, hold WNS 6.9 ps, 155 drivers without parasitics
       (155 unloaded), 0 partly
   PASS flat shift SS: setup WNS 4231.4 ps, TNS 0.0 ps, hold WNS 20.3 ps, 155 drivers without
       parasitics (155 unloaded), 0 partly
   PASS flat shift FF: setup WNS 4562.3 ps, TNS 0.0 ps, hold WNS 6.9 ps, 155 drivers without
       parasitics (155 unloaded), 0 partly
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst
   own checks: all passed

Flat timing (``make check-flat``) read both levels' routed netlists with
the sign-off run's extracted parasitics, the partition's on each of its four
instances, and gave the following worst paths.

.. code-block:: text

   func  SS    setup    13.2 ps  from ant0_i[14]  to u_tree0/antenna_i[14]$_DFF_P_/D
   func  SS    hold     20.3 ps  from u_mixer.sum_q[16]$_DFF_P_/QN  to u_mixer.sum_q[12]$_DFF_P_/SI
   func  FF    setup   187.4 ps  from ant1_q[13]  to u_tree1/antenna_q[13]$_DFF_P_/D
   func  FF    hold      6.9 ps  from u_mixer.sum_q[16]$_DFF_P_/QN  to u_mixer.sum_q[12]$_DFF_P_/SI
   shift SS    setup  4231.4 ps  from scan_lockup_5/Q  to u_ahb.command_write$_DFF_P_/SI
   shift SS    hold     20.3 ps  from u_mixer.sum_q[16]$_DFF_P_/QN  to u_mixer.sum_q[12]$_DFF_P_/SI
   shift FF    setup  4562.3 ps  from scan_lockup_5/Q  to u_ahb.command_write$_DFF_P_/SI
   shift FF    hold      6.9 ps  from u_mixer.sum_q[16]$_DFF_P_/QN  to u_mixer.sum_q[12]$_DFF_P_/SI

The hand-off checks gave the following lines.

.. code-block:: text

   PASS split_tree files: 11 files present
   PASS split_tree lef: 130 pins with direction and layers as in the layout, 174.366 x 150.66 um
   PASS split_tree gds: top cell split_tree, extent 174.366 x 150.660 um
   PASS split_tree latency: SS 237.0 to 319.4 ps, TT 179.8 to 243.6 ps, FF 146.6 to 199.6 ps
   PASS netlist split_tree: 47849 instances linked, 0 unannotated and 0 partly annotated loaded
       drivers (33 drivers without load), func and shift constraints read
   PASS timing view split_tree SS: 252 slacks over 126 ports, worst difference 0.9 ps, limit 5.0 ps
   PASS timing view split_tree TT: 252 slacks over 126 ports, worst difference 0.7 ps, limit 5.0 ps
   PASS timing view split_tree FF: 252 slacks over 126 ports, worst difference 0.5 ps, limit 5.0 ps
   PASS nzega_chn files: 12 files present
   PASS nzega_chn lef: 290 pins with direction and layers as in the layout, 390.744 x 325.35 um
   PASS nzega_chn gds: top cell nzega_chn, extent 390.744 x 325.350 um, 4 placements of split_tree
       with 466762 shapes of its own
   PASS nzega_chn latency: SS 426.3 to 517.8 ps, TT 293.5 to 369.4 ps, FF 217.3 to 284.9 ps
   PASS netlist nzega_chn: 12759 instances linked, 0 unannotated and 0 partly annotated loaded drivers
       (22 drivers without load), func and shift constraints read
   PASS timing view nzega_chn SS: 562 slacks over 282 ports, worst difference 1.3 ps, limit 5.0 ps
   PASS timing view nzega_chn TT: 562 slacks over 282 ports, worst difference 1.0 ps, limit 5.0 ps
   PASS timing view nzega_chn FF: 562 slacks over 282 ports, worst difference 0.7 ps, limit 5.0 ps

The targets table with the run's figures is in the README, the clock report
in ``clock_report.rst`` (written by the run), and the figures of both
sign-off runs in ``signoff.csv``.

4. Not checked
==============

The top's DRC ran on 264 of the die's 1,320 windows of 10 um, as the
sign-off command samples a die of this size, and the partition's on 58 of
288. The SRAMs are black boxes with typical timing views only, so every
timing, power and IR figure that rests on them is an estimate. The top's IR
analysis charges each partition the 65.6 mW of run 10, while the
partition's sign-off power in this run is 66.4 mW, 1.2% more. The top
delivers 24.0 to 24.7 ps of clock transition to the partition pins at SS,
against the 20 ps with which the published latency is taken, and flat
timing still matches that latency within 3.0 ps. The latest sink in flat
timing lies at 592.8 ps at SS, 2.2 ps inside the 595 ps limit, while the
flow's own report, without the partitions' flat parasitics, gave 582.7 ps.
