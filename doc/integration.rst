.. ==========================================================================
.. integration.rst
.. Integration notes for the chip team
.. ==========================================================================

===========================
Nzega-CHN integration notes
===========================

1. Design
=========

Nzega-CHN is the four-antenna tunable tree channelizer of the radio-unit front
end, in ASAP7 at 1.125 GHz. The chip places it as one hard block,
``nzega_chn``. Inside it, four instances of the hardened partition
``split_tree`` form a 2 x 2 array around a vertical spine that holds the top
logic and its seven SRAMs. The block takes four antenna streams from the ADC
interface on its south edge, gives one channel stream to the demodulators on
its north edge, and is configured over AHB-Lite on its west edge. Its function
is defined in the Nzega-CHN channelizer specification, and its ports,
registers and access rules in Nzega-CHN interface.

2. Hand-off views
=================

The views below make up the hand-off. ``make split_tree`` and
``make nzega_chn`` build them from one clean checkout into ``build/``, and
``make signoff`` adds the sign-off reports and the own checks. The partition
is signed off. The top is routed and its GDS is merged, but its sign-off is
open (``signoff/pending``), so its views are for integration trials only.

=============  ========================================  ==================================================
View           File                                      Content
=============  ========================================  ==================================================
GDS            ``build/split_tree/final.gds``,           Partition layout, and the top layout with the
               ``build/nzega_chn/final.gds``             four partitions merged; SRAMs are black boxes
LEF abstract   ``build/split_tree/split_tree.lef``       Pins on the east edge, blockages, M6 supply pins
Liberty        ``build/split_tree/split_tree_SS.lib``,   One timing view per corner, each written with
               ``_TT.lib``, ``_FF.lib``                  that corner alone and without driving cells
Latency        ``build/split_tree/latency.txt``          Published ``dsp_clk`` latency, minimum,
                                                         maximum and mean per corner, also written as a
                                                         comment into each Liberty view (with the port
                                                         budgets) and into the LEF abstract (SS)
Netlist        ``build/signoff/LEVEL/layout/final.v``    Routed netlist with the scan chains stitched
SPEF           ``build/signoff/LEVEL/parasitics/``       Extracted parasitics at SS, TT and FF
SDC            ``constraints/LEVEL/``                    Constraints per mode, ``func`` and ``shift``
Budgets        Partition port budgets                    Partition budgets, insertion target, latency
Clock report   ``runs/clock_report.rst``                 Insertion and skew per instance and per SRAM,
                                                         and the latency match in flat timing
=============  ========================================  ==================================================

3. Clocks
=========

The block has two clocks, which are asynchronous to each other. The chip must
time them as unrelated clocks. Every crossing between them goes through the
four-phase handshake of the specification (section 4.6), whose data paths are
bounded by a maximum delay of one ``dsp_clk`` period with no hold check. No
other timing exception crosses the clocks.

The next table gives the clocks and their sign-off uncertainties. Setup is
signed off at SS (0.63 V, 100 C), hold at SS and FF, both with 5% OCV.

===========  ===========================  ==========  ==========  =================  ================
Clock        Entry                        ``func``    ``shift``   Setup uncertainty  Hold uncertainty
===========  ===========================  ==========  ==========  =================  ================
``dsp_clk``  south edge, middle           888.9 ps    10 ns       27 ps              8 ps
``hclk``     west edge, beside AHB-Lite   2.5 ns      10 ns       75 ps              8 ps
===========  ===========================  ==========  ==========  =================  ================

The chip's clock tree reaches the ADC interface and the demodulators with a
latency of 595 ps. Inside the block, the ``dsp_clk`` insertion delay from the
clock port to every flip-flop and SRAM clock pin is at most 595 ps, with skew
within 100 ps over all of them. The plan is a top trunk of about 200 ps and a
partition latency of about 250 ps, about 450 ps in all. No tree has been built,
so this is a planned figure and not a measured one. Each partition publishes
its minimum and maximum latency with its abstract, and flat timing of all four
instances must match it within 20 ps.

