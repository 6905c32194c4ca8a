.. ==========================================================================
.. interface.rst : ports, registers and results of Ishim-SWL
.. ==========================================================================

=====================================
Ishim-SWL interface specification
=====================================

1. Overview
===========

Ishim-SWL decides, once for each subscriber, whether that subscriber's
traffic is sampled. A request carries a hashed subscriber identity. On
first sight the identity is looked up in a bucket map that software sets
from a sampling rate, and the decision is stored in a cuckoo table so
that every later request of the same identity gets the same decision.
Results leave in request order, one per cycle.

The block has two levels. ``swl_top`` holds the request and result
stages, the identity hash, the sampler, the shard distributor and merge,
and the control unit. ``swl_part`` holds one table partition and is
instantiated four times (``u_part0`` to ``u_part3``).

2. Clocks and resets
====================

The block has two clocks and two resets, listed in the following table.

============  =========  ==================================================
Port          Frequency  Description
============  =========  ==================================================
core_clk      1.0 GHz    Request, sampler, table and result logic
axi_clk       500 MHz    AXI4-Lite slave. Derived from core_clk outside the
                         block, rising on every other rising edge of
                         core_clk
core_rst_n               Active low, synchronous to core_clk
axi_rst_n                Active low, synchronous to axi_clk
============  =========  ==================================================

Both resets are synchronous. A reset is taken at the first rising edge of
its clock at which it is sampled low and released at the first edge at
which it is sampled high. The minimum reset lengths are 16 core_clk
cycles for core_rst_n and 8 axi_clk cycles for axi_rst_n (section 8).

3. Ports
========

3.1 Top level
-------------

The ports of ``swl_top`` are listed by interface in the following table.
All request and result ports are timed on core_clk, all ``s_axi_`` ports
on axi_clk.

=====================  ===  =====  =========================================
Port                   Dir  Width  Description
=====================  ===  =====  =========================================
core_clk               in   1      Core clock
axi_clk                in   1      AXI clock
core_rst_n             in   1      Core reset, active low
axi_rst_n              in   1      AXI reset, active low
req_valid              in   1      Request valid
req_ready              out  1      Request ready, driven from a register
req_identity           in   56     Hashed subscriber identity
req_tag                in   24     Tunnel tag, returned with the result
req_opcode             in   8      Operation (section 4.1)
res_valid              out  1      Result valid, driven from a register
res_ready              in   1      Result ready
res_data               out  32     Result word (section 4.2)
s_axi_awvalid          in   1      Write address valid
s_axi_awready          out  1      Write address ready
s_axi_awaddr           in   12     Write byte address
s_axi_wvalid           in   1      Write data valid
s_axi_wready           out  1      Write data ready
s_axi_wdata            in   32     Write data
s_axi_wstrb            in   4      Write byte strobes
s_axi_bvalid           out  1      Write response valid
s_axi_bready           in   1      Write response ready
s_axi_bresp            out  2      Write response
s_axi_arvalid          in   1      Read address valid
s_axi_arready          out  1      Read address ready
s_axi_araddr           in   12     Read byte address
s_axi_rvalid           out  1      Read data valid
s_axi_rready           in   1      Read data ready
s_axi_rdata            out  32     Read data
s_axi_rresp            out  2      Read response
scan_en                in   1      Scan shift enable
scan_in                in   8      Scan chain inputs
scan_out               out  8      Scan chain outputs
=====================  ===  =====  =========================================

Both streaming interfaces use the valid/ready rule: a transfer takes
place at a rising edge of core_clk at which valid and ready are both
high. A request with valid high may not be withdrawn or changed until it
is taken. The block never withdraws res_valid or changes res_data while
res_ready is low.

3.2 Partition
-------------

The ports of ``swl_part`` are listed below. Every input and every output
is registered inside the partition. WAYS is the number of cuckoo ways,
set once in ``swl_pkg`` (3 to 5 accepted, 3 as built).

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
core_clk       in   1      Core clock
core_rst_n     in   1      Core reset from the top's reset tree
lkp_valid      in   1      Table operation valid
lkp_op         in   2      0 lookup, 1 probe, 2 delete
lkp_key        in   56     Identity
lkp_admit      in   1      Bucket-map bit for the identity
rsp_valid      out  1      Response of a lookup or probe
rsp_hit        out  1      Identity found
rsp_admit      out  1      Decision (stored one on a hit, lkp_admit on a miss)
rsp_overflow   out  1      Insert refused, every hazard slot busy or a clear
                           pending or running
