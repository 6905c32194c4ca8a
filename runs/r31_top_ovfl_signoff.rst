.. ==========================================================================
.. r31_top_ovfl_signoff.rst : OVFL register ECO routed clean and signed off
.. ==========================================================================

=======================================================================
R31: OVFL register ECO with clearance rules, a second attempt, sign-off
=======================================================================

1. Run
======

``make top-ovfl BUILD=<copy> TOP_OVFL_START=`` ran ``eco/top_ovfl.tcl``
on the same copy of run R27's routed and repaired top as record R30
(equal to release 1.2's by checksum), with R27's partition views and the
netlist of ``make eco-synth``, on three threads (``OVFL_CORES``), on the
project's machine kind (AMD EPYC, 15 cores). Record R30 ended with its
trial 23 routed clean but failing sign-off's routing check: five M2
corner-spacing and end-of-line keep-out violations between flag 0's own
M2 and held wires. Six more runs of the stage (trials 24 to 29) were
made, each on the fault that the one before showed. The working tree of
each trial is described below; the last one is the script of the
commit that carries this record.

2. Trials
=========

Trial 24: clearance as a box margin
  The placement search kept 31 nm around every M1 and M2 shape along
  the layer's direction and 20 nm across it, for any pair of shapes.
  The flags then stood 29 to 33 um from their anchors (4 to 9 um in
  trial 23), since two wires on neighbouring M2 tracks are 18 nm apart
  and the margin refused every site under a parallel wire. The run was
  stopped at placement.

Trial 25: clearance by the shapes' relation
  ``shape_clear`` now keeps the minimum spacing (18 nm) where two shapes
  overlap along the layer's direction (side by side), 31 nm where they
  overlap across it (end to end: end-of-line keep-out and end-to-end
  spacing), and 31 nm along with the corner spacing (20 nm on M2 and
  M3) across where they overlap neither way. Flags 6.3 to 9.3 um from
  their anchors, gates at most 3.8 um. The detailed route stayed at two
  M2 shorts from its fourth pass to its twentieth (8.8 min): ``_12664_``
  against ``ovfl_flag_n_3`` at (60.277, 41.724) and ``_08900_`` against
  ``ovfl_read_flag_0`` at (55.795, 28.800), each a held net.

Trial 26: new gates placed again
  The script placed each new gate within 100 nm of a violation again,
  away from it, and routed its nets again in the same session
  (``ovfl_lose_3_cell`` and ``ovfl_read_flag_0_cell``, 2.1 and 2.3 um
  away). The route ended with the same two shorts at the same places
  and a third (``_00993_`` against ``ovfl_data_3``): the held wire, not
  the gate's place, left the new net no clean way. The trial's code was
  not kept.

Trials 27 and 28: held nets freed in the same session
  The held nets that the violations named were given back to the router
  in the same session, with guides along their own routing (27) and
  with the guides that the script gives a net in one gcell (28). Both
  stopped the router at once: DRT-0215 (their pins not covered by a
  guide) and DRT-0218 (guide not connected to the design). The router
  keeps its first reading of the design between calls, in which those
  nets were fixed wiring without pins to reach. The trials' code was
  not kept.

Trial 29: a second attempt from the start
  Where the route leaves violations, the script writes the held nets
  that they name to ``ECO_FREE`` and stops with FLW-1064, and the make
  recipe runs the stage again from the start database with those nets
  routed again as well (FLW-1067), up to three attempts. This is the
  committed script.

3. Result of trial 29
=====================

The stage's log lines (attempt 2, ``build/top_ovfl/logs``):

::

    [WARNING FLW-1067] ovfl: unchanged net _12664_ routed again, for a violation of an earlier attempt
    [WARNING FLW-1067] ovfl: unchanged net _08900_ routed again, for a violation of an earlier attempt
    [INFO FLW-1020] ovfl: 96 nets to route again: ...
    [INFO FLW-1049] hold_wires: 26716 nets held as special wiring, 496000 shapes
    [INFO DRT-0199]   Number of violations = 202.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1021] ovfl: detailed route round 1 ended in 4.8 min with 0 violations
    [INFO FLW-1034] ovfl: 26716 held nets released, their DEF routing unchanged
    [INFO FLW-1019] ovfl: 76115 of 76175 fillers kept, 131 placed in the gaps
    [INFO FLW-1001] ovfl after slow: setup WNS 10.1 TNS 0.0, hold WNS 34.0
    [INFO FLW-1001] ovfl after fast: setup WNS 145.0 TNS 0.0, hold WNS 4.8
    [INFO FLW-1029] ovfl: 49 cells added, 96 nets routed again, top scan segments
                    89/504/504/503/504/504/504/504 to 89/504/504/503/504/504/508/504, 8.9 min

