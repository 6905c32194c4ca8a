.. ==========================================================================
.. r40_register_mends.rst : CLEAR access and EPOCH restart, both levels built
.. ==========================================================================

=========================================================================
R40: register-interface mends of the top, both levels laid out and signed
=========================================================================

1. Defects
==========

Two defects of the top's register interface were found against the
interface specification, sections 7 to 7.4.

The AXI slave took no address during a CLEAR. ``core_ready`` in
``swl_top_control`` was cleared by ``sweep``, which a CLEAR holds high
from its acknowledge to its end, and ``swl_top_axi`` accepts no address
without ``core_ready``. A STATUS read presented on the axi_clk cycle
after the CLEAR's response waited about 300 core cycles and read 0, a
CTRL write of 1 during the CLEAR was taken after it with OKAY and set
the run bit, and seed writes were deferred the same way. The SLVERR rule
for seed and CTRL writes while a CLEAR is busy had no logic behind it,
because the stall hid the case.

An EPOCH write did not restart the epoch count. The counter in
``swl_top_sampler`` reloaded from EPOCH only at a tick, so a new length
took effect when the old epoch ran out, and an armed swap waited up to
the whole old epoch (up to 2^32 cycles).

2. Mends
========

Commit 230d2e0 holds ``core_ready`` low in the core reset and in the
table sweep that follows it (``command_step`` in its reset-sweep state)
and no longer in a CLEAR. The write checks answer seed and CTRL writes
with SLVERR while a CLEAR is busy (``command_clear``). The control unit
registers an EPOCH write strobe beside ``rate_write``, and the sampler
reloads its count from EPOCH at a tick or at that strobe. Every other
register behaviour is unchanged. The locked bench passes on the mended
RTL (design 14 of 14, bench 16 of 16, ``signoff run --only
design,bench``), and revision 2's RTL patch was rebased by line numbers
alone.

3. Tests
========

``tb/control_tb.sv`` (top ``swl_control_tb``) stands beside the locked
bench and drives ``swl_top`` at its ports. Run ``clear_access`` reads
STATUS on the axi_clk cycle after a CLEAR's response and expects the
address handshake within the idle read's time plus two axi cycles, with
command busy and sweep set, then expects CTRL, SEEDLO and SEEDHI writes
during the CLEAR to be answered SLVERR and to change nothing. Run
``epoch_restart`` writes EPOCH = 100 about 300 cycles after the core
reset and RATE = 1000 about 30 cycles later, and expects the map swap
between 256 and 401 core cycles after the RATE write's handshake (256
of rebuild, 100 of epoch, 45 of handshake and polling). ``make
control-tests`` runs both on the RTL, and ``make control-tests-bad``
runs them on a copy with the mends reversed
(``tests/cases/control/defects.patch``), where both must fail for their
own reasons. The printed lines are given in the following table.

=======================================  ========================  ==========================
Line                                     Mended RTL (230d2e0)      RTL before (caef6b4)
=======================================  ========================  ==========================
STATUS read after the CLEAR              handshake after 2 axi     handshake after 147 axi
                                         cycles, 0x00000003        cycles, 0x00000000
CTRL write of 1 during the CLEAR         SLVERR                    OKAY, run bit set
Map swap after the RATE write            276 cycles                3,766 cycles
Verdicts                                 BENCH PASS, BENCH PASS    BENCH FAIL, BENCH FAIL
=======================================  ========================  ==========================

Both top configurations name the bench as an extra bench, which
sign-off's coverage and mutants checks run and its bench group does
not. ``signoff run signoff/swl_top.toml --only
lock,design,bench,coverage,mutants`` on commit b20cfb9 passed all five
groups: coverage 99.3% of lines and 98.1% of branches by the locked
bench alone, and the mutant bars with survivors 0, 2, 25 and 29 of the
draw over all modules and 91, 94, 106 and 109 in control logic. Survivor
106 is the only one in the top (the lost reset of ``quiet_count`` in
the control unit). Its counter saturates at 16, and no command can
start in the 260 cycles of the reset sweep, so by that reasoning, which
is not proved, no run can tell it from the design.

