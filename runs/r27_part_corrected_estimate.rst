.. ==========================================================================
.. r27_part_corrected_estimate.rst : clean-checkout build on the corrected estimate
.. ==========================================================================

================================================================
R27: both levels from a clean checkout on the corrected estimate
================================================================

1. Run
======

R27 rebuilds the partition from a clean clone of commit 867cbf8, with
the build folder on the local cache, by ``make part`` with no other
argument. That commit pins the partition to eight threads, reads the
signal layers' RC for the global-route estimate from
``flow/common/route_rc.tcl`` (record R24) and has the repair after
global routing keep 15 ps of setup instead of 10. The machine is an AMD
EPYC with 15 cores, one thread a core, and 48 GiB. Other runs shared it
(load 11 to 18), so the times below are longer than on an idle machine.

Synthesis, floorplan, placement and the clock tree gave the figures of
run R23 (equal to R18): the same synthesized netlist by checksum, and
the same placement and tree reports (setup -14.7 ps, TNS -87.2 ps and
hold -44.3 ps at FF after the tree, 39,578 cells).

2. Global route and detailed route
==================================

The estimate that the repair starts from is 10.8 ps worse than R23's
and has 105 more failing endpoints, as record R24 predicted for the SRAM
pins. The repair took 58 minutes against 17 and stopped short of its
margin:

::

    repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -verbose
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -114.046 | ... |    393
      final |      12 |    1422 |       81 |      2 |   124 |    +0.2% |    4.106 | ... |     16
    [INFO RSZ-0051] Resized 1422 instances: 223 up, 2 up match, 0 down, 1197 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

It held WNS near -16 ps for about 1,300 moves, and its last pass took it
to +4.1 ps with 1,197 Vt swaps in all. Hold repair then inserted 696
buffers to +10.0 ps. The detailed route took 45 minutes and ended with
no violation. The figures of each stage are compared with R23's in the
following table (SS with OCV for setup, FF for hold).

=================================  ==============  ==============
Figure                             R23 (= R18)     R27
=================================  ==============  ==============
Estimate before the repair         -103.2 ps       -114.0 ps
Estimate after the repair          +9.7 ps         +4.1 ps
Routed, setup WNS                  -14.4 ps        -2.0 ps
Routed, setup TNS                  -146.2 ps       -5.5 ps
Routed, hold WNS at FF             +1.8 ps         -0.2 ps
Cells                              40,578          40,711
SLVT share                         13.4%           14.8%
=================================  ==============  ==============

The routed partition is within 5 ps of setup at SS before its repair
stage, against 14.4 ps short before. Of the 4.1 ps that the estimate
promised, 6.1 ps were lost in routing, inside the spread of record R24.
The worst routed path now ends on a hazard slot register
(``u_hazard.g_slot[6].u_slot.carried_q[43]``), not on an SRAM pin.

3. Repair on the routed database
================================

The Vt swaps of commit 867cbf8 took setup to +10.0 ps, but the stage
stopped on hold, which no swap of that stage could mend:

::

    [INFO FLW-0960] eco after Vt swaps slow: setup WNS 10.0 TNS 0.0, hold WNS 16.9
    [INFO FLW-0960] eco after Vt swaps fast: setup WNS 265.0 TNS 0.0, hold WNS -0.2
    [ERROR FLW-0976] eco: Vt swaps leave negative slack at the fast corner

The miss is on a scan input path, ``scan_in[3]`` through two hold
buffers and the input buffer to the SI pin of ``walk_index[6]``, which
the repair at global route had left at its 10 ps hold margin on the
estimate. The corrected estimate gives the wires more capacitance, which
is pessimistic for setup and optimistic for hold. The stage now swaps
cells of each failing hold path to a slower Vt where setup keeps half
its margin (commits 523a178 and accdc6a), and the clone was pulled to
accdc6a for the rest of the run.

After the pull, ``make part`` redid only the repair stage and the views.
The stage made one hold swap (``scan_in_buffer_3`` from LVT to RVT) and
49 swaps in all:

::

    [INFO FLW-0978] eco: hold swap scan_in_buffer_3 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    [INFO FLW-0960] eco after hold swaps fast: setup WNS 265.0 TNS 0.0, hold WNS 2.3
    [INFO FLW-0977] eco: 49 cells swapped to another Vt, no cell moved

The partition took 151 minutes from synthesis to the first repair stage
on the shared machine, against 101 minutes for release run R21, because
the repair at global route took 41 minutes longer.

