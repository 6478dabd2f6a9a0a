.. ==========================================================================
.. interface.rst
.. Ports, registers and access rules
.. ==========================================================================

=====================
Nzega-CHN interface
=====================

The block is seen at two levels. The chip connects to the ports of the top
level ``nzega_chn``, and the top connects to the four instances of the
hardened partition ``split_tree``. Software reaches the block's tables and
counters through the AHB-Lite subordinate of the top.

1. Partition split_tree ports
=============================

The four instances ``u_tree0`` to ``u_tree3`` have the ports below, all on the
edge that faces the spine and all in the ``dsp_clk`` domain. Every input except
``link_ready`` and ``scan_en`` is captured by a flip-flop at the boundary, and
every output comes straight from a flip-flop. The link is fixed at one cycle:
the link register drives the write port of the top's link FIFO with no
register between them, and ``link_ready`` runs from a top flip-flop to the
link register's enable. The input and output delays of these ports and the
partition's published clock latency, minimum and maximum, are given in
Partition port budgets.

An antenna, configuration or ``link_ready`` input is ignored while the
partition is in reset. An output with a dash in
the Reset column has no defined value after reset and is read only as its
meaning states.

====================  ===  ====  ========  =====  ==================  ==========================================
Port                  Dir  Bits  Clock     Reset  Timing at the port  Meaning
====================  ===  ====  ========  =====  ==================  ==========================================
``dsp_clk``           in   1     \-        \-     clock pin           Partition clock, 888.9 ps in ``func`` and
                                                                      10 ns in ``shift``.
``rst_n``             in   1     dsp_clk   \-     boundary flop       Synchronous reset, active low, from the
                                                                      top's reset register.
``ant_valid``         in   1     dsp_clk   \-     boundary flop       Antenna sample present, expected in every
                                                                      slot, one slot every other cycle
                                                                      (specification, section 3.6).
``ant_i[15:0]``       in   16    dsp_clk   \-     boundary flop       Antenna sample, I, two's complement.
``ant_q[15:0]``       in   16    dsp_clk   \-     boundary flop       Antenna sample, Q, two's complement.
``cfg_valid``         in   1     dsp_clk   \-     boundary flop       Select-map access in every cycle in
                                                                      which it is high.
``cfg_write``         in   1     dsp_clk   \-     boundary flop       1 for a write, 0 for a read.
``cfg_addr[7:0]``     in   8     dsp_clk   \-     boundary flop       Flat entry index. Bin j of stage s is
                                                                      entry 2\ :sup:`s` - 2 + j.
``cfg_wdata[6:0]``    in   7     dsp_clk   \-     boundary flop       Entry to write: bit 6 enables the bin,
                                                                      bits 5:0 give its channel.
``cfg_rdata[6:0]``    out  7     dsp_clk   \-     flop                Entry read. Valid from two cycles after
                                                                      ``cfg_valid`` of a read is at the port
                                                                      until the next read. Zero for an index
                                                                      of NUM_ENTRIES or more.
``link_valid``        out  1     dsp_clk   0      link register       Link word present. A word is transferred
                                                                      in every cycle with ``link_ready`` high.
``link_data[45:0]``   out  46    dsp_clk   \-     link register       Channel in bits 45:40, link I in 39:20,
                                                                      link Q in 19:0 (20 bits in units of
                                                                      1/16). Read only with ``link_valid``.
``link_ready``        in   1     dsp_clk   \-     enable, no flop     The top's link FIFO can take a word. Low
                                                                      while the top is in reset.
``stat_drop[2:0]``    out  3     dsp_clk   0      flop                Number of tagged samples dropped in a
                                                                      cycle, shown one cycle later.
``stat_slip``         out  1     dsp_clk   0      flop                One-cycle pulse for a missed slot or a
                                                                      re-alignment.
``scan_en``           in   1     static    \-     no flop             Shift enable of every scan multiplexer
                                                                      and clock-gate SE pin. Low in ``func``.
``scan_in[7:0]``      in   8     shift     \-     first chain flop    Inputs of the eight scan chains.
``scan_out[7:0]``     out  8     shift     \-     last chain flop     Outputs of the eight scan chains.
====================  ===  ====  ========  =====  ==================  ==========================================

2. Top nzega_chn ports
======================

The top's ports are listed below. ``dsp_clk`` enters at the middle of the south
edge, where the antenna inputs also lie. The channel stream is on the north
edge, and AHB-Lite and the test ports are on the west edge.

