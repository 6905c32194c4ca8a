.. ==========================================================================
.. r16_part_eco.rst : repair on run R12's routed partition
.. ==========================================================================

==============================================
R16: repair on the routed partition of R12
==============================================

1. Run
======

The repair stage (``flow/common/eco.tcl``) was run on run R12's routed
partition (6_final.odb, .sdc and .spef of R12) on two threads, in a
build folder holding copies of R12's results. The partition's flow files
had changed since R12 (flow constraints and clock_post.tcl of commit
4183690), so ``make part-eco`` would have rebuilt the partition from
synthesis. The stage's commands were therefore run one by one, exactly
as the part-eco recipe gives them, with the settings ECO_SLEW_MARGIN=10,
ECO_SETUP_MARGIN=10, ECO_MAX_PASSES=200 and ECO_ROUTE_ROUNDS=3.

The stage now works in the following order.

* Slew and capacitance are repaired first, then setup by Vt swaps alone.
  Sizing and buffering follow only if setup is still negative.
* Hold is repaired to the flow's 10 ps margin, and each endpoint that is
  left negative gets a buffer of its own.
* Legalization locks every cell whose place and metal footprint are
  unchanged, so a Vt swap keeps its cell and its wires.
* Wires are destroyed only on nets whose pins changed, on the nets of
  moved or new cells and on every net of a macro pin.
* The detailed route is incremental. A stop on DRT-1231 frees the nets
  named and starts a new round, and a routing violation, an antenna
  violation or an unrouted net stops the stage.

2. Results
==========

The figures before and after the repair are given in the following
table. Both columns are the stage report's figures
(``flow/common/report_stage.tcl``) on R12's final database and on the
repaired one, each with its own extracted parasitics and the flow
constraints.

========================  ==============  ==============
Figure                    R12 routed      R16 repaired
========================  ==============  ==============
Setup WNS at SS (ps)      -26.1           +5.6
Setup TNS at SS (ps)      -574.5          0.0
Failing setup endpoints   72              0
Hold WNS at FF (ps)       -3.4            +9.3
Hold WNS at SS (ps)       +14.3           +18.5
Routing violations        0               0
Antenna violations        0               0
Standard cells            36,413          36,512
SLVT cells                12.0%           12.5%
========================  ==============  ==============

The repair swapped 170 cells to SLVT and added 99 buffers (98 for hold,
one for capacitance), and no other cell changed its size or place. The
stage's own log gives the estimates on the way.

::

  [INFO FLW-0960] eco before slow: setup WNS -26.1 TNS -574.5, hold WNS 14.3
  [INFO FLW-0960] eco before fast: setup WNS 259.8 TNS 0.0, hold WNS -3.4
  [INFO RSZ-0051] Resized 170 instances: 0 up, 0 up match, 0 down, 170 VT
  [INFO FLW-0960] eco after Vt swaps slow: setup WNS 7.7 TNS 0.0, hold WNS 14.3
  [INFO RSZ-0032] Inserted 98 hold buffers.
  [INFO FLW-0960] eco repaired fast: setup WNS 234.6 TNS 0.0, hold WNS 10.0
  [INFO FLW-0962] eco: 99 cells moved or new, 0 neighbours, 1027 nets to route again
  [INFO FLW-0969] eco: detailed route finished in round 1 (78.2 min)
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-0974] eco: stage took 84.3 min

The stage took 85 minutes on two threads, of which 5.7 were repair and
global routing and 78.2 detailed routing. The detailed route is given
pass by pass in the following table.

==========================  ============  ==============
Pass                        Time (min)    Violations
==========================  ============  ==============
Pin access                  5.0           \-
0 (incremental, all tiles)  25.2          4,119
1 (incremental, all tiles)  26.5          391
2 (incremental, all tiles)  11.5          280
3 (violations only)         9.7           0
==========================  ============  ==============

The final report, the GDS and the stage report took three more minutes,
and the results folder holds 6_final.odb, .gds, .spef, .v and .sdc.

3. Diagnosis
============

Setup was mended by Vt swaps alone. The 72 failing endpoints are mostly
R12's macro read paths (late macro clock) and the paths into the macro
write and address pins, and 170 swaps to SLVT on them took the estimate
from -26.1 ps to +7.7 ps. A Vt flavour of an ASAP7 cell differs from the
others only in its implant layers, so the swapped cells keep their
places and their wires. One endpoint (a way-1 macro address pin) stayed
short of the 10 ps margin.

Hold repair added 98 buffers on 82 endpoints below the 10 ps margin,
most of them scan inputs, and slew repair one buffer on a net over 90%
of its capacitance limit. Only their nets and the macro nets were routed
again.

Four starts were needed:

* The first ran the slew repair after the timing repairs, and it stopped
  with RSZ-0074 on the global route of a net that the hold repair had
  left dirty. Slew repair now runs first.
* The second compared masters by name and took every Vt swap for a
  moved cell. With the 0.2 um neighbour rule it freed 3,158 nets (269
  cells, 1,040 neighbours) and was stopped. Masters are now compared by
  their metal shapes, and the neighbour rule is off unless
  ECO_NEIGHBOUR_DISTANCE is set.
* The third freed 195 nets. Its first pass took 24 minutes and ended
  with 2,730 violations, and its second pass logged DRT-1231 on nine pins
  of the two way-1 SRAMs, whose nets had kept their wires (for example
  ``u_table.g_way[1].u_way.g_bank[0].u_macro.u_macro/wd_in[33]``). The
  pass went on after the errors were logged, so the round would have
  ended only with it, about 50 minutes in, and it was stopped.
* The fourth, recorded here, also frees every net on a macro pin.

The router's incremental mode runs its first three passes over every
tile of the die, with the kept wires in each, whatever the size of the
change. The first two took 25 and 27 minutes on two threads here,
against 8 to 11 minutes for a pass of R12's whole route on eight
threads, and they set the stage's run time. The DRT-1231 stops of the
third start came in the second of these passes, on pins whose nets had
kept their wires.

4. Sign-off
===========

``signoff run signoff/swl_part.toml --only slack,electrical,parasitics -j 2``
was run on the repaired database, with the build folder's partition
results pointing at the repair's results for that run (R12's synthesis
netlist beside them). It took 4 minutes. Every item of the three groups
passed:

::

  setup/func/SS: 0.005566 ns (at least 0), u_hazard.g_slot[7].u_slot.carry_state_q[0]$_SDFF_PN0_/QN to u_table.g_way[1].u_way.g_bank[1].u_macro.u_macro/addr_in[6]
  hold/func/FF: 0.009301 ns (at least 0), u_arbiter.relookup_count_q[5]$_SDFFE_PN0P_/QN to u_refresh.g_entry[0].index[6]$_DFF_P_/SI
  figures: period_ns=1 setup_slack_ns=0.005566 hold_slack_ns=0.009301

The slack group is reported failed only because the pending row
swl_part:slack has nothing left under it. The other groups were not run.

5. Open
=======

* The views and the full sign-off still read the database before
  repair, and the pending row on the partition's slack stays until they
  read the repaired one.
* The stage costs 85 minutes on two threads, almost all of it in the
  router's three passes over every tile. Holding the kept wires as
  special wires in a session of their own, so that only the freed nets
  are routed, was not tried.
* The hold mending by insert_buffer was not exercised, since the hold
  repair left no negative endpoint.
* The top's stage (``make top-eco``) was not run.
* The script of this run differs from the committed one only in comments
  and in the format of one log message (FLW-0972).
