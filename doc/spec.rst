.. ==========================================================================
.. spec.rst : Ishim-SWL design specification
.. ==========================================================================

=========================
Ishim-SWL specification
=========================

1. Design
=========

Ishim-SWL is the subscriber-sampling whitelist engine for one 800 Gb/s
ingress pipe of the mobile visibility broker. It accepts one 88-bit
request per core_clk cycle, decides on the first sight of a subscriber
whether its traffic is sampled, and keeps that decision in a cuckoo
table, so that later tunnels of the same subscriber receive the same
decision. Results leave in request order. Ports, registers, hashes and
the behaviour seen at the ports are defined in the Ishim-SWL interface
specification, which this document cites by section and does not
repeat.

The engine is implemented in ASAP7 on two levels. The partition
``swl_part`` holds one table partition. It is hardened once and placed
four times, as ``u_part0`` to ``u_part3``. The top ``swl_top`` holds the
request and result stages, the identity hash, the sampler, the shard
distributor and merge, the control unit and the four partition
instances.

A partition holds WAYS ways of 512 entries. WAYS is set once, in
``swl_pkg``, and is 3 as built. Four ways were planned and three to five
accepted after trial synthesis, which gave 25,249 cells at three ways,
30,069 at four and 36,024 at five against the planned 26,000 (runs R01
to R03). Three ways came nearest. The engine therefore holds
4 x 3 x 512 = 6,144 entries, 1,536 in each partition and 2,048 in each
way across the engine, in 4 x 6 + 2 = 26 macros.

The targets of the engine are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Value
   * - Core clock
     - 1.0 GHz, setup at SS (0.63 V, 100 C) with OCV, hold at SS and FF
   * - AXI clock
     - 500 MHz, divided from core_clk and synchronous to it
   * - Scan shift
     - 100 MHz
   * - Throughput
     - One request per cycle, sustained
   * - Latency
     - At most 16 cycles from request pin to result pin, without
       contention
   * - Hazard check
     - A lookup against every in-flight insert, with its forward select,
       in one cycle
   * - Threshold voltage
     - At most 28% of cells SLVT, LVT unrestricted
   * - Static IR drop
     - At most 3% per rail at 1.25 times peak power, in every partition
       instance and at the top, on the routed database that closes timing

2. Architecture
===============

2.1 Top level
-------------

The units of the top are listed in the following table, in the order in
which a request passes them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Request stage
     - Pin registers and a two-entry skid buffer. req_ready comes from a
       register and is held low by the run bit, a core reset or sweep,
       the result credit count, and the single bubbles for deletes and
       table work (Ishim-SWL interface specification, sections 6.3 and
       6.5). A bubble given for table work is marked as it passes the
       pin registers
   * - Identity hash
     - Partition index (2 bits) and sample bucket (13 bits), from fixed
       constants that do not depend on the way seeds
   * - Sampler
     - Active and shadow bucket maps in two 256x32 macros. Word a holds
       the admit bits of buckets 32a to 32a+31. A RATE write rebuilds the
       shadow map in 256 cycles, and the swap follows at the next epoch
       tick
   * - Shard distributor
     - Two register stages on every path, so that the four partitions
       have equal latency. Injects a DELETE into its partition in a cycle
       that carries no request for that partition and is not a marked
       bubble
   * - Merge
     - Order FIFO of partition index and tag, one response FIFO per
       partition, and a credit count that keeps the results in flight
       within the 32-entry result queue. No partition is stalled
   * - Result stage
     - Two-entry skid buffer, res_valid from a register
   * - Control
     - AXI4-Lite slave on axi_clk, four-phase request and acknowledge to
       the core side, register file, run bit, command registers with busy
       bits, event counters and the configuration broadcast to the
       partitions
   * - Reset
     - Each reset is captured by a register near its pin and spread by a
       register tree. The partitions take core_rst_n from that tree

The control unit ends a DELETE when the cfg_busy output of its
partition, and an AGE when the cfg_busy output of every partition, has
been low for 16 cycles. A CLEAR first waits until no request is in
flight and the cfg_busy and table_busy outputs of every partition have
been low for 16 cycles, then loads the seeds and starts the clear. The
16 cycles cover the round trip from a configuration write or a delete to
the busy outputs back at the merge.

2.2 Table partition
-------------------

The units of the partition are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Way hash
     - One seeded hash per way, giving a bank bit and an 8-bit row from
       the 56-bit key, registered before the macros
   * - Table
     - WAYS ways of two 256x64 macros each (bank 0 and bank 1), with
       64-bit entries
   * - Compare and select
     - Key compare in every way, one-hot hit, admit and way of the hit
   * - Hazard buffer
     - Eight insert slots. Each slot is matched on the entry that its
       walk carries, first the inserted key, and on its pending write
   * - Insert engine
     - Placement into the first candidate that the search saw invalid,
       else into way r, then displacement through successive ways, up to
       eight displacements, then the drop of the last victim
   * - Refresh queue
     - Four entries. A hit on an entry of non-zero age writes the age
       back to zero if the entry still holds the key
   * - Delete, age and clear
     - Delete by key, age sweep of every word, clear sweep of 256 rows
       after a CLEAR and after every core reset
   * - Configuration
     - Seeds, age limit and commands over cfg_valid, cfg_addr and
       cfg_data. cfg_busy is high while a command runs, table_busy while
       any table work is active

2.3 Table pipeline
------------------

2.3.1 Stages
~~~~~~~~~~~~

The partition's pipeline is counted from edge E0, at which its input
registers take a request. Its stages are given in the following table.

====  ==========================  ==================================================
Edge  Registered at the edge      Work in the cycle before the edge
====  ==========================  ==================================================
E0    Input registers             Channel wires from the top
E1    Way hash registers          Way hash of each way
E2    Macro address, search       Search source, arbitration of table work
E3    Compare result              Macro read-out, key compare, hazard compare,
                                  result-stage bypass, select
E4    Output registers, slot      Insert decision, placement read, response
                                  encode
====  ==========================  ==================================================

Edges E1 to E4 make up the partition's latency (PART_LATENCY, Ishim-SWL
interface specification, section 3.2).

A lookup, probe or delete is called a search while it passes the macro
read and the compare. The macros are read at E2 and the compare takes
the cycle that directly follows, so the search sees the table as it
stands after E2. Its hazard compare sees the hazard slots as they stand
after the same edge. A table write and a search read of the same entry
cannot share an edge, because both need the same macro and the search
has the first claim. A hazard slot changes at the edge of the write that
moves its entry. An entry written before E2 is therefore in the macro
word, and one written after E2 is still in its slot, so the table and
the hazard slots agree in the compare cycle and no forward register is
needed for table writes.

Ownership allows one copy of a key (section 9.2), so the matches of the
table ways are one-hot, and the matched admit bits of the hazard slots
are ORed without a priority order. A table hit is reported with its way,
a hit in the hazard buffer with way 7.

An insert is decided in the cycle after the compare (the result stage),
from the registered result. A search in its compare cycle is also
matched against that insert (the result-stage bypass), so a key repeated
in the next cycle hits it with way 7.

Both paths that start at a macro output end at registers. The macro's
clock-to-output is 218 ps in its typical view, 240 ps with the 10%
derate, which leaves about 1000 - 30 - 240 = 730 ps less the setup of the
capturing flop. The first path is the compare to E3, which holds the
one-cycle hazard check. The second is the walk path through the next
way's hash to the registered next index (section 2.3.3).

2.3.2 Table work
~~~~~~~~~~~~~~~~

Every access that is not a search is table work. The requesters of table
work are numbered as ports, as given in the following table.

=====  ===================================================
Port   Requester
=====  ===================================================
0      Delete engine
1      Age sweep
2      Head of the refresh queue
3      Placement read of the insert in the result stage
4-11   Hazard slots 0 to 7
=====  ===================================================

Each way takes at most one table-work read and one table-work write per
cycle, on different banks and never on the bank that the search uses. A
clear sweep owns every macro while it runs. The write of a way is chosen
first. A direct write, which a walk makes with the entry it carries to
the word whose read has just returned, goes ahead of every other write.
The read of a way goes to the next step of a walk when that step is
possible, and otherwise to a waiting request.

A read-modify-write claims its word when its read is granted and holds
the claim until its write. A read whose word another requester claims
waits. A hazard slot holds one claim at a time but reports the word it
reads and the word of its pending write on two separate lines, so that
the claim compares start from registers. Each request is therefore
checked against 19 claims: the reads and pending writes of the eight
slots, the delete engine, the sweep and the refresh head.

Waiting requests of a way are served in pointer order. The pointer of a
way stays on a port that waits there, so that port wins the first cycle
in which its macro and its word are free, and then moves to the next
waiting port. When the pointed port has waited 16 cycles, walk steps into
that way are stopped until it is served, so a stream of walks cannot
hold it off.

A hazard slot that waits to read while its pending write is still
queued takes part in the read pick when the search leaves that write's
bank free. If the write then loses the arbitration of its own way, the
read is withdrawn and the read port of that way stays idle for the
cycle. The read pick therefore does not wait for the write pick of
another way. The picks of each way are made for each bank and for both
banks at once, and the banks left free by the search and the write
select among them at the end of the cycle. A free bank with a read in
view is enabled before that selection, so a read that goes to the other
bank or is withdrawn leaves a read of an idle macro, whose word is not
used.

2.3.3 Walks
~~~~~~~~~~~

The insert in the result stage takes the first free slot. Its target is
the first candidate that its search read as invalid (way 0 upward), or
way r when every candidate was valid. The pointer r starts at 0 after a
reset or a clear and advances by one, modulo WAYS, at each insert that
finds every candidate valid. The insert reads its target again at E4 if
port 3 wins, and otherwise its slot asks for the read. Whatever it reads
is its victim, so an entry that a walk wrote there since the search is
displaced and not overwritten.

