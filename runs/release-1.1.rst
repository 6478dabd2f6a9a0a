.. ==========================================================================
.. release-1.1.rst
.. Power recovery of release 1.1, runs 31 to 43
.. ==========================================================================

====================================================
Nzega-CHN release 1.1: power recovery, runs 31 to 43
====================================================

1. Where the power went
=======================

Release 1.0 (run 30) drew 28.58 mW in the partition's standard cells and
6.72 mW in the top's own cells, at SS on the sustained workload. The tables
of ``power_run30_split_tree.rst`` and ``power_run30_nzega_chn.rst``, written
by ``make power-table`` from sign-off's per-instance power and the routed
netlists, charge every cell to a class, unit, register bank, clock level
and cell type. The causes that the design controls are listed below,
with the partition's share of each.

=========================================================  =======  ========================
Cause in release 1.0                                       mW       Lever
=========================================================  =======  ========================
Lower-result shift lines, 2,680 flops clocked every cycle  3.61     clock each word only
                                                                    when written
Free-running clock buffers, 354 BUFx12                     3.91     fewer free-running sinks
Hold buffers ahead of the SRAM write ports, 1,984          1.27     an earlier SRAM clock
``captured`` and ``write_word``, 1,536 flops               3.52     none, loaded every cycle
Adder trees of the partial sums                            3.67     none within the outline
=========================================================  =======  ========================

The shift lines delay each stage's lower results by one period. They
shifted in every cycle, although half the words shifted in are never read.
The ``captured`` and ``write_word`` registers carry a history word from
each SRAM read to its write-back three cycles later, in every cycle, and
the adder trees take new operands in every cycle while their sums are
loaded in even periods only.

2. Fixes and what each gained
=============================

Each fix was judged at the clock tree stage with the project's own power
estimate (``make power-estimate-split_tree STAGE=cts``), which reads
28.54 mW on run 30's clock tree database against sign-off's 28.58 mW
(``power_estimate.rst``). The next table gives the partition's estimate
after each step, then sign-off's figure on the routed layout.

====  ===========================================================  ==========  ============
Run   Change                                                       Estimate    Sign-off
                                                                   (mW)        (mW)
====  ===========================================================  ==========  ============
30    release 1.0                                                  28.54       28.58
31    each lower-result word clocked only in the cycle that        24.06       not run
      writes it, read through a mux whose select rests in even
      periods
32    SRAM clock buffers fed one tree level higher                 23.88       23.66
37    the words as separate registers, a buffer beside the clock   24.62       not run
      port
41    hold repair with the kit's delay cells, but on the antenna   24.29       not run
      inputs
42    release configuration, six threads, built alike in run 43    24.29       23.32
====  ===========================================================  ==========  ============

Run 31's words remove 2,680 flops clocked in every cycle, and 200 flops in
all, for 62 clock gates and a read mux. The tree then has a third fewer
free-running sinks, and the clock tree draws 1.4 mW less. Run 32's
SRAMs take their edge near the earliest registers instead of after the
latest, and the clock tree stage needs 1,983 hold buffers instead of 3,460.
Runs 37 and 41 are corrections that the layout needed, not power fixes.
Sign-off's RTL check read run 31's word array as a memory that no library
holds, so the words became registers of their own. The shallower tree put
its root 45 um from the port, which doubled the partition's clock pin
capacitance and slowed the edge that the top delivers to 38 ps, so a
buffer now stands beside the port. The routed partition then came to 54.5%
utilization against 54% (run 40), and hold repair with delay cells brought
it to 53.9%. The estimate moved by 0.7 mW between runs 32 and 37, whose
netlists differ in register names and one buffer, because the tree builder
clusters the registers anew, so that is the estimate's resolution for a
change judged at this stage.

Run 33 rebuilt the top against run 32's partition, whose latency fell by
about 60 ps. Whole delay stages of 64.7 ps had put the partition pins 21 ps
past their aim and the latest flat sink at 596.8 ps, over the 595 ps limit,
so the cell that drives each delay chain is now sized to what a whole stage
leaves, and flat timing gave 580.8 ps. Run 36 built commit f3c26f1 from a
fresh clone: the partition passed every sign-off check but ``rtl``, which
read run 31's word array as a memory, and ``record``, and the top delivered
a 38 ps edge to the partition pins. Those findings led to run 37.

Two more changes were tried and dropped. Holding the adder trees' operands
at zero outside even periods (runs 38 and 39) saved 0.46 mW in stages 4 to
6 but cost 0.8 mW in stages 2 and 3, whose two- and four-cycle periods
toggle the operands more when they are forced to zero, and it added 4,400
cells, which put the partition at 56.1% utilization. The resizer's power
recovery (``repair_timing -recover_power``) after the clock tree changed no
cell, because setup repair already sizes every cell for slack and area.

The next table compares the partition's standard-cell power by class
between run 30 and run 43 (``power_run43_split_tree.rst``).

================  ========  ========  ========
Class             Run 30    Run 43    Change
                  (mW)      (mW)      (mW)
================  ========  ========  ========
register          11.42     8.20      -3.22
logic             8.50      8.34      -0.16
clock tree        4.62      3.20      -1.42
repair buffer     2.19      2.52      +0.33
hold buffer       1.54      0.68      -0.85
clock gate        0.30      0.37      +0.07
total             28.58     23.32     -5.26
================  ========  ========  ========

