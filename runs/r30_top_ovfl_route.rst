.. ==========================================================================
.. r30_top_ovfl_route.rst : OVFL register ECO routed on the top
.. ==========================================================================

=================================================================
R30: OVFL register ECO with the unchanged nets held by the router
=================================================================

1. Run
======

``make top-ovfl BUILD=<copy> TOP_OVFL_START=`` ran ``eco/top_ovfl.tcl``
on a copy of run R27's routed and repaired top, with R27's partition
views and the netlist of ``make eco-synth``. R27's top and partition
equal those of the release 1.2 run R29 by checksum (final netlists, Vt
swaps and views), so the figures hold for release 1.2. Each trial ran
on six threads (``TOP_CORES``) on the project's machine kind (AMD EPYC,
15 cores), beside the release run on eight. Record R25 had found that
an incremental route of the change does not converge: the router
rerouted 129 untouched nets, mostly clock roots, and left 491
violations after its second pass. Twenty-three runs of the stage were
made, each on the fault that the one before showed. The route converged
with every net held, but the layout then had shorts; with the shorts
removed it left one or two violations at new gates' pins, until every
new cell was placed where each of its pins has a clear way up. The last
run (trial 23) converged, on three threads.

2. Holding the unchanged nets
=============================

``eco/hold_wires.tcl`` holds every net that the change did not touch
through the detailed route:

* The start database is written as DEF, and each held net's routing
  statements (segments with their extensions, vias and the short RECT
  patches that the router adds) are copied into special wiring of the
  net, which the router takes as fixed shapes. The patches matter: the
  router reads a regular net's wire back without them (record R26).
* A held net's global-route guides are dropped, since the router reads
  a special net's guides too and stopped on them (DRT-0218, "Guide is
  not connected to design").
* The router destroys the wire of every special net at its end, so each
  held net's wire is written again afterwards from the same DEF
  statements with the database's wire encoder. Setting the wires aside
  detached did not survive the router: they were freed with the rest,
  and a database written later held other wires.
* The script then writes DEF again and compares every held net's
  routing statements with those of the start, and stops if one
  differs. ``make top-ovfl-hold-bad`` writes one net back without its
  first statement, and the check finds that net and only that one
  (FLW-1053 on the same copy).

Four more faults were mended on the way:

* The router stopped at its end in ``dbITerm::setAccessPoint`` (free():
  invalid pointer) while writing its pin access points over those that
  the flow's route had stored. The stored access points are now cleared
  first, and the router computes them again in 18 s.
* Five new nets got no guide from the incremental global route and
  stayed unrouted (ODB-0232). A net without a guide now gets guides over
  its pins' gcells on M1 to M3.
* The extractor orders every wire again as a tree of paths without the
  RECT patches, and the database had been written after it: the final
  DEF held 56,761 routing statements where the start had 497,597. The
  database is now written before the checks and the extraction.
* Each new gate and its output net shared a name, which the Verilog
  netlist cannot hold, so sign-off's netlist checks stopped on it. A
  gate is now named after its net with ``_cell`` appended.

3. The change itself
====================

Three faults of the change were found:

* With the flags' reset taken straight from the core reset register's
  output, the four loads on that net left the reset path into
  ``u_part1`` at +1.9 ps of setup at SS (over +11.5 ps before). A buffer
  beside the reset register now drives the flags.
* Sign-off's equivalence check found the four flags and response[1]
  unlike the patched RTL. The write strobe had an inverter too many, so
  that a read of OVFL cleared the flags and a write did not. The
  strobe is now NOR2(execute_n, write_n), and the change has 47 cells of
  its own.
* Sign-off's lvs found five shorts, four of them into the flags. The
  scan flop has M2 and V1 shapes of its own, and the legalizer had put
  the flags under existing M2 wires. Each flag is now placed on the free
  site nearest its anchors where its M2 and V1 shapes keep their
  spacing from every existing shape (1.8 to 5.8 um from the anchors).
