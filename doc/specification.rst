.. ==========================================================================
.. specification.rst
.. Nzega-CHN channelizer specification
.. ==========================================================================

===================================
Nzega-CHN channelizer specification
===================================

1. Design
=========

Nzega-CHN is the four-antenna tunable tree channelizer of a radio-unit front
end, built in ASAP7 for a 1.125 GHz clock (``dsp_clk``, period 888.9 ps).
Each antenna delivers 16-bit complex samples at 562.5 Msps, one sample every
other cycle. One instance of the hardened partition ``split_tree`` splits each
antenna stream through ``STAGES`` interleaved half-band stages (six by
default) and tags the bins chosen by its select map with a channel number. The
top level ``nzega_chn`` buffers the four partition links, tunes every tagged
sample to its channel centre with a per-channel numerically controlled
oscillator (NCO) and sends one sample per cycle to the demodulators. Tables
are loaded over 32-bit AHB-Lite on ``hclk`` (400 MHz), which is asynchronous
to ``dsp_clk``.

The following table gives the fixed names of the design.

=============================  ==================================================
Item                           Name
=============================  ==================================================
Top level                      ``nzega_chn``
Partition, four instances      ``split_tree``, instances ``u_tree0`` to ``u_tree3``
Clocks                         ``dsp_clk`` (888.9 ps, 833.3 ps in the 1.2 GHz
                               grade), ``hclk`` (2.5 ns)
Scan shift clocks              both 10 ns
Modes                          ``func``, ``fast`` (1.2 GHz grade), ``shift``
Sizing parameter               ``STAGES`` in ``nzega_pkg``, 6, range 5 to 7
Partition SRAMs                ``fakeram7_64x256``, two per stage from stage 4
Top SRAMs                      four ``fakeregfile_32x46``, ``fakeram7_64x28``,
                               ``fakeregfile_64x64``, ``fakeram7_256x32``
=============================  ==================================================

Throughout this document R is the antenna sample rate (562.5 MHz), a cycle is
one ``dsp_clk`` period, and B\ :sub:`s` = 2\ :sup:`s-1` is the number of input
branches of stage s.

2. Number formats
=================

Complex values are pairs of two's complement integers (I, Q). The formats are
listed in the next table.

=================  ======  ============================================
Value              Bits    Meaning
=================  ======  ============================================
Antenna sample     16      I and Q, integer units (LSB = 1)
Stage data         16      I and Q, integer units, symmetric saturation
Link sample        20      I and Q in units of 1/16, symmetric saturation
Filter sum         27      I and Q in units of 1/1024, never overflows
Output sample      18      I and Q, see section 4.3
=================  ======  ============================================

Symmetric saturation to N bits clips to the range -(2\ :sup:`N-1` - 1) to
2\ :sup:`N-1` - 1, so that negation and multiplication by plus or minus j are
exact. ``a >>> k`` is an arithmetic shift right (rounding toward minus
infinity).

Rounding of a filter sum ``acc`` (after rotation, section 3.4) is done twice:

.. code-block:: text

   link  = sat20((acc + 32) >>> 6)      link sample, 20 bits
   data  = sat16((link + 8) >>> 4)      stage data, 16 bits

``link`` is what a tagged sample carries on the link. ``data`` feeds the next
stage.

3. Partition split_tree
=======================

3.1 Filter
----------

Every stage uses the same 11-tap half-band prototype h[k], k = 0 to 10, in units
of 1/1024. The taps at odd distance from the centre are zero.

======  ======  ==========================
Taps    Value   Canonical signed digits
======  ======  ==========================
h0 h10  18      16 + 2
h2 h8   -73     -64 - 8 - 1
h4 h6   311     256 + 64 - 8 - 1
h5      512     512
======  ======  ==========================

The prototype has unit gain at DC, a pass band to 0.15 of its input rate with
0.64% ripple and a stop band from 0.35 with 42.7 dB attenuation.

3.2 Stage 1
-----------

Stage 1 receives the antenna samples x[n], n = 0, 1, 2 and so on from the start
of the sequence (section 3.6), and x[n] = 0 for n < 0. It shifts by a quarter of
its rate and does not decimate. For every n it forms two sums:

.. code-block:: text

   P[n]     = 18 x[n] + 73 x[n-2] + 311 x[n-4] - 311 x[n-6] - 73 x[n-8] - 18 x[n-10]
   C[n]     = 512 j x[n-5]
   accU[n]  = (-j)^n (P[n] + C[n])       output branch 0, centre +R/4
   accL[n]  = ( j)^n (P[n] - C[n])       output branch 1, centre -R/4

3.3 Stages 2 to STAGES
----------------------

Stage s (s >= 2) has B\ :sub:`s` input branches. From stage 2 on, the shift is a
quarter of the stage's output rate, one eighth of its input rate. The rotation
by exp(+-j pi k/4) is folded into the taps, and the decimated sums are rotated
by powers of j. For input branch b with samples x[n], at every even n = 2m, with
x\ :sub:`k` = x[2m-k]:

.. code-block:: text

   accU[m] = (-j)^m ( 18 x0 - 73 j x2 - 311 x4 - 311 j x6 - 73 x8 + 18 j x10 + (-362 - 362j) x5 )
   accL[m] = ( j)^m ( 18 x0 + 73 j x2 - 311 x4 + 311 j x6 - 73 x8 - 18 j x10 + (-362 + 362j) x5 )

The value 362 (256 + 128 - 16 - 4 - 2) is 512/sqrt(2) rounded. At odd n the
sample is only stored. Both sums are computed from the same eight stored samples
and the new one.

3.4 Rotation and rounding
-------------------------

A sum is rotated before rounding. (-j)(I + jQ) = Q - jI and j(I + jQ) = -Q + jI.
The exponent is n for stage 1 and m for later stages, both counted from the
start of the sequence. Both components are then rounded by section 2.

3.5 Bin order and schedule
--------------------------

Every stage emits exactly one sample per cycle once it runs. Stage s emits its
2\ :sup:`s` output branches (bins) in index order, bin j = c mod 2\ :sup:`s` in
its output cycle c, with sample index m = c div 2\ :sup:`s`.

Stage 1 takes one sample per slot (every other cycle) and emits bin 0 (upper)
and bin 1 (lower) of that sample in two consecutive cycles.

Stage s >= 2 takes its input in periods of B\ :sub:`s` cycles. In period p, slot
k carries sample p of input branch k. In an even period (p = 2m) both sums of
every branch are formed. The upper result of input branch k is bin k, emitted
in the same period, and the lower result is bin k + B\ :sub:`s`, emitted in slot
k of the following (odd) period. Bin j of stage s thus comes from input branch
j mod B\ :sub:`s`, upper for j < B\ :sub:`s` and lower otherwise. Its centre
frequency, relative to the antenna band centre, is

.. code-block:: text

   f(1, 0) = +R/4        f(1, 1) = -R/4
   f(s, j) = f(s-1, j mod Bs) + R / 2^(s+1)     j <  Bs
   f(s, j) = f(s-1, j mod Bs) - R / 2^(s+1)     j >= Bs

Bin spacing at stage s is R / 2\ :sup:`s` and each bin is sampled at
R / 2\ :sup:`s-1`, twice its spacing. Each bin of stage s gives one sample
every 2\ :sup:`s` cycles.

3.6 Slot schedule and re-alignment
----------------------------------

After reset the partition is idle until the first cycle in which ``ant_valid``
is captured high. That cycle is slot 0 of a sequence, and slots follow every
other cycle.

* In a slot with ``ant_valid`` high, the sample is taken.
* In a slot with ``ant_valid`` low, a zero sample is taken and ``stat_slip``
  pulses for one cycle.
* In a cycle between slots, ``ant_valid`` high is ignored, unless the last slot
  had ``ant_valid`` low. Then the schedule re-aligns: that cycle becomes slot 0
  of a new sequence, its sample is taken, and ``stat_slip`` pulses.