4. Layout
=========

Both levels were built in one folder on this machine (AMD EPYC, 15
cores), the partition on eight threads from 18:20 and the top on six
from 22:09 (UTC, 28 December), with the flow of the main branch (the
recovery flow of record R38, unchanged since commit caef6b4) and the
RTL of commit 230d2e0. The partition's inputs do not include the top's
RTL, so it is the main branch's partition. The figures of each stage
come from the flow's logs.

The partition's repair at global route took 69 minutes (1,020 Vt swaps,
214 size-ups, 113 buffers, 667 hold buffers) and stopped short of its
18 ps margin, as R27's did. Detailed routing reached
no violation (16,878, 3,827, 3,186 and 111 after its first four
passes), about 95 minutes. Its repair stage read::

   [INFO FLW-0960] eco before slow: setup WNS -2.6 TNS -2.6, hold WNS 23.3
   [INFO FLW-0960] eco after Vt swaps slow: setup WNS 10.5 TNS 0.0, hold WNS 23.3
   [INFO FLW-0977] eco: 13 cells swapped to another Vt, no cell moved

These equal trial P5 of record R38 in every figure that both give
(37,632 placed cells, -2.6 ps routed, 13 swaps, sign-off below).

The top reached its routed database at about 00:20, after a global
route stage of 10 minutes and a detailed route of 85 minutes (6,121
violations after the first pass, 563, 6 and 0 after the last three).
Its repair stage read::

   [INFO FLW-0960] eco before slow: setup WNS -5.6 TNS -5.6, hold WNS 17.3
   [INFO FLW-0960] eco before fast: setup WNS 156.5 TNS 0.0, hold WNS 0.5
   [INFO FLW-0960] eco after hold swaps slow: setup WNS 8.9 TNS 0.0, hold WNS 23.2
   [INFO FLW-0977] eco: 11 cells swapped to another Vt, no cell moved

The routed top starts its repair stage 5.6 ps short of setup at SS,
0.6 ps outside the aim of 5 ps (trial tC of R38, on R27's partition
views, routed at +9.3 ps). The hold swaps of the stage moved setup from
+13.2 to +8.9 ps on the flow's constraints.

5. Sign-off
===========

``signoff run`` ran with ``--record`` on each configuration, so its
record check wrote the new figures to ``runs/signoff.csv`` and compared
nothing. The results are given in the following table.

=========================  ==========================  ==========================
Figure                     swl_part                    swl_top
=========================  ==========================  ==========================
Verdict                    SIGNOFF PASS, 28 groups     SIGNOFF PASS, 29 groups
Setup at SS                +10.5 ps                    +6.5 ps
Hold at FF                 +6.4 ps                     +2.2 ps
Placed (synthesized)       37,632 (30,882)             23,387 (16,584)
Cells added                6,750                       6,803
Power                      34.05 mW (logic 13.05)      147.71 mW (own 7.246)
Static IR                  0.36%                       0.97%
Clock-pin slew at TT       37.6 ps                     18.6 ps
Mutants, all / control     86.7% / 95%                 86.7% / 80%
=========================  ==========================  ==========================

::

   SIGNOFF PASS swl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS swl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The crossings group of the top passed 7 of 7 items with the static
entry narrowed to evt_age[1] to evt_age[3]. The own checks stamp-check,
four-state reset, scan shift through every chain, latency, SLVT share,
clock report and flat timing passed on the built tree. Flat timing's
worst hold is +2 ps at FF (``core_rst_n`` into ``u_axi.s_axi_awready``).

6. Not done
===========

The OVFL ECO of revision 2 was not applied to this top, so
``swl_top_ovfl`` is not signed off on it. ``make ir-at-peak``, ``make
handoff``, ``make picture``, the ECO's checks and a clean-checkout
``make signoff`` were not run. The top keeps +6.5 ps of setup and
+2.2 ps of hold, which pass sign-off but fall below release 1.3's
+10.7 and +5.7 ps, and its routed database starts its repair stage
0.6 ps outside the 5 ps aim.