The port budgets in Nzega-CHN interface, section 2, count from the mean clock
arrival at the block's registers. How they relate to the chip's 595 ps latency
is being settled in Partition port budgets. Until that is done, the chip team
should take the antenna input budget and the hold time of the channel outputs
as open.

``hclk`` clocks only the AHB-Lite logic in the spine.

4. Resets
=========

Each clock domain has its own reset, listed in the next table.

=============  ===========  ===============================  ===========================================
Reset          Domain       Assertion                        Release
=============  ===========  ===============================  ===========================================
``dsp_rst_n``  ``dsp_clk``  Asynchronous                     Through a two-flop synchronizer and one
                                                             more register to the partitions and the top
                                                             pipeline. The first antenna sample that can
                                                             be accepted is the one at the port at the
                                                             fifth rising edge of ``dsp_clk`` after
                                                             release.
``hresetn``    ``hclk``     Taken at an ``hclk`` edge        Synchronous to ``hclk``, as AHB-Lite
                                                             requires. A transfer in the first cycle
                                                             after release is accepted.
=============  ===========  ===============================  ===========================================

Both clocks must run while their resets are low, because the logic behind
each reset is reset synchronously. The ``dsp_rst_n`` synchronizer holds its
output low until the second ``dsp_clk`` edge after release, so even a short
pulse gives the logic behind it at least two cycles of reset. In
``test_mode`` the synchronizer is bypassed and the tester drives the reset
directly.

The two resets may be asserted and released in any order. A reset of one
domain alone has the following effects.

* ``dsp_clk`` domain in reset: ``chan_valid`` and ``link_ready`` are low and no
  antenna sample is accepted. An AHB access to a ``dsp_clk`` resource ends
  with ERROR, and so does one that is pending when the reset begins. STATUS
  bit 0 reads 1. ID, SCRATCH and STATUS still answer. At release the select
  maps and counters are clear and every channel's phase restarts at zero.
* ``hclk`` domain in reset: the datapath keeps running with its tables. An
  access in flight is applied whole or not at all. The first access after
  release waits until the crossing is idle.

After a reset of the ``dsp_clk`` domain, software should read STATUS until
bit 0 is 0 before it accesses a ``dsp_clk`` resource, and must then follow
section 8.

5. AHB-Lite
===========

The block is an AHB-Lite subordinate on ``hclk`` with a 16-bit byte address
(``haddr[15:0]``). The interconnect connects ``hsel`` and ``hready`` as for
any subordinate. There are no ``HPROT``, ``HBURST`` or ``HMASTLOCK`` inputs,
so every beat of a burst is taken as a single transfer. Only word transfers at
word-aligned addresses are supported, and every other size, an unaligned
address or an unmapped address gets a two-cycle ERROR response.

Accesses to ``dsp_clk`` resources (counters, select maps, FREQ and TABLE)
cross to the ``dsp_clk`` domain and hold ``hreadyout`` low until they end. The
number of wait states depends on the two clocks' phases and has not been
measured yet. The register map is in Nzega-CHN interface, section 3.

6. Antenna and channel streams
==============================

Antenna k feeds partition ``u_treek``. Each antenna delivers 16-bit I/Q at
562.5 Msps, with ``antk_valid`` high in every other cycle. There is no ready
signal, so the block never holds the ADC interface back. The first valid after
reset starts the slot schedule. A slot without a valid is processed as a zero
sample, and a valid between slots after a missed slot re-aligns the schedule
and restarts the stages (specification, section 3.6). Both events are counted
in SLIP[k], so the ADC interface should keep a strict every-other-cycle
pattern.

The channel stream carries one sample per cycle at most, 1.125 Gsps in all,
on a valid/ready interface. A sample is transferred in every cycle in which
``chan_valid`` and ``chan_ready`` are both high. ``chan_ready`` is registered
inside the block, so the demodulators may change it in any cycle. Samples of
one channel leave in order, and samples of different antennas may interleave.
While ``chan_ready`` is low the pipeline holds and the link FIFOs fill. After
that the partitions drop tagged samples and count them in DROP[p]. The
specification gives no number of cycles of backpressure that is lossless.

