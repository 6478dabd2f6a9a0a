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
end, in ASAP7 at 1.125 GHz, with a speed grade at 1.2 GHz. The chip places
it as one hard block, ``nzega_chn``. Inside it, four instances of the
hardened partition ``split_tree`` form a 2 x 2 array around a vertical spine
that holds the top logic and its seven SRAMs. The block takes four antenna
streams from the ADC interface on its south edge, gives one channel stream to
the demodulators on its north edge, and is configured over AHB-Lite on its
west edge. Its function is defined in the Nzega-CHN channelizer
specification, and its ports, registers and access rules in Nzega-CHN
interface.

The block has two speed grades (Nzega-CHN channelizer specification,
section 7). One layout of each level is signed off in three modes:
``func``, the 1.125 GHz grade and the main mode, in which the bench period,
the power goals and the IR-drop limits are taken, ``fast``, the 1.2 GHz
grade with ``dsp_clk`` at 833.3 ps, and ``shift``. The ports behave the same
cycle by cycle in both grades. The partition is synthesized and sized at
1.125 GHz and meets ``fast`` by threshold-voltage and pin swaps after the
clock tree and on the global routes, and its ECO runs in ``fast``. The top
is synthesized at 1.125 GHz and is laid out and repaired in ``fast``. After
its ECO every SLVT data cell that keeps more than 8 ps of slack at every
pin is swapped to its LVT twin to recover power.

Release 1.5 is built from commit cdade1f, and its release run is run 86,
from a clean clone of that commit beside the project's locked files. It
repairs the top's software crossing and counters at a reset of the
``dsp_clk`` domain (section 7) and was laid out again at the top, while the
partition is rebuilt from the inputs of release 1.4 and keeps its figures.
Sign-off passes on run 86 at both levels in all three modes, and so do
every own check of ``make signoff``, ``make derive-budgets``, the 34
hand-off checks, ``make check-handoff-bad``, ``make check-bad-inputs``,
``make equiv-routed`` and the base comparison against run 85. The clock
report now reads every SRAM clock pin and flat timing derates every SRAM
by 10% (section 12.2). Nzega-CHN release 1.5 gives run 86's figures, and
where a figure of this document names neither run 86 nor run 80, that
record holds the current one.

Release 1.4 is built from commit dc3db12, and its release run is run 80,
from a clean clone of that commit beside the project's locked files. It
adds spare cells to the base of both levels (section 13), drives the
revision field of the ID register from kept tie cells, and changes the
layouts of the top: the partition's timing views now take sign-off's
extraction and publish 211.4 to 302.7 ps at SS, 156.6 to 231.0 ps at TT
and 124.8 to 189.5 ps at FF, and the top was built again against them.
Sign-off passes on run 80 at both levels in all three modes, and so do
every own check of ``make signoff``, ``make derive-budgets``, the 34
hand-off checks, ``make check-handoff-bad``, ``make check-bad-inputs``,
``make equiv-routed`` and the base comparison. Nzega-CHN release 1.4
gives run 80's figures. The figures of sections 2 to 12 below remain those
of release 1.3's run 71 unless the text names run 80; where they differ,
the release 1.4 record holds the current ones.

Release 1.3 is built from commit 9e8b87d, and its release run is run 71,
which builds both levels from a clean clone of that commit placed beside
the project's locked files. The figures of this document come from run 71
unless the text names another run. The same layouts were built before as
run 64 (partition) and run 70 (top), and run 71 repeats them byte for
byte. Sign-off passes on run 71 at both levels in all three modes, with
28 checks passed in the partition and 29 at the top, the lock check
included. The other checks do not apply to the block, for example the
antenna check, because ASAP7 has no antenna rules. Every project check
that ``make signoff`` runs passes, flat timing included, and so do
``make derive-budgets``, every one of the 34 hand-off checks and every
faulty input of ``make check-handoff-bad``. Two later checks failed on
run 71 for faults of their own and passed when run again on the same build
(section 12). ``make equiv-routed`` started before the hand-off had written
the top's netlist, and ``make check-bad-inputs`` stopped on a count that
commit 8dde7b2 corrects. Nzega-CHN release 1.3 records the runs that
closed the 1.2 GHz grade and the clean run. The items still open are those
of section 11.

Release 1.3 adds the 1.2 GHz grade to release 1.2 and changes the output
stage so that ``chan_ready`` selects last, with no change of its cycle
behaviour (section 8.2). Release 1.2 (tag v1.2) was built from commit
d18c7b5 as run 60, release 1.1 is commit 9ef3c0b (run 53) and release 1.0
commit b107cb4 (run 30). Section 4 gives the power of releases 1.2 and 1.3.

2. Hand-off views
=================

``make handoff`` builds the views of both levels from the final database, DEF
and GDS of each level and collects them in ``build/handoff/split_tree`` and
``build/handoff/nzega_chn``. A clean checkout builds the layouts first, so one
run of ``make signoff`` followed by ``make handoff`` reproduces the whole
hand-off. Each recipe stops on a view that is missing or empty, and the top's
stops when the clock report is missing, after the other views are in place.
``make check-handoff`` checks every view, and ``make check-handoff-bad`` runs
each check on a faulty copy, which it must fail.

The next table lists the views with the target that builds them, the check
that judges them and its result on the hand-off of run 71, which was built
in the release clone at commit 9e8b87d. ``make check-handoff`` passed all
34 of its checks there. Every timing view and the published latency rest on
the typical-only SRAM views, so their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 22 15 27 22

   * - View
     - File in ``build/handoff/LEVEL``
     - Built by
     - Check (``make check-handoff``)
     - Result, run 71
   * - GDS
     - ``LEVEL.gds``
     - ``final-LEVEL``
     - ``check-files-LEVEL``: one top cell of the level's name, extent
       within the DEF's die and covering it, and at the top four placements
       of a non-empty ``split_tree``
     - Pass. The extent is exactly the die at both levels, and the top places
       ``split_tree`` four times.
   * - LEF abstract
     - ``LEVEL.lef``
     - ``views-LEVEL``, SS session
     - ``check-files-LEVEL``: size, pin names, directions and layers against
       the final DEF
     - Pass, 130 pins of 174.366 x 150.66 um and 290 pins of
       390.744 x 325.35 um.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``views-LEVEL``, one session per corner
     - ``check-view-LEVEL-CORNER``: setup and hold slack through every port,
       each at zero delay from its clock, in the routed layout with its
       parasitics and in a wrapper around the view, within 5 ps
     - Pass at every corner. Worst difference 1.0, 0.6 and 0.5 ps in the
       partition and 1.2, 1.0 and 0.5 ps at the top (SS, TT, FF), over
       every port path of both levels.
   * - Clock latency
     - ``latency.txt``
     - ``views-LEVEL``
     - ``check-files-LEVEL``: a row per corner, minimum, mean and maximum in
       order
     - Pass. Figures in section 5.
   * - Netlist
     - ``LEVEL.v``
     - ``netlist-LEVEL``
     - ``check-netlist-LEVEL``: linked with the cell views, the top with the
       partition's abstract and SS view, every instance resolved
     - Pass, 47,127 instances in the partition and 13,240 at the top.
   * - SPEF
     - ``LEVEL.spef``
     - ``views-LEVEL``, SS session
     - ``check-netlist-LEVEL``: read on the netlist with every driver of a
       loaded net annotated
     - Pass, sign-off's SPEF. 36 and 24 drivers without a load have no
       parasitics.
   * - Source SDC
     - ``func.sdc``, ``fast.sdc``, ``functional.sdc``, ``shift.sdc``
     - copies of the level's constraints
     - ``check-netlist-LEVEL``: the three modes read on the netlist, with no
       warning but those of a later mode's new clocks and, at the top, the
       mode pins' constants reaching the partitions' timing views
     - Pass at both levels.
   * - Resolved SDC
     - ``MODE_CORNER.sdc`` for the modes ``func``, ``fast`` and ``shift``
       at SS, TT and FF, nine files
     - ``sdc-LEVEL``, one session per mode and corner (section 2.1)
     - ``check-sdc-LEVEL-MODE-CORNER``: read without the helper on the
       hand-off netlist and SPEF with no warning, SDC commands alone, and
       the same worst setup and hold slack, slack through every port and
       commands as the source constraints give in the same kind of session
     - Pass in all eighteen cases, with no difference in any slack
       (section 2.1).
   * - Budgets
     - ``budgets.rst``
     - copy of split_tree clock latency and budgets
     - Not checked.
     - \-
   * - Clock report
     - ``clock_report.rst`` (top only)
     - copy of the committed clock report
     - ``check-files-nzega_chn``: present and not empty
     - Pass. The hand-off carries the report of run 71.

