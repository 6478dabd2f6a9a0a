.. ==========================================================================
.. release-1.2.rst
.. Interface closure of release 1.2, runs 54 to 60
.. ==========================================================================

==============================================================
Nzega-CHN release 1.2: interface closure, runs 54 to 60
==============================================================

1. Budgets that the built top broke
===================================

Release 1.1 signed both levels off, but ``make derive-budgets`` on its top
(run 53) put six figures beyond the partition budgets that the partition
was signed off against. The derivation now fails a group only where a
figure lies beyond its budget, and reports the unused margin beside
(split_tree clock latency and budgets, section 3). Under that verdict run
53 fails five groups. The paths of run 53 give the cause of each.

==================  =====  =========  ========  =============================================
Group               Side   Run 53     Budget    Worst path on run 53
==================  =====  =========  ========  =============================================
``ant_*``           max    693.0 ps   680 ps    ``ant0_i[12]``: input buffer and two hold
                                                buffers, 134 ps at SS, padded for the
                                                partition's minimum at FF
``link_ready``      max    208.7 ps   195 ps    ``u_fifo2.link_ready`` clocked 40 ps after the
                                                mean, 126 ps to ``QN`` into 5.3 fF, then an
                                                inverter
``link_*``          max    602.2 ps   595 ps    ``link_valid`` through ``link_stall`` into a
                                                32-bit saturating counter, 127 ps of slack
                                                that the budget does not leave
``link_*``          min    -11.8 ps   0         ``link_valid`` into the FIFO RAM's write
                                                enable, clocked later than the partition's
                                                mean, with the RAM's 50 ps hold
``stat_*``          max    647.2 ps   625 ps    ``stat_drop[0]`` of ``u_tree1`` through three
                                                buffers into the drop counter's adder
``scan_out*``       min    -25.0 ps   0         ``scan_out[1]`` of ``u_tree3`` into the scan
                                                input of a mixer flop clocked 545 ps
==================  =====  =========  ========  =============================================

Two causes sit under all six. The top took partition outputs into deep
logic in the same cycle (the counters) and its antenna inputs straight to
the partition, and its flow repaired the top against the partition's real
timing views, so it spent whatever slack a partition left inside its
budgets. Flat timing passed throughout, because it sees the real partition.

2. Fixes and what each gained
=============================

Each fix below went into the RTL, the flow or the budgets, in that order of
preference.

* **Antenna registers.** The top registers each antenna's valid, I and Q
  once in the spine (Nzega-CHN specification, section 4.1), in a placement
  region beside the partition's antenna pins. The chip's 445 ps ends at a
  top register, and the partition's antenna input is one short wire from
  it. An antenna sample reaches its partition one cycle later, and the first
  sample accepted after ``dsp_rst_n`` is the one at the fourth edge.
* **Counter event registers.** The drop, slip and stall counters register
  their events and the clear with its index before the adders. Counts move
  one cycle after their events, and a clear still wins over the events of
  its own cycle (Nzega-CHN interface, section 3).
* **Top built against the budgets.** Every stage of the top's flow
  annotates each partition port arc with the figure that its budget allows:
  setup and hold checks at the inputs, and the latest and earliest
  clock-to-output at the outputs, one file a corner. The maxima apply from
  placement on and the minima in the ECO, so that hold is padded once on
  extracted parasitics. An allowance of 20 ps at SS and 10 ps at FF covers
  the common clock path credit that the timer gives and the derivation does
  not (17.5 and 9.3 ps on run 55).
* **Budgets moved as derivations showed.** The antenna maximum fell from
  680 ps to 310 ps (301.9 ps derived on run 56, the rule's 5 ps of margin
  rounded up), and the minima of ``link_*`` and ``scan_out*`` fell from 0
  to -20 ps and -30 ps (run 53's -11.8 ps and -25.0 ps by the rule). No
  other budget moved.
* **A scan twin keeps its placement group.** The scan swap after the
  floorplan replaced each flop by a new instance and dropped it from its
  group, so run 55's antenna registers stood far from their region (393.6 ps
  derived for the antenna maximum) and the output registers' region had
  held only their inverters since release 1.0.

