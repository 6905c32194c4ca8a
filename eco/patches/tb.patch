--- a/tb/swl_tb.sv
+++ b/tb/swl_tb.sv
@@ -49,7 +49,7 @@
   localparam int REFRESH_WORDS     = 22;
 
   localparam logic [55:0] GOLDEN   = 56'h9E3779B97F4A7C;
-  localparam logic [31:0] ID_VALUE = 32'h5357_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h5357_4C02;
 
   localparam logic [7:0] OPCODE_LOOKUP = 8'h01;
   localparam logic [7:0] OPCODE_PROBE  = 8'h02;
@@ -62,6 +62,7 @@
   localparam logic [11:0] REG_EPOCH  = 12'h010;
   localparam logic [11:0] REG_AGELIM = 12'h014;
   localparam logic [11:0] REG_CMD    = 12'h018;
+  localparam logic [11:0] REG_OVFL   = 12'h01C;
   localparam logic [11:0] REG_DKEYLO = 12'h020;
   localparam logic [11:0] REG_DKEYHI = 12'h024;
   localparam logic [11:0] REG_SEED   = 12'h040;
@@ -1387,6 +1388,7 @@
       REG_AGELIM: return RESP_OKAY;
       REG_DKEYLO: return RESP_OKAY;
       REG_DKEYHI: return RESP_OKAY;
+      REG_OVFL:   return RESP_OKAY;
       REG_CMD: begin
         if (command_busy) return RESP_SLVERR;
         if (data == CMD_CLEAR) return reg_run ? RESP_SLVERR : RESP_OKAY;
@@ -1400,7 +1402,7 @@
   endfunction
 
   function automatic bit mapped(logic [11:0] a);