Each missed slot and each re-alignment gives one pulse of ``stat_slip``, so a
valid pattern shifted by one cycle counts two. An antenna that stops keeps the
schedule running on zero samples and counts a slip in every slot until it
resumes or the partition is reset. Antenna samples use the full 16-bit range,
-32768 included.

At the start of a sequence every stage restarts as after reset. History reads
as zero, sample indices (and with them the rotation exponents) start at zero,
and samples of the old sequence still inside the stages are discarded. The link
therefore carries a prefix of the old sequence's tagged samples, then the
tagged samples of the new sequence from its start. Samples of the old sequence
that would be offered to the merge FIFO from cycle 2 on, counted as in section
3.12 from the port cycle of the new sequence's first sample, are discarded, and
earlier ones are kept. The select maps, the merge FIFO and the link register
keep their contents.

3.7 History storage
-------------------

Stages 1 to 3 hold their history in flip-flops. Stage s >= 4 holds one
256-bit word per input branch, eight complex samples of 32 bits, in two
single-port ``fakeram7_64x256`` banks: even branches in bank A and odd branches
in bank B, at address branch div 2. Each bank alternates a read cycle and a
write cycle. The word read for branch b in cycle t is written back, updated,
in cycle t + D with D odd and D < B\ :sub:`s`. SRAM contents are not reset. In
the first period of a sequence every stage reads its history as zero, so every
output is defined from the first sample and after a re-alignment.

3.8 Select map
--------------

Each stage has a select map of 2\ :sup:`s` entries. An entry is seven bits:
bit 6 enables the bin and bits 5:0 give its channel. All stages share one flat
index: bin j of stage s is entry 2\ :sup:`s` - 2 + j (0 to 125 at six stages,
0 to 253 at seven). Reset clears every entry, so no bin is selected.

A bin sample whose entry is enabled is tagged. Its link word is
{channel[5:0], link I[19:0], link Q[19:0]} (46 bits).

3.9 Merge FIFO and link
-----------------------

The tagged samples of one cycle enter one merge FIFO of 2\ :sup:`STAGES-1`
entries, in stage order. Space is judged at the start of the cycle: a sample
that finds no free entry is dropped, together with the later stages' samples of
that cycle. ``stat_drop[2:0]`` gives the number of samples dropped in each
cycle, one cycle later.

The link register is the last flip-flop of the partition. It loads the head of
the merge FIFO whenever it is empty or ``link_ready`` is high. A word is
transferred in every cycle in which ``link_valid`` and ``link_ready`` are both
high. Words of one partition leave in the order they were tagged.

A channel plan is legal when it uses at most 64 channels and its selected bins,
summed over all four partitions, give at most one sample per cycle (a stage s
bin counts 1/2\ :sup:`s`). Every legal plan is carried without loss while
``chan_ready`` is high, except in the cycles that follow a re-alignment, when
the last burst of the old sequence and the first of the new one can overlap in
the merge FIFO. Samples lost then are counted on ``stat_drop``. After
``chan_ready`` has been low, the backlog drains only in the cycles that the
plan leaves free, so a plan at one sample per cycle keeps it: samples can
still be dropped after ``chan_ready`` is high again, and latency stays longer
by the backlog.

3.10 Configuration port
-----------------------

``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are captured at the
partition boundary. A write is applied in the cycle after capture. For a read,
``cfg_rdata`` shows the entry two cycles after ``cfg_valid`` is at the port and
holds it until the next read. A read in the cycle after a write to the same
entry returns the new value. An address of NUM_ENTRIES or more is ignored on a
write and reads as zero. A sample of a bin whose entry is written carries
either the old or the new entry if it is tagged within two cycles of the cycle
in which the write is applied, and none carries the old entry after one has
carried the new. Later samples carry the new entry.

3.11 Reset
----------

``rst_n`` is synchronous and is captured at the partition boundary like every
other input, so the partition leaves reset one cycle after ``rst_n`` rises at
its port. A sample or a configuration access at the port in the cycle in which
``rst_n`` is first seen high is ignored. The first one taken is in the next
cycle. During reset ``link_valid``, ``stat_drop``, ``stat_slip`` and
``cfg_rdata`` are zero, the select maps are cleared and the schedule is idle.