7. Channel plan
===============

Software must keep the channel plan legal at every moment, including between
the writes that change it. A plan is legal when it uses at most 64 channels
and its enabled bins, summed over all four partitions, give at most one sample
per cycle, a bin of stage s counting 1/2\ :sup:`s` (specification,
section 3.9). Every legal plan is carried without loss while ``chan_ready`` is
high. The bins of a disabled channel count too, because their samples still
pass through the datapath.

The next table gives three plans as examples.

============================================================  ================  ========
Plan                                                          Samples a cycle   Legal
============================================================  ================  ========
64 bins of stage 6 on one antenna                             1.0               yes
Bin 0 of stage 1 and 32 bins of stage 6 on one antenna        1.0               yes
16 bins of stage 5 on each of the four antennas               2.0               no
============================================================  ================  ========

When the plan changes, the bins that leave must be disabled before the bins
that join are enabled. Select-map writes take effect in the order that
software issues them.

Stage 1 passes flat to 0.15 of the antenna rate around each of its bin
centres, and its two bins meet at the band centre and at the band edges at
-6 dB. Every deeper bin inherits that response, so a channel that lies within
about 30 MHz of the band centre or of a band edge is attenuated by up to
6 dB. Channels that must keep their level are placed away from those
frequencies.

8. Table loading
================

Software must load the tables in the following order after reset.

1. Wait until STATUS bit 0 reads 0.
2. Load the 256 TABLE entries. TABLE accesses are accepted only while no
   channel counts as enabled (specification, section 4.2) and end with ERROR
   otherwise. They take no output slot.
3. Write FREQ[c] for every channel c of the plan. This must come before any
   bin is mapped to c, because the datapath reads the frequency word at the
   first sample of a channel after reset. The RAM holds an undefined word until
   it is written, and after a reset of the ``dsp_clk`` domain alone it still
   holds the word from before that reset.
4. Map the bins by writing SELECT[p].

A channel can be retuned at any time by writing FREQ[c], which takes no output
slot. The phase of the channel restarts at zero at a sample boundary that
software cannot choose (Nzega-CHN interface, section 5).

To reload TABLE later, clear bit 27 in the FREQ word of every enabled channel
first. Then reload TABLE and follow steps 3 and 4 again. The phases of the
channels restart at zero.

After a reset of the ``dsp_clk`` domain the select maps are clear, so steps 3
and 4 are repeated. TABLE is kept through a reset.

9. Scan and test mode
=====================

The block is full scan with mux-D scan flip-flops, and every clock gate has
its SE pin driven by ``scan_en``. The first stages of the reset synchronizers
are not scanned, and no chain ends on a synchronizer's first stage. The ASAP7
scan flip-flop shifts through an inverting output, so a chain may invert its
data. The inversion of each chain will be given with the chain lengths.

Each partition has eight chains. Each of the top's eight chains runs through
one chain of each partition, ``u_tree0`` first, and then through the top's
own segment, its ``dsp_clk`` flip-flops before its ``hclk`` flip-flops, so
the block has eight scan inputs and eight scan outputs. ``scan_in`` is
therefore timed on ``dsp_clk`` and ``scan_out`` on ``hclk``. A chain passes
between ``dsp_clk`` and ``hclk`` flip-flops only through a lockup latch.

In scan shift both clocks run at 100 MHz with ``scan_en`` high. ``test_mode``
is held high for the whole scan test and low in functional operation. It
bypasses the ``dsp_clk`` reset synchronizer so that the tester controls the
reset. The signed-off timing modes are ``func`` and ``shift``, so the capture
cycle is not timed as a mode of its own.

10. Power
=========