Each check was also run on a faulty copy of its input, which it must fail.
The next table gives the result of each on the hand-off of run 71, from
``make check-handoff-bad`` in the release clone. Every check failed as it
must, as on the hand-offs of runs 30, 43, 50, 53 and 60.

===============================  =================================================
Faulty input                     Result
===============================  =================================================
Partition abstract without       Fails, ``link_valid`` is in the layout but not in
``link_valid``                   the abstract.
Partition GDS as the top's       Fails, the top cell is ``split_tree``.
Partition FF view against the    Fails, 252 port slacks differ by up to 214.4 ps.
SS layout
Partition SPEF without its       Fails, 100 loaded drivers are unannotated.
first 100 nets
Top netlist without the          Fails, the netlist does not link.
partition's abstract and view
Shift constraints on a clock     Fails on the warnings of the unknown clock.
that does not exist
Latency without its FF row       Fails, no row for FF.
Folder without the timing        Fails, fifteen files are missing, among them
views and netlist                the nine resolved constraint files.
Resolved top constraints (func,  Fails, the slack through ``ant0_valid`` and one
SS) with the ``ant0_valid``      command differ. Worst setup and hold are
budget 5 ps short                unchanged.
Resolved top constraints with    Fails, 97 port slacks and one command differ.
the ``hclk`` setup uncertainty
at 70 ps
Resolved top constraints with    Fails on the warning that port ``hselect`` is
``hsel`` named ``hselect`` once  not found.
Resolved top constraints that    Fails, the file is not plain SDC (``set`` is not
keep one budget in a variable    an SDC command). The timer alone reads it
                                 without complaint.
Top source constraints in place  Fails, the constraints source
of the resolved ones             ``functional.sdc``, which calls the helper.
Resolved top constraints         Fails, cannot run.
missing
===============================  =================================================

The netlists leave out the cells without signal pins (fill, taps and
decaps). The top's netlist instantiates ``split_tree`` four times without
defining it. The partition's netlist or its timing view supplies the module.

ASAP7 has one set of extraction rules, so every corner reads the same
parasitics and each level hands off one SPEF. It is sign-off's SS
extraction of the level once sign-off has run, and the flow's own
extraction from the SS view session before that. Extraction in separate
sessions is not bit-repeatable. The three corner sessions of the partition
have given coupling capacitances that differ in the fourth digit on a few
hundred lines, so a rebuild reproduces the SPEF to that precision only.

The source constraints need the sign-off command's SDC helper, so a chip
timer reads the resolved constraints of section 2.1 instead.

The timing views carry the clock tree inside them, from an ideal edge at the
clock pin with no driving cell, because the writer would otherwise count the
port's driving cell into every arc. Their clock-to-output arcs carry no
on-chip variation. The check applies the constraints' 5% early and late cell
derates to the view, as the level above does, and only then do the slacks
agree. A chip flow that times the block by its view must apply the same
derates to it. The views are written with the constraints of mode ``func``.
Their arcs do not depend on the period, so one set of views serves both
grades. The partition's views state its port budgets of ``func`` and of
``fast`` in comments at their head, and the top's flow takes those of the
mode that it is built in.

2.1 Resolved constraints
------------------------

Each level has the source constraints ``func.sdc``, ``fast.sdc`` and
``shift.sdc``. ``func.sdc`` and ``fast.sdc`` set the ``dsp_clk`` period
(888.9 and 833.3 ps) and, in the partition, the port budgets of their mode,
and then read ``functional.sdc``, which holds all that the two functional
modes share. ``functional.sdc`` and ``shift.sdc`` source the sign-off
command's SDC helper for ``at_mean_arrival``, which sets every port delay
against the mean clock arrival at the level's registers. The top's
functional constraints also take the mean ``dsp_clk`` arrival from the
helper's ``mean_clock_arrival`` to set the chip offset of section 5, and
stop with an error when the session names no corner. These figures exist
only in a session that holds the helper, the built tree and the
parasitics.

The resolved constraints carry the same figures as numbers, in one file per
mode and corner at each level (``func_SS.sdc`` to ``shift_FF.sdc``).
``make sdc-LEVEL`` writes each with ``write_sdc`` out of a session that
reads the final DEF, the hand-off SPEF, the corner's libraries (at the top
also the partition's abstract and timing view of that corner) and the source
constraints with the tree built, as sign-off reads them. A file holds SDC
commands alone, with no variable, expression or helper call. Every port
delay names its reference register's clock pin by ``-reference_pin``, and
every name is a port, a leaf cell, a leaf pin or a library cell of the
level's flat netlist. The files set the port drivers, the clock ports
included, so a flow that writes a timing view from them must first drop the
``set_driving_cell`` lines.

The reference register and the top's chip offset are measured anew in each
session, so they may differ between modes and corners at both levels. A
file is valid only with the hand-off netlist and SPEF it was resolved with.
The next table gives the chip offset in the top's resolved constraints of
modes ``func`` and ``fast`` on the hand-off of run 71, beside the offset of
the same run's sign-off sessions.

======  =======================  =======================  =================
Corner  Resolved, ``func`` (ps)  Resolved, ``fast`` (ps)  Sign-off (ps)
======  =======================  =======================  =================
SS      74.6                     74.6                     74.6
TT      77.8                     77.8                     77.8
FF      65.9                     65.9                     65.9
======  =======================  =======================  =================

The hand-off carries sign-off's SPEF, and its resolved constraints are
written with it, so they give the offset that sign-off gives. On run 30,
whose hand-off still carried the flow's own extraction, the top's mean
``dsp_clk`` arrival came out 4.6 to 6.0 ps earlier and the offset larger
by as much. A chip flow that times the block with parasitics of its own
must therefore resolve the constraints again from the source files.

``check-sdc-LEVEL-MODE-CORNER`` reads each file in a session of the hand-off
netlist, SPEF and the corner's libraries in which ``source`` fails, so the
file cannot load the helper. Every warning fails the check, such as a name
that matches nothing. The file is also run once in an interpreter that knows
only the SDC commands, which fails on a variable, an expression or a proc. A
second session with the same netlist, SPEF and libraries reads the source
constraints with the helper. Two sessions are needed because OpenSTA cannot
safely replace an input delay that has a reference pin. The resolved file
must give the same worst setup and hold slack, within 1 ps, and the same
slack through every port, also within 1 ps, because a changed budget on one
port seldom moves the worst slack. The commands that the timer holds are
written back from both sessions and must agree to the writer's rounding.

The next table gives the worst slack that the resolved constraints give on
the hand-off netlist and SPEF of run 71. ``make check-handoff`` passed
every case, and no worst slack or port slack differed from the source
constraints' by as much as 0.001 ps. In ``func`` and ``fast`` the worst
slacks are those of sign-off.

==============  ======  ======  ===============  ==============
Level           Mode    Corner  Setup (ps)       Hold (ps)
==============  ======  ======  ===============  ==============
``split_tree``  func    SS      +33.89           +19.27
``split_tree``  func    TT      +126.64          +12.74
``split_tree``  func    FF      +159.91          +7.97
``split_tree``  fast    SS      +12.51           +19.27
``split_tree``  fast    TT      +101.71          +12.74
``split_tree``  fast    FF      +133.65          +7.97
``split_tree``  shift   SS      +5,435.10        +21.82
``split_tree``  shift   TT      +5,584.03        +12.74
``split_tree``  shift   FF      +5,665.51        +8.08
``nzega_chn``   func    SS      +62.68           +21.78
``nzega_chn``   func    TT      +144.63          +14.68
``nzega_chn``   func    FF      +196.75          +9.30
``nzega_chn``   fast    SS      +7.08            +21.78
``nzega_chn``   fast    TT      +89.03           +14.68
``nzega_chn``   fast    FF      +141.15          +9.30
``nzega_chn``   shift   SS      +4,390.61        +27.81
``nzega_chn``   shift   TT      +4,555.00        +16.59
``nzega_chn``   shift   FF      +4,647.26        +9.30
==============  ======  ======  ===============  ==============

3. Outline and pins
===================

Both levels are rectangles with their origin at the lower left corner. The
next table gives the outlines as the abstracts state them.

==============  ====================  ===========  ==========================================
Level           Size                  Routing      Orientation in the die
==============  ====================  ===========  ==========================================
``nzega_chn``   390.744 x 325.35 um   M1 to M7     as placed by the chip
``split_tree``  174.366 x 150.66 um   M1 to M6     ``u_tree0``, ``u_tree1`` R0 (west column),
                                                   ``u_tree2``, ``u_tree3`` MY (east column)
==============  ====================  ===========  ==========================================

