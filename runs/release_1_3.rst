.. ==========================================================================
.. release_1_3.rst : release 1.3 of Ishim-SWL
.. ==========================================================================

=====================
Release 1.3
=====================

1. Contents
===========

Release 1.3 is commit 0eb219b. It delivers revision 2 of the top, the
OVFL register at 0x01C and the block identifier 0x53574C02, as an ECO on
the routed and signed-off top of release 1.2, beside release 1.2 itself,
which the same commit still rebuilds and signs off unchanged:

* The patches in ``eco/patches`` (RTL, bench and documents) that ``make
  eco-source`` applies to a copy, and the synthesis of the patched RTL
  with the frozen settings (``make eco-synth``).
* The ECO script ``eco/top_ovfl.tcl`` (``make top-ovfl``), which adds
  the change to the routed top by query without moving a cell, and
  routes again only the nets that it changed (records R30 and R31).
* The ECO's sign-off configuration ``signoff/swl_top_ovfl.toml``, with
  the locked top limits, its own [frozen] table and its goals, and its
  own checks (``make eco-checks``).
* ``make signoff``, which signs off both released levels and runs the
  ECO's steps beside them.
* The fix of commit 0eb219b: the top's clock-tree stamp lists the
  partition's latency reports when its recipe runs, so the ECO's make
  no longer finds that stamp changed (record R32).

The routed databases are not committed; ``make`` rebuilds them from the
committed files. They are given in the following table.

=============  ===============================  ===================================  ============
Level          Release run                      Same as                              Sign-off
=============  ===============================  ===================================  ============
swl_part       R33, clean checkout of 0eb219b   R29 (release 1.2)                    SIGNOFF PASS
swl_top        R33, clean checkout of 0eb219b   R29 (release 1.2)                    SIGNOFF PASS
swl_top_ovfl   R33, clean checkout of 0eb219b   R31, trial 29 (and R32, section 6)   SIGNOFF PASS
=============  ===============================  ===================================  ============

"Same as" means equal by checksum:

* partition: synthesized netlist, routed database, final netlist after
  the repair stage with its 49 Vt swaps, and the LEF, netlist and
  Liberty views;
* top: synthesized netlist, placed, clock-tree and routed databases,
  and the final database, netlist and SDC before and after the repair
  stage (129 Vt swaps);
* ECO top: final database, DEF, netlist and SDC.

The GDS and SPEF files are not compared by checksum, since they carry
date stamps (record R32, section 2).

2. Release run
==============

The release run R33 cloned the repository at commit 0eb219b into an
empty folder, linked its build folder to an empty folder on the local
cache, and ran ``make signoff`` with no arguments. The machine was of
the project's kind (AMD EPYC, family 25, model 1, under KVM, 15 cores
with one thread each, 47 GiB) and was shared with the last steps of R32.
The run was made in two parts:

1. ``make signoff`` from 15:35:40 (UTC, 27 December). It built the
   partition through its views by 18:05 and had built the top through
   its clock tree when the session that ran it ended at about 18:16,
   in the top's global route (its last log line was written at
   18:15:26). The end of the session stopped every run.
2. ``make signoff`` again in the same clone, from 18:32:53. Before it,
   the clone was searched for a stage left half done: the only one was
   the top's global route, whose log was still
   ``build/top/logs/5_1_grt.tmp.log`` and which had written no result.
   That log was moved aside, and the rest were complete with their
   final report logs. Make rebuilt nothing of the partition and none of
   the top's stages before the global route (no stamp was rewritten),
   ran the top from its global route on, and had built the top by 19:30.

The top's placed and clock-tree databases of the first part equal
R29's by checksum, and so do its routed and final results of the second
part (section 1).

The clone's ``git status`` was clean when the second part started.

3. Verdicts of make signoff
===========================

The second ``make signoff`` ended at 20:56:47 with exit status 0 and no
failed step. Its released levels' steps ran from 19:30 to about 20:46,
and the ECO's steps beside them from 19:30: the ECO stage to 19:48, its
sign-off on six threads to about 20:18 and its own checks to 20:56. The
verdicts of the released levels' steps are given in the following
table.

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
                                +18.1 ps at FF (limit 30 ps)
flat-timing                     setup +10 ps at SS, hold +5 ps at FF, every
                                mode
ir-at-peak                      PASS, VDD 1.537% (u_part3), VSS 1.742%
                                (u_part1), limit 3%
vt_share                        PASS, SLVT 14.9% and 9.0% (limit 28%)
handoff                         PASS: judged files (9 and 14), abstracts, six
                                view_arcs within 0.144 ps (limit 2 ps)
==============================  ==================================================