rsp_way        out  3      Way of the hit, 7 for a hit in the hazard buffer
                           or on the insert in the result stage
cfg_valid      in   1      Configuration write
cfg_addr       in   4      Configuration address (section 3.3)
cfg_data       in   32     Configuration data
cfg_busy       out  1      Delete, CLEAR or AGE in progress
table_busy     out  1      Hazard slot, refresh or insert decision in
                           progress
gap_request    out  1      A table access has waited 64 cycles
evt_hit        out  1      Lookup or probe hit
evt_miss       out  1      Lookup or probe miss
evt_insert     out  1      First-sight identity accepted for insertion
evt_refusal    out  1      First-sight identity refused
evt_overflow   out  4      Entries dropped at the end of a walk, one cycle
                           after the drop
evt_age        out  4      Entries removed by the age sweep this cycle
evt_delete     out  1      Entry removed or insert cancelled by a delete
scan_en        in   1      Scan shift enable
scan_in        in   4      Scan chain inputs
scan_out       out  4      Scan chain outputs
=============  ===  =====  ==================================================

A partition answers every lookup and probe exactly PART_LATENCY cycles
after it is presented at its pins. lkp_valid sampled high at edge n gives
rsp_valid high at the pins from edge n + PART_LATENCY, for one cycle,
with rsp_hit, rsp_admit, rsp_overflow and rsp_way valid in that cycle.
evt_hit, evt_miss, evt_insert and evt_refusal are high in the same cycle.
PART_LATENCY is 4.

lkp_op = 3 is taken as a probe. A delete gives no response. A delete
presented while another delete is in progress is ignored, and the top
never sends one. A delete, CLEAR or AGE is sent only while no other
command runs in the partition, and the top never overlaps them. The
partition never stalls its input.

3.3 Partition configuration
---------------------------

The top writes the partition's configuration over cfg_valid, cfg_addr and
cfg_data, broadcast to all four partitions. The addresses are given in
the following table.

========  ==========  =======================================================
cfg_addr  Name        Action
========  ==========  =======================================================
0 to 9    SEED        Seed of way cfg_addr/2, bits 31:0 for an even address,
                      bits 55:32 (in cfg_data 23:0) for an odd one
10        AGE_LIMIT   Age limit in cfg_data 5:0, reset value 32
12        CLEAR       Invalidate every entry in a sweep of 256 cycles
13        AGE         Start an age sweep
========  ==========  =======================================================

Writes to other addresses and to seeds of ways at or above WAYS are
ignored. cfg_busy is high from the cycle after a CLEAR or AGE write, or
after a delete is sampled, until that command has ended. table_busy is
high while any hazard slot or refresh is active, or an insert is being
decided. Both outputs leave the partition through its output registers.

cfg_busy covers commands only. A DELETE is bounded only for each search:
with a request taken in every cycle, it ends within 2,414 core cycles of
its CMD acknowledge, and within 2,414 more each time a walk moves the
identity before the delete has read it, and nothing limits how often a
walk does so. An AGE ends within 3,566,000 cycles. A stream of first-sight identities
on the command's macros is the worst traffic. The top therefore ends a DELETE when the cfg_busy of
its partition has been low for 16 cycles, and an AGE when the cfg_busy of
every partition has. A CLEAR waits until every request taken has left the
partitions (results waiting in the result queue do not hold it back) and
the cfg_busy and table_busy of every partition have been low for 16 cycles,
and then loads the seeds and starts the clear. Inside the partition the
clear also waits until its own table work has ended, and every insert is
refused (rsp_overflow) while a clear is pending or running.

4. Requests and results
=======================

4.1 Operations
--------------

The opcode selects one of the two operations in the following table.

========  ========  ==========================================================
Opcode    Name      Action
========  ========  ==========================================================
0x01      LOOKUP    Look the identity up. On a miss, insert it with the
                    bucket map's decision
other     PROBE     Look the identity up. Never insert. 0x02 is the
                    preferred code
========  ========  ==========================================================