4. Sign-off
===========

``signoff run signoff/swl_part.toml -j 4`` in the clone on accdc6a gave
SIGNOFF PASS with 28 groups (lock, frozen, antenna, rebuilt, levels and
faults not applicable) in 17.5 minutes, beside the top's build. Its
main figures are compared with R18's in the following table.

=================================  ==============  ==============
Figure                             R18             R27
=================================  ==============  ==============
Setup WNS at SS                    +5.2 ps         +10.0 ps
Hold WNS at FF                     +5.3 ps         +5.1 ps
Clock-pin slew at TT               46.5 ps         46.6 ps
Static IR drop                     0.40%           0.40%
Power                              34.7 mW         34.9 mW
Placed cells                       40,578          40,711
Mutants, all and control           86.7%, 95.0%    86.7%, 95.0%
=================================  ==============  ==============

5. Top
======

``make top`` in the clone on accdc6a then built the top on R27's
partition views from synthesis through its repair stage in 70 minutes
on six threads, beside the partition's sign-off. Its repair at global
route met the 11 ps margin in 38 seconds (+12.0 ps on the estimate).
After the clock balancing on the global routes and the hold repair of
each mode, the estimate read -11.2 ps in func mode, on ``core_rst_n``
into the AXI registers through the mode stage's hold buffers (R28 read
-4.1 ps on the same paths). The detailed route took 47 minutes and ended
with no violation. The figures are compared in the following table.

=================================  ==============  ==============  ==============
Figure                             R22             R28             R27
=================================  ==============  ==============  ==============
Partition views                    R18             R18             R27
Routed, setup WNS                  -16.8 ps        -4.5 ps         -15.5 ps
Routed, setup TNS                  \-              -10.7 ps        -353.2 ps
Routed, hold WNS at FF             \-              -0.7 ps         +4.8 ps
After the repair stage, setup      +10.1 ps        +10.4 ps        +10.1 ps
After the repair stage, hold FF    \-              +3.8 ps         +4.8 ps
Vt swaps                           30              37              129
=================================  ==============  ==============  ==============

So the top of R27 is not within 5 ps of setup before its repair stage.
Its worst paths all start at ``core_rst_n`` and end on the axi_clk
registers of ``u_axi``, where the 650 ps input budget counts from the
mean core_clk arrival. The mode stage's hold buffers on those paths
follow the setup repair, so the 11 ps that the repair keeps is spent
there after it ends. The Vt swaps of the repair stage closed them
(129 swaps, +10.1 ps, hold +4.8 ps at FF).

6. Sign-off and own checks
==========================

``signoff run signoff/swl_top.toml -j 8`` in the clone on accdc6a gave
SIGNOFF PASS with 29 groups (lock, frozen, antenna, rebuilt and faults
not applicable, levels passing on the partition's run) in 24 minutes.
Neither sign-off was run with ``--record`` or ``--release``, and
``make signoff`` was not run as one command. The own checks were run
one by one in the clone, on the same databases, with the results in the
following table.

=================================  ==============================================
Check                              Result (R27)
=================================  ==============================================
Sign-off, top                      SIGNOFF PASS: setup +10.7 ps at SS, hold
                                   +5.7 ps at FF, clock-pin slew 22.3 ps at TT,
                                   IR 0.99%, power 151.6 mW, drc passing
Four-state reset                   pass, 400 cycles, no unknown control output
Latency                            pass, 12 cycles against 16
Scan shift and capture             pass, partition 874 and top 1996 shifts
                                   through every chain, no scan_en change
                                   within 10 cycles of a capture edge
Clock report                       pass, partitions +3.0 to +11.2 ps at SS and
                                   +3.0 to +18.1 ps at FF from the strip's
                                   registers, against 30 ps
SLVT share                         pass, 14.9% partition, 9.0% top
Flat timing, both levels           pass in every mode, setup +10 ps at SS and
                                   hold +5 ps at FF, both inside a partition
IR at 1.25 times peak              pass, VDD 1.537% (u_part3), VSS 1.742%
                                   (u_part1), against 3%
make handoff                       pass: judged files equal to sign-off's (9 and
                                   14), LEF against layout, every view arc of
                                   both levels within 2 ps at SS, TT and FF
=================================  ==============================================

After a pull to commit 0304893, ``make part top`` in the clone found no
stage input changed and rebuilt nothing.