At the top, signal wires are routed up to M6 and the clock tree up to M7,
and M8 and M9 carry only the supply (section 4). The top's core stops one
row (0.27 um) short of its south and north edges, because the wells and
implants of the cells reach past their row. The GDS of run 71 spans exactly the die at
both levels (0 to 390.744 um by 0 to 325.35 um at the top), as
``make check-handoff`` finds, and no shape of the block lies outside its
abstract. The partition's
core lies 1.08 um inside its edge.

The top's signal pins are placed by edge as the next table gives, with the
spans of the pin centres in run 71. The pins are at least 0.096 um apart,
and their order along each edge is fixed by Nzega-CHN top-level floorplan,
section 5.

=====  ====================================  ======  ========================================
Edge   Span                                  Layer   Pins
=====  ====================================  ======  ========================================
South  x = 183.7 to 207.1 um, spine          M5      ``ant0_*`` to ``ant3_*``, ``dsp_clk``,
                                                     ``dsp_rst_n``
North  x = 200.4 to 204.5 um, spine          M5      ``chan_valid``, ``chan_id``, ``chan_i``,
                                                     ``chan_q``, ``chan_ready``
West   y = 157.7 to 168.2 um, mid-height     M4      ``hclk``, ``hresetn`` and every other
                                                     ``h*`` pin, ``scan_in``, ``scan_out``,
                                                     ``scan_en``, ``test_mode``
=====  ====================================  ======  ========================================

The partition's signal pins all lie on its east edge in R0, which faces the
spine in both columns. The antenna pins are in the southern third,
``dsp_clk`` and the link pins in the middle, and the configuration, status
and scan pins in the northern third, on M4 and M6.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. The
next table gives the supply pins of each level.

==============  ==============================================  ===================
Level           Supply pins                                     IR-drop share
==============  ==============================================  ===================
``nzega_chn``   180 bumps on M9, 90 ``VDD`` and 90 ``VSS``,     2.0 % from the bumps
                on a 24 um checkerboard centred on the spine,
                over an M8 and M9 mesh that carries only the
                supply
``split_tree``  ``VDD`` and ``VSS`` straps on M6, 29 shapes      1.0 % from its pins
                each, which the top's M7 straps land on
==============  ==============================================  ===================

The specification's static IR-drop limit is 3% per rail from the bumps to
every cell. The drops of the two levels add, because a partition's current
first crosses the top's grid to its M6 pins and then its own grid. The
partition's share is therefore 1.0% from its pins and the top's 2.0% from the
bumps. The chip must deliver the supply at the bumps with no drop of its own
counted against these shares.

A bump has no pad of its own. It is drawn as its supply pin on the three
2 um M9 straps of its own rail within its 16 um footprint, and sign-off's
drop analysis feeds it at 15 points on that metal, which the floorplan
writes to the block's bump list. A 16 um pad in M9 would cover the other
rail's straps beside it. The pitch, the footprint and the feed points are
the project's model of a bump and not a package's, so the chip's bump and
pad layers must be matched to them. The grid is derived in split_tree clock
latency and budgets, section 10.

Each level's sign-off measures its power on the sustained workload of its
testbench at SS in mode ``func``, with the bench's ``dsp_clk`` period of
0.888 ns, and adds 3 mW for each 64x256 SRAM and 1.5 mW for each other SRAM
on top of the SRAM's typical Liberty power. The top charges each partition
the sign-off power of the same run at its M6 pins, and the partitions' share
is counted in the top's SRAM power. Cell power is the total less the SRAMs,
that is, the standard cells and the clock tree. The next table gives the
power of release 1.2 (run 60) and release 1.3 (run 71) beside the goals
that the sign-off configuration sets, which are taken in ``func``.

==============  ==================  ===========  ===========  ===============
Level           Figure              Run 60       Run 71       Goal
==============  ==================  ===========  ===========  ===============
``split_tree``  total               61.7 mW      62.4 mW      \-
``split_tree``  SRAMs               37.8 mW      37.8 mW      \-
``split_tree``  cell power          23.9 mW      24.6 mW      at most 25.0 mW
``nzega_chn``   total               301.0 mW     303.8 mW     at most 307 mW
``nzega_chn``   SRAMs and           294.6 mW     297.5 mW     \-
                partitions
``nzega_chn``   cell power          6.40 mW      6.34 mW      at most 6.8 mW
==============  ==================  ===========  ===========  ===============

The partition's cells draw 0.7 mW more than in release 1.2, with the
threshold-voltage swaps that meet ``fast``, which raise its SLVT share
from 21.5% to 27.6%. The top of run 71 charged each partition its 62.37 mW
of the same run. Its own cells draw 0.06 mW less than in release 1.2,
with 2.4% of them SLVT after the swap to LVT twins (12.4% in release 1.2).
The releases take the power on the same workload, so the figures compare
directly. The SRAMs' share rests on their typical Liberty power and the
fixed figures, so every power figure is an estimate.

The next table gives the static drops of run 71, from each level's
analysis at its own sign-off power.

==============  =====================  =====================  ===========
Level           ``VDD``                ``VSS``                Share
==============  =====================  =====================  ===========
``split_tree``  0.79 % (4.95 mV)       0.89 % (5.63 mV)       1.0 %
``nzega_chn``   1.46 % (9.17 mV)       1.14 % (7.15 mV)       2.0 %
Sum             2.24 %                 2.03 %                 3.0 %
==============  =====================  =====================  ===========

Both levels meet their shares, and the sums meet the specification's 3%.
The drops rest on the SRAMs' typical Liberty power and the fixed figures
above, so they are estimates.

The sign-off command takes its activity from the bench, which runs at the
period of ``func``, so it measures neither power nor IR drop in the 1.2 GHz
grade. The block does the same work in each cycle in both grades, so its
dynamic power, the SRAMs' stated power included, grows by 888.9 / 833.3
(1.0667) and its leakage stays. On run 71's figures that gives the
project's estimate for the 1.2 GHz grade (Nzega-CHN release 1.3,
section 5): 66.4 mW for each partition, of which 26.2 mW in its cells,
and 323.6 mW for the block, of which 6.76 mW in the top's cells. Scaled by
each level's total power, the drops become 0.84% and 0.95% in the
partition and 1.55% and 1.21% at the top (``VDD`` and ``VSS``), so the
sums of 2.39% and 2.16% stay within 3%. The power goals are set for
``func`` only, and these figures are not measured.

5. Clocks
=========

The block has two clocks, which are asynchronous to each other, and the chip
must time them as unrelated clocks. Every crossing between them goes through
the four-phase handshake of the specification (section 4.6), whose data paths
are bounded by a maximum delay of one ``dsp_clk`` period with no hold check,
833.3 ps in ``fast``. No other timing exception crosses the clocks. The next
table gives the clocks and their uncertainties in each mode. Setup is signed
off at SS (0.63 V, 100 C), hold at SS and FF, both with 5% on-chip
variation.

===========  ==================  ========  ========  =========  ===========  ===========
Clock        Entry               ``func``  ``fast``  ``shift``  Setup        Hold
                                                                uncertainty  uncertainty
===========  ==================  ========  ========  =========  ===========  ===========
``dsp_clk``  south edge, middle  888.9 ps  833.3 ps  10 ns      27 ps        8 ps
``hclk``     west edge           2.5 ns    2.5 ns    10 ns      75 ps        8 ps
===========  ==================  ========  ========  =========  ===========  ===========

``dsp_clk`` enters on M5 and ``hclk`` on M4 among the AHB-Lite pins. The
chip's ``dsp_clk`` tree clocks the ADC interface and the demodulators at one
absolute time per corner after the edge at the block's ``dsp_clk`` pin,
which is the same in both grades. This chip edge is 595.0 ps at SS, and the
TT and FF figures scale it by the delay of one stage of a repeated clock
trunk (split_tree clock latency and budgets, section 2). The edge does not
move when the block's tree is rebuilt. The block's own insertion delay to
every flip-flop and SRAM clock pin must stay within 595 ps at SS, with skew
within 100 ps, in both grades.

Port delays count from the mean register arrival of the session that reads
the constraints. The top's constraints measure that mean and add the chip
offset, the chip edge less the mean, to the antenna and ``chan_ready``
inputs, and take it off the minimum delay of the channel outputs. No mean
is typed in. The next table gives the edge, the mean ``dsp_clk`` arrival
at the top's registers and the offset in the sign-off sessions of the top
of run 71. The sessions of ``func`` and ``fast`` measure the same mean,
because the tree is one for both grades.

======  ==============  ===========  ===========
Corner  Chip edge (ps)  Mean (ps)    Offset (ps)
======  ==============  ===========  ===========
SS      595.0           520.4        74.6
TT      439.4           361.6        77.8
FF      338.3           272.4        65.9
======  ==============  ===========  ===========

