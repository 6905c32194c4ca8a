.. ==========================================================================
.. integration.rst : Ishim-SWL notes for chip integration
.. ==========================================================================

=================================
Ishim-SWL integration notes
=================================

1. Block
========

Ishim-SWL is the subscriber-sampling whitelist engine of one 800 Gb/s
ingress pipe. The chip places it as one hard block, ``swl_top``, of
428.22 x 214.11 um in ASAP7. The block contains its own request and
result stages, the identity hash, the sampler with two 256x32 bucket
maps, the shard distributor and merge and the AXI4-Lite control unit,
all in a strip along the west edge, and four instances of the hardened
table partition ``swl_part`` east of the strip. The ports, registers and
the behaviour seen at the ports are defined in the Ishim-SWL interface
specification.

Every figure below names the run that gave it. The databases are those
of run R40, for the partition and for the top, each after its repair on
the routed database (RTL of commit 230d2e0, repair stages and sign-off
on the tree of commit 0d05489), and the top is routed on the
partition's views of the same run. Sign-off passes both. Section 9
lists what is still open.

.. figure:: pictures/layout_r40.png
   :width: 100%

   Routed top of run R40, with the routed partition of the same run
   placed at each of u_part0 to u_part3. Standard cells are coloured by
   the unit of the registers that they connect to, and the ports are
   drawn outside the die in the colour of the unit behind them (request
   blue, result red, AXI purple, scan grey, clocks and resets black).

2. Clocks
=========

2.1 Clock inputs
----------------

The block has two clock inputs, given in the following table with their
periods in each mode.

========  ==========  ===========  ==========  ====================================
Clock     func        capture      shift       Source
========  ==========  ===========  ==========  ====================================
core_clk  1000 ps     1000 ps      10000 ps    Core clock of the pipe
axi_clk   2000 ps     2000 ps      10000 ps    core_clk divided by two outside the
                                               block, rising on every other rising
                                               edge of core_clk at the pins
========  ==========  ===========  ==========  ====================================

The two clocks are timed as synchronous clocks, so the chip must keep
the rising edges of axi_clk aligned with rising edges of core_clk at the
block's pins. In shift mode the tester drives both at 100 MHz with
aligned edges. The uncertainty is 30 ps for setup and 8 ps for hold in
every mode.

2.2 Insertion delay at the port registers
-----------------------------------------

Every input and output delay of section 3 counts from the mean clock
arrival at the block's port registers, not from the clock pin. The
chip's registers that launch into the block's inputs and capture its
outputs must therefore see their clock edge at the same time as the
block's port registers, that is one insertion delay after the block's
clock pin, or the difference must be taken off the budgets. The
insertion delays of run R40, from the clock figures of its sign-off
run, are given in the following table. Sign-off reads the largest
distance of one port register from its clock's mean as 9.3 ps in func
and capture and 13.7 ps in shift.

==========  ======  ==========  ==============
Clock       Corner  Mean (ps)   Port registers
==========  ======  ==========  ==============
core_clk    SS      554.5       133
core_clk    TT      416.3       133
core_clk    FF      338.7       133
axi_clk     SS      569.6       86
axi_clk     TT      429.1       86
axi_clk     FF      350.2       86
==========  ======  ==========  ==============

Sign-off holds the spread to 5% of the period, 50 ps on core_clk and
100 ps on axi_clk. The corners are SS (0.63 V, 100 C), TT and FF of the
kit, with the same extracted parasitics at every corner, because ASAP7
has one set of RC rules.

3. Ports and budgets
====================

The ports are grouped by interface in the following table. Each input
and output delay is the time that the chip takes outside the block, and
the minimum delay is 0 ps for every port. The last column is what the
block keeps after the outside delay and the setup uncertainty.

==================  ====================================  =====  ========  =========  =========  ==========
Interface           Ports                                 Edge   Clock     Input      Output     Inside
                                                                           delay      delay