The next table follows the runs.

====  ===========  ===========================================  ===============================
Run   Level        Change                                       Result
====  ===========  ===========================================  ===============================
54    split_tree   sign-off extraction and reference register   flow +2.4 / +3.0 ps, sign-off
                   in the ECO, adders replaced, 680 ps kept     +4.8 / +4.3 ps (``ant_q[0]``)
55    nzega_chn    antenna and counter registers, budget        flow -28.9 / -11.2 ps against
                   annotation of both sides in every stage      the budgets, 2,149 hold cells;
                                                                ``link_*`` max and
                                                                ``link_ready`` min fail
56    nzega_chn    minima in the ECO only, twins kept in        every group passes, antenna
                   their groups                                 maximum 301.9 ps
57    split_tree   budgets of 310, -20 and -30 ps               sign-off +28.8 / +8.7 ps
58    nzega_chn    built against run 57                         every group passes, partition
                                                                pins 6.1 ps past their aim
59    nzega_chn    pins aimed 5 ps short until the last round   every group passes, pins 4.1 ps
                                                                inside their aim
60    both         clean run of d18c7b5                         see section 8
====  ===========  ===========================================  ===============================

With the antenna window gone, the partition's worst setup path moved from
its antenna inputs (+17.6 ps on run 43) to a path inside stage 2
(+28.8 ps), and its ECO swaps no antenna hold buffer. The top's hold
buffers rose from 3.50% to 5.26% of its cell area (check-targets), most of
them (883 of 2,016 on run 56) on the link data into the
FIFO RAMs, which now meet the link minimum of the budget instead of the
partition's real clock-to-output. The top's cells draw 6.40 mW against
6.15 mW in run 53, within the 6.8 mW goal.

3. Latest clock sink: flow against sign-off
===========================================

On run 53 the flow's clock report put the latest flat sink at 587.6 ps and
sign-off's clock report at 594.2 ps. The flow extracted with the layout
tool's own extractor, which read the four partition clock pins at 257.2 to
258.5 ps where sign-off's extraction, which runs OpenROAD on the DEF,
reads 262.6 to 264.7 ps. The ECO stages of both levels now write the DEF
and extract it with OpenROAD and the platform's via resistances, which
gives sign-off's parasitics of run 53's top byte for byte, and the top's
clock is aimed on them.

The ECO also left the partition pins up to 6.1 ps past their aim (run 58),
because a trim sized on the global route's estimate comes out later on
extraction and a later round can only add delay. The pins are now aimed
5 ps short until the last round.

=====================================  =============  ==============
Figure at SS                           Run 53         Run 60
=====================================  =============  ==============
Flow's forecast of the latest sink     587.6 ps       582.0 ps
Clock report's latest sink             594.2 ps       581.7 ps
Forecast less clock report             -6.6 ps        +0.3 ps
Partition pins, flow                   257.2 to       287.0 to
                                       258.5 ps       289.1 ps
Margin under 595 ps, clock report      0.8 ps         13.3 ps
=====================================  =============  ==============

The flow keeps a guard of 10 ps under the 595 ps limit, and the clock
report now leaves 13.3 ps.

4. The partition's budget reference register
============================================

