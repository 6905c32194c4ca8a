--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -393,18 +393,20 @@
 Each access is passed to the core clock by a four-phase request and
 acknowledge pair. The core side acknowledges every request within 8 core
 cycles. No address is accepted while the core domain is in reset or in
-the table sweep that follows a core reset.
+the table sweep that follows a core reset. The slave never accepts a
+read and a write at the same edge.
 
 7.2 Register map
 ----------------
 
 The registers are listed in the following table. RW registers read back
-what was written. Writes to RO registers are answered SLVERR.
+what was written. Writes to RO registers are answered SLVERR. W1C bits
+are cleared by a write of 1 and left by a write of 0.
 
 ==============  ======  ====  ===========  =================================
 Address         Name    Type  Reset        Fields
 ==============  ======  ====  ===========  =================================
-0x000           ID      RO    0x53574C01   Block identifier
+0x000           ID      RO    0x53574C02   Block identifier, revision 2
 0x004           CTRL    RW    0            bit 0 run
 0x008           STATUS  RO    see fields   bit 0 sweep, bit 1 command busy,
                                            bit 2 rebuild busy, bit 3 swap
@@ -417,6 +419,7 @@
                                            core cycles (minimum 16)
 0x014           AGELIM  RW    32           bits 5:0 age limit
 0x018           CMD     WO    none         1 CLEAR, 2 AGE, 3 DELETE
+0x01C           OVFL    W1C   0            bit p overflow in partition p
 0x020           DKEYLO  RW    0            delete key bits 31:0
 0x024           DKEYHI  RW    0            delete key bits 55:32 in 23:0
 0x040 + 8w      SEEDLO  RW    S[w] 31:0    seed of way w, bits 31:0
@@ -434,6 +437,11 @@
 the count at one cycle between the read's request and its acknowledge,
 so a read during increments returns any value in that range.
 
+Bit p of OVFL (p = 0 to 3) is set in every core cycle in which counter
+e = 4 of partition p counts, and stays set until software clears it.
+When a set and a clear of the same bit fall in the same core cycle, the
+bit stays set, so no overflow is lost to a clear. Bits 31:4 read 0.
+
 7.3 Commands and errors
 -----------------------
 
@@ -453,7 +461,8 @@
 ========================================  =====================================
 
 A command sets STATUS.command_busy from its acknowledge until it ends.
-Seeds written with run 0 take effect only at the next CLEAR.
+Seeds written with run 0 take effect only at the next CLEAR. A CLEAR
+leaves OVFL unchanged.
 
 7.4 Sampling rate and epochs
 ----------------------------
@@ -495,6 +504,9 @@
 raises a new request, so the first access after the reset is handled
 normally.
 
+A core reset clears OVFL, and an AXI reset alone leaves it, as it leaves
+the counters.
+
 The minimum lengths are 16 core cycles for core_rst_n, which covers the
 core side's acknowledge bound of 8 cycles and the two reset register
 stages, and 8 AXI cycles for axi_rst_n. Both may be asserted together.
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -24,7 +24,9 @@
 the routed database (RTL of commit 230d2e0, repair stages and sign-off
 on the tree of commit 0d05489), and the top is routed on the
 partition's views of the same run. Sign-off passes both. Section 9
-lists what is still open.
+lists what is still open. Revision 2 of the block, with the OVFL
+register and the block identifier 0x53574C02, is an ECO on that top,
+and section 10 gives what it changes and its own figures.
 
 .. figure:: pictures/layout_r40.png
    :width: 100%
@@ -445,3 +447,40 @@
 Hold margin of the top       +2.2 ps at FF in sign-off, +2 ps in flat timing; the top's  R40
                              sign-off reads the partition's late view at every corner
 ===========================  ==========================================================  =========