The partitions route on M1 to M6 and bring their supplies out on M6. The top
routes signals on M1 to M7, drops M7 straps onto the partitions' M6 supply
pins, and carries power on an M8 and M9 mesh fed from a regular bump array on
M9. Static IR drop is held within 3% per rail from the bumps, shared as 1.0%
inside a partition and 2.0% at the top. The top's analysis must include each
partition's measured power drawn at its M6 supply pins. Macro power in the
analysis is 3 mW for each 64x256 SRAM and 1.5 mW for each other SRAM. The grid
has not been built and no drop has been computed.

11. Open items
==============

The following items are open at the top level, each with its figure in
``signoff/pending``.

* Static IR drop at the top exceeds its 2.0% share.
* DRC of the top has not run to its end, because it needs more than two
  hours.
* Flat timing misses hold at FF on ``chan_q`` by 11.0 ps.
* The number of AHB-Lite wait states of an access to a ``dsp_clk`` resource is
  not specified.

12. Own checks
==============

Short scripts of the project cover the targets that the sign-off command does
not measure. Each prints one PASS or FAIL line with its figure and exits
non-zero when the target is missed or when it cannot run, for example on a
missing netlist, parasitics file or report line. ``make check-own`` runs them
all, and ``make check-bad-inputs`` runs each on a faulty copy of its input and
requires that it fails. Results go to ``build/checks``.

The scripts take the routed netlist and database of a level (``final.v``,
``final.def``) once they exist, and the placed ones (``place.v``,
``place.def``) until then. Where a routed level has a DEF but no netlist, the
netlist is written from the DEF into ``build/checks``. The simulations run in four states from an unknown
start, on the PDK's cell models without timing, with every threshold flavour
of the netlist mapped onto the RVT model of the same cell. The macros run on
their models in ``rtl/macros``.

12.1 Results
------------

The next table gives each check and its last result. Scripts are in
``scripts/checks`` and benches in ``tests/checks``. Routed figures come from
the partition of runs, run 10 (signed off), and the routed top of run 13,
except flat timing and the clock report, which were run on the top of run 15.
Timing figures rest on the typical-only SRAM views, so they are estimates.

==================  ============================  ===========================  ============================================
Check               Make target                   Script or bench              Last result
==================  ============================  ===========================  ============================================
Scan shift,         ``check-scan-split_tree``     ``scan_shift.py``            Pass on the routed netlist. Eight chains of
partition                                                                      1,334 and 1,335 flops, 10,677 in all.
Scan shift, top     ``check-scan-nzega_chn``      ``scan_shift.py``            Pass on the routed netlists of run 16.
                                                                               Eight chains of 5,558 to 5,564 flops
                                                                               through one chain of each partition, the
                                                                               top segment and its lockup latches, 44,490
                                                                               flops in all.
Unknown control     ``check-xstate-split_tree``   ``xstate_split_tree_tb.sv``  Pass on the RTL and the routed netlist,
outputs, partition                                                             5,018 cycles each.
Unknown control     ``check-xstate-nzega_chn``    ``xstate_nzega_chn_tb.sv``   Pass on the RTL and the routed netlists,
outputs, top                                                                   9,219 clock edges each.
Link-to-output      ``check-latency``             ``latency_nzega_chn_tb.sv``  Pass on the RTL. Worst 8 cycles over 962
latency                                                                        link words, limit 12.
Hold buffer area,   ``check-targets-split_tree``  ``targets.tcl``              Pass, 4.42 % of cell area, limit 10 %.
partition
Hold buffer area,   ``check-targets-nzega_chn``   ``targets.tcl``              Pass, 3.52 % of cell area, limit 8 %.
top
SLVT share,         ``check-targets-split_tree``  ``targets.tcl``              Pass, 17.7 % of cells, limit 32 %.
partition
SLVT share, top     ``check-targets-nzega_chn``   ``targets.tcl``              Pass, 14.0 % of cells, limit 32 %.
Utilization,        ``check-targets-split_tree``  ``targets.tcl``              Pass, 53.9 % of the core less SRAMs and
partition                                                                      halos, 67.3 % with the SRAMs, target 54 %.
Utilization, top    ``check-targets-nzega_chn``   ``targets.tcl``              Figures only, 13.2 % of the core less
                                                                               partitions, SRAMs and halos, 85.1 % with
                                                                               them. The top has no target.
