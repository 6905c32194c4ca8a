// ============================================================================
// arbiter_walk_env.sv : arbiter under held reads and walk steps
// ============================================================================

// Every port holds a read of one way and bank from the cycle it asks until
// it is granted, and walk steps may ask for the fast path of any way in
// every cycle. Searches, writes, claims and the clear are held off, so the
// waiting read's macro is never taken by anything but a walk step.
module arbiter_walk_env #(
  parameter int WAYS         = swl_pkg::WAYS,
  parameter int SLOTS        = 8,
  parameter int FIRST_SLOT   = 4,
  parameter int PORTS        = FIRST_SLOT + SLOTS,
  parameter int POINTER_BITS = $clog2(PORTS)
) (
  input  logic                              clk,
  input  logic [PORTS-1:0]                  ask,
  input  logic [PORTS-1:0][1:0]             ask_way,
  input  logic [PORTS-1:0]                  ask_bank,
  input  logic [PORTS-1:0][7:0]             ask_word,
  input  logic [SLOTS-1:0]                  walk_ready,
  input  logic [SLOTS-1:0][1:0]             walk_way,
  input  logic [WAYS-1:0][8:0]              walk_index,
  input  logic                              relookup_blocked,
  output logic [PORTS-1:0]                  waiting_q,
  output logic [PORTS-1:0][2:0]             way_q,
  output logic [PORTS-1:0]                  read_grant,
  output logic [WAYS-1:0][POINTER_BITS-1:0] pointer
);

  logic [PORTS-1:0][8:0]       index_q;
  logic [SLOTS-1:0]            walk_request;
  logic [SLOTS-1:0][2:0]       walk_target;

  // ==========================================================================
  // Environment
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (waiting_q[p] && read_grant[p]) begin
        waiting_q[p] <= 1'b0;
      end else if (!waiting_q[p] && ask[p]) begin
        waiting_q[p] <= 1'b1;
        way_q[p]     <= (ask_way[p] == 2'd3) ? 3'd0 : {1'b0, ask_way[p]};
        index_q[p]   <= {ask_bank[p], ask_word[p]};
      end
    end
  end

  // A slot that waits on a read is not walking
  for (genvar s = 0; s < SLOTS; s++) begin : g_walk
    assign walk_request[s] = walk_ready[s] && !waiting_q[FIRST_SLOT + s];
    assign walk_target[s]  = (walk_way[s] == 2'd3) ? 3'd0 : {1'b0, walk_way[s]};
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  swl_part_arbiter #(
    .WAYS       (WAYS),
    .SLOTS      (SLOTS),
    .FIRST_SLOT (FIRST_SLOT)
  ) u_arbiter (
    .clk                (clk),
    .reset_n            (1'b1),
    .clear_active       (1'b0),
    .search_read        (1'b0),
    .search_index       ('0),
    .write_request      ('0),
    .write_direct       ('0),
    .write_way          ('0),
    .write_index        ('0),
    .write_data         ('0),
    .read_request       (waiting_q),
    .read_way           (way_q),
    .read_index         (index_q),
    .claim_valid        ('0),
    .claim_way          ('0),
    .claim_index        ('0),
    .pending_claim      ('0),
    .pending_way        ('0),
    .pending_index      ('0),
    .walk_ready         (walk_request),
    .walk_way           (walk_target),
    .walk_index         (walk_index),
    .relookup_blocked   (relookup_blocked),
    .write_grant        (),
    .read_grant         (read_grant),
    .fast_grant         (),
    .work_write         (),
    .work_write_address (),
    .work_write_data    (),
    .work_read          (),
    .work_read_enable   (),
    .work_read_address  (),
    .gap_request        ()
  );

  assign pointer = u_arbiter.pointer_q;

endmodule