The top's own cells draw 6.77 mW in run 43 against 6.72 mW in run 30, under
the 6.8 mW goal, and the whole design 299.1 mW with each partition charged
its own sign-off power (61.09 mW), against 307 mW
(``power_run43_nzega_chn.rst``). The top gained no power fix of its own.

3. Corrections
==============

The top's power and IR analysis no longer types a partition power, so each
partition is charged its own sign-off power, 61.09 mW in run 43, and the
top's macros come to 292.35 mW. The top's IR drop is then 1.33% on VDD and
1.11% on VSS. The hand-off holds constraints written out of the final
timing session for each mode and corner, with every figure resolved, and
``make check-handoff`` reads them without the sign-off helper and times
them against the source constraints within 1 ps. It takes sign-off's
extraction since run 43 showed the flow's own one 5.9 ps short of setup at
the top with them. The partition publishes its latency at the clock pin
transition that a built top delivers (section 6 of the budgets document).
The clock report names its inputs by digests that leave out write times,
and two builds of run 30's layouts gave the same report byte for byte
(``clock_transition.rst``). The bad-input cases of the own and hand-off
checks ran on run 43's layouts (integration notes, section 12.3).

4. Runs 42 and 43
=================

Run 42 built commit f690113 from a fresh clone. Both levels passed
sign-off, but two own checks failed. The scan check's tracer stopped at a
clock inverter that timing repair had put after a chain's last flop,
although the chain shifted in simulation, and the top delivered up to
18.7 ps to the partition pins at SS against the 18 ps published. With the
tracer mended, the scan checks passed on run 42's layouts. Run 43 built
commit a1b78f8, which publishes the latency at 20, 15 and 12 ps, from a
fresh clone in 96 minutes of ``make signoff``. Its partition is run 42's,
byte for byte. The sign-off command's verdict lines follow.

.. code-block:: text

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing failed in run 43, and ``make signoff`` ended with its failure. The worst
path runs from ``u_output.chan_q[15]`` to its port through six hold
buffers and two delay cells that the top's hold repair added, and misses
setup at SS by 24.8 ps against the 355 ps that the channel outputs may take
after the flat design's mean arrival (TNS -350 ps). The top's own sign-off,
which counts from the top's mean, passes at +2.6 ps, and run 42's top met
flat timing at +1.3 ps. The own checks run to their end past a failure, and
the next lines are theirs, cut at 150 characters.

.. code-block:: text

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10477 flops, lengths 1309 to 1310
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 43690 flops, lengths 5458 to 5464
   xstate split_tree RTL: PASS xstate split_tree: 5018 cycles, no unknown control output (3252 link words, 0 slips)
   xstate split_tree split_tree_final.v: PASS xstate split_tree: 5018 cycles, no unknown control output (3252 link words, 0 slips)
   xstate nzega_chn RTL: PASS xstate nzega_chn: 9219 clock edges, no unknown control output (390 samples out, 68 error cycles)
   xstate nzega_chn nzega_chn_final.v: PASS xstate nzega_chn: 9219 clock edges, no unknown control output (390 samples out, 68 error cycles)
   latency: PASS latency: worst 8 cycles (channel 0) over 962 words, limit 12
   PASS hold_buffer_area split_tree: 3.46 % of cell area (4427 cells, 272.7 of 7888.8 um2), limit under 10 %, counted by instance names matching ^hold[0-
   PASS slvt_share split_tree: 19.5 % of cells (9164 of 47105, taps and fill aside), limit 32 %
   PASS utilization split_tree: 53.9 % of the core less macros and halos (7889 of 14626 um2), 67.4 % with the macros, target 54 %
   PASS hold_buffer_area nzega_chn: 4.44 % of cell area (1402 cells, 91.3 of 2055.4 um2), limit under 8 %, counted by instance names matching ^hold[0-9]+
   PASS slvt_share nzega_chn: 15.2 % of cells (1942 of 12801, taps and fill aside), limit 32 %
   FAIL flat func SS: setup WNS -24.8 ps, TNS -350.0 ps, hold WNS 24.3 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS flat func FF: setup WNS 182.9 ps, TNS 0.0 ps, hold WNS 8.1 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS flat shift SS: setup WNS 4210.7 ps, TNS 0.0 ps, hold WNS 24.3 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS flat shift FF: setup WNS 4551.9 ps, TNS 0.0 ps, hold WNS 8.1 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst
   own checks failed: check-flat

5. Not checked and open
=======================

Flat timing of run 43 fails, as section 4 gives, so release 1.1 is not
closed. It stands in ``signoff/pending`` as ``own:flat_timing``, beside
``own:budgets`` and ``own:mutants`` for the two items that follow. The port budgets derived from run 43's top lie beyond the budgets in
force for the maxima of ``ant_*``, ``link_*`` and ``stat_*`` and the
minima of ``link_*``, ``stat_*`` and ``scan_out*``, as they did on release
1.0's top. Re-signing the partition at the derived figures left its antenna
window closed by 2.3 ps at best (runs 34 and 35), so release 1.0's budgets
stand. One partition mutant survives, a bit of a stage-6 lower-result word
held at 1, and the benches are locked as released, so no test was added.
The top's DRC ran on the sign-off command's sampled windows, LVS on ASAP7
extracts no devices, and every timing, power and IR figure rests on
typical-only SRAM views, so they are estimates.