The constraints take the reference register of the port budgets from the
tree as timed when they are read. The partition's routing and ECO stages
read them before any wire, which chose a register 8.8 ps after the
extracted mean at SS. Both stages now read the constraints again on the
wired tree (the global route's estimate, then each extraction). On run 57
the ECO's own figures, +28.7 ps setup at SS and +8.7 ps hold at FF, equal
sign-off's within 0.1 ps, where run 43's flow read +7.6 ps against
sign-off's +17.6 ps. Release 1.1 kept the first reading, because repair
against the extracted mean added 32 um2 (run 45) and would have put the
partition past its 54% utilization. With the antenna maximum at 310 ps
that repair is not needed: run 57's cells take 7,770.6 um2 against 7,814 um2
on run 43, and the utilization is given in section 8.

5. Full adders on the partition's port paths
============================================

The partition's ECO now replaces its full adders on port paths as the top's
does (three on run 57: ``_71236_``, ``_71240_`` and ``_71242_``), by
``MAJx2`` and ``INVx1`` for ``CON`` and ``XNOR2x2`` and ``XOR2x2`` for
``SN`` of the same threshold voltage. ``check-handoff`` then compares every
port path of both levels with a view that holds it (section 8).

6. Benches and mutants
======================

The benches may gain tests since this release, and every test of release
1.1 stays. Each new test below was seen failing on a copy of the RTL with
the fault put in by hand, and passing on the RTL.

=========================  ===================================  ===============================================
Test                       Catches                              Failing line on the faulty copy
=========================  ===================================  ===============================================
partition ``full_stages``  bit 17 of stage 6's lower word 4     link word ch 36 ... q 20000, expected stage 6
                           held at 1                            bin 36 ... q 00000
top ``select_edges``,      ``u_ahb.finish`` inverted in the     hrdata changed to 00000000 after a read of
hrdata held                ``hrdata`` load enable               00000031
top ``backpressure``,      a clear reaching another counter     partition 0 counters fell from 0, 0, 3129 to
counters re-read           (control mutant 97 of this release)  0, 0, 75
``check-request``          the AHB end raising a request after  request raised after 1 low acknowledge sample
                           one low acknowledge sample           (37 violations)
=========================  ===================================  ===============================================

``full_stages`` selects every bin of stages 6 down to 2, one stage at a
time, because no earlier plan selected stage 6's bin 36. The ``hrdata``
test checks that the read data holds after a read over idle cycles and a
write. The rule of two low acknowledge samples cannot be seen at the ports:
the ``dsp_clk`` end drops its acknowledge within two ``dsp_clk`` edges,
less than one ``hclk`` period, so a request raised after one low sample
only saves a wait state, and the whole bench passes on the copy without the
rule. Sign-off refuses a bench that reaches inside the design, so the rule
is watched by ``make check-request``, which binds a watch into the AHB end
during the ``hclk_reset`` run. That run now pulses ``hresetn`` for one cycle
during a read at 16 phases and reads in the first cycle after it. ``make
check-bad-request`` runs it on the copy without the rule and must fail.

Sign-off's mutants check catches 30 of 30 at each level (release 1.1: 29 of
30), with 20 of 20 in control logic at each level. One partition mutant
is set aside by the command's rule and one top mutant proved equivalent.

7. Equivalence of the routed netlists
=====================================

Sign-off's RTL check leaves compare points that its own proof does not
decide to random runs: 546 in the partition and 13 mixer sums at the top on
run 53, and 546 and 16 on run 60. ``make equiv-routed`` proves each level's
hand-off netlist twice, with scan held off. The first proof takes a
reference of the RTL from synthesis's reference command, with the synthesis
stages as hints, and compares outputs, register words and SRAM and
partition pins. The second reruns the level's synthesis with words named as
in the netlist, goes ahead only if the rerun repeats the build's netlist
byte for byte, and compares every flop. A unit passes only on exit status 0
with every point proved. ``make check-bad-equiv`` turns the partition's
first XOR2 into an XNOR2 and both partition proofs must find a difference.

========================  ===========================  ===========================
Unit                      Run 53 (RTL of v1.1)         Run 60 (RTL of 1.2)
========================  ===========================  ===========================
Partition, RTL reference  2,383 of 2,383, 50 s         2,383 of 2,383, 59 s
Partition, every flop     23,337 of 23,337, 140 s      23,337 of 23,337, 159 s
Top, RTL reference        1,078 of 1,078, 8 s          1,078 of 1,078, 9 s
Top, every flop           4,662 of 4,662, 55 s         4,976 of 4,976, 55 s
========================  ===========================  ===========================

No point ended undecided. Without the stage hints 550 partition points
stayed undecided after 786 s. Both references come from the same synthesis
tool as the netlists, the top's proofs run with the checker's glitch rule
on clocks and resets off, and the top's scan lockup latches are buffers in
the proof's copy of its netlist.