These are the figures of release 1.2 (R29), so release 1.2 signs off
unchanged from the release commit of release 1.3.

The verdicts of the ECO's steps (log ``build/signoff/eco.log``) are
given in the following table.

==============================  ==================================================
Step                            Result
==============================  ==================================================
eco-source, eco-synth,          patches applied with no fuzz; ECO stage:
top-ovfl                        attempt 1 stopped with FLW-1064 naming the held
                                nets ``_12664_`` and ``_08900_``, attempt 2
                                routed them again too and ended with 0
                                violations; 49 cells added (2 of them hold
                                buffers), 96 nets routed again, chain 6's top
                                segment from 504 to 508 flops; setup +10.1 ps
                                at SS and hold +4.8 ps at FF before and after
eco-signoff                     SIGNOFF PASS swl_top_ovfl, 30 groups (lock,
                                antenna, rebuilt, faults not applicable);
                                frozen 10 of 10, goals 6 of 6 (0 cells moved,
                                49 cells added against 47 to 61), record 19
                                of 19 within 2% of R31's recorded rows; setup
                                +7.6 ps at SS, hold +5.6 ps at FF, 151.56 mW
eco-reset-x                     RESET X PASS on the patched RTL
eco-scan-shift                  SCAN SHIFT PASS, 1999 shifts in and out, 2
                                capture pulses
eco-latency                     LATENCY PASS, 12 cycles (limit 16)
eco-mutants                     10 targeted mutants, 10 caught, 0 survived
clock-report (ECO top)          partitions +3.0 to +11.2 ps at SS, +3.0 to
                                +18.1 ps at FF
flat-timing (ECO top)           setup +8 ps at SS (``req_identity[22]``),
                                hold +5 ps at FF, every mode
ir-at-peak (ECO top)            PASS, VDD 1.537% (u_part3), VSS 1.742%
                                (u_part1)
vt_share (ECO top)              PASS, SLVT 14.9% partition, 9.0% of 26,762
                                cells in the ECO top
