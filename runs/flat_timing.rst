.. ==========================================================================
.. flat_timing.rst
.. Record of flat timing across both levels
.. ==========================================================================

===============================================
Flat timing of top run 15 with partition run 10
===============================================

1. Layouts
==========

Flat timing (``make check-flat``) was run on the routed top of run 15 with
the routed partition of run 10 in each of its four instances. The stage
stamps of the build folder redid both layouts from this branch before the
check, and the new ``final.def`` of each level is byte for byte the DEF of
its run. Each level's netlist was written from that DEF. No sign-off run had
written parasitics for these layouts, so the check read each layout's own
last extraction instead: the top's after its ECO, read whole, and the
partition's from its views session, read under each instance's path. The
platform has one set of extraction rules, so SS and FF differ only in the
cell libraries. Every mode was timed at SS and FF with the top's own
constraints as they stand on this branch, the built tree and the 5% derates.
The SRAMs have a typical view only, so every figure here is an estimate.

2. Results
==========

The next table gives the worst setup path of each mode and corner.

=====  ======  ==========  ===============================  ===========================================
Mode   Corner  Slack (ps)  Start                            End
=====  ======  ==========  ===============================  ===========================================
func   SS      -12.8       ``chan_ready``                   ``u_output.skid_count[3]$_SDFF_PP0_/D``
func   FF      +162.9      ``ant1_valid``                   ``u_tree1/antenna_valid$_SDFF_PP0_/D``
shift  SS      +4792.9     ``u_ahb.hrdata[4]$_DFF_P_/QN``   ``scan_lockup_0/D``
shift  FF      +4857.7     ``u_ahb.hrdata[4]$_DFF_P_/QN``   ``scan_lockup_0/D``
=====  ======  ==========  ===============================  ===========================================

The next table gives the worst hold path of each mode and corner.

=====  ======  ==========  ===========================================  ===============================================
Mode   Corner  Slack (ps)  Start                                        End
=====  ======  ==========  ===========================================  ===============================================
func   SS      +20.4       ``u_tree2/antenna_q[8]$_DFF_P_/QN``          ``u_tree2/u_merge.link_valid$_SDFFE_PP0P_/SI``
func   FF      +7.5        ``u_tree2/antenna_q[8]$_DFF_P_/QN``          ``u_tree2/u_merge.link_valid$_SDFFE_PP0P_/SI``
shift  SS      +20.4       ``u_tree2/antenna_q[8]$_DFF_P_/QN``          ``u_tree2/u_merge.link_valid$_SDFFE_PP0P_/SI``
shift  FF      +7.5        ``u_tree2/antenna_q[8]$_DFF_P_/QN``          ``u_tree2/u_merge.link_valid$_SDFFE_PP0P_/SI``
=====  ======  ==========  ===========================================  ===============================================

Hold closes in both modes at both corners, and setup closes everywhere but
in ``func`` at SS. In every session 141 drivers carry no parasitics, and
each of them drives nothing: unused carry and sum outputs of full adders
(``CON``, ``SN``) and the twelve unread bits ``rdata_out[52]`` to
``rdata_out[63]`` of the phase RAM. The check allows only such drivers and
tie cells, and fails on any other.

.. code-block:: text

   FAIL flat func SS: setup WNS -12.8 ps, TNS -17.5 ps, hold WNS 20.4 ps, 141 drivers without parasitics (141 unloaded), 0 partly
   PASS flat func FF: setup WNS 162.9 ps, TNS 0.0 ps, hold WNS 7.5 ps, 141 drivers without parasitics (141 unloaded), 0 partly
   PASS flat shift SS: setup WNS 4792.9 ps, TNS 0.0 ps, hold WNS 20.4 ps, 141 drivers without parasitics (141 unloaded), 0 partly
   PASS flat shift FF: setup WNS 4857.7 ps, TNS 0.0 ps, hold WNS 7.5 ps, 141 drivers without parasitics (141 unloaded), 0 partly

