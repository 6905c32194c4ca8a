.. ==========================================================================
.. release_1_2.rst : release 1.2 of Ishim-SWL
.. ==========================================================================

=====================
Release 1.2
=====================

1. Contents
===========

Release 1.2 is commit 01e710d. Its flow keeps margin against the routed
result and pins the thread counts, so that a clean checkout rebuilds the
released databases:

* Each level pins its thread count in its make file (eight for the
  partition, six for the top), and the count is part of every layout
  stage's stamp (commit 867cbf8).
* The partition's global-route estimate reads the signal layers' RC
  from a fit to its extraction, and its repair there keeps 15 ps of
  setup; the top's keeps 11 ps (record R24, commit 867cbf8).
* The repair stage on the routed database swaps cells on failing hold
  paths to a slower Vt as well (commits 523a178 and accdc6a), and has a
  sizing session where the Vt swaps run out (commit 9829232, record
  R26).
* The scan simulation has a capture phase that asserts the scan_en
  distance of the flow's multicycle exception (commit 291e5be).

The routed databases are not committed; ``make`` rebuilds them from the
committed files. They are given in the following table.

=========  ==================================  ====================================  ============
Level      Release run                         Same as                               Sign-off
=========  ==================================  ====================================  ============
swl_part   R29, clean checkout of 01e710d      R27 after its Vt repair (49 swaps)    SIGNOFF PASS
swl_top    R29, clean checkout of 01e710d      R27 after its Vt repair (129 swaps)   SIGNOFF PASS
=========  ==================================  ====================================  ============

"Same as" means equal synthesized and final netlists, equal Vt swaps
and, for the partition, equal LEF, Liberty and netlist views (compared
by checksum), at the same thread counts: eight for the partition, six
for the top.

2. Release run
==============

The release run R29 cloned the repository at commit 01e710d into an
empty folder, linked its build folder to an empty folder on the local
cache, and ran ``make signoff`` with no arguments. It started at 21:32
and had built both levels by 01:31 (partition through its views in
about two hours, top in about 90 minutes), on a machine of the
project's kind shared with other runs: AMD EPYC (family 25, model 1,
under KVM), 15 cores with one thread each, 47 GiB. The partition
matched R27 at every stage (repair at global route +4.106 ps, the same
detailed-route passes, the same 49 swaps), and so did the top.

The verdicts of ``make signoff``'s steps are given in the following
table.

==============================  ==================================================
Step                            Result
==============================  ==================================================
signoff swl_part                SIGNOFF PASS, 28 groups (lock, frozen, antenna,
                                rebuilt, levels, faults not applicable)
signoff swl_top                 SIGNOFF PASS, 29 groups (lock, frozen, antenna,
                                rebuilt, faults not applicable)
reset_x_sim                     RESET X PASS
scan-shift-sim                  SCAN SHIFT PASS, 874 and 1996 shifts, 2 capture
                                pulses
latency-check                   LATENCY PASS, 12 cycles (limit 16)
clock-report                    partitions +3.0 to +11.2 ps at SS, +3.0 to
                                +18.1 ps at FF (limit 30 ps)
flat-timing                     setup +10 ps at SS, hold +5 ps at FF
ir-at-peak                      PASS, VDD 1.537% (u_part3), VSS 1.742%
                                (u_part1), limit 3%
vt_share                        PASS, SLVT 14.9% and 9.0% (limit 28%)
handoff                         PASS: judged files equal sign-off's, LEF
                                checks, every view arc within 2 ps (six
                                view_arcs PASS)
==============================  ==================================================

The sign-off figures equal R27's: partition setup +10.0 ps at SS, hold
+5.1 ps at FF, IR 0.40%, clock-pin slew 46.6 ps, 40,711 cells; top setup
+10.7 ps, hold +5.7 ps, IR 0.99%, clock-pin slew 22.3 ps, 151.6 mW,
26,713 cells. ``make signoff`` ended at 03:11 with exit status 0 and no failed
step, five hours and 40 minutes after it started.

The verdict lines of the run's log (``make signoff`` in the R29 clone) read as follows.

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
    == make --no-print-directory clock-report
    == make --no-print-directory flat-timing
    == make --no-print-directory ir-at-peak
    ir_at_peak: PASS
    == python3 scripts/vt_share.py build/part/eco/results/6_final.v build/top/eco/results/6_final.v
    PASS  build/part/eco/results/6_final.v: SLVT 14.9% of 40711 cells (limit 28.0%)  LVT 11211  RVT 23437  SLVT 60
    PASS  build/top/eco/results/6_final.v: SLVT 9.0% of 26713 cells (limit 28.0%)  LVT 8209  RVT 16102  SLVT 2402
    == make --no-print-directory handoff
    == judged-part
    judged_files: PASS: swl_part, 9 files compared, 0 differ from the sign-off run in build/signoff/swl_part (PASS
    == abstract-part
    abstract_check: PASS: swl_part, 0 findings
    == arcs-part-slow
    view_arcs: PASS: swl_part/swl_part_slow.lib, 0 arcs off by more than 2.0 ps or unmatched
    == arcs-part-typical
    view_arcs: PASS: swl_part/swl_part_typical.lib, 0 arcs off by more than 2.0 ps or unmatched
    == arcs-part-fast
    view_arcs: PASS: swl_part/swl_part_fast.lib, 0 arcs off by more than 2.0 ps or unmatched
    == judged-top
    judged_files: PASS: swl_top, 14 files compared, 0 differ from the sign-off run in build/signoff/swl_top (PASS)
    == abstract-top
    abstract_check: PASS: swl_top, 0 findings
    == arcs-top-slow
    view_arcs: PASS: swl_top/swl_top_slow.lib, 0 arcs off by more than 2.0 ps or unmatched
    == arcs-top-typical
    view_arcs: PASS: swl_top/swl_top_typical.lib, 0 arcs off by more than 2.0 ps or unmatched
    == arcs-top-fast
    view_arcs: PASS: swl_top/swl_top_fast.lib, 0 arcs off by more than 2.0 ps or unmatched

``signoff run --release`` ran in the clone beside ``make signoff``, on
the same databases: the partition (three threads) gave SIGNOFF PASS with
28 groups, lock, frozen, antenna, rebuilt, levels and faults not
applicable (the clone has no copy of the locked limits beside it, so
lock had nothing to compare), and the top (four threads, 64 minutes)
SIGNOFF PASS with 29 groups. The record check
of both compared with ``runs/signoff.csv`` of release 1.1, within its
2% tolerance; the file was not written again for release 1.2.

3. Open
=======

The open items of the release are those of the README. The top's routed
database is 15.5 ps short of setup at SS before its repair stage (R27,
equal in R29), against an aim of 5 ps; three tops have missed or met
that aim in different ways (R22, R28, R27). The sizing session of the
repair stage does not converge (R26).

4. Hand-off
===========

``make handoff`` writes into ``build/handoff`` for each level the GDS,
the LEF abstract, Liberty at SS, TT and FF with an early twin of each,
the final netlist, SPEF under each corner's name, the func, capture and
shift SDCs and the pin order files, and checks them against sign-off's
inputs, the layout and flat timing. None of these files is committed.