A hit returns the decision stored with the identity. A miss returns the
bucket-map bit of the identity, read from the active map in the request's
map-read cycle. A LOOKUP that misses is inserted unless all eight hazard
slots of its partition are busy. It is then refused, the result has
overflow set, and the identity stays absent. Every miss of a LOOKUP is
inserted, whatever its admit bit, so that later requests inherit the
decision.

4.2 Result word
---------------

The result word res_data has the fields in the following table.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
23:0     tag         req_tag of the request
24       admit       Decision
25       hit         Identity found in its partition
26       overflow    LOOKUP refused for lack of a hazard slot
28:27    partition   Partition selected by the identity hash
31:29    way         Way of the hit, 7 for a hit on an insert still in flight,
                     0 on a miss
=======  ==========  =========================================================

4.3 Ordering, latency and throughput
------------------------------------

Results leave in request order. With res_ready held high, the result of a
request taken at rising edge n is presented with res_valid high from edge
n + LATENCY - 1. Counted from the request's cycle at the pins to the
result's first cycle at the pins, this is LATENCY cycles. LATENCY is 12.
In general the result of a request taken at edge n is presented from
edge n + LATENCY - 1 or from the edge of the previous result's transfer,
whichever is later.

The block accepts one request every cycle for as long as res_ready stays
high, except for the single cycles described under deletes (section 6.3)
and table work (section 6.5).

req_ready is low while the run bit is 0, while core_rst_n is low, during
the table sweep after a core reset or a clear, and when the results in
flight would fill the result queue. The result queue holds 32 results, so
res_ready may stay low for any time without loss.

5. Hashes
=========

5.1 Common definitions
----------------------

All hashes work on 56-bit values with bit 0 as the least significant bit.
The constant G is 56'h9E3779B97F4A7C. rotl(x, r) rotates x left by r bits
within 56 bits. chi(x) is the 56-bit value whose bit i is
x[i] ^ (~x[(i+1) mod 56] & x[(i+2) mod 56]). parity(v) is the exclusive
OR of all bits of v.

5.2 Identity hash
-----------------

The identity hash is fixed. For identity k, y = chi(k) and
h[j] = parity(y & rotl(G, 4*j)) for j = 0 to 14. The partition index is
h[1:0] and the sample bucket is h[14:2].

5.3 Way hash
------------

Way w (0 to WAYS-1) of a partition uses the 56-bit seed S[w]. For key k,
y = chi(k ^ S[w]) and the 9-bit index has bits
idx[b] = parity(y & rotl(G, (5*b + 13*w + 1) mod 56)) for b = 0 to 8.
idx[8] selects the macro (bank) and idx[7:0] the row within it. The
reset value of S[w] is rotl(G, 11*(w+1)).

6. Table behaviour
==================

6.1 Entries
-----------

Each partition holds WAYS ways of 512 entries, each way in two 256x64
macros. An entry is 64 bits: key in bits 55:0, valid in bit 56, admit in
bit 57 and age in bits 63:58. An identity is stored at most once in its
partition, either in a table entry or in a hazard slot.

6.2 Insertion and displacement
------------------------------

A LOOKUP that misses takes a free hazard slot. Its placement target is the
first candidate entry (way 0 upward) that the lookup saw invalid, or the
candidate in way ``r`` if the lookup saw every candidate valid. The
pointer r starts at 0 after a reset or a clear and advances by one (modulo
WAYS) at each insert that saw every candidate valid. The placement reads
its target again and takes what it reads as its victim. An invalid victim
is overwritten, and a valid one, for example an entry that a walk wrote
there after the lookup, is displaced. A displaced entry is carried to its
next way, (w+1) mod WAYS, at that way's index, and displaces what it finds
there unless that entry is invalid. After eight displacements the entry
then carried is dropped, and evt_overflow counts it. While an entry is
carried it stays visible to lookups, which hit it with way 7.

A lookup finds every identity whose LOOKUP was taken before it, unless
that identity was refused, deleted, aged out or dropped by a walk. A
lookup of an entry that a walk drops while the lookup is in flight may
hit or miss. A repeated identity behind its own insert always hits, with
the admit decision of the insert.

6.3 Deletes
-----------

