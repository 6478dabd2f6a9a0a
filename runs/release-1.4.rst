.. ==========================================================================
.. release-1.4.rst
.. Spare cells in the base of both levels, runs 72 to 81
.. ==========================================================================

==============================================================
Nzega-CHN release 1.4: spare cells in the base, runs 72 to 81
==============================================================

Release 1.4 is closed on run 80, the clean run of commit dc3db12 from a
fresh clone beside the locked files. Both levels pass sign-off in
``func``, ``fast`` and ``shift``, the lock counted, every own check of
``make signoff`` passes, flat timing in all three modes included, and so
do the hand-off, its checks and bad inputs, every bad input of the own
checks, the budget derivation and the routed proofs in the same clone
(section 8). The base comparison passes against run 81, a second layout
run of the same commit (section 9). What stays open is listed in
section 12. Every figure rests on the typical-only SRAM timing views, so
timing, power and IR figures are estimates.

1. Spare plan
=============

Both levels carry groups of spare cells in their base layers, so that a
later change of function can be made by metal and vias alone. The mix,
regions and pitch are given in the top-level floorplan document, section 12,
and the rules of a metal-only change in the specification, section 8. Each
group holds a scan flop, two inverters, a buffer, NAND2, NOR2, XOR2, AOI22,
OAI22, two hold buffers and a tie-low and a tie-high cell, all RVT. Groups
beside SRAM write ports hold two more hold buffers. The flow places the
groups in the floorplan stage (``flow/common/spares.tcl``) and checks at
every later stage that each spare keeps its master, origin and orientation.
The revision field of the ID register now comes from eight kept tie cells
behind the ``tie_field`` wrapper, with its value unchanged.

The next table gives the planned amounts, from the floorplan stage.

==============  ======  ===========  ==========  ============================
Level           Groups  Spare cells  Spare area  Groups with two more hold
                                                 buffers
