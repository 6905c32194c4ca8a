.. ==========================================================================
.. r30_top_ovfl_route.rst : OVFL register ECO routed on the top
.. ==========================================================================

==============================================================
R30: OVFL register ECO with the unchanged nets held by the router
==============================================================

1. Run
======

``make top-ovfl BUILD=<copy> TOP_OVFL_START=`` ran ``eco/top_ovfl.tcl``
on a copy of run R27's routed and repaired top
(``top/eco/results/6_final.odb``, commit accdc6a), whose stage inputs
equal those of release 1.2, with R27's partition views and the netlist
of ``make eco-synth`` (the patched RTL with the frozen settings). The
stage ran on six threads (``TOP_CORES``) on the project's machine kind
(AMD EPYC, 15 cores), beside a partition build on eight threads. Record
R25 had found that an incremental route of the change does not
converge: the router rerouted 129 untouched nets, mostly clock roots,
and left 491 violations after its second pass. This run gives the
router only the changed nets.

2. How the route was made to converge
=====================================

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
  statements with the database's wire encoder. Setting the wires
  aside detached did not survive the router: they were freed with the
  rest, and the database written later held other wires.
* The script then writes DEF again and compares every held net's
  routing statements with those of the start; it stops if one differs.
  ``make top-ovfl-hold-bad`` writes one net back without its first
  statement, and the check finds that net and only that one (run on
  the same copy: FLW-1053).

Four more faults were found and mended on the way, each in a run of
its own on the same copy:

* The router stopped at its end in ``dbITerm::setAccessPoint`` (free():
  invalid pointer) while writing its pin access points over those that
  the flow's route had stored. The script now clears the stored access
  points first (``clear_access_points``), and the router computes them
  again (18 s).
* Five new nets got no guide from the incremental global route and
  stayed unrouted (ODB-0232). Each net without a guide now gets guides
  over its pins' gcells on M1 to M3 (``local_guides``).
* The extractor orders every wire again as a tree of paths without the
  RECT patches, and the database was written after it: the final DEF
  then held 56,761 routing statements where the start had 497,597. The
  database is now written before the checks and the extraction.
* Each new gate and its output net shared a name, which the Verilog
  netlist cannot hold: sign-off's netlist checks stopped on it. A gate
  is now named after its net with ``_cell`` appended.

The change itself also moved once. With the flags' reset taken straight
from the core reset register's output, the four loads on that net left
the reset path into ``u_part1`` at +1.9 ps of setup at SS (over +11.5 ps
before). A buffer beside the reset register now drives the flags, and
the path is back among the unchanged figures.

3. Result
=========

The figures of the stage's log are given in the following table, from
the last run (with the reset buffer, the DEF check and the renamed
cells), whose timing and clock figures equal those of the run before
the rename.

======================================  ====================================
Figure                                  Value
======================================  ====================================
Cells added                             49: 48 of the function, 1 hold
                                        buffer on flag 2's scan input
Start cells moved, resized or removed   none but fillers (FLW-1018 checks
                                        every start cell)
Fillers                                 63 removed under new cells, 79
                                        narrower ones put back
Nets routed again                       93 (the new nets, the two clock
                                        leaves, spliced data and scan nets)
Held nets                               26,719, 496,130 shapes, routing
                                        unchanged (FLW-1034)
Layers of the rerouted nets             M1 to M6; statements M1 358, M2
                                        1,391, M3 1,024, M4 444, M5 161,
                                        M6 25
Detailed route                          first round, 3.4 min; violations
                                        174, 30, 11, 6, 4, 4 and 0 after
                                        its seven passes
Stage time                              about 13 minutes with reports and
                                        GDS
Setup at SS, whole top                  +10.1 ps before and after
Hold at FF, whole top                   +4.8 ps before and after
======================================  ====================================

The new endpoints after routing, with the flow's constraints on the
extracted parasitics of the session, are given in the following table.

=====================================  ==============  ==============
Endpoint                               Setup at SS     Hold at FF
=====================================  ==============  ==============
overflow_flags[0..3]/D                 +635.5 ps       +43.5 ps
overflow_flags[0..3]/SI                +792.6 ps       +26.2 ps
response_data[0..3]/D                  +134.7 ps       +40.4 ps
response[0..1]/D                       +230.5 ps       +35.5 ps
=====================================  ==============  ==============

The flags hang on ``clknet_leaf_49_core_clk_regs`` (flags 0, 1 and 3)
and ``clknet_leaf_38_core_clk_regs`` (flag 2). Their clock arrivals lie
inside the spread of their leaves' other sinks: 492.1 to 493.3 ps at SS
against 491.9 to 493.3 ps, and 307.5 to 308.6 ps at FF against 307.1
to 308.6 ps. Top segment 6 grows from 504 to 508 flops; the others keep
89, 504, 504, 503, 504, 504 and 504.

4. Not done here
================

* Sign-off of the ECO (``signoff/swl_top_ovfl.toml``): its first run on
  this copy stopped in every netlist check on the shared cell and net
  names above, and was stopped. The run after the rename is recorded in
  the README with its verdict.
* The ECO was not run on the release 1.2 build itself, which was still
  being built.
* The own checks on the ECO database (scan shift through chain 6,
  reset, latency, clock report, flat timing, IR at peak, SLVT share)
  and ``make handoff`` on it were not run.