Flat timing         ``check-flat``                ``flat_timing.tcl``          Fail. Top run 15 with partition run 10:
                                                                               setup misses in func at SS by 12.8 ps from
                                                                               ``chan_ready`` (``runs/flat_timing.rst``),
                                                                               func FF +162.9 ps, shift passes. Hold
                                                                               passes, +20.4 ps at SS and +7.5 ps at FF.
                                                                               The 141 drivers without parasitics drive
                                                                               nothing.
Clock report        ``clock-report``,             ``clock_report.tcl``         Fail. Same layouts
                    ``check-clocks``                                           (``runs/clock_report.rst``). Latest
                                                                               insertion 600.2 ps at SS (limit 595) at a
                                                                               stage-4 SRAM of ``u_tree1``, 334.5 ps at FF.
                                                                               Skew 67.0 ps at SS and 68.1 ps at FF (limit
                                                                               100). Each instance within 5.5 ps of its
                                                                               published latency at SS and 2.2 ps at FF
                                                                               (limit 20).
==================  ============================  ===========================  ============================================

Every miss stands in ``signoff/pending`` under a key of its own.

12.2 What each check measures
-----------------------------

**Scan shift.** The chains are traced in the netlist from each ``scan_in`` bit
through the scan inputs of the flops, buffers, inverters and lockup latches
to a ``scan_out`` bit. The trace gives each chain's length and whether it
inverts, and every scan flop must lie in exactly one chain. At the top, the
chain of a partition is traced in the partition's own netlist and stepped
over. A generated bench then holds ``scan_en`` and ``test_mode`` high, runs
both clocks together and shifts a different pseudo-random pattern into each
chain for twice the longest chain and 96 cycles more. A chain passes when its
output repeats its input after exactly the traced number of cycles, with the
traced inversion, over the whole window.

**Unknown control outputs.** The benches hold the design in reset, run
traffic, reset it again in mid-traffic and run on. From the third cycle of
the first reset on, no control output may be unknown or floating. At the
partition these are ``link_valid``, ``stat_drop``, ``stat_slip`` and
``cfg_rdata``. At the top they are ``chan_valid``, ``hreadyout``, ``hresp``
and the ``link_ready`` input of each partition, which the top drives. The top
bench enables a channel, maps a bin of every partition to it, makes AHB-Lite
accesses of every kind, including unmapped and wrongly sized ones, and resets
each clock domain alone.

**Link-to-output latency.** The bench reaches into the top and watches the
link of each partition and the output register. A link word is taken as
written into its FIFO at the edge at which ``link_valid`` and ``link_ready``
are both high, and as delivered at the edge at which the output register
loads its sample. One partition at a time carries traffic, with a stage-6 bin
and then also a stage-3 bin mapped, and ``chan_ready`` stays high. The check
fails if any word takes more than 12 cycles, if another partition wrote a
word in the same cycle, or if fewer than 200 words were seen.

**Hold buffer area.** Hold buffers are the cells that the hold repair adds.
By default they are found by the repair's instance names (``hold`` and a
number), and ``TARGETS_BEFORE`` names a database from before the repair to
count every new buffer, inverter and delay cell instead. Their area is taken
over the standard-cell area, taps included and fill and decaps left out. The
limits are under 10 % in the partition and under 8 % at the top, judged on
``final.def`` only.

**SLVT share.** SLVT cells over all standard cells of the level, taps, fill
and decaps left out, at most 32 %.

**Utilization.** As design-review finding R10 defines it, the standard-cell
area over the core less the macros and their halos, the union of the halo
boxes counted once. The halo is the floorplan's own. The figure with the
macros counted as used area is given beside it. The partition's target is
54 %, and the top has none.