8. Run 60, the clean run
========================

Run 60 built commit d18c7b5 from a fresh clone placed beside the locked
files, with ``make signoff THREADS=8 TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in 83 minutes. Its partition repeats run 57 and its top run 59 byte for
byte (``final.def`` of each). Both levels pass sign-off, the lock check
included:

::

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals and a few of the top's check lines read:

::

   PASS  lock         2 of 2 items passed, 0 s
   goals die_area_um2 | 26270 (at most 26300)
   goals cell_power_mw | 23.874 (at most 25)
   goals cell_power_mw | 6.3966 (at most 6.8)
   goals power_mw | 301.01 (at most 307)
   mutants all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   ir drop/VDD | 1.4717 % (at most 2), 9.27 mV at clock_macro_u_fifo2_u_ram_u_ram (199.935, 227.34)
   ir drop/VSS | 1.1224 % (at most 2), 7.07 mV at u_tree2 (297.549, 243.261)
   drc deck | ran 258 rules; note the deck ran on 264 of the die's 1320 windows

The project's own checks ran in ``make signoff`` after both sign-off runs:

::

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10477 flops, lengths 1309 to 1310
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 43847 flops, lengths 5477 to 5484
   PASS xstate split_tree: 5018 cycles, no unknown control output (3252 link words, 0 slips)
   PASS xstate nzega_chn: 9219 clock edges, no unknown control output (390 samples out, 68 error cycles)
   PASS latency: worst 8 cycles (channel 0) over 962 words, limit 12
   PASS request rule: 757 requests raised
   PASS hold_buffer_area split_tree: 3.29 % of cell area (4062 cells, 257.9 of 7845.6 um2), limit under 10 %
   PASS slvt_share split_tree: 21.5 % of cells (10068 of 46892, taps and fill aside), limit 32 %
   PASS utilization split_tree: 53.6 % of the core less macros and halos (7846 of 14626 um2), 67.2 % with the macros, target 54 %
   PASS hold_buffer_area nzega_chn: 5.26 % of cell area (1556 cells, 109.2 of 2074.5 um2), limit under 8 %
   PASS slvt_share nzega_chn: 12.4 % of cells (1640 of 13222, taps and fill aside), limit 32 %
   PASS flat func SS: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 22.1 ps
   PASS flat func FF: setup WNS 188.7 ps, TNS 0.0 ps, hold WNS 8.7 ps
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst

The partition's utilization stays at 53.6%, against 53.9% on run 43, so
taking the budgets' reference from the extracted tree cost none of it.
``make derive-budgets`` then ran in the same clone on sign-off's
parasitics, and every group passed (the table of split_tree clock latency
and budgets, section 3, gives all ten):

::

   PASS ant_* in: max 258.2 ps at u_tree1/ant_q[1] SS against 310 ps, 51.8 ps unused; min 3.1 ps at u_tree2/ant_q[15] FF against 0 ps, 3.1 ps unused
   PASS link_ready in: max 180.0 ps at u_tree3/link_ready SS against 195 ps, 15.0 ps unused; min 13.6 ps at u_tree2/link_ready FF against 0 ps, 13.6 ps unused
   PASS link_* out: max 574.0 ps at u_tree0/link_valid SS against 595 ps, 21.0 ps unused; min 19.3 ps at u_tree3/link_data[36] FF against -20 ps, 39.3 ps unused
   PASS stat_* out: max 399.4 ps at u_tree3/stat_drop[2] SS against 625 ps, 225.6 ps unused; min 76.2 ps at u_tree0/stat_slip FF against 0 ps, 76.2 ps unused
   PASS scan_out* out: max 354.7 ps at u_tree0/scan_out[5] SS against 570 ps, 215.3 ps unused; min 50.0 ps at u_tree1/scan_out[1] FF against -30 ps, 80.0 ps unused

``make check-handoff`` then passed all 28 of its checks in the same
clone:

::

   PASS split_tree files: 17 files present
   PASS split_tree lef: 130 pins with direction and layers as in the layout, 174.366 x 150.66 um
   PASS split_tree gds: top cell split_tree, extent 174.366 x 150.660 um
   PASS split_tree latency: SS 219.9 to 292.9 ps, TT 163.8 to 218.9 ps, FF 131.4 to 176.9 ps
   PASS netlist split_tree: 46898 instances linked, 0 unannotated and 0 partly annotated loaded drivers (36 drivers without load), func and shift constraints read
   PASS timing view split_tree SS: 252 slacks over 126 ports, worst difference 0.9 ps, limit 5.0 ps
   PASS timing view split_tree TT: 252 slacks over 126 ports, worst difference 0.7 ps, limit 5.0 ps
   PASS timing view split_tree FF: 252 slacks over 126 ports, worst difference 0.6 ps, limit 5.0 ps
   PASS nzega_chn files: 18 files present
   PASS nzega_chn lef: 290 pins with direction and layers as in the layout, 390.744 x 325.35 um
   PASS nzega_chn gds: top cell nzega_chn, extent 390.744 x 325.350 um, 4 placements of split_tree with 496713 shapes of its own
   PASS nzega_chn latency: SS 413.8 to 511.6 ps, TT 282.8 to 358.0 ps, FF 209.1 to 275.1 ps
   PASS netlist nzega_chn: 13233 instances linked, 0 unannotated and 0 partly annotated loaded drivers (25 drivers without load), func and shift constraints read
   PASS timing view nzega_chn SS: 562 slacks over 282 ports, worst difference 1.2 ps, limit 5.0 ps
   PASS timing view nzega_chn TT: 562 slacks over 282 ports, worst difference 0.8 ps, limit 5.0 ps
   PASS timing view nzega_chn FF: 562 slacks over 282 ports, worst difference 0.4 ps, limit 5.0 ps
   PASS resolved constraints split_tree func SS: setup +28.75 ps and hold +22.06 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints split_tree func TT: setup +126.40 ps and hold +13.94 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints split_tree func FF: setup +160.24 ps and hold +8.70 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints split_tree shift SS: setup +5360.12 ps and hold +22.06 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints split_tree shift TT: setup +5541.61 ps and hold +13.94 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints split_tree shift FF: setup +5641.33 ps and hold +8.78 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn func SS: setup +5.52 ps and hold +26.38 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn func TT: setup +130.65 ps and hold +15.60 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn func FF: setup +189.80 ps and hold +9.47 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn shift SS: setup +4404.00 ps and hold +36.17 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn shift TT: setup +4565.46 ps and hold +22.40 ps, 0.000 and 0.000 ps from the source
   PASS resolved constraints nzega_chn shift FF: setup +4654.61 ps and hold +13.36 ps, 0.000 and 0.000 ps from the source

``make check-handoff-bad``, ``make check-bad-inputs`` (with the bad inputs
of the budget verdict, the routed proofs and the request rule) and ``make
equiv-routed`` ran there too. Every bad input failed as it must, and both
levels' routed netlists were proved in full (section 7). The routed
pictures ``nzega_chn_route.png`` and ``split_tree_route.png`` were drawn
from run 60's final DEFs in the release clone. The placement pictures are
older and were not redrawn.

9. Not checked and open
=======================

With run 60, release 1.2 is signed off and its hand-off checks pass, and
``signoff/pending`` is empty. The antenna minimum leaves 3.1 ps unused at
FF, which the top's flow holds with an allowance for the common clock path
rather than a measured figure. The top's hold buffers rose to 5.26% of its
cell area. The rule of two low acknowledge samples is watched inside the
design by an own check, since no port shows it. The routed proofs take
their references from the synthesis tool that built the netlists, and the
top's run with the checker's glitch rule off. Sign-off's DRC ran on sampled
windows (58 of the partition's 288 and 264 of the top's 1,320), LVS on
ASAP7 extracts no devices, and every timing, power and IR figure rests on
typical-only SRAM views, so they are estimates.
