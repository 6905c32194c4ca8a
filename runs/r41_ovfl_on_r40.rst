.. ==========================================================================
.. r41_ovfl_on_r40.rst : revision 2 as an ECO on the top of run R40
.. ==========================================================================

==========================================================
R41: revision 2 (OVFL) as an ECO on the top of run R40
==========================================================

1. Purpose
==========

Run R40 laid out both levels again with the register mends of commit
230d2e0. Revision 2 (the OVFL register at 0x01C and block identifier
0x53574C02) is an ECO on the routed top, so it was applied to R40's
top and signed off there, with the own checks and the hand-off of the
ECO top. The patches of ``eco/patches`` apply to the mended RTL without
an offset (``make eco-source``), and ``make eco-synth`` synthesized the
patched top: 16,741 cells and 3,621 flops, against 16,584 cells and
3,617 flops of R40's top without the patches.

Everything ran in R40's build folder on the main branch, with the stage
on three threads (``make eco-source eco-synth top-ovfl``).

2. First run: two flags on gated clock leaves
=============================================

The first run of the stage (eco/top_ovfl.tcl as of commit 0145305)
ended with exit 0 in about 45 minutes: 53 cells added (47 of the
function, 6 hold buffers), 100 nets routed again, 0 violations in its
second attempt. Its clock lines read:

.. code-block:: text

   [INFO FLW-1010] ovfl: u_control.overflow_flags\[0\]$_SDFF_PN0_ on leaf clknet_leaf_97_core_clk_regs (driver clkbuf_leaf_97_core_clk_regs, 2.2 um away)
   [INFO FLW-1010] ovfl: u_control.overflow_flags\[1\]$_SDFF_PN0_ on leaf clknet_leaf_95_core_clk_regs (driver clkbuf_leaf_95_core_clk_regs, 1.5 um away)
   [INFO FLW-1010] ovfl: u_control.overflow_flags\[2\]$_SDFF_PN0_ on leaf clknet_2_0__leaf_u_counters.g_partition\[3\].g_event\[4\].u_gate.gated_clk (driver clkbuf_2_0__f_u_counters.g_partition\[3\].g_event\[4\].u_gate.gated_clk, 2.6 um away)
   [INFO FLW-1010] ovfl: u_control.overflow_flags\[3\]$_SDFF_PN0_ on leaf clknet_2_0__leaf_u_counters.g_partition\[2\].g_event\[3\].u_gate.gated_clk (driver clkbuf_2_0__f_u_counters.g_partition\[2\].g_event\[3\].u_gate.gated_clk, 2.5 um away)

The script took every core_clk register's clock net as a leaf, the
nets behind the event counters' clock gates among them. Flag 2 was
clocked by partition 3's overflow counter gate and flag 3 by partition
2's refusal counter gate, so each would take its set or clear only in a
cycle in which that other counter counts. The flow's timing reports
cannot see this. Sign-off's equivalence check, run alone on that
database (``signoff run signoff/swl_top_ovfl.toml --only
equiv,gatesim``, stopped after equiv), refused it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 40 s
           fail registers: 2 of 3621 registers' next states differ from the synthesised netlist: u_control.overflow_flags[2], u_control.overflow_flags[3]

The run was not signed off or recorded. Record R31 names the leaves of
release 1.3's ECO top as numbered leaves of the register tree (36, 47,
39 and 47), and its sign-off passed the same equivalence check, so that
top took no gated leaf; its database was not opened in this run.

3. Mend of the script
=====================

eco/top_ovfl.tcl now keeps only the leaves that the core_clk port
reaches through buffers and inverters alone (procedure ``ungated``,
which walks each leaf's driver back to the port and refuses a clock
gate, a driver with more than one input, or a path that does not reach
the port), and it fails with FLW-1068 when no leaf is left. On R40's
top the procedure was run alone on the four leaves of the first run
and on every scan flop's clock net: it gave 1 for the two numbered
leaves and 0 for the two gated ones, and 144 ungated leaves against 298
refused clock nets (the axi_clk leaves among them, since they do not
reach core_clk). In the stage it reads:

.. code-block:: text

   [INFO FLW-1069] ovfl: 144 core_clk leaves without a clock gate, 290 behind a gate left out

4. Second run
=============

The stage ran again from R40's repaired top (``make top-ovfl``, stamp
changed by the script). It took about 49 minutes on three threads: the
first attempt left two M2 shorts against the held nets ``_07621_`` and
``_10027_`` after 22.3 minutes of detailed route, and the second, with
those nets routed again, ended with 0 violations in 9.7 minutes. Its
figures, from the stage's own reports on the flow's constraints, are
given in the following table.

======================================  ===================================
Figure                                  Run R41
======================================  ===================================
Cells added                             51: 47 of the function, 4 hold
                                        buffers