==============  ======  ===========  ==========  ============================
``split_tree``  18      242          25.14 um2   4 (SRAM pin channel and the
                                                 last column's face)
``nzega_chn``   31      415          43.19 um2   6 (both link FIFO pairs and
                                                 the phase RAM)
==============  ======  ===========  ==========  ============================

2. Partition, runs 72 and 73
============================

Run 72 placed the 18 groups with their flops on the clock net while the
tree was built. The 18 more sinks (10,495 against 10,477) gave the tree one
more level, 917 buffers against 870, and the published latency went from
220.2 to 293.4 ps to 238.9 to 315.1 ps at SS. With the top's trunk of
release 1.3 that would have put the latest sink about 22 ps later, over the
specification's 595 ps. The spare flops now stay off the clock while the
tree is built and then join the nearest free-running leaf of their own
clock (run 73). The tree is again seven levels deep (910 buffers) and the
published latency is 210.8 to 299.6 ps. Its latest sinks are the stage 5
write registers beside the SRAM pin channel, 301.8 ps at SS against 295.3
ps for release 1.3's latest, a merge register.

The spares take 25.14 um2 of the 31 um2 that release 1.3 left under 54 %.
Hold repair placed 3,275 buffers (198.0 um2) against 3,532 in release 1.3,
so the partition's utilization stayed at 53.8 % (7,867 of 14,626 um2)
with the spares counted. The dev sign-off of run 73 passed every check,
with 24.12 mW of cell power against 24.59 mW in release 1.3.

3. Top, runs 73 and 74
======================

The top's 31 groups lie in the spine. Four groups at the AHB-Lite pins'
height have ``hclk`` flops, the rest ``dsp_clk`` flops. In run 73 the ECO's
third and last round trimmed the partition branch of the clock by 13.6 ps
and was followed by no extraction, so the flow's own timing ended at
-0.3 ps setup (an antenna register in ``fast``) and -0.1 ps hold (into
``u_tree2/link_ready``). Sign-off's extraction read +0.4 ps and +10.5 ps.
The ECO now runs four rounds, of which only the first three may trim the
clock, so every trim is measured and repaired before the end (run 74).
Run 74 ended at +0.2 ps setup and +5.6 ps hold in the flow, and at
+2.5 ps and +11.3 ps in sign-off.

==========  =========================================  ================  ===============
Run         Flow                                       Setup, ``fast``   Hold, FF
==========  =========================================  ================  ===============
73          three ECO rounds, a clock trim in the      -0.3 ps (flow),   -0.1 ps (flow),
            last                                       +0.4 ps (sign-    +10.5 ps (sign-
                                                       off)              off)
74          four ECO rounds, the last without a trim   +0.2 ps (flow),   +5.6 ps (flow),
                                                       +2.5 ps (sign-    +11.3 ps (sign-
                                                       off)              off)
==========  =========================================  ================  ===============

The top's setup margin in ``fast`` fell from +7.1 to +2.5 ps. Its worst
path is again an antenna input into its register, whose input buffer and
wire up the spine are set by the flow's repair.

4. Run 75, the first release run
================================

Run 75 is the clean run of commit 6c77006 in a fresh clone beside the
locked files: ``make signoff THREADS=8 TOP_SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` from an empty build folder, 35 min 38 s in all.
An earlier start of the same run stopped with its machine before its
records were kept; its figures are not used here. Both levels passed the
sign-off command, the lock counted (28 checks in the partition, 29 at the
top), with the top at +2.5 ps setup in ``fast`` at SS and +11.3 ps hold at
FF. Every own check passed but flat timing, which missed in mode ``fast``
at SS by 2.3 ps (9.4 ps in all) on the channel outputs, ``chan_i[16]``
worst, then ``chan_i[11]``, ``chan_i[13]`` and ``chan_i[10]``. The
hand-off, the routed proofs, the budgets, the bad inputs and the base
comparison were not run on it.

The channel outputs are launched by ``u_output`` on the spine. Flat timing
counts them from a partition register, the one nearest the whole chip's
mean arrival, and the top's sign-off from a top register, which shares
more of the clock path with the output stage and so gets more common path
pessimism back: the top's sign-off read +38.1 ps of setup on
``chan_i[16]``. The path carried four hold buffers (about 232 ps at SS),
two of them RVT ``HB3xp67`` cells placed by the ECO's later hold rounds.
The worst path, from the flat check's excerpt of run 75:

::

   Worst setup path
   Startpoint: u_output.chan_i[16]$_DFF_P_
               (rising edge-triggered flip-flop clocked by dsp_clk)
   Endpoint: chan_i[16] (output port clocked by dsp_clk)
   Path Group: dsp_clk
   Path Type: max
   
    Delay   Time   Description
   -------------------------------------------------------
      0.0    0.0   clock dsp_clk (rise edge)
      0.0    0.0   clock source latency
     23.6   23.6 ^ dsp_clk (in)
     45.5   69.2 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_R)
     55.0  124.2 ^ clock_delay_common_01398/Y (BUFx4_ASAP7_75t_R)
     48.0  172.2 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_R)
     45.5  217.7 ^ clock_spine_root/Y (BUFx5_ASAP7_75t_R)
     52.6  270.3 ^ clkbuf_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
     73.0  343.3 ^ clkbuf_1_0_0_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
     63.2  406.5 ^ clkbuf_2_1_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
     39.7  446.2 ^ clkbuf_3_4__f_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
     40.9  487.1 ^ clkbuf_leaf_9_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
     30.1  517.2 ^ u_output.u_output_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
     32.1  549.3 ^ clkbuf_leaf_1__02516_/Y (BUFx6f_ASAP7_75t_R)
      0.6  550.0 ^ u_output.chan_i[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     97.5  647.5 ^ u_output.chan_i[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     26.2  673.7 v _10885_/Y (INVx1_ASAP7_75t_R)
     60.3  734.0 v output206/Y (HB2xp67_ASAP7_75t_R)
     84.2  818.2 v hold3704/Y (HB3xp67_ASAP7_75t_R)
     87.2  905.3 v hold1900/Y (HB3xp67_ASAP7_75t_R)
     24.3  929.7 v hold2703/Y (HB1xp67_ASAP7_75t_SL)
     36.6  966.3 v hold1901/Y (BUFx2_ASAP7_75t_SL)
      0.8  967.1 v chan_i[16] (out)
           967.1   data arrival time
   
    833.3  833.3   clock dsp_clk (rise edge)
      0.0  833.3   clock source latency
     20.8  854.1 ^ dsp_clk (in)
     39.9  893.9 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_R)
     49.0  943.0 ^ clock_delay_common_01398/Y (BUFx4_ASAP7_75t_R)
     41.9  984.9 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_R)
     39.8 1024.7 ^ clock_partition_root/Y (BUFx10_ASAP7_75t_R)
     57.0 1081.7 ^ clock_south_1/Y (BUFx24_ASAP7_75t_R)
     26.6 1108.3 ^ u_tree0/clock_port_buffer6851/Y (BUFx12_ASAP7_75t_L)
     35.4 1143.8 ^ u_tree0/clkbuf_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
     32.3 1176.1 ^ u_tree0/clkbuf_2_2_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
     34.6 1210.7 ^ u_tree0/clkbuf_3_3_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
     35.6 1246.2 ^ u_tree0/clkbuf_4_7__f_dsp_clk/Y (BUFx12_ASAP7_75t_L)
     46.8 1293.0 ^ u_tree0/clkbuf_leaf_35_dsp_clk/Y (BUFx12_ASAP7_75t_L)
     33.0 1326.0 ^ u_tree0/u_select.g_entry[117].u_entry_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      0.1 1326.2 ^ u_tree0/u_select.g_entry[117].value[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    -27.0 1299.2   clock uncertainty
     20.6 1319.8   clock reconvergence pessimism
   -355.0  964.8   output external delay
           964.8   data required time
   -------------------------------------------------------
           964.8   data required time
          -967.1   data arrival time
   -------------------------------------------------------
            -2.3   slack (VIOLATED)

5. Runs 76 to 79: channel outputs, partition pin hold and latency
=================================================================

Each of the following runs is a clean run of one commit from a fresh clone
beside the locked files, with ``make signoff THREADS=8 TOP_SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``; runs 77 and 79 built only the layouts
(``make nzega_chn THREADS=8``) of the commits of runs 76 and 78 in a
second clone, for the base comparison.

Run 76 (commit 683cd48). The top's ECO now adds, in its own sessions, a
second setup budget of the channel outputs from each partition's clock
pin: 355 ps less 0.95 times the partition's published mean latency at SS
(103.1 ps), which stands for a partition register at the mean at the early
derate (split_tree clock latency and budgets, section 2). Setup repair,
hold repair and the threshold voltage recovery keep to the tighter of the
two budgets; sign-off reads the constraints alone. Both levels passed
sign-off, the top at +5.4 ps setup in ``fast`` at SS and +6.8 ps hold at
FF, and every own check passed, flat timing in ``fast`` at SS at +4.5 ps.
``make handoff``, ``make check-handoff``, ``make check-handoff-bad``,
``make check-bad-inputs`` and ``make equiv-routed`` passed in the same
clone, and ``make check-base`` passed against run 77. ``make
derive-budgets`` failed in both modes:

::

   func: FAIL link_ready in: max 164.4 ps at u_tree1/link_ready SS against 195 ps, 30.6 ps unused; min -0.4 ps at u_tree2/link_ready FF against 0 ps, 0.4 ps beyond the budget, below it at u_tree2 FF
   fast: FAIL link_ready in: max 164.4 ps at u_tree1/link_ready SS against 185 ps, 20.6 ps unused; min -0.4 ps at u_tree2/link_ready FF against 0 ps, 0.4 ps beyond the budget, below it at u_tree2 FF

The ECO times each partition pin against its budget with an allowance for
the common clock path credit that the timer gives and the derivation does
not. The hold checks shared the setup checks' allowance of 10 ps at FF,
while ``u_tree2/link_ready`` got about 10.5 ps of credit, so the ECO read
its hold as met. Run 78 (commit a4b1573) gives the hold checks an
allowance of their own, 13 ps at FF; a development build of that commit
read the pin at +9.8 ps in ``make derive-budgets``. Run 78 passed sign-off
at both levels (top +3.7 ps setup in ``fast`` at SS, +11.3 ps hold at FF)
and every own check, and ``make check-base`` passed against run 79. Its
hand-off and the other checks were not run, because of the next finding.

The top's flow forecasts its latest clock sink as each partition pin's
arrival plus the partition's published latency. On runs 76 and 78 the
forecast was 584.1 and 584.2 ps, and the clock report 586.5 and 586.6 ps,
2.4 ps apart, over the 2 ps that release 1.3 holds. The partition's views
took their parasitics from the router's own extraction, which put the
partition's latest register at 299.6 ps at SS, and with sign-off's
parasitics the same register reads 302.7 ps (run 78's layout, read both
ways in one session). The views now take sign-off's extractor, as the ECO
stages do, and publish 211.4 to 302.7 ps at SS. A development build of
that commit forecast 587.2 ps against a clock report of 586.4 ps, and its
flat timing, budgets and clock report passed. That commit is the release
run, run 80.

6. Release run 80
=================

Run 80 is the clean run of commit dc3db12 in a fresh clone beside the
locked files: ``make signoff THREADS=8 TOP_SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` from an empty build folder, 52 min 22 s in all,
the margin table and the resolved constraints that it reads included.
Both levels passed the sign-off command, the lock counted:

::

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's layout is that of runs 75 to 79: its flow is unchanged, and
only its views now take sign-off's extraction. The top was synthesized
again against the partition's new SS view (9,651 cells against 9,748) and
laid out again. The next table compares run 80 with release 1.3 and with
run 75, from sign-off unless named.

=========================================  ==================  ==================  ==================  ===========================
Figure                                     Release 1.3 (71)    Run 75              Run 80              Goal
=========================================  ==================  ==================  ==================  ===========================
Partition setup, ``fast``, SS              +12.5 ps            +12.1 ps            +12.1 ps            > 0
Partition setup, ``func``, SS              +33.9 ps            +67.7 ps            +67.7 ps            > 0
Partition hold, FF                         +8.0 ps             +8.1 ps             +8.1 ps             > 0
Top setup, ``fast``, SS                    +7.1 ps             +2.5 ps             +6.8 ps             > 0
Top setup, ``func``, SS                    +62.7 ps            +58.1 ps            +62.4 ps            > 0
Top hold, FF                               +9.3 ps             +11.3 ps            +10.5 ps            > 0
Top channel outputs, ``fast``, SS          not kept            +38.1 ps            +63.6 ps            > 0
Flat setup, ``fast``, SS (own check)       +7.0 ps             -2.3 ps             +7.1 ps             > 0
Flat hold, FF (own check)                  +8.0 ps             +8.1 ps             +8.1 ps             > 0
Partition cell power, ``func``             24.59 mW            24.12 mW            24.12 mW            25.0 mW
Top cell power, ``func``                   6.34 mW             6.29 mW             6.42 mW             6.8 mW
Total power, ``func``                      303.8 mW            301.75 mW           301.89 mW           307 mW
IR drop, partition, VDD and VSS            0.79 % and 0.89 %   0.89 % and 0.80 %   0.89 % and 0.80 %   1.0 %
IR drop, top, VDD and VSS                  1.46 % and 1.14 %   1.33 % (VDD)        1.29 % and 1.13 %   2.0 %
Partition cell area                        7,792 um2           7,792 um2           7,792 um2           utilization 54 %
Top cell area                              1,850 um2           1,920 um2           1,946 um2           none
Partition utilization (own check)          53.8 %              53.8 %              53.8 %              54 %
Partition hold buffers (own check)         3.31 %              2.52 %              2.52 %              under 10 %
Top hold buffers (own check)               5.11 %              6.17 %              6.54 %              under 8 %
SLVT share, partition and top              27.6 % and 2.4 %    22.9 % and 2.0 %    22.9 % and 2.5 %    32 %
Published latency, SS                      220.2 to 293.4 ps   210.8 to 299.6 ps   211.4 to 302.7 ps   none
Latest sink, SS, clock report              585.4 ps            586.4 ps            586.4 ps            595 ps
Latest sink, SS, flow forecast             586.4 ps            not kept            587.2 ps            within 2 ps
Skew, whole design, SS and FF              61.0 and 69.8 ps    not kept            66.1 and 63.7 ps    100 ps
Latency match, flat                        1.8 ps              not kept            1.0 ps              20 ps
Scan chains, partition                     1,309 to 1,310      1,311 to 1,312      1,311 to 1,312      none
Scan chains, top                           5,478 to 5,484      5,489 to 5,495      5,489 to 5,495      none
Link to output latency (own check)         8 cycles            8 cycles            8 cycles            12 cycles
=========================================  ==================  ==================  ==================  ===========================

The top's setup margin in ``fast`` is +6.8 ps (``ant0_i[12]`` into its
antenna register) and flat timing's +7.1 ps (the same antenna input into
``antenna0_i[12]``); the channel outputs read +26.4 ps flat
(``chan_i[1]``, from an extra report in a session of run 80's flat design
at SS, read with the check's own design script; run 75 read -2.3 ps); the
partition's is +12.1 ps. The top's hold buffers rose to 6.54 % of its
cell area (2,124 cells), under the 8 % limit, since the hold checks of the
partition pins now ask for more (section 5). The output rate of 1,000
samples per kcycle and the outlines (26,270 and 127,129 um2) are
unchanged, sign-off goals.

The path of least setup slack of each level in ``fast`` at SS, as
sign-off's timing report gives it, is copied in Nzega-CHN run 80: worst
setup paths in ``fast`` at SS (``runs/signoff_run80_excerpt.rst``).

The spares' own check read the final layouts of run 80:

::

   PASS spare_area split_tree: 25.14 um2 in 18 groups, 0.32 % of 7791.8 um2 of standard cells (taps and fill aside), target 0.3 %
   PASS spare_area nzega_chn: 43.19 um2 in 31 groups, 2.22 % of 1946.0 um2 of standard cells (taps and fill aside), target 2 %
   PASS spare_mix, spare_vt, spare_placement and spare_connection at both levels
   INFO spare_distance split_tree: 10477 functional flops to the nearest of 18 spare flops, worst 44.9 um (g_stage[5].g_sram.u_stage.captured[217]$_DFF_P_), 95th percentile 27.9 um
   INFO spare_distance nzega_chn: 1943 functional flops to the nearest of 31 spare flops, worst 77.0 um (u_ahb.command_part[0]$_DFF_P_), 95th percentile 59.2 um

The spare groups kept their places, but the top's new placement moved its
functional flops: the worst distance rose from 58.5 um (run 75) to
77.0 um, again in the AHB-Lite end, whose four ``hclk`` groups lie farther
apart than the ``dsp_clk`` groups. No goal binds the distance.

7. Margin table for a later change
==================================

``make margin-table`` on run 80, with sign-off's extracted parasitics and,
since commit d19b686, the hand-off's resolved constraints of each mode and
corner, so that port delays count from the register that sign-off takes
as the mean. Slack in ps; setup at SS, hold at FF.

``split_tree``:

+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| Unit                            | Endpoints | 1.125 GHz setup, SS | 1.125 GHz hold, FF | 1.2 GHz setup, SS | 1.2 GHz hold, FF |
+=================================+===========+=====================+====================+===================+==================+
| u_select                        |      1064 |               110.5 |               20.7 |              88.3 |             20.7 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_merge                         |      1620 |                42.6 |               21.5 |               2.0 |             21.5 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_schedule                      |         5 |                67.5 |               37.6 |              66.9 |             37.6 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| stage control                   |       332 |               183.5 |               17.2 |             127.9 |             17.2 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| whole level, scan pins included |     33610 |                42.6 |                8.1 |               2.0 |              8.1 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+


``nzega_chn``:

+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| Unit                            | Endpoints | 1.125 GHz setup, SS | 1.125 GHz hold, FF | 1.2 GHz setup, SS | 1.2 GHz hold, FF |
+=================================+===========+=====================+====================+===================+==================+
| u_ahb                           |       163 |               654.3 |               19.9 |             604.2 |             19.9 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_crossing                      |        98 |               107.5 |               30.6 |              51.9 |             30.6 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_nco                           |       479 |                63.9 |               22.6 |               8.3 |             22.6 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_mixer                         |       401 |                63.6 |               18.0 |               8.0 |             18.0 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_output                        |       446 |                63.3 |               33.9 |               7.7 |             33.9 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_counters                      |       421 |               108.8 |               28.3 |              53.2 |             28.3 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo0                         |        72 |                66.4 |               28.1 |              10.8 |             28.1 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo1                         |        72 |                82.5 |               29.2 |              26.9 |             29.2 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo2                         |        72 |               105.8 |               27.6 |              50.2 |             27.6 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo3                         |        72 |                66.5 |               28.4 |              10.9 |             28.4 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_arbiter                       |         2 |               473.6 |               49.4 |             418.0 |             49.4 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| whole level, scan pins included |      4672 |                62.2 |               10.5 |               6.6 |             10.5 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+


The top's whole-level row agrees with its sign-off within 0.2 ps (+6.6 ps
against +6.8 ps setup in ``fast``, +10.5 ps hold). The partition's does
not on its port paths: its 1.2 GHz setup column reads +2.0 ps in
``u_merge``, on the link outputs (``link_data[37]``), where sign-off reads
+31.8 ps on the same output and +12.1 ps for the worst register path. On
run 75 this row read -2.2 ps. The cause was found on run 76's layout, in
two parts. The margin sessions read the source constraints in the
router's session, whose measure of the mean took another reference
register (``g_stage[4].g_sram.u_stage.captured[111]``, 4.2 ps earlier than
sign-off's ``g_stage[5].g_sram.u_stage.captured[113]``); reading the
resolved constraints removes that part. The rest is the two timers'
reading of an output delay with a reference pin: the router's timer takes
the reference register's early arrival for setup and gives back common
path pessimism, while sign-off's timer takes its late arrival and gives
none: a separate session of sign-off's timer with the resolved
constraints read the same path at +31.8 ps. The margin table therefore reads
the partition's port paths more strictly than sign-off; a later change is
planned against the stricter figure.

8. Own checks, hand-off, budgets, proofs and bad inputs of run 80
=================================================================

``make signoff`` ran the own checks after both sign-off runs, and all
passed:

::

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10495 flops, lengths 1311 to 1312
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 43950 flops, lengths 5489 to 5495
   PASS latency: worst 8 cycles (channel 0) over 962 words, limit 12
   PASS request rule: 757 requests raised
   PASS ahb waits: 84 figures in 2 grades as in tests/checks/ahb_wait_figures.txt, 70400 accesses at 128 phases each
   PASS hold_buffer_area split_tree: 2.52 % of cell area (3275 cells, 198.0 of 7866.8 um2), limit under 10 %, counted by instance names matching ^hold[0-9]+$
   PASS slvt_share split_tree: 22.9 % of cells (10617 of 46272, taps and fill aside), limit 32 %
   PASS utilization split_tree: 53.8 % of the core less macros and halos (7867 of 14626 um2), 67.3 % with the macros, target 54 %
   PASS hold_buffer_area nzega_chn: 6.54 % of cell area (2124 cells, 142.1 of 2173.1 um2), limit under 8 %, counted by instance names matching ^hold[0-9]+$
   PASS slvt_share nzega_chn: 2.5 % of cells (355 of 14274, taps and fill aside), limit 32 %
   PASS flat func SS: setup WNS 62.7 ps, TNS 0.0 ps, hold WNS 20.7 ps
   PASS flat func FF: setup WNS 194.3 ps, TNS 0.0 ps, hold WNS 8.1 ps
   PASS flat fast SS: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 20.7 ps
   PASS flat fast FF: setup WNS 138.7 ps, TNS 0.0 ps, hold WNS 8.1 ps
   PASS flat shift SS: setup WNS 4273.7 ps, TNS 0.0 ps, hold WNS 20.7 ps
   PASS flat shift FF: setup WNS 4584.9 ps, TNS 0.0 ps, hold WNS 8.1 ps
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst

with the spare lines of section 6. The clock report is committed as
``runs/clock_report.rst``: latest sink 586.4 ps at SS
(``u_tree1/g_stage[5].g_sram.u_stage.write_word[221]``), skew 66.1 ps at SS
and 63.7 ps at FF with the SRAM and spare flop pins, and each instance
within 1.0 ps of the published latency at SS and 0.7 ps at FF. The top's
flow forecast 587.2 ps for the latest sink.

Then, in the same clone and in this order (``THREADS=8``):

* ``make handoff`` collected both levels' views (3 s, the views and the
  resolved constraints being already built for the margin table).
