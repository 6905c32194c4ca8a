.. ==========================================================================
.. r32_release_run.rst : first release run of release 1.3, stopped
.. ==========================================================================

==========================================================================
R32: release run on commit 88f4197, ECO branch stopped on a stale stamp
==========================================================================

1. Run
======

R32 was to be the release run of release 1.3 on commit 88f4197. It
cloned the repository at that commit into an empty folder, linked its
build folder to an empty folder on the local cache, and ran ``make
signoff`` with no arguments from 10:34 (UTC, 27 December). The machine
was of the project's kind (AMD EPYC, family 25, model 1, under KVM, 15
cores with one thread each, 47 GiB), and ran the same steps 1.2 to 1.6
times slower than in R29: global placement of the partition 15.5 min
against 11.9 (CPU time 927 s against 719 s), the tree stage's timing
repair 1,114 s against 737 s.

``signoff run signoff/swl_part.toml --release`` ran beside it in the
clone once the partition was built (six threads, 14:04 to 14:25).

2. Released levels
==================

The partition was built by 14:04 and the top by 15:31. Both equal R29's
(release 1.2), compared by checksum:

* partition: synthesized netlist, routed database (``5_route.odb``),
  final netlist before and after the repair stage, the repair stage's
  log but for its run times (49 swaps, setup +10.0 ps at SS, hold
  +2.3 ps at FF in the flow's report), and the views: LEF, netlist, SDC
  and the nine Liberty files;
* top: synthesized netlist, placed and clock-tree databases, routed
  database, final netlist and database before and after the repair
  stage, its SDC and its 129 Vt swaps (setup +10.1 ps at SS, hold
  +4.8 ps at FF in the flow's report).

The partition view's GDS and SPEF, and the top's SPEF and GDS, differ
from R29's only in date stamps: the SPEF files in their ``*DATE`` line,
and the GDS files in the date fields of their BGNLIB and BGNSTR records.
``scripts/gds_digest.py``, written for this comparison, reads each stream
record by record without those dates and found both pairs equal
(7,247,508 records, 259 of them dated, in the partition's). The
partition view's GDS of R27 is equal to R29's in the same way, which
explains why R31's levels check needed R29's views (record R31).

The release run of the partition gave SIGNOFF PASS with 28 groups;
lock, frozen, antenna, rebuilt, levels and faults had nothing to judge
(the clone has no copy of the locked limits beside it).

3. The fault
============

After the top was built, ``make signoff`` started the ECO's steps beside
the released levels' steps. The first of them, ``make eco-source
eco-synth top-ovfl``, began at 15:32 to build the top's clock tree again
(``build/top/logs/4_1_cts.tmp.log``), beside the running sign-off of the
partition and the release run of the top, which read the top's results.

The tree stage's stamp (``build/top/stamps/cts.stamp``) had been
rewritten at 15:32:09. Its inputs include the partition's latency
reports, which ``flow/top/top.mk`` listed as ``TOP_LATENCY :=
$(wildcard ...)``. That list is made when make reads its files: the
``make signoff`` of a clean checkout reads them before the partition
exists, so its stamp of the top's tree had no latency reports. The
ECO's make, started after the partition was built, found them, so its
stamp differed, and make began the top's tree again. Each of the 17
stamps of both levels, computed again afterwards as a fresh make
computes them, was equal to the stored one, the tree's as the ECO's make
had rewritten it. The tree stage itself reads the reports
when it runs, so the top of R32 was built on them (its log names them)
and equals R29's; the fault is in the stamp alone.

It did not show before:

* R29 (release 1.2) ran ``make signoff`` on a clean checkout too, but
  none of its steps after the build went through the top's stages.
* A make started once the partition's views exist, such as ``make top``
  on a built partition, finds the reports from the start.
* The ``make signoff`` recipe that runs the ECO beside the released
  steps had been tried only with stand-in steps (record R31).

4. Action
=========

* The ECO's steps were stopped at 15:33, the tree stage before it wrote
  a result. The top's results stayed those
  of 14:17 to 15:31, which the released steps judge.
* Commit 0eb219b makes the list when the stamp's recipe runs (``=``
  in place of ``:=``), after the partition's views are built. A make
  started before the views exist then lists them as a make started
  after does.
* The release run is made again on commit 0eb219b (R33), since the fix
  changes ``flow/top/top.mk``, which every stage of the top lists among
  its inputs.
* ``make signoff`` of R32 was left to run its released steps at the
  lowest priority, beside R33 (section 5).

5. Released steps
=================

``make signoff`` of R32 ran the released levels' steps at the lowest
priority beside R33 and ended at 16:49 with exit status 2. The only
failed step named is "ECO steps (no result)"; every step of the released
levels passed, with the figures of R29 (release 1.2). The verdicts are
given in the following table.

==============================  ==================================================
Step                            Result
==============================  ==================================================
signoff swl_part                SIGNOFF PASS, 28 groups (lock, frozen, antenna,
                                rebuilt, levels, faults not applicable)
signoff swl_top                 SIGNOFF PASS, 29 groups (lock, frozen, antenna,
                                rebuilt, faults not applicable); setup
                                +10.7 ps, hold +5.7 ps, 151.55 mW
reset_x_sim                     RESET X PASS
scan-shift-sim                  SCAN SHIFT PASS, 874 and 1996 shifts, 2 capture
                                pulses
latency-check                   LATENCY PASS, 12 cycles (limit 16)
clock-report                    partitions +3.0 to +11.2 ps at SS, +3.0 to
                                +18.1 ps at FF
flat-timing                     setup +10 ps at SS, hold +5 ps at FF
ir-at-peak                      PASS, VDD 1.537% (u_part3), VSS 1.742%
                                (u_part1)
vt_share                        PASS, SLVT 14.9% and 9.0%
handoff                         PASS: judged files (9 and 14), abstracts, six
                                view_arcs within 2 ps
ECO steps                       stopped (section 4)
==============================  ==================================================

``signoff run signoff/swl_top.toml --release`` ran in the clone from
15:31 to 16:24 (four threads, at the lowest priority from 15:36) and
gave SIGNOFF PASS with 29 groups; lock, frozen, antenna, rebuilt and
faults had nothing to judge. With the partition's release run (section
2), release 1.2 signs off unchanged from a clean checkout of 88f4197.

6. ECO stage on R32's top
=========================

Once ``make signoff`` had ended, ``make top-ovfl TOP_OVFL_START=`` ran
the ECO stage by hand in the clone on R32's routed top (the empty start
takes the database in ``build/top/eco/results`` without going through the
top's stages), on the patched synthesis that the stopped ECO branch had
made (equal by checksum to R31's), at nice 10 beside R33, from 16:36 to
16:57. It behaved as R31's trial 29: attempt 1 stopped with FLW-1064 and
named ``_12664_`` and ``_08900_``, attempt 2 routed them again as well
and ended with 0 violations after four passes (202, 10, 1, 0; 3.5 min),
49 cells added, 96 nets routed again, chain 6's top segment from 504 to
508 flops, setup +10.1 ps at SS and hold +4.8 ps at FF before and after.
Its final database, DEF, netlist and SDC equal trial 29's by checksum;
its SPEF and GDS differ only in their date stamps (``gds_digest.py``).
The script therefore applies to the top as make rebuilds it from the
committed files, with the same result as on R31's copy of R27. Neither
sign-off nor the own checks of the ECO were run on it in this session.

7. Not done
===========

* No check of the project would find a stamp that a second make
  computes otherwise. CI takes the partition only, whose stamps list
  no build output by a wildcard; the top's stages are not in CI.
* The ECO was not judged in R32: ``make signoff``'s ECO steps were
  stopped, and the stage of section 6 was run by hand afterwards.