* With the flags placed clear, one or two M2 shorts stayed at the pins
  of a gate beside a flag, between a new net and a held one (trials 17
  and 21). The router found no access to those pins that cleared the
  fixed wiring. Every new cell is now placed by the same search, on the
  nearest free site where its own M1, M2 and V1 shapes are clear and
  each signal pin has a spot on an M2 track where a stacked VIA12 and
  VIA23 clear the existing wiring (trial 23: 43 gates within 2.6 um of
  their anchors, flags 3.6 to 8.6 um).

4. Result
=========

The runs that carry the figures are given in the following table
(figures from the stage's log, timing with the flow's constraints on the
session's extraction).

=============================  ==================  ==================  ==================
Figure                         Flags by the        Flags clear of M2   Every cell with a
                               legalizer (14)      (17 and 21)         way up (23)
=============================  ==================  ==================  ==================
Cells added                    49                  49                  49 (47 and 2 hold
                                                                       buffers)
Start cells moved              0                   0                   0
Nets routed again              93                  93                  95, on M1 to M7
Held nets                      26,719              26,718              26,717, unchanged
Detailed route                 0 after 7 passes    1 and 2 left        0 after 6 passes,
                                                                       5.6 min
Setup at SS, whole top         +10.1 ps after      not reached         +10.2 ps after
                               (+10.1 before)                          (+10.1 before)
Hold at FF, whole top          +4.8 ps after       not reached         +4.8 ps after
Fillers                        63 removed, 79                          60 removed, 102
                               put back                                put back
Sign-off                       lvs 5 shorts,       not run             routing 5 M2
                               equiv 5 registers                       violations, rest
                                                                       below
=============================  ==================  ==================  ==================

``signoff run signoff/swl_top_ovfl.toml`` on trial 23's database (four
threads) passed placement, frozen (no start cell moved, the clock tree
changed only by the four flags, M8, M9, V7 and V8 unchanged), equiv
against the synthesis of the patched RTL, lvs, structure, crossings,
slack, clocks, electrical, sdc, constrained, exceptions, power, ir, rtl,
gatesim, bench and coverage. It failed routing with five M2 violations
between flag 0's own M2 and existing wires:

::

    fail rules/Corner_Spacing/M2: 2 ... _05120_ and inst:u_control.overflow_flags[0]$_SDFF_PN0_ at 62.595 46.107 um
    fail rules/Lef58EolKeepOut/M2: 3 ... _12007_ and inst:u_control.overflow_flags[0]$_SDFF_PN0_ at 62.425 46.044 um

The placement search keeps only the layer's minimum spacing around the
flop's own M2, which corner spacing and the end-of-line keep-out rule
exceed. The drc, mutants, goals, levels, faults and record checks had not
ended when this record was written, so their results are not given.

In trial 23 the least setup of a new endpoint at SS is +129.4 ps
(response_data[3]) and the least hold at FF +26.7 ps (flag 3's scan
input). The flags hang on four core_clk leaves (49, 36, 45 and 47), and
each flag's arrival lies within or at the edge of its leaf's other sinks
(for example flag 1 at 490.5 ps against 490.5 to 492.5 ps at SS). They
are stitched after ``u_distributor.cfg_stage_address[2]``, the nearest
core_clk scan flop, so top segment 5 grows from 504 to 508 flops and
the others keep their lengths. The rerouted nets' routing statements
are M1 394, M2 1,551, M3 1,162, M4 446, M5 143, M6 37 and M7 4.

5. Not done
===========

* Trial 23 ran with the thread count of the stage given on make's
  command line (three). The stage now pins three threads itself
  (``OVFL_CORES``). After trial 23 the cell clearance test was rewritten
  to use ``shape_clear`` (the same test), two procedures were renamed,
  comments were mended and ``hold_wires`` lost a list that only counted
  (its bad case still finds the one net, FLW-1053). ``make top-ovfl`` was
  not run again after these changes, so that its result equals trial 23
  rests on the router repeating itself at a fixed thread count and on
  reading the changes as behaviour-neutral.
* The two routing rules that fail stand in ``signoff/pending``.
* The fix of the routing failure: a clearance around the flop's own M2
  that covers the corner-spacing and end-of-line rules.
* The own checks on the ECO database (scan through chain 5, reset,
  latency, clock report, flat timing, IR at peak, SLVT share) and
  ``make handoff`` of it were not run.
* ``make signoff`` does not build or sign off the ECO yet.