Software deletes an identity with the DELETE command. The command is
routed to the identity's partition and enters that partition in a cycle
that carries no request for it and is not a bubble given for table work
(section 6.5). When the command has waited 64 cycles, req_ready is held
low for one cycle to make a bubble of its own. A delete removes the
identity wherever it is: a table entry is invalidated, a carried entry is
dropped by its walk, and an insert in flight is cancelled. The command
stays busy until the identity has been removed or a complete lookup has
missed it in both the table and the hazard buffer. A lookup that races
the delete may hit or miss. After the busy bit clears, every lookup
misses until the identity is inserted again. A LOOKUP of the same
identity taken while the delete is busy, or taken up to four cycles
before the DELETE write is acknowledged, may leave it present or absent.
STATUS.delete_found tells whether the last DELETE removed an entry or
cancelled an insert, and is cleared when the next DELETE starts. A DELETE
uses DKEYLO and DKEYHI as they stand at its CMD write.

6.4 Ageing and refresh
----------------------

The AGE command sweeps every row of every partition once, with AGELIM as
it stands at its CMD write. A valid entry
whose age is AGE_LIMIT or more is invalidated and counted in evt_age.
Every other valid entry has its age raised by one, saturating at 63. A
hit on an entry whose age is not zero resets its age to zero, provided
that the entry still holds the key when the refresh writes it. A refresh
that finds its entry moved by a walk, or that finds the refresh queue
(four entries) full, is skipped and the entry keeps its age. Entries
inserted during a sweep start at age zero. An entry moved by a walk
while the sweep runs is aged once for each word it occupies when the
sweep reaches that word, so it may be aged any number of times by that
sweep, or not at all. A
lookup racing the removal of its entry by the sweep may hit or miss, and
a refresh racing the sweep on the same entry may be applied before or
after it.

6.5 Fairness of table work
--------------------------

Lookups read the macros first. A table access by a walk, a refresh, a
delete or the sweep that has waited 64 cycles for its macro raises
gap_request, and the top then holds req_ready low for one cycle, so that
the access gets its macro within a bounded time under any traffic.
gap_request is a one-cycle pulse, raised at most once every 16 cycles.
The top answers each pulse by holding req_ready low for one cycle, which
gives that partition an input cycle without a lookup or probe within 12
cycles of the pulse. That cycle carries no operation at all, because a
delete reads the same macros as a lookup of its key, so the top marks the
bubble and never injects a delete into it.

6.6 Clear
---------

The CLEAR command is accepted only while the run bit is 0. It waits until
every request taken has left the partitions (results waiting in the
result queue do not hold it back) and the cfg_busy and table_busy outputs
of every partition have been low for 16 cycles (section 3.3), then loads the seed
registers into the partitions and invalidates every entry in a sweep of
256 cycles. The same sweep runs
after every core reset, with the seeds at their reset values.

7. Control registers
====================

7.1 Access rules
----------------

The slave handles one access at a time. A write is taken when both
s_axi_awvalid and s_axi_wvalid are high, and a write has priority over a
read that arrives in the same cycle. Writes need s_axi_wstrb = 4'hF and
are answered SLVERR otherwise, without effect. An unmapped address is
answered DECERR whatever its strobes. Addresses are byte
addresses, and bits 1:0 are ignored. The responses are OKAY (0), SLVERR
(2) for a refused access and DECERR (3) for an unmapped address. A
refused access changes nothing.

Each access is passed to the core clock by a four-phase request and
acknowledge pair. The core side acknowledges every request within 8 core
cycles. No address is accepted while the core domain is in reset or in
the table sweep that follows a core reset.

7.2 Register map
----------------

The registers are listed in the following table. RW registers read back
what was written. Writes to RO registers are answered SLVERR.

==============  ======  ====  ===========  =================================
Address         Name    Type  Reset        Fields
==============  ======  ====  ===========  =================================
0x000           ID      RO    0x53574C01   Block identifier
0x004           CTRL    RW    0            bit 0 run
0x008           STATUS  RO    see fields   bit 0 sweep, bit 1 command busy,
                                           bit 2 rebuild busy, bit 3 swap
                                           pending, bit 4 active map
                                           (0 after a core reset), bit 5
                                           delete_found
0x00C           RATE    RW    4096         bits 13:0 admitted buckets
                                           (0 to 8192)