* ``make check-handoff`` passed its 34 checks in 15 min: files, abstracts,
  GDS and latency of both levels, the netlists linked and annotated, the
  timing views against the layouts within 1.0 ps (partition) and 1.2 ps
  (top) at SS, and the resolved constraints of every mode and corner
  equal to the source (for ``fast`` at SS: +12.07 ps in the partition and
  +6.77 ps at the top).
* ``make check-handoff-bad`` failed each of its 14 faulty inputs, as it
  must.
* ``make check-bad-inputs`` failed every own check on its bad input, the
  base comparison's moved and swapped cells and the margin table's missing
  parasitics included.
* ``make derive-budgets`` passed all 10 groups in ``func`` and ``fast``;
  ``link_ready`` keeps 14.6 ps over its minimum and 11.8 ps under its
  ``fast`` maximum.
* ``make equiv-routed`` proved every point of both routed netlists, in
  3 min:

::

   PASS equiv routed split_tree: 2383 proved, 0 undecided, 0 failed of 2383 points (23 s at 4 threads), 18 spare flops set aside
   PASS equiv registers split_tree: 23337 proved, 0 undecided, 0 failed of 23337 points (95 s at 4 threads), 18 spare flops set aside
   PASS equiv routed nzega_chn: 1078 proved, 0 undecided, 0 failed of 1078 points (6 s at 4 threads), 31 spare flops set aside
   PASS equiv registers nzega_chn: 4976 proved, 0 undecided, 0 failed of 4976 points (39 s at 4 threads), 31 spare flops set aside

