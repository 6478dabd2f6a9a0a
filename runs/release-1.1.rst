.. ==========================================================================
.. release-1.1.rst
.. Power recovery and flat timing of release 1.1, runs 31 to 53
.. ==========================================================================

====================================================================
Nzega-CHN release 1.1: power recovery and flat timing, runs 31 to 53
====================================================================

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

The top's own cells drew 6.77 mW in run 43 against 6.72 mW in run 30, under
the 6.8 mW goal, and the whole design 299.1 mW with each partition charged
its own sign-off power (61.09 mW), against 307 mW
(``power_run43_nzega_chn.rst``). The top gained no power fix of its own
until run 44; the flow fixes of section 5 brought its cells to 6.47 mW in
run 50 (section 6).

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

5. Runs 44 to 48: the channel outputs' padding
==============================================

Run 43's own top sign-off met the channel outputs by +31.3 ps at SS and
held them by +107.2 ps at FF, so the padding on them was far more than
their hold needed. The flow had two faults, both in how its sessions
measured the chip offset (section 2 of the budgets document).

* The routing stage read the constraints from the clock tree database
  before any wire was estimated. Without wires the tree's mean arrival came
  out at 266.6 ps, and the chip offset at 328.4 ps against sign-off's
  84.3 ps, so repair at that stage held the channel outputs 244 ps longer
  than sign-off does and put in 645 hold buffers. The ECO then saw setup
  at -218 ps on those outputs and could only swap the buffers to SLVT.
* A session that holds SS and FF took the larger offset, SS's, for both
  sides, so at FF it held the channel outputs about 30 ps after the chip's
  edge that sign-off uses at FF, and the delay bought for that costs about
  twice as much at SS.

The runs that followed are these.

====  =========================================================  ===================================================
Run   Change                                                     Result
====  =========================================================  ===================================================
44    the top's routing stage reads the constraints again on     top sign-off timing +11.7 ps setup, +10.2 ps hold,
      the global routes and after its extraction, and the        cells 6.34 mW; channel outputs +30.8 ps at SS,
      views after theirs; run 43's partition                     flat timing func SS -28.9 ps
45    the same re-reading in the partition's routing and ECO     flow ECO +10.6 ps setup, +3.9 ps hold, 7,846 um2
      stages                                                     of cells against 7,814; dropped
46    run 45's partition with the top of run 44 and the          built to the ECO only; dropped with run 45
      constraint change of run 47
47    the top's constraints take the output hold offset from     top sign-off timing +5.8 ps setup, +9.4 ps hold,
      the fast corner in a session of several corners; run       cells 6.08 mW; channel outputs +150.1 ps at SS and
      43's partition; built at eight and at six threads, the     +68.1 ps of hold at FF; flat timing func SS
      same DEF byte for byte                                     +10.8 ps; latest flat sink 594.0 ps
48    release run of commit 1a355fa from a fresh clone           partition signed off as run 43, byte for byte;
                                                                 top failed sign-off's electrical check
49    the top's ECO checks and repairs slew and load with the    top sign-off timing +6.5 ps setup, +7.7 ps hold,
      scan case lifted; commit 98e0d45 on run 43's partition     electrical passes; flat timing func SS +10.7 ps,
                                                                 FF hold +7.7 ps; latest flat sink 594.0 ps
50    release run of commit 98e0d45 from a fresh clone           section 6
51    the top synthesized without full adders, run 50's          views within 1.3 ps; top cells 7.22 mW against
      partition                                                  6.8 mW; dropped (section 6)
52    the top's ECO replaces the five full adders on port        views within 1.3, 1.0 and 0.5 ps; top sign-off
      paths by gates; run 50's build from the top's ECO on       timing +12.1 ps setup, +9.6 ps hold, cells
                                                                 6.15 mW; flat timing func SS +14.9 ps, FF hold
                                                                 +8.1 ps; latest flat sink 594.2 ps (section 7)
53    release run of commit 882a332 from a fresh clone           section 7
====  =========================================================  ===================================================

