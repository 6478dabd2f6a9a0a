.. ==========================================================================
.. release-1.5.rst
.. Reset races of the top repaired, runs 82 to 86
.. ==========================================================================

=====================================================================
Nzega-CHN release 1.5: reset races of the top repaired, runs 82 to 86
=====================================================================

Release 1.5 repairs three faults of the top's RTL at a reset of the
``dsp_clk`` domain and two own checks that measured less than the
specification asks. The top was laid out again; the partition was rebuilt
from inputs unchanged since release 1.4. The release run, run 86, built
commit cdade1f from a fresh clone beside the locked files. Both levels
pass sign-off in ``func``, ``fast`` and ``shift``, the lock counted, and
every own check of ``make signoff`` passes, flat timing in all three modes
included (section 5). The hand-off, its checks and bad inputs, every bad
input of the own checks, the budgets and the routed proofs pass in the
same clone (section 6). What stays open is listed in section 10. Every
figure rests on the typical-only SRAM timing views, so timing, power and
IR figures are estimates.

1. Faults at a ``dsp_clk`` reset
================================

The top testbench's ``dsp_reset`` run now drives select accesses pending
at a ``dsp_rst_n`` fall and select writes and counters across pulses
shorter than one cycle. On the RTL of release 1.4 (commit 66a7e64, the
bench alone changed) it fails all three cases. The next lines come from
that run with the simulator's error limit raised, so that it goes on past
the first failure:

::

   access to 142c pending at dsp_rst_n fall (19926.476 ns) ended OKAY at hclk edge 3 after it
   access to 1850 pending at dsp_rst_n fall (20246.206 ns) ended OKAY at hclk edge 4 after it
   BENCH FAIL at 20891.620 ns, cycle 23527: 11 accesses pending when dsp_rst_n fell ended with OKAY two or more hclk edges after the hclk end saw it
   select write to 18a8 pending at a short dsp_rst_n pulse ended 1; the entry reads 00000042 after the release
   BENCH FAIL at 23216.620 ns, cycle 26145: 9 select writes pending at a short dsp_rst_n pulse were applied after the release
   BENCH FAIL at 24414.120 ns, cycle 27493: STALL[0] is 1, expected 0
   BENCH FAIL at 24414.120 ns, cycle 27493: DROP[1] is 1, expected 0

The counters read non-zero after 6 of the 8 short pulses. The causes and
the repair (commit 90da61b) are these.

* The AHB end let a synchronized acknowledge win over the abandon of an
  access once the ``dsp_clk`` domain was seen in reset (the late OKAYs at
  the fourth edge), and it saw that reset through the top's reset
  register, up to a cycle after ``dsp_rst_n`` fell (those at the third).
  The abandon now wins, and the view asserts from ``dsp_rst_n`` itself.
  It still releases three ``hclk`` edges after the reset register rises.
* After a pulse shorter than the AHB end's reaction, the ``dsp_clk`` end
  left reset, saw the request low and then high, and performed a write
  that the AHB end had raised before it saw the reset and then abandoned.
  The AHB end now confirms through a two-flop synchronizer that it sees
  the reset with no request raised, and the ``dsp_clk`` end opens the
  crossing only at that confirmation, or with the reset register if it is
  already there (specification, section 4.6). The release of the AHB end's
  view follows the crossing's opening, so it stays where it was after a
  long reset.
* The counters' event registers had no reset, and the partitions enter
  reset one cycle after the top, so their last events were counted after
  the release. The event registers and the held clear are now cleared
  under the reset.

On the repaired RTL the whole bench passes, and the ``dsp_reset`` run
passes with every check in it at seeds 1 to 6 and at the 1.2 GHz period:
no late OKAY, no stale select entry, every counter zero. The mutants
check passes with one survivor, the first stage of the AHB end's
``dsp_rst_n`` synchronizer stuck at 1 (section 10).

2. Checks that measured less than required
==========================================

The clock report took its SRAM pins from the timer's register clock pins,
which give a register file's read clock only: run 80's report measured 31
of the 36 SRAM clock pins and compared that count with the number of SRAM
instances. It now takes every pin that an SRAM's Liberty marks as a clock
and compares their count with the Liberty's (commit 5df535f). The layout's
own clock report and the top's published latency had the same fault
(commit cdade1f).

Flat timing read only the top's constraints, whose 10% SRAM derate names
the spine's four macro types, so the partitions' 24 history SRAMs were
timed at 5%. Every flat session now reads
``constraints/nzega_chn/flat_macros.sdc``, and each flat timing run
measures the derate on the clock-to-output arc of each SRAM type's worst
path. Each fix fails on a bad input of its own in ``check-bad-clocks``
(section 6):