-    if (a <= REG_CMD && a != 12'h01C) return 1'b1;
+    if (a <= REG_OVFL) return 1'b1;
     if (a == REG_DKEYLO || a == REG_DKEYHI || a == REG_REQCNT || a == REG_RESCNT) return 1'b1;
     if (a >= REG_SEED && a < REG_SEED + 8 * WAYS) return 1'b1;
     if (a >= REG_CNT && a < REG_CNT + 12'h080 && a[4:2] < EVENTS) return 1'b1;
@@ -1489,6 +1491,7 @@
         value = reg_dkeyhi;
         mask = mask & 32'h00FF_FFFF;
       end
+      REG_OVFL:   mask = mask & 32'hFFFF_FFF0;
       REG_STATUS, REG_CMD, REG_REQCNT, REG_RESCNT: begin
         mask = '0;
         if (a == REG_CMD) response = RESP_ANY;
@@ -3105,11 +3108,11 @@
     expect_write(REG_REQCNT, 0, RESP_SLVERR);
     expect_write(REG_RESCNT, 0, RESP_SLVERR);
     expect_read(REG_ID, ID_VALUE);
-    expect_read(12'h01C, 0, RESP_DECERR);
+    expect_read(12'h02C, 0, RESP_DECERR);
     expect_read(12'h028, 0, RESP_DECERR);
     expect_read(12'h188, 0, RESP_DECERR);
     expect_read(12'hFFC, 0, RESP_DECERR);
-    expect_write(12'h01C, 1, RESP_DECERR);
+    expect_write(12'h02C, 1, RESP_DECERR);
     expect_write(12'h800, 1, RESP_DECERR);
 
     // A command while another is busy
@@ -3477,6 +3480,226 @@
   endtask
 
   // ==========================================================================
+  // Overflow flags
+  // ==========================================================================
+
+  localparam int OVFL_READ  = 0;
+  localparam int OVFL_COUNT = 1;
+  localparam int OVFL_WRITE = 2;
+
+  // A full walk in an idle partition counts its overflow a fixed number of
+  // cycles after its trigger is taken. The four read handshakes from
+  // OVFL_FIRST must straddle that count, and an access is issued OVFL_LEAD
+  // cycles before its handshake is due.
+  localparam int OVFL_FIRST = 24;
+  localparam int OVFL_LEAD  = 6;
+
+  typedef struct {
+    int kind;
+    int delta;
+  } ovfl_access_t;
+
+  task automatic send_trigger(logic [55:0] trigger, int skew, output longint taken);
+    longint seq;
+    axi_point();
+    repeat (skew) @(negedge core_clk);
+    seq = push_request(trigger, OPCODE_LOOKUP);
+    wait_taken(seq);
+    taken = taken_edge[seq];
+  endtask
+
+  // One access whose address handshake falls delta core cycles after the
+  // edge that took the trigger
+  task automatic timed_access(ovfl_access_t access, int part, longint taken, output logic [31:0] data);
+    int     response;
+    longint handshake;
+    while (core_edges < taken + access.delta - OVFL_LEAD) @(negedge core_clk);
+    case (access.kind)
+      OVFL_READ:  axi_read(REG_OVFL, data, response);
+      OVFL_COUNT: axi_read(REG_CNT + 12'(32 * part + 4 * EV_OVERFLOW), data, response);
+      default:    axi_write(REG_OVFL, 32'(1) << part, response);
+    endcase
+    handshake = (access.kind == OVFL_WRITE) ? aw_edge : ar_edge;
+    if (response != RESP_OKAY) fail($sformatf("timed OVFL access of kind %0d answered %0d", access.kind, response));
+    if (handshake - taken != longint'(access.delta)) begin
+      fail($sformatf("timed access due %0d cycles after the trigger came %0d cycles after", access.delta, handshake - taken));
+    end
+  endtask
+
+  // The read window gives the last handshake whose read misses the set,
+  // and so executes in the cycle of the overflow count. A counter read
+  // there must miss the count too, and a write of 1 there must leave the
+  // flag set. Handshakes fall on AXI edges, so each trial takes a pending
+  // access of the parity that its trigger allows.
+  task automatic overflow_alignment(int part);
+    ovfl_access_t pending [$];
+    ovfl_access_t access;
+    logic [31:0]  data;
+    logic [31:0]  value;
+    logic [31:0]  count_start;
+    logic [31:0]  count_end;
+    longint       taken;
+    int           seen [int];
+    int           aligned;
+    int           parity;
+    int           trial;
+    bit           boundary_known;
+
+    /* verilator unroll_disable */
+    for (int d = 0; d < 4; d++) pending.push_back('{OVFL_READ, OVFL_FIRST + d});
+    boundary_known = 1'b0;
+    aligned = 0;
+    trial = 0;
+    foreach (trigger_keys[i]) begin
+      if (pending.size() == 0) break;
+      if (trigger_lengths[i] != MAX_DISPLACEMENTS || partition_of(trigger_keys[i]) != part) continue;
+      read_reg(REG_CNT + 12'(32 * part + 4 * EV_OVERFLOW), count_start);
+      send_trigger(trigger_keys[i], trial % 2, taken);
+      trial++;
+      parity = int'((ar_edge + taken) % 2);
+      access.kind = -1;
+      foreach (pending[k]) begin
+        if ((pending[k].delta % 2) == parity) begin
+          access = pending[k];
+          pending.delete(k);
+          break;
+        end
+      end
+      if (access.kind >= 0) timed_access(access, part, taken, value);
+      quiesce(16);
+      read_reg(REG_CNT + 12'(32 * part + 4 * EV_OVERFLOW), count_end);
+      if (count_end == count_start) fail($sformatf("full walk %0d of partition %0d counted no overflow", i, part));
+      read_reg(REG_OVFL, data);
+      case (access.kind)
+        OVFL_READ: seen[access.delta] = int'(value[part]);
+        OVFL_COUNT: begin
+          if ((value != count_start) != (access.delta > aligned)) begin
+            fail($sformatf("overflow counter read %0d cycles after the trigger gave %0d, %0d before the walk, aligned at %0d",
+                           access.delta, value, count_start, aligned));
+          end
+        end
+        default: ;
+      endcase
+      if (access.kind == OVFL_WRITE) begin
+        if (data[part] != (access.delta <= aligned)) begin
+          fail($sformatf("write of 1 %0d cycles after the trigger left OVFL bit %0d at %0d, aligned at %0d",
+                         access.delta, part, data[part], aligned));
+        end
+      end else if (!data[part]) begin
+        fail($sformatf("OVFL bit %0d clear after a full walk of its partition", part));
+      end
+      if (trace) note($sformatf("OVFL trial %0d: kind %0d at %0d cycles, access %08h, flag %0d", trial, access.kind, access.delta, value, data[part]));
+      write_reg(REG_OVFL, 32'(1) << part);
+      expect_read(REG_OVFL, 0);
+
+      // Boundary from a complete read window
+      if (!boundary_known && pending.size() == 0) begin
+        int previous;
+        previous = 0;
+        aligned = OVFL_FIRST - 1;
+        /* verilator unroll_disable */
+        for (int d = OVFL_FIRST; d < OVFL_FIRST + 4; d++) begin
+          if (seen[d] < previous) fail($sformatf("OVFL reads across the window are not monotonic at %0d cycles", d));
+          if (seen[d] == 0) aligned = d;
+          previous = seen[d];
+        end
+        if (aligned < OVFL_FIRST || aligned == OVFL_FIRST + 3) begin
+          fail($sformatf("the OVFL set is outside the read window from %0d cycles", OVFL_FIRST));
+        end
+        boundary_known = 1'b1;
+        pending.push_back('{OVFL_WRITE, aligned});
+        pending.push_back('{OVFL_WRITE, aligned + 1});
+        pending.push_back('{OVFL_WRITE, aligned - 1});
+        pending.push_back('{OVFL_COUNT, aligned});
+        pending.push_back('{OVFL_COUNT, aligned + 1});
+      end
+    end
+    if (pending.size() != 0 || !boundary_known) fail($sformatf("%0d timed OVFL accesses left without a full walk", pending.size()));
+  endtask
+
+  // The axi run carries the overflow flags too, so that the bench keeps
+  // twelve runs
+  task automatic test_axi_ovfl();
+    test_axi();
+    reset_core(0);
+    test_ovfl();
+  endtask
+
+  task automatic test_ovfl();
+    logic [31:0] data;
+    logic [31:0] flags;
+    logic [31:0] count_start [PARTS];
+
+    bring_up(1'b1);
+    expect_read(REG_ID, ID_VALUE);
+    expect_read(REG_OVFL, 0);
+
+    // Set and clear in one cycle, on the full walks of partition 0
+    load_chains("tests/cases/chains_burst.hex");
+    insert_setup(4);
+    overflow_alignment(0);
+
+    // Two full walks sent back to back drop their last victims in the same
+    // cycle, so the only overflow count of the pair is 2
+    reset_core(0);
+    set_run(1'b1);
+    insert_setup(4);
+    read_reg(REG_CNT + 12'(4 * EV_OVERFLOW), count_start[0]);
+    void'(push_request(trigger_keys[0], OPCODE_LOOKUP));
+    void'(push_request(trigger_keys[1], OPCODE_LOOKUP));
+    quiesce(16);
+    read_reg(REG_CNT + 12'(4 * EV_OVERFLOW), data);
+    if (data != count_start[0] + 2) fail($sformatf("two full walks counted %0d overflows", data - count_start[0]));
+    expect_read(REG_OVFL, 32'h1);
+
+    // A full table, then first-sight identities in one partition at a time
+    // until its overflow counter moves
+    reset_core(0);
+    set_run(1'b1);
+    expect_read(REG_OVFL, 0);
+    foreach (fill_keys[i]) void'(push_request(fill_keys[i], OPCODE_LOOKUP));
+    quiesce();
+    write_reg(REG_OVFL, 32'hF);
+    expect_read(REG_OVFL, 0);
+    flags = 0;
+    /* verilator unroll_disable */
+    for (int p = 0; p < PARTS; p++) begin
+      read_reg(REG_CNT + 12'(32 * p + 4 * EV_OVERFLOW), count_start[p]);
+      traffic_part = p;
+      traffic_mode = TRAFFIC_FRESH;
+      data = count_start[p];
+      while (data == count_start[p] && core_edges < core_release_edge + 100000) begin
+        read_reg(REG_CNT + 12'(32 * p + 4 * EV_OVERFLOW), data);
+      end
+      quiesce();
+      if (data == count_start[p]) fail($sformatf("first-sight identities in a full partition %0d counted no overflow", p));
+      flags[p] = 1'b1;
+      expect_read(REG_OVFL, flags);
+    end
+
+    // Writes clear only the bits written with 1
+    write_reg(REG_OVFL, 32'h4);
+    expect_read(REG_OVFL, 32'hB);
+    write_reg(REG_OVFL, 32'h0);
+    expect_read(REG_OVFL, 32'hB);
+    write_reg(REG_OVFL, 32'hFFFF_FFF0);
+    expect_read(REG_OVFL, 32'hB);
+    expect_write(REG_OVFL, 32'hF, RESP_SLVERR, 4'h1);
+    expect_read(REG_OVFL, 32'hB);
+
+    // AXI reset and CLEAR keep the flags, a core reset clears them
+    reset_axi();
+    expect_read(REG_OVFL, 32'hB);
+    set_run(1'b0);
+    clear_table();
+    expect_read(REG_OVFL, 32'hB);
+    expect_read(REG_ID, ID_VALUE);
+    reset_core(0);
+    expect_read(REG_OVFL, 0);
+    expect_read(REG_ID, ID_VALUE);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3553,18 +3776,19 @@
   initial begin wait (test_started); if (test_name == "delete")       begin test_delete();       test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "age")          begin test_age();          test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "rate")         begin test_rate();         test_finished = 1'b1; end end
-  initial begin wait (test_started); if (test_name == "axi")          begin test_axi();          test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_name == "axi")          begin test_axi_ovfl();     test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "backpressure") begin test_backpressure(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "core_reset")   begin test_core_reset();   test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "axi_reset")    begin test_axi_reset();    test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "both_resets")  begin test_both_resets();  test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "workload")     begin test_workload();     test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_name == "ovfl")         begin test_ovfl();         test_finished = 1'b1; end end
 
   initial begin
     wait (test_started);
     cycles(2);
     if (!(test_name inside {"basic", "repeat", "displace", "delete", "age", "rate", "axi", "backpressure",
-                            "core_reset", "axi_reset", "both_resets", "workload"})) begin
+                            "core_reset", "axi_reset", "both_resets", "workload", "ovfl"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1'b1;
     end