Flat timing reads the same constraints on the whole design, where the
partitions' registers raise the mean, so its offset is smaller by as much
and its edge lands at the same absolute time.

The constraints drive the clock pin with ``BUFx4_ASAP7_75t_R``. With that
driver the flow's clock report of run 71, on sign-off's extraction, gives
the latest sink at 586.4 ps at SS with the late derate (in ``u_tree1``) and
the earliest at 511.4 ps, where a partition's registers are counted at its
pin's late arrival plus its published latency. The top's own registers lie
at 546.9 to 564.5 ps, its SRAM clock pins at 524.5 to 567.6 ps, and the
four partition pins at 291.2 to 293.0 ps. The 75.0 ps between the earliest
and the latest sink hold the partition's whole published spread of
73.2 ps, so they are not the skew that the specification limits. The clock
report below gives that skew from the late arrivals. The views below leave
the driver out. On run 15 the driver accounted for about 33 ps at SS (the
top's latest register at 534.4 ps without it and 567.9 ps with it), so a
stronger chip driver makes the whole tree earlier by up to that much.

Sign-off's clocks check of the top passes on run 71 in all three modes, 24
of 24 items. The slowest clock transition is 28.8 ps at TT (at
``u_counters.gen_count[6].counter[29]``), against at most 60 ps. The
``dsp_clk`` port registers lie within 4.1 ps of their mean at SS, against
at most 44.4 ps in ``func`` and 41.7 ps in ``fast``, and the latest of them
is ``u_output.chan_valid``. The means in the table above come from the same
report.

Each level publishes its latency in ``latency.txt`` beside its abstract,
measured like its timing views from its own clock pin with no driving cell,
with the constraints' early and late derates. The minimum is the earliest
early arrival, the maximum the latest late arrival, and the mean that of
the registers' early and late arrivals. The partition's figures are taken
at a transition at its clock pin that covers the late rising transition
that the top delivers at its four ``dsp_clk`` pins. The published figure
is the slowest of the four in flat timing rounded up to the next whole
picosecond, and 1 ps more, because the top is then rebuilt against the
views (split_tree clock latency and budgets, section 6). The partition
publishes at 20, 15 and 12 ps, from the 18.7, 13.2 and 10.7 ps that the
top of run 42 delivered, and the partition of run 71 still publishes at
these transitions. The transition
stands beside the latency in the comment at the head of each timing view,
in the abstract's comment (SS figures) and in the ``transition_ps`` column
of ``latency.txt``. A top that delivers a slower transition clocks the
partition's registers later than published, by about 0.3 ps for each
picosecond. The next table gives the transition that the top delivers in
flat timing, the published transition and the partition's figures, from
its pin to every register and SRAM clock pin.

======  ================  ================  ============  ============  ============
Corner  Delivered         Published         Minimum (ps)  Maximum (ps)  Mean (ps)
        transition (ps)   transition (ps)
======  ================  ================  ============  ============  ============
SS      17.0 to 17.5      20.0              220.2         293.4         262.3
TT      12.1 to 12.5      15.0              164.1         219.0         195.4
FF      9.9 to 10.3       12.0              131.7         177.0         157.3
======  ================  ================  ============  ============  ============

The top's own ``latency.txt`` gives the top's figures, from the block's pin
to the top's own registers and SRAM clock pins, and the arrival at the four
partitions' ``dsp_clk`` pins. A partition's registers lie at the pin's
arrival plus the partition's latency. The top's ``latency.txt`` of run 71
gives 422.5 to 515.5 ps at SS, 288.1 to 360.8 ps at TT and 212.3 to
276.6 ps at FF.

Flat timing of both levels must match the partition's published minimum and
maximum within 20 ps in all four instances. The clock report gives that
match with insertion and skew per instance and per SRAM, and the delivered
transition beside the published one. It times modes ``func`` and ``shift``
and leaves out ``fast``, whose clocks differ from those of ``func`` only in
the period. On run 71 every instance lies within 1.8 ps of the published
figures at SS and 0.5 ps at FF, the latest sink is at 585.4 ps at SS
(``u_tree1``, a register of the merge FIFO), 9.6 ps inside the 595 ps
limit, and the skew over the whole design is 61.0 ps at SS and 69.8 ps at
FF, SRAM pins included. The flow's own report puts that sink at 586.4 ps.
The flow aims the latest sink 10 ps under the limit, a little more than the
quarter of a delay stage (about 9 ps) within which its ECO leaves a
partition branch untrimmed, so the sink may land up to that much past the
aim, as it did here by 1.4 ps.

``hclk`` clocks only the AHB-Lite logic in the spine and is not tied to the
chip's ``dsp_clk`` tree.

6. Port budgets
===============

Every input and output delay counts from the mean clock arrival of the port's
clock at the level's own registers, every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF. The next table
gives the top's budgets by interface, as the chip must meet them. They are
the same in ``func`` and ``fast``. The antenna and channel-stream delays
count from the chip's ``dsp_clk`` edge, which is the same in both grades,
and the AHB-Lite budget from the ``hclk`` mean (Nzega-CHN channelizer
specification, section 7). The offset is the chip offset of section 5,
which the constraints measure in each session. The resolved constraints of
section 2.1 carry it as a number.

==============  =======  =========  ===============  ================  ======================================
Ports           Clock    Direction  Max delay        Min delay         Note
==============  =======  =========  ===============  ================  ======================================
``ant*``        dsp_clk  in         445 ps + offset  0                 sample launched at the chip's edge
``chan_ready``  dsp_clk  in         355 ps + offset  0                 ready launched at the chip's edge,
                                                                       decides the transfer of its own
                                                                       cycle (section 8.2)
``chan_*``      dsp_clk  out        355 ps           minus the offset  output held until the chip's edge
``h*``          hclk     in, out    1.1 ns           0
``dsp_rst_n``   dsp_clk  in         0                \-                asynchronous, bounded by one
                                                                       ``dsp_clk`` period, no removal check
``scan_in*``    dsp_clk  in         250 ps           0                 idle in these modes
``scan_out*``   hclk     out        1.1 ns           0                 idle in these modes
==============  =======  =========  ===============  ================  ======================================

In mode ``shift`` both clocks run at 10 ns with one waveform from the tester,
``scan_en``, ``test_mode``, ``dsp_rst_n`` and ``hresetn`` are held at 1, and
every other port has 4,000 ps in and out (40% of the period) with a minimum
of 0. In every mode ``scan_in`` is timed on ``dsp_clk`` and ``scan_out`` on
``hclk``, the clocks of the flops behind them in the chain order of
section 9.

The partition's budgets face the top's registers, not the chip, and are
derived from the built top in split_tree clock latency and budgets,
sections 3 and 11. The next table repeats them for modes ``func`` and
``fast``. The shorter period of ``fast`` falls on the partition, because
the top's share of each path does not depend on it. Each maximum of
``fast`` is therefore that of ``func`` less 55 ps, or the top's derived
figure with 5 ps in hand where that is larger. ``scan_en`` keeps its
400 ps, because the top holds it constant, and the minima do not change,
because hold does not depend on the period. ``fast`` thus asks at least as
much of either level as ``func``. In ``shift`` every partition port has
4,000 ps in and out with a minimum of 0.

====================  =========  ===========  ===========  =========
Ports                 Direction  Max, func    Max, fast    Min delay
====================  =========  ===========  ===========  =========
``ant_*``             in         310 ps       265 ps       0
``rst_n``             in         560 ps       505 ps       0
``cfg_*`` inputs      in         505 ps       450 ps       0
``link_ready``        in         195 ps       185 ps       0
``scan_en``           in         400 ps       400 ps       0
``scan_in*``          in         510 ps       490 ps       0
``cfg_rdata*``        out        555 ps       500 ps       0
``link_*``            out        595 ps       580 ps       -20 ps
``stat_*``            out        625 ps       570 ps       0
``scan_out*``         out        570 ps       515 ps       -30 ps
====================  =========  ===========  ===========  =========

The budgets hold the top's launch, the spine path to the pin and the derate
of the top's trunk. The top registers each antenna beside the partition's
antenna pins, and the link and scan output minima lie below 0 because the
top's link FIFOs and scan flops take those outputs with a clock later than
the partition's mean.

The top is built against these budgets, not against the partition's real
timing. Every stage of its flow replaces the partition's port arcs by the
figures that the budgets of ``fast`` allow, the mode in which the top is
laid out, the maxima from placement on and the minima in the ECO, so a
partition that meets its budgets meets the top, and a later ECO of the
partition that keeps its sign-off keeps the chip's timing. Sign-off, flat
timing and the hand-off use the real views.

``make derive-budgets`` derives the budgets again by script from the routed
top, its sign-off parasitics and the partition's views, at SS and FF in
modes ``func`` and ``fast``, and compares each port group with the budgets
in force in that mode. A group fails when a derived maximum lies above its
budget or a derived minimum below it, in any instance at either corner, and
passes otherwise. Beside each verdict the table gives the unused margin of
each side (the budget maximum less the worst derived maximum, and the worst
derived minimum less the budget minimum) with the pin, instance and corner
of the worst figure. The budgets that the rule (5 ps of margin, rounded
outward to 5 ps, a positive minimum set to 0) would give are listed for
information and take no part in the verdict. A missing measurement or
corner, a line that is not understood or a pin without a path fails the
derivation. The derived figures are the same in both modes, since the
period cancels out of them. The next table gives the derivation on the
release top of run 71 in ps, the worst pin over the four instances and both
corners, with the unused margin of each side in each mode. Every group
passes in both modes.

================  ====  =======  ======  ======  ======  ======  =======  ======  ======
Ports             Dir.  Derived  Budget  Unused  Budget  Unused  Derived  Budget  Unused
                        max      max,    max,    max,    max,    min      min     min
                                 func    func    fast    fast
================  ====  =======  ======  ======  ======  ======  =======  ======  ======
``ant_*``         in    249.8    310     60.2    265     15.2    20.0     0       20.0
``rst_n``         in    350.7    560     209.3   505     154.3   72.9     0       72.9
``cfg_*`` inputs  in    379.8    505     125.2   450     70.2    23.9     0       23.9
``link_ready``    in    177.9    195     17.1    185     7.1     6.0      0       6.0
``scan_in*``      in    462.4    510     47.6    490     27.6    22.8     0       22.8
``scan_en``       in    no path  400     \-      400     \-      no path  0       \-
``cfg_rdata*``    out   408.9    555     146.1   500     91.1    76.0     0       76.0
``link_*``        out   493.7    595     101.3   580     86.3    25.6     -20     45.6
``stat_*``        out   336.6    625     288.4   570     233.4   64.3     0       64.3
``scan_out*``     out   371.1    570     198.9   515     143.9   29.2     -30     59.2
================  ====  =======  ======  ======  ======  ======  =======  ======  ======

The least unused margins are those of ``link_ready``, 6.0 ps on its minimum
(``u_tree2`` at FF) and 7.1 ps on its maximum in ``fast`` (``u_tree0`` at
SS). The antenna minimum, which left 3.1 ps on run 60, leaves 20.0 ps
(``u_tree1/ant_i[9]`` at FF).

Against these budgets sign-off's slack check of the partition of run 71
passes at every corner in all three modes, with setup at SS at +33.9 ps in
``func`` (``rst_n`` into its register) and +12.5 ps in ``fast`` (the
antenna valid register into a stage-1 sum register), and hold at +8.0 ps at
FF. The top's slack check of run 71 passes, with setup at SS at +62.7 ps in
``func`` and +7.1 ps in ``fast`` (``ant1_q[1]`` into its antenna register),
and hold at +9.3 ps at FF. The same check reads a minimum period from the
partition's timing view at each partition clock pin, and in ``fast`` at SS
that period lies 1.8 ps inside the 833.3 ps of ``dsp_clk``.

7. Resets
=========

Each clock domain has its own reset, listed in the next table.

=============  ===========  ===============================  ===========================================
Reset          Domain       Assertion                        Release
=============  ===========  ===============================  ===========================================
``dsp_rst_n``  ``dsp_clk``  Asynchronous                     Through a two-flop synchronizer and one
                                                             more register to the partitions and the top
                                                             pipeline. The first antenna sample that can
                                                             be accepted is the one at the port at the
                                                             fourth rising edge of ``dsp_clk`` after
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

* ``dsp_clk`` domain in reset: ``chan_valid`` and ``link_ready`` are low and
  no antenna sample is accepted. An AHB access to a ``dsp_clk`` resource ends
  with ERROR, and so does one that is pending when ``dsp_rst_n`` falls, unless
  its OKAY is given at the first ``hclk`` edge after the fall. STATUS bit 0
  reads 1 (Nzega-CHN interface, section 3, gives its edges). ID, SCRATCH and
  STATUS still answer. At release the select maps and counters are clear and
  every channel's phase restarts at zero.
* ``hclk`` domain in reset: the datapath keeps running with its tables. An
  access in flight is applied whole or not at all. The first access after
  release waits until the crossing is idle.

After a reset of the ``dsp_clk`` domain, software should read STATUS until
bit 0 is 0 before it accesses a ``dsp_clk`` resource, and must then follow
section 8.4.

8. Software interface
=====================

Software reaches the block's tables and counters through its AHB-Lite
subordinate. The rules below are those the chip's software and the
neighbouring blocks must keep.

8.1 AHB-Lite
------------

The block is an AHB-Lite subordinate on ``hclk`` with a 16-bit byte address
(``haddr[15:0]``). The interconnect connects ``hsel`` and ``hready`` as for
any subordinate. There are no ``HPROT``, ``HBURST`` or ``HMASTLOCK`` inputs,
so every beat of a burst is taken as a single transfer. Only word transfers at
word-aligned addresses are supported, and every other size, an unaligned
address or an unmapped address gets a two-cycle ERROR response.

Accesses to ``dsp_clk`` resources (counters, select maps, FREQ and TABLE)
cross to the ``dsp_clk`` domain and hold ``hreadyout`` low until they end. The
number of wait states depends on the two clocks' phases, the speed grade and
the datapath's reads of the frequency word RAM. Nzega-CHN interface, section 3
gives the least and most of each access in both grades, as
``make check-ahb-waits`` measures them in RTL simulation over 128 clock
phases. Most accesses take 6 to 9 wait states at 1.125 GHz and 6 to 8 at
1.2 GHz, and a FREQ access that meets 64 datapath reads takes up to 31 and
28. The simulation puts no delay on the crossing paths, which may add one
wait state, and is not run on the routed netlist. The register map is in
Nzega-CHN interface, section 3.

8.2 Antenna and channel streams
-------------------------------

Antenna k feeds partition ``u_treek``. Each antenna delivers 16-bit I/Q at
562.5 Msps in the 1.125 GHz grade and 600 Msps in the 1.2 GHz grade, with
``antk_valid`` high in every other cycle. There is no ready
signal, so the block never holds the ADC interface back. The first valid after
reset starts the slot schedule. A slot without a valid is processed as a zero
sample, and a valid between slots after a missed slot re-aligns the schedule
and restarts the stages (specification, section 3.6). Both events are counted
in SLIP[k], so the ADC interface should keep a strict every-other-cycle
pattern.

The channel stream carries one sample per cycle at most, 1.125 Gsps in all
in the 1.125 GHz grade and 1.2 Gsps in the 1.2 GHz grade, on a valid/ready
interface. A sample is transferred in every cycle in which ``chan_valid``
and ``chan_ready`` are both high. ``chan_ready`` is not registered at the
port. It decides the transfer of its own cycle inside the output stage,
where it is the last select into each register and clock-gate enable that
it steers, so it is timed as a one-cycle path from the port. The
demodulators may change it in any cycle, but it must be settled 355 ps after
the chip's ``dsp_clk`` edge (section 6). On run 71 its worst path keeps
+72.6 ps at SS in ``func`` and +17.0 ps in ``fast``. Samples of one channel
leave in order, and samples of different antennas may interleave.
While ``chan_ready`` is low the pipeline holds and the link FIFOs fill. After
that the partitions drop tagged samples and count them in DROP[p]. The
specification gives no number of cycles of backpressure that is lossless.

8.3 Channel plan
----------------

Software must keep the channel plan legal at every moment, including between
the writes that change it. A plan is legal when it uses at most 64 channels
and its enabled bins, summed over all four partitions, give at most one sample
per cycle, a bin of stage s counting 1/2\ :sup:`s` (specification,
section 3.9). Every legal plan is carried without loss while ``chan_ready`` is
high and while no backlog is left from backpressure (specification, section
3.9). The bins of a disabled channel count too, because their samples still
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
about 30 MHz (32 MHz in the 1.2 GHz grade) of the band centre or of a band
edge is attenuated by up to 6 dB. Channels that must keep their level are placed away from those
frequencies.

8.4 Table loading
-----------------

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

The block is full scan with mux-D scan flip-flops (ASAP7 SDFH), and every
clock gate has its SE pin driven by ``scan_en``. The first stages of the
reset synchronizers are not scanned, and no chain ends on a synchronizer's
first stage. The scan flip-flop shifts through an inverting output, so a
chain may invert its data. A chain passes between ``dsp_clk`` and ``hclk``
flip-flops only through a lockup latch.

The block has eight chains, each with its own ``scan_in[k]`` and
``scan_out[k]`` on the west edge. Each partition has eight chains of its own,
and top chain k runs through chain k of every partition before the top's own
segment. The next table gives the order of chain k, k = 0 to 7, in shift
order.

=====  ===============================================  ===========
Step   Cells                                            Clock
=====  ===============================================  ===========
1      ``scan_in[k]``, timed on ``dsp_clk``             ``dsp_clk``
2      chain k of ``u_tree0``, ``u_tree1``,             ``dsp_clk``
       ``u_tree2`` and ``u_tree3``, 1,309 or 1,310
       flops each
3      the top's ``dsp_clk`` flops                      ``dsp_clk``
4      one lockup latch                                 ``dsp_clk``
5      the top's ``hclk`` flops                         ``hclk``
6      ``scan_out[k]``, timed on ``hclk``               ``hclk``
=====  ===============================================  ===========

Each partition holds 10,477 flops in its chains, against 10,677 in
release 1.0. The next table gives the length of each chain in a partition
and through the whole block, and whether it inverts its data, from the scan
check of run 71. The chains of both levels were traced in full and shifted
their pattern after exactly the traced number of cycles. The block's eight
chains hold 43,847 flops in all, as in release 1.2.

=====  ===============  ==========  ===============  ==========
Chain  Partition flops  Inverting   Block flops      Inverting
=====  ===============  ==========  ===============  ==========
0      1,309            yes         5,478            no
1      1,310            no          5,482            no
2      1,309            yes         5,478            no
3      1,310            no          5,483            yes
4      1,310            no          5,482            no
5      1,309            yes         5,478            no
6      1,310            no          5,482            no
7      1,310            no          5,484            no
=====  ===============  ==========  ===============  ==========

Four flops of the reset synchronizers stay outside the chains:
``u_dsp_reset_sync.meta``, ``u_ahb.u_dsp_reset_sync.meta``,
``u_ahb.u_dsp_reset_sync.held`` and ``u_crossing.u_hclk_reset_sync.meta``.

In scan shift both clocks run at 100 MHz from the tester with one waveform,
with ``scan_en`` high. ``test_mode`` is held high for the whole scan test and
low in functional operation. It bypasses the ``dsp_clk`` reset synchronizer so
that the tester controls the reset. ``scan_en`` reaches its loads through a
buffer tree inside the block. The signed-off timing modes are ``func``,
``fast`` and ``shift``, so the capture cycle is not timed as a mode of its
own.

10. Known weaknesses and estimates
==================================

The next table lists what the chip team should know of the design's weak
points, found by tests, by the hand-off checks and by the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Weakness
     - Effect for the chip
     - Status
   * - The ``hclk`` end of the crossing raises a new request only after two
       low samples of the acknowledge. No simulation at the ports shows this
       rule, and a bench copy of the RTL without it passes the top
       testbench.
     - A one-cycle ``hresetn`` during an access is the case it protects. The
       ``dsp_clk`` end drops its acknowledge within one ``hclk`` period, so
       no port shows the rule.
     - Watched. ``make check-request`` binds a watch into the AHB end during
       the ``hclk_reset`` run, which pulses ``hresetn`` for one cycle during
       a read at 16 phases, and passes on run 71's RTL with 757 requests.
       ``make check-bad-request`` runs it on a copy without the rule, which
       fails on run 71's build, as it must. The sign-off bench cannot hold
       the watch, because it may not reach inside the design.
   * - Stage 1 passes flat only to 0.15 of its rate, and its two bins meet at
       the band centre and at the band edges at -6 dB.
     - A channel within about 30 MHz of the band centre or of a band edge is
       attenuated by up to 6 dB in every deeper bin (section 8.3).
     - Kept. It is the structure of the first stage. Not tested.
   * - The timing views' clock-to-output arcs carry no on-chip variation.
     - The chip must derate the views by 5% as the block's constraints do
       (section 2).
     - Shown by ``check-view-LEVEL-CORNER``, which passes with the
       derates at every corner of both levels on run 71.
   * - The timing view writer leaves out every path through the arc from a
       full adder's ``CON`` output to its ``SN`` output, which the ASAP7
       adders carry beside their input arcs.
     - A view is exact only where no port's worst path takes the arc. On
       run 50 the top's SS view gave ``chan_ready`` 8.9 ps more setup slack
       than the routed layout for that reason.
     - Avoided. The ECO of each level replaces the full adders on its port
       paths by gates of the same function with input arcs only, so the
       views of both levels hold every port path. On run 71 the partition's
       ECO replaced three, the top's found none, and the views match the
       layouts within 1.2 ps at every corner.
   * - The top's timing view leaves out exceptions with ``-to``, such as the
       bound on ``hresetn`` into the ``dsp_clk`` domain.
     - The view times those paths as single-cycle paths, which is tighter
       than the constraints.
     - Kept. The writer warns of it. The reset ports are not judged by the
       view check.
   * - The partition's latency is published at 20, 15 and 12 ps, from the
       edge that the top of run 42 delivered (section 5).
     - A top that delivers a slower transition at a partition pin clocks
       that partition's registers later than published, by about 0.3 ps
       for each picosecond.
     - Kept. The clock report fails a layout of either level whose top
       delivers a slower transition than published, until ``clock_pin.tcl``
       and the views are renewed. The clock report of run 71 passes, with
       the top delivering 17.0 to 17.5 ps at SS against the published
       20 ps.
   * - Extraction is not bit-repeatable between sessions.
     - A rebuild gives a SPEF whose coupling capacitances differ in the
       fourth digit.
     - Kept. Not seen on the layouts of run 30, where extracting both
       levels again gave sign-off's SPEFs equal to the first but for their
       write time, and the views' SPEFs equal byte for byte.
   * - The setup margins of the 1.2 GHz grade are small (section 11).
     - A chip flow that times the block with other parasitics or a weaker
       clock driver can take them away.
     - Kept. Signed off on run 86 with +12.1 ps in the partition, +1.9 ps
       at the top and +1.3 ps in flat timing, all at SS.
   * - The ID register's revision is 8'h01 in release 1.5, as in release
       1.4, because the top testbench expects that value.
     - Software cannot tell the repaired crossing of release 1.5 from that
       of release 1.4 by the ID register.
     - Kept.
   * - The mutants check keeps one survivor, the first stage of the AHB
       end's ``dsp_rst_n`` synchronizer stuck at 1.
     - None by reasoning: the view of the ``dsp_clk`` domain releases only
       after the crossing-open synchronizer, which never releases earlier
       than the stuck stage would, so no port shows the mutant.
     - Kept. Sign-off's mutants check passes with the survivor noted (run
       86).

