.. ==========================================================================
.. release_1_0.rst : release 1.0 of Ishim-SWL
.. ==========================================================================

=====================
Release 1.0
=====================

1. Contents
===========

Release 1.0 is commit f70aecb, on which the release run below was made.
It holds the frozen RTL (commit 82ad159), the flows that build the two
levels, the sign-off configurations with the locked limits, the bench,
the own checks and the documents. Later commits change the records, the
documents and the list of steps of ``make signoff`` (section 4). The
routed databases are not committed; ``make`` rebuilds them from the
committed files, and the release run did so. They are given in the
following table.

=========  ====================================  ====================================  ============
Level      Release run                           Same as                               Sign-off
=========  ====================================  ====================================  ============
swl_part   R21, clean checkout of f70aecb        R18 after its Vt repair (209 swaps)   SIGNOFF PASS
swl_top    R21, clean checkout of f70aecb        R20 after its Vt repair (9 swaps)     TOP_VERDICT
=========  ====================================  ====================================  ============

"Same as" means an equal final netlist and equal Vt swaps (compared by
checksum), at the same thread counts: eight for the partition, six for
the top.

2. Release run
==============

The release run R21 is ``make signoff`` on a clean clone of the
repository in two steps on one build folder:

1. ``make part NUM_CORES=8`` on commit ceb9d41 rebuilt the partition to
   its views (100.7 minutes), with stamps equal to those of commit
   f70aecb, since no partition input changed between the two.
2. After ``git pull`` to f70aecb, ``make signoff NUM_CORES=6`` kept the
   partition (its stamps were unchanged), built the top from synthesis
   through its Vt repair (67 minutes), and ran both sign-offs and every
   own check (RUN_MINUTES minutes in all).

Its results are given in the following table.

=======================================  ================================================
Step                                     Result
=======================================  ================================================
signoff, swl_part                        SIGNOFF PASS, 29 groups: setup +5.2 ps at SS,
                                         hold +5.3 ps at FF, clock-pin slew 46.5 ps at
                                         TT, IR 0.40%, mutants 86.7% and 95.0%
signoff, swl_top                         TOP_RESULT
scan shift simulation                    SCAN_RESULT
latency                                  LAT_RESULT
clock report                             CLOCK_RESULT
flat timing                              FLAT_RESULT
IR at 1.25 times peak                    IR_RESULT
SLVT share                               VT_RESULT
make handoff                             HANDOFF_RESULT
=======================================  ================================================

The four-state reset check was not among the steps of ``make signoff``
on f70aecb. It was added afterwards (commit 4a9ca00) and run by hand in
the release run's clone, where it passed (RESET_RESULT).

3. Open
=======

The open items of the release are those of the README, with their
figures in ``signoff/pending``. The one that fails a step of ``make
signoff`` is the view-arc check of ``make handoff``: the Liberty views
give each output one clock-to-output for early and late, and the top's
views also differ from flat timing on ten setup arcs to axi_clk and on
the falling clock edge's late insertion delay. Hold across the partition
boundary is judged by flat timing, which passes.

4. Hand-off
===========

``make handoff`` writes into ``build/handoff`` for each level the GDS,
the LEF abstract, Liberty at SS, TT and FF (one corner a session, from
constraints without a driving cell), the final netlist, SPEF under each
corner's name, the func, capture and shift SDCs and the pin order
files. The delivered files are those that sign-off judged, and each LEF
matches its layout. None of these files is committed.