Runs 44 and 47 ran the sign-off command's timing, power and clock checks
alone (``--only parasitics,slack,clocks,power``, run 47 with placement
too), and flat timing and the clock report on its extraction. In run 44
the routing stage read an offset of 93.1 ps, SS's, for FF's hold. Before
repair ``chan_q[3]`` held by +19.3 ps at FF on the global routes; setup
repair then swapped cells to faster ones, the channel outputs fell to
-12.8 ps of hold, and hold repair padded them again, so flat timing still
missed. Run 47 reads a hold offset of 55.6 ps on the global routes and
63.5 ps in its last ECO round (sign-off measures 57.6 ps at FF), the
route stage puts in 815 hold buffers
where run 43 had 980, and the channel outputs keep most of their setup.
Its worst path is now an antenna input into ``u_tree0``, as in release
1.0. The top's cells draw 6.08 mW against 6.77 mW in run 43. Run 47's
build folder was lost with the machine before its power was split by
cause; section 6 gives the split for run 50's top.

Run 45 measured the partition's own fault of the same kind: its routing
and ECO stages take the reference register of the port budgets from the
constraints as first read, before any wire or extraction, and that is a
register 8.8 ps after the extracted mean at SS (3.2 ps at FF). With the
reference at the mean, repair added 32 um2 of cells, which would put the
partition at about 54.2% utilization against its 54% (run 43: 7,889 of
14,626 um2, so 9 um2 to spare). The partition's sign-off measures its own
reference, and run 43's partition passed it, so the partition keeps run
43's layout and its flow keeps the first reading (section 7). Its timing
views do not depend on the reference: the FF view written with the
constraints read again on the extracted layout equals run 43's byte for
byte.

Run 48 built commit 1a355fa from a fresh clone. Its partition was run 43's
byte for byte and passed sign-off, but the top failed sign-off's electrical
check in both modes at SS: 9 scan enable pins saw 321.6 ps of transition
against 320 ps, behind a buffer that design repair had put in to drive 33
of them, as it had in run 43. The functional constraints hold ``scan_en``
at 0, so the flow's timer took its net as constant and checked no slew on
it; read with the case lifted, the flow's own extraction gives 328.8 ps.
The machine stopped before run 48 ended, and its build folder was lost, so
its other figures were not kept. From run 49 on, each ECO round counts the
slew and load misses with the case analysis on ``scan_en`` and
``test_mode`` lifted and repairs them, then reads the constraints again.
Run 49's first round found 34 misses and its last extraction none, and
sign-off's electrical check passed (``--only
parasitics,slack,clocks,placement,electrical``), as did flat timing and the
clock report on its extraction.

Run 47's latest flat sink, 594.0 ps against the 595 ps limit, comes from
the ECO's last trim. The flow's extraction put the partition pins 1.9 ps
past their aim (255.9 ps), inside the 2 ps that the ECO leaves untrimmed,
and sign-off's extraction reads them 6.8 ps later again, so the 10 ps
guard under the limit had 1 ps left. Run 43's pins stopped 8.4 ps short of
their aim, which left 12.7 ps.

6. Run 50, the clean run
========================

Run 50 built commit 98e0d45 from a fresh clone with ``make signoff
THREADS=8 TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in 78 minutes. Its
partition is run 43's layout byte for byte (the final DEF's SHA-256 begins
d5af6abb), and its top is run 49's byte for byte (b3ab3623). The sign-off
command's verdict lines follow.

.. code-block:: text

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran to their end within ``make signoff`` and all passed.
Their lines follow, cut at 150 characters.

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
   PASS hold_buffer_area nzega_chn: 3.55 % of cell area (1138 cells, 71.0 of 1998.5 um2), limit under 8 %, counted by instance names matching ^hold[0-9]+
   PASS slvt_share nzega_chn: 17.6 % of cells (2196 of 12484, taps and fill aside), limit 32 %
   PASS flat func SS: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 20.8 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS flat func FF: setup WNS 183.5 ps, TNS 0.0 ps, hold WNS 7.7 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS flat shift SS: setup WNS 4236.1 ps, TNS 0.0 ps, hold WNS 20.8 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS flat shift FF: setup WNS 4559.6 ps, TNS 0.0 ps, hold WNS 7.7 ps, 195 drivers without parasitics (195 unloaded), 0 partly
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst
   own checks: all passed