The SRAMs (``fakeram7_64x256`` in the partition and ``fakeregfile_32x46``,
``fakeregfile_64x64``, ``fakeram7_64x28`` and ``fakeram7_256x32`` at the top)
have one typical timing view, which serves every corner, and the constraints
derate their arcs by 10% instead of 5%. Every timing figure of both levels
therefore rests on that view and is an estimate: the slacks, the published
latencies and the clock report, the timing views' arcs that pass through an
SRAM, and the flat timing. The IR drops and powers are estimates too, because
they add fixed figures to the SRAMs' typical Liberty power, and those of the
1.2 GHz grade are scaled from the figures at 1.125 GHz (section 4). The
outlines, pins, GDS, abstracts, netlists and parasitics do not depend on the
SRAM views.

11. Open items
==============

The following items are open. None of them fails a sign-off check, an
own check of ``make signoff`` or a hand-off check of run 71, and
``signoff/pending`` is empty.

* The setup margins of the 1.2 GHz grade are small. At SS in ``fast`` the
  partition's sign-off of run 86 leaves +12.1 ps (a stage-2 register into a
  half-band partial sum), the top's +1.9 ps (``ant0_i[4]`` into its
  antenna register) and flat timing +1.3 ps on the same antenna path. In
  ``func`` the same layouts keep +67.7 ps, +57.5 ps and +56.9 ps. On run
  71 the minimum period of the partition's timing view lay 1.8 ps inside
  833.3 ps, and the budgets of ``fast`` left ``link_ready`` 7.1 ps on its
  maximum and 6.0 ps on its minimum (section 6); on run 86 ``make
  derive-budgets`` leaves it 11.7 ps under its
  ``fast`` maximum and 21.1 ps over its minimum.