+
+
+10. Revision 2
+==============
+
+Revision 2 adds the OVFL register at 0x01C and reads 0x53574C02 from ID
+(Ishim-SWL interface specification, register map). Bit p of OVFL is set
+in every cycle in which partition p counts an overflow event and is
+cleared by a write with a 1 in that bit. A set wins over a clear in the
+same cycle, and the core reset clears the register, while an AXI reset
+or the CLEAR command leaves it. Software can therefore see in one read
+which partitions have overflowed since it last cleared them.
+
+The change is an ECO on the routed top of run R40 (``make
+top-ovfl``). It adds 51 cells in free sites of the strip and moves no
+cell, so the outline, pins, pin order, floorplan, supply grid, budgets
+and partitions of sections 1 to 8 are those of run R40. The four flags
+hang on core_clk leaves that no clock gate drives, and the new nets are
+routed on M1 to M7. The figures of the ECO top are given in the
+following table, from run R41.
+
+=============================  ==============================================
+Figure                         ECO top, run R41
+=============================  ==============================================
+Setup at SS, sign-off          +6.3 ps (+6.5 ps before the ECO, section 1)
+Hold at FF, sign-off           +2.6 ps
+Insertion delay, core_clk      554.8 ps at SS, 338.9 ps at FF (554.5 and 338.7 ps before the ECO, section 2.2)
+Flat timing, both levels       setup +6 ps at SS, hold +3 ps at FF
+IR at 1.25 times peak          VDD 1.485% (u_part3), VSS 1.664% (u_part1)
+Static IR, worst rail          0.97% (VSS)
+Power in the peak window       147.7 mW at TT
+Scan chains                    1,325 to 1,744 flops; chain 4 holds the
+                               four flags (1,740 flops in run R40)
+Views                          ``make eco-checks`` writes them into
+                               ``build/handoff_ovfl``; every arc lies within
+                               0.155 ps of flat timing
+=============================  ==============================================
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -120,6 +120,25 @@
 16 cycles cover the round trip from a configuration write or a delete to
 the busy outputs back at the merge.
 
+The overflow flags (OVFL, interface specification, section 7.2) are four
+core_clk registers in the control unit beside the command registers. Flag
+p is set from the merge's overflow event count of partition p, the same
+input that advances counter e = 4, so a flag rises at the edge where that
+counter counts. A write of 1 clears the flag at the end of the write's
+execute cycle, and a set in that cycle wins, as in the following table.
+
+=========================  =====================  ===================
+Overflow count in cycle    Write of 1 in cycle    Flag after the edge
+=========================  =====================  ===================
+no                         no                     unchanged
+yes                        no                     1
+no                         yes                    0
+yes                        yes                    1
+=========================  =====================  ===================
+
+A core reset clears the flags with the other core_clk registers, and an
+AXI reset alone or a CLEAR leaves them, as it leaves the counters.
+
 2.2 Table partition
 -------------------
 
@@ -1110,7 +1129,8 @@
        pending swap, the admit bit of every bucket after the swap
    * - axi
      - Register access, every error of the interface specification's
-       section 7.3, a seed write while running, counters
+       section 7.3, a seed write while running, counters, then the
+       overflow flags after a core reset (section 10.3)
    * - backpressure
      - Random res_ready, order and no loss
    * - core_reset
@@ -1962,3 +1982,228 @@
    * - Sign-off, swl_top
      - SIGNOFF PASS on run R22 after its Vt repair (sign-off of commit
        6c16c41)