::

   FAIL func SS cannot measure: 35 SRAM clock pins on dsp_clk, against 36 clock pins in the SRAMs' Liberty
   FAIL flat func SS: SRAM arcs below the 10% derate of a typical-only view: fakeram7_64x256 late 1.050, early 0.950

With the write clocks counted, the clock report of run 86 still passes
(section 5): the five write clocks arrive within 0.7 ps of their read
clocks. Flat timing with the history SRAMs at 10% passes in every mode,
at +1.3 ps in ``fast`` at SS on an antenna input, a path without an SRAM.

3. Runs 82 and 83, the top's layout
===================================

Run 82 laid the repaired top out in the main build. Its last ECO round
left +1.3 ps in ``fast`` at SS, and after the threshold voltage recovery
the router's timer read -1.7 ps:

::

   Startpoint: ant0_i[4] (input port clocked by dsp_clk)
   Endpoint: antenna0_i[4]$_DFF_P_
    524.2 1077.3 v input external delay
    ...
     0.9 1280.0 v antenna0_i[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
           -1.7   slack (VIOLATED)

The recovery judged each SLVT cell by the slack at its outputs, so it made
the capture flop of this antenna input LVT, whose setup time then grew.
It now judges a cell at every pin (commit af25dfd). Run 83 repeated the
ECO with that fix and ended at +1.2 ps setup and +8.5 ps hold, with 1,739
of 2,210 SLVT cells made LVT. Its flat timing and clock report, read with
the layout's own extraction, passed in every mode.

4. Run 84, the first full run
=============================

Run 84 built commit 79a9d2b from a fresh clone with ``make signoff
THREADS=8 TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in 52 min 11 s.
Both levels passed sign-off and every own check passed. Its layouts are
those of run 83 byte for byte (final DEF of both levels). The ECO's clock
report of run 84 still listed the register files' read clocks alone,
which led to commit cdade1f. Rebuilt from the clock tree with that commit
in the main build (run 85), the top's clock tree, ECO and final DEFs came
out identical to run 84's, and its clock report lists all twelve SRAM
clock pins of the spine.

5. Release run 86
=================

Run 86 is the clean run of commit cdade1f in a fresh clone beside the
locked files, with the command of run 84, in 56 min 50 s (beside the bad
input checks of run 84's clone). Both levels passed
the sign-off command:

::

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures are those of release 1.4, as its inputs are. The
next table compares run 86 with the release run of release 1.4, from
sign-off unless named.

=========================================  ==================  ==================  ===========================
Figure                                     Release 1.4 (80)    Run 86              Goal
=========================================  ==================  ==================  ===========================
Partition setup, ``fast``, SS              +12.1 ps            +12.1 ps            > 0
Partition setup, ``func``, SS              +67.7 ps            +67.7 ps            > 0
Partition hold, FF                         +8.1 ps             +8.1 ps             > 0
Top setup, ``fast``, SS                    +6.8 ps             +1.9 ps             > 0
Top setup, ``func``, SS                    +62.4 ps            +57.5 ps            > 0
Top hold, FF                               +10.5 ps            +8.5 ps             > 0
Flat setup, ``fast``, SS (own check)       +7.1 ps             +1.3 ps             > 0
Flat setup, ``func``, SS (own check)       +62.7 ps            +56.9 ps            > 0
Flat hold, FF (own check)                  +8.1 ps             +8.1 ps             > 0
Partition cell power, ``func``             24.12 mW            24.12 mW            25.0 mW
Top cell power, ``func``                   6.42 mW             6.37 mW             6.8 mW
Total power, ``func``                      301.89 mW           301.86 mW           307 mW
IR drop, partition, VDD and VSS            0.89 % and 0.80 %   0.89 % and 0.80 %   1.0 %
IR drop, top, VDD and VSS                  1.29 % and 1.13 %   1.54 % and 1.13 %   2.0 %
Top cell area                              1,946 um2           1,928 um2           none
Top hold buffers (own check)               6.54 %              6.49 %              under 8 %
SLVT share, partition and top              22.9 % and 2.5 %    22.9 % and 3.6 %    32 %
Published latency, SS                      211.4 to 302.7 ps   211.4 to 302.7 ps   none
SRAM clock pins in the clock report        31 of 36            36 of 36            every pin
Latest sink, SS, clock report              586.4 ps            575.4 ps            595 ps
Latest sink, SS, flow forecast             587.2 ps            575.7 ps            within 2 ps
Skew, whole design, SS and FF              66.1 and 63.7 ps    65.3 and 62.4 ps    100 ps
Latency match, flat                        1.0 ps              0.8 ps              20 ps
Scan chains, top                           5,489 to 5,495      5,490 to 5,495      none
Link to output latency (own check)         8 cycles            8 cycles            12 cycles
=========================================  ==================  ==================  ===========================

The top's least setup slack in ``fast`` is +1.9 ps, the antenna input
``ant0_i[4]`` into ``antenna0_i[4]``, the same class of path as in release
1.4 (+6.8 ps on ``ant0_i[12]``). The antenna registers are clocked about
65 ps before the reference register that the input budget counts from,
and their paths carry hold buffers for the minimum budget, four on this
one. In the ECO's third round the hold repair took hold from +2.9 to
+7.5 ps and setup from +6.7 to +1.3 ps (router's timer). In ``func`` the
same path keeps +57.5 ps. The ECO aimed the
partition pins 9.6 ps short of their aim (272.7 against 282.3 ps at SS),
which its last trim could not make up, so the latest sink is 575.4 ps,
11 ps earlier than in release 1.4. The top's VDD drop rose to 1.54 % at a
clock buffer beside the third link FIFO's RAM, within the top's 2.0 %
share.

6. Own checks, hand-off, budgets, proofs and bad inputs of run 86
=================================================================

``make signoff`` ran the own checks after both sign-off runs, and all
passed:

::

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10495 flops, lengths 1311 to 1312
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 43955 flops, lengths 5490 to 5495
   PASS request rule: 757 requests raised
   PASS ahb waits: 84 figures in 2 grades as in tests/checks/ahb_wait_figures.txt, 66304 accesses at 128 phases each
   PASS hold_buffer_area nzega_chn: 6.49 % of cell area (2196 cells, 139.8 of 2154.6 um2), limit under 8 %, counted by instance names matching ^hold[0-9]+$
   PASS slvt_share nzega_chn: 3.6 % of cells (504 of 14154, taps and fill aside), limit 32 %
   PASS spare_area nzega_chn: 43.19 um2 in 31 groups, 2.24 % of 1927.5 um2 of standard cells (taps and fill aside), target 2 %
   PASS flat fast SS: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 20.7 ps, 1406 drivers without parasitics (1303 unloaded, 103 tie cell), 0 partly, SRAM derates late/early fakeram7_256x32 1.100/0.900, fakeram7_64x256 1.100/0.900, fakeram7_64x28 1.100/0.900, fakeregfile_32x46 1.100/0.900, fakeregfile_64x64 1.100/0.900
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst

The partition's own figures (scan chains, utilization 53.8 %, hold
buffers 2.52 %, SLVT 22.9 %, spares 0.32 %) and the latency check (8
cycles) are those of release 1.4. The refused TABLE accesses of the wait
check are now measured behind a counter read that ends with OKAY (commit
2a071b8), and give back 8 to 9 and next 7 to 8 wait states at
1.125 GHz, back 8 and next 7 at 1.2 GHz, as the interface description
now states.

Then, in the same clone (``THREADS=8`` for the hand-off, 4 for the rest,
three lanes side by side after it):

* ``make handoff`` collected both levels' views.
* ``make check-handoff`` passed its 34 checks: files, abstracts, GDS and
  latency of both levels, the netlists linked and annotated, the timing
  views against the layouts within 1.0 ps (partition) and 1.2 ps (top) at
  SS, and the resolved constraints of every mode and corner equal to the
  source (for ``fast`` at SS: +12.07 ps in the partition and +1.94 ps at
  the top).
* ``make check-handoff-bad`` failed each of its 14 faulty inputs, as it
  must.
* ``make check-bad-inputs`` failed every own check on its bad input, the
  two new ones of section 2 included.
* ``make derive-budgets`` passed all 10 groups in ``func`` and ``fast``;
  ``link_ready`` keeps 21.1 ps over its minimum and 11.7 ps under its
  ``fast`` maximum, and ``link_*`` 11.2 ps under its ``fast`` maximum.
* ``make equiv-routed`` proved every point of both routed netlists:

::

   PASS equiv routed split_tree: 2383 proved, 0 undecided, 0 failed of 2383 points (29 s at 4 threads), 18 spare flops set aside
   PASS equiv registers split_tree: 23337 proved, 0 undecided, 0 failed of 23337 points (107 s at 4 threads), 18 spare flops set aside
   PASS equiv routed nzega_chn: 1078 proved, 0 undecided, 0 failed of 1078 points (6 s at 4 threads), 31 spare flops set aside
   PASS equiv registers nzega_chn: 4992 proved, 0 undecided, 0 failed of 4992 points (41 s at 4 threads), 31 spare flops set aside

The spares' own check read the final layouts of run 86. The top's worst
distance from a functional flop to a spare flop fell to 51.1 um
(``u_ahb.command_index[3]``, 95th percentile 34.6 um) from 77.0 um in
release 1.4; the partition's stays 44.9 um. The placement and routed
pictures of the top in ``runs/`` and its spare picture in the floorplan
document were drawn from run 86's layouts; the partition's pictures are
unchanged. The path of least setup slack of each level in ``fast`` at SS
is copied in Nzega-CHN run 86: worst setup paths in ``fast`` at SS
(``runs/signoff_run86_excerpt.rst``).

7. Base comparison
==================

Run 85 (the main build, rebuilt from the clock tree with commit cdade1f,
section 4) holds a second layout of both levels from the same inputs, and
``make check-base BASE_BUILD=`` its build folder ran in run 86's clone:

::

   PASS base layers split_tree: 33 base layers, 11820349 shapes of the base, 0 XOR differences
   PASS base instances split_tree: 287311 instances, none added, removed, moved, of another master or turned
   PASS base layers nzega_chn: 33 base layers, 59013541 shapes of the base, 0 XOR differences
   PASS base instances nzega_chn: 423474 instances, none added, removed, moved, of another master or turned

The partition's layout inputs are unchanged since release 1.4 (``git diff
v1.4`` touches no file that its stages read), and the figures that
sign-off records for it (``runs/signoff.csv``) are those of release 1.4,
digit for digit. The top's base differs from
release 1.4, since the repair was laid out anew; its spare groups keep
their plan (31 groups, 43.19 um2).

8. Power and IR drop of the 1.2 GHz grade
=========================================

As in release 1.4 (Nzega-CHN release 1.4, section 10), the 1.2 GHz figures
are the project's estimate: the dynamic power of run 86 times
888.9 / 833.3 = 1.0667, the leakage unchanged, and the static IR drop of
each rail scaled by the total power. At the top, sign-off's power table
gives 6.27 mW of dynamic and 0.11 mW of leakage power in standard cells,
and 1.01 mW of leakage without the partitions.

=============================  ====================  =====================
Figure                         1.125 GHz, sign-off   1.2 GHz, estimate
=============================  ====================  =====================
Partition cells                24.12 mW (goal 25.0)  25.7 mW
Partition total                61.87 mW              65.9 mW
Partition IR drop, VDD / VSS   0.89 % / 0.80 %       0.95 % / 0.85 %
Top cells                      6.37 mW (goal 6.8)    6.79 mW
Whole design                   301.86 mW (goal 307)  321.5 mW
Top IR drop, VDD / VSS         1.54 % / 1.13 %       1.64 % / 1.20 %
=============================  ====================  =====================

No goal binds the 1.2 GHz figures, since the power goals stand at
1.125 GHz.

9. CI and tags
==============

CI (``.ci/run``) passed on commit c3b9ff1, which adds this record, from a
fresh clone with an empty ``HOME``, in 8 min 48 s on an otherwise idle
machine, within its 20 min. Release 1.5 is tagged v1.5 on the last commit
of its records. Its layouts are those of commit cdade1f, and the commits
after cdade1f change only documents and records.

10. Open items and weaknesses
=============================

None of the following fails a sign-off check, an own check of ``make
signoff``, a hand-off check or the base comparison of run 86, and
``signoff/pending`` is empty.

* The setup margins of the 1.2 GHz grade are small, and smaller at the
  top than in release 1.4: +12.1 ps in the partition, +1.9 ps at the top
  and +1.3 ps in flat timing, all at SS on antenna inputs at the top.
* The mutants check passes with one survivor: the first stage of the AHB
  end's ``dsp_rst_n`` synchronizer (``u_ahb.u_dsp_reset_sync.meta``) stuck
  at 1. That stage matters only at the release, and the view of the
  ``dsp_clk`` domain releases only after the crossing-open synchronizer,
  which releases at least two ``hclk`` edges after the crossing opens and
  so never before the stuck stage would. By this reasoning no test at the
  ports or inside can tell the mutant apart. The locked testbench was not
  changed, and no pending row of the project's own can stand beside the
  locked list.
* The ID register's revision stays 8'h01, the value that the top
  testbench expects, so software cannot tell the repaired top from
  release 1.4 by it.
* The tree's aim in the top's clock tree stage takes the mean of the
  register clock pins with the SRAM read clocks; the five write clocks are
  not in that mean.
* The 1.2 GHz power and IR figures are estimates (section 8).
* The rest of release 1.4's list stands (Nzega-CHN release 1.4, section
  12): the margin table reads the partition's port paths more strictly
  than sign-off; the channel outputs' second budget in the ECO rests on
  the partitions holding most registers; the spare flops set aside by the
  routed proofs are proved only with ``scan_en`` at 0; the integration
  notes' figures other than those that name a later run remain run 71's;
  DRC runs on sampled windows, LVS on ASAP7 extracts no devices, the
  routed proofs take their references from the synthesis tool, and the
  AHB-Lite wait states are measured in RTL simulation.