handoff (ECO top)               PASS: judged files (9, and 14 against the
                                ECO's sign-off run), abstracts, six view_arcs
                                within 0.144 ps
==============================  ==================================================

The ECO's figures are those that record R31 gives for trial 29. In the
clock report, u_part1 at FF reads +15.6 ps on the ECO top against
+15.7 ps on the released top; the other rows are equal.

The verdict lines of the run's log read as follows (released levels
first, then the ECO's log, which ``make signoff`` prints at the end).

::

    == signoff run signoff/swl_part.toml -j 8 --out build/signoff/swl_part
    SIGNOFF PASS swl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == signoff run signoff/swl_top.toml -j 8 --out build/signoff/swl_top
    SIGNOFF PASS swl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    == bash scripts/reset_x_sim.sh
    RESET X PASS
    == make --no-print-directory scan-shift-sim
    SCAN SHIFT PASS: 874 shifts in, 2 capture pulses, 874 shifts out
    SCAN SHIFT PASS: 1996 shifts in, 2 capture pulses, 1996 shifts out
    == make --no-print-directory latency-check
    LATENCY PASS: 12 cycles, limit 16
    == make --no-print-directory ir-at-peak
    ir_at_peak: PASS
    == python3 scripts/vt_share.py build/part/eco/results/6_final.v build/top/eco/results/6_final.v
    PASS  build/part/eco/results/6_final.v: SLVT 14.9% of 40711 cells (limit 28.0%)  LVT 11211  RVT 23437  SLVT 6063  SRAM 0
    PASS  build/top/eco/results/6_final.v: SLVT 9.0% of 26713 cells (limit 28.0%)  LVT 8209  RVT 16102  SLVT 2402  SRAM 0
    judged_files: PASS: swl_part, 9 files compared, 0 differ from the sign-off run in build/signoff/swl_part (PASS)
    judged_files: PASS: swl_top, 14 files compared, 0 differ from the sign-off run in build/signoff/swl_top (PASS)
    == ECO steps (log build/signoff/eco.log)
    == make --no-print-directory eco-source eco-synth top-ovfl
    [ERROR FLW-1064] ovfl: 2 held nets named by violations written to .../build/top_ovfl/reports/ovfl_free.txt: route again
    top-ovfl: attempt 2
    [INFO FLW-1021] ovfl: detailed route round 1 ended in 3.0 min with 0 violations
    [INFO FLW-1029] ovfl: 49 cells added, 96 nets routed again, top scan segments 89/504/504/503/504/504/504/504 to 89/504/504/503/504/504/508/504, 5.5 min
    == make --no-print-directory eco-signoff NUM_CORES=6
    PASS  frozen       10 of 10 items passed, 65 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swl_top_ovfl: 30 passed; not applicable: lock, antenna, rebuilt, faults
    == make --no-print-directory eco-checks
    RESET X PASS
    SCAN SHIFT PASS: 1999 shifts in, 2 capture pulses, 1999 shifts out
    LATENCY PASS: 12 cycles, limit 16
    mutants 10  caught 10  survived 0  not run 0
    ir_at_peak: PASS
    PASS  build/top_ovfl/results/6_final.v: SLVT 9.0% of 26762 cells (limit 28.0%)  LVT 8256  RVT 16104  SLVT 2402  SRAM 0
    judged_files: PASS: swl_top, 14 files compared, 0 differ from the sign-off run in build/signoff/swl_top_ovfl (PASS)

The six view_arcs lines of each hand-off read "0 arcs off by more than
2.0 ps or unmatched", and both abstract checks "0 findings".

4. Release runs
===============

``signoff run --release`` ran in the clone on the databases of R33, each
into a folder of its own beside ``make signoff``. The results are given
in the following table.

==============  =================  =======  =====================================
Configuration   Time (UTC)         Threads  Result
==============  =================  =======  =====================================
swl_part        18:32 to 18:44     6        SIGNOFF PASS, 28 groups; lock,
                                            frozen, antenna, rebuilt, levels,
                                            faults not applicable
swl_top         20:02 to 20:45     4        SIGNOFF PASS, 29 groups; lock,
                                            frozen, antenna, rebuilt, faults
                                            not applicable
swl_top_ovfl    20:18 to 21:03     4        SIGNOFF PASS, 30 groups; lock,
                                            antenna, rebuilt, faults not
                                            applicable; frozen 10 of 10 (the
                                            clock tree with its four allowed
                                            changes), levels and goals pass
==============  =================  =======  =====================================

The partition's release run started with the second part, once the
partition was built. The top's started after ``make signoff`` had signed
the top off, and the ECO's once the ECO's own checks had begun. Each
record check passed 19 of 19 items within 2% of the rows in
``runs/signoff.csv``: release 1.1's rows for the two released levels
(the file was not written again for release 1.2) and R31's recorded
rows for the ECO top. The file was not written again for release 1.3.

The clone has no copy of the locked limits beside it, so lock had
nothing to compare there. ``signoff run <configuration> --only lock``
in the project's working checkout, whose ``signoff/`` folder equals
that of 0eb219b, passed lock for all three configurations (2, 2 and 1
items).

5. Checks after the run
=======================

* ``python3 scripts/stamp_check.py -C <clone> part top`` found the 19
  stage stamps of both levels equal to those that a fresh make computes,
  and with ``top-ovfl`` 20 stamps, the ECO stage's among them. The ECO's
  steps rebuilt no stage of the top: the top's stamps kept their times
  (the tree's of 18:10, written in the first part), and the only stamp
  that the ECO's steps wrote was the ECO stage's own.
* The ECO top's final database, DEF, netlist and SDC equal R31's trial
  29 and R32's ECO stage (record R32, section 6) by checksum. Its SPEF
  equals theirs but for the ``*DATE`` line, and ``scripts/gds_digest.py``
  found its GDS equal to both (11,806,304 records, 294 of them dated).
  The top's final GDS and the partition view's GDS equal R29's in the
  same way.
* The clone's ``git status`` was clean before the second part and after
  the run.

6. Open
=======

The open items of the release are those of the README. Those that
touch the ECO are:

* The ECO stage's two attempts follow from the router's result on three
  threads (``OVFL_CORES``). At another thread count the first attempt
  may name other held nets, or none.
* The integration notes of revision 2 (in ``eco/patches/doc.patch``)
  give the ECO top's figures from R31. R33 rebuilt the same database,
  and its checks gave the same figures, so the notes were not patched
  again, which would have changed the release commit.
* The ECO's sign-off setup at SS is 3.1 ps below the released top's, on
  an input path that the ECO does not touch (record R31, section 4).

Those of the released levels stay as in release 1.2: the top's routed
database is 15.5 ps short of setup at SS before its repair stage,
against an aim of 5 ps, and the sizing session of the repair stage does
not converge (R26).

7. Hand-off
===========

``make handoff`` writes into ``build/handoff`` for each released level
the GDS, the LEF abstract, Liberty at SS, TT and FF with an early twin
of each, the final netlist, SPEF under each corner's name, the func,
capture and shift SDCs and the pin order files, and checks them against
sign-off's inputs, the layout and flat timing. ``make eco-checks`` does
the same for the ECO top, in ``build/handoff_ovfl``. None of these files
is committed.