The figures are given in the following table (timing with the flow's
constraints on the session's extraction).

==================================  ==========================================
Figure                              Trial 29
==================================  ==========================================
Cells added                         49: 47 of the function, 2 hold buffers
Start cells moved                   0
Flags from their anchors            6.3 to 9.3 um; gates at most 3.8 um
Nets routed again                   96: 94 whose connections changed, and
                                    ``_12664_`` and ``_08900_``, each named by
                                    an M2 short against a new net in attempt 1
Held nets                           26,716, their DEF routing unchanged
Detailed route                      attempt 1: 2 left after 20 passes
                                    (10.8 min); attempt 2: 0 after 4 passes
                                    (4.8 min)
Whole stage                         about 30 min (05:31 to 06:01), both
                                    attempts and the reports
Setup at SS, whole top              +10.1 ps before and after
Hold at FF, whole top               +4.8 ps before and after
Least setup of a new endpoint, SS   +130.2 ps (response_data[3])
Least hold of a new endpoint, FF    +33.6 ps (flag 1's scan input)
Fillers                             60 removed, 131 narrower put back
Flags' clock leaves                 36, 47, 39 and 47; each flag within or
                                    0.1 ps past its leaf's other sinks
                                    (flag 3: 492.3 ps against 491.2 to
                                    492.2 ps at SS)
Scan                                flags stitched after
                                    ``u_sampler.epoch_count[3]``; top
                                    segment of chain 6 from 504 to 508
                                    flops (chain 6: 1,744 flops)
==================================  ==========================================

.. figure:: r31_ovfl.png
   :width: 60%

   The ECO's 49 cells (green) and its new nets (yellow) over the top's
   placement in the strip, from trial 29's database (``make
   eco-picture``, written by ``eco/picture.tcl``).

4. Sign-off
===========

``signoff run signoff/swl_top_ovfl.toml -j 10 --record -D build=<copy>
-D part_views=<views>`` on trial 29's database gave SIGNOFF PASS (30
groups passed, 35 minutes). The verdict lines:

::

    PASS  frozen       10 of 10 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  routing      5 of 5 items passed, 619 s
    PASS  lvs          7 of 7 items passed, 702 s
    PASS  mutants      2 of 2 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 2126 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swl_top_ovfl: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures against the released top (R27, equal to R29) are given in
the following table.

==============================  ====================  ====================
Figure                          Release 1.2 top       ECO top (trial 29)
==============================  ====================  ====================
Setup at SS                     +10.7 ps              +7.6 ps
Hold at FF                      +5.7 ps               +5.6 ps
Clock-pin slew at TT            22.3 ps               22.3 ps
Static IR, worst rail           0.99%                 0.99% (VSS)
Power, workload at TT           151.6 mW              151.6 mW
Placed cells                    26,713                26,762
Registers                       3,616                 3,620
Router and deck violations      0                     0
Mutants (all, control)          26 of 30, 16 of 20    26 of 30, 16 of 20
==============================  ====================  ====================