Input and output delays are the specification's limits in ``func``, with a
minimum of 0 at every port. They count from the mean arrival of the port's
clock at the block's registers, with every port driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. In ``shift`` every port has its
own budget against the 10 ns clock. How the ``dsp_clk`` budgets relate to the
chip's 595 ps clock latency at the ADC interface and at the demodulators is
being settled in Partition port budgets.

====================  ===  ====  ========  =====  ==================  ==========================================
Port                  Dir  Bits  Clock     Reset  Timing at the port  Meaning
====================  ===  ====  ========  =====  ==================  ==========================================
``dsp_clk``           in   1     \-        \-     888.9 ps period     DSP clock, 10 ns in ``shift``. Insertion
                                                                      delay at most 595 ps to every flop and
                                                                      SRAM clock pin, skew within 100 ps.
``dsp_rst_n``         in   1     async     \-     asynchronous        DSP-domain reset, active low. Released
                                                                      through a two-flop synchronizer
                                                                      (specification, section 4.5).
``antk_valid``        in   1     dsp_clk   \-     input 445 ps        Antenna k (0 to 3) sample present,
                                                                      registered once and then passed to
                                                                      partition ``u_treek``.
``antk_i[15:0]``      in   16    dsp_clk   \-     input 445 ps        Antenna k sample, I.
``antk_q[15:0]``      in   16    dsp_clk   \-     input 445 ps        Antenna k sample, Q.
``chan_valid``        out  1     dsp_clk   0      output 355 ps       Channel sample present. A sample is
                                                                      transferred in every cycle with
                                                                      ``chan_ready`` high.
``chan_id[5:0]``      out  6     dsp_clk   \-     output 355 ps       Channel number. Read only with
                                                                      ``chan_valid``.
``chan_i[17:0]``      out  18    dsp_clk   \-     output 355 ps       Output sample, I (specification,
                                                                      section 4.3). Read only with
                                                                      ``chan_valid``.
``chan_q[17:0]``      out  18    dsp_clk   \-     output 355 ps       Output sample, Q. Read only with
                                                                      ``chan_valid``.
``chan_ready``        in   1     dsp_clk   \-     input 355 ps        The demodulators can take a sample.
                                                                      Decides the transfer of its own cycle.
``hclk``              in   1     \-        \-     2.5 ns period       AHB-Lite clock, 10 ns in ``shift``,
                                                                      asynchronous to ``dsp_clk``.
``hresetn``           in   1     hclk      \-     input 1.1 ns        AHB reset, active low, released
                                                                      synchronously to ``hclk`` and used
                                                                      directly as a synchronous reset.
``hsel``              in   1     hclk      \-     input 1.1 ns        Subordinate selected.
``haddr[15:0]``       in   16    hclk      \-     input 1.1 ns        Byte address (section 3).
``htrans[1:0]``       in   2     hclk      \-     input 1.1 ns        Transfer type.
``hwrite``            in   1     hclk      \-     input 1.1 ns        1 for a write.
``hsize[2:0]``        in   3     hclk      \-     input 1.1 ns        Transfer size. Only a word (2) is
                                                                      supported.
``hwdata[31:0]``      in   32    hclk      \-     input 1.1 ns        Write data, in the data phase.
``hready``            in   1     hclk      \-     input 1.1 ns        The previous transfer on the bus has
                                                                      ended.
``hreadyout``         out  1     hclk      1      output 1.1 ns       Low during wait states: while an access
                                                                      to a ``dsp_clk`` resource is pending,
                                                                      and in the first cycle of ERROR.
``hrdata[31:0]``      out  32    hclk      \-     output 1.1 ns       Read data. Read only in the last cycle
                                                                      of an OKAY read.
``hresp``             out  1     hclk      0      output 1.1 ns       High for ERROR.
``scan_en``           in   1     static    \-     constant in a mode  Shift enable of every scan multiplexer
                                                                      and clock-gate SE pin, partitions
                                                                      included. Low in ``func``.
``test_mode``         in   1     static    \-     constant in a mode  High for the whole scan test, low in
                                                                      functional operation. Bypasses the
                                                                      ``dsp_clk`` reset synchronizer.
``scan_in[7:0]``      in   8     shift     \-     shift budget        Inputs of the eight scan chains. Each
                                                                      chain runs through the top's own
                                                                      segment and then one chain of each
                                                                      partition.
``scan_out[7:0]``     out  8     shift     \-     shift budget        Outputs of the eight scan chains.
====================  ===  ====  ========  =====  ==================  ==========================================

3. AHB-Lite register map
========================

