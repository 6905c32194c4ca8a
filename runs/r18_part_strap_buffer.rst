.. ==========================================================================
.. r18_part_strap_buffer.rst : partition with the SRAM clock buffers on straps
.. ==========================================================================

===========================================================
R18: SRAM clock buffers on the straps, and the repair stage
===========================================================

1. Run
======

Run R15's build was taken on from its clock tree stage with the flow of
commit bfe33cc, on eight threads, since only the tree stage's script had
changed: each way's SRAM clock buffer now stands centred on the nearest
M5 VDD and VSS strap pair, 1 to 6.4 um from the macro edge, where R15's
stood 2.6 um along the rails from the nearest pair. The routed database
then went through the repair stage on the routed database (commit
14e8435, ``make part-views``), whose result the views and sign-off read.

2. Results
==========

The figures of each stage are given in the following table (slow corner,
func mode of the flow constraints, hold at the fast corner; the routed
rows are extracted, the others are estimates).

======================  ==========  ==========  ==========  ==============
Stage                   WNS (ps)    TNS (ns)    Hold (ps)   Cells
======================  ==========  ==========  ==========  ==============
Clock tree, repair      -14.7       -0.09       -44.3       39,578
Global route, repair    +10.0       0.0         +10.0       \-
Routed, extracted       -14.4       -0.15       +1.8        40,578
Vt repair, extracted     +5.2        0.0         +1.8        40,578
======================  ==========  ==========  ==========  ==============

From the tree stage to the routed database the run took 79 minutes
(repair after the tree 13.3 min, repair after global routing 14.0 min,
detailed route 43.1 min), with no routing violation left.

3. Repair on the routed database
================================

The full repair stage (commit 14e8435) was run first. Its Vt swaps took
setup to +8.7 ps, its hold repair to a 10 ps margin added 61 buffers,
and its incremental detailed route stopped on DRT-1231 after 19 minutes
of round 1 and then held at 515 routing violations through round 2:

::

    [WARNING FLW-0965] eco: round 1 stopped after 19.0 min on pins without
                       access points, nets freed: g_lookup_hash[0].u_hash.key[18]
    [ERROR FLW-0968] eco: 515 routing violations left

Hold met sign-off without those buffers, and Vt flavours share a
footprint, so the stage now mends setup by Vt swaps alone
(ECO_VT_ONLY, commit d831999). In the resizer's session the swapped
cells' nets lost their wires (design_is_routed failed after the swaps),
so the swaps are written out and applied by swapMaster to the routed
database in a session of their own (eco_apply.tcl, commits 23eaa6f and
fbbaad6):

::

    [INFO FLW-0977] eco: 209 cells swapped to another Vt, no cell moved
    [INFO FLW-0981] eco_apply: 209 Vt swaps applied, wires kept

The stage took 7.2 minutes with extraction and GDS, and its result is
what the views, the top and sign-off read. SLVT rises to 13.4% of the
cells (limit 28%).

4. Sign-off
===========

``signoff run signoff/swl_part.toml -j 8 --record`` on the repaired
layout (commit fbbaad6 with the pending list of b41c08a) gave SIGNOFF
PASS, 28 groups passed in 10.5 minutes. Its main figures are given in
the following table, against run R12.

=============================  ==============  ==============
Figure                         R12             R18, repaired
=============================  ==============  ==============
Setup WNS at SS                -26.1 ps        +5.2 ps
Hold WNS at FF                 -3.4 ps         +5.3 ps
Clock-pin slew at TT           63.2 ps         46.5 ps
IR drop, worst rail            0.47%           0.40%
Power in the peak window       33.7 mW         34.7 mW
Placed cells                   36,413          40,578
Mutants, all / control         26/30, 17/20    26/30, 19/20
=============================  ==============  ==============

A first sign-off of the routed layout before repair (without the
repair, commit 8d6c93d) had read setup -14.4 ps on 36 endpoints and had
already passed ir (the buffers on the straps) and every item of clocks;
its clocks group failed only on the stale pending row swl_part:clocks,
which was then removed.
