// ============================================================================
// arbiter_wait_check.sv : bounded read wait under walk steps
// ============================================================================

// The arbiter serves held reads under walk steps (arbiter_walk_env.sv), and
// the output rises when the watched port has waited WAIT_LIMIT cycles.
module arbiter_wait_check #(
  parameter int WAYS       = swl_pkg::WAYS,
  parameter int SLOTS      = 8,
  parameter int FIRST_SLOT = 4,
  parameter int PORTS      = FIRST_SLOT + SLOTS,
  parameter int WAIT_LIMIT = 240
) (
  input  logic                        clk,
  input  logic [PORTS-1:0]            ask,
  input  logic [PORTS-1:0][1:0]       ask_way,
  input  logic [PORTS-1:0]            ask_bank,
  input  logic [PORTS-1:0][7:0]       ask_word,
  input  logic [SLOTS-1:0]            walk_ready,
  input  logic [SLOTS-1:0][1:0]       walk_way,
  input  logic [WAYS-1:0][8:0]        walk_index,
  input  logic                        relookup_blocked,
  input  logic [3:0]                  watch,
  output logic                        starved
);

  logic [PORTS-1:0]            waiting_q;
  logic [PORTS-1:0][2:0]       way_q;
  logic [PORTS-1:0]            read_grant;
  logic                        watch_set_q;
  logic [3:0]                  watch_q;
  logic [7:0]                  wait_q;

  arbiter_walk_env #(
    .WAYS       (WAYS),
    .SLOTS      (SLOTS),
    .FIRST_SLOT (FIRST_SLOT)
  ) u_environment (
    .clk              (clk),
    .ask              (ask),
    .ask_way          (ask_way),
    .ask_bank         (ask_bank),
    .ask_word         (ask_word),
    .walk_ready       (walk_ready),
    .walk_way         (walk_way),
    .walk_index       (walk_index),
    .relookup_blocked (relookup_blocked),
    .waiting_q        (waiting_q),
    .way_q            (way_q),
    .read_grant       (read_grant),
    .pointer          ()
  );

  // ==========================================================================
  // Watched port
  // ==========================================================================

  // The port is chosen by the first cycle's input and kept
  always_ff @(posedge clk) begin
    if (!watch_set_q) begin
      watch_set_q <= 1'b1;
      watch_q     <= (int'(watch) < PORTS) ? watch : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!watch_set_q || !waiting_q[watch_q] || read_grant[watch_q]) begin
      wait_q <= '0;
    end else if (wait_q != 8'(WAIT_LIMIT)) begin
      wait_q <= wait_q + 1'b1;
    end
  end

  assign starved = wait_q == 8'(WAIT_LIMIT);

endmodule