Setup at SS fell by 3.1 ps on the same input path (``req_identity[22]``
into ``u_request.identity[22]``), which the ECO does not touch. Sign-off
counts the port budgets from the core_clk register nearest the mean
arrival, and the four flags moved that mean enough to change the
register (``u_distributor.stage_key[22]`` in release 1.2,
``u_result.g_entry[3].entry[23]`` here, in each run's effective SDC).

The first sign-off run of trial 29 failed levels alone ("no run of its
own has judged this GDS"): the copy's partition views were R27's, whose
GDS differs from R29's only in the date stamps of its structures (same
size, LEF, Liberty and netlist equal by checksum), and the partition run
beside it was R29's. The recorded run took R29's views. No draw of the
sign-off's mutants fell in the new logic (0 of 50), and section 6
gives the targeted mutants of the change.

5. Own checks
=============

``make eco-checks BUILD=<copy>`` ran every own check of the released top
on the ECO top of trial 29, with R29's partition and its sign-off run.
The results are given in the following table.

=============================  ==============================================
Check                          Result
=============================  ==============================================
Four-state reset               RESET X PASS on the patched RTL
Scan shift and capture         SCAN SHIFT PASS, 1,999 shifts in and out, 2
                               capture pulses; 13,512 flops on 8 chains,
                               chain 6 with 1,744
Latency                        LATENCY PASS, 12 cycles on the patched RTL
Clock report                   partitions +3.0 to +11.2 ps at SS and +3.0
                               to +18.1 ps at FF from the strip's
                               registers (limit 30 ps), as in release 1.2
Flat timing                    setup +8 ps at SS (``req_identity[22]``),
                               hold +5 ps at FF, every mode
IR at 1.25 times peak          VDD 1.537% (u_part3), VSS 1.742% (u_part1),
                               against 3%
SLVT share                     14.9% partition, 9.0% ECO top (limit 28%)
Hand-off views                 abstracts of both levels pass, and all six
                               view-arc checks lie within 0.144 ps of flat
                               timing; judged files of the partition pass
Judged files of the ECO top    FAIL in this run, PASS on a second
                               sign-off run (below)
=============================  ==============================================

The judged-files check of the ECO top failed because the copy's build
folder lay outside the project's root: sign-off names only inputs under
the root in its report, so the run had no entry for the ECO's database.
``scripts/judged_files.py`` also read ``$build`` literally from the
configuration; it now puts in the [vars] entries that the run was given
(``--var``, which the ECO's hand-off passes), and on R29's clone it still
passes the released top with the same 14 files.

The ECO was then signed off once more through a link to the copy inside
the root (``make eco-signoff BUILD=<link>``, six threads, beside a CI
run): SIGNOFF PASS with 31 groups, the record check among them (19
items within 2% of the rows that the recorded run wrote). ``make
handoff`` with the ECO's variables on that run built the views again and
passed every check, the judged files of the ECO top included:

::

    judged_files: PASS: swl_part, 9 files compared, 0 differ from the sign-off run in .../signoff/swl_part (PASS)
    judged_files: PASS: swl_top, 14 files compared, 0 differ from the sign-off run in .../signoff/swl_top_ovfl (PASS)
    abstract_check: PASS: swl_top, 0 findings
    view_arcs: PASS: .../handoff_ovfl/swl_top/swl_top_slow.lib, 0 arcs off by more than 2.0 ps or unmatched

``make eco-checks`` as a whole then ran once more at commit fc2ea18 on
the second sign-off run, through the same link (eight threads, 37
minutes), and exited 0: reset, scan shift, latency, the ten targeted
mutants, clock report, flat timing (+8 ps setup at SS, +5 ps hold at FF),
IR at peak, SLVT share and every hand-off check, the judged files of the
ECO top included.

6. Targeted mutants
===================

No mutant of the sign-off's draw fell in the new logic, so ten mutants
of it are kept in ``eco/mutants`` (clear wins over set, a write of 0 or
of anything clears, a read clears, the set taken from one count bit, read
bits reversed or sign-extended, the decode at the byte address, the old
ID, and the CLEAR command clearing the flags). ``make eco-mutants`` runs
the patched bench's ovfl, axi, core_reset and axi_reset runs on the
design, which must pass, and on each mutant, one of which must fail. On
a fresh patched copy it caught all ten (ovfl and axi each time, and the
reset runs for the old ID) in 11 minutes on four threads, and
``make eco-mutants-bad`` saw the check fail on a mutant that changes a
comment alone. An AXI reset that clears the flags is not among them,
because ``swl_top_control`` has no AXI reset input.

7. Not done
===========

* The stage's two attempts follow from the router's result on three
  threads. At another thread count the first attempt may name other
  nets, or none.
* Release 1.3: the clean-checkout ``make signoff`` of a release commit,
  which now builds and judges the ECO beside the released levels, and
  ``signoff run --release`` on the ECO and both levels were not run.
  The new ``make signoff`` recipe, which runs the ECO's steps beside the
  released levels' steps, was tried only with stand-in steps (a passing
  set, a failing ECO step and a failing released step, each with the
  expected verdict).
* The first ``make eco-checks`` run ran at commit 0d76ed3 with
  ``eco/checks.mk`` as later committed in 570bd2a, before it listed
  ``eco-mutants``.
