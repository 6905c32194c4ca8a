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
violations after its second pass. Twenty-one runs of the stage were
made, each on the fault that the one before showed. The route converged
with every net held, but the layout then had shorts, and with the
shorts removed it did not converge. The ECO therefore has no routed
database yet.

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
  The script also blocks any free site under existing M1 wiring; there
  was none.

4. Result
=========

The trials that carry the figures are given in the following table
(figures from the stage's log, timing with the flow's constraints on
the session's extraction).

=============================  ===================  ====================
Figure                         Flags by legalizer   Flags clear of M2
                               (trial 14)           (trials 17 and 21)
=============================  ===================  ====================
Cells added                    49                   49 (47 and 2 hold
                                                    buffers)
Start cells moved              0                    0
Nets routed again              93                   93
Held nets                      26,719               26,718
Detailed route                 0 violations after   1 (trial 17) and 2
                               7 passes, 3.4 min    (trial 21) left from
                                                    the 6th pass to the
                                                    last
Setup at SS, whole top         +10.1 ps before and  not reached
                               after
Hold at FF, whole top          +4.8 ps before and   not reached
                               after
Sign-off                       lvs: 5 shorts;       not run
                               equiv: flags and
                               response[1] (before
                               the strobe fix)
=============================  ===================  ====================

The violations that stay are M2 shorts between a new net and its
neighbour at the pins of a new gate beside a flag, for example
ovfl_flag_n_3 against ovfl_data_3 (trial 17) and ovfl_lose_1 against
``_00993_`` (trial 21). With every other wire fixed, the router finds no
access to those pins that clears them. Two ways round it failed: a site
of padding on each side of the new gates (trial 21, two shorts), and
leaving the 945 nets within 1 um of a new cell to the router with their
own wires (trial 20), which read 228 violations in its first pass and
55 after twenty.

5. Not done
===========

* No routed ECO database, so no sign-off of it, no own checks on it
  (scan through chain 6, reset, latency, clock report, flat timing, IR
  at peak, SLVT share) and no ``make handoff`` of it.
* The next step is to give the gates beside the flags room in their
  pins' M2 tracks: place each new gate, as the flags are placed, where
  the M2 above its pins is free, or leave to the router only the held
  nets whose M2 crosses a new gate's pins.
