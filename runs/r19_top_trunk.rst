.. ==========================================================================
.. r19_top_trunk.rst : top with the strip fence and a partition trunk
.. ==========================================================================

==========================================================
R19: top with a strip fence, channel repeaters and a trunk
==========================================================

1. Run
======

The top was built with ``make top`` on six threads, on run R15's
partition views (written by the view writer of commit e40d3a3, which
carries the 100 ps input limit), with the top flow of commit 7ac5025:

* the top's own cells fenced in the strip during global placement, and
  one BUFx4f per row of partitions on each net that reaches both rows,
  at the mouth of that row's channel;
* a core_clk trunk from the south pin along the strip and each row's
  channel to the partition clock pins, the strip's tree on a branch of
  its own, and the partition branches measured again on the global
  routes and balanced there;
* hold repaired under the func, capture and shift constraints in turn
  after global routing (20 ps margin, shift limited to the scan_en
  paths);
* slew and capacitance margins of 10% and a 100 ps data transition
  target, as in the partition;
* scan_out setup not checked in func and capture, where no tester reads
  the chains.

A first start stopped on FLW-0999 in the balance on the global routes:
with a 10 ps limit the branch gaps swung between -18 and +28 ps over ten
rounds, since one root buffer moves every partition by about 17 ps. The
limit was set to 15 ps (commit 07012e7) and the run was taken on from
its routing stage. From synthesis to the tree took 12 minutes and the
second start, from global routing to GDS, 50 minutes (detailed route
40.2 minutes).

2. Results
==========

The figures of each stage are given in the following table (slow corner
with the flow constraints, hold at the fast corner; the routed rows are
extracted, the others are estimates).

======================  ==========  ==========  ==========  ==============
Stage                   WNS (ps)    TNS (ns)    Hold (ps)   Register skew
======================  ==========  ==========  ==========  ==============
Clock tree              -28.7       -0.09       -51.1       25.1 ps SS
Global route, modes     +0.7        0.0         -56.7       \-
Routed                  -12.6       -0.04       -58.0       \-
Final, extracted        +2.0        0.0         -42.7       46.3 ps SS
======================  ==========  ==========  ==========  ==============

The partition registers end +10.5 to +14.6 ps from the core registers'
mean at SS and -3.2 to +22.1 ps at FF after routing (R13: +31.8 and
+31.3 at worst). One hold endpoint stays open at every stage from the
tree on: core_rst_n into u_reset.core_capture_n, which the repair after
global routing left at -69.2 ps (RSZ-0064) and no mode's repair
reached. The top has 26,575 cells (3,648.5 um2), SLVT 8.5%.

3. Sign-off
===========

``signoff run signoff/swl_top.toml -j 8 --record`` (commit b41c08a's
pending list) judged R19's layout with the views of the signed-off
partition (run R18 after its Vt repair) and gave SIGNOFF FAIL, with 24
groups passed, levels, clocks, ir, bench, coverage, mutants, rtl and
gatesim among them. The groups that did not pass are given in the
following table.

===========  ==============================================================
Group        Result
===========  ==============================================================
slack        hold -57.0 ps at SS, -47.8 at TT and -42.7 at FF in every
             mode on one endpoint, core_rst_n into u_reset.core_capture_n;
             setup +6.2 ps at SS
electrical   u_part1/cfg_addr[0] at 111.3 ps at SS against the 100 ps that
             the partition view sets (1 pin); no pin over 320 ps (R13: 114)
lvs, drc     the GDS check finds swl_part not drawn as in its library: the
             top was merged with R15's partition GDS
macros       the top's database holds R15's partition abstract, whose
             implant-layer obstructions differ from the final one's
===========  ==============================================================

A first sign-off of the same layout, with the views of R18 before its
Vt repair, was stopped after 25 minutes once the final views were
written; it had already shown the same slack, electrical, lvs and macros
results. The drc row was added to the pending list only after this run
had read it, so drc failed where lvs, which has the same cause, was open; that is
the whole of the FAIL verdict.

The hold miss comes from the port rule. Sign-off counts the input delay
of core_rst_n from u_hash.hash_tag[5], whose clock arrives at 310.7 ps
at FF, while u_reset.core_capture_n sits on a leaf that arrives at
361.1 ps, and core_rst_n reaches its D pin through one buffer in 19.7 ps:

::

    0.3107  ^ u_hash.hash_tag[5]$_DFF_P_/CLK   (reference of the input delay)
    0.3304  v u_reset.core_capture_n$_DFF_P_/D
    0.3611  ^ u_reset.core_capture_n$_DFF_P_/CLK
   -0.0427    slack (VIOLATED)

The repair after global routing put two buffers on the net and stopped
(RSZ-0064), and no mode's hold repair reached the endpoint. A delay
chain on that D pin alone, or the register on the reference's leaf, is
the fix; neither was built in this run.

4. Figures
==========

Its main figures are given in the following table, against run R13.

=============================  ==============  ==============
Figure                         R13             R19
=============================  ==============  ==============
Setup WNS at SS                met             +6.2 ps
Hold WNS                       -11.9 ps        -57.0 ps, 1 ep.
Pins over the slew limit       114             1 (view limit)
Clock latency at SS            468.8 ps        533.7 ps
Port register spread at SS     45.6 ps         32.0 ps
Partitions from the strip      +31.8 ps        +14.6 ps (SS)
IR drop, worst rail            0.96%           0.99%
Placed cells                   21,009          26,575
=============================  ==============  ==============