+
+10. Functional ECO
+==================
+
+10.1 Change
+-----------
+
+Block revision 2 adds the overflow flags (OVFL at 0x01C) and reads
+0x53574C02 from ID (interface specification, section 7.2). It is made
+as an ECO on the routed database of the signed-off top that ``make top``
+builds, with no new layout of the top and no change to the partition.
+The RTL, bench and documents of that top stay as they are, so that
+``make`` still rebuilds it. The revision is held as unified diffs in
+``eco/patches``, which ``make eco-source`` applies without fuzz to a
+copy of the sources in ``$(BUILD)/eco/src``. The RTL change is given in
+the following table.
+
+=======================  ==================================================
+File                     Change
+=======================  ==================================================
+``swl_top_control.sv``   New input count_overflow (4 x 4 bits). Decode
+                         is_overflow for word 7, added to is_mapped and
+                         not to is_read_only. Registers overflow_flags[3:0]
+                         with core reset to 0, set by count_overflow[p]
+                         != 0 and cleared by held_data[3:0] when write_done
+                         and is_overflow. Read arm {28'd0, overflow_flags}.
+                         BLOCK_ID 0x53574C02
+``swl_top.sv``           count_overflow of ``u_merge`` connected to
+                         ``u_control`` as well as ``u_counters``
+=======================  ==================================================
+
+10.2 Size
+---------
+
+The top without and with the patches was synthesized with the top's
+synthesis settings (``make top`` and ``make eco-synth``, run R41 on the
+RTL of commit 230d2e0). The totals are given in the following table.
+
+======================  ========  ========  ==========
+Figure                  Without   Patched   Difference
+======================  ========  ========  ==========
+Standard cells          16,584    16,741    +157
+Area (um2)              2,250.9   2,267.8   +16.9
+Flops (DFFHQNx1, LVT)   3,617     3,621     +4
+======================  ========  ========  ==========
+
+Synthesis flattens the top and maps it again as a whole, so the count
+of combinational cells moves between the two netlists by more than the
+change itself needs. The logic of the change was found by tracing the
+new flops in the patched netlist of commit 5074f2f (the RTL before the
+register mends of commit 230d2e0, which change no access to OVFL), as
+given in the following table; it was not traced again in the netlist
+of R41. Every cell of it belongs to
+``u_control``.
+
+=====================================  ======================================
+Cells                                  Function
+=====================================  ======================================
+4 DFFHQNx1_ASAP7_75t_L (10.0 um2)      overflow_flags[3:0]
+4 AOI211x1_ASAP7_75t_R                 Next state of each flag: set, hold
+                                       or clear, and the core reset
+5 AND3x1_ASAP7_75t_R                   Clear enable from write_done and word
+                                       7 (one), and the clear of each bit
+                                       in a cycle without a count (four)
+2 INVx1_ASAP7_75t_R                    held_data[3:2] inverted (bits 1:0
+                                       reuse existing inverters)
+=====================================  ======================================
+
+The set of flag p reuses the term count_overflow[p] == 0 that the clock
+gate of overflow counter p already has in ``u_counters``, so the
+counters gain no cell. The flags reach response_data[3:0] through 23
+cells of the read multiplexer of ``u_control``, which are shared with
+the other registers' read data. A change made by hand adds one arm of
+that multiplexer for each of bits 3:0 and the decode of word 7, next to
+the register read path. The new cells stand beside the read path in the
+strip, fed by the count_overflow registers of ``u_merge``.
+
+10.3 Verification
+-----------------
+
+The bench keeps twelve runs, so the axi run checks the flags after its
+own checks and a core reset, and ``+test=ovfl`` runs that part alone.
+The run inserts the chains of ``tests/cases/chains_burst.hex`` into
+partition 0 and starts one full walk at a time in the idle partition. Each walk counts
+its overflow the same number of cycles after its trigger is taken, and
+each trial places one OVFL access with its address handshake a chosen
+number of cycles after the take. Reads of OVFL at 24 and 25 cycles
+return 0 and at 26 and 27 return 1, so an access accepted at 25 cycles
+executes in the cycle of the overflow count (interface specification,
+section 7.1). A counter read at 25 cycles returns the old count and one
+at 26 the new count. A write of 1 at 24 or 25 cycles leaves the flag
+set and one at 26 clears it, so the set wins in the shared cycle. These
+cycle figures are printed with ``+trace`` and come from the bench of
+``make eco-bench``. Two full walks sent back to back then drop their
+last victims in the same cycle (seen in a simulation of the RTL with a
+probe on the partition's drop count), which counts 2 overflows at once.
+The counter must move by 2 and flag 0 must rise, which fails when a
+flag is set from bit 0 of the count alone.
+
+The run then fills the table from ``tests/cases/fill.hex`` and sends
+first-sight identities to one partition at a time until its overflow
+counter moves, and the flags must rise in that order and no other. A
+write of 0x4 clears bit 2 alone, and writes of 0 and of 0xFFFFFFF0
+change nothing. A write with a partial strobe is answered SLVERR. The
+flags then hold through an AXI reset and a CLEAR, and a core reset
+clears them. Bits 31:4 are held to 0 on every read of OVFL in every
+run. On the frozen RTL the axi run and the OVFL part alone fail on the
+ID value and on the DECERR answer from 0x01C (``make eco-bench-bad``).
+
+The make targets of the ECO are listed in the following table.
+
+=====================  ====================================================
+Target                 Result
+=====================  ====================================================
+``eco-source``         Patched copy of rtl, tb, tests, doc and design.json
+                       in ``$(BUILD)/eco/src``. Fails if a patch does not
+                       apply without fuzz
+``eco-bench``          Every run of the bench on the patched copy
+``eco-synth``          Patched top through the top's synthesis stage into
+                       ``$(BUILD)/eco/synth``, the netlist that the ECO's
+                       equivalence check reads
+``eco-synth-frozen``   The frozen top through the same stage
+``eco-source-bad``     A patch whose context has moved, which must fail
+``eco-bench-bad``      The patched bench on the frozen RTL, which must fail
+=====================  ====================================================
+
+``eco-source`` also rewrites the copy's design.json so that it names the
+copy's RTL, bench and specification (``eco/design_json.py``), since
+sign-off reads the files of design.json from the project's root;
+``eco-design-json-bad`` must fail on a copy that lacks a named file.
+
+10.4 Change on the layout
+-------------------------
+
+``make top-ovfl`` runs ``eco/top_ovfl.tcl`` on the routed and repaired
+top of ``make top`` and writes the ECO top into ``$(BUILD)/top_ovfl``.
+The script finds every register by its name in the synthesized netlist
+and every pin by its function, so it applies to the database as make
+rebuilds it. The estimate of what it adds is given in the following
+table. It was written after the first trial of the script (record R25),
+not before it.
+
+====================================  =====  ================================
+Part                                  Cells  Kind and place
+====================================  =====  ================================
+Address decode, words 0 and 7         6      AND4, AND3, AND2, NOR3, beside
+                                             the held_word registers
+Access strobes                        10     INV, AND2, NOR2, NAND2, NAND3,
+                                             beside the control state
+Flags                                 20     4 SDFHx1 scan flops and 16
+                                             gates (AND4, INV, AO21, AOI21
+                                             for each), beside the
+                                             count_overflow registers
+Reset buffer                          1      BUFx2 beside the core reset
+                                             register, so that the flags do
+                                             not load the reset tree's root
+Read data and response splice         10     NOR2, AO21, OR3, OR2, AND2,
+                                             OA21, beside response_data
+Hold and delay cells                  0-14   at most one for each of the 14
+                                             endpoints that the change adds
+                                             or splices (flag D and SI,
+                                             response, response_data)
+Total                                 47-61
+====================================  =====  ================================
+
+Every new cell is placed by the script on the nearest free site (a site
+of a removed filler) where its own M1, M2 and V1 shapes keep their
+clearance from the existing wiring and each of its signal pins has a
+spot on an M2 track where a stacked VIA12 and VIA23 clear that wiring,
+and no cell of the start database moves. The clearance is the minimum
+spacing where two shapes run side by side, the end-of-line keep-out of
+31 nm where they meet end to end, and the corner spacing where they meet
+corner to corner. The scan flop carries M2 of its own, which a legalizer
+put under existing wires, and with the wiring held the router can reach
+a pin only where such a spot exists (records R30 and R31). The rest of
+the removed fillers' spans is filled again with fillers of their
+flavour. The four flags hang on the nearest leaf buffers of the core_clk
+tree (no new tree cell) among the leaves that core_clk reaches through
+buffers and inverters alone. A leaf behind a clock gate, such as an
+event counter's, is left out, since it clocks its registers only while
+its gate is enabled, and the script fails if no such leaf is found. The
+flags are stitched after the nearest core_clk scan flop. In record R41
+that flop is on chain 4, whose top segment grows from 504 to 508 flops
+and whose length at the pins grows from 1,740 to 1,744 flops (the
+chains' make-up is given in section 8.2). Only the nets
+whose connections changed are routed again. Every other net is handed to
+the detailed router as fixed special wiring (``eco/hold_wires.tcl``) and
+written back from its own routing afterwards, and the script fails if
+any such net's routing differs from the start (``make
+top-ovfl-hold-bad`` shows that check failing on a net written back
+short). Where the router leaves a violation between a new net and a held
+one, the script names the held net and stops, and ``make top-ovfl`` runs
+it again from the start database with that net routed again as well, up
+to three attempts in all. Such a net is the one exception to routing
+only the changed nets; the record of the run names each one.
+
+The figures of the change on the top of run R40 (record R41) are given
+in the following table.
+
+======================================  ===================================
+Figure                                  Run R41
+======================================  ===================================
+Cells added                             51: 47 of the function, 4 hold
+                                        buffers
+Start cells moved or resized            0
+Fillers                                 63 removed, 133 narrower put back
+Nets routed again                       98, on M1 to M7: 96 whose
+                                        connections changed and 2 held
+                                        nets named by a short in the
+                                        first attempt
+Detailed route                          second attempt converged in 7
+                                        passes, 9.7 min on three threads
+Setup at SS, whole top (flow's          +8.9 ps before, +9.0 ps after
+constraints)
+Hold at FF, whole top                   +0.5 ps before and after
+Least setup of a new endpoint, worst    +225.8 ps (response_data[0])
+corner
+Least hold of a new endpoint, worst     +28.7 ps (flag 2's scan input)
+corner
+Flags against their leaves' other       flags 0 to 2 within each leaf's
+sinks                                   spread, or 0.1 ps before it;
+                                        flag 3 0.9 ps after it at SS
+                                        (570.7 against 568.6 to 569.8 ps)
+Top segment that takes the flags        chain 4's, from 504 to 508 flops
+======================================  ===================================