* The power and IR drop of the 1.2 GHz grade are estimates. The sign-off
  command measures power only in ``func``, on the bench's activity at its
  0.888 ns period, and the figures of section 4 for 1.2 GHz are scaled from
  it.
* The top's hold buffers take 5.11% of its standard-cell area (1,587
  cells), against 8% allowed and 3.50% in release 1.1. On run 56 most of
  them (883) padded the link data into the FIFO RAMs, whose 50 ps hold the
  link minimum of the budget pays for, where the partition's real
  clock-to-output paid before. The partition's take 3.31%.
* Sign-off's DRC runs its deck on a sample of windows, 58 of the
  partition's 288 and 264 of the top's 1,320, and found no violation in
  either level of run 71. The rest of the die was not checked. Markers in
  rules that stock blocks break too (26,882 in 11 rules in the partition
  and 101,245 in 14 rules at the top) are not judged, and the SRAMs are
  taken as their abstracts' pins.
* ASAP7 has no LVS deck. Sign-off's LVS traces the metal and vias of the GDS
  to the cells' pins and extracts no device, and at the top it traces the
  partitions and SRAMs to their pins only. On run 71 it found no short and
  no open at either level.
* On run 71 ``make equiv-routed`` ran beside the hand-off and reached the
  top before the top's netlist was written, so both top proofs failed as
  unable to run. Since release 1.4 it builds the hand-off netlists that it
  reads, and on run 80 all four proofs passed.
