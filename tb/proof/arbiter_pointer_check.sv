// ============================================================================
// arbiter_pointer_check.sv : priority pointer rules under walk steps
// ============================================================================

// The arbiter serves held reads under walk steps (arbiter_walk_env.sv). For
// every way, the output rises when the pointer names no port, when it
// leaves a port that still waits ungranted, when it stays on or passes over
// a waiting port after its own port is served or stops waiting, or when it
// rests on one waiting port for more than REST_LIMIT cycles without its
// grant.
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
  logic [PORTS-1:0]                  read_grant;
  logic [WAYS-1:0][POINTER_BITS-1:0] pointer;
  logic [WAYS-1:0]                   way_broken;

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
    .pointer          (pointer)
  );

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