The placement and routed pictures in ``runs/`` and the top's spare picture
in the floorplan document were drawn from run 80's layouts in the same
clone; the partition's pictures came out byte for byte as those of run 75.

9. Base comparison
==================

Run 81 built the layouts of commit dc3db12 again (``make nzega_chn
THREADS=8`` in a second fresh clone, 6 min 40 s), and ``make check-base
BASE_BUILD=`` run 81's build folder then ran in run 80's clone:

::

   PASS base layers split_tree: 33 base layers, 11820349 shapes of the base, 0 XOR differences
   PASS base instances split_tree: 287311 instances, none added, removed, moved, of another master or turned
   PASS base layers nzega_chn: 33 base layers, 59011199 shapes of the base, 0 XOR differences
   PASS base instances nzega_chn: 422959 instances, none added, removed, moved, of another master or turned

The same comparison passed for run 76 against run 77 and for run 78
against run 79. The per-layer reports are in each clone's
``build/checks/base/LEVEL/report.txt``. Its bad inputs, a copy with one
cell moved and a copy with one RVT cell made LVT, fail at both levels as
they must, within ``make check-bad-inputs`` (section 8).

10. Power and IR drop of the 1.2 GHz grade
==========================================

As in release 1.3 (Nzega-CHN release 1.3, section 5), the sign-off command
measures power only in ``func``, on the bench's activity at 1.125 GHz, so
the 1.2 GHz figures are the project's estimate: the dynamic power of run
80 times 888.9 / 833.3 = 1.0667, the leakage unchanged, and the static IR
drop of each rail scaled by its level's total power. Leakage was summed
from sign-off's power table of each instance (1.71 mW in the partition,
0.94 mW of it in standard cells; 1.01 mW at the top without the
partitions, 0.11 mW of it in standard cells). The SRAMs' stated power is
scaled like the rest.

