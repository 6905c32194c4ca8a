.. ==========================================================================
.. r24_route_correlation.rst : global-route estimate against extracted routing
.. ==========================================================================

==============================================================
R24: setup lost between the global-route estimate and routing
==============================================================

1. Run
======

The partition's repair after global routing ends at setup +10.0 ps on
the estimate (R18), and the routed, extracted database reads -14.4 ps
before the Vt repair. R24 measures where those 24 ps go. No database
was built. The partition databases of release run R23 (equal to R18)
and the top databases of R22 were read as they are.

``scripts/route_correlation.tcl`` was run through the flow's ``run``
target with the level's settings, as ``report_stage.tcl`` is, on two
threads a session. It reads the stage at SS with the flow's derates
and the stage's own SDC. Its output is one TSV folder a session, holding
the worst 200 setup endpoints of each path group, every point of their
paths, and the layer lengths of every signal and clock net. The two
sessions of a level are listed below.

* Estimate: ``5_1_grt.odb`` with ``5_1_grt.sdc``, the platform's
  setRC.tcl and ``estimate_parasitics -global_routing``. The estimate is
  written as SPEF, and guide lengths are taken from the database's
  route guides.
* Routed: ``6_final.odb`` with ``6_final.sdc`` and ``6_final.spef``
  (read for each corner), timing the endpoints of the estimate session
  (``CORR_ENDPOINTS``). Routed lengths come from the dbWire paths.

``scripts/route_correlation.py`` compares the two sessions. The session
of the corrected estimate adds ``CORR_RC=flow/common/route_rc.tcl`` and
is compared with the same routed session. The partition runs are given
below.

::

    CORR_ODB=.../5_1_grt.odb CORR_SDC=.../5_1_grt.sdc CORR_OUT=part/grt
    CORR_ODB=.../6_final.odb CORR_SDC=.../6_final.sdc CORR_SPEF=.../6_final.spef \
      CORR_ENDPOINTS=part/grt/endpoints.tsv CORR_OUT=part/routed
    CORR_ODB=.../5_1_grt.odb CORR_SDC=.../5_1_grt.sdc CORR_RC=flow/common/route_rc.tcl \
      CORR_ENDPOINTS=part/grt/endpoints.tsv CORR_OUT=part/grt_rc
    python3 scripts/route_correlation.py part/grt part/routed \
      --estimate-spef part/grt/estimate_slow.spef --routed-spef .../6_final.spef \
      --setrc $FLOW_HOME/platforms/asap7/setRC.tcl

The estimate of the R23 database reads +9.69 ps, which is the flow's
own line after the stage (``Clock core_clk slack 9.686``). The
repair's last line, +10.048 ps, came before the incremental global
route of its 70 new buffers and 717 hold buffers.

2. Partition
============

2.1 Slack
---------

The slack change of the 200 endpoints (routed less estimate) is split
in the following table. A negative change is a loss of setup. Only 57
endpoints keep their startpoint after routing, so the split of data and
launch clock is given for those apart.

===================================  ========  ========  ========  ========
Change (ps)                          Mean      Min       Max       Sigma
===================================  ========  ========  ========  ========
Slack, all 200                       -10.0     -30.5     +26.1     10.3
Capture clock arrival, all 200       -13.4     -19.4     -5.5      3.5
Slack, SRAM pins, same start (28)    -12.5     -21.2     -0.4      5.4
Data path delay, same                +8.8      -4.7      +23.4     5.9
Launch clock arrival, same           -12.3     -15.5     -9.3      2.0
Capture clock arrival, same          -15.4     -19.4     -12.1     2.3
Slack, flops, same start (29)        -1.2      -16.8     +26.1     11.5
===================================  ========  ========  ========  ========

