.. ==========================================================================
.. speed_grade_trial.rst
.. Release 1.2 layouts timed in the 1.2 GHz grade
.. ==========================================================================

==================================
Nzega-CHN 1.2 GHz grade trial
==================================

1. Run
======

Run 61 times the layouts of release 1.2 (run 60, commit d18c7b5) in the
1.2 GHz grade, before any fix. The sign-off command's timing checks ran at
both levels in modes ``func``, ``fast`` and ``shift`` with the constraints
that add mode ``fast`` (dsp_clk at 833.3 ps, everything else as in
``func``), and flat timing ran in ``fast`` at SS and FF. The partition
budgets of ``fast`` were then still those of ``func``. Hold passes in
every mode at both levels. The SRAM views are typical only, so the figures
are estimates.

The tables below were written by ``scripts/checks/path_classes.py`` from
the sign-off command's endpoint facts of mode ``fast`` at SS. Slack and
total negative slack are in ps. Each failing endpoint counts once, in the
first class whose pattern takes its endpoint or startpoint.

2. Partition
============

The sign-off command reports a worst setup slack of -26.8 ps (117 of
33,487 endpoints, -808.9 ps in all). The worst path runs from the operand
register ``x2`` of stage 2 through the carry-save tree of the split filter
into ``partial_g_q``. Every filter stage fails the same way, from its
operand or history capture register into its partial sums. The reset input
misses because the budget of ``func`` leaves 55.6 ps less inside the
partition at the shorter period.

The next table gives the failing setup endpoints, split_tree, mode fast at SS, run 61.

===============================  =========  ========  ========
Path class                       Endpoints  Worst ps  Total ps
===============================  =========  ========  ========
Stage 1 filter                   16         -20.3     -97.6
Stage 2 and 3 filters            55         -26.8     -420.2
History read and write-back      0
Stage 4 to 6 filters             44         -23.7     -251.4
Select map and merge             1          -17.2     -17.2
Link register                    0
Ports, configuration and status  1          -22.5     -22.5
All classes                      117        -26.8     -808.9
===============================  =========  ========  ========

3. Top level
============

The sign-off command reports a worst setup slack of -50.1 ps (58 of 4,538
endpoints, -898.2 ps in all), on ``chan_ready`` into
``u_output.skid_count[2]``. The channel ready input enters the skid count's
adder through the transfer decision, so it passes ten gates before the
register. The antenna registers miss because the hold buffers on their
inputs, which hold needs at FF with 33 ps to spare, take 157 ps at SS. The
partition's timing views give a minimum period of 864.9 ps, which the
sign-off command reports as a miss of 31.6 ps at each partition clock pin.

The next table gives the failing setup endpoints, nzega_chn, mode fast at SS, run 61.

=============================  =========  ========  ========
Path class                     Endpoints  Worst ps  Total ps
=============================  =========  ========  ========
Output stage with chan_ready   8          -50.1     -149.7
Antenna registers              41         -23.8     -707.9
Link into the FIFOs            0
Arbiter                        0
NCO phase step and forwarding  0
Pending frequency word         0
Table lookup and fold          0
Mixer                          6          -12.7     -34.3
Status counters                3          -5.7      -6.3
Crossings                      0
AHB-Lite                       0
Port and scan paths            0
All classes                    58         -50.1     -898.2
=============================  =========  ========  ========

4. Flat timing
==============

Flat timing of both routed levels in mode ``fast`` gives the following.

======  ============  ==========  ===========
Corner  Setup WNS ps  TNS ps      Hold WNS ps
======  ============  ==========  ===========
SS      -48.4         -4283.5     +22.1
FF      +133.1        0.0         +8.7
======  ============  ==========  ===========

5. Budgets
==========

``make derive-budgets`` on run 60's top gives the same figures in ``fast``
as in ``func`` for all ten port groups, because each derived figure is the
top's own share of the path and the period cancels out. The partition's
budgets of ``fast`` are set from them (split_tree clock latency and budgets,
section 11).