=============================  ====================  =====================
Figure                         1.125 GHz, sign-off   1.2 GHz, estimate
=============================  ====================  =====================
Partition cells                24.12 mW (goal 25.0)  25.7 mW
Partition total                61.87 mW              65.9 mW
Partition IR drop, VDD / VSS   0.89 % / 0.80 %       0.95 % / 0.85 %
Top cells                      6.42 mW (goal 6.8)    6.85 mW
Whole design                   301.89 mW (goal 307)  321.5 mW
Top IR drop, VDD / VSS         1.29 % / 1.13 %       1.38 % / 1.20 %
=============================  ====================  =====================

No goal binds the 1.2 GHz figures: the power goals stand at 1.125 GHz.
The top's cells at 1.2 GHz come to 6.85 mW, above the 6.8 mW that binds
only ``func``. The IR drop estimates stay inside their limits.

11. Releases 1.0 to 1.4
=======================

Releases 1.0 to 1.3 keep their tags on their release commits; this work
adds commits after them and rewrites none. Their builds were not repeated.
CI (``.ci/run``) passed on commit 4abc5b0, which adds this record, from a
fresh clone with an empty ``HOME``, in 8 min 14 s on an otherwise idle
machine, within its 20 min. Release 1.4 is tagged v1.4 on the last
commit of its records. Its layouts are those of commit dc3db12, and the
commits after dc3db12 change only documents and records.

