// ============================================================================
// arbiter_pointer_check.sv : priority pointer rules under walk steps
// ============================================================================

// The environment of arbiter_wait_check.sv. Every port holds a read of one
// way and bank until it is granted, walk steps may ask for the fast path of
// any way in every cycle, and searches, writes, claims and the clear are
// held off. For every way, the output rises when the pointer names no
// port, when it leaves a port that still waits ungranted, when it stays on
// or passes over a waiting port after its own port is served or stops
// waiting, or when it rests on one waiting port for more than REST_LIMIT
// cycles without its grant.
//
// Together these rules bound the wait of a read. While a port waits, the
// pointer never passes it, and every cycle that ends a rest either moves
// the pointer at least one port closer or grants the port. The pointer
// thus rests on at most PORTS ports, for at most REST_LIMIT + 1 cycles
// each, and the port is granted within PORTS * (REST_LIMIT + 1) = 204
// cycles of waiting, inside the 240 cycles of arbiter_wait_check.sv.
module arbiter_pointer_check #(
  parameter int WAYS       = swl_pkg::WAYS,
  parameter int SLOTS      = 8,
  parameter int FIRST_SLOT = 4,
  parameter int PORTS      = FIRST_SLOT + SLOTS,
  parameter int REST_LIMIT = 16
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
  output logic                        broken
);

  localparam int POINTER_BITS = $clog2(PORTS);

  logic [PORTS-1:0]                  waiting_q;
  logic [PORTS-1:0][2:0]             way_q;
  logic [PORTS-1:0][8:0]             index_q;
  logic [SLOTS-1:0]                  walk_request;
  logic [SLOTS-1:0][2:0]             walk_target;
  logic [PORTS-1:0]                  read_grant;
  logic [WAYS-1:0][POINTER_BITS-1:0] pointer;
  logic [WAYS-1:0]                   way_broken;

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

  // ==========================================================================
  // Pointer rules
  // ==========================================================================

  for (genvar way = 0; way < WAYS; way++) begin : g_rule
    logic [PORTS-1:0]        waits;
    logic                    named;
    logic                    held;
    logic [PORTS-1:0]        last_waits_q;
    logic [POINTER_BITS-1:0] last_pointer_q;
    logic                    last_held_q;
    logic [4:0]              rest_q;
    logic                    moved_wrong;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        waits[p] = waiting_q[p] && (way_q[p] == 3'(way));
      end
      named = int'(pointer[way]) < PORTS;
      held  = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        held = held || ((int'(pointer[way]) == p) && waits[p] && !read_grant[p]);
      end
    end

    always_ff @(posedge clk) begin
      last_waits_q   <= waits;
      last_pointer_q <= pointer[way];
      last_held_q    <= held;
      if (!held) begin
        rest_q <= '0;
      end else if (rest_q != 5'(REST_LIMIT + 1)) begin
        rest_q <= rest_q + 1'b1;
      end
    end

    // Distances run forward from the last pointer, modulo PORTS. A pointer
    // that left its port must land no farther than the first other port
    // that waited, and not on its own port again.
    always_comb begin
      int moved;
      int ahead;
      moved_wrong = 1'b0;
      if (!last_held_q && ((last_waits_q & ~(PORTS'(1) << last_pointer_q)) != '0)) begin
        moved = (int'(pointer[way]) + PORTS - int'(last_pointer_q)) % PORTS;
        moved_wrong = moved == 0;
        for (int p = 0; p < PORTS; p++) begin
          ahead = (p + PORTS - int'(last_pointer_q)) % PORTS;
          moved_wrong = moved_wrong || (last_waits_q[p] && (ahead != 0) && (ahead < moved));
        end
      end
    end

    assign way_broken[way] = !named
                             || (last_held_q && (pointer[way] != last_pointer_q))
                             || moved_wrong
                             || (rest_q > 5'(REST_LIMIT));
  end

  assign broken = way_broken != '0;

endmodule