The top's sign-off gives setup +6.5 ps at SS (``ant0_i[15]`` into
``u_tree0``), hold +7.7 ps at FF, 298.8 mW in all and 6.47 mW in its own
cells, IR drops of 1.33% on VDD and 1.11% on VSS, and no DRC violation on
its sampled windows. The clock report passes with the latest sink at
594.0 ps at SS, 1.0 ps inside the limit, a skew of 77.5 ps at SS and
77.0 ps at FF and the latency match within 1.7 ps; the report that the
main working build wrote from run 49's layouts equals run 50's byte for
byte. The next table compares the top's own cells by class with run 43
(``power_run43_nzega_chn.rst``, ``power_run50_nzega_chn.rst``).

================  ========  ========  ========
Class             Run 43    Run 50    Change
                  (mW)      (mW)      (mW)
================  ========  ========  ========
logic             2.274     2.322     +0.048
register          1.788     1.671     -0.117
repair buffer     1.289     1.164     -0.125
clock tree        1.054     1.043     -0.011
hold buffer       0.264     0.169     -0.095
clock gate        0.100     0.099     -0.001
total             6.769     6.468     -0.301
================  ========  ========  ========

Run 50's top has 1,138 hold buffers where run 43's had 1,402, and 1,643
repair buffers where it had 1,767. The registers are the same 1,794 flops
and draw 0.117 mW less; the table does not split that change further. The
partition's table of run 50 equals run 43's.

``make handoff`` then built the hand-off in the same clone at 98e0d45,
and ``make -k check-handoff`` ran there. The six timing view checks ran
again at commit 45d11b5, which changes only that check, and
``check-handoff-bad`` ran at 45d11b5 too. ``make check-handoff`` passes
26 of its 28 checks and fails the top's SS and TT timing views. Its lines
follow, the timing view lines from 45d11b5, cut at 150 characters.

.. code-block:: text

   PASS split_tree files: 17 files present
   PASS split_tree lef: 130 pins with direction and layers as in the layout, 174.366 x 150.66 um
   PASS split_tree gds: top cell split_tree, extent 174.366 x 150.660 um
   PASS split_tree latency: SS 222.6 to 329.1 ps, TT 167.7 to 248.6 ps, FF 136.1 to 203.7 ps
   PASS netlist split_tree: 47111 instances linked, 0 unannotated and 0 partly annotated loaded drivers (43 drivers without load), func and shift constra
   PASS nzega_chn files: 18 files present
   PASS nzega_chn lef: 290 pins with direction and layers as in the layout, 390.744 x 325.35 um
   PASS nzega_chn gds: top cell nzega_chn, extent 390.744 x 325.350 um, 4 placements of split_tree with 483276 shapes of its own
   PASS nzega_chn latency: SS 424.6 to 521.0 ps, TT 303.1 to 371.8 ps, FF 226.2 to 287.5 ps
   PASS netlist nzega_chn: 12495 instances linked, 0 unannotated and 0 partly annotated loaded drivers (23 drivers without load), func and shift constrai
   PASS resolved constraints split_tree func SS: setup +17.60 ps and hold +19.71 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, limit
   PASS resolved constraints split_tree func TT: setup +65.27 ps and hold +10.73 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, limit
   PASS resolved constraints split_tree func FF: setup +92.50 ps and hold +7.10 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, limit 
   FAIL timing view nzega_chn SS: 1 ports differ, 562 slacks over 282 ports, worst difference 8.9 ps, limit 5.0 ps
   FAIL timing view nzega_chn TT: 1 ports differ, 562 slacks over 282 ports, worst difference 5.5 ps, limit 5.0 ps
   PASS timing view nzega_chn FF: 562 slacks over 282 ports, worst difference 4.1 ps, limit 5.0 ps
   PASS timing view split_tree TT: 252 slacks over 126 ports, worst difference 1.0 ps, limit 5.0 ps
   PASS timing view split_tree FF: 252 slacks over 126 ports, worst difference 0.8 ps, limit 5.0 ps
   PASS timing view split_tree SS: 252 slacks over 126 ports, worst difference 1.3 ps, limit 5.0 ps
   PASS resolved constraints split_tree shift SS: setup +5359.82 ps and hold +24.02 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, li
   PASS resolved constraints split_tree shift TT: setup +5537.61 ps and hold +13.36 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, li
   PASS resolved constraints split_tree shift FF: setup +5633.23 ps and hold +7.74 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, lim
   PASS resolved constraints nzega_chn func SS: setup +6.50 ps and hold +20.84 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, limit 1
   PASS resolved constraints nzega_chn func TT: setup +115.19 ps and hold +12.19 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, limit
   PASS resolved constraints nzega_chn func FF: setup +181.87 ps and hold +7.71 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, limit 
   PASS resolved constraints nzega_chn shift SS: setup +4388.39 ps and hold +28.76 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, lim
   PASS resolved constraints nzega_chn shift TT: setup +4548.55 ps and hold +18.56 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, lim
   PASS resolved constraints nzega_chn shift FF: setup +4640.23 ps and hold +10.87 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, lim

