.. ==========================================================================
.. release_1_0.rst : release 1.0 of Ishim-SWL
.. ==========================================================================

=====================
Release 1.0
=====================

1. Contents
===========

Release 1.0 is commit a0ff9bf, on which the last step of the release run
below was made. It holds the frozen RTL (commit 82ad159), the flows that
build the two levels, the sign-off configurations with the locked
limits, the bench, the own checks and the documents. Its flows are those
of commit f70aecb. Later commits change only the records and the
documents. The routed databases are not committed; ``make`` rebuilds
them from the committed files, and the release run did so. They are
given in the following table.

=========  ====================================  ====================================  ============
Level      Release run                           Same as                               Sign-off
=========  ====================================  ====================================  ============
swl_part   R21, clean checkout                   R18 after its Vt repair (209 swaps)   SIGNOFF PASS
swl_top    R21, clean checkout                   R20 after its Vt repair (9 swaps)     SIGNOFF PASS
=========  ====================================  ====================================  ============

"Same as" means an equal final netlist and equal Vt swaps (compared by
checksum), at the same thread counts: eight for the partition, six for
the top.

2. Release run
==============

The release run R21 was made in one clone of the repository, cloned
empty, with its build folder on the local cache, in three steps:

1. ``make part NUM_CORES=8`` on commit ceb9d41 rebuilt the partition to
   its views in 100.7 minutes. No partition input changed between
   ceb9d41 and a0ff9bf, so its stamps hold for both.
2. After ``git pull`` to f70aecb, ``make signoff NUM_CORES=6`` kept the
   partition, built the top from synthesis through its Vt repair in 67
   minutes, and ran both sign-offs. The partition gave SIGNOFF PASS. The
   top passed 29 groups and failed the record group alone, because
   runs/signoff.csv of that commit still held run R19's figures (hold
   -0.057 ns, four exceptions, 16 excepted endpoints), while R20's were
   recorded one commit later. The run was stopped in its scan shift
   step.
3. After ``git pull`` to a0ff9bf, which carries R20's recorded figures
   and the reset check as a step of ``make signoff``, ``make signoff
   NUM_CORES=6`` rebuilt nothing and ran both sign-offs and every own
   check in 69 minutes. It ended with make handoff as its one failed step.

The results of the third step are given in the following table.

=======================================  ================================================
Step                                     Result
=======================================  ================================================
signoff, swl_part                        SIGNOFF PASS, 29 groups: setup +5.2 ps at SS,
                                         hold +5.3 ps at FF, clock-pin slew 46.5 ps at
                                         TT, IR 0.40%, mutants 86.7% and 95.0%
signoff, swl_top                         SIGNOFF PASS, 30 groups with the record: setup
                                         +10.9 ps at SS, hold +7.1 ps at FF, clock-pin
                                         slew 22.8 ps at TT, IR 0.99%, drc 0
four-state reset check                   pass
scan shift simulation                    pass, every chain at both levels
latency                                  pass, 12 cycles against 16
clock report                             pass, partitions +15.5 ps at SS and +11.6 ps
                                         at FF from the strip's mean, against 30 ps
flat timing                              pass in every mode at SS and FF, setup +5 ps
                                         and hold +5 ps, both inside a partition
IR at 1.25 times peak                    pass, VDD 1.534% (u_part3), VSS 1.738%
                                         (u_part1), against 3%
SLVT share                               pass, 13.4% partition, 8.4% top
make handoff                             fail: delivered files and LEF pass at both
                                         levels; view arcs fail (partition 198, 182
                                         and 155 arcs at SS, TT and FF; top 718, 717
                                         and 703)
=======================================  ================================================

``signoff run signoff/swl_top.toml --release -j 8`` in the same clone on
a0ff9bf then gave SIGNOFF PASS with 30 groups in 24 minutes. The
partition's ``--release`` run (commit fbbaad6, the same configuration
and layout) had given SIGNOFF PASS with 29 groups.

The run was made on a machine of the project's kind: an AMD EPYC with
15 cores, one thread a core, and 48 GiB. The CPU's exact model was not
recorded. A routed database can differ from one such machine to
another. The clean-checkout ``make signoff`` of release 1.1 on another
machine of the same kind (15 cores, AMD EPYC) matched run R18 through
the clock tree, but read +9.7 ps after the repair at global route
against +10.0 ps, and its repair on the routed database stopped at
-2.0 ps after 150 swaps (FLW-0976). This release therefore rebuilds
equal to its record only on the machine of its run, at the thread
counts above, and that limit stays open in the README.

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