The loss sits on the SRAM pins (84 of the 200 endpoints, mean -12.0
ps). On their unchanged paths it is the data path (+8.8 ps) and the
clock (3.1 ps), since the clock reaches the SRAMs 15.4 ps earlier after
routing but the launching flops only 12.3 ps earlier. On 54 unchanged
paths the data path change is almost all wire delay (+6.5 ps, +8.6 ps
into SRAM pins) against +0.7 ps of cell delay. The worst routed
endpoint is ``u_table.g_way[0].u_way.g_bank[1].u_macro.u_macro/wd_in[42]``
(+11.4 to -14.4 ps). ``g_way[1].u_way.g_bank[1]`` ``addr_in[2]`` goes
from +11.1 to -12.5 ps, with 41.4 ps more data path on a new
startpoint, 30.5 ps less launch clock and 17.4 ps less capture clock.

2.2 Nets on the paths
---------------------

The nets with the largest added wire delay are multi-fanout nets that
the detailed router moved partly from M2 into M4 to M6 through extra
vias, and their extracted C is 8 to 25% above the estimate. For
example, ``net15292`` has 31, 27, 5 and 3 um of guide on M2 to M5 and is
routed as 14, 27, 13, 10 and 9 um on M2 to M6. Over the 1,819 path
nets, length grows 4% (routed over guide, 881 nets over 5 um), the
extracted C is 50 fF above the estimate in total, and the extracted R is
103 kOhm below it.

SRAM address and data nets do not detour: 803 nets on SRAM pins are
routed at 1.004 times their guide length (at most 1.215), and the 92
of them on the paths at 1.000 (at most 1.059). All signal nets over
5 um of guide are routed at 1.045 times (sigma 0.061).

2.3 Unit values
---------------

The unit values per layer over the 27,826 signal nets with more than
1 um of guide are given in the following table. The fitted values are
the extraction's against routed lengths, with a term a pin for C and a
term a via for R. The single-layer values are medians of nets with more
than 90% of over 5 um on one layer, via and pin terms included.

=====  ========  ========  ========  ========  ========  ========  =====
Layer  setRC R   Fit R     1-layer   setRC C   Fit C     1-layer   Nets
       kOhm/um   kOhm/um   R         fF/um     fF/um     C
=====  ========  ========  ========  ========  ========  ========  =====
M2     0.04623   0.03065   0.04839   0.1845    0.1939    0.1971    156
M3     0.03633   0.03150   0.04525   0.1540    0.1570    0.1801    468
M4     0.02031   0.01775   0.02736   0.1894    0.2111    0.2161    453
M5     0.01930   0.01833   0.02466   0.1716    0.1524    0.1706    71
M6     0.01186   0.01121   0.01781   0.1762    0.2112    0.2163    329
=====  ========  ========  ========  ========  ========  ========  =====

The extraction adds 0.031 fF a pin and 17.2 Ohm a via, the platform's
via value for V1 to V3. Its C is 11% above setRC.tcl on M4 and 20% on
M6, and 11% below on M5. Its wire R is below setRC.tcl on every layer
(34% on M2), while the estimate puts 61 Ohm of via stack on each pin
against 49 Ohm extracted.

2.4 Clock
---------

The estimate overstates the clock nets. Over 351 clock nets with 9,594
um of guide, the estimate gives 1,920 fF and 542 kOhm, and the
extraction 1,766 fF and 447 kOhm. Clock C on M5, where the SRAM clock
buffers stand on the straps, is 0.131 fF/um extracted against 0.172 in
setRC.tcl. The capture clock therefore arrives 5 to 19 ps earlier
after routing at every one of the 200 endpoints. set_layer_rc does not tell clock nets from signal nets, so this
part is not corrected.

3. Correction
=============

``flow/common/route_rc.tcl`` sets M2 to M6 again after setRC.tcl. Each
value is the platform's, scaled by the ratio of two fits on the same
guide lengths, extracted over estimated, so that the stubs and via
stacks the estimate adds to the guides cancel. M7 is not routed in the
partition and keeps its value. The proposed values are given in the
following table.

=====  ========  ========  ===========  ===========
Layer  C ratio   R ratio   C (fF/um)    R (kOhm/um)
=====  ========  ========  ===========  ===========
M2     1.085     1.013     0.2003       0.04683
M3     1.017     1.010     0.1566       0.03668
M4     1.118     1.098     0.2117       0.02231
M5     0.873     0.972     0.1498       0.01876
M6     1.187     0.957     0.2092       0.01135
=====  ========  ========  ===========  ===========