==================  ====================================  =====  ========  =========  =========  ==========
Request             req_valid, req_identity[55:0],        West   core_clk  650 ps     650 ps     320 ps
                    req_tag[23:0], req_opcode[7:0] in,
                    req_ready out
Result              res_ready in, res_valid,              West   core_clk  650 ps     650 ps     320 ps
                    res_data[31:0] out
Core reset          core_rst_n in                         South  core_clk  650 ps                320 ps
AXI4-Lite slave     s_axi_aw*, s_axi_w*, s_axi_b*,        South  axi_clk   900 ps     900 ps     1070 ps
                    s_axi_ar*, s_axi_r*
AXI reset           axi_rst_n in                          South  axi_clk   900 ps                1070 ps
Scan, shift mode    scan_en, scan_in[7:0] in,             South  core_clk  4000 ps    4000 ps    5970 ps
                    scan_out[7:0] out
Scan, at speed      scan_in[7:0] in, scan_out[7:0] out    South  core_clk  400 ps     400 ps     570 ps
==================  ====================================  =====  ========  =========  =========  ==========

Every input is taken as driven by BUFx4_ASAP7_75t_R, and every output
is loaded with 4 fF. The request, result and reset ports go straight to
or from a register near the pin, and req_ready and res_valid are driven
from registers. The AXI ports keep their 900 ps in shift mode, and the
request and result ports their 650 ps. scan_en is held at 0 by case
analysis in func and capture, and must be 0 in functional operation.
In func and capture mode scan_in and scan_out are timed at the core
rate against 400 ps each.

The valid and ready rules of both streaming interfaces, the AXI4-Lite
access rules and the register map are those of the Ishim-SWL interface
specification, sections 3, 4 and 7.

4. Resets
=========

Both resets are synchronous and active low, and each is a timed input
of its own clock. Their minimum lengths are given in the following
table.

==========  ========  ==================  ==========================================
Reset       Clock     Minimum length      Clears
==========  ========  ==================  ==========================================
core_rst_n  core_clk  16 core_clk cycles  Every core_clk register and counter, the
                                          run bit and all traffic in flight
axi_rst_n   axi_clk   8 axi_clk cycles    The AXI slave, which returns to idle
==========  ========  ==================  ==========================================

The resets may be asserted and released in any order, alone or
together, with any overlap. No port accepts a transfer while the logic
behind it is in reset. When core_rst_n is released, every partition
invalidates its table in a sweep of 256 core_clk cycles and both bucket
maps are rebuilt at the reset rate. The AXI slave takes no address until
the sweep has ended, and req_ready stays low until software has set the
run bit. The outcome of a reset in each phase of a transfer is given in
the Ishim-SWL interface specification, section 8.

A start from reset therefore takes these steps:

1. Hold both resets for at least their minimum lengths and release them.
2. Poll STATUS until the sweep bit is 0.
3. With the run bit at 0, write RATE, EPOCH and AGELIM. Seeds other
   than the reset values are written next and loaded into the
   partitions by a CLEAR, which must end (STATUS command busy at 0)
   before the run bit is set. A CTRL or seed write while the CLEAR runs
   is answered SLVERR and changes nothing.
4. Set the run bit in CTRL. req_ready then rises.

5. Supply and power grid
========================

5.1 Supply pins and layers
--------------------------

The block has one supply, VDD and VSS, at the kit's 0.7 V (0.63 V at the
slow corner). Its supply pins are the M9 straps of its grid, which run
over the whole height of the die. They are given in the following table.

======  =====  ============  ==========  ===================  ======
Net     Layer  Strap width   Pitch       Strap centres (x)    Straps
======  =====  ============  ==========  ===================  ======
VDD     M9     2.0 um        6.0 um      7 + 6n um            71
VSS     M9     2.0 um        6.0 um      10 + 6n um           70
======  =====  ============  ==========  ===================  ======

The use of each metal layer over the block is given in the following
table. The chip routes no signal across the block and meets its supply
only on the M9 straps.

