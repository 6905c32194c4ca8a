.. ==========================================================================
.. r26_eco_sizing.rst : sizing after the Vt swaps on the routed partition
.. ==========================================================================

===================================
R26: sizing on the routed partition
===================================

1. Cause
========

The repair stage on the routed database mends setup by Vt swaps alone.
When the swaps run out on an endpoint, the stage fails (FLW-0976), and
the full repair with hold buffers and sizing everywhere had stopped on
R18 with 515 routing violations. The endpoint where the swaps run out on
R18's routed partition is a way-1 SRAM address pin
(``u_table.g_way[1].u_way.g_bank[1].u_macro.u_macro/addr_in[2]``), at
+5.2 ps with the 10 ps margin.

2. Fix
======

``flow/common/eco.tcl`` keeps the Vt-only path first and unchanged. If
setup after the swaps is below ECO_SIZE_BELOW (0 ps unless set) and
ECO_SIZE_ROUNDS is not zero, the swaps file is written as before and a
second OpenROAD session of the same script runs the sizing path:

* The swaps are applied to the routed database before the incremental
  global route is opened. In the resizer's session with the router's
  callbacks live, 155 swaps had left 446 nets without their wires, and
  without the incremental route open the first swap crashed the resizer
  in ``grt::GlobalRouter::addDirtyNet``.
* ``repair_timing -sequence sizeup`` sizes cells on the paths below
  ECO_SETUP_MARGIN, for at most ECO_SIZE_ITERATIONS moves a round.
  ``-max_passes`` counts passes per endpoint, so it does not bound the
  cells (a trial at a 20 ps margin had resized 55 cells after 66 moves
  when it was stopped).
* Every other cell is locked for legalization, and only the nets of
  moved cells lose their wires, without the stage's rule for macro nets.
  The incremental global and detailed routes follow, with the stage's
  rounds on DRT-1231.
* The layout is extracted and timed again, and a new round starts while
  setup is below ECO_SIZE_BELOW, up to ECO_SIZE_ROUNDS.
* The session fails on negative setup or hold at any corner, on a new
  cell, on a moved cell that was not sized, and on the stage's antenna,
  routing and placement checks. It writes the repaired database and
  the swaps file, which then lists every cell whose master changed.

``flow/common/eco_apply.tcl`` finds that database already written, checks
each line of the swaps file against it and keeps it. Both levels set
ECO_SIZE_ROUNDS=2 and ECO_SIZE_ITERATIONS=20.

3. Runs
=======

Both runs took R18's routed partition of the release build (6_final.odb,
.spef and .sdc with the SRAM Liberty copies) into a build folder of
their own, and ran the part-eco recipe with the flow's setup, without
its stamp (the rest of the build folder was not there):

::

  make -f Makefile -f run.mk BUILD=/var/cache/swl-ecosize PART_CORES=3 \
    NUM_CORES=3 eco-run EXTRA="ECO_SIZE_BELOW=8"
  make -f Makefile -f run.mk BUILD=/var/cache/swl-ecosize/vt PART_CORES=1 \
    NUM_CORES=1 eco-run

``run.mk`` includes the Makefile and holds a copy of the part-eco recipe
with EXTRA appended to PART_ECO_SETTINGS. The first run forces the
sizing path, since the swaps stop at +5.2 ps, below 8 ps. The second run
has the default settings, where the swaps suffice.

4. Results
==========

With the default settings the stage did what it did before. It made the
same 209 swaps (+5.2 ps at SS, hold +1.8 ps at FF), and its swaps file
and the database that eco_apply.tcl wrote are equal by checksum to those
of the release build.

With ECO_SIZE_BELOW=8 the sizing session found one endpoint below the
margin and sized two cells:

::

    [INFO FLW-0982] eco: setup 5.2 ps after the Vt swaps, cells on the failing paths are sized in a session of their own
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0960] eco sizing round 1, estimate slow: setup WNS 10.1 TNS 0.0, hold WNS 17.1
    [INFO FLW-0962] eco: 1 cells moved or new, 0 neighbours, 2 nets to route again

One of the two changed its footprint, and legalization left it in place
(0.0 um displacement).

The figures so far are given in the following table (slow corner for
setup, fast corner for hold, estimates on R18's extraction).

=========================  ==============  ==============  ==============
Figure                     Routed, R18     Vt swaps        Sizing round 1
=========================  ==============  ==============  ==============
Setup WNS at SS (ps)       -14.4           +5.2            +10.1 estimate
Hold WNS at FF (ps)        +1.8            +1.8            +1.8 estimate
Cells changed              \-              209 swaps       2 sized
Nets routed again          \-              0               2
=========================  ==============  ==============  ==============

The Vt session took 8.4 minutes on one thread in the default run, and
the whole default recipe 12.6 minutes.

In the sizing run the incremental detailed route on three threads did
not converge. Its rounds are given in the following table, and the run
was stopped in its third round.

=======  =====================  ==========  =====================================
Round    Violations after       Time (min)  End
         pass 0
=======  =====================  ==========  =====================================
1        178                    37.3        DRT-1231 on 6 untouched nets
2        347                    36.9        DRT-1231 on 4 untouched nets
3        \-                     \-          stopped in pin access
=======  =====================  ==========  =====================================

::

    [WARNING FLW-0965] eco: round 1 stopped after 37.3 min on pins without
    access points, nets freed: net14157, net14192, net23772, net14513,
    net14537, net14305

The cause was then looked for on the unchanged database. With the
fillers lifted, the incremental global route opened and closed with no
change and one pass of the detailed router, the routed partition of
R23 (equal to R18) already gives 167 metal spacing violations after
pass 0 (42 on M1, 124 on M2, 1 on M3), in the same running counts as
the sizing run. No net was routed again (wire length 361,349 um before
and after). ``drt::check_drc`` on the database without any routing
reads 691 violations over the die (end-of-line keep-out 449, end-of-line
spacing 50, metal spacing 100, corner spacing 64, minimum width 28), and
the same 25 in a 20 um box on ``5_2_route.odb``, the router's own output
before fill, as on ``6_final.odb``. The flow's route ended with no
violation in memory. Each marked shape seen is an 8 nm gap between the
M2 pads of a VIA12 and a VIA23 on a 36 nm M2 jog, as if the jog's wire
were not read back from the database. Every incremental route on a
routed database of this flow therefore starts with about 170 violations
in nets that it did not change. It rips those nets up from pass 1 on,
and then stops on pins without access points near the SRAMs. The same
start explains the 515 violations of R18's full repair and the 769 of
the top's OVFL change (R25), which lifting the fillers did not change.
Pass 0 also builds and checks every tile when nothing changed: 3.6
minutes of pin access and 12.6 of routing on four threads.

5. Open
=======

* The sizing path does not converge today: each round costs a full
  pass over the die and the rounds stop on DRT-1231. After three rounds
  the stage frees every signal wire and follows the guides (R16 routed
  clean that way in 78 minutes on two threads), which was not
  exercised here.
* Why a short M2 jog is not read back from the database (written or
  read as a dbWire) was not settled. Destroying the wires of every net
  that ``drt::check_drc`` names before the route, so that pass 0 routes
  them from their guides, was not tried.
* The sizing path keeps only the changed nets out of the database's
  wires, without the stage's rule for macro nets, which R16 needed to
  keep DRT-1231 off the SRAM pins.
* The default run gave the same 6_final.odb, .v and, but for its date
  line, .spef as the release build. Its GDS differs by checksum and was
  not compared further. The top's stage was not run with the new
  settings.
