.. ==========================================================================
.. interface.rst
.. Ports, registers and access rules
.. ==========================================================================

=====================
Nzega-CHN interface
=====================

1. AHB-Lite register map
========================

The subordinate decodes ``haddr[15:0]`` as a byte address. Only word
transfers (``hsize`` = 2) at word-aligned addresses are supported. Any other
size, an unaligned address or an unmapped address ends with a two-cycle ERROR
response. ``htrans`` IDLE and BUSY get a zero-wait OKAY. The table below gives
the map. Resources marked hclk are local to the AHB logic. All others are in
the ``dsp_clk`` domain and are reached through the crossing of the
specification (section 4.6), with ``HREADYOUT`` low until the access ends.

==================  ===========  ======  ==========================================
Address             Name         Access  Content
==================  ===========  ======  ==========================================
0x0000              ID           R       {16'h4E5A, 8'h01, 8'(STAGES)}, hclk
0x0004              SCRATCH      RW      32 bits, reset 0, hclk
0x0008              STATUS       R       bit 0: ``dsp_clk`` domain in reset, hclk
0x0010 + 4p         DROP[p]      R, W    samples dropped in partition p (p = 0 to 3)
0x0020 + 4p         SLIP[p]      R, W    ``stat_slip`` events of partition p
0x0030 + 4p         STALL[p]     R, W    cycles with ``link_valid`` high and
                                         ``link_ready`` low at partition p
0x1000 + 0x400 p    SELECT[p]    RW      select map of partition p, entry e at
  + 4e                                   + 4e, e < NUM_ENTRIES, bits 6:0
0x2000 + 4c         FREQ[c]      RW      frequency word of channel c (c < 64),
                                         bits 27:0
0x3000 + 4i         TABLE[i]     RW      quarter-wave entry i (i < 256),
                                         cosine 31:16, sine 15:0
==================  ===========  ======  ==========================================

Counters are 32 bits wide, saturate at all ones, reset to zero, and are
cleared by any write. Unused bits read as zero and are ignored on writes.
DROP adds ``stat_drop`` in every cycle, so several drops in one cycle all
count.

2. Access rules
===============

The next table lists what a software access costs the datapath.

=========  ==========================================================
Resource   Effect on the datapath
=========  ==========================================================
SELECT     None. The ``cfg_`` bus is separate from the sample path.
FREQ       None. It waits for a cycle without a datapath read of the
           64x28 RAM, which happens only once after each write.
TABLE      Allowed only while every channel is disabled (bit 27 of every
           FREQ word written since reset is zero); otherwise ERROR. It
           then takes one output slot.
Counters   None.
=========  ==========================================================

3. Collisions
=============

Where software and the datapath meet on one address, the outcome is as
follows.

* FREQ[c] written while samples of channel c pass: there is one boundary in the
  sequence of channel c's samples. Samples before it use the old word and the
  continuing old phase. The first sample after it uses the new word with phase
  zero, and later samples continue from there. The boundary lies between the
  samples that reached the phase stage before and after the write's flag was
  set, so software cannot choose it.
* FREQ[c] read while samples of channel c pass: returns the last word written.
* Two writes to FREQ[c] in a row: the second wins, and the phase restarts at
  zero at the first sample after the second write's flag is set.
* Back-to-back samples of one channel: each sample sees the phase written back
  by the one before it, in every cycle spacing.
* TABLE written while a channel is enabled: refused with ERROR, no change.
* SELECT entry written while its bin emits samples: samples emitted within two
  cycles of the write carry either entry, later ones the new entry.
* Phase: not accessible to software. It is cleared by reset and by a write to
  the channel's FREQ word.
* Counter read while it counts: returns a value taken in one cycle during the
  access. A write clears it; counts of the same cycle are lost.
* Access while the ``dsp_clk`` domain is in reset, or pending when that domain
  enters reset: ERROR, with no change to any table.
* ``hclk`` domain reset during an access: the access is either applied whole or
  not at all. The first access after the reset waits until the crossing is
  idle, then completes normally.