* ``make equiv-routed`` proves the routed netlists against references that
  the synthesis tool writes, the same tool that built the netlists, and the
  top's proofs run with the checker's glitch rule on clocks and resets off.
  Scan mode is not compared. Sign-off's own RTL check leaves the points
  that it does not decide (546 in the partition and 29 mixer sums at the
  top on run 71) to random runs, which ``make equiv-routed`` proves.
* The AHB-Lite wait states are measured in RTL simulation with no delay on
  the crossing paths, which by reasoning could add one wait state in the
  1.125 GHz grade, and not on the routed netlist. Two synchronizers resolving
  late in one access and FREQ accesses that meet fewer than 64 datapath
  reads are not measured.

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
``place.def``) until then. Where a routed level has a DEF but no netlist,
the netlist is written from the DEF into ``build/checks``. The simulations
run in four states from an unknown start, on the PDK's cell models without
timing, with every threshold flavour of the netlist mapped onto the RVT
model of the same cell. The macros run on their models in ``rtl/macros``.

12.1 Results
------------

``make check-own`` ran after the sign-off of both levels of run 71, within
``make signoff``, and every check passed. ``make derive-budgets`` and
``make equiv-routed`` ran after it on the same build, the latter twice.
The next table gives the results.

==================  ============================  ============================  ============================================
Check               Make target                   Script or bench               Result, run 71
==================  ============================  ============================  ============================================
Scan shift,         ``check-scan-split_tree``     ``scan_shift.py``             Pass. 8 chains, 10,477 flops, lengths 1,309
partition                                                                       to 1,310, every chain traced.
Scan shift, top     ``check-scan-nzega_chn``      ``scan_shift.py``             Pass. 8 chains, 43,847 flops, lengths 5,478
                                                                                to 5,484, every chain traced.
Unknown control     ``check-xstate-split_tree``   ``xstate_split_tree_tb.sv``   Pass on the RTL and on the routed netlist,
outputs, partition                                                              5,018 cycles each.
Unknown control     ``check-xstate-nzega_chn``    ``xstate_nzega_chn_tb.sv``    Pass on the RTL and on the routed netlists,
outputs, top                                                                    9,219 clock edges each.
Link-to-output      ``check-latency``             ``latency_nzega_chn_tb.sv``   Pass. Worst 8 cycles over 962 link words,
latency                                                                         limit 12.
Request rule        ``check-request``             ``request_watch_nzega_chn``   Pass. 757 requests raised, each after two
                                                  with the top bench            low acknowledge samples.
AHB-Lite wait       ``check-ahb-waits``           ``ahb_wait_nzega_chn_tb.sv``  Pass. All 84 figures of both grades as
states                                                                          committed, 70,400 accesses at 128 phases
                                                                                each.
Hold buffer area,   ``check-targets-split_tree``  ``targets.tcl``               Pass. 3.31 % of cell area, limit 10 %.
partition
Hold buffer area,   ``check-targets-nzega_chn``   ``targets.tcl``               Pass. 5.11 % of cell area, limit 8 %.
top
SLVT share,         ``check-targets-split_tree``  ``targets.tcl``               Pass. 27.6 % of cells, limit 32 %.
partition
SLVT share, top     ``check-targets-nzega_chn``   ``targets.tcl``               Pass. 2.4 % of cells, limit 32 %.
Utilization,        ``check-targets-split_tree``  ``targets.tcl``               Pass. 53.8 % of the core less SRAMs and
partition                                                                       halos, 67.3 % with the SRAMs, target 54 %.
Utilization, top    ``check-targets-nzega_chn``   ``targets.tcl``               Reported only. 13.9 % of the core less
                                                                                SRAMs and halos, 85.3 % with the SRAMs.
                                                                                The top has no target.
Flat timing         ``check-flat``                ``flat_timing.tcl``           Pass in all three modes at SS and FF, setup
                                                                                +62.6 ps in ``func`` and +7.0 ps in
                                                                                ``fast`` at SS, hold +8.0 ps at FF (next
                                                                                table).
Clock report        ``clock-report``,             ``clock_report.tcl``          Pass, latest sink 585.4 ps at SS, skew 61.0
                    ``check-clocks``                                            and 69.8 ps at SS and FF, match within
                                                                                1.8 ps.
Partition budgets   ``derive-budgets``            ``derive_budgets.tcl``        Pass in ``func`` and ``fast``, every group
                                                                                (section 6).
Routed              ``equiv-routed``              two proofs per level          Fail on the first run, which reached the top
equivalence                                                                     before its netlist was written: the top's
                                                                                proofs could not run and the partition's
                                                                                passed (section 11). Pass when run again on
                                                                                the same build, 2,383 and 23,337 points in
                                                                                the partition and 1,078 and 4,976 at the
                                                                                top, none undecided.
==================  ============================  ============================  ============================================

The next table gives the worst slack of flat timing of run 71 in each mode
and corner. Every run left 168 drivers without parasitics, all of them
without a load, and none partly annotated.

======  ======  ==============  ==============  ==========  ======
Mode    Corner  Setup WNS (ps)  Setup TNS (ps)  Hold (ps)   Result
======  ======  ==============  ==============  ==========  ======
func    SS      +62.6           0.0             +19.3       Pass
func    FF      +195.3          0.0             +8.0        Pass
fast    SS      +7.0            0.0             +19.3       Pass
fast    FF      +139.7          0.0             +8.0        Pass
shift   SS      +4,165.4        0.0             +19.3       Pass
shift   FF      +4,523.9        0.0             +8.0        Pass
======  ======  ==============  ==============  ==========  ======

The worst setup path in ``func`` and ``fast`` runs from the port
``ant1_q[1]`` into its antenna register at SS and from ``ant1_i[9]`` into
its register at FF, as in the top's own sign-off. In ``shift`` it runs from
a lockup latch into an ``hclk`` flop of the AHB end. The worst hold path
lies in ``u_tree1`` in every mode and corner, from the link register bit
``u_merge.link_data[32]`` into the scan input of a select-map entry.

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

**AHB-Lite wait states.** A bench of the project's own drives the top RTL
with ``dsp_clk`` at 888.9 and 833.3 ps against ``hclk`` at 2.5 ns, with
``dsp_clk`` placed at 128 phases of its period, and measures the least and
most ``hclk`` wait states of every kind of access to a ``dsp_clk``
resource: counters, select maps, FREQ with and without meeting 64 datapath
reads of the frequency word RAM, TABLE, and refused and unmapped accesses,
each after idle, back to back and in the next cycle. The 84 figures must
equal those committed beside the bench, which the interface description
tabulates (Nzega-CHN interface, section 3). A missing figure, a time-out or
a bench failure fails the check.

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
read once for each instance under its path. Each of the modes ``func``,
``fast`` and ``shift`` is timed at SS and at FF, each in a session of its own,
with the top's constraints and the built tree. The top's constraints derate
only the spine's SRAMs, so every session then reads
``constraints/nzega_chn/flat_macros.sdc``, which gives every SRAM type, the
partitions' 64x256 included, 10% each way for its typical-only view. Each run
measures that derate on the clock-to-output arc of each SRAM type's worst
path, late and early, and fails below 10%. A run passes with setup and hold
slack of 0 or more and every driver annotated, except tie cells and outputs
that drive nothing, which are counted by kind. Any other driver without
parasitics fails the run. Each run writes the worst setup and hold path with
its start and end points (``build/checks/flat/flat_timing.txt``). The netlists
are the routed ones, and the parasitics those that sign-off writes for each
level, or the layout's own last extraction where sign-off has not run.