A hazard slot holds the fields in the following table.

==============  ==========================================================
Field           Content
==============  ==========================================================
Carried entry   The entry that the walk moves, first the inserted key,
                with its target way and index and the walk state
Pending write   An entry waiting for its write, with its way and index
Steps           Displacements made so far, 0 to 7
==============  ==========================================================

A step reads the target word at edge t. In the following cycle the
victim leaves the macro, and the carried entry is written to the target
at edge t+1 (the direct write). In the same cycle the victim's next
index is hashed with the seed of the next way, from the outputs of both
banks with the bank selected after the hash, and registered at edge t+1.
The next read is granted from that register at edge t+2 at the earliest,
so a step takes two cycles while both macros are free.

If the direct write is not granted, the carried entry moves to the
pending write, and the walk's next read is granted only together with
that write or after it. If the next read is not possible, because its
word is claimed or its bank is in use, the slot waits and asks again. The
eighth victim is dropped and counted in evt_overflow one cycle after the
drop. A slot also ends when its victim is an invalid word.

A slot reads its next way only when its previous write is done, so the
old word of a moved entry is always overwritten before the entry is
written to its next way, and a key sits in at most one table word.

2.3.4 Deletes
~~~~~~~~~~~~~

A delete is a search. In its compare cycle it kills every hazard entry
that holds its key. A killed carried entry that has not yet been read
for is dropped. A killed entry under a claim is still written, as an
invalid word, because its victim is already in the carry register. A
delete that matches the insert in the result stage cancels it.

If the search found the key in the table, the delete engine claims that
word, reads it again, and writes it invalid if it still holds the key.
If a walk has moved the key, the engine repeats the search, in the next
cycle in which the way hash register holds no request, until it removes
the key or a complete search misses it in the table and the hazard
buffer. A delete that arrives while another is in progress is ignored,
and the top never sends one.

2.3.5 Refresh, age sweep and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit on a table entry of non-zero age queues the entry's way, index and
key, unless the queue already holds that word or is full. The head is
claimed, read again, and written back with age zero if it still holds its
key. The head fields are registered, so the head waits one cycle after a
pop or a push into the head position.

The age sweep visits every word one at a time, bank first, then way,
then row. It claims and reads a word, and writes it back aged, or as zero
when its age has reached the age limit. An invalid word is not written.
The word is registered as read and its new age is formed from that
register during the write, so the sweep takes three cycles a valid word
and two an invalid one.

The clear waits until no hazard slot, refresh, delete or sweep is active
and no delete is in the input, hash or search stage. It then writes zero
to rows 0 to 255 of every macro, one row a cycle. Inserts are refused
(rsp_overflow) while a clear is pending or running, and searches during
the sweep miss. A core reset starts the same clear.

2.3.6 Bounded waits
~~~~~~~~~~~~~~~~~~~

Each macro counts the cycles in which table work wanted it and a search
took it, and the delete engine counts the cycles in which its repeated
search found the way hash register busy. A count of 64 raises
gap_request, at most once every 16 cycles, and the top's bubble then
gives that macro to table work. The bubble must carry no table operation
at all, a delete included, because a delete reads the same macros as a
lookup of its key. The top therefore marks gap bubbles and never injects
a delete into one.

With a single identity sent every cycle, each table access to that
identity's banks waits for its own bubble. In that case the delete run
measured 108 cycles for a delete and 62,040 cycles for an age sweep
(commit 1f77dab), against 3,180 cycles for a sweep at rest.

A stream of first-sight identities on the same banks is the worst
traffic. Every lookup then misses and starts an insert, and the arbiter
serves each of the eight hazard slots and the refresh ahead of the
delete or the sweep, each slot with up to two bubbles (its read and its
write-back). One bubble interval T is at most 80 cycles (64 of waiting,
about 10 from the pulse to the free cycle, and up to 6 of the 16-cycle
spacing), measured at 73 to 74. A delete's claim read then waits up to
19 T and its write up to 10 T, so a DELETE ends within 94 + 29 T =
2,414 cycles of its CMD acknowledge for each search, and a search is
repeated each time a walk moves the identity before the delete reads
it, and nothing limits how often a walk does so. An age sweep reads
1,536 words per partition, each within 29 T + 1 cycles, which bounds an
AGE by 3,566,000 cycles. Record R39
measured at most 1,457 cycles for a DELETE and 323,659 for an AGE under
that traffic. With res_ready held low, no lookup reaches the macros,
and the commands take their times at rest (about 30 and 3,100 cycles).

2.4 Latency
-----------

Edge n is the rising edge of core_clk at which a request is taken. The
request is at the pins in cycle 1, and each later cycle ends at the edge
given in the following table.

=====  ======  ============================  ============================================
Cycle  Edge    Registered at the edge        Work in the cycle
=====  ======  ============================  ============================================
1      n       Request pin registers         Request at the pins
2      n+1     Identity hash                 chi and 15 parities of the identity
3      n+2     Map read, distribution 1      Map word address (bucket bits 12:5)
4      n+3     Admit bit, distribution 2     Map read-out, bit select (bucket bits 4:0)
5      n+4     Partition input registers     Channel wires to the partition
6      n+5     Way hash registers            Way hash of each way
7      n+6     Table macro address           Search source, table work arbitration
8      n+7     Compare result                Key compare, hazard compare, forward select
9      n+8     Partition output registers    Insert decision, response encode
10     n+9     Merge stage 1                 Channel wires to the strip
11     n+10    Merge stage 2                 Order FIFO head, response select
12     n+11    Result pin registers          Result word
=====  ======  ============================  ============================================

The result is at the pins from the edge of the last row, so the latency
is the number of rows, LATENCY in the Ishim-SWL interface specification
(section 4.3), against the limit of 16. The remaining cycles are left
for wire stages that placement may show to be needed. The way hash
register was added after the first placement of the partition (run R04),
where the path from the input register through the way hash and the
arbitration to the macro address needed more than a cycle.

2.5 Hazard slots and refusals
-----------------------------

At the peak load every request is a first-sight LOOKUP and the table is
full, so an insert walks eight displacements before its last victim is
dropped. A slot is held from its allocation through eight reads and
eight writes. With two cycles a step and no contention, that is about 15
cycles, against the 11 of the plan, which assumed one-cycle steps.

Steps wait for their macros at this load. The identity hash spreads
requests evenly over the four partitions, so a partition receives
lambda = 0.25 inserts per cycle. Its searches read 0.25 x 3 = 0.75
macros per cycle and its walks make 0.25 x 16 = 4.0 accesses (eight
reads and eight writes each), so 4.75 of its 6 macro cycles are busy
(79%), against 5.0 of 8 (62%) with four ways. With one-cycle steps and
walks sharing macros, a full walk was seen to hold its slot about 18 to
19 cycles, and with two-cycle steps it holds it longer.

The refusals measured so far are given in the following table. The
workload runs count the first-sight keys refused in the peak window of
674 cycles, in which every request is a first-sight LOOKUP.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 44

   * - Run
     - WAYS
     - Walk step
     - Refused
   * - Workload, commit 1f77dab
     - 3
     - 2 cycles
     - 54 of about 674 (8.0%)
   * - Workload, commit 0a10575
     - 3
     - 1 cycle
     - 37 of about 674 (5.5%)
   * - Workload, commit 0a10575
     - 4
     - 1 cycle
     - 23 of about 674 (3.4%)
   * - Partition bench, random arrivals at 0.25 inserts per cycle
     - 4
     - 1 cycle
     - 7.6% to 8.4%
   * - Partition bench, random arrivals at 0.25 inserts per cycle
     - 3
     - 1 cycle
     - 14.7% to 15.7%

The workload run of commit 1f77dab printed the following figures.

::

    FIGURE requests_per_cycle 1.0000
    FIGURE latency_cycles 12
    FIGURE peak_start_ns 7468.5
    FIGURE peak_end_ns 8142.5
    FIGURE refused_inserts 54

The refusal rate at the peak load is therefore several per cent, not the
0.5% that the plan derived for an 11-cycle hold. A refused key has
overflow set in its result and is inserted at its next sight, so the
engine still sustains one request per cycle.

The Erlang loss model (M/G/c/c with Poisson arrivals, c = 8 slots and an
offered load A = lambda x T for a hold of T cycles) gives the estimate
below. Its blocking probability does not depend on the distribution of
the hold time.

::

    B(c, A) = (A^c / c!) / sum(k = 0..c) A^k / k!

    B(8, 2.75) = 0.0811 / 15.61 = 0.0052

The estimates for longer holds are given in the following table.

=========  ===========  ============  ======================================
Hold T     Load A       Refused       Refusals per 1,000 cycles, partition
=========  ===========  ============  ======================================
11         2.75         0.52%         1.3
15         3.75         2.32%         5.8
19         4.75         5.87%         14.7
24         6.00         12.19%        30.5
28         7.00         17.88%        44.7
=========  ===========  ============  ======================================

These figures are estimates only. The model takes each hold as
independent of the others, while walks that share macros slow each other
down as more slots are busy, so it gives less than the partition bench
measured at the same hold. The workload run measures the figure that the
specification tracks, FIGURE refused_inserts over the peak window.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

core_clk runs at 1.0 GHz and clocks the request, sampler, table and
result logic and every partition. axi_clk runs at 500 MHz and clocks the
AXI4-Lite slave. It is divided from core_clk outside the block, and its
rising edges fall on every other rising edge of core_clk at the pins.
Both are declared as clocks with aligned waveforms, so every crossing
between them is timed as a synchronous path in a window of 1000 ps, and
no synchronizer is needed. Register accesses cross by the four-phase
request and acknowledge pair of the Ishim-SWL interface specification,
section 7.1.

