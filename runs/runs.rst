.. ==========================================================================
.. runs.rst : table of the implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

1. Run table
============

Each run that decided something is listed in the following table, with
its record. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
30 ps setup uncertainty and ideal clocks before the clock tree, in func
mode; hold is at the fast corner. A dash marks a figure that the stage
does not give.

====  ==========  ======  ============  =====  ========  =========  ========  ===  ==========================
Run   Level       WAYS    Stage         WNS    TNS       Hold WNS   Overflow  DRC  Area (cells, um2)
                                        (ps)   (ns)      (ps)
====  ==========  ======  ============  =====  ========  =========  ========  ===  ==========================
R01   swl_part    4       synthesis     \-     \-        \-         \-        \-   30,069 cells, 3,689
R02   swl_part    3       synthesis     \-     \-        \-         \-        \-   25,249 cells, 3,132
R03   swl_part    5       synthesis     \-     \-        \-         \-        \-   36,024 cells, 4,317
R04   swl_part    4       placement     -553   -294.0    -0.3       \-        \-   34,383 placed, 4,311
R05   swl_top     3       grid only     \-     \-        \-         \-        \-   IR trial, estimates
R06   swl_part    3       placement     -147   -13.9     -0.3       \-        \-   29,530 placed, 3,920
R07   swl_top     3       placement     -45    -0.045    -3.0       \-        \-   17,720 placed, 2,719
R08   swl_part    3       placement     -111   -11.2     \-         \-        \-   30,408 placed, dropped
R09   swl_part    3       routed        -124   -13.6     +5.3       0         0    31,658 placed, arbiter of R06
R10   swl_part    3       routed        -70    -2.46     +5.6       0         0    35,484 placed, parallel picks
R11   swl_top     3       routed        -89    -3.11     -88.8      0         0    21,364 placed, views of R10
R12   swl_part    3       routed        -26    -0.57     -3.4       0         0    36,413 placed, new outline
R13   swl_top     3       routed        -25    -0.15     -3.7       0         0    21,009 placed, views of R12
R14   swl_part    3       global route  -20    \-        \-         \-        \-   35,611 placed, stopped
R15   swl_part    3       routed        -16    -0.11     +1.6       0         0    40,406 placed, SRAM branch
R16   swl_part    3       ECO routed    +5.6   0.0       +9.3       0         0    36,512 placed, ECO on R12
R17   swl_top     3       clock tree    -69    -1.53     -197.3     \-        \-   views of R15, stopped
R18   swl_part    3       routed, Vt    +5.2   0.0       +5.3       0         0    40,578 placed, signed off
R19   swl_top     3       routed        +2.0   0.0       -42.7      0         0    26,575 placed, views of R15
R20   swl_top     3       routed, Vt    +10.9  0.0       +7.1       0         0    26,646 placed, signed off
R21   swl_part    3       routed, Vt    +5.2   0.0       +5.3       0         0    40,578 placed, release, = R18
R21   swl_top     3       routed, Vt    +10.9  0.0       +7.1       0         0    26,646 placed, release, = R20
R22   swl_top     3       routed, Vt    +10.2  0.0       +3.0       0         0    26,610 placed, timed views
R23   swl_part    3       routed, Vt    +5.2   0.0       +5.3       0         0    40,578 placed, release, = R18
R23   swl_top     3       routed, Vt    +10.2  0.0       +3.0       0         0    26,610 placed, release, = R22
R24   both        3       GR vs routed  \-     \-        \-         \-        \-   R23 and R22 read, no build
R25   swl_top     3       ECO route     \-     \-        \-         \-        769  OVFL change on R22, stopped
R26   swl_part    3       ECO sizing    +10.1  \-        +1.8       \-        347  2 cells on R18, stopped
R27   swl_part    3       routed        -2.0   -0.006    -0.2       0         0    40,711 placed, clean clone
R27   swl_part    3       routed, Vt    +10.0  0.0       +2.3       0         0    49 swaps, hold swaps
R27   swl_top     3       routed        -15.5  -0.353    +4.8       0         0    26,713 placed, views of R27
R27   swl_top     3       routed, Vt    +10.1  0.0       +4.8       0         0    129 swaps
R28   swl_top     3       routed        -4.5   -0.011    -0.7       0         0    26,643 placed, views of R18
R28   swl_top     3       routed, Vt    +10.4  0.0       +3.8       0         0    37 swaps, hold swaps
R29   swl_part    3       routed, Vt    +10.0  0.0       +2.3       0         0    release 1.2, = R27
R29   swl_top     3       routed, Vt    +10.1  0.0       +4.8       0         0    release 1.2, = R27
R30   swl_top     3       ECO route     \-     \-        \-         \-        2    OVFL change on R27, open
R31   swl_top     3       ECO route     +10.1  0.0       +4.8       0         0    trials 24-29, signed off
R32   swl_part    3       routed, Vt    +10.0  0.0       +2.3       0         0    clean clone of 88f4197, = R29
R32   swl_top     3       routed, Vt    +10.1  0.0       +4.8       0         0    = R29; ECO branch stopped
R33   swl_part    3       routed, Vt    +10.0  0.0       +2.3       0         0    release 1.3 (0eb219b), = R29
R33   swl_top     3       routed, Vt    +10.1  0.0       +4.8       0         0    release 1.3, = R29
R33   swl_top     3       ECO route     +10.1  0.0       +4.8       0         0    release 1.3, = R31 trial 29
R34   both        3       cell classes  \-     \-        \-         \-        \-   R27 read from R33, no build
R35   both        3       power groups  \-     \-        \-         \-        \-   R27 read from R33, no build
R36   both        3       GR vs routed  \-     \-        \-         \-        \-   hold at FF, R27 read from R33
R37   swl_top     3       mode stage    -11.2  -0.074    +3.6       \-        \-   R27 read from R33, SDC order
R38   swl_part    3       routed, Vt    +10.5  0.0       +6.7       0         0    trial P5, 37,632 placed
R38   swl_top     3       routed, Vt    +17.2  0.0       +4.8       0         0    trial tC on R27 views, 23,386
R39   swl_top     3       RTL sim       \-     \-        \-         \-        \-   command times, no layout
R40   swl_part    3       routed, Vt    +10.5  0.0       +6.4       0         0    37,632 placed
R40   swl_top     3       routed, Vt    +6.5   0.0       +2.2       0         0    23,387 placed
R41   swl_top     3       ECO route     +9.0   0.0       +0.5       0         0    on R40, flags 2, 3 gated: fails
R41   swl_top     3       ECO route     +9.0   0.0       +0.5       0         0    on R40, 51 added, signed off
R41   swl_part    3       routed, Vt    +10.1  0.0       +5.4       \-        \-   clone of 0145305, not = R40
====  ==========  ======  ============  =====  ========  =========  ========  ===  ==========================

