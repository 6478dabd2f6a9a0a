.. ==========================================================================
.. nzega_chn_scan.rst
.. Top scan chain order and scan port clocks, run 19
.. ==========================================================================

==============================================
Nzega-CHN top level: scan chain order, run 19
==============================================

1. Cause
========

The top's full sign-off run 12 failed two comparisons on the same 32 pins.
The lines below are from its equivalence check, and the RTL check left 232
next states of ``u_mixer`` undecided besides.

::

   fail macros: 32 of 896 macro inputs differ from the synthesised netlist:
        u_tree3/scan_in[0], u_tree3/scan_in[1], ...

The RTL tied every partition's ``scan_in`` low and the layout drove them
from the chains. The random runs that settle the undecided ``u_mixer``
points could not pass while those inputs differed.

2. Fix
======

The RTL now joins the partitions' chains in layout order. ``u_tree0`` takes
``scan_in`` and each later partition the previous one's ``scan_out``. The
layout keeps that join, which the flow only checks, and stitches the top's
own segment after ``u_tree3``: its ``dsp_clk`` flops, a lockup latch on
``dsp_clk`` (transparent while it is low) and its ``hclk`` flops, ending at
``scan_out``. ``scan_in`` is now timed on ``dsp_clk`` and ``scan_out`` on
``hclk`` in both modes, with the budgets of split_tree clock latency and
budgets, section 9. The functional bound on the latch path now ends on
``hclk``.

With the old port clocks the new order misses hold. The same layout, timed
in that session with the constraints of commit 11f9e38, gives the lines
below (shift, SS).

::

   u_tree0/scan_in[5] (split_tree)       447.3  253.6 -193.8 (VIOLATED)
   scan_out[3] (output)                  546.4  411.6 -134.8 (VIOLATED)

3. Results
==========

The layout was built from commit cd1537f against the partition of run 10.
The next table compares it with the last layout (run 15, flow figures) and
the last sign-off run of the comparisons (run 12). Sign-off figures of
run 19 come from a run of the checks equiv, rtl, crossings, structure and
slack only.

=====================================  ====================  ====================
Figure                                 Before                Run 19
=====================================  ====================  ====================
Partition inputs equal to the RTL      864 of 896 (run 12)   896 of 896
Next states proved equal to the RTL    1554 of 1786          1758 of 1786
                                       (run 12)
Random runs of 20,000 cycles           not settled (run 12)  64, no difference
Setup slack at ECO, SS                 +3.7 ps (run 15)      +13.0 ps
Hold slack at ECO, SS and FF           +10.8 ps (run 15)     +6.9 ps
Sign-off setup, func SS                +42.1 ps (run 12)     +12.6 ps
Sign-off hold, func and shift FF       +9.6 ps (run 12)      +6.7 ps
Hold buffers, share of cell area       4.11 % (run 15)       4.27 %
Skew over the whole design, SS         66.5 ps (run 15)      74.9 ps
=====================================  ====================  ====================

The remaining 28 next states (``u_mixer.sum_i`` and ``sum_q``) are not
proved. They rest on the 64 random runs, as the RTL check allows, and no
proof of them was attempted. Equivalence with the synthesized netlist
proves all 1786. Crossings and structure pass. The worst hold path at FF,
``u_mixer.sum_i[10]`` to ``u_mixer.sum_q[8]``, lies inside the spine and is
the same in both modes.

The scan hops were also timed one by one in mode ``shift``, in a timing
session of their own on the flow's extracted parasitics (the ECO stage's
SPEF). Its script is not part of the project. The next table gives the worst
hold slack of each hop.

=====================================  ============  ============
Hop                                    SS            FF
=====================================  ============  ============
``scan_in`` to ``u_tree0``             +138.0 ps     +54.0 ps
``u_tree0`` to ``u_tree1``             +366.3 ps     +179.4 ps
``u_tree1`` to ``u_tree2``             +176.9 ps     +82.6 ps
``u_tree2`` to ``u_tree3``             +264.0 ps     +129.0 ps
``u_tree3`` to the top's flops         +164.3 ps     +86.1 ps
Lockup latch to the first hclk flop    +5396.4 ps    +5198.3 ps
Last hclk flop to ``scan_out``         +242.7 ps     +114.1 ps
=====================================  ============  ============

The scan shift check passes on the routed netlists: eight chains of 5,558
to 5,564 flops, 44,490 in all, each seen at its output after its traced
length.

4. Not run
==========

DRC, LVS, IR drop, clocks, electrical and the rest of the top's sign-off
were not run on this layout, and the flat timing across both levels was not
repeated. Hold inside the partitions and the partition views are those of
run 10.