3.12 Pipeline offsets
---------------------

The stage pipelines give fixed offsets between the stages at the merge FIFO,
and these are part of this specification because the bound of section 6
depends on them. Bin j of sample m of stage s is offered to the merge FIFO in
cycle O\ :sub:`s` + m 2\ :sup:`s` + j, counted from the port cycle of the
antenna sample that starts the sequence, and is written at the end of that
cycle. Stage 1 has O\ :sub:`1` = 3, each flip-flop stage (2 and 3) adds 5
cycles and each SRAM stage adds 6. The next table gives the offsets.

=============  ====  ====  ====  ====  ====  ====  ====
Stage          1     2     3     4     5     6     7
=============  ====  ====  ====  ====  ====  ====  ====
Offset (cyc.)  3     8     13    19    25    31    37
=============  ====  ====  ====  ====  ====  ====  ====

Each SRAM stage writes a history word back D = 3 cycles after reading it.

4. Top level nzega_chn
======================

4.1 Antenna registers, link FIFOs and arbiter
---------------------------------------------

Each antenna's valid, I and Q inputs are registered once in the top, beside
the partition's antenna pins, and the partition takes them from these
registers. An antenna sample therefore reaches its partition one cycle after
it is at the port, and every latency from an antenna to the channel stream is
one cycle longer than the partition's own.

Each partition link writes straight into its own 32-entry FIFO
(``fakeregfile_32x46``). ``link_ready`` is a flip-flop output, low during
reset, and the FIFO never overflows. A work-conserving round-robin arbiter
takes one word per cycle from the non-empty FIFOs, starting after the
partition it served last.

4.2 Channel tables
------------------

Each channel c (0 to 63) has a frequency word F[c] of 28 bits and a 24-bit
phase.

==========  =================================================
Bits        Field
==========  =================================================
23:0        phase step, unsigned, modulo 2\ :sup:`24`
26:24       gain shift g, 0 to 7
27          channel enable
==========  =================================================

The frequency word lives in ``fakeram7_64x28``, the register that software
reads and writes. The datapath keeps a copy of it beside the phase in
``fakeregfile_64x64`` (bits 23:0 phase, bits 51:24 the copy, bits 63:52 zero).
A per-channel flag marks a channel whose copy is stale. Reset sets every flag.
A software write to F[c] sets flag c.

For each sample of channel c, in the order the arbiter serves them:

* If flag c is set, the word is read from ``fakeram7_64x28``, the phase is taken
  as zero and the flag is cleared. Otherwise the word and the phase are the
  stored ones.
* The sample uses that phase, and phase plus step (modulo 2\ :sup:`24`) is
  stored with the word.
* A sample of the same channel in any later cycle sees the stored result, by
  forwarding where the RAM has not yet been written.

The datapath reads ``fakeram7_64x28`` only for the first sample after a write,
so software access to it never takes an output slot. A software access waits
for a cycle in which the datapath does not read it.

A channel counts as enabled from a FREQ write with bit 27 set, or from the
datapath's read of a word with bit 27 set when the channel's flag is set (the
first sample after a ``dsp_clk`` reset), until a FREQ write with bit 27
clear. A software access to ``fakeram7_256x32`` is refused while any channel
counts as enabled. An allowed access is made in a cycle in which the table
stage holds no sample or a sample of a disabled channel, which does not read
the table, so it never takes an output slot. An access still waiting when a
channel comes to count as enabled ends with ERROR and changes nothing.

4.3 Quarter-wave table and mixer
--------------------------------

``fakeram7_256x32`` holds 256 entries, sine in bits 15:0 and cosine in bits
31:16, as signed values for the first quadrant. Software loads entry i with
round(32767 sin(pi i/512)) and round(32767 cos(pi i/512)). For phase p,
q = p[23:22] and i = p[21:14] give the table entry (S, C), and the phasor
(c, s) is

=====  =========  =========
q      c          s
=====  =========  =========
0      C          S
1      -S         C
2      -C         -S
3      S          -C
=====  =========  =========

with c and s as 17-bit values. For a link sample (I, Q) of 20 bits:

.. code-block:: text

   pi  = I c - Q s
   pq  = I s + Q c
   out = sat18(((p << g) + 65536) >>> 17)     for p = pi, pq, symmetric saturation

A sample of an enabled channel leaves as {channel, out I, out Q}. A sample of a
disabled channel updates the phase and is then discarded.

4.4 Output stream
-----------------

``chan_valid``, ``chan_id``, ``chan_i`` and ``chan_q`` come from flip-flops.
A sample is transferred in every cycle in which ``chan_valid`` and
``chan_ready`` are high. While ``chan_ready`` is low, the pipeline holds its
samples and the link FIFOs fill. Samples of one channel leave in the order of
their link words; samples of different partitions may interleave in any order
that the arbiter gives. A link word written into an empty FIFO reaches the
output register within 12 cycles when no other FIFO holds a word and
``chan_ready`` is high.

4.5 Resets
----------

``dsp_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. The synchronized reset is registered once more and drives the
partitions' ``rst_n`` and the top pipeline. The first antenna sample that can
be accepted is the one at the port at the fourth rising edge of ``dsp_clk``
after ``dsp_rst_n`` rises, since the antenna registers pass it to the
partition at the fifth. In ``test_mode`` the synchronizer is bypassed.

``hresetn`` is released synchronously to ``hclk`` and resets the AHB logic
directly. A transfer in the first cycle after its release is accepted.

While the ``dsp_clk`` domain is in reset, ``chan_valid`` and ``link_ready`` are
low, no antenna sample is accepted, and AHB accesses to ``dsp_clk`` resources
end with ERROR. While only the ``hclk`` domain is in reset, the datapath keeps
running with its tables.

4.6 Crossings
-------------

Table, select-map and counter accesses cross from ``hclk`` to ``dsp_clk`` by a
four-phase request and acknowledge. The request passes a two-flop synchronizer.
Address, write data and direction are held in ``hclk`` flip-flops from before
the request rises until the acknowledge is seen. The acknowledge returns
through a two-flop synchronizer, with read data and an error bit held in
``dsp_clk`` flip-flops until the request falls.

* The ``dsp_clk`` end performs an access only on a request that rises after it
  has seen the request low since the crossing opened after its own reset. It
  registers the held fields once, in the cycle in which it takes the request.
* After a ``dsp_clk`` reset the crossing opens with the reset register, or
  later if the ``hclk`` end has not yet confirmed the reset. The ``hclk`` end
  confirms it, through a two-flop synchronizer, once it sees the reset and
  holds no request. It holds the confirmation until its view of the
  ``dsp_clk`` domain has released, so a reset that follows closely can open
  the crossing with the reset register (interface description, section 3). No
  request is raised while a confirmation is held, so a request that the
  ``hclk`` end raised before it saw the reset is never taken, whatever the
  pulse length and the clock ratio.
* The held address, data and direction have no reset and change only while the
  crossing is idle, so an ``hclk`` reset never alters a command that the
  ``dsp_clk`` end may still be taking.
* The ``hclk`` end raises a new request only after it has seen the acknowledge
  low, at its synchronizer output, in two consecutive ``hclk`` cycles. A new
  access waits with ``HREADYOUT`` low meanwhile.
* Each end sees the other domain's reset through a reset synchronizer, which
  asserts at once and releases after two cycles of its own clock, so a reset
  pulse of any length is seen. The ``hclk`` end's view asserts from
  ``dsp_rst_n`` itself and releases after the crossing has opened. The
  synchronizer's output is registered once more in the receiving clock before
  any logic uses it, so the view changes only on that clock's edges.
* While the ``dsp_clk`` end sees the ``hclk`` domain in reset, it holds the
  acknowledge low and applies nothing. An access that it has not applied by
  then is abandoned. An acknowledge of an access from before an ``hclk`` reset
  is therefore never taken for a new access.
* An access that is pending when the ``dsp_clk`` domain enters reset ends with
  ERROR, unless its OKAY was decided at the first ``hclk`` edge after
  ``dsp_rst_n`` falls. At a later edge the reset wins over an acknowledge.