Fitted again on the corrected estimate, the ratios come to 1.000 +-
0.004 for C and 1.000 +- 0.012 for R. A second variant that also took
V1 to V5 down by 20% (the pin's via stack) gave a mean residual of
-0.1 ps but a worst of -21.1 ps, and was not kept.

The estimate of the same database with the correction is compared with
the extracted figures of the same 200 endpoints in the following table.

============================  ==============  ==============
Figure                        setRC.tcl       route_rc.tcl
============================  ==============  ==============
Estimate, worst slack         +9.69 ps        -4.86 ps
Routed, worst slack           -14.42 ps       -14.42 ps
Change, mean                  -10.0 ps        +1.3 ps
Change, worst                 -30.5 ps        -19.4 ps
Change, sigma                 10.3 ps         10.0 ps
Change, 1% and 5%             -29.0, -27.2    -19.3, -16.5
Change, SRAM pins, mean       -12.0 ps        0.0 ps
============================  ==============  ==============

The correction moves the mean, but not the spread, which comes from
paths that change their startpoint and from the clock. On the unchanged
paths the estimate now has 9.2 ps more cell delay than the routed
database and 4.2 ps less wire delay, since the fit over every net spreads
the via stacks of the rerouted critical nets over the layer C. The
clock estimate moves further off (2,030 fF against 1,766 fF extracted).

A routed slack of at least -5 ps needs the repair after global routing
to keep the following margin, set from the worst change of the 200
endpoints: 25.5 ps with setRC.tcl and 14.4 ps with route_rc.tcl (23.8
ps with route_rc.tcl from the mean less three sigma). The stage's
margin is 10 ps now.

4. Top
======

The same scripts were run on R22's top, on the worst 200 endpoints of
each path group (400 endpoints). The top's estimate is pessimistic, since the routed
database is 11.4 ps better on average (worst change -15.7 ps, sigma
9.8). The estimate of ``5_1_grt.odb`` reads -21.3 ps (``res_data[3]``
from ``res_ready``, -8.2 ps routed), and the routed worst is
``scan_out[6]`` from ``u_part3/scan_out[1]``, -1.2 ps estimated and
-16.8 ps routed. That endpoint loses 29.9 ps of capture clock and 7.7 ps
of data path, and gains 22.0 ps of launch clock. On 398 unchanged
paths the data path is 19.0 ps faster routed, all of it cell delay,
because the estimate overstates the C of the top's path nets (routed
over estimate 0.68 on average, for 0.98 of the length). The top's clock
nets read 2,110 fF estimated against 1,619 fF extracted.

The partition's correction does not carry over. With route_rc.tcl the
top's estimate reads -25.2 ps, and the mean change grows to +14.2 ps.
The top's C ratios fitted the same way are 0.95 to 1.09 on
M2 to M6. The
margin that keeps the top's routed slack at -5 ps or better is 10.7 ps
with setRC.tcl (9.2 ps with route_rc.tcl).

5. Cause
========

At the partition the extracted wire C of M4 and M6 is 11 to 20% above
setRC.tcl, and the critical multi-fanout nets into the SRAM pins are
rerouted from M2 onto M4 to M6 with more vias. The data path then gains
6 to 9 ps of wire delay. The clock estimate is pessimistic at both
levels, and because the SRAM clock branch carries more of that wire
than the flops' branches, the SRAMs lose a further 3 ps of skew. At the
top the same setRC.tcl overstates the C of the path nets by a third for
the same length. The reason for that was not isolated.

6. Not checked
==============

* The correction is fitted and judged on the same partition database.
  No partition was rebuilt with ``PRE_GLOBAL_ROUTE_TCL`` set to it, so
  its effect on the repair and on the routed result is not known.
* The figures are at SS in func mode of the flow constraints. Hold at
  FF, slew and the other modes were not compared.
* Extracted coupling C is counted in full to ground, as the timer reads
  the SPEF. Guide lengths are taken as the long side less the short side
  of each guide box, so the estimate's own lengths on M2 and M3 are
  7 to 16% longer than the guide lengths measured.
* The top's estimate is read after the flow's clock balancing on the
  global routes, which follows the repair in that stage.
