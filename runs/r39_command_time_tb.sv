// ============================================================================
// r39_command_time_tb.sv : DELETE and AGE times under request traffic
// ============================================================================
module r39_command_time_tb;
  import swl_pkg::*;

  logic core_clk = 0, axi_clk = 0, core_rst_n = 0, axi_rst_n = 0;
  longint edges = 0;
  initial forever begin #0.5; edges++; core_clk = 1; axi_clk = ~axi_clk; #0.5; core_clk = 0; end

  logic        req_valid = 0, req_ready;
  logic [55:0] req_identity = '0;
  logic [23:0] req_tag = '0;
  logic [7:0]  req_opcode = 8'h01;
  logic        res_valid, res_ready = 1;
  logic [31:0] res_data;
  logic        awvalid = 0, awready, wvalid = 0, wready, bvalid, bready = 0;
  logic [11:0] awaddr = 0; logic [31:0] wdata = 0; logic [1:0] bresp;
  logic        arvalid = 0, arready, rvalid, rready = 0; logic [11:0] araddr = 0;
  logic [31:0] rdata; logic [1:0] rresp; logic [7:0] scan_out;

  swl_top dut (.core_clk(core_clk), .axi_clk(axi_clk), .core_rst_n(core_rst_n), .axi_rst_n(axi_rst_n),
    .req_valid(req_valid), .req_ready(req_ready), .req_identity(req_identity), .req_tag(req_tag),
    .req_opcode(req_opcode), .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_wvalid(wvalid),
    .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF), .s_axi_bvalid(bvalid),
    .s_axi_bready(bready), .s_axi_bresp(bresp), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_araddr(araddr), .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata),
    .s_axi_rresp(rresp), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out));

  // ------------------------------------------------------------------ AXI
  task automatic axi_point(); do @(negedge core_clk); while (axi_clk != 1'b1); endtask
  bit aw_f, w_f, b_f;
  always @(posedge axi_clk) begin
    if (awvalid && awready) aw_f = 1;
    if (wvalid && wready) w_f = 1;
    if (bvalid && bready) b_f = 1;
  end
  task automatic axi_write(logic [11:0] a, logic [31:0] d);
    axi_point();
    aw_f = 0; w_f = 0; b_f = 0;
    awvalid = 1; wvalid = 1; bready = 1; awaddr = a; wdata = d;
    while (!b_f) begin
      axi_point();
      if (aw_f) awvalid = 0;
      if (w_f) wvalid = 0;
    end
    bready = 0;
    if (bresp != 0) $display("AXI write %03h = %0d answered %0d", a, d, bresp);
  endtask

  // ------------------------------------------------------------------ keys
  logic [55:0] key;            // the delete key, partition 0
  logic [2:0]  key_bank;
  longint      gen = 64'h1234;

  function automatic logic [55:0] mix(longint n);
    logic [55:0] v;
    v = 56'(n * 64'h9E3779B97F4A7C15) ^ 56'(n << 17) ^ 56'hA5A5_0000_5A5A;
    return v;
  endfunction
  function automatic logic [2:0] banks(logic [55:0] k);
    for (int w = 0; w < WAYS; w++) banks[w] = way_hash(k, seed_reset(w), w)[8];
  endfunction
  function automatic logic [55:0] next_id(bit on_banks);
    logic [55:0] k;
    forever begin
      gen++;
      k = mix(gen);
      if (identity_hash(k)[1:0] != 2'd0) continue;
      if (on_banks && banks(k) != key_bank) continue;
      return k;
    end
  endfunction

  // ------------------------------------------------------------------ traffic
  // 0 none, 1 single identity, 2 first sight on the key's banks,
  // 3 mix (first sight on key's banks, first sight anywhere in the partition,
  //   repeats of filled keys), 4 a queued list only (fill)
  int          mode = 0;
  int          backpressure = 0;   // 0 none, 1 res_ready low, 2 random
  logic [55:0] single_id;
  logic [55:0] cur;
  bit          offered = 0;
  logic [55:0] fill_list [$];
  logic [55:0] queue_once [$];
  longint      taken_count = 0;
  int unsigned rnd = 1;

  function automatic int unsigned rand_u();
    rnd = rnd * 1103515245 + 12345;
    return rnd >> 8;
  endfunction

  function automatic logic [55:0] pick();
    int r;
    if (queue_once.size() > 0) return queue_once.pop_front();
    case (mode)
      1: return single_id;
      2: return next_id(1);
      3: begin
        r = rand_u() % 8;
        if (r < 4) return next_id(1);
        if (r < 6) return next_id(0);
        if (fill_list.size() > 0) return fill_list[rand_u() % fill_list.size()];
        return next_id(0);
      end
      default: return next_id(0);
    endcase
  endfunction

  bit need_new = 1;
  always @(negedge core_clk) begin
    if (offered) begin taken_count++; need_new = 1; end
    if (mode != 0 || queue_once.size() > 0 || !need_new) begin
      if (need_new) begin cur = pick(); need_new = 0; end
      req_valid    = 1;
      req_identity = cur;
      req_tag      = req_tag + 1;
    end else begin
      req_valid = 0;
    end
    offered = req_valid && req_ready;
    case (backpressure)
      1: res_ready = 0;
      2: res_ready = rand_u() % 2;
      default: res_ready = 1;
    endcase
  end

  // ------------------------------------------------------------------ monitors
  longint cmd_start = 0, cmd_end = 0, inject_edge = 0;
  bit     busy_q = 0;
  longint claim_wait, write_wait, relookups, claim_enter, write_enter;
  longint pipe_edge_first_claim;
  int     dstate_q;
  longint claim_bubbles, pointer_moves;
  int     pointer_prev;
  bit     trace = $test$plusargs("trace");
  longint gap_pulses;
  longint sweep_end [4];
  bit     sweep_q [4];

  longint ins0 = 0, ovf0 = 0, ref0 = 0;
  always @(posedge core_clk) begin
    if (dut.u_part0.evt_insert) ins0++;
    ovf0 += dut.u_part0.evt_overflow;
  end

  always @(negedge core_clk) begin
    int ds;
    if (dut.u_control.command_busy && !busy_q) begin
      cmd_start = edges; inject_edge = 0; claim_wait = 0; write_wait = 0; relookups = 0;
      gap_pulses = 0; claim_bubbles = 0; pointer_moves = 0; pointer_prev = -1; for (int p = 0; p < 4; p++) sweep_end[p] = 0;
    end
    if (!dut.u_control.command_busy && busy_q) cmd_end = edges;
    busy_q = dut.u_control.command_busy;
    if (busy_q && dut.u_control.command_step == 3'd5 && dut.u_control.delete_injected && inject_edge == 0)
      inject_edge = edges + 1;
    ds = int'(dut.u_part0.u_delete.state_q);
    if (busy_q) begin
      if (ds == 1) begin
        int wq, pq;
        wq = int'(dut.u_part0.u_delete.way_q);
        pq = int'(dut.u_part0.u_arbiter.pointer_q[wq]);
        if (!dut.u_part0.search_read) begin
          claim_bubbles++;
          if (trace) $display("  bubble @%0d way %0d ptr %0d urgent %0d wait %0d claimed0 %0d wreq %03h wgrant %03h rreq %03h rgrant %03h fast %02h wdirect %03h",
            edges - cmd_start, wq, pq, dut.u_part0.u_arbiter.urgent[wq], dut.u_part0.u_arbiter.pointer_wait_q[wq],
            dut.u_part0.u_arbiter.target_claimed[0], dut.u_part0.u_arbiter.write_request, dut.u_part0.u_arbiter.write_grant,
            dut.u_part0.u_arbiter.read_request, dut.u_part0.u_arbiter.read_grant, dut.u_part0.u_arbiter.fast_grant,
            dut.u_part0.u_arbiter.write_direct);
          if (trace) $display("    free %b %b %b cand0 %03h %03h %03h cand1 %03h %03h %03h wlost %03h rready %03h dread way %0d idx %03h gap %0d hold %0d relookup_blocked %0d",
            dut.u_part0.u_arbiter.g_read[0].free, dut.u_part0.u_arbiter.g_read[1].free, dut.u_part0.u_arbiter.g_read[2].free,
            dut.u_part0.u_arbiter.g_read[0].candidate[0], dut.u_part0.u_arbiter.g_read[1].candidate[0], dut.u_part0.u_arbiter.g_read[2].candidate[0],
            dut.u_part0.u_arbiter.g_read[0].candidate[1], dut.u_part0.u_arbiter.g_read[1].candidate[1], dut.u_part0.u_arbiter.g_read[2].candidate[1],
            dut.u_part0.u_arbiter.write_lost, dut.u_part0.u_arbiter.read_ready,
            dut.u_part0.u_delete.read_way, dut.u_part0.u_delete.read_index, dut.u_part0.gap_request, dut.u_part0.u_arbiter.holdoff_q,
            dut.u_part0.relookup_request);
        end
        if (pq != pointer_prev) pointer_moves++;
        pointer_prev = pq;
      end else pointer_prev = -1;
      if (ds == 1) claim_wait++;
      if (ds == 3) write_wait++;
      if (ds == 4 && dstate_q != 4) relookups++;
      if (dut.u_part0.gap_request) gap_pulses++;
    end
    dstate_q = ds;
    sweep_q[0] = dut.u_part0.u_sweep.state_q != 0;
    sweep_q[1] = dut.u_part1.u_sweep.state_q != 0;
    sweep_q[2] = dut.u_part2.u_sweep.state_q != 0;
    sweep_q[3] = dut.u_part3.u_sweep.state_q != 0;
    for (int p = 0; p < 4; p++) if (busy_q && sweep_q[p]) sweep_end[p] = edges;
  end

  task automatic wait_cmd(output longint took, input longint limit);
    longint t0 = edges;
    @(negedge core_clk);
    while (!busy_q) @(negedge core_clk);
    while (busy_q) begin
      @(negedge core_clk);
      if (edges - t0 > limit) begin $display("TIMEOUT after %0d", limit); $finish; end
    end
    took = cmd_end - cmd_start;
  endtask

  // ------------------------------------------------------------------ test
  initial begin
    string  cmd;
    int     repeats, warm;
    longint took, worst, best, sum, limit;
    int     fill;
    int     saved_mode;
    logic [55:0] fill_key;
    if (!$value$plusargs("mode=%d", mode)) mode = 1;
    if (!$value$plusargs("bp=%d", backpressure)) backpressure = 0;
    if (!$value$plusargs("cmd=%s", cmd)) cmd = "delete";
    if (!$value$plusargs("repeats=%d", repeats)) repeats = 20;
    if (!$value$plusargs("warm=%d", warm)) warm = 3000;
    if (!$value$plusargs("fill=%d", fill)) fill = 0;
    if (!$value$plusargs("seed=%d", rnd)) rnd = 1;
    if (!$value$plusargs("limit=%d", limit)) limit = 64'd20000000;
    gen = 64'h1000 + 64'(rnd) * 64'h100000;
    saved_mode = mode;
    begin
      mode = 0;
      // delete key in partition 0
      key = next_id(0); key_bank = banks(key);
      // single identity: other key, same partition, same banks
      single_id = next_id(1);
      mode = saved_mode;
    end
    $display("key %014h banks %03b single %014h mode %0d bp %0d cmd %s", key, key_bank, single_id, mode, backpressure, cmd);

    begin mode = 0;
      repeat (20) @(negedge core_clk);
      core_rst_n = 1; axi_rst_n = 1;
      while (dut.u_control.sweep) @(negedge core_clk);
      repeat (10) @(negedge core_clk);
      axi_write(12'h004, 1);
      // fill partition 0 with first-sight identities on any bank
      for (int i = 0; i < fill; i++) begin fill_key = next_id(0); fill_list.push_back(fill_key); queue_once.push_back(fill_key); end
      queue_once.push_back(key);
      while (queue_once.size() > 0) @(negedge core_clk);
      repeat (200) @(negedge core_clk);
      $display("filled: %0d requests taken, inserts p0 %0d, overflow %0d", taken_count, ins0, ovf0);
      mode = saved_mode;
    end

    repeat (warm) @(negedge core_clk);

    worst = 0; best = 64'h7fffffffffffffff; sum = 0;
    for (int r = 0; r < repeats; r++) begin
      if (cmd == "delete") begin
        axi_write(12'h020, key[31:0]);
        axi_write(12'h024, {8'd0, key[55:32]});
        axi_write(12'h018, 3);
        wait_cmd(took, limit);
        $display("DELETE %0d: %0d cycles (inject +%0d, claim %0d, write %0d, relookups %0d, gaps %0d, claim bubbles %0d, pointer moves %0d) found %0d",
                 r, took, inject_edge - cmd_start, claim_wait, write_wait, relookups, gap_pulses, claim_bubbles, pointer_moves,
                 dut.u_control.delete_found);
        // put the key back into the table with the traffic stopped, then
        // start the traffic again for a varied warm-up
        mode = 0;
        repeat (2000) @(negedge core_clk);
        queue_once.push_back(key);
        repeat (100) @(negedge core_clk);
        mode = saved_mode;
        repeat (warm / 4 + rand_u() % warm) @(negedge core_clk);
      end else begin
        axi_write(12'h018, 2);
        wait_cmd(took, limit);
        $display("AGE %0d: %0d cycles (sweep end p0 +%0d p1 +%0d p2 +%0d p3 +%0d, gaps p0 %0d)", r, took,
                 sweep_end[0] - cmd_start, sweep_end[1] - cmd_start, sweep_end[2] - cmd_start,
                 sweep_end[3] - cmd_start, gap_pulses);
        repeat (100 + rand_u() % 100) @(negedge core_clk);
      end
      if (took > worst) worst = took;
      if (took < best) best = took;
      sum += took;
    end
    $display("SUMMARY cmd %s mode %0d bp %0d fill %0d: best %0d worst %0d mean %0d over %0d, requests %0d, p0 insert %0d overflow %0d",
             cmd, mode, backpressure, fill, best, worst, sum / repeats, repeats, taken_count, ins0, ovf0);
    $finish;
  end
endmodule
