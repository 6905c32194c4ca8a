.. ==========================================================================
.. r22_top_measured_views.rst : top on partition views with timed outputs
.. ==========================================================================

==================================================================
R22: top on partition views with timed output arcs, with Vt repair
==================================================================

1. Run
======

The hand-off check of R18 and R20 found the timing views short of flat
timing (release record of 1.0). The view writer was changed (commit
7c7af55), and the top stamps were made to list the partition views at
every stage that times the top (commit 6c16c41). The changes to the
views are listed below.

* Each output is timed at every load of the table's axis, early and
  late, with the slew at the pin. The late values go into the view and
  the early ones into an early twin (``<view>_early.lib``). Output pins
  carry no capacitance, since the tables are against the external load.
  write_timing_model had given one late clock-to-output spread over load
  by the driving cell's own table: the partition's early arcs were then
  up to 19.1 ps late at SS, and its late arcs 10.8 ps short at 92 fF.
* Input checks are kept for each clock and timed between the path's own
  points. The top's checks from core_clk inputs to axi_clk registers
  had held the launch offset of the crossing, one core period.
* The clock pins' tree arcs carry the whole latency to the registers,
  the partitions' internal latency included (the top's had lost up to
  288 ps at SS).

The partition's database is that of R18 after its Vt repair, taken from
the build of release run R21; only its views were written again. The
partition views changed only in their output arcs, so the top was
rebuilt with ``make top`` on six threads (commit 6c16c41), from
synthesis, since its makefile is among every stage's inputs. From
synthesis to the repaired GDS took 66 minutes. The top has 26,610 cells
besides fill and taps.

2. Results
==========

The figures of each stage are given in the following table (slow corner
with the flow constraints, hold at the fast corner; the routed rows are
extracted, the others are estimates).

======================  ==========  ==========  ==========  ==============
Stage                   WNS (ps)    TNS (ns)    Hold (ps)   Register skew
======================  ==========  ==========  ==========  ==============
Placement               +3.8        0.0         -2.2        \-
Clock tree              -26.7       -0.13       -25.8       30.5 ps SS
Global route, func      -16.1       -0.14       +8.8        \-
Final, extracted        -16.8       -0.08       +0.3        33.2 ps SS
Vt repair               +10.1       0.0         +0.3        33.2 ps SS
======================  ==========  ==========  ==========  ==============

The routed top is 14.3 ps further from closure than R20 was (-16.8
against -2.5 ps); the Vt repair swapped 30 cells in place of nine and
closed it. The partition registers end -14.6 to +3.1 ps from the core
registers' mean at SS and -12.4 to +14.5 ps at FF (make clock-report,
limit 30 ps).

3. Sign-off
===========

``signoff run signoff/swl_part.toml -j 6 --record`` on the partition
(same database as R18) gave SIGNOFF PASS, 28 groups, with the figures of
R18. The top's first run had been made before it and failed the levels
group alone, since no run of the partition had judged its GDS in this
build; the power it gave (12.0 mW) left out the partitions for the same
reason, and was not kept. ``signoff run signoff/swl_top.toml -j 6
--record`` on commit 6c16c41, after the partition's, judged the repaired
top. Its figures are given in the following table.

==============================  ==========================================
Figure                          Result
==============================  ==========================================
Setup at SS                     +10.2 ps (res_ready to u_result.res_data[3])
scan_out at the core rate, SS   +16.0 ps (u_part3/scan_out[3] to scan_out[7])
Hold                            +3.0 ps at FF, +4.2 ps at SS (reset
                                register to a scan input of u_counters)
Slew                            no pin over its limit
Clock-pin slew at TT            24.1 ps
Port registers                  within 15.6 ps of their mean (limit 50 ps)
Static IR                       0.99% (VSS at u_part1)
drc                             no violation
Power, workload at TT           151.0 mW
==============================  ==========================================

The run gave SIGNOFF PASS with 29 groups passed (frozen, antenna,
rebuilt, faults and record not applicable), in 31 minutes on six
threads. The figures went to runs/signoff.csv.

4. Own checks and hand-off
==========================

The own checks on R18 and R22 (commit 6c16c41) are given in the
following table.

=============================  ================================================
Check                          Result
=============================  ================================================
Four-state reset               PASS
Scan shift simulation          PASS, every chain of both final netlists
Latency, uncontended           PASS, 12 cycles (limit 16)
Clock report                   partitions -14.6 to +3.1 ps at SS, -12.4 to
                               +14.5 ps at FF from the strip's mean (limit 30)
Flat timing                    PASS in every mode: setup +5 ps at SS (inside
                               u_part0), hold +3 ps at FF (the top's reset
                               register to a scan input)
IR at 1.25 times peak power    PASS: VDD 1.534% (u_part3), VSS 1.738% (u_part1)
SLVT share                     13.4% partition, 8.5% top (limit 28%)
make handoff                   PASS: delivered files equal what sign-off
                               judged (9 and 14 files), LEF against layout at
                               both levels, and every arc of each view and its
                               early twin within 2 ps of flat timing at SS, TT
                               and FF (worst 0.11 ps, res_data[27] at 4 fF, SS)
=============================  ================================================

In the view-arc check, 23.04 and 92.16 fF are points of the views' own
load axis, where the view holds the value that the writer timed, so the
check there compares two timings of the same paths: the writer's on the
routed database and the check's in a separate session on the delivered
netlist and SPEF. At 4 fF the view is interpolated.

5. Figures
==========

Its main figures are given in the following table, against run R20.

=============================  ==============  ==============
Figure                         R20             R22
=============================  ==============  ==============
Setup WNS at SS (sign-off)     +10.9 ps        +10.2 ps
Hold WNS (sign-off)            +7.1 ps         +3.0 ps
Vt swaps                       9               30
Placed cells                   26,646          26,610
View arcs (make handoff)       fail            pass
=============================  ==============  ==============
