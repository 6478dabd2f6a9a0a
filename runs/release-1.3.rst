.. ==========================================================================
.. release-1.3.rst
.. The 1.2 GHz speed grade of release 1.3, runs 61 to 71
.. ==========================================================================

==========================================================
Nzega-CHN release 1.3: the 1.2 GHz grade, runs 61 to 71
==========================================================

1. Trial
========

Run 61 timed the layouts of release 1.2 in mode ``fast`` (``dsp_clk`` at
833.3 ps) before any fix. The partition missed by 26.8 ps (117 endpoints,
every filter stage from its operand or capture register into the partial
sums, and the reset input), the top by 50.1 ps (58 endpoints, ``chan_ready``
into the output stage, the antenna registers behind their hold buffers, the
mixer and the counters) and flat timing by 48.4 ps at SS. Hold passed in
every mode. The table of failing endpoints by path class is in
``speed_grade_trial.rst``.

2. Partition
============

The partition's paths are the split filter's carry-save trees. A register
would move every later stage against stage 1, which the locked bench
rejects, so the fixes stay in the flow. Its utilization is held at the
specification's 54 %, which leaves 58 um2 of cells over release 1.2.

==========  ============================================  ==============  ===========  ==========
Run         Flow                                          Setup, fast     Utilization  Result
==========  ============================================  ==============  ===========  ==========
62          synthesis and layout in ``fast``, budgets of  +9.3 ps (ECO)   56.4 %       over 54 %
            ``func``
63          as run 62, with the budgets of ``fast``       +23.2 ps (ECO)  55.2 %       over 54 %
64          synthesis and sizing in ``func``, threshold   +12.5 ps        53.8 %       kept
            voltage and pin swaps in ``fast`` after the   (sign-off)
            tree and on global routes, ECO in ``fast``
==========  ============================================  ==============  ===========  ==========

Runs 62 and 63 met the grade by sizing, buffering and a larger synthesized
netlist (40,225 cells against 38,571), which the outline does not hold.
Swaps of threshold voltage and pin change no area. Run 64 kept the
utilization, took the SLVT share from 21.5 to 27.6 % and the hold buffers
from 3.29 to 3.31 %, and the cells' power at 1.125 GHz from 23.87 to
24.59 mW (goal 25.0). The budgets of ``fast`` (split_tree clock latency
and budgets, section 11) gave the reset input its time back.

3. Top
======

``chan_ready`` entered the skid count's adder through the transfer
decision. The output stage now computes each state that a transfer decides
for a transfer and for a held sample, and ``chan_ready`` selects last
(commit cd434bb). Its cycle behaviour is unchanged: a sequential
equivalence run of the two output stages proved all 753 points, the locked
top bench passes and the top's mutants are caught 30 of 30. No register
was added, and the output registers' clock was not moved.

The top's difficulty was then power, not timing. The next table gives the
runs. Cell power is the sign-off command's figure at SS in mode ``func``.

==========  ================================================  ==============  ==========  ======
Run         Flow                                              Setup, fast     Cells, mW   SLVT
==========  ================================================  ==============  ==========  ======
64          synthesis and layout in ``fast``                  +3.5 ps         7.57        30.0 %
65          as run 64, power recovery on global routes        +4.5 ps (ECO)   7.27        24.5 %
66          synthesis in ``func``, as run 65                  +15.5 ps        6.94        22.2 %
67          as run 66, power recovery in the ECO              +4.7 ps (ECO)   not run     22.3 %
68          synthesis and sizing in ``func``, swaps in        -6.4 ps (ECO)   8.19        not run
            ``fast`` after the tree and on global routes
69          synthesis and sizing in ``func``, ECO alone in    -4.0 ps (ECO)   not run     not run
            ``fast``
70          run 66's flow, threshold voltage recovery after   +7.1 ps         6.34        2.4 %
            the ECO
==========  ================================================  ==============  ==========  ======

The router's setup repair before detailed routing sizes all cells together
on estimated wires. In ``fast`` it left a fifth of the top's cells SLVT,
most of them on paths that extraction then timed with slack, and SLVT cells
take more internal power. The router's own power recovery saved nothing,
because it recovers area. Run 68 swapped on estimated wires as the
partition does and made it worse, and run 69 left ``fast`` to the ECO,
which ended short with 9 % hold buffers. Run 70 adds a last step to the
ECO: each SLVT data cell whose pins keep more than 8 ps becomes its LVT
twin, most slack first, and goes back if a path through it then keeps less.
The twin has the same footprint, so no wire changes, and a slower data
cell only adds hold slack. Run 70 swapped 2,618 of 2,913 such cells.

The antenna registers met ``fast`` on run 70 with the flow as it stands,
with their hold buffers as the ECO leaves them.

4. Clock
========

No clock arrival was moved for the grade. The clock tree is built as in
release 1.2, and the top's ECO aims the partition pins as before.

5. Power and IR drop of both grades
===================================