3.2 Resets
----------

Both resets are synchronous and active low. Each is captured by a
register near its pin and spread by a register tree, and all registers
use synchronous reset, because the ASAP7 scan flops have no reset pin.

A core reset alone returns every core_clk register and counter to its
reset value, clears the run bit and drops every request and result in
flight. When it ends, the partitions invalidate the table in a sweep of
256 cycles with the seeds at their reset values, and the sampler
rebuilds both bucket maps at the reset rate. req_ready stays low until
the sweep has ended and software has set the run bit, so no key is
inserted under seeds that software has not yet written. The AXI slave
completes an access in progress with SLVERR and takes no address until
the sweep has ended.

An AXI reset alone returns the slave to idle and leaves registers,
counters and traffic untouched. A write whose request had already
reached the core side may or may not take effect, and its response is
lost. After the reset the slave waits for the core side's acknowledge to
fall before it raises a new request, so a stale acknowledge is not taken
for a new access.

Both resets may be asserted together, with any overlap. No port accepts
a transfer while the logic behind it is in reset. The outcomes at the
ports are given in the Ishim-SWL interface specification, section 8.

The minimum length of each reset is the sum of the times in the
following table, with one axi_clk period of margin. All times are in
core_clk cycles.

===============================================  ==========  =========
Component                                        core_rst_n  axi_rst_n
===============================================  ==========  =========
Reset register stages, pin and tree              2           4
Acknowledge bound of the core side               8           8
Other side sees the reset and lowers its signal  4           2
Sum                                              14          14
Margin, one axi_clk period                       2           2
Minimum length                                   16          16
===============================================  ==========  =========

A core reset must outlast the acknowledge that the core side owed when
it started, and the AXI side must see it at two of its edges and lower
its request before the core side leaves reset, so that no request is
taken twice. An AXI reset must last until an acknowledge owed to the
dropped request has risen and fallen, so that the first access after it
starts from an idle handshake. The minimum lengths are therefore 16 core
cycles for core_rst_n and 8 AXI cycles for axi_rst_n. The register
handshake model and the both_resets run check both at these lengths.

3.3 Modes
---------

Three modes are constrained at each level, each in its own SDC. They are
listed in the following table.

=======  ========  ========  ===================  ==========================
Mode     core_clk  axi_clk   scan_en              Use
=======  ========  ========  ===================  ==========================
func     1000 ps   2000 ps   0 by case analysis   Normal operation
capture  1000 ps   2000 ps   0 by case analysis   At-speed capture pulses
shift    10000 ps  10000 ps  Timed input          Scan shift at 100 MHz
=======  ========  ========  ===================  ==========================

The clock uncertainty is 30 ps for setup and 8 ps for hold in every
mode. Cells and nets are derated by 5% early and late, and the SRAMs by
10%, because their Liberty is a typical view only. Every port has an
input or output delay in every mode, or an exception with its written
reason, and is driven by BUFx4_ASAP7_75t_R and loaded with 4 fF. The
partition's implementation SDC leaves scan_en free and timed, so that
shift paths get hold repair in the flow. Figures from the SRAM's typical
view are estimates.

4. Size and floorplan
=====================

4.1 Cell and macro counts
-------------------------

The sizes of the two levels at the synthesis of the current RTL are
given in the following table.

=============  =========  ==========  ===========  =============  ======
Level          Instances  Cells each  Macros each  Cells          Macros
=============  =========  ==========  ===========  =============  ======
swl_part       4          26,990      6 (256x64)   107,960        24
swl_top (own)  1          17,000      2 (256x32)   17,000         2
Engine                                             about 125,000  26
=============  =========  ==========  ===========  =============  ======

The plan was 26,000 cells and 8 macros per partition and 15,000 cells of
the top's own, 119,000 cells and 34 macros in all. The counts are
synthesized cells before the scan swap, the placement buffers and the
taps, and placement added about 14% in run R04. The sign-off size check
holds a synthesized netlist to 1.5 times its planned cells, with 52,000
planned for the partition and 30,000 for the top. These are twice the
first estimates, because synthesis settings alone move the count by
half.

4.2 Partition outline
---------------------

The partition outline is one rectangle for all four instances, at 52%
utilization, counted as the area of cells, taps and macros over the core
area. It is set from the synthesis of the frozen RTL (commit 82ad159),
whose scan swap and taps are read off the floorplan of run R12.

::

    A_cells  = 3,807.3 um2                       30,882 cells, synthesis
    A_scan   = 2,473 x 0.0729 = 180.3 um2          scan swap of every flop
    A_macros = 6 x 16.72 x 42.0 = 4,213.4 um2      fakeram_256x64
    A_taps   = 60.3 um2                            floorplan, run R12

    A_core   = (3,807.3 + 180.3 + 4,213.4 + 60.3) / 0.52 = 15,887 um2

The height is set by the macro columns. Two macros of 42.0 um stand one
above the other with a gap of 0.96 um, 84.96 um in all, and 348 rows
(93.96 um) leave a channel of 9 um under the columns for the band of
pins along the south edge. The width follows as 15,887 / 93.96 um,
rounded up to 3,132 sites.

::

    core     169.128 x 93.96 um
    die      171.288 x 96.12 um      core 1.08 um inside the die

The floorplan of run R12 reads 52.0%. The standard cells fill 35% of
the core outside the macros, (3,807.3 + 180.3 + 60.3) / (15,891 -
4,213.4). At the sign-off ceiling of 52,000 cells the same outline would
be at about 68% utilization, which is why the outline follows the
synthesis rather than the ceiling. The plan's first estimate was about
180 x 95 um for four ways.

The routed partition is shown below. Ways 0 and 1 face each other across
the spine at the west edge, and way 2 stands at the east edge with its
pins towards the centre. The hazard slots take most of the centre, the
table work lies in bands around them, and the configuration and lookup
registers lie along the south edge next to the pin band.

.. figure:: pictures/partition.png
   :width: 100%

   Routed partition (generated by ``make picture``). Standard cells are
   coloured by the unit of the registers that they connect to, the table
   macros are grey with their M4 pin edge in yellow, and the ports are
   drawn below the south edge.

The first outline (161.676 x 93.96 um core) was set from the trial
synthesis of 26,990 cells. The arbiter's parallel picks added 13% of
cells, and the floorplan check then read 54.4% against 52 +- 2 points,
so the outline was set again from the frozen RTL.

The six macros stand in three columns of two, bank 0 above bank 1 of one
way. Ways 0 and 1 face each other across a vertical spine 12.96 um wide
at the west edge, way 0 in MY and way 1 in R0. Way 2 stands alone at the
east edge in R0, with its pins towards the centre. The macro pins are on
M4 on one side edge, so each column of the pair turns its pins to the
spine, which holds the address and write-data multiplexers and the hold
buffers of the macro inputs. The input, hash, hazard and insert logic
sits in the centre between the pair and way 2, and the partition's pins
are on its south edge around the centre.

4.3 Top outline
---------------

The top is a 2:1 rectangle. A strip along the west edge holds the
request and result registers, the identity hash, the two map macros,
the distributor, the merge and the control unit. The four partitions
stand east of it in two rows and two columns, all in R0. A channel runs
between the rows and another along the south edge, and a third between
the columns, each c = 9.72 um wide. The core sits 1.08 um inside the die.

The height is set by the partitions, and the 2:1 outline then sets the
width. The strip takes what the two partition columns and the channel
between them leave.

::

    H_top   = 2 x 96.12 + 2 x c + 2 x 1.08, rounded up to rows   = 214.11 um
    W_top   = 2 x H_top                                           = 428.22 um
    W_strip = W_top - 2 x 1.08 - 2 x 171.288 - c                  = 73.76 um
            on whole sites, with a margin of two sites            = 73.602 um

The plan expected a strip of about 45 um. The requirement of a 2:1
outline decides, so the strip is about 73.6 um wide. It holds the top's
own cells and the two maps, 2,310.6 + 688.0 = 2,998.6 um2 at synthesis,
which is 19% of its 15,600 um2, and 30% at the ceiling of 30,000 cells.
The request and result pins are on the west edge. The AXI, scan, clock
and reset pins are on the south edge, nearest the strip.

4.4 Channels
------------

The pins of each partition are on its south edge, so the north row
faces the channel between the rows and the south row faces the channel
along the south edge. Each of these channels carries the buses of the
two partitions of its row east from the strip. The signals of one
partition are counted in the following table.

================================================  ====  ===
Group                                             In    Out
================================================  ====  ===
Lookup (lkp_*)                                    60
Response (rsp_*)                                        7
Configuration (cfg_*, table_busy, gap_request)    37    3
Events (evt_*)                                          13
Reset and scan                                    6     4
Total                                             103   27
================================================  ====  ===

A channel therefore carries 2 x 130 = 260 signals at its west end, or
223 if the two partitions of a row share the configuration bus. A
channel of 9.72 um has 202 tracks on M4 (48 nm pitch) and 151 on M6
(64 nm pitch), 353 together, so the buses take 74% of those tracks
(estimate), with M2 left to the rows of repeaters. The longest route,
from a strip register to the pins of an east partition, is about
400 um. The channel between the columns carries no bus.

4.5 Routing layers
------------------

The partitions route signals on M1 to M6 and the top on M1 to M7, so
the top crosses the partitions on M7 only. M8 and M9 carry power and no
signal.

4.6 Frozen outlines
-------------------

The RTL is frozen at commit 82ad159, and the outlines above are frozen
with it. The partition outline was set once more after the freeze, from
the frozen RTL's synthesis, as described in 4.2. They are given in the
following table.

==========  ===================  ==========  ===================
Level       Die (um)             Area (um2)  Core (um)
==========  ===================  ==========  ===================
swl_part    171.288 x 96.12      16,464      169.128 x 93.96
swl_top     428.22 x 214.11      91,687      426.06 x 211.95
==========  ===================  ==========  ===================