The resolved constraints load without the
helper and time the same worst slacks and port slacks as the source
constraints in all twelve cases, the top's ``func`` setup at SS at
+6.50 ps as sign-off gives. The partition's views match its layout within
1.3, 1.0 and 0.8 ps at SS, TT and FF, and the top's FF view within 4.1 ps,
but the top's SS and TT views give ``chan_ready`` 8.9 and 5.5 ps more setup
slack than the layout, against the check's 5 ps. Every other port of the
top lies within 2 ps.

The cause was traced in the layout. The worst setup paths from
``chan_ready`` run through an adder of the output stage's skid count
(``_17393_``, a ``FAx1``) from its ``CON`` output to its ``SN`` output, an
arc that the ASAP7 full and half adders carry beside their input arcs. At
SS the four worst paths to ``u_output.skid_count[2]`` take that arc, with
1,000.7, 1,003.7, 1,007.9 and 1,009.3 ps of slack at zero input delay,
and the view's two figures, 1,009.6 ps for a falling and 1,009.8 ps for a
rising input, are those of the worst paths that avoid it. The view writer
therefore leaves out the paths through an output-to-output arc.

Run 51 tested that cause: the top synthesized with the full adders kept
out of the mapping, on run 50's partition, through its ECO, with the
sign-off command's timing, clock, placement, electrical and power checks.
Its views then match the layout within 1.3, 1.0 and 0.7 ps at SS, TT and
FF, which confirms the cause, and timing passes (setup +9.8 ps, hold
+9.0 ps), but its cells grow from 1,771 to 1,913 um2 and draw 7.22 mW
against the 6.8 mW goal, 0.87 mW more combinational power than run 50. So
the change was dropped, and run 50's release listed the miss
(``own:timing_view``). Section 7 keeps the adders off the port paths only,
by the ECO.

The same tracing found a fault in the check itself: the loop that cleared
a port's delays reused the variable that held the port's clock, so every
port of the top was set against ``hclk``, the session's last clock. Commit
45d11b5 times each port from its own clock, and the scan outputs from
``hclk``. On run 50 both versions give the same differences; the top's
figures of runs 30 and 43 were measured on hclk paths.

``make check-bad-inputs``, ``check-bad-clocks``, ``check-bad-budgets`` and
``check-handoff-bad`` ran in the same clone on run 50's layouts, and each
failed every faulty input as it must (integration notes, section 12.3).
``make derive-budgets`` on run 50's top fails 9 of its 10 groups, as
section 7 gives. Pictures of the routed top (``nzega_chn_route.png``) and
partition (``split_tree_route.png``, unchanged since run 43) are in this
folder.

7. Runs 52 and 53: full adders off the port paths, and the clean run
====================================================================