**Flat timing.** Both levels are read as netlists, the top linked with the
four partitions in it, the top's parasitics read whole and the partition's
read once for each instance under its path. Each of the modes ``func`` and
``shift`` is timed at SS and at FF, each in a session of its own, with the
top's constraints and the built tree. A run passes with setup and hold slack
of 0 or more and every driver annotated, except tie cells and outputs that
drive nothing, which are counted by kind. Any other driver without
parasitics fails the run. Each run writes the worst setup and hold path with
its start and end points (``build/checks/flat/flat_timing.txt``). The
netlists are the routed ones, and the parasitics those that sign-off writes
for each level, or the layout's own last extraction where sign-off has not
run.

**Clock report.** In the same flat sessions, in both modes at SS and FF, the
``dsp_clk`` arrival at every flop and SRAM clock pin is read with the
constraints' derates. The insertion delay is the latest late arrival, at
most 595 ps, and the skew is the spread of the late arrivals, at most
100 ps, judged for each partition instance, for the spine and for the whole
design with the SRAM pins included. Every SRAM clock pin is listed by
instance. For each instance, the earliest early and the latest late arrival,
counted from the arrival at the instance's ``dsp_clk`` pin, must lie within
20 ps of the minimum and maximum that the partition's timing view of that
corner publishes, and ``latency.txt`` must give the same figures as the
view. The ``hclk`` insertion and skew are reported without a limit. A
register clock pin that no clock reaches, an SRAM without a ``dsp_clk``
arrival or a view without its latency line fails the run.
``make clock-report`` writes the report to ``runs/clock_report.rst`` and
fails when any check does.

12.3 Bad inputs
---------------

The next table gives the faulty input of each check in ``check-bad-inputs``
and the result seen at the last run.

=====================  ==================================================  ==========================================
Check                  Bad input                                           Result seen
=====================  ==================================================  ==========================================
Scan shift             Copy of the partition netlist with the scan input   Fail. Chain 7 breaks after 793 flops and
                       of one flop tied low                                its output never repeats its input.
Unknown outputs,       RTL copy of the merge FIFO without the reset of     Fail. ``link_valid`` unknown in 4,999 of
partition              its count                                           5,018 cycles.
Unknown outputs, top   RTL copy of the link FIFO without the reset of its  Fail. ``link_ready`` unknown in 6,772 of
                       write pointer                                       9,211 clock edges.
Link-to-output         RTL copy of the link FIFO that shows a word only    Fail. Worst 72 cycles, 862 words late.
latency                once it holds two
Targets                Copies of the partition's database with every cell  Fail each: SLVT 100 %, hold buffers
                       on SLVT, with buffers, inverters and full adders    18.6 %, utilization 66.8 %.
                       named as hold buffers, and with the upper half of
                       the rows taken away
Flat timing, clock     Parasitics files missing                            Fail, cannot run, in every mode and
report                                                                     corner.
Flat timing, clock     The placed levels, whose clock has no tree yet,     Fail on the figures in every mode and
report                 with placement estimates of their parasitics        corner, and on insertion and skew.
Flat timing            The top's parasitics cut to their first half        Fail in every mode and corner, 6,446
                                                                           loaded drivers without parasitics.
Clock report           Views and ``latency.txt`` whose published latency   Fail on the latency match of every
                       is 30 ps early, as if the partition had been        instance in every mode and corner, off
                       rebuilt with a deeper tree and its views kept       by 35.5 ps at SS and 32.2 ps at FF.
=====================  ==================================================  ==========================================

12.4 Not yet checked
--------------------

Flat timing and the clock report have run only on the layouts' own
extraction, since no sign-off run had written parasitics for top run 15, and
only at SS and FF. Their figures rest on the typical-only SRAM views and are
estimates. The clock report's latency match compares flat timing with the
figures in the views, and nothing checks that a view was written from the
same partition layout as the netlist that flat timing reads.