12. Open items and weaknesses
=============================

None of the following fails a sign-off check, an own check of ``make
signoff``, a hand-off check or the base comparison of run 80, and
``signoff/pending`` is empty.

* The setup margins of the 1.2 GHz grade are small: +12.1 ps in the
  partition, +6.8 ps at the top (an antenna input into its register) and
  +7.1 ps in flat timing (an antenna input), all at SS.
* The 1.2 GHz power and IR figures are the project's estimate (section
  10). At 1.2 GHz the top's cells come to an estimated 6.85 mW, above the
  6.8 mW goal, which binds only at 1.125 GHz.
* The margin table reads the partition's port paths more strictly than
  sign-off, since the two timers read an output delay with a reference pin
  differently (section 7): the router's timer takes the reference
  register's early arrival for setup and gives back common path
  pessimism, sign-off's timer takes its late arrival and gives none. This
  difference was seen on one path in a separate session; no fault of
  either timer is shown by it.
* The top's ECO counts the channel outputs' second budget from the
  partition's published mean at the early derate; that stands for flat
  timing's reference register only while the partitions hold most of the
  chip's registers and the spine is balanced to them.
* The top's worst distance from a functional flop to a spare flop rose
  from 58.5 um (run 75) to 77.0 um (run 80), in the AHB-Lite end. No goal
  binds it. Distances are Manhattan, and a top ``hclk`` spare flop counts
  as the nearest spare for ``dsp_clk`` flops too.
* The spare flops that the routed proofs set aside are proved only with
  ``scan_en`` at 0; their behaviour in shift rests on the scan shift check.
* The margin table's stage control unit is chosen by name patterns.
* The integration notes give run 80's release, published latency and base
  comparison, but their other figures (hand-off check results, budgets,
  power, clocks) remain those of release 1.3's run 71 unless a sentence
  names run 80; this record holds run 80's.
* DRC runs on the sign-off command's sampled windows, and LVS on ASAP7
  extracts no devices; the routed proofs take their references from the
  synthesis tool that built the netlists; the AHB-Lite wait states are
  measured in RTL simulation. These stand as in release 1.3.