Run 50's hand-off failed the top's SS and TT timing views on
``chan_ready`` because the view writer leaves out the paths through a full
adder's ``CON`` to ``SN`` arc (section 6), and run 51, a top without full
adders, missed the power goal. Runs 52 and 53 take the adders off the port
paths only. In the first round of the top's ECO, every full adder on a
path from an input port or to an output port is replaced by gates of the
same function that have input-to-output arcs only: ``MAJx2`` and ``INVx1``
give ``CON`` and ``XNOR2x2`` and ``XOR2x2`` give ``SN``, of the adder's own
threshold voltage and where it stood. On the top's routed database these
are five of its 578 adders (``_17388_``, ``_17391_``, ``_17393_``,
``_17404_`` and ``_18023_``, in the output stage's skid count). The other
573 keep their cell. The partition has three adders on its port paths, of
3,357, and its views match its layout within 1.3 ps, so it keeps run 43's
layout and its own adders.

Run 52 applied the change to run 50's build, from the top's ECO on. A first
build made the gates after the round's incremental global route had begun.
The router then left their seven internal nets without wires, so the
sign-off command's parasitics check failed on them, and its power check
refused the netlist, in which those nets bore the names of their cells.
Commit 882a332 makes the gates before the round's whole global route and
names their nets apart. Run 52 then gave the top's views within 1.3, 1.0
and 0.5 ps of its layout at SS, TT and FF. The sign-off command's timing,
clock, placement, electrical and power checks passed (``--only
parasitics,slack,clocks,placement,electrical,power``), with setup +12.1 ps
and hold +9.6 ps. Flat timing passed at +14.9 ps of setup and +8.1 ps of
hold, and so did the clock report, with the latest sink at 594.2 ps.

Run 53 built commit 882a332 from a fresh clone with ``make signoff
THREADS=8 TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in 75 minutes. Its
partition is run 43's layout byte for byte (the final DEF's SHA-256 begins
d5af6abb), and its top is run 52's byte for byte (69b34d27). The clone lay
in a folder with no locked files beside it, so the sign-off command's lock
check had nothing to compare and counted as not applicable at both levels.
``signoff lock`` and ``signoff run --only lock`` at the same commit, in a
clone beside the locked files, pass at both levels (65 locked files
unchanged). The verdict lines follow.

.. code-block:: text

   SIGNOFF PASS split_tree: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's check lines and its goal items follow, from the same run. The
lock line is left out: it names the folder of locked files that the
clone lacked, as the paragraph above says. The partition's 27 checks
passed on run 43's layout, as in run 50 (section 6).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  slack        42 of 42 items passed, 163 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  crossings    10 of 10 items passed, 167 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  clocks       16 of 16 items passed, 375 s
   PASS  constrained  19 of 19 items passed, 382 s
   PASS  grid         7 of 7 items passed, 452 s
   PASS  exceptions   3 of 3 items passed, 543 s
   PASS  sdc          21 of 21 items passed, 575 s
   PASS  coverage     3 of 3 items passed, 595 s
   PASS  rtl          7 of 7 items passed, 669 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  routing      6 of 6 items passed, 704 s
   PASS  bench        12 of 12 items passed, 713 s
   PASS  gatesim      16 of 16 items passed, 715 s
   PASS  macros       23 of 23 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   goal bench_output_samples_per_kcycle: 1000 (at least 1000)
   goal die_area_um2: 1.2713e+05 (at most 1.28e+05)
   goal cell_power_mw: 6.1504 (at most 6.8)
   goal power_mw: 298.51 (at most 307)

The own checks ran to their end within ``make signoff`` and all passed.
Their lines follow, cut at 150 characters.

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
   PASS hold_buffer_area nzega_chn: 3.50 % of cell area (1110 cells, 69.3 of 1983.3 um2), limit under 8 %, counted by instance names matching ^hold[0-9]+
   PASS slvt_share nzega_chn: 14.1 % of cells (1755 of 12446, taps and fill aside), limit 32 %
   PASS flat func SS: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 21.1 ps, 194 drivers without parasitics (194 unloaded), 0 partly
   PASS flat func FF: setup WNS 183.7 ps, TNS 0.0 ps, hold WNS 8.1 ps, 194 drivers without parasitics (194 unloaded), 0 partly
   PASS flat shift SS: setup WNS 4236.8 ps, TNS 0.0 ps, hold WNS 21.1 ps, 194 drivers without parasitics (194 unloaded), 0 partly
   PASS flat shift FF: setup WNS 4559.8 ps, TNS 0.0 ps, hold WNS 8.1 ps, 194 drivers without parasitics (194 unloaded), 0 partly
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst
   own checks: all passed

