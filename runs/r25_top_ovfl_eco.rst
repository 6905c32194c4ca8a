.. ==========================================================================
.. r25_top_ovfl_eco.rst : OVFL register ECO on the routed top
.. ==========================================================================

=====================================================
R25: OVFL register and ID 0x53574C02 as a layout ECO
=====================================================

1. Run
======

The change of ``eco/patches/rtl.patch`` (the OVFL register at 0x01C and
the block identifier 0x53574C02) was made on the routed and repaired top
of run R22 by ``eco/top_ovfl.tcl``, without a new layout. The script was
run twice on a copy of R22's ``top/eco/results/6_final.odb`` in the
flow's setup on three threads. Trial 1 ran the script by hand, with fill
put back before the route, on R22's synthesized netlist with four
register lines added under the flag names. Trial 2 ran ``make -f
Makefile -f eco/layout.mk top-ovfl BUILD=<copy> TOP_OVFL_START=`` with
fill put back after the route, on the netlist of ``make eco-synth`` (the
patched RTL with the frozen settings), whose registers are those of
R22's synthesis and four more, ``u_control.overflow_flags[0..3]$_SDFF_PN0_``.
Both trials gave the same change, placement and timing up to the route.

2. Change
=========

The script finds every register by its name in the synthesized netlist
and every pin by its function, and adds the cells in the following
table. No existing cell moved or changed its master (the script checks
every one of them against the start database).

=================================  =======  ===========================
Part                               Cells    Kind
=================================  =======  ===========================
Address decode (word 0 and 7)      6        AND4, AND3, AND2, NOR3
Access strobes                     11       INV, AND2, NOR2, NAND2/3
Flags (four)                       20       SDFHx1, AND4, INV, AO21,
                                            AOI21
Read data and response splice      10       NOR2, AO21, OR3, OR2, AND2,
                                            OA21
Hold buffers                       0        \-
Total                              47
=================================  =======  ===========================

Legalization with every other instance locked moved the new cells by
25.4 um in all (1.2 um at most). The flags hang on the nearest core_clk
leaf buffers (flags 0, 1 and 3 on ``clknet_leaf_48_core_clk_regs``, flag
2 on ``clknet_leaf_37_core_clk_regs``, 1.6 to 3.4 um from the buffer),
and are stitched after ``u_sampler.epoch_count[28]``, the nearest core_clk
scan flop. The top scan segments were 89, 504, 504, 503, 504, 504, 504
and 504 flops long before and are the same after, except chain 6 with
508. Fifty fillers lay under new cells, 76,159 were put back under their
own names and 58 new ones fill the rest of their spans. The change
touched 91 nets (47 new, the rest on new loads, the two leaves and the
spliced D nets), whose wires were destroyed for the router.

3. Timing of the new logic
==========================

Before the change the session read setup +10.1 ps at SS and hold +0.3 ps
at FF with the flow constraints on R22's extracted parasitics. At the
new endpoints after legalization, with R22's parasitics and none yet on
the new nets, the slack was as in the following table, so the resizer
had nothing to do and no hold buffer was needed (margins 20 ps of setup
and 10 ps of hold).

=====================================  ==============  ==============
Endpoint                               Setup at SS     Hold at FF
=====================================  ==============  ==============
overflow_flags[p]/D                    +631.2 ps       +25.9 ps
overflow_flags[p]/SI                   +837.7 ps       +13.0 ps
response_data[0..3]/D                  +158.7 ps       +17.2 ps
response[0..1]/D                       +248.6 ps       +35.1 ps
=====================================  ==============  ==============

4. Detailed route
=================

The incremental detailed route did not converge in the time given. Its
first pass visits every tile of the die, and took 24.6 minutes on three
threads. Trial 1, with fill in place, ended its passes with:

::

    [INFO DRT-0199]   Number of violations = 769.
    [INFO DRT-0199]   Number of violations = 491.
    Metal Spacing      143    299      4      0    (M1, M2, M3, V3)

and was stopped in its third pass. The violations lie across the die,
not only at the new cells, and 143 on M1 stayed through both passes.
Trial 2 lifts fill until the route has ended, as the flow does, and
ended its first pass in 23.5 minutes with the same 769 violations in the
same classes and layers, so fill is not their cause. It was stopped in
its second pass. The same start was then found on the partition's
unchanged routed database (record R26): an incremental route with no
change reads about 170 spacing violations after its first pass, because
short M2 jogs between via pads are not read back from the database, and
the router then rips up the nets around them. That is taken to be the
cause here too, but the top's unchanged database was not routed to show
it. R22's own route, with the same
OpenROAD, ended its fourth pass with no violation, and the top's repair
stage never routes. The partition's full repair on a routed database
stopped alike (515 violations on R18).

A third trial (R22 copy, three threads) limited the route to two passes
and compared what was left with the start database. Pass 0 again read
769 violations (23.2 minutes) and pass 1 491 (21.5 minutes), with no
stop on DRT-1231. The router routed 129 untouched nets again, mostly
clock roots (``clknet_0_*``), and 442 of the 491 violations involve a
clock net, 368 the VDD or VSS rails; 39 lie on the change's own nets
(M2 shorts between new and old nets, M3 spacing). ``drt::check_drc`` in
10 um squares around each of them on the start database found none of
them there, so on the top the violations are the router's own, not the
read-back artefacts of record R26. The top's 148 clock nets carry the
tree's non-default rules, and whether their wires as read back keep
those rules was not shown. The trial's changes to the script were not
kept.

5. Not done
===========

* No routed result, so no figures after routing: setup and hold at SS
  and FF on extracted wires, clock arrival of the flags against the
  other sinks of their leaves, antenna check, GDS and the final stage's
  files.
* ``signoff run signoff/swl_top_ovfl.toml`` was not run, since it needs
  those files. ``signoff validate`` accepts the configuration.
* The ECO route should next be tried with the wires of every net that
  ``drt::check_drc`` names on the start database destroyed as well, so
  that the first pass routes them from their guides, or with every
  signal wire destroyed and the guides followed. Either changes wires
  on layers beyond those that [frozen] allows today.