5. Timing budgets
=================

5.1 Ports
---------

Each port budget leaves the time given in the following table for the
block, after the outside delay and the setup uncertainty. The 5% OCV
derate applies to the paths within that time.

==================  ========  ========  =======  ===========  ======
Interface           Clock     Period    Outside  Uncertainty  Inside
==================  ========  ========  =======  ===========  ======
Request, result     core_clk  1000 ps   650 ps   30 ps        320 ps
core_rst_n          core_clk  1000 ps   650 ps   30 ps        320 ps
AXI4-Lite           axi_clk   2000 ps   900 ps   30 ps        1070 ps
axi_rst_n           axi_clk   2000 ps   900 ps   30 ps        1070 ps
Scan (shift mode)   both      10000 ps  4000 ps  30 ps        5970 ps
Partition boundary  core_clk  1000 ps   600 ps   30 ps        370 ps
==================  ========  ========  =======  ===========  ======

The 320 ps at the west pins hold a pin buffer, a short wire and a flop,
so every request and result port goes straight to or from a register
near its pin, and req_ready and res_valid come from registers. The scan
budget is 40% of the shift period on each side.

5.2 Partition boundary
----------------------

Every partition port is registered inside the partition. The partition
is constrained with 600 ps of input and output delay, which leaves it
370 ps between its pins and its registers. The top keeps the other
600 ps for its launching or capturing register and the channel wire,
which is up to about 400 um long. Both figures count from the mean clock
arrival at the registers, so they hold only with the trees balanced as
section 6 describes.

5.3 West port registers
-----------------------

The budgets at the pins count from the mean clock arrival at the
registers (at_mean_arrival in the SDC), and sign-off holds the registers
on port paths within 5% of the period of that mean (50 ps on core_clk,
100 ps on axi_clk). The request, result and
req_ready registers are therefore on the balanced tree with the rest of
the strip, and an early branch for them, which an earlier plan called
for, is not built, because its registers would fall outside that window.
Neighbouring blocks see these ports as timed against a clock that
arrives one insertion delay of the top's tree after the core_clk pin.
That delay is measured on the final layout and stated with the top's
run record for integration.

5.4 Implementation margins
--------------------------

The flow repairs to tighter limits than sign-off holds, so that the
change from placement estimates to extracted wires does not reopen the
paths. The margins are given in the following table.

==========================  =============  ==========================================
Margin                      Value          Reason
==========================  =============  ==========================================
Setup, tree stage           20 ps          R10 lost up to 70 ps from tree to route
Setup, global route, part   18 ps          worst of 200 endpoints routes 22.5 ps
                                           below the corrected estimate (R36)
Setup, global route, top    11 ps          worst endpoint routes 15.7 ps below the
                                           estimate (R24)
Setup, routed database      10 ps          sign-off read 3.5 ps less than the stage
                                           on R18; hold swaps may spend half
Hold, tree stage            0 ps           repaired to its margin at global route
Hold, global route, part    12 ps          worst of 200 endpoints routes 11.3 ps
                                           below the estimate at FF (R36)
Hold, global route, top     10 ps          worst of 400 endpoints routes 7.6 ps
                                           below the estimate at FF (R36), and
                                           sign-off read 3.4 ps over a routed 0.0
                                           (R38); also in the mode stage and the
                                           OVFL ECO
Hold, routed database       5 ps           Vt swaps toward the 5 ps that sign-off
                                           keeps, stopping only below 0 ps
Slew and capacitance        10%            R10 ended 4 pins over the slew limit
Data transition, part       200 ps         fewer cells and more setup than 150 ps
                                           (R38, trials P4 and P5)
Data transition, top        150 ps         library limit 320 ps at SS
Data transition, views      100 ps         edge at every partition data input
==========================  =============  ==========================================

The partition's global-route estimate reads the signal layers' RC from
a fit to the extraction of run R23 (``flow/common/route_rc.tcl``). With
the platform's values it was 10.0 ps optimistic on the mean of the worst
200 endpoints and 12 ps on the SRAM pins, mainly because the extracted C
of M4 and M6 is 11 to 20% above them. The top keeps the platform's
values, since its estimate is pessimistic on the mean. Each level's
flow runs at a pinned thread count (eight for the partition, six for
the top), because another count, or another machine, gives another
routed database.

The data transition target is set in the flow's own constraints and not
in the sign-off modes. In run R12 a NOR2x1 after an SRAM output switched
at 278 ps and cost about 200 ps with the stage after it, and the
inverter after a key register reached 192 ps. Repair sizes for slew
only above its limit, and at 1 GHz a stage that slow is a sizing fault,
so the flow holds every data net to a target at SS. On R12's routed and
extracted partition 2,195 of 36,797 driver pins were above 100 ps at
SS. A target of 100 ps cost the partition 8,541 buffers at global
placement, which drew 3.9 mW of its 13.9 mW of logic power in run R27
(records R34 and R35), so the partition's flow holds 200 ps and the
top's 150 ps. The partition views keep 100 ps as the edge that the top
must give every partition input.

6. Clock trees
==============

The core_clk and axi_clk pins are on the south edge nearest the strip.

The core_clk tree has two branches at the pin. The partition trunk runs
north along the strip to the channel under each row of partitions and
east along that channel, and taps off below each partition clock pin,
where a pin driver drives the pin from the channel. Delay that balances
one partition is placed ahead of its pin driver only. The strip's branch
is a chain of delay buffers at the pin followed by the tree over the
strip's own registers, which a placement fence keeps in the strip. The
partitions' registers (pin latency plus the internal latency of the
view) are balanced to the strip's mean within 12 ps when the tree is
built and within 15 ps on the global routes, where the balance is
measured again, so that they stay within the 30 ps that section 5.2
needs after detailed routing. The clock pins of the two map macros are
hung on the register tree after it is built.

The insertion delays of run R22 after its repair on the routed database
(extracted, flow constraints) are given in the following table.

=============================================  ==============  ==============
Level                                          SS (ps)         FF (ps)
=============================================  ==============  ==============
core_clk pin to the partition clock pins       322.7 to 340.4  193.2 to 220.1
Partition clock pin to its registers (view)    211.1           135.3
core_clk pin to the strip registers, mean      548.4           340.9
Strip register skew                            33.2            23.3
Partition registers against the strip mean     -14.6 to +3.1   -12.4 to +14.5
Map macro clock pins against the strip mean    +2.4, +10.9     +4.5, +12.1
axi_clk pin to its registers, mean             567.7           349.0
=============================================  ==============  ==============

The axi_clk tree is built to the same latency as the core tree at the
registers that cross between the two domains, because the crossings are
timed as synchronous paths in a window of 1000 ps.

The insertion delay of every partition view is recorded with the view.
Each view is written in a session with one corner loaded and from an SDC
without a driving cell, since a view written otherwise carries the slow
corner's clock-to-output or the driver's delay into every arc. The top's
tree is built to the latency of the routed partition's view.

Sign-off holds the clock-pin slew to 60 ps at the typical corner and the
registers on port paths to within 5% of the period or 30 ps of their
mean arrival.

In each partition the tree builder clocks the registers, and the six
table macros hang on a branch of their own. Each way has one buffer
(BUFx16f) in its spine, midway between the clock pins of its two banks,
driven from the input net of the nearest ungated leaf, that is from the
level above the leaves. A macro clocked later gains on its write and
address paths and loses on its read paths by the same amount. Run R12,
whose macros shared the leaves of the registers, gave the slacks in the
following table at SS (mean register arrival 245.4 ps). The balanced
arrival is the one at which the read and write slacks of the macro
would be equal.

==========  =========  ==========  ==========  =========  ==========
Macro       Arrival    Read        Write       Sum        Balanced
(way.bank)  (ps)       slack (ps)  slack (ps)  (ps)       arrival
==========  =========  ==========  ==========  =========  ==========
0.0         +42.8      -3.8        -22.9       -26.7      +52.4
0.1         +42.6      +7.4        -7.8        -0.4       +50.2
1.0         +40.8      -26.1       -17.2       -43.3      +36.4
1.1         +15.9      +5.1        -13.5       -8.4       +25.2
2.0         +22.2      +5.4        -23.3       -17.9      +36.6
2.1         +14.3      +29.0       -9.7        +19.3      +33.6
==========  =========  ==========  ==========  =========  ==========