The sign-off command measures power only in mode ``func``, with activity
from the bench, which runs ``dsp_clk`` at 1.125 GHz, and it takes the same
activity for any mode. The 1.2 GHz figures are therefore the project's
estimate. The same work per cycle at 1.2 GHz draws the dynamic power of
``func`` times 888.9 / 833.3 = 1.0667 and the same leakage. The SRAMs'
stated power is scaled in the same way, and the static IR drop of each
rail by the level's total power. The next table gives run 71's figures at
SS and the estimates.

=============================  ====================  =====================
Figure                         1.125 GHz, sign-off   1.2 GHz, estimate
=============================  ====================  =====================
Partition cells                24.59 mW (goal 25.0)  26.2 mW
Partition total                62.37 mW              66.4 mW
Partition IR drop, VDD / VSS   0.79 % / 0.89 %       0.84 % / 0.95 %
Top cells                      6.34 mW (goal 6.8)    6.76 mW
Whole design                   303.8 mW (goal 307)   323.6 mW
Top IR drop, VDD / VSS         1.46 % / 1.14 %       1.55 % / 1.21 %
=============================  ====================  =====================

The cell leakage is 1.02 mW in the partition and 0.10 mW at the top. No
goal binds the 1.2 GHz figures, and the IR drop estimates stay inside
their limits of 1.0 and 2.0 %.

6. Run 71, the clean run
========================

Run 71 built commit 9e8b87d from a fresh clone placed beside the locked
files, with ``make signoff THREADS=8 TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in 87 minutes. Its partition repeats run 64 and its top run 70 byte for
byte (``final.def`` of each). Both levels pass sign-off in all three modes,
the lock check included:

::

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some of the check lines read:

::

   slack setup/fast/SS | 0.012514 ns (at least 0), antenna_valid$_SDFF_PP0_/QN to u_stage1.shared_q[24]$_DFF_P_/D
   slack setup/func/SS | 0.033891 ns (at least 0), rst_n to reset_n$_DFF_P_/D
   slack hold/func/FF | 0.007966 ns (at least 0), u_merge.link_data[32]$_DFFE_PP_/QN to u_select.g_entry[85].value[3]$_SDFF_PP0_/SI
   slack min_period/fast/SS | 0.6763 ns (at least 0), g_stage[4].g_sram.u_stage.g_bank[0].u_sram.u_ram/clk
   goals cell_power_mw | 24.592 (at most 25)
   ir drop/VDD | 0.78508 % (at most 1)
   ir drop/VSS | 0.89413 % (at most 1)
   slack setup/fast/SS | 0.007084 ns (at least 0), ant1_q[1] to antenna1_q[1]$_DFF_P_/D
   slack setup/func/SS | 0.062684 ns (at least 0), ant1_q[1] to antenna1_q[1]$_DFF_P_/D
   slack min_period/fast/SS | 0.001757 ns (at least 0), u_tree0/dsp_clk
   goals cell_power_mw | 6.3416 (at most 6.8)
   goals power_mw | 303.83 (at most 307)
   ir drop/VDD | 1.4556 % (at most 2), 9.17 mV at clock_macro_u_fifo2_u_ram_u_ram (199.935, 227.34)
   ir drop/VSS | 1.1354 % (at most 2), 7.15 mV at u_tree2 (297.549, 243.261)
   mutants all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   drc deck | ran 258 rules; note the deck ran on 264 of the die's 1320 windows

The first seven lines are the partition's, the rest the top's. The top's
minimum period line is the partition's timing view at the partition's
clock pins, which leaves 1.8 ps at 833.3 ps.

The project's own checks ran in ``make signoff`` after both sign-off runs,
and all passed:

::

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10477 flops, lengths 1309 to 1310
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 43847 flops, lengths 5478 to 5484
   PASS xstate split_tree: 5018 cycles, no unknown control output (3252 link words, 0 slips)
   PASS xstate nzega_chn: 9219 clock edges, no unknown control output (390 samples out, 68 error cycles)
   PASS latency: worst 8 cycles (channel 0) over 962 words, limit 12
   PASS request rule: 757 requests raised
   PASS ahb waits: 84 figures in 2 grades as in tests/checks/ahb_wait_figures.txt, 70400 accesses at 128 phases each
   PASS hold_buffer_area split_tree: 3.31 % of cell area (4104 cells, 260.5 of 7866.9 um2), limit under 10 %
   PASS slvt_share split_tree: 27.6 % of cells (13018 of 47121, taps and fill aside), limit 32 %
   PASS utilization split_tree: 53.8 % of the core less macros and halos (7867 of 14626 um2), 67.3 % with the macros, target 54 %
   PASS hold_buffer_area nzega_chn: 5.11 % of cell area (1587 cells, 106.2 of 2076.8 um2), limit under 8 %
   PASS slvt_share nzega_chn: 2.4 % of cells (319 of 13229, taps and fill aside), limit 32 %
   PASS flat func SS: setup WNS 62.6 ps, TNS 0.0 ps, hold WNS 19.3 ps
   PASS flat func FF: setup WNS 195.3 ps, TNS 0.0 ps, hold WNS 8.0 ps
   PASS flat fast SS: setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 19.3 ps
   PASS flat fast FF: setup WNS 139.7 ps, TNS 0.0 ps, hold WNS 8.0 ps
   PASS flat shift SS: setup WNS 4165.4 ps, TNS 0.0 ps, hold WNS 19.3 ps
   PASS flat shift FF: setup WNS 4523.9 ps, TNS 0.0 ps, hold WNS 8.0 ps
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst

The clock report gives the latest sink at 585.4 ps at SS, against the
flow's forecast of 586.4 ps and the limit of 595 ps, a skew of 61.0 ps at
SS and 69.8 ps at FF with the SRAM pins, and each instance's latency within
1.8 ps of the published 220.2 to 293.4 ps.

``make derive-budgets`` passed every group in both modes (the table is in
the README and in split_tree clock latency and budgets, section 11):

::

   fast: PASS ant_* in: max 249.8 ps at u_tree0/ant_i[13] SS against 265 ps, 15.2 ps unused; min 20.0 ps at u_tree1/ant_i[9] FF against 0 ps, 20.0 ps unused
   fast: PASS link_ready in: max 177.9 ps at u_tree0/link_ready SS against 185 ps, 7.1 ps unused; min 6.0 ps at u_tree2/link_ready FF against 0 ps, 6.0 ps unused
   fast: PASS link_* out: max 493.7 ps at u_tree3/link_valid SS against 580 ps, 86.3 ps unused; min 25.6 ps at u_tree3/link_data[0] FF against -20 ps, 45.6 ps unused
   fast: budgets: 0 of 10 groups failed
   func: budgets: 0 of 10 groups failed

``make handoff`` and ``make check-handoff`` then ran in the same clone.
The hand-off carries the constraints of all three modes as written and
resolved at SS, TT and FF, and all 34 checks passed. Some of the lines:

::

   PASS split_tree files: 22 files present
   PASS timing view split_tree SS: 252 slacks over 126 ports, worst difference 1.0 ps, limit 5.0 ps
   PASS netlist split_tree: 47127 instances linked, 0 unannotated and 0 partly annotated loaded drivers (36 drivers without load), func, fast and shift constraints read
   PASS timing view nzega_chn SS: 562 slacks over 282 ports, worst difference 1.2 ps, limit 5.0 ps
   PASS resolved constraints split_tree fast SS: setup +12.51 ps and hold +19.27 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn fast SS: setup +7.08 ps and hold +21.78 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn fast FF: setup +141.15 ps and hold +9.30 ps, 0.000 and 0.000 ps from the source

``make equiv-routed`` proved every point of both routed netlists:

::

   PASS equiv routed split_tree: 2383 proved, 0 undecided, 0 failed of 2383 points
   PASS equiv registers split_tree: 23337 proved, 0 undecided, 0 failed of 23337 points
   PASS equiv routed nzega_chn: 1078 proved, 0 undecided, 0 failed of 1078 points
   PASS equiv registers nzega_chn: 4976 proved, 0 undecided, 0 failed of 4976 points

Its first run in the clone started before ``make handoff`` had written the
top's netlist, and failed the top's two proofs as unable to run. It was run
again once the netlist was there, with the result above.

``make check-bad-inputs`` stopped at commit 9e8b87d on its own count: it
expected four flat runs to fail on each bad input of flat timing, and six
failed, because flat timing now runs in ``fast`` too. Commit 8dde7b2 counts
the flat runs, which changes no layout and no other check, and its run in
the same clone passed, every own check failing on its bad input:

::

   bad input ahb waits: fails as it must
   bad inputs: flat timing and the clock report fail on every bad input
   bad inputs: the budget derivation fails on every bad input
   bad inputs: every own check fails on its bad input

``make check-handoff-bad`` failed all 14 of its faulty copies as it must,
among them the resolved constraints with the ``ant0_valid`` budget 5 ps
short and the source constraints in place of the resolved ones.

The routed pictures ``nzega_chn_route.png`` and ``split_tree_route.png``
were drawn from run 71's final DEFs in the release clone. The placement
pictures are older and were not redrawn.

7. Not checked and open
=======================

With run 71, release 1.3 is signed off in both speed grades and its
hand-off checks pass, and ``signoff/pending`` is empty. The 1.2 GHz grade
leaves small margins: +12.5 ps in the partition, +7.1 ps at the top on the
antenna registers and +7.0 ps flat, all at SS, and the partition's timing
view gives a minimum period of 831.5 ps. Its power and IR drop are the
project's estimates (section 5), since the sign-off command takes its
activity from the bench at 1.125 GHz. The AHB-Lite wait states are
measured in RTL simulation with no delay on the crossing paths, and the
rule of two low acknowledge samples is watched by an own check, since no
port shows it. The routed proofs take their references from the synthesis
tool that built the netlists, and the top's run with the checker's glitch
rule off. Sign-off's DRC ran on sampled windows (58 of the partition's 288
and 264 of the top's 1,320), LVS on ASAP7 extracts no devices, and every
timing, power and IR figure rests on typical-only SRAM views, so they are
estimates.