Fillers                                 63 removed, 133 narrower put back
Nets routed again                       98: 96 whose connections changed,
                                        ``_07621_`` and ``_10027_``
Held nets                               23,329, their DEF routing unchanged
Setup at SS, whole top                  +8.9 ps before, +9.0 ps after
Hold at FF, whole top                   +0.5 ps before and after
Least setup of a new endpoint           +225.8 ps (response_data[0])
Least hold of a new endpoint            +28.7 ps (flag 2's scan input)
Flags' clock leaves                     clknet_leaf_97, 95, 71 and 71
                                        (register tree); flag 3 0.9 ps
                                        after its leaf's other sinks at
                                        SS (570.7 against 568.6 to
                                        569.8 ps), the others within or
                                        0.1 ps before
Scan                                    flags stitched after
                                        ``u_counters.g_partition[1].``
                                        ``g_event[4].value[16]``; top
                                        segment of chain 4 from 504 to
                                        508 flops (chain 4: 1,744 flops)
======================================  ===================================

The flow's hold of +0.5 ps at FF is that of R40's top before the ECO;
sign-off reads +2.2 ps there.

5. Sign-off
===========

``signoff run signoff/swl_top_ovfl.toml -j 5 --record --out
build/signoff/swl_top_ovfl -D build=build -D part_views=build/part/views``
(the arguments of ``make eco-signoff`` with ``--record``, 04:10 to 05:20
beside other runs) ended:

.. code-block:: text

   SIGNOFF PASS swl_top_ovfl: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures are given in the following table, from
build/signoff/swl_top_ovfl/report.json; the record check wrote 17
figures to runs/signoff.csv in place of R31's.

==================================  ==========================================
Figure                              ECO top, R41 (R40's top before the ECO)
==================================  ==========================================
Setup at SS / hold at FF            +6.3 / +2.6 ps (+6.5 / +2.2 ps)
Frozen items                        10 of 10, 0 changes (placement, pins,
                                    pin order, outline, clock tree but for
                                    the four flags, M8, M9, V7, V8)
Goals                               0 cells moved; 51 added (47 to 61)
Crossings                           7 of 7, the narrowed evt_age entry
                                    among them
Equivalence                         6 of 6 items
Placed cells (synthesized)          23,438 (16,741)
Power in the peak window            147.72 mW (147.71 mW)
Static IR, worst rail               0.97% (0.97%)
core_clk insertion, SS / TT / FF    554.8 / 416.5 / 338.9 ps
                                    (554.5 / 416.3 / 338.7 ps)
Clock-pin slew at TT                24.9 ps (18.6 ps)
Port-register distance, worst       15.8 ps (13.7 ps)
Mutants, all / control              86.7% / 80% (86.7% / 80%)
Router and deck violations          0 / 0
==================================  ==========================================

6. Own checks
=============

``make eco-checks`` on the same database (05:21 to 06:25, exit 0) gave the
results in the following table; each step's lines are in its log.

==================================  ==========================================
Step                                Result
==================================  ==========================================
Four-state reset                    RESET X PASS, 400 cycles, 0 unknown
Scan shift and capture              PASS, 1999 shifts, chain 4 with 1,744
                                    flops (swl_top 508, u_part2 1,236)
Latency                             12 cycles (16 allowed)
Targeted mutants of the OVFL logic  10 of 10 caught
Clock report                        partitions -9.9 to +11.9 ps at SS,
                                    -5.3 to +25.8 ps at FF from the strip's
                                    registers (30 ps allowed)
Flat timing                         setup +6 ps at SS, hold +3 ps at FF
IR at 1.25 times peak               VDD 1.485% (u_part3), VSS 1.664%
                                    (u_part1), 3% allowed
SLVT share                          12.5% partition, 7.6% ECO top
Hand-off                            every check passed, every view arc within 0.155 ps
==================================  ==========================================

7. Not run
==========

A clean-checkout ``make signoff`` of the main branch was not run. A
clean clone of commit 0145305 (build folder under /var/cache, empty at
the start) ran ``make part`` alone, on eight threads as pinned, beside
this run: its synthesis and floorplan equal R40's byte for byte, its
global placement differs from R40's in 46 bytes of the database with
the same wire length at every reported iteration, and its repair stage
made 11 Vt swaps against R40's 13 (routed setup +0.7 ps at SS before
them against R40's -2.6 ps; +10.1 ps at SS and hold +5.4 ps at FF after
them, on the flow's constraints), so its final netlist differs from
R40's (three net declarations). It was not signed off, and the top was
not built on it. A rebuild of the main branch therefore need not equal
R40, which the margins are kept for. The
equivalence probe of the first run was stopped after equiv, so its
gate-level simulation did not end. The new ungated-leaf rule was seen
to refuse the two gated leaves on R40's top (section 3); no database
without an ungated leaf exists to show FLW-1068.
