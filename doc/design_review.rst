.. ==========================================================================
.. design_review.rst
.. Plan review findings and their fixes
.. ==========================================================================

=======================
Nzega-CHN design review
=======================

1. Findings
===========

The implementation plan was read against the requirements before any design
work, by readings that worked concrete cases through it: ordinary operation,
limits and mode changes, and budgets across the boundaries. Findings R1 to R10
come from the first reading. S1 to S5 come from a second reading of the
revised plan, and T1 to T6 from a third reading of the specification's
changes to the plan. Findings L1 to L5 come from a review of the plan's
changes after the first full pass through layout and sign-off. Section 3
gives the review of the 1.2 GHz grade, whose findings S1 to S5 are numbered
within that section, and section 4 the review of the spare-cell plan
(E1 to E5). The fixes of S1, S3 and S4 of the second reading are
part of the Nzega-CHN
channelizer specification. The last column gives the run that covers each
finding and its result at the commit that last changed this table.

The last column names the following checks.

=====================  ==========================================================
Check                  Where it runs
=====================  ==========================================================
Top bench              ``tb/nzega_chn_tb.sv``, self-checking, at ``nzega_chn``
Partition bench        ``tb/split_tree_tb.sv``, bit for bit against the model
Model check            the reference model in ``model/``
Floorplan check        the placement flow's floorplan check in CI
Flat timing            ``make check-flat``, both levels with extracted parasitics
Clock report           ``make clock-report``, per instance and per SRAM clock pin
Top IR check           static IR drop at the top in sign-off
=====================  ==========================================================

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With 64 stage-6 channels on one antenna (one sample per cycle), each
       table access took an output slot and left one word of backlog that
       never drained. After 31 accesses link FIFO 0 was full, later accesses
       dropped samples, and latency stayed about 31 cycles above its figure.
     - high
     - The plan's fix was a pending register for frequency-word writes. It is
       not built. The stale-flag scheme of S3 replaces it.
     - Top bench run ``retune``: 96 FREQ writes covering every channel
       during a plan at one sample per cycle, with read-backs. No drop and no
       lag. Passes.
   * - R2
     - The lossless rule was stated per partition. Sixteen stage-5 bins in
       each of the four partitions passed it but offered 2.0 samples per cycle
       to a 1.0 output, so every FIFO filled within 128 cycles and half the
       samples were dropped.
     - high
     - A legal plan has at most 64 channels and at most one sample per cycle
       summed over all four partitions (specification, section 3.9).
     - The plan checker reports the 2.0 plan illegal. Top bench run
       ``workload`` at exactly one sample per cycle over four antennas gives
       1000 samples per kcycle with no drop. Passes.
   * - R3
     - A small merge buffer per stage lost samples of legal plans. Stage-1
       bin 0 with the 32 stage-6 bins of slots 0 to 31 queued 16 samples, and
       22 stage-6 bins with 21 stage-5 bins queued 21.
     - high
     - One merge FIFO of 2\ :sup:`STAGES-1` entries takes a sample from every
       stage in one cycle (specification, section 3.9). Section 6 of the
       specification gives the occupancy of the review's plans for the
       chosen bin order.
     - Plan checker over every stage alignment: 23 and 18 of 32 merge
       entries, at most 2 link FIFO entries. Partition bench runs
       ``worst_a`` and ``worst_b`` with no drop. Passes.
   * - R4
     - The toggle handshake lost its phase when one domain was reset. After
       an odd number of accesses a ``dsp_clk`` reset made the held select-map
       write apply again at release. An ``hclk`` reset alone made the
       receiver write held or reset-valued data into a live table.
     - high
     - Four-phase level handshake, idle at reset at both ends. A request is
       taken only when it rises after a low level, and an access pending when
       the ``dsp_clk`` domain enters reset ends with ERROR (specification,
       section 4.6). S4 completes this fix.
     - Top bench runs ``dsp_reset`` and ``hclk_reset``: each reset alone in
       mid-access and mid-traffic, a write applied whole or not at all, no
       table change from an access that ends with ERROR before it crossed,
       select accesses pending at a ``dsp_rst_n`` fall and select writes and
       counters across pulses shorter than one cycle. Pass. A write already
       applied when ``dsp_rst_n`` falls stays applied and ends with ERROR, as
       the interface description states; that case is not driven.
   * - R5
     - The first AHB transfer after ``hresetn`` was lost. The subordinate
       stayed in reset for two ``hclk`` cycles after release while
       ``HREADYOUT`` was high, so a transfer in the first cycle ended OKAY
       and was dropped.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` and resets the AHB
       logic directly, with no local synchronizer (specification,
       section 4.5).
     - Top bench run ``hclk_reset``: a SCRATCH write and a FREQ write in the
       first cycle after ``hresetn`` rises, both read back. Passes.
   * - R6
     - A ``cfg_addr`` made of stage and bin had no address for bins 64 to 127
       of stage 7, which ``STAGES`` = 7 allows.
     - medium
     - Flat 8-bit entry index over all stages, 254 entries at seven stages,
       with the AHB map derived from ``STAGES`` (specification, section 3.8).
     - Partition bench run ``cfg`` and top bench run ``select_edges``: the
       first and the last entry of every partition written and read back,
       addresses beyond the map refused. Pass.
   * - R7
     - A single ``stat_drop`` bit could not count several drops in one cycle,
       so the drop counter could show a sixth of the loss.
     - medium
     - ``stat_drop[2:0]`` gives the number of drops in each cycle and the top
       adds it.
     - Partition bench run ``backpressure`` (three drops in one cycle, the
       count equal to the loss) and top bench run ``backpressure`` (DROP equal
       to the missing samples of each partition). Pass.
   * - R8
     - One slip of ``ant_valid`` silenced an antenna until a full reset.
       After the valid pattern moved by one cycle, every slot was processed
       as zero and every valid was ignored.
     - medium
     - A valid outside the slot after a missed slot re-aligns the schedule,
       the stages restart, and ``stat_slip`` counts the event (specification,
       section 3.6).
     - Partition bench runs ``slip`` and ``missed``: outputs after the
       re-alignment equal the model from the new start, and each event gives
       its slip pulse. Pass.
   * - R9
     - The die reached 1.2:1 only at ``STAGES`` = 6. Eight SRAMs per
       partition at seven stages gave 1.54:1 or 0.91:1 in the obvious
       arrangements.
     - medium
     - The partition is kept at about 1.1:1. The SRAM arrangement is planned
       again, and reviewed, if ``STAGES`` leaves 6.
     - Floorplan check of the die aspect (planned).
   * - R10
     - 54% utilization did not size a core. The figure with SRAMs counted as
       used area and the standard-cell figure differ by about 35 points on
       this floorplan.
     - medium
     - Utilization is the routed standard-cell area over the core less the
       SRAMs and their halos. The sign-off figure is reported beside it, and
       the core is fixed at RTL freeze from the routed cell area.
     - Floorplan check, and the utilization row of the README's table of
       targets (planned).
   * - S1
     - The shift by plus or minus j\ :sup:`n` is wrong from stage 2 on. Tones
       at +35.2 MHz and +105.5 MHz in one stage-1 branch land in the same
       stage-3 bin, and its neighbour stays empty.
     - high
     - From stage 2 on each stage shifts by a quarter of its output rate, an
       eighth of its input rate. The rotation by exp(+-j pi k/4) is folded
       into fixed CSD taps, and the decimated sums are rotated by powers of j
       (specification, section 3.3).
     - Model tone check: each bin centre lands in its own bin, and the two
       tones of the case land in stage-3 bins 0 and 4. The same check with the
       plan's shift misplaces 17 tones and fails. The partition bench holds
       the RTL to the model bit for bit. Pass.
   * - S2
     - The port budgets left out the chip's 595 ps clock latency at the ADC
       interface and at the demodulators. On the chip, output hold fails by
       about 85 ps, and antenna setup is 595 ps tighter than the block's own
       check.
     - high
     - The ``dsp_clk`` tree is planned to a mean insertion near 555 ps at SS,
       and the port budgets count from that mean plus the remaining offset to
       595 ps (Partition port budgets, section 1, and Nzega-CHN top-level
       floorplan, section 7).
     - Clock report on the routed levels (run 13): latest insertion 594.6 ps,
       skew 48.5 ps, partitions within 7.3 ps of their published latency.
       Passes. Flat timing misses hold at FF on ``chan_q`` by 11.0 ps,
       listed as open.
   * - S3
     - Under the pending-register scheme, table accesses still took output
       slots at a plan of one sample per cycle. The backlog never drained,
       and samples were lost after about 65 accesses.
     - high
     - The frequency word is copied beside the phase in the 64x64 phase RAM.
       The datapath reads the 64x28 RAM only for the first sample of a
       channel after a write, marked by a stale flag per channel that reset
       and every write set. Software access to that RAM waits for a free
       cycle and never takes a slot. TABLE accesses are allowed only while
       every channel is disabled and end with ERROR otherwise
       (specification, section 4.2, and Nzega-CHN interface, section 4).
     - Top bench runs ``retune`` and ``freq_collide``: writes and reads at one
       sample per cycle, no drop and no lag, and a write to an unused channel
       costs no slot. Pass.
   * - S4
     - A reset of one domain alone could hang AHB or complete the wrong
       access. A 1.8 ns ``dsp_rst_n`` pulse was missed by the ``hclk``
       synchronizer, and after a one-cycle ``hresetn`` an old acknowledge
       was taken for a new read.
     - high
     - Each end sees the other's reset through a reset synchronizer that
       asserts at once and releases after two cycles of its own clock, so a
       pulse of any length is seen. An access pending when the ``dsp_clk``
       domain enters reset ends with ERROR. The ``hclk`` end raises a new
       request only after it has seen the acknowledge low (specification,
       section 4.6).
     - Top bench runs ``dsp_reset`` (a 1.5 ns pulse during a pending write
       ends with ERROR, not a hang) and ``hclk_reset`` (one-cycle pulses
       during reads, then correct reads). Pass.
   * - S5
     - The top's IR-drop analysis had no load for the four partitions,
       whose current all flows through the top's M7 to M9 grid.
     - medium
     - Not built yet, because the power grid and the IR analysis come with
       the routed design. The top's analysis must include the measured power
       of each partition, drawn at its M6 supply pins.
     - The top's sign-off configuration now gives each partition its own
       sign-off power (65.6 mW) as its load, so the top's IR check carries
       316 mW in all. After three changes to the grid the drop is 4.53% on
       VDD and 5.74% on VSS against 2.0% (run 15). Open.
   * - T1
     - A third reading of the specification's changes found that a one-cycle
       ``hresetn`` during an access let that access's acknowledge, still in
       the synchronizer, be taken for the next access, which then ended OKAY
       before it was applied, or returned the older read data.
     - high
     - While the ``dsp_clk`` end sees the ``hclk`` reset it holds the
       acknowledge low and abandons an access not yet applied. The ``hclk``
       end waits for two low samples of the acknowledge before a new request
       (specification, section 4.6).
     - Top bench run ``hclk_reset``: 75 trials of a one-cycle pulse over the
       phases of a FREQ read and write, each followed by an access in the
       first cycle. Passes. It also passes on the earlier RTL, whose dsp_clk
       end dropped the access at once, and a bench copy of the RTL without
       the two-low-samples rule passes too, because the ``dsp_clk`` end drops
       its acknowledge within one ``hclk`` period. Since release 1.2 ``make
       check-request`` watches the rule inside the AHB end during that run,
       now with a one-cycle pulse during a read at 16 phases, and fails on
       the copy without the rule (37 violations).
   * - T2
     - An ``hclk`` reset could change the held command while the ``dsp_clk``
       end was still taking it.
     - medium
     - The held fields have no reset and change only while the crossing is
       idle, and the ``dsp_clk`` end registers them once when it takes the
       request (specification, section 4.6).
     - Not observable at the ports in simulation; held by the rule and by the
       crossing check of sign-off (qualified data).
   * - T3
     - TABLE accesses still took an output slot while bins were mapped to
       disabled channels at one sample per cycle, so a table load left a
       backlog of about 60 words for good.
     - medium
     - A TABLE access uses a cycle whose sample does not read the table, so
       it takes no slot (specification, section 4.2).
     - Top bench run ``freq_collide``: a full table load while a disabled
       channel runs at one sample per cycle, with no drop and no lag. Passes;
       on the earlier RTL it dropped 196 samples and left 60 cycles of lag.
   * - T4
     - After a ``dsp_clk`` reset the record of enabled channels was clear
       while the kept FREQ words were enabled, so TABLE writes were taken
       under live channels.
     - low
     - A channel read with its enable set on its first sample after the
       reset counts as enabled again (specification, section 4.2).
     - Top bench run ``table_select``: after a ``dsp_clk`` reset with the
       words kept, TABLE ends with ERROR once the first samples have passed,
       and a table write raced against the first sample either lands whole
       or ends with ERROR. Passes; fails on the earlier RTL.
   * - T5
     - The other domain's reset view reached the handshake logic without a
       register, so two flops could resolve one late edge differently and
       give a one-cycle ERROR.
     - low
     - Each reset view is registered once more in the receiving clock
       (specification, section 4.6).
     - Not observable at the ports in simulation; held by the rule and the
       crossing check of sign-off.
   * - T6
     - Stage 1 passes flat only to 0.15 of its rate, while its bins reach
       0.25 from their centres. Signals near the antenna band centre, at the
       edge of both stage-1 bins, lose up to 6 dB in every deeper bin.
     - medium
     - No fix. This is the structure of the plan's first stage, which keeps
       its 11-tap half-band. Integration notes tell the chip team to place
       channels away from the band centre and the band edges where it
       matters.
     - Not tested. The loss follows from the prototype's response
       (specification, section 3.1).
   * - L1
     - The spine's M7 was to be left sparse for signal trunks. A 6.08 um link
       FIFO drawing 12.2 mA between two VDD straps once their pitch passes
       about 6.6 um sends its current sideways over three 0.288 um M6
       straps, about 19 mV before any mesh drop, against the top's 12.6 mV
       (run 12 read 85.5 mV there).
     - high
     - M7 straps of both rails at 2.16 um over the whole die, every spine
       SRAM included, and signal wires up to M6, so the spine's vertical
       trunks run on M3 and M5 (split_tree clock latency and budgets,
       section 10).
     - Top sign-off ir of run 18: 1.59% on VDD and 1.18% on VSS against
       2.0%, link FIFOs at 4.3 to 6.5 mV. Passes.
   * - L2
     - A dense mesh of interleaved 2 um M8 and M9 straps 3 um apart leaves no
       room for a bump pad: a 16 um M9 pad centred on a VDD strap covers the
       VSS straps beside it, is itself an M9.W.5 marker, and feed points 2 um
       off its centre land on VSS metal.
     - high
     - No M9 shape is wider than 2 um. A bump is drawn as its supply pin on
       the straps of its own rail within its footprint, and the analysis
       feeds it at points on that metal, which the floorplan writes to the
       bump list that sign-off reads.
     - Top sign-off grid, ir, lvs and drc of run 18's layout pass, drc on
       264 of the die's 1,320 windows with no marker outside the rules that
       stock blocks break too (the run 15 layout had 63 M9.W.5 markers).
       Passes.
   * - L3
     - The offset from the chip's edge to a level's mean was applied at every
       level. The partition's mean of 225 ps gives an offset of 370 ps and an
       antenna budget above the period, and ``link_ready`` and the ``cfg_``
       ports face top registers, not the chip. Even with the top's 73 ps, the
       antenna path of the upper partitions needs about 445 + 73 + 165 ps,
       against the 650 ps that the partition was signed off with.
     - high
     - The offset applies to the chip-facing ports alone (``ant*``,
       ``chan_*``). Every partition port group gets its budget from the built
       top: the data arrival or required time at the partition pin, the top's
       clock at the partition's clock pin and the partition's published mean
       (split_tree clock latency and budgets, section 3). The antenna budget
       is now 680 ps, and the outputs take 555 to 625 ps, because the top
       does not register them at the pin.
     - Partition sign-off with the derived budgets, run 23: hold -4.9 ps
       at FF on ``ant_q[10]`` with an antenna minimum of -10 ps. The top
       now meets a minimum of 0 through its hold repair against the
       partition's views. Release run 30: partition SIGNOFF PASS (setup
       +8.5 ps at SS, hold +7.5 ps at FF), flat timing setup +13.2 ps at
       SS and hold +6.9 ps at FF in both modes. Passes.
   * - L4
     - There was no single chip edge at FF. The same 73 ps offset, added to
       each session's own mean, put the edge about 19 ps later in flat timing
       than at the top alone, so ``chan_q`` passed hold at the top
       (+8.4 ps) and failed flat (-11.0 ps). A mean typed in as 522 ps also
       goes stale when the tree is rebuilt.
     - medium
     - The chip's edge is one absolute time per corner, 595 ps at SS and
       338.3 ps at FF, scaled by the delay of one trunk stage of the kit
       (split_tree clock latency and budgets, section 2). The offset is the
       edge less the mean measured in the session that reads the
       constraints, and no mean is typed in.
     - Top sign-off of run 24 and flat timing of runs 23 and 24: both place
       the FF edge at 338.3 ps (means 279.1 and 308.3 ps, offsets 59.2 and
       30.0 ps). Release run 30: top SIGNOFF PASS (hold +6.9 ps at FF) and
       flat timing passes at SS and FF in both modes. Passes.
   * - L5
     - With the partitions first in each chain, ``scan_in`` feeds a
       ``dsp_clk`` flop in ``u_tree0`` while the constraints timed it on
       ``hclk``, and ``scan_out`` leaves an ``hclk`` flop while they timed
       it on ``dsp_clk``. In shift, a minimum delay of 0 against the early
       ``hclk`` arrival misses hold at ``u_tree0``, whose flops are clocked
       at 514 to 581 ps. Timed that way, the layout of run 19 misses by
       193.8 ps at ``scan_in`` and 134.8 ps at ``scan_out`` (SS).
     - medium
     - The top's segment runs ``dsp_clk`` flops, a lockup latch on
       ``dsp_clk`` and then ``hclk`` flops. ``scan_in`` is timed on
       ``dsp_clk`` and ``scan_out`` on ``hclk`` in both modes, with budgets
       derived in split_tree clock latency and budgets, section 9.
     - Top sign-off slack of run 19 (equiv, rtl, crossings, structure and
       slack only), with shift hold +6.7 ps at FF over the whole design.
       Timed hop by hop on the flow's extracted parasitics, ``scan_in``
       keeps +54.0 ps and ``scan_out`` +114.1 ps at FF. The scan shift
       check passes on the routed netlists.

2. Found sound
==============

The readings also checked the following parts of the plan and found them
sound. The note gives the later finding that touches an item.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Note
   * - Sample rates and branch counts through the stages
     -
   * - History word of eight 32-bit samples per branch
     -
   * - Alternating read and write of the two SRAM banks of a stage
     -
   * - Link and output word widths
     -
   * - Latency of at most 12 cycles from the link FIFO to the output
     - About nine to eleven edges in the plan's pipeline.
   * - Phase forwarding between samples of one channel
     -
   * - 32-entry link FIFOs without table traffic
     - Table traffic is R1 and S3.
   * - Antenna, channel-stream and AHB budgets at the block's own ports
     - The chip's clock latency is S2.
   * - Clock insertion plan of about 450 ps against 595 ps
     -
   * - IR-drop split of 1.0% in a partition and 2.0% at the top
     - The partitions' load at the top is S5.
   * - Macro count of 31 at six stages
     -

3. Review of the 1.2 GHz grade
==============================

The plan's section on the 1.2 GHz grade was read against the requirements,
the locked limits with their ``fast`` entries and the project as released
in 1.2, working cases through the faster grade. The findings are numbered
S1 to S5 within this section. Each is listed below with its failing case,
its severity, the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The partition bench accepts only the specified offsets between
       stages (3 cycles, then 5 per flop stage and 6 per SRAM stage). A
       register cut in stage 2, where the worst path of the trial lies
       (-26.8 ps in ``fast``, run 61), would move stages 2 to 6 one cycle
       against stage 1, and one register in an SRAM stage's read to
       write-back path would make its distance even, so that a bank sees a
       read and a write in one cycle.
     - high
     - No register was added. The partition is synthesized and sized at
       1.125 GHz and meets ``fast`` by threshold voltage and pin swaps
       after the tree and on global routes, with its ECO in ``fast``, so
       every stage keeps its cycles and its area.
     - The locked partition bench passes unchanged in CI and on run
       71. Partition sign-off of run 71 in ``fast``: setup +12.5 ps at
       SS and hold +8.0 ps at FF, SIGNOFF PASS.
   * - S2
     - The top's worst path is ``chan_ready`` into
       ``u_output.skid_count`` (+5.5 ps in ``func``, -50.1 ps in ``fast``
       on run 61). A transfer is decided in the cycle of ``chan_ready``, so
       a register there would repeat or lose a beat.
     - medium
     - The output stage computes each state that the transfer decides for
       a transfer and for a held sample, and ``chan_ready`` selects last.
       No register was added and the output clock was not moved.
     - A sequential equivalence run of the old and new output stage
       proved all 753 points. The locked top bench passes (rate and
       order). Top sign-off of run 71 in ``fast``: setup +7.1 ps at SS
       on the antenna registers, and +17.0 ps from ``chan_ready`` (into
       ``u_output.outstanding[3]``), SIGNOFF PASS.
   * - S3
     - Putting AHB-Lite on the chip's ``dsp_clk`` edge would give input
       maxima of 1.526 ns and output minima of -249 ps at FF, and about
       257 ps of hold padding on every ``hrdata``, ``hreadyout`` and
       ``hresp`` bit, more buffers than the top's hold-buffer share
       leaves.
     - medium
     - AHB-Lite's 1.1 ns counts from the ``hclk`` mean in ``fast`` as in
       ``func``. Only ``ant*`` and ``chan_*`` take the chip's edge.
     - Top sign-off of run 71, port budgets in ``fast``, and the top's
       hold buffers at 5.11 % of cell area (limit 8 %).
   * - S4
     - Entries limited to ``func`` (the three reset crossings, the top's
       scan budgets and the partition's ten budget groups) would leave
       ``fast`` unconstrained, and the locked limits would fail CI until
       both configurations define ``fast``.
     - medium
     - Every ``func`` entry got its ``fast`` counterpart, and the locked
       limits, the ``fast`` constraints and the ``fast`` modes landed in
       one commit.
     - CI (lock and early constraint checks). Sign-off ``crossings`` and
       ``sdc`` in ``fast`` at both levels on run 71: pass.
   * - S5
     - A new survivor of the mutants would be filed as a sign-off pending
       row, under which nothing fails while the score stays above the
       bar, and which the sign-off command rejects.
     - medium
     - A survivor is named with its cause in the run record, the README
       and a pending row of the project's own, and gets its test when the
       bench is next opened. Below the bar the mutants check fails and is
       listed.
     - Sign-off ``mutants`` at both levels on run 71: 30 of 30 caught at
       each level, no survivor.

4. Review of the spare-cell plan
================================

The plan's section on spare cells and metal-only changes was read against
the requirements, the rest of the plan and release 1.3 (its README,
floorplan, release record and flow), working cases at the limits, the
budgets and the changes of mode. Five faults were found. Four changed the
plan, and E5 was answered from the documented checks of the sign-off
command. Each finding is listed below with its failing case, its
severity, the fix or the reason for none, and the check that covers it.
The checks run on the base of release 1.4, and their results go in its
release record.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Spare scan flops with their scan and clock pins tied would be in no
       chain. The scan check fails on a scan flop outside every chain, and
       an unclocked register stops the early checks. A later change that
       used such a flop would make a functional flop outside the chains,
       and its clock pin would load a leaf that a metal-only change cannot
       rebalance, with the latest sink at 585.4 of 595 ps.
     - high
     - Every spare flop is clocked in the base from an ungated leaf of its
       domain's tree, takes ``scan_en`` on SE and sits in its level's
       chains. Only its D is tied.
     - Scan shift check (``make check-scan-split_tree``, ``make
       check-scan-nzega_chn``), with the chain lengths in the release
       record, and the clock report (``make clock-report``), which counts
       the spare flops' clock pins.
   * - E2
     - Spares of 0.5 % of the partition's cell area come to about 39 um2.
       At 54 % of the 14,626 um2 of core less SRAMs and halos, release
       1.3's 7,867 um2 of cells leave only 31 um2, so utilization would
       reach about 54.1 % and fail. Closing ``fast`` by area instead broke
       the 54 % in runs 62 and 63.
     - high
     - The partition carries at least 0.3 % (about 24 um2), an amount set
       by the room under 54 %. The top keeps at least 2 %.
     - Utilization check (``make check-targets-split_tree``) and the spare
       amount check (``make check-spares-split_tree``).
   * - E3
     - The base need only hold release 1.3's margins in ``fast`` at SS
       (+12.5 ps in the partition, +7.1 ps at the top). One added gate
       with about 30 um of M2 costs about 20 to 30 ps at SS, and a
       metal-only change can neither size nor swap to win it back.
     - medium
     - The base reports the setup and hold margin of each level, unit and
       grade for the units that the spares serve, and a change is planned
       against that table. A change that a grade's margin cannot carry is
       not metal-only. No margin goal is added, and the targets stay those
       of the specification.
     - Per-unit setup and hold margin table (``make margin-table``) in the
       release record.
   * - E4
     - The mix had no hold buffers. Hold closes with +8.0 ps in the
       partition and +9.3 ps at the top at FF, and the register-file write
       ports need about 50 ps of hold, so a change near the phase stage or
       the link FIFOs would chain spare buffers from several groups.
     - medium
     - Two hold buffers of the kind that the flow's hold repair uses in
       every group, and two more in the groups beside SRAM write ports.
     - Spare list in the Nzega-CHN top-level floorplan, section 12.
   * - E5
     - On ASAP7 the sign-off DRC deck checks sampled windows (about a fifth
       of the die), so the new metal of a change might not be read by it.
     - medium
     - No fix. The sign-off command's documentation states that its
       routing check runs the router's checker on the whole die with the
       technology rules and that its LVS traces every wire and via to every
       pin, so the new metal is checked at sign-off. The sampled deck stays
       an open item of the command, and no own DRC is written.
     - Sign-off ``routing`` and ``lvs`` of the changed layout.

The reading also noted that the routed proofs may count spare flops as
unmatched points, since no register of the RTL corresponds to them.
``make equiv-routed`` now names the spare flops that it sets aside.