The top's sign-off gives setup +12.1 ps at SS (``ant0_i[12]`` into
``u_tree0``), hold +9.6 ps at FF (``u_mixer.product_qc_high[8]`` to the
scan input of ``u_mixer.product_qc_high[7]``), 298.5 mW in all and
6.15 mW in its own cells, IR drops of 1.33% on VDD and 1.11% on VSS, and
no DRC violation on 264 of its 1,320 windows. The clock report passes with
the latest sink at 594.2 ps at SS, 0.8 ps inside the limit, a skew of
77.5 ps at SS and 77.3 ps at FF, the latency match within 1.7 ps and the
partition pins at 18.0 to 18.7 ps against the published 20 ps. Run 52's
build wrote the same report byte for byte.

The next table compares the top's own cells by class with run 50
(``power_run50_nzega_chn.rst``, ``power_run53_nzega_chn.rst``).

================  ========  ========  ========
Class             Run 50    Run 53    Change
                  (mW)      (mW)      (mW)
================  ========  ========  ========
logic             2.322     2.178     -0.144
register          1.671     1.580     -0.091
repair buffer     1.164     1.089     -0.075
clock tree        1.043     1.039     -0.004
hold buffer       0.169     0.165     -0.004
clock gate        0.099     0.099     0.000
total             6.468     6.150     -0.318
================  ========  ========  ========

The five adders' gates add about 1.5 um2. The rest of the change comes from
the course that the ECO's timing repair took. In the first round it resized
1,417 cells, 867 of them to another threshold voltage, where run 50's
resized 1,697 and swapped 1,084. The round's global routes differ by the
new gates' nets. Run 53's top has 1,755 SLVT cells where run 50's had
2,196, drawing 1.925 mW against 2.439 mW, and 2,012 LVT cells where it had
1,615. It also has 1,620 repair buffers against 1,643 and 1,110 hold
buffers against 1,138. The registers are the same 1,794 flops. This gain
was not designed. A rebuild with other wires may take another course.

``make handoff`` then built the hand-off in the same clone, and
``make -k check-handoff`` ran there and passed all 28 of its checks. Its
lines follow, cut at 150 characters.