The subordinate decodes ``haddr[15:0]`` as a byte address. Only word
transfers (``hsize`` = 2) at word-aligned addresses are supported. Any other
size, an unaligned address or an unmapped address ends with a two-cycle ERROR
response. ``htrans`` IDLE and BUSY get a zero-wait OKAY. The table below gives
the map. Resources marked hclk are local to the AHB logic. All others are in
the ``dsp_clk`` domain and are reached through the crossing of the
specification (section 4.6), with ``HREADYOUT`` low until the access ends.

======================  ===========  ======  ========================================
Address                 Name         Access  Content
======================  ===========  ======  ========================================
0x0000                  ID           R       {16'h4E5A, 8'h01, 8'(STAGES)}, hclk
0x0004                  SCRATCH      RW      32 bits, reset 0, hclk
0x0008                  STATUS       R       bit 0: ``dsp_clk`` domain in reset, hclk
0x0010 + 4p             DROP[p]      R, W    samples dropped in partition p
                                             (p = 0 to 3)
0x0020 + 4p             SLIP[p]      R, W    ``stat_slip`` events of partition p
0x0030 + 4p             STALL[p]     R, W    cycles with ``link_valid`` high and
                                             ``link_ready`` low at partition p
0x1000 + 0x400 p + 4e   SELECT[p]    RW      select map of partition p, entry e
                                             (e < NUM_ENTRIES), bits 6:0
0x2000 + 4c             FREQ[c]      RW      frequency word of channel c (c < 64),
                                             bits 27:0
0x3000 + 4i             TABLE[i]     RW      quarter-wave entry i (i < 256),
                                             cosine 31:16, sine 15:0
======================  ===========  ======  ========================================

The revision in bits 15:8 of ID is driven by tie cells in the layout, not by
logic, so that a metal-only change can set it (specification, section 8.4).
A write to ID or STATUS ends with a zero-wait OKAY and changes nothing.

STATUS bit 0 reads 1 in an access whose address phase ends from the second
``hclk`` edge after ``dsp_rst_n`` falls up to the third ``hclk`` edge after the
crossing opens, and 0 after that. The crossing opens at the third ``dsp_clk``
edge after ``dsp_rst_n`` rises or, if later, at the third ``dsp_clk`` edge
after the ``hclk`` end confirms the reset. The ``hclk`` end confirms it at the
second ``hclk`` edge after ``dsp_rst_n`` falls, or at the third if a request
to the ``dsp_clk`` end was still raised at the first. It holds a confirmation
up to the ``hclk`` edge at which STATUS bit 0 first reads 0 after that reset.
If ``dsp_rst_n`` falls again before that edge and a ``dsp_clk`` edge lies
between its rise and that edge, the crossing opens at the third ``dsp_clk``
edge after ``dsp_rst_n`` rises, before the ``hclk`` end confirms the new reset
(specification, section 4.6).

Counters are 32 bits wide, saturate at all ones, reset to zero, and are
cleared by any write. Unused bits read as zero and are ignored on writes.
DROP adds ``stat_drop`` in every cycle, so several drops in one cycle all
count. The counters register their events and the clear before counting, so a
count moves one ``dsp_clk`` cycle after its event, and a write that clears a
counter still wins over the events of its own cycle.

Reset of the ``dsp_clk`` domain clears the select maps and the counters. FREQ
and TABLE are held in SRAM, which is not reset, so their contents are undefined
until software writes them and are kept through a reset of either domain.

A wait state is a cycle of the data phase with ``HREADYOUT`` low, the first
cycle of an ERROR response included. The next table gives the least and most
number of wait states of each access in both speed grades, as measured by
``make check-ahb-waits`` in RTL simulation, with ``dsp_clk`` placed at 128
phases of its period against ``hclk`` and no delay on the crossing paths. In
the Start column, idle means that at least one cycle lies between the last data
cycle of the last ``dsp_clk`` access and the address phase, back that the
address phase is in that last data cycle, and next that it is in the cycle
after. The figures are those of an access behind one that ended with OKAY.
After an access that ended with ERROR, an access back has the figures of
next, and an access next those of idle. A FREQ access waits one more ``dsp_clk`` cycle for each datapath read of
the frequency word RAM that it meets. The FREQ rows marked 64 reads give the
longest wait, in which the request meets the first of 64 reads in a row, made
for the first samples of 64 channels after their words were written or after a
``dsp_clk`` reset. The other FREQ row is for an access that meets no read.
Counter, SELECT and TABLE accesses give the same figures with the datapath idle
and with 64 disabled channels at one sample per cycle.

==========================================  =====  =======  ======  =======  ======
\                                                  1.125 GHz        1.2 GHz
------------------------------------------  -----  ---------------  ---------------
Access                                      Start  Least    Most    Least    Most
==========================================  =====  =======  ======  =======  ======
ID, SCRATCH or STATUS                       idle   0        0       0        0
Unmapped address, ERROR                     idle   1        1       1        1
Counter, read or write                      idle   6        6       6        6
\                                           back   7        8       7        7
\                                           next   6        7       6        6
SELECT read                                 idle   7        7       7        7
\                                           back   8        9       8        8
\                                           next   7        8       7        7
SELECT write                                idle   6        6       6        6
\                                           back   7        8       7        7
\                                           next   6        7       6        6
FREQ, read or write                         idle   6        6       6        6
\                                           back   7        8       7        7
\                                           next   6        7       6        6
FREQ read, 64 reads                         idle   29       29      27       27
\                                           back   30       31      28       28
\                                           next   29       30      27       27
FREQ write, 64 reads                        idle   28       29      27       27
\                                           back   29       31      28       28
\                                           next   28       30      27       27
TABLE, read or write                        idle   6        6       6        6
\                                           back   7        8       7        7
\                                           next   6        7       6        6
TABLE refused, ERROR                        idle   7        7       7        7
\                                           back   8        9       8        8
\                                           next   7        8       7        7
Any ``dsp_clk`` resource in reset, ERROR    idle   1        1       1        1
==========================================  =====  =======  ======  =======  ======

4. Access rules
===============

The next table lists what a software access costs the datapath.

=========  ==========================================================
Resource   Effect on the datapath
=========  ==========================================================
SELECT     None. The ``cfg_`` bus is separate from the sample path.
FREQ       None. It waits for a cycle without a datapath read of the
           64x28 RAM, which happens only once after each write.
TABLE      Reads and writes are allowed only while no channel counts
           as enabled (specification, section 4.2); otherwise ERROR. An
           allowed access uses a cycle in which the table stage holds no
           sample or a disabled channel's sample, and takes no slot.
Counters   None.
=========  ==========================================================

A SELECT address at or beyond NUM_ENTRIES of its partition is unmapped and
ends with ERROR. The record of enabled channels is cleared by a ``dsp_clk``
reset, while the FREQ words themselves are kept. A channel whose kept word
is enabled counts as enabled again from its first sample after the reset. ``chan_valid`` is low from the
second rising edge of ``dsp_clk`` after ``dsp_rst_n`` falls.

5. Collisions
=============

Where software and the datapath meet on one address, the outcome is as
follows.

* FREQ[c] written while samples of channel c pass: there is one boundary in the
  sequence of channel c's samples. Samples before it use the old word and the
  continuing old phase. The first sample after it uses the new word with phase
  zero, and later samples continue from there. The boundary lies between the
  samples that reached the phase stage before and after the write's flag was
  set, so software cannot choose it. Every sample of channel c that reaches
  the phase stage after the write's OKAY uses the new word, so the boundary
  lies no later than the samples already in the top pipeline (at most nine
  cycles) when the OKAY is given.
* FREQ[c] read while samples of channel c pass: returns the last word written.
* Two writes to FREQ[c] in a row: the second wins, and the phase restarts at
  zero at the first sample after the second write's flag is set.
* Back-to-back samples of one channel: each sample sees the phase written back
  by the one before it, in every cycle spacing.
* TABLE written while a channel is enabled: refused with ERROR, no change.
* SELECT entry written while its bin emits samples: samples emitted within two
  cycles of the write carry either entry, and none carries the old entry
  after one has carried the new. Later ones carry the new entry.
* Phase: not accessible to software. It is cleared by reset and by a write to
  the channel's FREQ word.
* Counter read while it counts: returns a value taken in one cycle during the
  access. A write clears it; counts of the same cycle are lost.
* Access while the ``dsp_clk`` domain is in reset: ERROR, with no change to
  any table.
* Access pending when the ``dsp_clk`` domain enters reset: an access whose
  OKAY is given at the first ``hclk`` edge after ``dsp_rst_n`` falls
  (``HREADYOUT`` high from that edge) completes. Every other access pending
  at the fall ends with ERROR. A FREQ or TABLE write that the ``dsp_clk`` end
  had already applied stays applied, because those tables are SRAMs and are
  not reset. It is applied once at most. Software that sees this ERROR must
  write the entry again. SELECT entries and counters are reset with the
  domain, those of a write that completed at the fall included.
* ``hclk`` domain reset during an access: the access is either applied whole or
  not at all. The first access after the reset waits until the crossing is
  idle, then completes normally.
