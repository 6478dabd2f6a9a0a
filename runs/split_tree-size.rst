.. ==========================================================================
.. split_tree-size.rst
.. Record of the first cell counts and the stage count
.. ==========================================================================

===================================
First synthesis and the stage count
===================================

1. Cell counts
==============

The first synthesis of each level at SS was counted before placement. The
partition was also synthesized at five and seven stages, with the same RTL
and the synthesis tool's default register handling. The project flow keeps
every register by name for the scan swap and the equivalence proof, which
adds about 9% at six stages. The next table gives the counts.

==========  ==========  ==================  ===============  =============
Level       STAGES      Default synthesis   Project flow     Planned
==========  ==========  ==================  ===============  =============
split_tree  5           27,459              not run          26,000
split_tree  6           36,501              39,970           26,000
split_tree  7           50,467              not run          26,000
nzega_chn   6           9,328               9,242            16,000
==========  ==========  ==================  ===============  =============

At six stages the partition holds 10,677 flip-flops: the history of stages 1
to 3 (1,856), the lower-result delays (about 2,500), the select maps (882),
the merge FIFO (1,472) and the registers of the adder trees. The top holds
1,784.

2. Stage count
==============

Five stages come nearest the planned 26,000 cells, but they cut the function.
A bin of the deepest stage then gives 1/32 of a sample per cycle, so a legal
plan, at most one sample per cycle over all four partitions, can hold at most
32 channels, against the 64 channels at 1.125 Gsps that the specification
asks for. Six stages are the fewest that carry 64 channels (64 stage-6 bins
at 1/64 each). The design therefore stays at six stages, about 40% over the
planned partition size. The estimate of 26,000 cells stays pending with this
figure and cause; the sign-off size limit (1.5 times 52,000) is not at risk.
