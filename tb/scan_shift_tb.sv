// ============================================================================
// scan_shift_tb.sv : scan load, capture and unload of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam real SHIFT_HALF     = 5.0;
  localparam real CORE_HALF      = 0.5;
  localparam real CORE_PERIOD    = 2 * CORE_HALF;
  localparam int  SCAN_EN_CYCLES = 10;
  localparam int  CAPTURE_PULSES = 2;
  localparam int  SHIFTS         = LONGEST + PATTERN_BITS - 1;
  localparam int  SHOWN          = 4;

  logic              core_clk = 1'b0;
  logic              axi_clk  = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Functional inputs are left open, since the scan mux ignores them in shift
  // and the captured state is not compared.
`ifdef TOP_LEVEL
  swl_top dut (
    .core_clk   (core_clk),
    .axi_clk    (axi_clk),
    .core_rst_n (1'b1),
    .axi_rst_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  swl_part dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Scan enable against the capture edges
  // ==========================================================================

  // The flow's constraints give every path from scan_en SCAN_EN_CYCLES cycles
  // of the capturing clock. That multicycle holds only while scan_en changes
  // at least as far from every capture edge, before and after it, so a closer
  // change fails the run. An axi_clk edge needs twice the time of a core_clk
  // edge, because its cycle is two core cycles.
  localparam int  CORE = 0;
  localparam int  AXI  = 1;
  localparam real CAPTURE_PERIOD [2] = '{CORE_PERIOD, 2 * CORE_PERIOD};

  realtime last_change      = -1.0e9;
  realtime last_capture [2] = '{-1.0e9, -1.0e9};
  int      capture_edges    = 0;
  int      enable_changes   = 0;
  int      enable_faults    = 0;

  function automatic string clock_name(int clock);
    return clock == CORE ? "core_clk" : "axi_clk";
  endfunction

  function automatic void capture_edge(int clock);
    real margin;
    if (scan_en !== 1'b0) return;
    margin = SCAN_EN_CYCLES * CAPTURE_PERIOD[clock];
    capture_edges++;
    if ($realtime - last_change < margin) begin
      enable_faults++;
      $display("scan_en changed %0.3f ns before a capture edge of %s at %0.3f ns, %0.3f ns needed",
               $realtime - last_change, clock_name(clock), $realtime, margin);
    end
    last_capture[clock] = $realtime;
  endfunction

  always @(posedge core_clk) capture_edge(CORE);
`ifdef TOP_LEVEL
  always @(posedge axi_clk) capture_edge(AXI);
`endif

  // The declared value of scan_en raises an event at time 0, which is no change
  always @(scan_en) if ($realtime > 0) begin
    enable_changes++;
    for (int clock = CORE; clock <= AXI; clock++) begin
      if ($realtime - last_capture[clock] < SCAN_EN_CYCLES * CAPTURE_PERIOD[clock]) begin
        enable_faults++;
        $display("scan_en changed %0.3f ns after a capture edge of %s at %0.3f ns, %0.3f ns needed",
                 $realtime - last_capture[clock], clock_name(clock), last_capture[clock],
                 SCAN_EN_CYCLES * CAPTURE_PERIOD[clock]);
      end
    end
    last_change = $realtime;
  end

  // ==========================================================================
  // Tester
  // ==========================================================================

  // Shift runs both clocks at 100 MHz with aligned edges. Capture gives
  // core_clk pulses at 1.0 GHz, with axi_clk rising on every other one.
  // scan_en changes SCAN_EN_SETTLE core cycles before the first pulse and
  // after the last, which is ten axi_clk cycles.
  localparam int SCAN_EN_SETTLE = 2 * SCAN_EN_CYCLES;

  task automatic shift_pulse();
    #(SHIFT_HALF);
    core_clk = 1'b1;
    axi_clk  = 1'b1;
    #(SHIFT_HALF);
    core_clk = 1'b0;
    axi_clk  = 1'b0;
  endtask

  task automatic capture(int lead_cycles, int lag_cycles);
    scan_en = 1'b0;
    #(lead_cycles * CORE_PERIOD);
    for (int pulse = 0; pulse < CAPTURE_PULSES; pulse++) begin
      if (pulse > 0) #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk  = (pulse % 2 == 0);
      #(CORE_HALF);
      core_clk = 1'b0;
    end
    #(lag_cycles * CORE_PERIOD - CORE_HALF);
    scan_en = 1'b1;
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  bit          sent [CHAINS][2 * SHIFTS + 1];
  logic [31:0] lfsr [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          captured [CHAINS];
  int          changed [CHAINS];
  bit          after_capture = 1'b0;

  function automatic void present(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      sent[chain][shift] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
  endfunction

  // Bit presented before rising edge 'shift' reaches scan_out after edge
  // shift + LENGTH - 1, inverted once for every inverting stage. After the
  // capture, the bits loaded before it come out as captured state, which is
  // only counted where it differs from the load.
  function automatic void compare(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift >= LENGTH[chain]) begin
        int   first;
        logic expected;
        first = shift - LENGTH[chain] + 1;
        expected = sent[chain][first] ^ INVERT[chain];
        if (after_capture && first <= SHIFTS) begin
          captured[chain]++;
          if (scan_out[chain] !== expected) changed[chain]++;
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
      end
    end
  endfunction

  int lead_cycles = SCAN_EN_SETTLE;
  int lag_cycles  = SCAN_EN_SETTLE;

  initial begin
    bit failed;

    void'($value$plusargs("scan_en_lead=%d", lead_cycles));
    void'($value$plusargs("scan_en_lag=%d", lag_cycles));
    if (lead_cycles < 1 || lag_cycles < 1) begin
      $display("SCAN SHIFT FAIL: scan_en lead %0d and lag %0d must be at least one core cycle", lead_cycles, lag_cycles);
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
      captured[chain] = 0;
      changed[chain] = 0;
    end

    // Load
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      present(shift);
      shift_pulse();
      compare(shift);
    end

    // Capture
    capture(lead_cycles, lag_cycles);
    after_capture = 1'b1;
    compare(SHIFTS);

    // Unload while the next pattern is loaded
    for (int shift = SHIFTS + 1; shift <= 2 * SHIFTS; shift++) begin
      present(shift);
      shift_pulse();
      compare(shift);
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d mismatches, %0d of %0d captured bits changed",
               chain, LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting", checked[chain],
               mismatches[chain], changed[chain], captured[chain]);
      if (mismatches[chain] != 0 || checked[chain] < 2 * PATTERN_BITS || captured[chain] != LENGTH[chain]) begin
        failed = 1'b1;
      end
    end

    $display("scan_en: %0d changes, %0d capture edges, %0d changes within %0d cycles of a capture edge",
             enable_changes, capture_edges, enable_faults, SCAN_EN_CYCLES);
    if (enable_faults != 0 || enable_changes < 2 || capture_edges < CAPTURE_PULSES) failed = 1'b1;

    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d shifts in, %0d capture pulses, %0d shifts out", SHIFTS, CAPTURE_PULSES, SHIFTS);
    $finish;
  end

endmodule
