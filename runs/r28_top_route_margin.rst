.. ==========================================================================
.. r28_top_route_margin.rst : top with setup margin at global route
.. ==========================================================================

==================================================
R28: top with 11 ps of setup kept at global route
==================================================

1. Run
======

R28 builds the top of commit 034335c in a clean clone, on the views of
the released partition (R18, as written in release run R23), by ``make
top PART_VIEWS=<copy of those views> PART_VIEW_TARGET=``. The commit pins
the top to six threads and has its repair after global routing keep
11 ps of setup, where R22 kept none (record R24). The repair stage on
the routed database was then run again with the hold swaps of commit
accdc6a copied into the clone, since the first run of that stage stopped
on hold (below). The run is a trial of the margin, not a release build:
the top of release 1.2 is built on its own partition (R27).

2. Results
==========

The repair at global route met its margin in 35 seconds (+11.1 ps on
the estimate). After the flow's clock balancing on the global routes and
the hold repair of each mode, the estimate read -4.1 ps in func mode,
on ``core_rst_n`` into ``u_axi.state[2]`` through two hold buffers. The
detailed route took 42 minutes and ended with no violation. The routed
and repaired figures are compared with R22's in the following table (SS
with OCV for setup, FF for hold, the flow's constraints).

=================================  ==============  ==============
Figure                             R22             R28
=================================  ==============  ==============
Routed, setup WNS                  -16.8 ps        -4.5 ps
Routed, setup TNS                  \-              -10.7 ps
Routed, hold WNS at FF             \-              -0.7 ps
After the repair stage, setup      +10.1 ps        +10.4 ps
After the repair stage, hold FF    \-              +3.8 ps
Vt swaps                           30              37
SLVT share                         8.5%            8.6%
=================================  ==============  ==============

The routed top is within 5 ps of setup at SS before its repair stage.
Its worst setup and worst hold lie on the same paths, ``core_rst_n``
into the AXI registers, whose hold buffers the mode stage inserts. The
first run of the repair stage took setup to +10.4 ps with 36 swaps and
stopped on the hold miss (FLW-0976). With the hold swaps one cell of
that path went from SLVT to RVT:

::

    [INFO FLW-0978] eco: hold swap _28826_ AND3x1_ASAP7_75t_SL to AND3x1_ASAP7_75t_R
    [INFO FLW-0960] eco after hold swaps slow: setup WNS 10.4 TNS 0.0, hold WNS 23.4
    [INFO FLW-0960] eco after hold swaps fast: setup WNS 156.8 TNS 0.0, hold WNS 3.8
    [INFO FLW-0977] eco: 37 cells swapped to another Vt, no cell moved

3. Not checked
==============

Sign-off was not run on R28, since its partition views are those of the
released partition and not of the partition that release 1.2 builds.
The figures above are the flow's own, on its extraction.