===========  ============================================================
Layers       Use
===========  ============================================================
M1 to M6     Signals of the partitions and of the top, the grid's rails
             and straps
M7           Top signals across the partitions, the top's M7 straps and
             the partitions' M7 supply pins
M8           Power straps only, 1.6 um wide, one VDD and VSS pair every 5.2 um
M9           Power straps only, and the block's supply pins
===========  ============================================================

5.2 Bump assumptions
--------------------

The IR analysis assumes the broker's bump array over the whole block,
as given in the following table. A bump map that differs from it
(another pitch, another alignment or other pads) needs a new IR run.

============================  ==================================================
Assumption                    Value
============================  ==================================================
Pitch                         50 um, VDD and VSS alternating
Bump centres                  x = 39 + 50i um (i = 0 to 7), y = 32 + 50j um
                              (j = 0 to 3), VDD where i + j is even
Bumps over the block          16 VDD and 16 VSS
Pad                           20 um square, on the M9 straps of its net
Feed in the IR analysis       5 points along every M9 strap of the net under
                              the pad (240 points on VDD, 260 on VSS)
============================  ==================================================

5.3 Power and IR drop at the peak vector
----------------------------------------

The peak vector is the window of the workload run in which back-to-back
first-sight sampled identities are inserted with full displacement
during a bucket-map rebuild, from FIGURE peak_start_ns to FIGURE
peak_end_ns (7468.5 to 8154.5 ns). Sign-off computes the power of each
level in that window from the activity of the workload on the final
netlist, at the typical corner and in func mode, and runs static IR on
the routed database. The block draws 147.7 mW in the window (run R40),
of which each partition counts with the 34.05 mW of the partition's own
sign-off in the same run. The SRAMs are charged 3.5 mW per 256x64 macro
and 2.0 mW per 256x32 macro, which are estimates, because the kit's
SRAMs have a typical-only model. Every power and IR figure below is
therefore an estimate.

The limit is a static drop of 3% per rail at 1.25 times the peak power,
summed over the top (bumps to partition pins) and the partition (pins
to cells). ``make ir-at-peak`` reports that sum for each partition
instance and for the top's own cells. Its report on run R40 reads as
follows.

.. include:: pictures/ir_at_peak_r40.txt
   :literal:

The drop maps below show the drop at 1.25 times the peak power, in bands
of 0.25% of the supply up to the limit of 3%. Inside each partition the
map shows the worst drop at the partition's pins in the top's run plus
the partition's own drop, as the report sums them. Both maps are drawn
from run R40.

.. figure:: pictures/ir_top.png
   :width: 80%

   Drop at 1.25 times the peak power over the whole block, VDD above and
   VSS below, from the sign-off IR runs of R40 (top and partition).

.. figure:: pictures/ir_partition.png
   :width: 80%

   Drop in u_part1, the partition instance with the largest sum (1.664%
   on VSS), from the same runs.

6. Test
=======

6.1 Modes
---------

The block is constrained in the three modes given in the following
table.

=======  =================================  ==========  ================================
Mode     Clocks                             scan_en     Use
=======  =================================  ==========  ================================
func     core_clk 1.0 GHz, axi_clk 500 MHz  0           Normal operation
capture  core_clk 1.0 GHz, axi_clk 500 MHz  0           At-speed capture pulses
shift    both at 100 MHz, aligned           1, timed    Scan shift
=======  =================================  ==========  ================================

The block is implemented with ten cycles of the capturing clock on
every path from scan_en. The test program must therefore change scan_en
at least 10 ns from every core_clk capture edge and 20 ns from every
axi_clk capture edge, before and after it. The project's scan shift
simulation changes scan_en 20 ns before the first capture pulse and
after the last one on the final netlists, and fails when scan_en comes
closer to a capture edge.

6.2 Scan chains
---------------