* An access is applied whole or not at all.

5. Configuration and status
===========================

The register map, the access rules and the outcome of every collision between
software and the datapath are given in the Nzega-CHN interface description.
Antenna k (``antk_``) feeds partition instance ``u_treek``, and partition k
owns SELECT[k], DROP[k], SLIP[k] and STALL[k].

6. Merge FIFO bound
===================

The bound is found by the plan checker of the reference model, which simulates
the emission schedule of section 3.5 cycle by cycle over every relative
alignment of the stages, and the top link FIFOs over every alignment of the
four partitions under round robin. Occupancy is counted as the entries held at
the start of a cycle plus that cycle's arrivals. The next table gives the
results for the plans of the plan review (R2, R3).

===========================================  =====  ==========  ===============
Plan                                         Rate   Merge FIFO  Link FIFO, each
===========================================  =====  ==========  ===============
22 stage-6 and 21 stage-5 bins, first slots  1.0    23          2
stage-1 bin 0 and stage-6 bins 0 to 31       1.0    18          2
8 stage-5 bins in each of four partitions    1.0    2           7
16 stage-6 bins in each of four partitions   1.0    n/a         13
16 stage-5 bins in each of four partitions   2.0    illegal     illegal
===========================================  =====  ==========  ===============

The table gives examples, not a bound. A legal plan can fill a link FIFO, so
STALL can count while ``chan_ready`` is high.

7. Speed grades
===============

One layout of each level is signed off in two speed grades. The 1.125 GHz
grade is timed in mode ``func``, which is the main mode: the bench period,
the power goals and the IR drop limits are taken in it. The 1.2 GHz grade is
timed in mode ``fast``, which differs from ``func`` only in the ``dsp_clk``
period and, at the partition, in the port budgets that the built top
derives (split_tree clock latency and budgets, section 11). The next table
gives the rates of the two grades.

=================================  ========================  ========================
Rate                               1.125 GHz (``func``)      1.2 GHz (``fast``)
=================================  ========================  ========================
``dsp_clk`` period                 888.9 ps                  833.3 ps
Antenna sample rate R, each        562.5 Msps                600 Msps
Bin width at stage s               562.5 MHz / 2\ :sup:`s`   600 MHz / 2\ :sup:`s`
Output stream                      1.125 Gsps                1.2 Gsps
=================================  ========================  ========================

The following are the same in both grades:

* the cycle behaviour at every port, which the benches check at one period,
* the chip's absolute port delays and clock edge (445 ps into ``ant*``,
  355 ps on ``chan_*``, from the chip's ``dsp_clk`` edge at 595 ps at SS),
  and the AHB-Lite budget of 1.1 ns from the ``hclk`` mean,
* the clock tree, its insertion limit of 595 ps, its skew limit of 100 ps
  and the partition's published latency,
* hold, which does not depend on the period,
* the one-cycle link from the partition's link register to the top's link
  FIFO, and the bound of 12 cycles from link to output (8 cycles measured),
* the bound of one ``dsp_clk`` period on every crossing path, which is
  833.3 ps in the 1.2 GHz grade.

The number of ``hclk`` wait states of an AHB-Lite access to a ``dsp_clk``
resource depends on the grade and is given in the Nzega-CHN interface
description, section 3.

8. Spare cells and metal-only changes
=====================================

From release 1.4 both levels, ``split_tree`` and ``nzega_chn``, carry spare
cells in their base layers, so that a later change of function can be made
by metal and vias alone (a metal-only change). The function of release 1.4
is that of release 1.3, and every limit and goal of release 1.3 holds in
all three modes. The spare cells, their regions and their amounts are given
in the Nzega-CHN top-level floorplan, section 12. They count as cells of
their level in cell area, utilization, power and SLVT share, and the spare
flops' clock pins count in insertion delay and skew.

8.1 Base layers
---------------