0x010           EPOCH   RW    4096         bits 31:0 epoch length in
                                           core cycles (minimum 16)
0x014           AGELIM  RW    32           bits 5:0 age limit
0x018           CMD     WO    none         1 CLEAR, 2 AGE, 3 DELETE
0x020           DKEYLO  RW    0            delete key bits 31:0
0x024           DKEYHI  RW    0            delete key bits 55:32 in 23:0
0x040 + 8w      SEEDLO  RW    S[w] 31:0    seed of way w, bits 31:0
0x044 + 8w      SEEDHI  RW    S[w] 55:32   seed of way w, bits 55:32
0x100 + 32p+4e  CNT     RO    0            event counter e of partition p
0x180           REQCNT  RO    0            requests taken
0x184           RESCNT  RO    0            results delivered
==============  ======  ====  ===========  =================================

Bits outside the fields read 0 and are ignored by a write, except in the
checks of RATE and CMD (section 7.3). The event numbers e are 0 hit, 1 miss, 2 insert, 3 refusal, 4 overflow,
5 age, 6 delete. Counters are 32 bits and wrap, and a CLEAR leaves them
unchanged. Reads of CMD return 0. Seed addresses of ways at or above
WAYS, e = 7 and every address not in the table are unmapped. A counter read returns
the count at one cycle between the read's request and its acknowledge,
so a read during increments returns any value in that range.

7.3 Commands and errors
-----------------------

The following table gives the outcome of each command and each refused
write.

========================================  =====================================
Access                                    Outcome
========================================  =====================================
CMD = CLEAR with run 1                    SLVERR, nothing starts
CMD of any kind while command busy        SLVERR, nothing starts
CMD with another value                    SLVERR
SEEDLO or SEEDHI write with run 1         SLVERR, seed unchanged
Seed or CTRL write while CLEAR is busy    SLVERR, nothing changes
RATE write of a 32-bit value above 8192   SLVERR
EPOCH write below 16                      SLVERR
========================================  =====================================

A command sets STATUS.command_busy from its acknowledge until it ends.
Seeds written with run 0 take effect only at the next CLEAR.

7.4 Sampling rate and epochs
----------------------------

Bucket b is admitted when b < RATE. A RATE write starts a rebuild of the
shadow map, 256 cycles long. A RATE write during a rebuild or while a
swap is pending cancels both and starts the rebuild again, so only the
completion of the rebuild for the latest RATE arms the swap. The armed
swap takes place at the next epoch tick. Epoch ticks come every EPOCH
core cycles, counted from the end of the core reset. An EPOCH write
restarts the count. With core_rst_n first sampled high at core_clk edge
r, the first tick is at edge r + 4097 (EPOCH at its reset value). A RATE
or EPOCH write whose address and data are taken at the axi_clk edge e
acts at core_clk edge e + 3, where the rebuild's first cycle begins or
the count restarts, so the next tick after an EPOCH write is at edge
e + 3 + EPOCH. The rebuild of a RATE write taken at axi_clk edge e arms
the first tick at edge e + 260 or later. A request whose map
read falls before the swap uses the old map, and one after it the new
map.

8. Resets
=========

core_rst_n sampled low at edge r gives req_ready low at edge r+2 and
after, so the last request that can be taken is at edge r+1. A request
taken at edge r+1 or earlier whose result has not left is dropped
without a result. A core reset alone returns every core register and
counter to its reset value, clears the run bit, drops every request and
result in flight, invalidates the table in a sweep of 256 cycles after the
reset ends, and rebuilds both bucket maps at the reset rate. req_ready
stays low until the sweep has ended and software has set the run bit. An
AXI access in progress when the core reset starts is completed with
SLVERR, and no address is accepted until the sweep has ended.

An AXI reset alone returns the slave to idle. Registers, counters and
traffic are untouched. A write whose request already reached the core
side may or may not take effect, and its response is lost. After the
reset the slave waits for the core side's acknowledge to fall before it
raises a new request, so the first access after the reset is handled
normally.

The minimum lengths are 16 core cycles for core_rst_n, which covers the
core side's acknowledge bound of 8 cycles and the two reset register
stages, and 8 AXI cycles for axi_rst_n. Both may be asserted together.
No port accepts a transfer while the logic behind it is in reset.
scan_en must be held at 0 in functional operation.
