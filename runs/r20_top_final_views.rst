.. ==========================================================================
.. r20_top_final_views.rst : top on the final partition views
.. ==========================================================================

=====================================================
R20: top on the final partition views, with Vt repair
=====================================================

1. Run
======

The top was built with ``make top`` on six threads (commit ceb9d41) on
the views of the signed-off partition (run R18 after its Vt repair), so
that its GDS, abstract and timing rest on the partition that sign-off
judges. Two changes came from run R19's sign-off:

* The layout stages read copies of the partition's slow and fast views
  in which every limited data input is held to 70 ps. R19's repair after
  global routing left u_part1/cfg_addr[0] at 78.9 ps on its global-route
  parasitics, and sign-off read 111.3 ps on the extracted wires, against
  the view's 100 ps.
* The hold repair under each mode ends with a delay chain on the pin of
  any endpoint that the resizer leaves (RSZ-0064), as long as the slow
  corner's setup keeps its margin. On R19's database it took
  core_rst_n into u_reset.core_capture_n from -70.6 to +34.9 ps at SS and
  to +0.7 ps at FF with four BUFx2 cells.

From synthesis to GDS took 63.2 minutes (detailed route 43.4 minutes).
In this run the resizer closed the reset capture register itself (the
net of core_rst_n was buffered differently), so no delay chain was
needed. The top has 26,646 cells besides fill and taps.

2. Results
==========

The figures of each stage are given in the following table (slow corner
with the flow constraints, hold at the fast corner; the routed rows are
extracted, the others are estimates).

======================  ==========  ==========  ==========  ==============
Stage                   WNS (ps)    TNS (ns)    Hold (ps)   Register skew
======================  ==========  ==========  ==========  ==============
Clock tree              -32.7       -0.18       -23.3       23.1 ps SS
Global route, modes     -5.9        -0.04       +7.7        \-
Final, extracted        -2.5        -0.003      +5.0        45.7 ps SS
Vt repair               +10.2       0.0         +5.0        45.7 ps SS
======================  ==========  ==========  ==========  ==============

The partition registers end -3.2 to +15.5 ps from the core registers'
mean at SS and -6.2 to +11.6 ps at FF after routing.

3. Sign-off before the repair
=============================

``signoff run signoff/swl_top.toml -j 6 --record`` (commit 8cdf689)
found setup 1.8 ps short at SS in func and capture on one endpoint,
with every other group that had finished passing (lvs, macros,
electrical and hold among them):

::

    fail setup/func/SS: -0.001764 ns (at least 0), req_identity[6] to
         u_request.identity[6]$_DFF_P_/D; 1 of 7795 endpoints miss

The path runs from the pin through five BUFx2 hold buffers and the input
buffer. The run was stopped before drc and mutants had ended, once the
repair below had been written, so it left no record.

4. Repair on the routed database
================================

The top's repair stage now mends setup by Vt swaps alone, as the
partition's does (commit f70aecb), and ``make top`` ends with it. On
R20 it swapped nine cells (hold buffers and two repeaters) to SLVT in
0.1 minutes, with no cell moved and hold unchanged, and the swaps were
applied to the routed database by ``eco_apply.tcl``. It was run by the
stage's own recipe on R20's database, which had been routed with the
flow files of commit ceb9d41.

5. Sign-off after the repair
============================

``signoff run signoff/swl_top.toml -j 6 --record`` on commit f70aecb
judged the repaired database. Its figures are given in the following
table.

==============================  ==========================================
Figure                          Result
==============================  ==========================================
Setup at SS                     +10.9 ps (u_request.tag[7])
scan_out at the core rate, SS   +11.1 ps (scan_out[7], no exception)
Hold                            +7.1 ps at FF, +29.1 ps at SS
Slew                            no pin over its limit
==============================  ==========================================

The run gave SIGNOFF PASS with 29 groups passed (frozen, antenna,
rebuilt, faults and record not applicable), in 31 minutes on six
threads. Among its figures are static IR 0.99%, clock-pin slew 22.8 ps
at TT, the port registers within 31.8 ps of their mean (limit 50 ps),
drc with no violation and the top's own mutant draw at 86.7% and 80.0%.
The figures went to runs/signoff.csv.

6. Figures
==========

Its main figures are given in the following table, against run R19.

=============================  ==============  ==============
Figure                         R19             R20
=============================  ==============  ==============
Setup WNS at SS (sign-off)     +6.2 ps         +10.9 ps
Hold WNS (sign-off)            -57.0 ps        +7.1 ps
Pins over the slew limit       1 (view limit)  0
Partition views                R15             R18 after Vt
Placed cells                   26,575          26,646
=============================  ==============  ==============
