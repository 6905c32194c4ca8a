.. ==========================================================================
.. release_1_1.rst : release 1.1 of Ishim-SWL
.. ==========================================================================

=====================
Release 1.1
=====================

1. Contents
===========

Release 1.1 is commit ba6f072. It differs from release 1.0 (commit
a0ff9bf) in the timing views and in the top built on them:

* The view writer times each output at every load of the table, early
  and late, writes the early values into an early twin of each view,
  keeps the input checks for each clock without the launch offset of
  a crossing, and gives the clock pins' tree arcs the partitions'
  internal latency (commit 7c7af55). The view-arc check of ``make
  handoff``, which failed in release 1.0, passes at both levels.
* Every stage of the top that times it lists the partition views among
  its stamp's inputs (commit 6c16c41).
* The top was rebuilt on the new partition views as run R22 and signed
  off again. The partition's database is unchanged (R18 after its Vt
  repair); only its views were written again.

The routed databases are not committed; ``make`` rebuilds them from the
committed files. They are given in the following table.

=========  ====================================  ====================================  ============
Level      Release run                           Same as                               Sign-off
=========  ====================================  ====================================  ============
swl_part   R23, clean checkout                   R18 after its Vt repair (209 swaps)   SIGNOFF PASS
swl_top    R23, clean checkout                   R22 after its Vt repair (30 swaps)    SIGNOFF PASS
=========  ====================================  ====================================  ============

"Same as" means an equal final netlist, equal Vt swaps and, for the
partition, equal views (compared by checksum), at the same thread
counts: eight for the partition, six for the top.

2. Release run
==============

The release run R23 was made in one clone of the repository, cloned
empty, with its build folder on the local cache, in these steps:

1. ``make part NUM_CORES=8`` on commit 5d63267. It was cut off after
   the clock tree step by a command that was meant to stop a run in
   another build and matched this one's processes too. The clock tree
   stage's partial outputs were removed, the clone was pulled to commit
   6c16c41 (whose partition stages equal those of 5d63267 up to the
   views), and ``make part NUM_CORES=8`` redid the clock tree stage and
   ran on to the views. The final netlist, the 209 Vt swaps and the
   views equal those of R18 and R22's build by checksum. The GDS files
   differ only in the dates of their library and cell headers: with
   those dates zeroed, their checksums are equal.
2. After a pull to ba6f072, ``make top NUM_CORES=6`` built the top from
   synthesis through its Vt repair. A ``make signoff`` had been started
   first and was stopped in global placement, since its steps would not
   have ended within the session; ``make top`` redid that stage whole.
   Its synthesized netlist, final netlist, the 30 Vt swaps and the
   repaired netlist equal R22's by checksum, and its GDS equals R22's
   with the header dates zeroed. The top took 65 minutes from global
   placement, after 4 minutes of synthesis and floorplan in the stopped
   step.
3. ``signoff run --release`` on each level in the clone, on ba6f072:
   the partition (four threads) gave SIGNOFF PASS with 29 groups, the
   record among them, and the top (eight threads, after the
   partition's) SIGNOFF PASS with 30 groups in 26 minutes: setup
   +10.2 ps at SS, hold +3.0 ps at FF, the same figures as R22's
   sign-off.

``make signoff`` as a whole was not run in the clone on ba6f072. Its
own-check steps ran on R18 and R22 in the development build at commit
6c16c41, on databases equal by checksum to the clone's, and all passed
(record of R22); the release 1.0 run R21 had run ``make signoff`` whole
from a clean checkout.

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

The open items of the release are those of the README. None of them is
a failed check: signoff/pending is empty, and every own check and every
hand-off check passes on R18 and R22.

4. Hand-off
===========

``make handoff`` writes into ``build/handoff`` for each level the GDS,
the LEF abstract, Liberty at SS, TT and FF with an early twin of each
(one corner a session, from constraints without a driving cell), the
final netlist, SPEF under each corner's name, the func, capture and
shift SDCs and the pin order files. The delivered files are those that
sign-off judged, each LEF matches its layout, and every arc of each
view and twin lies within 0.11 ps of flat timing (R18 and R22). None of
these files is committed.