**Clock report.** In flat sessions like those of flat timing, in modes
``func`` and ``shift`` at SS and FF and in mode ``func`` at TT, the
``dsp_clk`` arrival at every flop and SRAM clock pin is read with the
constraints' derates. The insertion delay is the latest late arrival, at most
595 ps, and the skew is the spread of the late arrivals, at most 100 ps,
judged for each partition instance, for the spine and for the whole design
with the SRAM pins included. The SRAM pins are every pin that an SRAM's
Liberty marks as a clock, the write clocks of the register files included, and
their count must equal the count of such pins in the Liberty of every SRAM
instance. Every SRAM clock pin is listed by instance. For each instance, the
earliest early and the latest late arrival, counted from the arrival at the
instance's ``dsp_clk`` pin, must lie within 20 ps of the minimum and maximum
that the partition's timing view of that corner publishes, and ``latency.txt``
must give the same figures as the view. The late rising transition at each
instance's ``dsp_clk`` pin must not exceed the transition at which the view's
latency was taken, and the view, ``latency.txt`` and
``flow/split_tree/clock_pin.tcl`` must state the same transition. The ``hclk``
insertion and skew are reported without a limit. A register clock pin that no
clock reaches, an SRAM clock pin without a ``dsp_clk`` arrival or a view
without its latency line or transition fails the run. Mode ``fast`` is not
timed, because its clocks and derates are those of ``func`` and only the
period differs. ``make clock-report`` writes the committed clock report in
``runs/`` and fails when any check does. The report names its inputs by the
SHA-256 of their text without the lines that hold only a write time or a tool
version, so the same layouts give the same report byte for byte. Because the
top's layout stages take the partition's views as inputs, new views make
``make clock-report`` rebuild the top first. To judge the existing top, hold
its final DEF with ``-o build/nzega_chn/final.def``, given both as an option
and in ``MAKEFLAGS``, which passes it to the inner make.

12.3 Bad inputs
---------------

The next table gives the faulty input of each check in ``check-bad-inputs``,
which runs ``check-bad-clocks``, ``check-bad-budgets``, ``check-bad-equiv``,
``check-bad-request`` and ``check-bad-ahb-waits`` too, and the result seen
on the build of run 71. At commit 9e8b87d the target failed in
``check-bad-clocks`` on a count of its own, after flat timing and the clock
report had failed on the missing parasitics as they must, and ran no
further (section 11). Commit 8dde7b2 corrects the count, and
``make check-bad-inputs`` run again at that commit on the same build
passed, that is, every faulty input failed its check as it must. The table
gives that second run, whose results on the inputs that the first run
reached are the same. The last two rows were added in release 1.5 and give
the results seen on run 86's build.

=====================  ==================================================  ==========================================
Check                  Bad input                                           Result seen on run 71's build
=====================  ==================================================  ==========================================
Bump list              The floorplan's bump list with one feed point       Fail. The list differs from the one that
                       moved by 100 um                                     the floorplan wrote.
Scan shift             Copy of the partition netlist with one chain link   Fail. 4 faults, 9,167 flops in traced
                       cut                                                 chains, and the cut chain's output never
                                                                           repeats its input.
Unknown outputs,       RTL copy of the merge FIFO without the reset of     Fail. A control output unknown in 4,999
partition              its count                                           of 5,018 cycles.
Unknown outputs, top   RTL copy of the link FIFO without the reset of its  Fail. A control output unknown in 6,778
                       write pointer                                       of 9,219 clock edges.
Link-to-output         RTL copy of the link FIFO that shows a word only    Fail. Worst 72 cycles, 863 of 958 words
latency                once it holds two                                   over 12 cycles.
Request rule           RTL copy of the AHB end that raises a request       Fail. Requests raised after one low
                       after one low acknowledge sample                    acknowledge sample.
AHB-Lite wait states   The committed figures with the most wait states of  Fail on that figure alone, 8 measured
                       a back-to-back SELECT read at 1.2 GHz raised by     against 9 expected.
                       one
Targets                Copies of the partition's database with every cell  Fail each: SLVT 100 %, hold buffers
                       on SLVT, with buffers, inverters and full adders    23.15 %, utilization 73.2 %.
                       named as hold buffers, and with the upper half of
                       the rows taken away
Flat timing, clock     Parasitics files missing                            Fail, cannot run, in every mode and
report                                                                     corner.
Flat timing, clock     The placed levels, whose clock has no tree yet,     Fail on the figures in every mode and
report                 with placement estimates of their parasitics        corner, and on insertion and skew.
Flat timing            The top's parasitics cut to their first half        Fail in every mode and corner, 6,825
                                                                           loaded drivers without parasitics.
Clock report           Views and ``latency.txt`` whose published latency   Fail on the latency match of every
                       is 30 ps early, as if the partition had been        instance in every mode and corner, off by
                       rebuilt with a deeper tree and its views kept       28.8 to 29.6 ps.
Clock report           Views and ``latency.txt`` that state a clock pin    Fail on the transition of every instance
                       transition of 5 ps at every corner                  in every mode and corner (17.5, 12.5 and
                                                                           10.3 ps at worst over 5 ps), and on the
                                                                           views against the settings.
Budgets                The partition's FF view missing, the top's          Fail on each: cannot run, cannot measure
                       constraints with every path through one partition   ``u_tree2/link_ready``, and 7,288 loaded
                       pin cut, the top's parasitics cut to their first    drivers without parasitics.
                       half
Budget verdict         The budgets in force with the antenna maximum set   Fail on ``ant_*`` only, 5.8 ps beyond the
                       about 5 ps inside the derived figure (and, as a     budget. The copy with it 0.2 ps outside
                       pass case, just outside it)                         passes every group.
Routed equivalence     Copy of the partition's routed netlist with its     Fail, both proofs, with a difference found
                       first XOR2 made an XNOR2                            (at ``stat_drop[1]``).
Clock report           The top's netlist with the write clock of one       Fail in every mode and corner, 35 SRAM
                       register file tied low                              clock pins on ``dsp_clk`` against 36 in
                                                                           the SRAMs' Liberty (run 86).
Flat timing            An empty SRAM derate file, which leaves the top's   Fail in every mode and corner on
                       constraints alone                                   ``fakeram7_64x256`` at 1.050 late and
                                                                           0.950 early (run 86).
=====================  ==================================================  ==========================================

12.4 Not yet checked
--------------------

Flat timing runs only at SS and FF, and the clock report adds mode
``func`` at TT and leaves out mode ``fast``. Their figures rest on the
typical-only SRAM views, so they are estimates. Flat timing takes
sign-off's parasitics where a sign-off folder exists. Nothing checks that
those parasitics, or the views that the clock report's latency match
reads, were written from the same partition layout as the netlist that flat
timing reads. A mismatch shows only as loaded drivers without parasitics.
On runs 30, 43, 50, 53, 60 and 71 all three come from the same run. Every
loaded driver is annotated on each, and flat timing of run 71 leaves only
168 drivers without a load unannotated. The clock report of run 71 passes
on the same inputs. The power and IR drop of the 1.2 GHz grade are not
measured (section 4).

13. Spare cells and metal-only changes
======================================

Both levels carry groups of spare cells in their base layers, so that a
later change of function can be made by metal and vias alone. The base
layers, the rules of such a change and the revision field of the ID
register are given in the specification, section 8. The groups, their mix
and their regions are given in the top-level floorplan document, section 12.
The spares are in the hand-off GDS, DEF and netlists of both levels. They
do not change the abstracts, the timing views or the constraints, and the
spare flops' clock pins are counted in the published latency and the clock
report.

The spare flops sit in the scan chains, so the chain lengths of section 9
include them. Their data inputs are tied low, so they shift like any other
flop and capture 0. The routed proofs set the idle spare flops aside and
name them (section 12).

A later release made by a metal-only change is judged in two ways. The
sign-off command judges its layout as it judges any layout, and its routing
and LVS checks read the new metal over the whole die. The project's own
comparison, ``make check-base BASE_BUILD=folder``, compares every base
layer of each level's final GDS by XOR, and the DEF instance list, with the
base build in that folder, and fails on any difference. On the release run
of the present base (run 86) it found no difference at either level against
run 85, a second layout of the same inputs (Nzega-CHN release 1.5, section
7). A
change is planned against the setup and hold margins of the units that the
spares serve, which the release record gives per level, unit and grade. A
change that a grade's margin cannot carry needs a new base.