2. Records
==========

Each run of the table has a record in this folder, named after its run
number, with the tool's lines, the diagnosis and the fix that followed.
The release run R21, a ``make signoff`` from a clean checkout, is
recorded in release_1_0.rst, and the release run R23 of release 1.1 in
release_1_1.rst, and the release run R29 of release 1.2 in
release_1_2.rst. R32, a release run of release 1.3 on commit 88f4197,
built both levels equal to R29 and was stopped in its ECO branch by a
stale stamp of the top's tree stage; its record is
r32_release_run.rst. The release run R33 of release 1.3 on commit
0eb219b, made in two parts in one clone, is recorded in
release_1_3.rst. R26's sizing figure is the estimate before its route,
and R25's and R26's DRC figures are the router's after its first pass,
before each run was stopped. R30's DRC figure is the router's at the end
of its last trial. R31's figures are those of its last trial (29) in
the ECO stage's own reports on the flow's constraints; trials 24 to 28
failed or were stopped, and its record gives each with its sign-off
figures. R34, R35 and R36 built nothing. They read release 1.2's
levels from the release run R33's databases, which equal R27's, and
say where the cells and the power go and what the global-route
estimate loses against the extraction at FF. R37 traced the top's
mode stage on the same databases, and R38 holds the recovery trials of
both levels (p1 to P5 and t1 to tD); its rows give trial P5 of the
partition and trial tC of the top, built on R27's partition views.
R39 built nothing: it measured the DELETE and AGE times under request
traffic on the RTL (record r39_command_times.rst). R40 laid out both
levels with the register mends of the top (record
r40_register_mends.rst); its figures are sign-off's. R41 applied revision 2
to R40's top twice (record r41_ovfl_on_r40.rst): the first run hung
two flags on clock leaves behind clock gates, which sign-off's
equivalence check refused, and the second, with the script mended, was
signed off. Its figures are the ECO stage's own, on the flow's
constraints, as R31's are. Its swl_part row is a clean clone's ``make
part`` of commit 0145305 beside it, with the repair stage's own figures:
it did not equal R40's partition and was not signed off.