3. Cause of the setup miss
==========================

``chan_ready`` has an input delay of 428 ps (355 ps and the chip offset of
73 ps), counted from the mean register arrival. The constraints take that
offset from a mean of 522 ps typed into them, and the reference pin from the
mean measured in the session. In the top's own session the partitions are
timing views, so the mean is that of the spine's registers, and the input
starts at 991.3 ps (run 15 ECO report, slack +3.7 ps). Flat, the mean also
counts the 42,708 flops of the partitions, whose tree ends later, and the
input starts at 1007.7 ps. The 16.4 ps between the two references turns the
top's +3.7 ps into -12.8 ps.

.. code-block:: text

   428.0 1007.7 ^ input external delay
     4.4 1012.1 ^ chan_ready (in)
          1328.8   data arrival time
          1316.1   data required time
           -12.8   slack (VIOLATED)

This is the case of design review finding L4, seen here on setup. The fix is
the one that finding gives, a single absolute chip edge with the offset taken
from the mean measured in the same session, which is being made in the top's
constraints. Flat timing reads those constraints unchanged and will take the
flat design's own mean. It was not applied or run here.

4. Clock insertion
==================

The clock report of the same sessions (``clock_report.rst``) misses the
insertion limit at SS in both modes. The latest pin is the clock of a stage-4
SRAM of ``u_tree1`` at 600.2 ps, and every partition instance ends between
599.5 and 600.2 ps, against 595 ps. Skew is 67.0 ps at SS and 68.1 ps at FF,
and each instance lies within 5.5 ps of the published latency, so those
checks pass.

.. code-block:: text

   FAIL func SS insertion whole design: latest 600.2 ps at u_tree1/g_stage[4].g_sram.u_stage.g_bank[1].u_sram.u_ram/clk, limit 595.0 ps
   PASS func SS skew whole design: 67.0 ps from u_fifo3.u_ram.u_ram/rclk to u_tree1/g_stage[4].g_sram.u_stage.g_bank[1].u_sram.u_ram/clk, limit 100.0 ps
   PASS func SS latency match u_tree1: flat 200.4 to 267.1 ps, published 195.7 to 261.6 ps, off by 5.5 ps, limit 20.0 ps

The top's tree aims the partition clock pins so that the published maximum
(261.6 ps) ends 5 ps under the limit, and its own report puts the latest
partition sink at 594.6 ps, with the pin of ``u_tree1`` at 333.0 ps. Flat
timing has that pin at 333.2 ps, so the 5.6 ps that remain come from inside
the partition.
The views measure the partition's latency with an ideal edge at its clock
port, while the top delivers a rising slew of 18.3 to 18.6 ps. A partition
session on the layout of run 10, with its views' constraints and an input
transition of 18.5 ps on ``dsp_clk``, gave 200.8 to 267.2 ps, within 0.5 ps
of the flat figures, against 195.7 to 261.6 ps with an ideal edge. That
session was a one-off probe and is not part of the flow.

Two fixes would close it, neither made here. The views can publish the
latency with the slew that the top's trunk gives at the pin, so that the
top's tree is balanced against the flat figure, or the top's guard below the
limit can be raised above the 5 ps it has now.

5. Before and after
===================

The next table compares the last flat run on record, with the routed top of
run 13, with this one.

=============  =====================  =====================
Figure         Run 13 with run 10     Run 15 with run 10
=============  =====================  =====================
func SS setup  +32.2 ps               -12.8 ps
func SS hold   +18.9 ps               +20.4 ps
func FF hold   -11.0 ps (``chan_q``)  +7.5 ps
shift          passes                 passes
Unannotated    142 drivers            141 drivers, all unloaded
=============  =====================  =====================

6. Not checked
==============

The parasitics are the flow's own extraction, not those that the sign-off
command writes, and no TT session was run. No second timer was run on the
same netlists to compare with. Figures rest on the typical-only SRAM views
and are estimates.
