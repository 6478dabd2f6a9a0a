.. ==========================================================================
.. clock_transition.rst
.. Clock pin transition and a repeatable clock report
.. ==========================================================================

==================================================
Clock pin transition and a repeatable clock report
==================================================

1. Cause
========

The clock report named its inputs by the SHA-256 of whole files. Sign-off
writes each SPEF with the time of writing in its ``*DATE`` line, so every
clean rebuild changed the committed report although every figure repeated.

The partition's views took the published latency at a clock pin transition
of 20, 14 and 10 ps at SS, TT and FF. In flat timing of run 30 the top
delivers 24.0 to 24.7 ps at SS and 14.6 to 14.8 ps at FF at the four
partition pins, so the partition's registers were clocked 1.1 to 1.6 ps
later than published. TT was not timed flat.

2. Fix
======

The report's digest now leaves out the lines that hold only a write time or
a tool version: the ``*DATE``, ``*VENDOR``, ``*PROGRAM`` and ``*VERSION``
lines of a SPEF, whole-line comments of a netlist, and the ``generated-by``
comment and ``date`` attribute of a timing view. The partition's
``latency.txt`` joined the inputs.

The partition now publishes its latency at the transition that the top
delivers, the slowest of the four pins rounded up to the next whole
picosecond (split_tree clock latency and budgets, section 6). The figures
stand in ``flow/split_tree/clock_pin.tcl``, which the views and the clock
report read. They are kept out of ``settings.tcl``, whose every change
rebuilds the partition's layout stages. Each view states the transition
beside the latency. The clock report adds mode ``func`` at TT, gives the
delivered and the published transition of each instance, fails where the
delivered one is larger, and states the slowest delivered transition
rounded up, which is the figure to publish after a new layout.

3. Runs
=======

Every run below used the layouts of run 30 (b107cb4), copied into the build
folder, with four threads unless stated. No layout stage was meant to run,
and no whole sign-off was run.

The transition was first measured with views written at 25, 19 and 15 ps.
The clock report gave these lines at TT, so TT was set to 18 ps and the
views written again:

.. code-block:: text

   18.0 ps at u_tree1, rounds up to 18 ps, the next whole picosecond.
   PASS func TT pin transition u_tree1: delivered 18.0 ps, within the published 19.0 ps

That first ``make clock-report`` rebuilt the top from synthesis to the ECO
stage before it ran, at the flow's default of six threads, because the
top's stages take the partition's views and ``latency.tcl`` as inputs and
``-o`` on the command line does not reach the inner make that
``clock-report`` starts. The rebuilt ``eco.def`` equals run 30's
``final.def`` byte for byte, so the final DEF was kept. The top's flow
reads the SS view alone for the latency, and the SS view is the same at 19
and at 18 ps on TT. Later runs held the top with
``-o build/nzega_chn/final.def``, given also in ``MAKEFLAGS``.

The commands of the final runs were these:

.. code-block:: text

   make views-split_tree THREADS=4
   make check-clocks CHECK_THREADS=4 -o build/nzega_chn/final.def
   cp build/checks/flat/clock_report.rst runs/clock_report.rst
   make clock-report CHECK_THREADS=4 -o build/nzega_chn/final.def \
     MAKEFLAGS="-o build/nzega_chn/final.def"
   make check-bad-clocks CHECK_THREADS=4 -o build/nzega_chn/final.def \
     MAKEFLAGS="-o build/nzega_chn/final.def"

4. Repeat of the report
=======================

A second build folder, ``build/rebuild``, took only the final DEF of both
levels and the partition's final database. Sign-off's extraction wrote both
levels' SPEFs again (``signoff run ... --only parasitics``, each with its
own ``--out``), the views and their SPEFs were written again, and the
netlists were written again from the DEFs. The clock report was then run
on that folder:

.. code-block:: text

   signoff run signoff/split_tree.toml -D build=build --only parasitics -j 4 \
     --out build/rebuild/signoff/split_tree
   signoff run signoff/nzega_chn.toml -D build=build --only parasitics -j 4 \
     --out build/rebuild/signoff/nzega_chn
   make views-split_tree BUILD=build/rebuild THREADS=4 -o build/rebuild/split_tree/final.def
   make build/rebuild/checks/netlist/split_tree_final.v build/rebuild/checks/netlist/nzega_chn_final.v \
     BUILD=build/rebuild CHECK_THREADS=4 -o build/rebuild/split_tree/final.def -o build/rebuild/nzega_chn/final.def
   make check-clocks BUILD=build/rebuild CHECK_THREADS=4 \
     -o build/rebuild/split_tree/final.def -o build/rebuild/nzega_chn/final.def
   diff build/checks/flat/clock_report.rst build/rebuild/checks/flat/clock_report.rst

The diff was empty, and both reports equal the committed one (SHA-256
86f35a7696b7). The next table compares the inputs of the two folders.

=============================  ===================  =================  =============
Input                          Whole file           Old digest         New digest
=============================  ===================  =================  =============
Partition SPEF, sign-off       differs (``*DATE``)  acdf5628275c,      c2a1d2e16b9b
                                                    47d8e45ea248       in both
Top SPEF, sign-off             differs (``*DATE``)  f8818884ca9e,      5bd974baa737
                                                    154aee14f81b       in both
Partition views, SPEFs, LEF,   equal                equal              equal
``latency.txt``
Netlists of both levels        equal                equal              equal
=============================  ===================  =================  =============

A change of one figure must still change the digest. In a copy of the
rebuilt partition SPEF, one capacitance of ``ant_i[0]`` was changed from
4.89054e-05 to 4.89055e-05 pF, and ``clock_report_file.tcl`` was run on the
same sections with that copy. Its report differed from the first in one
line, the digest of the SS parasitics (c2a1d2e16b9b to ede6b51e6846). A
copy with only its ``*DATE`` and ``*VERSION`` lines changed gave the first
report unchanged.

5. Results
==========

The next table gives the latency match and the transitions before and
after, from the clock report on run 30's layouts. Before, the views at 20
and 10 ps were matched against flat timing at SS and FF only.

======  =======================  ===================  ===================
Corner  Delivered transition     Published            Worst latency match
                                 transition           (limit 20 ps)
======  =======================  ===================  ===================
SS      24.0 to 24.7 ps          20 ps, now 25 ps     3.0 ps, now 1.5 ps
TT      17.6 to 18.0 ps          14 ps, now 18 ps     not run, now 1.5 ps
FF      14.6 to 14.8 ps          10 ps, now 15 ps     2.7 ps, now 1.4 ps
======  =======================  ===================  ===================

The published latency moved from 237.0 to 319.4 ps to 238.5 to 321.0 ps at
SS, from 179.8 to 243.6 ps to 180.9 to 244.7 ps at TT, and from 146.6 to
199.6 ps to 147.8 to 200.9 ps at FF. Only the latency comments of the timing
views and the abstract changed, and the views' timing arcs are the same.
The hand-off check of ``latency.txt`` (``scripts/check_views.py --only
latency``) passes on the new file, which has a fifth column.

``check-bad-clocks`` passed. The new bad input, views and ``latency.txt``
that state 10 ps at every corner, failed on the transition of every
instance in all five sessions, 20 of 20, and on the views against
``clock_pin.tcl`` in each session, with the latency match passing:

.. code-block:: text

   FAIL func SS pin transition u_tree1: delivered 24.7 ps, over the published 10.0 ps
   FAIL func SS published transition: SS view states 10.0 ps, latency.txt 10.0 ps, settings 25.0 ps

6. Not run or open
==================

* The top was not laid out again against the new views beyond the rebuild
  of section 3, and no sign-off run judged the new views. The hand-off
  folder and ``make check-handoff`` were not run.
* About 1.4 ps between flat timing and the published latency remains at
  every corner, flat timing being the later. Its cause was not traced.
* The rounding leaves 0.3 ps of margin at SS, none at TT and 0.2 ps at FF.
  A new layout of either level that delivers a slower transition fails the
  clock report until ``clock_pin.tcl`` and the views are renewed.
* The repeat covers extraction, views, netlists and the report on the same
  layouts. A clean rebuild from synthesis on was not run, so whether the
  layout itself repeats is shown only by the top's rebuild of section 3.
