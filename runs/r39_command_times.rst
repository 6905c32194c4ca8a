.. ==========================================================================
.. r39_command_times.rst : DELETE and AGE times under request traffic
.. ==========================================================================

====================================================
R39: how long a DELETE and an AGE take under traffic
====================================================

1. Run
======

The interface specification said that every command ends in a bounded
time under any traffic, without a bound, and the specification named a
single identity sent every cycle as the worst traffic. R39 derived the
bound of each command from the RTL of commit 230d2e0 and measured the
command time, from the CMD write's acknowledge to STATUS command busy
back at 0, on that RTL. Nothing was laid out.

The bench ``runs/r39_command_time_tb.sv`` drives ``swl_top`` with a
request in every cycle to the delete key's partition and reads the
command's start and end, the claim and write waits of the delete engine
and the gap pulses inside the instance. It is a measurement bench, not
one of the project's tests. It was built with Verilator 5.046, with the
RTL files of design.json and ``tb/models``::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
     -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --x-initial unique --x-assign unique -O2 -j 3 \
     --top-module r39_command_time_tb -o bench tb/models/*.sv \
     rtl/common/swl_pkg.sv rtl/common/swl_clock_gate.sv \
     rtl/common/swl_sram_256x32.sv rtl/common/swl_sram_256x64.sv \
     rtl/part/*.sv rtl/top/*.sv runs/r39_command_time_tb.sv

``+cmd=delete`` or ``+cmd=age`` selects the command, ``+mode`` the
traffic (1 a single identity on the key's banks, 2 first-sight
identities on the key's partition and banks, 3 a mix after a fill),
``+fill`` a first fill of the partition, and ``+bp`` res_ready (0 high,
1 low, 2 random at half the cycles).

2. Bound
========

T is the interval from a macro's grant to the next bubble that reaches
its partition while lookups keep the macro busy: 64 cycles of waiting
(the arbiter's count), about 10 from the gap pulse to the free cycle,
and up to 6 more from the 16-cycle spacing of gap pulses, so at most 80
cycles. It was measured at 73 to 74 cycles in every traced case.

Under first-sight identities every lookup misses and starts an insert.
All eight hazard slots then wait on the busy macro, and the arbiter's
pointer serves each slot and the refresh ahead of the delete or the
sweep, with up to two bubbles each (a read, and a write-back that missed
its direct write). A single identity only hits, so the slots stay idle
and each access waits one T. The terms of the bound are given in the
following table.

==========================================  ===================  ==========
Term                                        Worst                DELETE
==========================================  ===================  ==========
Hash, delete wait, own bubble to the        69 cycles            yes
distributor
Partition pipe to the claim                 4 cycles             yes
Claim read                                  19 T                 yes
Check                                       1 cycle              yes
Write, one way a bubble                     10 T (1 T measured)  yes
cfg_busy register, merge, quiet window      20 cycles            yes
==========================================  ===================  ==========

A DELETE ends within 94 + 29 T = 2,414 cycles for each search. A search
is repeated when an insert walk moves the key before the delete has read
it (seen twice in about 500 deletes), and the RTL sets no limit on the
number of repeats, so the bound holds per search and is not a bound of
the whole command under adversarial traffic. An AGE reads the 1,536
words of a partition, each within 29 T + 1 cycles, and ends within
3,566,000 cycles. The bounds come from reading the RTL and from traces
of the measured runs. They are not proved.

3. Measurements
===============

Each run's summary line gives the figures in the following table. All
traffic went to the delete key's partition, with a request in every
cycle unless res_ready was held low.

=================================================  ============  ==========
Traffic                                            DELETE worst  AGE
=================================================  ============  ==========
None                                               29            about
                                                                 3,100
Single identity on the key's banks (mode 1)        242           59,457
First-sight identities on the key's banks          1,432 (150    323,659
(mode 2)                                           deletes)
Mode 2 after a fill of 1,400 identities            1,457 (80)    not run
Mix after a fill of 1,400 (mode 3)                 264 (100)     23,220 and
                                                                 37,757
Mode 2 with res_ready low (bp 1)                   29 (20)       not run
Mode 2 with res_ready random (bp 2)                90 (60)       not run
=================================================  ============  ==========

::

   SUMMARY cmd delete mode 2 bp 0 fill 1400: best 93 worst 1457 mean 560 over 80
   SUMMARY cmd age mode 2 bp 0 fill 0: best 323659 worst 323659 mean 323659 over 1

With res_ready held low, the result queue's credits run out, req_ready
falls, and no lookup reaches the macros, so the commands take their
times at rest. The mix of mode 3 sends many requests to other banks,
which leave the table work free cycles without a gap bubble.

4. Outcome
==========

The interface specification, section 3.3, now gives both bounds and
names first-sight identities on the command's macros as the worst
traffic, and the specification, section 2.3.6, gives their derivation
with the measured worst cases. Not done: a proof of either bound, and a
limit on a delete's repeated searches, which would be an RTL change.
