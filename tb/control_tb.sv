// ============================================================================
// control_tb.sv : directed register-interface runs of swl_top
// ============================================================================

`timescale 1ns / 1ps

module swl_control_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int AXI_RESET_MIN  = 8;
  localparam int REBUILD_CYCLES = 256;
  localparam int WATCHDOG       = 40000;

  localparam logic [55:0] GOLDEN = 56'h9E3779B97F4A7C;

  // Register map
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RATE   = 12'h00C;
  localparam logic [11:0] REG_EPOCH  = 12'h010;
  localparam logic [11:0] REG_CMD    = 12'h018;
  localparam logic [11:0] REG_SEED   = 12'h040;

  localparam int CMD_CLEAR = 1;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;

  localparam int STATUS_SWEEP   = 0;
  localparam int STATUS_BUSY    = 1;
  localparam int STATUS_REBUILD = 2;
  localparam int STATUS_PENDING = 3;
  localparam int STATUS_ACTIVE  = 4;

  // Limits in axi cycles unless named otherwise
  localparam int ACCESS_TIMEOUT  = 1000;
  localparam int HANDSHAKE_SLACK = 2;
  localparam int SWEEP_LIMIT     = 2000;
  localparam int CLEAR_LIMIT     = 4000;

  // Seed way and values of the refused writes
  localparam int          SEED_WAY  = 1;
  localparam logic [31:0] SEED_LOW  = 32'hA5C3_0F96;
  localparam logic [31:0] SEED_HIGH = 32'h005A_3CE1;

  // Epoch run, in core cycles
  localparam int EPOCH_RESET      = 4096;
  localparam int EPOCH_VALUE      = 100;
  localparam int RATE_VALUE       = 1000;
  localparam int EPOCH_WRITE_AT   = 300;
  localparam int RATE_WRITE_AFTER = 30;
  localparam int SWAP_SEARCH      = 8192;

  // A RATE write starts its rebuild within 13 cycles of its address
  // handshake: 4 for the request to reach the core, 8 for the core side's
  // acknowledge bound and 1 for the rebuild to start. The swap is then seen
  // by the first STATUS read that samples after it, which ends at most two
  // polls later, and each poll is held to POLL_LIMIT.
  localparam int WRITE_REACH         = 4 + 8 + 1;
  localparam int POLL_LIMIT          = 16;
  localparam int HANDSHAKE_ALLOWANCE = WRITE_REACH + 2 * POLL_LIMIT;
  localparam int SWAP_LIMIT          = REBUILD_CYCLES + EPOCH_VALUE + HANDSHAKE_ALLOWANCE;

  // ==========================================================================
  // Clocks, resets and plusargs
  // ==========================================================================

  real    period_ns   = 1.0;
  real    half_period = 0.5;
  string  test_name   = "";
  longint core_edges  = 0;

  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      core_edges = core_edges + 1;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        req_valid    = 1'b0;
  logic        req_ready;
  logic [55:0] req_identity = '0;
  logic [23:0] req_tag      = '0;
  logic [7:0]  req_opcode   = '0;
  logic        res_valid;
  logic        res_ready    = 1'b1;
  logic [31:0] res_data;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  swl_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_identity  (req_identity),
    .req_tag       (req_tag),
    .req_opcode    (req_opcode),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR  [%0d] %s", core_edges, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE   [%0d] %s", core_edges, text);
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default:     return "none";
    endcase
  endfunction

  function automatic logic [55:0] reset_seed(int way);
    logic [55:0] value;
    int          shift;
    shift = (11 * (way + 1)) % 56;
    value = (GOLDEN << shift) | (GOLDEN >> (56 - shift));
    return value;
  endfunction

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // First core edge that samples core_rst_n high
  longint release_edge = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && release_edge == 0) release_edge = core_edges;
  end

  task automatic wait_release();
    while (release_edge == 0) @(negedge core_clk);
  endtask

  task automatic wait_until(longint edge_number);
    while (core_edges < edge_number) @(negedge core_clk);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          aw_fired;
  bit          w_fired;
  bit          b_fired;
  bit          ar_fired;
  bit          r_fired;
  longint      aw_edge;
  longint      b_edge;
  longint      ar_edge;
  longint      r_edge;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  // Handshakes, sampled on the edge at which they take place
  always @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_fired = 1'b1;
      aw_edge = core_edges;
    end
    if (s_axi_wvalid && s_axi_wready) w_fired = 1'b1;
    if (s_axi_bvalid && s_axi_bready) begin
      b_fired = 1'b1;
      b_edge = core_edges;
      b_resp = s_axi_bresp;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_fired = 1'b1;
      ar_edge = core_edges;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_fired = 1'b1;
      r_edge = core_edges;
      r_resp = s_axi_rresp;
      r_data = s_axi_rdata;
    end
  end

  // Edges are core edge numbers. Cycle counts are axi cycles from the axi
  // edge after which the access was presented.
  typedef struct {
    int          response;
    logic [31:0] data;
    int          handshake_cycles;
    int          total_cycles;
    longint      start_edge;
    longint      taken_edge;
    longint      done_edge;
  } access_t;

  longint point_edge = -1;

  // A point half a core cycle after an axi rising edge
  task automatic axi_point();
    do @(negedge core_clk); while (axi_clk != 1'b1);
    point_edge = core_edges;
  endtask

  // An access that follows another at once is presented at the point where
  // the last one ended, so that it reaches the slave on the next axi edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output access_t result);
    int waited;
    if (point_edge != core_edges || core_clk) axi_point();
    aw_fired = 1'b0;
    w_fired = 1'b0;
    b_fired = 1'b0;
    ar_fired = 1'b0;
    r_fired = 1'b0;
    result.start_edge = core_edges;
    result.response = -1;
    result.data = '0;
    result.handshake_cycles = -1;
    result.total_cycles = -1;
    result.taken_edge = -1;
    result.done_edge = -1;

    s_axi_awvalid = write;
    s_axi_awaddr = address;
    s_axi_wvalid = write;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = write;
    s_axi_arvalid = !write;
    s_axi_araddr = address;
    s_axi_rready = !write;

    waited = 0;
    while (write ? !b_fired : !r_fired) begin
      axi_point();
      if (aw_fired) s_axi_awvalid = 1'b0;
      if (w_fired) s_axi_wvalid = 1'b0;
      if (ar_fired) s_axi_arvalid = 1'b0;
      if (++waited > ACCESS_TIMEOUT) break;
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    if (write ? aw_fired : ar_fired) begin
      result.taken_edge = write ? aw_edge : ar_edge;
      result.handshake_cycles = int'(result.taken_edge - result.start_edge) / 2;
    end
    if (write ? b_fired : r_fired) begin
      result.done_edge = write ? b_edge : r_edge;
      result.total_cycles = int'(result.done_edge - result.start_edge) / 2;
      result.response = write ? int'(b_resp) : int'(r_resp);
      result.data = write ? '0 : r_data;
    end else begin
      fail($sformatf("%s of %03h not answered in %0d axi cycles", write ? "write" : "read", address, ACCESS_TIMEOUT));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, output access_t result);
    access(1'b1, address, data, result);
  endtask

  task automatic read_reg(input logic [11:0] address, output access_t result);
    access(1'b0, address, '0, result);
  endtask

  function automatic void expect_response(string what, access_t result, int expected);
    if (result.response != expected) begin
      fail($sformatf("%s answered %s, expected %s", what, response_name(result.response), response_name(expected)));
    end
  endfunction

  task automatic expect_read(string what, logic [11:0] address, logic [31:0] expected);
    access_t result;
    read_reg(address, result);
    expect_response(what, result, RESP_OKAY);
    if (result.response == RESP_OKAY && result.data != expected) begin
      fail($sformatf("%s read %08h, expected %08h", what, result.data, expected));
    end
  endtask

  // Reads STATUS until (STATUS & mask) == value, for at most limit axi cycles
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output access_t result);
    longint start;
    start = core_edges;
    forever begin
      read_reg(REG_STATUS, result);
      if (result.response == RESP_OKAY && (result.data & mask) == value) return;
      if (result.response < 0 || core_edges - start > 2 * limit) begin
        fail($sformatf("STATUS still %08h after %0d axi cycles, waiting for %08h under mask %08h",
                       result.data, (core_edges - start) / 2, value, mask));
        return;
      end
    end
  endtask

  // ==========================================================================
  // CLEAR and register access
  // ==========================================================================

  task automatic test_clear_access();
    access_t     idle_read;
    access_t     idle_write;
    access_t     result;
    access_t     status;
    logic [55:0] seed_reset;
    logic [11:0] seed_low_address;
    logic [11:0] seed_high_address;
    int          read_limit;
    int          write_limit;

    seed_reset = reset_seed(SEED_WAY);
    seed_low_address = REG_SEED + 12'(8 * SEED_WAY);
    seed_high_address = seed_low_address + 12'd4;

    // Start-up with the run bit at 0
    wait_release();
    poll_status('1, 32'd0, SWEEP_LIMIT, status);
    note($sformatf("sweep over, STATUS %08h", status.data));

    // Idle figures
    read_reg(REG_STATUS, idle_read);
    expect_response("idle STATUS read", idle_read, RESP_OKAY);
    write_reg(REG_CTRL, 32'd0, idle_write);
    expect_response("idle CTRL write of 0", idle_write, RESP_OKAY);
    read_limit = idle_read.handshake_cycles + HANDSHAKE_SLACK;
    write_limit = idle_write.total_cycles + HANDSHAKE_SLACK;
    note($sformatf("idle STATUS read: arready handshake after %0d axi cycles, answered after %0d",
                   idle_read.handshake_cycles, idle_read.total_cycles));
    note($sformatf("idle CTRL write: address handshake after %0d axi cycles, answered %s after %0d",
                   idle_write.handshake_cycles, response_name(idle_write.response), idle_write.total_cycles));

    // CLEAR
    write_reg(REG_CMD, CMD_CLEAR, result);
    note($sformatf("CMD CLEAR answered %s after %0d axi cycles", response_name(result.response), result.total_cycles));
    expect_response("CMD CLEAR", result, RESP_OKAY);

    // STATUS on the next axi cycle
    read_reg(REG_STATUS, status);
    note($sformatf("STATUS read after the CLEAR: arready handshake after %0d axi cycles (limit %0d), value %08h",
                   status.handshake_cycles, read_limit, status.data));
    if (status.handshake_cycles < 0 || status.handshake_cycles > read_limit) begin
      fail($sformatf("STATUS read during the CLEAR took %0d axi cycles to its handshake, limit %0d",
                     status.handshake_cycles, read_limit));
    end
    expect_response("STATUS read during the CLEAR", status, RESP_OKAY);
    if (!status.data[STATUS_BUSY] || !status.data[STATUS_SWEEP]) begin
      fail($sformatf("STATUS during the CLEAR is %08h, expected command busy and sweep set", status.data));
    end

    // Refused writes while the CLEAR is busy
    write_reg(REG_CTRL, 32'd1, result);
    note($sformatf("CTRL write of 1 during the CLEAR answered %s after %0d axi cycles (limit %0d)",
                   response_name(result.response), result.total_cycles, write_limit));
    expect_response("CTRL write during the CLEAR", result, RESP_SLVERR);
    if (result.total_cycles < 0 || result.total_cycles > write_limit) begin
      fail($sformatf("CTRL write during the CLEAR answered after %0d axi cycles, limit %0d",
                     result.total_cycles, write_limit));
    end

    write_reg(seed_low_address, SEED_LOW, result);
    note($sformatf("SEEDLO write of way %0d during the CLEAR answered %s after %0d axi cycles",
                   SEED_WAY, response_name(result.response), result.total_cycles));
    expect_response("SEEDLO write during the CLEAR", result, RESP_SLVERR);
    if (result.total_cycles < 0 || result.total_cycles > write_limit) begin
      fail($sformatf("SEEDLO write during the CLEAR answered after %0d axi cycles, limit %0d",
                     result.total_cycles, write_limit));
    end

    write_reg(seed_high_address, SEED_HIGH, result);
    note($sformatf("SEEDHI write of way %0d during the CLEAR answered %s after %0d axi cycles",
                   SEED_WAY, response_name(result.response), result.total_cycles));
    expect_response("SEEDHI write during the CLEAR", result, RESP_SLVERR);
    if (result.total_cycles < 0 || result.total_cycles > write_limit) begin
      fail($sformatf("SEEDHI write during the CLEAR answered after %0d axi cycles, limit %0d",
                     result.total_cycles, write_limit));
    end

    // The refused writes only count if the CLEAR was still running
    read_reg(REG_STATUS, status);
    note($sformatf("STATUS after the refused writes %08h", status.data));
    if (status.response != RESP_OKAY || !status.data[STATUS_BUSY]) begin
      fail($sformatf("CLEAR no longer busy after the refused writes (STATUS %08h)", status.data));
    end

    // End of the CLEAR
    poll_status(32'(1 << STATUS_BUSY), 32'd0, CLEAR_LIMIT, status);
    note($sformatf("CLEAR ended, STATUS %08h", status.data));

    // Nothing changed
    expect_read("CTRL after the CLEAR", REG_CTRL, 32'd0);
    expect_read("SEEDLO after the CLEAR", seed_low_address, seed_reset[31:0]);
    expect_read("SEEDHI after the CLEAR", seed_high_address, {8'd0, seed_reset[55:32]});

    // Run bit after the CLEAR
    write_reg(REG_CTRL, 32'd1, result);
    note($sformatf("CTRL write of 1 after the CLEAR answered %s", response_name(result.response)));
    expect_response("CTRL write after the CLEAR", result, RESP_OKAY);
    expect_read("CTRL after the run bit", REG_CTRL, 32'd1);
  endtask

  // ==========================================================================
  // Epoch restart
  // ==========================================================================

  task automatic test_epoch_restart();
    access_t result;
    access_t status;
    longint  rate_taken;
    longint  previous_done;
    longint  seen;
    longint  search_end;
    bit      initial_map;
    bit      rebuild_seen;
    bit      swapped;

    // Start-up, then the run bit
    wait_release();
    poll_status(32'(1 << STATUS_SWEEP), 32'd0, SWEEP_LIMIT, status);
    expect_read("EPOCH from reset", REG_EPOCH, 32'(EPOCH_RESET));
    write_reg(REG_CTRL, 32'd1, result);
    expect_response("CTRL write of 1", result, RESP_OKAY);
    read_reg(REG_STATUS, status);
    initial_map = status.data[STATUS_ACTIVE];
    note($sformatf("run set, STATUS %08h", status.data));

    // EPOCH, then RATE
    wait_until(release_edge + EPOCH_WRITE_AT);
    write_reg(REG_EPOCH, 32'(EPOCH_VALUE), result);
    note($sformatf("EPOCH write of %0d taken %0d cycles after the core reset ended, answered %s",
                   EPOCH_VALUE, result.taken_edge - release_edge, response_name(result.response)));
    expect_response("EPOCH write", result, RESP_OKAY);

    wait_until(result.taken_edge + RATE_WRITE_AFTER);
    write_reg(REG_RATE, 32'(RATE_VALUE), result);
    rate_taken = result.taken_edge;
    note($sformatf("RATE write of %0d taken %0d cycles after the core reset ended, answered %s",
                   RATE_VALUE, rate_taken - release_edge, response_name(result.response)));
    expect_response("RATE write", result, RESP_OKAY);

    // Poll for the swap
    rebuild_seen = 1'b0;
    swapped = 1'b0;
    previous_done = result.done_edge;
    seen = -1;
    search_end = rate_taken + SWAP_SEARCH;
    while (!swapped && core_edges < search_end) begin
      read_reg(REG_STATUS, status);
      if (status.response != RESP_OKAY) begin
        fail($sformatf("STATUS read answered %s while waiting for the swap", response_name(status.response)));
        break;
      end
      if (status.total_cycles * 2 > POLL_LIMIT) begin
        fail($sformatf("STATUS read took %0d core cycles, allowance assumes %0d", status.total_cycles * 2, POLL_LIMIT));
      end
      if (status.data[STATUS_REBUILD]) rebuild_seen = 1'b1;
      if (status.data[STATUS_ACTIVE] != initial_map) begin
        swapped = 1'b1;
        seen = status.done_edge;
        if (status.data[STATUS_REBUILD] || status.data[STATUS_PENDING]) begin
          fail($sformatf("active map changed with STATUS %08h, rebuild or swap still pending", status.data));
        end
      end else begin
        previous_done = status.done_edge;
      end
    end

    if (!swapped) begin
      fail($sformatf("no map swap within %0d cycles of the RATE write", SWAP_SEARCH));
      return;
    end
    note($sformatf("map swap seen by the STATUS read answered %0d cycles after the RATE write (previous read %0d)",
                   seen - rate_taken, previous_done - rate_taken));
    note($sformatf("map swap seen %0d cycles after the core reset ended", seen - release_edge));
    note($sformatf("window from the RATE write %0d to %0d cycles: rebuild %0d, epoch %0d, handshake allowance %0d",
                   REBUILD_CYCLES, SWAP_LIMIT, REBUILD_CYCLES, EPOCH_VALUE, HANDSHAKE_ALLOWANCE));
    if (!rebuild_seen) fail("STATUS never showed the rebuild busy after the RATE write");
    if (seen - rate_taken > SWAP_LIMIT) begin
      fail($sformatf("map swap seen %0d cycles after the RATE write, limit %0d", seen - rate_taken, SWAP_LIMIT));
    end
    if (seen - rate_taken < REBUILD_CYCLES) begin
      fail($sformatf("map swap seen %0d cycles after the RATE write, before its %0d-cycle rebuild could end",
                     seen - rate_taken, REBUILD_CYCLES));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Both resets at their minimum lengths from the first edge
    repeat (2 * AXI_RESET_MIN) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    case (test_name)
      "clear_access":  test_clear_access();
      "epoch_restart": test_epoch_restart();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (8) @(negedge core_clk);
    $display("test %s: %0d cycles, %0d errors", test_name, core_edges, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    while (core_edges < WATCHDOG) @(negedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