Every flop is a scan flop (SDFH) on one of eight chains, with scan_en
as the scan enable of every flop and the test enable of every clock
gate. SDFH has an inverted output only, so each chain inverts at every
flop. A lockup latch, open while axi_clk is low, is placed where a chain
passes from an axi_clk segment of the top into a core_clk partition
chain. Each chain at the pins passes through one top segment and two
chains of one partition, as given in the following table.

==========================  =========  ================
Chain                       Partition  Partition chains
==========================  =========  ================
scan_in[0] to scan_out[0]   u_part0    0, 1
scan_in[1] to scan_out[1]   u_part0    2, 3
scan_in[2] to scan_out[2]   u_part1    0, 1
scan_in[3] to scan_out[3]   u_part1    2, 3
scan_in[4] to scan_out[4]   u_part2    0, 1
scan_in[5] to scan_out[5]   u_part2    2, 3
scan_in[6] to scan_out[6]   u_part3    0, 1
scan_in[7] to scan_out[7]   u_part3    2, 3
==========================  =========  ================

The chains hold 1,325 to 1,741 flops each on run R40, and the project's
scan shift simulation shifts a pattern through every one of them on the
final netlists.

7. Views
========

``make handoff`` builds the views of the routed block into
``build/handoff``. They are given in the following table with what each
rests on.

=====================  ===============================================================
View                   Content and basis
=====================  ===============================================================
GDS                    Routed top of R40 with the routed partition of the same run
                       merged at each instance. The SRAM cells are empty, because
                       the kit's SRAMs have only an abstract (LEF) and a typical
                       Liberty, so the chip must supply their layout
LEF                    Abstract of the routed top, with the signal pins of section 8
                       and the M9 supply pins of section 5.1
Liberty SS, TT, FF     Timing model of the top at each corner, written from the
                       routed database and its parasitics, one corner a session.
                       Input checks are timed with the 5% derates, setup at the
                       100 ps input edge that every data pin carries as its limit
                       and hold at an ideal edge. Clock-to-output tables give the
                       late arrival and the pin slew at each external load of the
                       table, so the output pins carry no capacitance. The clock
                       pins' tree arcs give the insertion delay to the registers,
                       the partitions' own trees included. Arcs through the SRAMs
                       rest on their typical-only model with a 10% derate, so they
                       are estimates
Liberty, early twins   swl_top_<corner>_early.lib: the same model with the early
                       clock-to-output, for hold. OpenSTA reads the pair as
                       ``read_liberty -min`` (twin) and ``read_liberty -max`` (view)
Netlist                Final Verilog of the top and of the partition
SPEF                   Extracted parasitics of the routed top at SS, TT and FF, which
                       are the same, because the kit has one set of RC rules
SDC                    One file for each mode (func, capture, shift), with the port
                       budgets of section 3
Pin order              flow/top/pin_order and flow/part/pin_order, which the
                       floorplans read (section 8)
=====================  ===============================================================

The views and sign-off of each level read it after its repair on the
routed database (``make part-eco``, ``make top-eco``). The partition's
views are written in the same way and also have early twins.
``make handoff`` compares every arc of each view and of its twin with
flat timing of the delivered netlist and SPEF at the same corner, with
a tolerance of 2 ps: input checks, insertion delays, and clock to
output at 4, 23.04 and 92.16 fF. On run R40 every arc of both levels
lies within 0.155 ps at SS, TT and FF. The last two loads are
points of the views' own tables, where the check compares two timings
of the same paths in separate sessions; at 4 fF the view is
interpolated.

The top's sign-off reads the partition's late view at every corner, so
the hold of paths out of a partition rests on flat timing of both
levels, which passes on run R40 (hold +2 ps at FF, setup +7 ps at
SS). A chip that times the block from its views reads both files of a
corner, the twin for early paths.

The mode SDCs of the top (``flow/top/sdc``) place their port delays with
the procedure ``at_mean_arrival`` of the sign-off installation, which
takes the register nearest the mean arrival of section 2.2 on the
routed layout as the reference. A chip flow that reads these SDCs
without that procedure must give the clocks the insertion delays of
section 2.2 as their latency at the ports.