.. code-block:: text

   PASS split_tree files: 17 files present
   PASS split_tree lef: 130 pins with direction and layers as in the layout, 174.366 x 150.66 um
   PASS split_tree gds: top cell split_tree, extent 174.366 x 150.660 um
   PASS split_tree latency: SS 222.6 to 329.1 ps, TT 167.7 to 248.6 ps, FF 136.1 to 203.7 ps
   PASS netlist split_tree: 47111 instances linked, 0 unannotated and 0 partly annotated loaded drivers (43 drivers without load), func and shift constra
   PASS timing view split_tree SS: 252 slacks over 126 ports, worst difference 1.3 ps, limit 5.0 ps
   PASS timing view split_tree TT: 252 slacks over 126 ports, worst difference 1.0 ps, limit 5.0 ps
   PASS timing view split_tree FF: 252 slacks over 126 ports, worst difference 0.8 ps, limit 5.0 ps
   PASS nzega_chn files: 18 files present
   PASS nzega_chn lef: 290 pins with direction and layers as in the layout, 390.744 x 325.35 um
   PASS nzega_chn gds: top cell nzega_chn, extent 390.744 x 325.350 um, 4 placements of split_tree with 483276 shapes of its own
   PASS nzega_chn latency: SS 424.9 to 521.3 ps, TT 303.2 to 372.0 ps, FF 226.4 to 287.6 ps
   PASS netlist nzega_chn: 12457 instances linked, 0 unannotated and 0 partly annotated loaded drivers (22 drivers without load), func and shift constrai
   PASS timing view nzega_chn SS: 562 slacks over 282 ports, worst difference 1.3 ps, limit 5.0 ps
   PASS timing view nzega_chn TT: 562 slacks over 282 ports, worst difference 1.0 ps, limit 5.0 ps
   PASS timing view nzega_chn FF: 562 slacks over 282 ports, worst difference 0.5 ps, limit 5.0 ps
   PASS resolved constraints split_tree func SS: setup +17.60 ps and hold +19.71 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, limit
   PASS resolved constraints split_tree func TT: setup +65.27 ps and hold +10.73 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, limit
   PASS resolved constraints split_tree func FF: setup +92.50 ps and hold +7.10 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, limit
   PASS resolved constraints split_tree shift SS: setup +5359.82 ps and hold +24.02 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, li
   PASS resolved constraints split_tree shift TT: setup +5537.61 ps and hold +13.36 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, li
   PASS resolved constraints split_tree shift FF: setup +5633.23 ps and hold +7.74 ps, 0.000 and 0.000 ps from the source, 127 ports within 0.000 ps, lim
   PASS resolved constraints nzega_chn func SS: setup +12.12 ps and hold +21.08 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, limit
   PASS resolved constraints nzega_chn func TT: setup +116.59 ps and hold +13.95 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, limit
   PASS resolved constraints nzega_chn func FF: setup +182.15 ps and hold +9.62 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, limit
   PASS resolved constraints nzega_chn shift SS: setup +4388.22 ps and hold +28.75 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, lim
   PASS resolved constraints nzega_chn shift TT: setup +4548.34 ps and hold +18.54 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, lim
   PASS resolved constraints nzega_chn shift FF: setup +4639.97 ps and hold +10.86 ps, 0.000 and 0.000 ps from the source, 286 ports within 0.000 ps, lim

``make check-handoff-bad``, ``check-bad-inputs``, ``check-bad-clocks``
and ``check-bad-budgets`` ran in the same clone on run 53's layouts, and
each failed every faulty input as it must (integration notes, section
12.3). ``make derive-budgets`` on run 53's top fails 9 of its 10 groups,
with the antenna maximum at 693.0 ps against 680 ps (section 8). The
picture of the routed top (``nzega_chn_route.png``) is run 53's; the
partition's (``split_tree_route.png``) is unchanged since run 43.

8. Not checked and open
=======================

With run 53, release 1.1 is signed off and its hand-off checks pass. Two
items stand in ``signoff/pending`` as the project's own rows,
``own:budgets`` and ``own:mutants``. The port budgets derived from run 53's
top lie beyond the budgets in force for the maxima of ``ant_*`` (693.0
against 680 ps), ``link_ready`` (208.7 against 195 ps), ``link_*`` (602.2
against 595 ps) and ``stat_*`` (647.2 against 625 ps) and the minima of
``link_*`` (-11.8 ps) and ``scan_out*`` (-25.0 ps), as they did on release
1.0's top and on runs 43 and 50. Re-signing the partition at the derived
figures missed hold by 7.3 ps (run 34) or closed with 2.3 ps of setup and
a tree 30 ps later (run 35), so release 1.0's budgets stand, and flat
timing, which passes, checks the interface. One partition mutant survives,
a bit of a stage-6 lower-result word held at 1, and one top mutant
(``u_ahb.finish``), and the benches are locked as released, so no test was
added.

The latest flat sink, 594.2 ps against 595 ps, leaves 0.8 ps; the ECO
trims a partition pin only from 2 ps past its aim, and sign-off's
extraction reads the sinks later than the flow's. The partition's routing
and ECO stages keep the reference register of their first reading
(section 5). The partition keeps three full adders on its port paths; its
views match its layout within 1.3 ps, but would not show a worst path
through their ``CON`` to ``SN`` arcs. The lock check of run 53's sign-off
runs had nothing to compare in the release clone and passed separately at
the same commit. The top's DRC ran on the sign-off command's sampled
windows, LVS on ASAP7 extracts no devices, and every timing, power and IR
figure rests on typical-only SRAM views, so they are estimates.
