// ============================================================================
// swl_top_control.sv : register file, commands and configuration
// ============================================================================

module swl_top_control
  import swl_pkg::*;
(
  input  logic             clk,
  input  logic             reset_pin_n,
  input  logic             reset_capture_n,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic             access_write,
  input  logic [9:0]       access_word,
  input  logic [31:0]      access_data,
  input  logic             access_full,
  output logic             acknowledge,
  output logic             core_ready,
  output logic [1:0]       response,
  output logic [31:0]      response_data,

  output logic             run,
  output logic             sweep,
  output logic             bubble,
  output logic             gap_bubble,
  input  logic             table_idle,

  output logic [13:0]      rate,
  output logic             rate_write,
  output logic [31:0]      epoch,
  output logic             epoch_write,
  input  logic             rebuild_busy,
  input  logic             rebuild_both,
  input  logic             swap_pending,
  input  logic             active_map,

  output logic             cfg_write,
  output logic [3:0]       cfg_address,
  output logic [31:0]      cfg_word,

  output logic             delete_pending,
  output logic [1:0]       delete_partition,
  output logic [55:0]      delete_key,
  input  logic             delete_injected,

  input  logic [3:0]       part_busy,
  input  logic [3:0]       part_gap,
  input  logic [3:0]       part_table_busy,
  input  logic [3:0]       count_delete,

  output logic [1:0]       read_partition,
  output logic [2:0]       read_event,
  input  logic [31:0]      event_value,
  input  logic [31:0]      request_count,
  input  logic [31:0]      result_count
);

  localparam logic [31:0] BLOCK_ID        = 32'h5357_4C01;
  localparam logic [13:0] RATE_RESET      = 14'd4096;
  localparam logic [31:0] EPOCH_RESET     = 32'd4096;
  localparam logic [5:0]  AGE_LIMIT_RESET = 6'd32;
  localparam logic [31:0] RATE_MAX        = 32'd8192;
  localparam logic [31:0] EPOCH_MIN       = 32'd16;

  localparam logic [1:0]  RESP_OKAY       = 2'd0;
  localparam logic [1:0]  RESP_SLVERR     = 2'd2;
  localparam logic [1:0]  RESP_DECERR     = 2'd3;

  localparam logic [31:0] COMMAND_CLEAR   = 32'd1;
  localparam logic [31:0] COMMAND_AGE     = 32'd2;
  localparam logic [31:0] COMMAND_DELETE  = 32'd3;

  // The quiet window outlasts the round trip from a configuration write or
  // a delete to the partition's cfg_busy back at the merge. The reset sweep
  // covers the partitions' own 256-cycle sweep, which starts one register
  // stage later, with a margin of three cycles.
  localparam int          QUIET_CYCLES    = 16;
  localparam logic [8:0]  RESET_SWEEP     = 9'd260;
  localparam int          DELETE_WAIT     = 64;

  // ==========================================================================
  // Register handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_EXECUTE,
    LINK_ACK
  } link_state_t;

  link_state_t link_state;
  logic        execute;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic        held_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_state  <= LINK_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (request) begin
            link_state <= LINK_EXECUTE;
          end
        end
        LINK_EXECUTE: begin
          link_state  <= LINK_ACK;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request) begin
            link_state  <= LINK_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (link_state == LINK_IDLE) begin
      held_write <= access_write;
      held_word  <= access_word;
      held_data  <= access_data;
      held_full  <= access_full;
    end
  end

  assign execute = link_state == LINK_EXECUTE;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_rate;
  logic       is_epoch;
  logic       is_age_limit;
  logic       is_cmd;
  logic       is_delete_key_low;
  logic       is_delete_key_high;
  logic       is_seed;
  logic       is_count;
  logic       is_request_count;
  logic       is_result_count;
  logic       is_mapped;
  logic       is_read_only;
  logic [2:0] seed_way;
  logic       seed_half;

  assign is_id              = held_word == 10'd0;
  assign is_ctrl            = held_word == 10'd1;
  assign is_status          = held_word == 10'd2;
  assign is_rate            = held_word == 10'd3;
  assign is_epoch           = held_word == 10'd4;
  assign is_age_limit       = held_word == 10'd5;
  assign is_cmd             = held_word == 10'd6;
  assign is_delete_key_low  = held_word == 10'd8;
  assign is_delete_key_high = held_word == 10'd9;
  assign is_seed            = (held_word >= 10'd16) & (held_word < 10'd16 + 10'(2 * WAYS));
  assign is_count           = (held_word[9:5] == 5'd2) & (held_word[2:0] != 3'd7);
  assign is_request_count   = held_word == 10'd96;
  assign is_result_count    = held_word == 10'd97;

  assign is_mapped = is_id | is_ctrl | is_status | is_rate | is_epoch | is_age_limit
                   | is_cmd | is_delete_key_low | is_delete_key_high | is_seed | is_count
                   | is_request_count | is_result_count;

  assign is_read_only = is_id | is_status | is_count | is_request_count | is_result_count;

  assign seed_way       = held_word[3:1];
  assign seed_half      = held_word[0];
  assign read_partition = held_word[4:3];
  assign read_event     = held_word[2:0];

  // ==========================================================================
  // Write checks
  // ==========================================================================

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_RESET_SWEEP,
    STEP_DRAIN,
    STEP_LOAD,
    STEP_HASH,
    STEP_INJECT,
    STEP_FINISH
  } command_step_t;

  command_step_t command_step;
  logic           command_busy;
  logic           command_clear;
  logic           command_delete;
  logic           command_valid;
  logic           command_refused;
  logic [1:0]     write_response;
  logic           write_done;

  assign command_busy  = (command_step != STEP_IDLE) & (command_step != STEP_RESET_SWEEP);
  assign command_valid = (held_data == COMMAND_CLEAR)
                       | (held_data == COMMAND_AGE)
                       | (held_data == COMMAND_DELETE);

  assign command_refused = command_busy
                         | !command_valid
                         | ((held_data == COMMAND_CLEAR) & run);

  always_comb begin
    if (!is_mapped) begin
      write_response = RESP_DECERR;
    end else if (!held_full | is_read_only) begin
      write_response = RESP_SLVERR;
    end else if (is_rate & (held_data > RATE_MAX)) begin
      write_response = RESP_SLVERR;
    end else if (is_epoch & (held_data < EPOCH_MIN)) begin
      write_response = RESP_SLVERR;
    end else if (is_seed & run) begin
      write_response = RESP_SLVERR;
    end else if ((is_seed | is_ctrl) & command_clear) begin
      write_response = RESP_SLVERR;
    end else if (is_cmd & command_refused) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_OKAY;
    end
  end

  assign write_done = execute & held_write & (write_response == RESP_OKAY);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [5:0]  age_limit;
  logic [31:0] delete_key_low;
  logic [23:0] delete_key_high;
  localparam int WAY_BITS = $clog2(WAYS);

  logic [31:0] seed_low [0:WAYS-1];
  logic [23:0] seed_high [0:WAYS-1];
  logic        seed_clk [0:WAYS-1][0:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run             <= 1'b0;
      rate            <= RATE_RESET;
      epoch           <= EPOCH_RESET;
      age_limit       <= AGE_LIMIT_RESET;
      delete_key_low  <= '0;
      delete_key_high <= '0;
      rate_write      <= 1'b0;
      epoch_write     <= 1'b0;
    end else begin
      rate_write  <= write_done & is_rate;
      epoch_write <= write_done & is_epoch;
      if (write_done & is_ctrl) begin
        run <= held_data[0];
      end
      if (write_done & is_rate) begin
        rate <= held_data[13:0];
      end
      if (write_done & is_epoch) begin
        epoch <= held_data;
      end
      if (write_done & is_age_limit) begin
        age_limit <= held_data[5:0];
      end
      if (write_done & is_delete_key_low) begin
        delete_key_low <= held_data;
      end
      if (write_done & is_delete_key_high) begin
        delete_key_high <= held_data[23:0];
      end
    end
  end

  // Seeds
  // Each seed half is clocked only when it is written or reset.
  for (genvar w = 0; w < WAYS; w++) begin : g_seed
    localparam logic [55:0] SEED_RESET = seed_reset(w);

    swl_clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((write_done & is_seed & (seed_way == 3'(w)) & !seed_half) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk[w][0])
    );

    swl_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((write_done & is_seed & (seed_way == 3'(w)) & seed_half) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk[w][1])
    );

    logic [31:0] low;
    logic [23:0] high;

    always_ff @(posedge seed_clk[w][0]) begin
      if (!reset_n) begin
        low <= SEED_RESET[31:0];
      end else begin
        low <= held_data;
      end
    end

    always_ff @(posedge seed_clk[w][1]) begin
      if (!reset_n) begin
        high <= SEED_RESET[55:32];
      end else begin
        high <= held_data[23:0];
      end
    end

    assign seed_low[w]  = low;
    assign seed_high[w] = high;
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] status_word;
  logic [31:0] read_word;
  logic        delete_found;

  assign status_word = {26'd0, delete_found, active_map, swap_pending, rebuild_busy, command_busy, sweep};

  always_comb begin
    if (is_id) begin
      read_word = BLOCK_ID;
    end else if (is_ctrl) begin
      read_word = {31'd0, run};
    end else if (is_status) begin
      read_word = status_word;
    end else if (is_rate) begin
      read_word = {18'd0, rate};
    end else if (is_epoch) begin
      read_word = epoch;
    end else if (is_age_limit) begin
      read_word = {26'd0, age_limit};
    end else if (is_delete_key_low) begin
      read_word = delete_key_low;
    end else if (is_delete_key_high) begin
      read_word = {8'd0, delete_key_high};
    end else if (is_seed & !seed_half) begin
      read_word = seed_low[seed_way[WAY_BITS-1:0]];
    end else if (is_seed) begin
      read_word = {8'd0, seed_high[seed_way[WAY_BITS-1:0]]};
    end else if (is_count) begin
      read_word = event_value;
    end else if (is_request_count) begin
      read_word = request_count;
    end else if (is_result_count) begin
      read_word = result_count;
    end else begin
      read_word = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      if (held_write) begin
        response      <= write_response;
        response_data <= 32'd0;
      end else begin
        response      <= is_mapped ? RESP_OKAY : RESP_DECERR;
        response_data <= read_word;
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic        command_start;
  logic        partition_quiet [0:3];
  logic [4:0]  quiet_count [0:3];
  logic        all_quiet;
  logic        finish_quiet;
  logic [4:0]  table_quiet_count;
  logic        table_quiet;
  logic [8:0]  sweep_timer;
  logic [3:0]  load_index;
  logic        load_last;
  logic [6:0]  delete_wait;
  logic        delete_bubble;

  assign command_start = write_done & is_cmd;

  // Quiet detection
  // A partition is quiet once cfg_busy has been low for the whole window
  // since the last configuration write or delete sent to it.
  for (genvar p = 0; p < PARTS; p++) begin : g_quiet
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        quiet_count[p] <= '0;
      end else if (part_busy[p] | cfg_write | (delete_pending & (delete_partition == 2'(p)))) begin
        quiet_count[p] <= '0;
      end else if (quiet_count[p] != 5'(QUIET_CYCLES)) begin
        quiet_count[p] <= quiet_count[p] + 5'd1;
      end
    end

    assign partition_quiet[p] = quiet_count[p] == 5'(QUIET_CYCLES);
  end

  // Table quiet
  // A clear also waits until no partition has had table work for the window.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_quiet_count <= '0;
    end else if (|part_table_busy) begin
      table_quiet_count <= '0;
    end else if (table_quiet_count != 5'(QUIET_CYCLES)) begin
      table_quiet_count <= table_quiet_count + 5'd1;
    end
  end

  assign table_quiet = table_quiet_count == 5'(QUIET_CYCLES);

  assign all_quiet    = partition_quiet[0] & partition_quiet[1] & partition_quiet[2] & partition_quiet[3];
  assign finish_quiet = command_delete ? partition_quiet[delete_partition] : all_quiet;

  // Configuration sequence
  // A clear sends the seeds of every way, the age limit and CFG_CLEAR, and an age
  // command sends the age limit and CFG_AGE.
  assign load_last = (load_index == CFG_CLEAR) | (load_index == CFG_AGE);

  always_comb begin
    if (load_index < 4'(2 * WAYS)) begin
      cfg_word = load_index[0] ? {8'd0, seed_high[load_index[WAY_BITS:1]]} : seed_low[load_index[WAY_BITS:1]];
    end else if (load_index == CFG_AGE_LIMIT) begin
      cfg_word = {26'd0, age_limit};
    end else begin
      cfg_word = 32'd0;
    end
  end

  assign cfg_write   = command_step == STEP_LOAD;
  assign cfg_address = load_index;

  // Command sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_step   <= STEP_RESET_SWEEP;
      command_clear  <= 1'b0;
      command_delete <= 1'b0;
      sweep          <= 1'b1;
      sweep_timer    <= '0;
      load_index     <= '0;
      delete_pending <= 1'b0;
      delete_found   <= 1'b0;
      delete_wait    <= '0;
    end else begin
      case (command_step)
        STEP_RESET_SWEEP: begin
          if (sweep_timer != RESET_SWEEP) begin
            sweep_timer <= sweep_timer + 9'd1;
          end else if (!rebuild_both) begin
            command_step <= STEP_IDLE;
            sweep        <= 1'b0;
          end
        end
        STEP_IDLE: begin
          if (command_start) begin
            command_clear  <= held_data == COMMAND_CLEAR;
            command_delete <= held_data == COMMAND_DELETE;
            if (held_data == COMMAND_CLEAR) begin
              command_step <= STEP_DRAIN;
              sweep        <= 1'b1;
            end else if (held_data == COMMAND_AGE) begin
              command_step <= STEP_LOAD;
              load_index   <= CFG_AGE_LIMIT;
            end else begin
              command_step <= STEP_HASH;
              delete_found <= 1'b0;
            end
          end
        end
        STEP_DRAIN: begin
          if (table_idle & all_quiet & table_quiet) begin
            command_step <= STEP_LOAD;
            load_index   <= CFG_SEED_FIRST;
          end
        end
        STEP_LOAD: begin
          if (load_last) begin
            command_step <= STEP_FINISH;
          end else if (load_index == CFG_AGE_LIMIT) begin
            load_index <= command_clear ? CFG_CLEAR : CFG_AGE;
          end else begin
            load_index <= load_index + 4'd1;
          end
        end
        STEP_HASH: begin
          command_step   <= STEP_INJECT;
          delete_pending <= 1'b1;
          delete_wait    <= '0;
        end
        STEP_INJECT: begin
          if (delete_injected) begin
            command_step   <= STEP_FINISH;
            delete_pending <= 1'b0;
          end else if (delete_wait != 7'(DELETE_WAIT)) begin
            delete_wait <= delete_wait + 7'd1;
          end
        end
        default: begin
          if (finish_quiet) begin
            command_step   <= STEP_IDLE;
            command_clear  <= 1'b0;
            command_delete <= 1'b0;
            sweep          <= 1'b0;
          end
        end
      endcase

      if (command_delete & (command_step == STEP_FINISH) & count_delete[delete_partition]) begin
        delete_found <= 1'b1;
      end
    end
  end

  // Delete key and partition
  always_ff @(posedge clk) begin
    if (command_start & (held_data == COMMAND_DELETE)) begin
      delete_key <= {delete_key_high, delete_key_low};
    end
  end

  // Only the partition bits of the delete key's hash are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] delete_hash;
  /* verilator lint_on UNUSEDSIGNAL */

  assign delete_hash = identity_hash(delete_key);

  always_ff @(posedge clk) begin
    if (command_step == STEP_HASH) begin
      delete_partition <= delete_hash[1:0];
    end
  end

  // Bubbles
  // A delete that has waited DELETE_WAIT cycles, and each gap_request,
  // hold req_ready low for one cycle.
  // A gap bubble is marked so that a waiting delete never takes it, because
  // a delete reads the same macros as the lookups that starve the table work.
  assign delete_bubble = (command_step == STEP_INJECT) & (delete_wait == 7'(DELETE_WAIT - 1));
  assign gap_bubble    = (|part_gap) & !delete_bubble;
  assign bubble        = delete_bubble | (|part_gap);

  // ==========================================================================
  // Core ready for the AXI side
  // ==========================================================================

  // Only the core reset and its table sweep hold the AXI side off. A clear
  // keeps sweep high too, but the register file stays open during it.
  always_ff @(posedge clk) begin
    core_ready <= reset_pin_n & reset_capture_n & reset_n & (command_step != STEP_RESET_SWEEP);
  end

endmodule