8. Pin order
============

The floorplans place the ports in the order of the pin order files.
Each interface is one group. Pins of a group stand at a pitch of
0.192 um (four tracks), groups are 1.92 um (40 tracks) apart, and the
whole run is centred on its stretch of the edge. West pins run south to
north and south pins west to east. A bus is placed from bit 0 upwards.

8.1 Top
-------

The ports of ``swl_top`` are placed as given in the following table
(run R40). The south pins are kept to the strip's stretch of the south
edge, from x = 1.08 to 74.68 um.

=====  =================  ==================================================  ====  =====  ====================
Edge   Interface          Ports, in order                                     Pins  Layer  Span (um)
=====  =================  ==================================================  ====  =====  ====================
West   Result             res_data, res_valid, res_ready                      34    M4     y = 94.380 to 100.716
West   Request            req_ready, req_valid, req_opcode, req_tag,          90    M4     y = 102.636 to 119.724
                          req_identity
South  AXI write          s_axi_awvalid, s_axi_awready, s_axi_awaddr,         56    M5     x = 23.196 to 33.756
                          s_axi_wvalid, s_axi_wready, s_axi_wdata,
                          s_axi_wstrb, s_axi_bvalid, s_axi_bready,
                          s_axi_bresp
South  AXI read           s_axi_arvalid, s_axi_arready, s_axi_araddr,         50    M5     x = 35.676 to 45.084
                          s_axi_rvalid, s_axi_rready, s_axi_rdata,
                          s_axi_rresp
South  Clocks and resets  axi_rst_n, axi_clk, core_clk, core_rst_n            4     M5     x = 47.004 to 47.580
South  Scan               scan_en, scan_in, scan_out                          17    M5     x = 49.500 to 52.572
=====  =================  ==================================================  ====  =====  ====================

8.2 Partition
-------------

The partition's pins face the channel below its row. They are inside
the block and are given for reference in the following table (run R40,
in the partition's own coordinates).

=====  ==============  ==================================================  ====  =====  ====================
Edge   Interface       Ports, in order                                     Pins  Layer  Span (um)
=====  ==============  ==================================================  ====  =====  ====================
South  Configuration   cfg_valid, cfg_addr, cfg_data                       37    M5     x = 67.980 to 74.892
South  Lookup          lkp_valid, lkp_op, lkp_admit, lkp_key               60    M5     x = 76.812 to 88.140
South  Clock           core_rst_n, core_clk                                2     M5     x = 90.060 to 90.252
South  Response        rsp_valid, rsp_hit, rsp_admit, rsp_overflow,        7     M5     x = 92.172 to 93.324
                       rsp_way
South  Status          cfg_busy, table_busy, gap_request                   3     M5     x = 95.244 to 95.628
South  Events          evt_hit, evt_miss, evt_insert, evt_refusal,         13    M5     x = 97.548 to 99.852
                       evt_overflow, evt_age, evt_delete
South  Scan            scan_en, scan_in, scan_out                          9     M5     x = 101.772 to 103.308
=====  ==============  ==================================================  ====  =====  ====================

9. Open items
=============

The items that are still open and that bear on integration are given in
the following table, each with its figure and the run that gave it.

===========================  ==========================================================  =========
Item                         Figure                                                      Run
===========================  ==========================================================  =========
SRAM layout and power        SRAM cells empty in the GDS, SRAM power and timing are      all
                             estimates from a typical-only model
Bump map                     IR rests on the bump array of section 5.2                   R40
Refused inserts              47 of about 686 first-sight keys in the peak window, which  R40
                             no goal bounds
Hold margin of the top       +2.2 ps at FF in sign-off, +2 ps in flat timing; the top's  R40
                             sign-off reads the partition's late view at every corner
===========================  ==========================================================  =========