The base layers are every layer of the kit below M1, with V0 and the
threshold-voltage layers included. They are taken by name from the ASAP7
layer map that the kit's KLayout technology names. The GDS is streamed with
the same technology, whose DEF reader gives M1 to M9 and V0 to V9 the
numbers of the layer map, and the standard cells bring their base layers
from the kit's cell layouts at those numbers. The next table lists the base
layers with their GDS layer and the datatypes that the map gives them
(0 drawing, 2 label, 3 net, 4 blockage, 251 pin).

==========  =========  ===============  ===================================
Layer       GDS layer  Datatypes        Kind
==========  =========  ===============  ===================================
well        1          0, 251           front end
fin         2          0                front end
P_SUB       3          251              front end, substrate pin
Gate        7          0, 2, 3, 251     front end
Dummy       8          0                front end
GCut        10         0                front end
Active      11         0                front end
Nselect     12         0                front end
Pselect     13         0                front end
LIG         16         0, 2, 3, 4, 251  middle of line
LISD        17         0, 2, 3, 4, 251  middle of line
V0          18         0, 4, 251        middle of line
SDT         88         0, 4             middle of line
SLVT        97         0                threshold voltage
LVT         98         0                threshold voltage
SRAMVT      110        0                threshold voltage of SRAM cells
SRAMDRC     99         0                marker of the SRAM rules
BOUNDARY    100        0                marker of the cell outline
==========  =========  ===============  ===================================

RVT has no layer of its own. A cell with neither LVT nor SLVT is RVT, so a
swap between any two threshold voltages adds or removes a shape on a base
layer. M1 to M9, V1 to V9, text and the die area are not base layers.

8.2 Kept instances
------------------

A metal-only change also keeps the instance list of the level's DEF: every
standard cell and macro, and at the top every partition, with its master,
origin and orientation. Taps, fill, tie cells and spares are kept like any
other cell. A change of placement status alone is not a change of the list.

8.3 What a metal-only change may do
-----------------------------------

The next table gives what a metal-only change may and may not do.

=============================================  ============
Change                                         Metal-only
=============================================  ============
Connect or disconnect a pin of an existing     yes
cell, spare and tie cells included
Reroute on M1 and above, vias included         yes
Add or remove a cell                           no
Move a cell or change its orientation          no
Resize a cell or swap it for another master    no
Swap the threshold voltage of a cell           no
=============================================  ============

Sizing, buffering and threshold-voltage swaps are therefore closure tools of
the base only. A change that needs a buffer or a hold buffer takes one from
a spare group.

8.4 Revision field
------------------

Bits 15:8 of the ID register (interface description, section 3) hold the
revision, 8'h01. They are driven by eight tie cells that the flow keeps, one
per bit, in the wrapper instance ``u_ahb.u_revision`` (module
``tie_field``), as the next table gives.

=======  =============  =====  ============
ID bits  Revision bits  Value  Cell
=======  =============  =====  ============
8        0              1      ``TIEHIx1``
9 to 15  1 to 7         0      ``TIELOx1``
=======  =============  =====  ============

A change of revision moves a bit's net from its tie cell to a tie cell of the
other polarity, such as the ``tiehi`` or ``tielo`` cell of a nearby spare
group, and leaves the old tie cell's output open.

8.5 Judging a change
--------------------

A later metal-only change is judged in two ways.

* By the sign-off command, as any layout is. Its routing check runs the
  router's checker on the whole die with the technology rules, and its LVS
  traces every wire and via to every pin, so the new metal is checked over
  the whole die, although the DRC deck reads sampled windows.
* By the base-layer comparison, ``make check-base``. It XORs each base layer
  of the changed GDS with that of the base in KLayout, over the flattened
  top cell (the top's comparison takes in the partitions at their four
  places), and compares the DEF instance lists of section 8.2. It fails on
  any difference, so a moved cell and a threshold-voltage swap both fail.
  ``make check-bad-base`` requires it to fail on a copy of each level with
  one cell moved by three sites and on one with an RVT cell made LVT.

A metal-only change cannot size or swap, so it must fit within the timing
margin of the base. The release record of the base gives the setup and hold
margin of each level, unit and grade (``make margin-table``). A change that
a grade's margin cannot carry is not metal-only and needs a new base. No
margin goal is added to the limits of this specification.
