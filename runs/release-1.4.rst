.. ==========================================================================
.. release-1.4.rst
.. Spare cells in the base of both levels, runs 72 to 75
.. ==========================================================================

==============================================================
Nzega-CHN release 1.4: spare cells in the base, runs 72 to 75
==============================================================

Release 1.4 is not closed. Both levels of the release run (run 75) have
SIGNOFF PASS, but the project's flat timing misses in mode ``fast`` at SS
by 2.3 ps on the channel outputs (section 6), and the hand-off, routed
proofs, budgets, bad inputs and base comparison were not run on it
(section 8). No tag is set.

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

4. Release run 75
=================

Run 75 is the clean run of commit 6c77006 in a fresh clone beside the
locked files: ``make signoff THREADS=8 TOP_SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` from an empty build folder, 35 min 38 s in all.
An earlier start of the same run stopped with its machine before its
records were kept; its figures are not used here. Both levels passed the
sign-off command, the lock counted:

::

   SIGNOFF PASS split_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzega_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ==================  ==================  ===========================
Figure (run 75, sign-off)                  Release 1.3 (71)    Release 1.4 (75)    Goal
=========================================  ==================  ==================  ===========================
Partition setup, ``fast``, SS              +12.5 ps            +12.1 ps            > 0
Partition hold, FF                         +8.0 ps             +8.1 ps             > 0
Top setup, ``fast``, SS                    +7.1 ps             +2.5 ps             > 0
Top hold, FF                               +9.3 ps             +11.3 ps            > 0
Partition cell power, ``func``             24.59 mW            24.12 mW            25.0 mW
Top cell power, ``func``                   not repeated here   6.29 mW             6.8 mW
Total power, ``func``                      not repeated here   301.75 mW           307 mW
IR drop, partition and top                 not repeated here   0.89 % and 1.33 %   1.0 % and 2.0 %
Partition cell area                        7,792 um2           7,792 um2           utilization 54 %
Top cell area                              1,850 um2           1,920 um2           none
Partition hold buffers                     3.31 %              2.52 %              under 10 %
Top hold buffers                           5.11 %              6.17 %              under 8 %
SLVT share, partition and top              27.6 % and 2.4 %    22.9 % and 2.0 %    32 %
Latest sink, SS                            585.4 ps            586.4 ps            595 ps
Scan chains, partition                     1,309 to 1,310      1,311 to 1,312      none
Scan chains, top                           5,478 to 5,484      5,489 to 5,495      none
=========================================  ==================  ==================  ===========================

The spares' own check, ``check-spares``, read the final layouts of run 75:

::

   PASS spare_area split_tree: 25.14 um2 in 18 groups, 0.32 % of 7791.8 um2 of standard cells (taps and fill aside), target 0.3 %
   PASS spare_area nzega_chn: 43.19 um2 in 31 groups, 2.25 % of 1920.3 um2 of standard cells (taps and fill aside), target 2 %
   PASS spare_mix, spare_vt, spare_placement and spare_connection at both levels
   INFO spare_distance nzega_chn: 1943 functional flops to the nearest of 31 spare flops, worst 58.5 um (u_ahb.command_index[4]$_DFF_P_), 95th percentile 42.6 um

and for the partition:

::

   INFO spare_distance split_tree: 10477 functional flops to the nearest of 18 spare flops, worst 44.9 um (g_stage[5].g_sram.u_stage.captured[217]$_DFF_P_), 95th percentile 27.9 um

The top's worst distance is in the AHB-Lite end, whose four
``hclk`` groups are farther apart than the ``dsp_clk`` groups.

5. Margin table for a later change
==================================

``make margin-table`` on run 75, sign-off's extracted parasitics. Slack in
ps; setup at SS, hold at FF.

``split_tree``:

+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| Unit                            | Endpoints | 1.125 GHz setup, SS | 1.125 GHz hold, FF | 1.2 GHz setup, SS | 1.2 GHz hold, FF |
+=================================+===========+=====================+====================+===================+==================+
| u_select                        |      1064 |               106.3 |               20.7 |              88.3 |             20.7 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_merge                         |      1620 |                38.4 |               17.8 |              -2.2 |             17.8 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_schedule                      |         5 |                63.2 |               33.9 |              62.6 |             33.9 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| stage control                   |       332 |               183.5 |               17.2 |             127.9 |             17.2 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| whole level, scan pins included |     33610 |                38.4 |                8.1 |              -2.2 |              8.1 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+


``nzega_chn``:

+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| Unit                            | Endpoints | 1.125 GHz setup, SS | 1.125 GHz hold, FF | 1.2 GHz setup, SS | 1.2 GHz hold, FF |
+=================================+===========+=====================+====================+===================+==================+
| u_ahb                           |       163 |               652.4 |               20.6 |             596.8 |             20.6 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_crossing                      |        98 |                80.7 |               33.0 |              25.1 |             33.0 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_nco                           |       479 |                63.6 |               23.7 |               8.0 |             23.7 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_mixer                         |       401 |                63.7 |               16.2 |               8.1 |             16.2 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_output                        |       446 |                61.5 |               28.4 |               5.9 |             28.4 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_counters                      |       421 |                96.1 |               28.5 |              40.5 |             28.5 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo0                         |        72 |                88.5 |               33.1 |              32.9 |             33.1 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo1                         |        72 |               112.7 |               18.3 |              57.1 |             18.3 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo2                         |        72 |                87.3 |               18.4 |              31.7 |             18.4 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_fifo3                         |        72 |                64.2 |               34.9 |               8.6 |             34.9 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| u_arbiter                       |         2 |               460.7 |               63.8 |             405.1 |             63.8 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+
| whole level, scan pins included |      4669 |                58.1 |               11.3 |               2.5 |             11.3 |
+---------------------------------+-----------+---------------------+--------------------+-------------------+------------------+


The top's whole-level row agrees with its sign-off (+2.5 ps and +11.3 ps).
The partition's does not: its 1.2 GHz setup row reads -2.2 ps in
``u_merge`` where the partition's sign-off reads +12.1 ps for the whole
level. The margin session's constraints for the partition's ports differ
from sign-off's in a way not yet found, so the partition's 1.2 GHz setup
column is not to be planned against until it is.

6. Own checks and the flat timing miss
======================================

``make signoff`` ran the own checks after both sign-off runs. All passed
but flat timing in mode ``fast`` at SS:

::

   PASS scan shift split_tree split_tree_final.v: 8 chains, 10495 flops, lengths 1311 to 1312
   PASS scan shift nzega_chn nzega_chn_final.v: 8 chains, 43950 flops, lengths 5489 to 5495
   PASS latency: worst 8 cycles (channel 0) over 962 words, limit 12
   PASS request rule: 757 requests raised
   PASS ahb waits: 84 figures in 2 grades as in tests/checks/ahb_wait_figures.txt, 70400 accesses at 128 phases each
   PASS utilization split_tree: 53.8 % of the core less macros and halos (7867 of 14626 um2), 67.3 % with the macros, target 54 %
   PASS flat func SS: setup WNS 53.3 ps, TNS 0.0 ps, hold WNS 20.7 ps
   PASS flat func FF: setup WNS 192.6 ps, TNS 0.0 ps, hold WNS 8.1 ps
   FAIL flat fast SS: setup WNS -2.3 ps, TNS -9.4 ps, hold WNS 20.7 ps
   PASS flat fast FF: setup WNS 137.0 ps, TNS 0.0 ps, hold WNS 8.1 ps
   PASS flat shift SS: setup WNS 4175.3 ps, TNS 0.0 ps, hold WNS 20.7 ps
   PASS flat shift FF: setup WNS 4540.5 ps, TNS 0.0 ps, hold WNS 8.1 ps
   PASS clock report: every check passed, see build/checks/flat/clock_report.rst

The failing endpoints are channel outputs (``chan_i[16]`` worst, then
``chan_i[11]``, ``chan_i[13]`` and ``chan_i[10]``), launched by
``u_output`` on the spine and counted in flat timing from a partition
register, the whole chip's mean arrival. The top's sign-off counts the same
outputs from a top register and reads +38.1 ps of setup and +85.8 ps of
output hold at FF for ``chan_i[16]``. Release 1.3 had +7.0 ps here. The
path carries four hold buffers (about 232 ps at SS), two of them RVT
``HB3xp67`` cells placed by the ECO's later hold rounds, after its first
round made the channel outputs' hold buffers SLVT. The top's hold margin
on these outputs in sign-off (+85.8 ps) leaves room to take out or shrink
one buffer per output; the ECO does not yet time the channel outputs
against the chip's mean. That repair is the next step and is not made.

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

The margin table and the pictures (placement and routed pictures in
runs/, spare groups in the floorplan document) were made after the failure
by ``make margin-table`` and the picture targets in the same clone, from
the layouts of run 75. The spare pictures came out byte for byte as those
drawn from the development build.

7. Releases 1.0 to 1.3
======================

Releases 1.0 to 1.3 keep their tags on their release commits; this work
adds commits after them and rewrites none. Their builds were not repeated.

8. Not run, and open
====================

* Flat timing misses in ``fast`` at SS by 2.3 ps (9.4 ps in all) on the
  channel outputs (section 6). Open.
* ``make handoff``, ``make check-handoff``, ``make check-handoff-bad``,
  ``make check-bad-inputs`` (with the base comparison's and the margin
  check's bad inputs), ``make derive-budgets`` and ``make equiv-routed``
  were not run on run 75, so no result of theirs is claimed for this
  release.
* The base comparison (``make check-base``) against a second run of the
  same commit was not run on run 75. It passed against a second run on an
  earlier machine whose records were lost; it must be repeated.
* The partition's 1.2 GHz setup column of the margin table disagrees with
  its sign-off (section 5).
* The top's setup margin in ``fast`` fell from +7.1 to +2.5 ps, and its
  hold buffers rose from 5.11 % to 6.17 % of cell area.
* The spare flops that the routed proofs set aside are proved only with
  ``scan_en`` at 0; their behaviour in shift rests on the scan shift check.
* The margin table's stage control unit is chosen by name patterns.
* Distances are Manhattan, and a top ``hclk`` spare flop counts as the
  nearest spare for ``dsp_clk`` flops too.
* The flat timing miss is an own check, not an item of the sign-off
  command, which passes at both levels, so it has no row in the sign-off
  pending list. It is listed here and in the README.
* CI was last timed at 31.5 min on a loaded machine, over its 20 min goal;
  it has not been timed on a quiet machine since the spares were added.