Arrivals are given against the mean register arrival. The sum is what
no clock shift can change, and it was negative on five of the six
macros, so those misses lay in the logic on both sides. The balanced
arrivals lie 25 to 52 ps after the register mean. The macro clock pins
are therefore built to arrive 20 to 50 ps after the mean register
arrival at SS, which one buffer below the level above the leaves gives
(35 ps at placement estimates on R12's tree). Leaving the leaves also
takes 75 fF of macro clock pins off the leaf whose registers read
63.2 ps of slew at TT in R12. The read paths gain from the data
transition target of section 5.4 once the slow stage after each macro
output is sized, and the balance then moves later still.

7. Power grid and IR drop
=========================

Supply enters from the broker's bump array over the whole block, at a
pitch of 50 um with VDD and VSS alternating. As an integration
assumption each bump pad is taken as a 20 um square, and each bump is
modelled as source points on the M9 straps under its pad. Over
428 x 214 um the array holds about 8 x 4 = 32 bump sites, 16 per rail
(estimate, since the alignment follows the broker's bump map).

The top grid has M9 and M8 straps aligned to the bumps, and M7 straps
down to the partitions' supply pins and to its own rows. The partition
grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry its
supply pins, with straps over every macro to reach the macros' M4 supply
pins.

The IR limit is shared between the levels as shown below.

::

    limit at 1.25 x peak power       3.0 %
    limit at peak power              3.0 / 1.25 = 2.4 %
    top, bumps to partition pins     1.9 %
    partition, pins to cells         0.5 %

Static drop is proportional to current, so the limit of 3% at 1.25
times peak power is checked as 2.4% at peak power. The drops of the two
levels add, so sign-off holds the top to 1.9% and each partition to 0.5%
at the power of the workload's peak window, from FIGURE peak_start_ns
to FIGURE peak_end_ns. A project script reports the drop at 1.25 times
that power for every partition instance and for the top, and their sum
per rail, which must not exceed 3%.

The SRAMs are charged 3.5 mW per 256x64 macro and 2.0 mW per 256x32
macro at 1.0 GHz (estimates). The six macros of a partition draw 21 mW,
1.4 W/mm2 over its core of 15,190 um2, and the 26 macros of the engine
draw 4 x 21 + 2 x 2.0 = 88 mW. The kit's SRAM Liberty files already
charge about 2.7 mW of clock-pin energy per macro, so the flow and
sign-off read run-time copies without internal power, made by a
committed script, and the macro power is counted once.

With one source point per bump, a grid of this kit at about 1.6 W/mm2
has been seen to drop about 2.7%, well above the top's share. The pads
are therefore modelled as above and M8 and M9 are widened. A grid-only
IR trial of the top (run R05, ``make top-ir-trial``) was made on the
floorplan of four ways before any cell was placed, with the estimated
loads given in the following table, at the 0.7 V of the typical corner.

============================  ==================================
Load                          Power
============================  ==================================
Each partition                68 mW, its macros and logic
Each map macro                2 mW
Top logic                     25 mW, spread evenly over its rows
Total                         301 mW
============================  ==================================

With M9 straps of 2.0 um at a pitch of 6 um and the bump points on a
checkerboard, the worst drop was 1.83% on VSS and 1.78% on VDD, within
the top's share of 1.9%, so the split between the levels stands. These
figures are estimates. The drop at the power of the routed database is
checked at sign-off.
8. Test
=======

8.1 Clock gating
----------------

Clock gates are ICG cells behind the ``swl_clock_gate`` wrapper, used
on wide register banks that load rarely, such as the hazard slot
storage, the seeds and the counters. Their test enable is scan_en, so
every gated register shifts in shift mode, while in capture the gates
follow their functional enables. The gated branches are balanced with
the rest of the tree.

8.2 Scan
--------

Every flop is on a scan chain. After synthesis a script swaps each flop
for the SDFH scan flop of the same drive, with its scan enable on
scan_en. After global placement a second script stitches the chains by
location and balances their lengths. SDFH has an inverted output only,
so each chain inverts at every flop. A lockup latch is placed wherever a
chain changes clock, which happens between the axi_clk and core_clk
registers of a top segment.

The partition has four chains, on scan_in[3:0] and scan_out[3:0]. The
top has eight chains at its pins, each made of one top segment and two
chains of one partition in series, as given in the following table.

==========  ==========  ================
Top chain   Partition   Partition chains
==========  ==========  ================
0           u_part0     0, 1
1           u_part0     2, 3
2           u_part1     0, 1
3           u_part1     2, 3
4           u_part2     0, 1
5           u_part2     2, 3
6           u_part3     0, 1
7           u_part3     2, 3
==========  ==========  ================

The top's flow gives every path from scan_en ten cycles of the
capturing clock, so scan_en must change at least 10 ns from every
core_clk capture edge and 20 ns from every axi_clk capture edge, before
and after it. The scan shift simulation loads every chain at 100 MHz,
gives two capture pulses at 1.0 GHz, changing scan_en 20 ns before and
after them, and unloads the chains. Its bench fails the run when scan_en
comes closer to a capture edge.

9. Verification
===============

9.1 Reference model and testbench
---------------------------------

A Python reference model (``model/swl_model.py``) implements the
Ishim-SWL interface specification, with the hashes bit for bit, and
generates the test inputs in ``tests/cases``. The self-checking
testbench of ``swl_top`` is written from the specification by an
engineer other than the author of the RTL. Its scoreboard accepts the
alternatives that the interface specification allows (a lookup racing
a drop, a delete or an age-out, a counter read during increments) and
no others. The partitions are tested where they stand, in the top's
bench. The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - basic
     - Lookups, first-sight inserts, probes, other opcodes, every field
       of the result word
   * - repeat
     - A key repeated 1 to 12 cycles behind its own insert during
       displacement, and a lookup of each displaced entry during its step
   * - displace
     - Displacement, drop after eight displacements, refusal with every
       slot busy, a CLEAR started right after run falls while walks are
       active, six full walks under one identity sent every cycle
       (section 9.1.3)
   * - delete
     - Hits and deletes on entries being displaced, a delete against an
       insert in flight and against a walk, one identity sent every
       cycle while a delete and an age sweep wait
   * - age
     - Age sweep, age limit and refresh, two sweeps at the peak load
       (section 9.1.2)
   * - rate
     - Rate changes, a second RATE write inside a rebuild and inside the
       pending swap, the admit bit of every bucket after the swap
   * - axi
     - Register access, every error of the interface specification's
       section 7.3, a seed write while running, counters
   * - backpressure
     - Random res_ready, order and no loss
   * - core_reset
     - Core reset alone in mid-traffic, no request taken in the first
       cycle after it nor before run is set, an AXI access in the first
       cycle after the sweep
   * - axi_reset
     - AXI reset alone in each cycle of a register transfer while a
       delete waits under traffic to one partition, the first access
       after it
   * - both_resets
     - Both resets at their minimum length, alone and together, from a
       random start state
   * - workload
     - The table filled, then back-to-back first-sight identities with
       full displacement while map rebuilds run without a break, which
       is the peak window (section 9.1.1)

The workload run prints the figures in the following table. The first
two are held by the sign-off goals.

==================  =======================================================
FIGURE              Meaning
==================  =======================================================
requests_per_cycle  Accepted requests over cycles, from the first to the
                    last accepted request, at least 1.0
latency_cycles      Request pin to result pin without contention, at most
                    16, and LATENCY by section 2.4
peak_start_ns       Start of the peak window
peak_end_ns         End of the peak window
refused_inserts     First-sight keys refused in the peak window
==================  =======================================================

Every run passes from zeroed and from random initial state
(``+verilator+rand+reset+0`` and ``+verilator+rand+reset+2``), and the
twelve runs take about 8 s together. A hit in way 7 marks an entry that
a walk still carries. The scoreboard fails such a hit when it comes more
than 6,000 cycles after the last insert of its partition, and fails any
in the probe of every identity that ends a run at rest. Under one
identity sent every cycle, each walk access to a bank that the identity
reads waits for its own gap bubble, and eight full walks were seen to
hold their slots for about 2,000 cycles, so the limit leaves a wide
margin.

9.1.1 Peak window
~~~~~~~~~~~~~~~~~

A RATE write restarts the rebuild of the shadow map, which takes 256
cycles (Ishim-SWL interface specification, section 7.4). The workload
run therefore writes RATE three times, each write 200 cycles after the
address of the previous one was taken, so that the shadow map is
written without a break from the response of the first write until the
rebuild of the last one ends. The peak window covers exactly that time,
from the first write's response (peak_start_ns) to 256 cycles after the
last write's address (peak_end_ns). The run fails when two writes are
256 cycles or more apart, and it reads STATUS before each later write
and fails unless the rebuild is still busy.

The writes were taken 218 cycles apart, and the workload run printed
the figures in the following table. Those of commit 1f77dab, whose
writes were also less than a rebuild apart but were not checked, are
given in section 2.5.

==================  ========  ==========================================
FIGURE              Value     Note
==================  ========  ==========================================
requests_per_cycle  1.0000
latency_cycles      12
peak_start_ns       7468.5
peak_end_ns         8154.5    686 cycles after peak_start_ns
refused_inserts     50        7.3% of about 686 first-sight keys
==================  ========  ==========================================

9.1.2 Ageing at the peak load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry that a walk moves during an AGE sweep is aged once for each
word in which the sweep finds it, so it may be aged any number of times
or not at all (Ishim-SWL interface specification, section 6.4). Every
other entry must be aged exactly once, and no entry may be lost except
by a drop, a delete or an age removal, each of which is counted.

The age run clears and fills the table and then runs three AGE sweeps
while back-to-back first-sight identities are sent, which is the peak
load. Partitions 1 to 3 receive them as LOOKUPs, so their inserts walk
through a full table. Partition 0 receives them as probes, which miss
and insert nothing, so its entries never move. After each sweep every
identity of partitions 1 to 3 is probed, and the entries found must
equal the inserts less the drops, age removals and deletes that the
counters report. The scoreboard lets each entry of a partition that took
inserts during a sweep be aged any number of times, and holds partition
0 to one ageing for each sweep. A last sweep at rest with limit 3 must
remove every entry of partition 0, which then has age 3. The sweeps gave
the results in the following table.

=====  =====  ======  ================================  ===========
Sweep  Limit  Cycles  Entries removed, partitions 1-3   Partition 0
=====  =====  ======  ================================  ===========
1      1      10,596  243, 228, 234                     0
2      63     10,680  0, 0, 0                           0
3      63     10,740  0, 0, 0                           0
=====  =====  ======  ================================  ===========

With limit 1 an entry of age zero is removed only when the sweep finds
it a second time, so the removals in partitions 1 to 3 are entries that
walks carried ahead of the sweep.

The later sweeps are there for a race that the sweep's claim prevents. A
walk that read a word in the cycle in which the sweep checks it would
write its own entry there, and the sweep would then write the aged
victim back over it, so the walk's entry would be lost and the victim
would exist twice. With limit 1 the sweep may remove the victim instead
and count the removal, and a later drop of one copy is counted too, so
such a count can come out even. A sweep with limit 63 removes nothing
and the probe follows it at once, so its count shows the loss unless a
later drop hides it. With the claim removed, this race came about three
times a sweep in a partition at this load, and the run failed with 5 of
6 bench seeds. The check depends on the traffic that the seed gives, so
it is a statistical test and not a directed one.

9.1.3 Walks under one identity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator writes ``tests/cases/chains_starve.hex``: the setup of six
full walks in partition 3 that share no word, and a stored identity
whose searches read bank 0 of way 0 and one bank of each other way. The
first five walks never touch those banks. The sixth meets them first in
bank 0 of way 0, where its read waits while the identity is searched
every cycle. After a core reset the displace run inserts the setup,
starts the six walks back to back, which take hazard slots 0 to 5 as the
first free slots, and then sends the identity every cycle for 6,400
cycles. Only a gap request for bank 0 of way 0, and the bubble that
answers it, lets the sixth walk go on. Probes of every stored identity
that reads the same bank of way 0 follow, so the bank stays busy, and
the table model judges the position that each probe returns. An entry
still carried at that time fails the run.

9.1.4 Mutants
~~~~~~~~~~~~~

The sign-off mutant check (``signoff run signoff/swl_top.toml --only
lock,design,bench,coverage,mutants``) of this bench gave the results in
the following table, with 99.4% of lines and 98.5% of branches covered.

=============  =========  =======  =====================
Draw           Caught     Needed   Survivors
=============  =========  =======  =====================
All modules    28 of 30   26       0, 1
Control logic  16 of 20   14       94, 106, 107, 109
=============  =========  =======  =====================

Three mutants that the earlier bench let survive are caught by the runs
in the following table.

======  ==========================================  ========  ==============================
Mutant  Change                                      Run       Seen as
======  ==========================================  ========  ==============================
13      The sweep claims its word only while it     age       Count after the sweep with
        writes, not while it checks the word read             limit 63 (section 9.1.2)
98      A read of slot 5 in bank 0 of way 0 of      displace  Entry still carried after the
        ``u_part3`` is not counted for a gap                  stream (section 9.1.3)
102     A walk of slot 6 of ``u_part1`` goes from   workload  Hit in way 7 in the probe at
        way 2 to a way that does not exist                    rest that ends the run
======  ==========================================  ========  ==============================

The survivors are listed in the following table. Five of them cannot
change what the pins see, and mutant 107 changes only the order of table
work, which the interface specification leaves free, so no test from
the pins can kill them. The design is not changed to remove them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Reason
   * - 0
     - A carried entry that a delete kills in the cycle of its direct
       write is still written as valid (``swl_part_slot``)
     - The kill comes from a delete in its compare cycle, whose search
       read the key's word in every way at the edge before. The walk's
       write cycle follows the read of the same word, and a table read
       never gets the bank that the search uses at that edge, so the two
       cannot meet.
   * - 1
     - The refresh queue takes entries while a clear is pending or
       running
     - A refresh needs a table hit. Searches miss while the clear runs,
       and while it is pending no request is in flight, because the top
       starts a CLEAR only with the run bit at 0 and holds req_ready low
       after a core reset until the clear has ended.
   * - 94
     - The gap hold-off counter resets to 4 instead of 0
     - The counter is back at 0 four cycles after the reset ends. A gap
       request needs a wait counter at 63, and those counters restart at
       the reset and count only cycles with a search read, which the
       256-cycle clear after every reset holds off.
   * - 106
     - The control unit's quiet counters are not reset by core_rst_n
     - The partitions reset cfg_busy high and keep it high through the
       clear after every core reset, which clears the counters, and no
       command can end before that clear has ended.
   * - 107
     - Bit 1 of the wait counter of way 0 in ``u_part2`` stuck at 1, so
       the pointed port turns urgent after 8 cycles instead of 16
     - Urgency only stops walk steps into the way until the pointed port
       is served. It changes the order and timing of table work, which
       the interface specification leaves free within its bounded waits,
       and no outcome at the pins depends on it.
   * - 109
     - The clear starts while a delete is in the compare stage
     - A CLEAR is refused while a command is busy, and a DELETE stays
       busy until cfg_busy of its partition has been low for 16 cycles,
       which it is not while the delete is in any stage. A core reset
       drops every delete before its own clear.

The top's check in run R13's sign-off, on the frozen RTL, and the same
check on the bench of this change on top of commit 4183690 both gave
the results in the following table, with 99.5% of lines and 98.3% of
branches covered. Its draw is numbered differently from the one above.
By their descriptions, mutants 0, 2, 94, 106 and 109 here are mutants 0,
1, 94, 106 and 107 above, and mutants 25, 29 and 91 have not yet been
analysed.

=============  =========  =======  =====================
Draw           Caught     Needed   Survivors
=============  =========  =======  =====================
All modules    26 of 30   26       0, 2, 25, 29
Control logic  16 of 20   14       91, 94, 106, 109
=============  =========  =======  =====================

The partition's own sign-off run draws its mutants from the partition
RTL alone. With the bench of commit 7656780 it gave the results in the
following table (run R12).

=============  =========  =======  =====================
Draw           Caught     Needed   Survivors
=============  =========  =======  =====================
All modules    26 of 30   26       12, 15, 22, 24
Control logic  17 of 20   14       101, 102, 106
=============  =========  =======  =====================

Four of these were caught by tests written for them, each seen to fail
on its mutant applied to a copy of the RTL. Mutant 28 (the free slot of
an insert never found) is caught in run basic, since the model keeps
only the victim-way rule of section 2.3.3. Mutant 27 (a walk step that
ignores the claim of its own way) is caught in run repeat, which probes
the entry a walk writes at the first cycle that the pipeline of
sections 2.3.1 and 2.3.3 allows. Mutants 17 and 29 (gap requests of
lower slots) are caught in run displace, which now blocks a walk in each
of slots 0 to 5.

Each of the seven survivors was applied by hand to a copy of the RTL,
one patch each in ``tests/cases/mutants``, and each was answered by a
test or a proof where one could be found. ``make mutant-tests`` runs
every new test on the design and on its mutant, and
``make mutant-tests-bad`` sees that check fail on mutant 101, which no
run can see. ``make mutant-survivors`` makes every run on mutants 15,
22 and 24 and fails if one of them is caught, and
``make mutant-survivors-bad`` sees it fail on mutant 102.
``make mutant-proofs`` runs the proofs, and ``make mutant-proof-bad``
sees each proof refuse a bad case. A proof is
made by Yosys and ABC's dprove on a miter of one unit, from a start of
all zeros and under any inputs, and an undecided result counts as a
failure. A unit that is unchanged at its own ports leaves the
partition's ports unchanged. The outcome for each survivor is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - Change
     - Answer
     - Result
   * - 101
     - Bit 2 of relookup_count_q inverted where it is read
       (``swl_part_arbiter``)
     - Proof. The count then passes through each group of eight values
       in another order, but reaches the value read as 63 after exactly
       63 blocked cycles and stays there, as the design's does, and
       nothing else reads it. The arbiter and its mutant are compared on
       every output in every cycle.
     - Equal at the arbiter's ports (dprove, 4 s)
   * - 12
     - The clock of slot 6's written_q inverted at its clock gate, so
       the register loads at the falling edge inside the cycle in which
       the design loads it at the next rising edge
     - Proof and argument. The load comes only in a cycle in which the
       slot reads (load_written), and in that cycle written_q is seen
       only through write_match, which needs a pending write, through
       write_admit, which ``swl_part_hazard`` takes only together with
       write_match, and through write_data, which then selects the
       carried entry. The proof covers slot 6 with the arbiter that
       grants it, on both clock edges, and shows that a reading slot
       never holds a pending write. At the next rising edge both
       registers hold the same entry. With scan_en at 1 the mutant
       differs, and sign-off holds scan_en at 0.
     - Property proved (dprove, under 1 s). The direct miter of the
       slot, the mutant and the arbiter on both edges is undecided, by
       dprove (``make mutant-proof-12-direct``) and by ABC's pdr alone
       within 20 minutes (``make mutant-proof-12-engine``)
   * - 102
     - Read requests of one port for bank 0 of way 1 left out of that
       macro's gap count. The draw does not name the port.
     - Tests in run displace from the bounded wait of the interface
       specification, section 6.5. Eight walks are blocked in bank 0 of
       way 1 under one identity sent every cycle, the last in each
       hazard slot in turn (``tests/cases/chains_block_w1_b0.hex``).
       Then an identity of age 1 stored in that bank is sent every
       cycle, and a gap bubble must follow within 150 cycles for its
       refresh. Last, an entry of that bank is deleted behind the same
       searches, within 2,000 cycles.
     - Applied for each port alone, ports 0, 2 and 4 to 11 fail run
       displace and port 1 fails run delete. Port 3, the placement read,
       passes. Its request lasts the one cycle before the new slot asks
       in its place, so its count only starts a cycle later.
   * - 106
     - The refresh queue's duplicate check never matches on one entry
       (``swl_part_refresh``)
     - Test in run age from section 2.3.5. In four rounds, eight hits on
       one word and then single hits on three more words of the same
       partition, all of age 1 and in bank 0 of way 0, so that the
       burst's searches hold the queue's head. The queue holds each word
       once and never fills, so all four must be refreshed, and an AGE
       with limit 1 then removes none of them. Spaced single hits ahead
       of later rounds put the burst's word in each queue entry in turn.
     - Applied to each entry alone, run age fails with an identity lost
       in every partition
   * - 24
     - Read requests of port 9 (hazard slot 5) for bank 1 of any way
       counted in the gap count of bank 1 of way 2
     - None. Its gap bubbles come earlier than the design's, which the
       interface specification allows (tables below)
     - Survives. Passes every run (``make mutant-survivors``)
   * - 15
     - The wrap-around term of port 8 (hazard slot 4) inverted in the
       pick that moves the priority pointer of way 1
     - Bounded wait of the interface specification, section 6.5. The
       arbiter alone serves reads that each port holds until granted,
       with walk steps free to ask for the fast path of any way in every
       cycle and no search, write or claim. The pointer of every way must
       name a port, stay on a waiting port until it is granted, then move
       on without passing a waiting port, and rest at most 16 cycles on
       one port (``tb/proof/arbiter_pointer_check.sv``). While a port
       waits, the pointer never passes it, so it rests on at most 12
       ports for at most 17 cycles each, and a read waits at most 204
       cycles, within the 240 cycles that
       ``tb/proof/arbiter_wait_check.sv`` checks
     - Caught by proof. pdr proves the pointer rules on the design, and
       the mutant's pointer of way 1 passes a waiting port
       (counterexample in frame 3). The mutant's read waits 240 cycles in
       the wait check (counterexample in frame 254) (``make
       mutant-proof-15-pointer``, ``make mutant-proof-15-wait``). Passes
       every bench run
   * - 22
     - The wrap-around term of port 5 (hazard slot 1) never true in the
       pick that moves the priority pointer of way 2
     - None. Waiting ports of way 2 are served in another order, which
       the interface specification leaves free (tables below)
     - Survives. Passes every run

With these tests the partition's mutant check (``signoff run
signoff/swl_part.toml --only lock,design,bench,coverage,mutants``, on
two cores) gave the results in the following table, on the bench of
this change on top of commit 4183690, with the RTL of commit 82ad159.
Its bench and coverage checks passed, with 99.1% of lines and 97.1%
of branches covered.

=============  =========  =======  =====================
Draw           Caught     Needed   Survivors
=============  =========  =======  =====================
All modules    26 of 30   26       12, 15, 22, 24
Control logic  19 of 20   14       101
=============  =========  =======  =====================

Mutants 102 and 106 are now caught, in runs displace and age. Mutants
12 and 101 still count as survivors in the check, which does not read
the proofs above that answer them. Mutants 15, 22 and 24 remain. The
check took 486 s for the mutants and about 205 s each for the bench and
coverage. A first run of the same check, before the rounds of the age
test were added, still let mutant 106 survive, because the burst's word
then always took the same queue entry. The partition's check in run
R18's sign-off (commit fbbaad6) gave the same table, and so did the same
check on the patches and survivor targets below, which leave the bench
as it was (bench and coverage passed, 99.1% of lines and 97.1% of
branches, 478 s for the mutants).

The draw names the port and the way of mutants 15, 22 and 24 only
through the wires of its netlist, which were traced back to the RTL.
Mutant 15 sits in the pointer pick of way 1 at port 8, mutant 22 in that
of way 2 at port 5, and mutant 24 adds the reads of port 9 to the gap
count of bank 1 of way 2. The patches apply each change there alone. To
find what each changes at the partition's pins, the bench was built on
the draw's netlist of run R18's sign-off, with a copy of the bench that
prints the outputs of the four partitions in every cycle, and each run
was made with the mutant and without it (seed 1, random initial state).
The first differences are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Mutant
     - Run
     - Change at the partition's pins
   * - 15
     - workload
     - From edge 6609 the drops of ``u_part3`` (evt_overflow) come in
       other cycles, and from edge 6726 inserts are refused in other
       cycles. The peak window has 49 refusals against 47
   * - 15
     - age
     - The first sweep at the peak load takes 10,548 cycles against
       10,704 and removes 224, 242 and 229 entries in partitions 1 to 3
       against 239, 239 and 231
   * - 22
     - displace
     - Eight gap requests of ``u_part3`` under one identity sent every
       cycle come two cycles earlier (the first at edge 9651 against
       9653), with the same number of pulses in the run
   * - 22
     - workload, age
     - 44 refusals in the peak window. The first sweep at the peak load
       takes 10,656 cycles and removes 248, 249 and 242 entries
   * - 24
     - displace, delete, age, workload
     - None
   * - 24
     - directed
     - Two walks, in hazard slots 5 and 6 of ``u_part3``, wait in bank
       1 of way 0 under one identity sent every cycle, whose searches
       read bank 1 of ways 0 and 2. gap_request rises at edges 1345,
       1363, 1379 and 1453 against 1345, 1419, 1493 and 1567. The
       bubbles that answer them, a cycle without rsp_valid 12 cycles
       after each pulse, move with them, and table_busy falls at edge
       1465 against 1579. No other output changes

The directed run took its walks from a plan made like
``tests/cases/chains_block_w1_b0.hex``, with the blocked bank moved to
bank 1 of way 0, and ran on the same probing copy of the bench. The
patched RTL gave the same gap requests. Neither the plan nor the
probing copy is kept, because the bench itself cannot see inside the
top.

The three mutants act in these ways.

* Mutant 15 changes where the pointer of way 1 goes when it wraps while
  slot 4 waits in that way. With slot 4 the lowest waiting port, the
  pointer goes to port 0 and reaches slot 4 a cycle later. With a lower
  port l also waiting, it goes to port l with bit 3 set. That is slot 4
  for the delete engine, slots 5 to 7 for ports 1 to 3, and no port at all for
  slots 0 to 3. A pointer on a port that does not wait is picked again
  in the next cycle, and each time it wraps while both ports wait it
  lands on the same value, so neither becomes the pointed port and the
  urgent rule of section 2.3.2 does not stop walk steps for them. They
  are still served in pick order whenever the read port of the way is
  free.
* Mutant 22 sends the pointer of way 2 to port 0 where it should wrap to
  slot 1. Slot 1 becomes the pointed port one cycle later, or after the
  delete engine if that waits in the same way.
* Mutant 24 lets the count of bank 1 of way 2 run while slot 5 waits to
  read bank 1 of way 0 or way 1 and a search takes bank 1 of way 2. The
  count is cleared only by a table-work grant in that macro or by a
  cycle with nothing to count. When a bubble goes to another access of
  slot 5's macro, the design counts 64 cycles again from that grant,
  while the mutant's count stays full and the next pulse follows the
  hold-off of 16 cycles. In every case that was found, slot 5 waits that
  long only behind searches of its own macro, or behind its own pending
  write that such searches hold off.

The rules of the interface specification that a change in the order of
table work or in the timing of gap bubbles could break are given in the
following table, by their sections of the Ishim-SWL interface
specification, with the reason that each still holds on the three
mutants. Figures with a mutant come from the runs of the tables above,
and the waits from the patched RTL in run age, with a probing copy of
the bench that counts, for every way, the cycles in which a port asks
for it without a break. The patched RTL of mutant 15 differs from the
draw's netlist only where the pointer names no port, whose out-of-range
read the netlist takes as unknown, and its first sweep at the peak load
took 10,596 cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Rule
     - Why it holds
   * - Latency, PART_LATENCY and LATENCY (sections 3.2 and 4.3)
     - Searches read the macros first, and no mutant touches the search,
       compare or response path
   * - One request a cycle, bubbles only for deletes and table work
       (section 4.3)
     - Mutants 15 and 22 leave the gap counts as they are. In every
       case that was found, mutant 24 raises gap_request only for an
       access that has waited at least 64 cycles for its macro, counted
       from the start of its wait, and at most once every 16 cycles,
       which section 6.5 allows. That section does not start the 64
       cycles again when another access of the same macro is served. Run workload gives 1.0000 requests a cycle and
       no gap request in the peak window with each mutant
   * - Bounded wait behind lookups (section 6.5)
     - The gap counts of mutants 15 and 22 are the design's, and
       mutant 24 only adds counts, so every access that lookups hold off
       still gets a bubble after 64 cycles
   * - Order of table work
     - Free. Section 6.5 bounds the wait and sets no order. At the peak
       load (run age) the longest continuous request of one port for way
       1 is 36 cycles with mutant 15 against 31, and the pointer of way 1
       rests off every waiting port for up to 24 cycles against 7
   * - Refusals (section 4.1)
     - No limit. 49 and 44 against 47 in the peak window, within the
       spread of the earlier workload runs (50 and 54)
   * - Outcomes on one key (sections 6.2 to 6.4)
     - The claims, the hazard buffer and the result-stage bypass are the
       design's. Every run's scoreboard, which accepts only the
       alternatives of the interface specification, passes on all three
       mutants (``make mutant-survivors``)

Mutants 22 and 24 therefore stay listed as survivors. Mutant 15 passes
every run but is caught by the proof of the pointer rules (``make
mutant-proof-15-pointer``, part of ``make mutant-proofs``), because under
it the pointer of way 1 passes a waiting port, so a stream of walk steps
into way 1 can hold that port's read off without limit. A slot steps
into one way at most once in three steps, so such a stream needs most of
the other seven slots walking in step, and no run from the pins has shown
it. The same pointer rules hold on mutant 22, which only spends a cycle
on a port that does not wait. k-induction on z3 (sby, depth 24) left the
design's pointer rules undecided after 900 s, so the pass rests on pdr
and on dprove, which finds them 1-inductive.

9.2 Table pipeline model
------------------------

The table pipeline is model-checked in Murphi (``model/murphi/table.m``),
cycle by cycle, at the smallest size where requests collide. One rule
firing is one rising edge of core_clk. The model holds the way hash
register, the search and result registers, the hazard slots, the delete,
refresh and sweep engines, the clear, the pointer arbitration with its
urgent rule, the two-edge walk step, the gap counters and the bubble that
the top owes. Its sizes against the design are given in the following
table.

====================================  ================  ================
Item                                  Model             Design
====================================  ================  ================
Ways, banks, rows                     2, 2, 1           3, 2, 256
Hazard slots                          2                 8
Keys                                  3                 2^56
Displacements before the drop         2                 8
Ages                                  0 and 1           0 to 63
Refresh queue                         1 entry           4 entries
Urgent wait of a pointed port         4 cycles          16 cycles
Gap wait, holdoff, bubble delay       1 cycle each      64, 16, 12 cycles
====================================  ================  ================

A key's index in a way is its bank alone. The hashes are a fixed table of
banks, chosen so that keys 1 and 2 share both candidates and key 3
shares way 1 with them, so that walks run into each other and a key can
be dropped. Each key has its own bucket-map bit, so a hit that returns
another entry's decision is seen.

The properties in the following table are checked in every state and at
every edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - Each live key has exactly one copy (a table word, a carried entry
       or a pending write), and none after it was dropped, deleted, aged
       out or cleared. A table word under a pending write counts as the
       victim that the slot already carries
   * - Data
     - Every copy and every hit carry the admit bit that the key was
       inserted with
   * - Order
     - A search misses only a key that is not live, a key repeated
       behind its own insert hits it, and no key is inserted twice
   * - Deletes
     - When a delete ends, no copy of its key is left
   * - Clear
     - A clear runs only while no table work is active
   * - Bounded waits
     - The pointed port of a way is served, and a repeated delete search
       gets its cycle, within 12 cycles

The model of commit 1f77dab gives the results in the following table.

=================================  ==========================================
Item                               Result
=================================  ==========================================
States explored                    645,919
Rule firings                       2,341,866
Run time                           30 s on four threads, 129 s on one
Properties that failed             None
Longest wait of a pointed port     10 cycles (a bound of 10 fails, 11 passes)
=================================  ==========================================

Weakened copies of the model, each without one rule of the design, fail
with the shortest sequences in the following table. A sequence gives the
content of the way hash register at each edge, and "-" is an empty cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Rule removed
     - Sequence
     - Failure
   * - Result-stage bypass
     - LOOKUP K1, LOOKUP K1
     - The second lookup misses and K1 is inserted twice
   * - Claims
     - LOOKUP K1, LOOKUP K3, AGE, LOOKUP K1, -, -, -
     - The sweep reads a word before the placement of K1 is written and
       writes the old word back over it, so K1 is lost
   * - Repeated delete search
     - LOOKUP K1, LOOKUP K2, -, -, DELETE K1
     - K2's walk moves K1 between the delete's match and its claim, and
       K1 survives the delete
   * - Kill of a carried entry
     - LOOKUP K1, -, DELETE K1
     - K1 is written after the delete has ended
   * - Cancel of the result-stage insert
     - LOOKUP K1, DELETE K1
     - K1 is inserted after the delete has ended
   * - Wait of the clear
     - AGE, CLEAR
     - The clear starts while the sweep runs
   * - Gap request
     - AGE, then LOOKUP K1 every cycle
     - The sweep starves
   * - Bubble kept free of deletes
     - LOOKUP K1, -, LOOKUP K1, LOOKUP K1, then LOOKUP K1 and DELETE K2
       alternating
     - The deletes take the bubbles and a table access starves

Three faults were found while the design was written, and are fixed in
it. A walk step that reserved the read port of its next way starved a
sweep read in that way under a stream of walks, so a step now takes the
port only when it can use it, and stops when the pointed port is urgent.
Fixed priority of the engines over the hazard slots, with a gap counter
that any access reset, let other accesses take every bubble from a
waiting sweep, so the waiting port now keeps its turn. A delete in the
gap bubble starved the sweep, so the top keeps the bubble free of
deletes.

The model leaves out probes and lkp_op 3, the seeds and the way hash,
the rows, the full clear and sweep lengths, the four refresh entries and
the duplicate check of the refresh queue. It also leaves out commands in
the same cycle as a request, a delete or AGE while another command runs,
and requests while a clear is pending or running, all of which the top
rules out. The response and event outputs, the input and output
registers, four-state values and starvation that needs more than two
walks at once are not modelled, nor are the one-cycle wait of the
refresh head and the late count of evt_overflow. The input register is a
pure delay ahead of the way hash register and is left out.

Deadlock detection is off, because the clock rule is enabled in every
state. Deadlock and starvation are caught by the bounded-wait checks.
The model is run as follows.

::

    rumur --threads 4 --deadlock-detection off -o table.c model/murphi/table.m
    cc -O2 -mcx16 -o table table.c -lpthread
    ./table

9.3 Register handshake model
----------------------------

``model/murphi/handshake.m`` models the four-phase request and
acknowledge messages between the AXI side and the core side. Each rule
is one core_clk edge, and every other edge is also an axi_clk edge. Each
reset has its capture and tree registers, can start at any time and
lasts at least 16 core or 8 AXI cycles, and the 256-cycle sweep after a
core reset is included. The core side may take 1 to 7 cycles for an
access, where the RTL takes 2, so the checks hold for every core latency
within the acknowledge bound. The checks are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Fails when
   * - Unexpected message
     - The acknowledge rises while the slave is idle or responding, the
       request rises while the core is busy, or a request is held over
       from an earlier access
   * - Stale acknowledge
     - An acknowledge carries the id of another access
   * - Effects
     - An access takes effect more than once
   * - Bounds
     - The acknowledge comes later than 8 core cycles after the request,
       the request takes more than 10 cycles to complete, or the
       acknowledge stays high more than 4 cycles after the request falls
   * - Reset
     - An address is taken while the core is in reset or sweeping
   * - Deadlock
     - No rule can fire

The model leaves out data values, address decode, error codes and the
separate AXI channels. Its results are given in the following table.

=================================  ==========================================
Item                               Result
=================================  ==========================================
States explored                    582,965
Rule firings                       1,030,651
Run time                           3 s on three threads, 7 s on one
Properties that failed             None
=================================  ==========================================

Weakened copies gave the counterexamples in the following table. Each
became a test of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Failure
     - Test
   * - AXI ready register not gated by the core_rst_n pin
     - An address is taken at the AXI edge after core_rst_n is first
       sampled low. Fixed in the RTL
     - An access offered in the cycle in which core_rst_n falls
   * - axi_rst_n of 2 or 3 AXI cycles
     - The late acknowledge rises while the slave is idle. The shortest
       AXI reset that passes for a 7-cycle core side is 4 AXI cycles
     - An AXI reset one cycle after a write is taken, then an access in
       the first cycle after it
   * - core_rst_n of 2 cycles
     - The core leaves reset and sees the request fall while idle
     - A core reset of minimum length in each cycle of an access

Both models run outside CI, with rumur and its C output compiled at -O2
with -mcx16.

9.4 Project checks
------------------

The checks that the sign-off command does not make are covered by the
project scripts listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Scan shift simulation
     - A pattern is flushed through every chain at both levels before and
       after a capture, and scan_en keeps its distance from every capture
       edge (section 8.2)
   * - Four-state reset simulation
     - In Icarus, from every register unknown, no control output
       (req_ready, res_valid, the AXI ready and valid outputs) is unknown
       after the minimum resets (``scripts/reset_x_sim.sh``)
   * - Flat timing
     - The top and the four partitions, timed flat from their final
       netlists and parasitics with the constraints that the top's
       sign-off resolved for each mode and corner, meet setup and hold
       at both corners
   * - Threshold voltage share
     - SLVT cells are at most 28% of the cells at each level
   * - IR drop at 1.25 times peak
     - The drop of each partition instance plus the top is at most 3% per
       rail
   * - Floorplan
     - Utilization within 2 points of 52%, macro orientations and halos,
       pin sides, routing layers and complete chains hold on the placed
       partition (``scripts/check_floorplan.py``)
   * - Clock latency and skew
     - After clock tree synthesis at the top, the west branch is within
       150 ps, the strip is within 30 ps of the partitions' registers and
       the crossing registers of both clocks are balanced

Each check fails when it cannot run, and each must be seen to fail once
on a bad input.

9.5 Sign-off
------------

The sign-off command is configured for each level, with the modes func,
capture and shift. The partition is run whole first, then the top. Both
runs make every check of a block, grouped as in the following table.

==========  ==============================================================
Group       Checks
==========  ==============================================================
Function    design, bench, coverage, mutants, gatesim
Logic       size, equiv, rtl, structure, crossings
Layout      placement, macros, grid, routing, antenna, power, ir
Decks       drc, lvs
Timing      corners, parasitics, slack, clocks, electrical, sdc,
            constrained, exceptions
Project     lock, levels, goals, record
==========  ==============================================================

CI runs the lock, design and bench checks on every landing, with
mutants from the first landing whose bench passes and coverage from RTL
freeze, the partition's flow through global placement, the early check
of constraints at both levels, and the floorplan check.

9.6 Status
----------

The state of each part of the verification is recorded in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Reference model
     - In use, generates the test inputs in ``tests/cases``
   * - Testbench runs
     - All twelve pass from zeroed and random initial state
   * - Table pipeline model
     - No error (section 9.2)
   * - Register handshake model
     - No error (section 9.3)
   * - Project checks
     - Floorplan, four-state reset, SLVT share, scan shift simulation,
       uncontended latency, clock report, flat timing, IR at 1.25
       times peak power and the hand-off checks (delivered files, LEF
       against layout, view arcs against flat timing), each run once on
       a bad input that fails (make own-checks-bad, scan-shift-sim-bad,
       latency-check-bad). All pass on runs R18 and R22
   * - Early sign-off check
     - swl_part passes lock, sdc, constrained and exceptions in every
       mode. swl_top passes them on its synthesized netlist with the
       placed partition's views
   * - Sign-off, swl_part
     - SIGNOFF PASS on run R18 after its Vt repair (sign-off of commit
       6c16c41)
   * - Sign-off, swl_top
     - SIGNOFF PASS on run R22 after its Vt repair (sign-off of commit
       6c16c41)
