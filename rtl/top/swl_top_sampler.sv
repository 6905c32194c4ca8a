// ============================================================================
// swl_top_sampler.sv : bucket maps, rebuild, epochs and map swap
// ============================================================================

module swl_top_sampler (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        read_valid,
  input  logic [12:0] read_bucket,
  output logic        admit,

  input  logic [13:0] rate,
  input  logic        rate_write,
  input  logic [31:0] epoch,
  input  logic        epoch_write,

  output logic        rebuild_busy,
  output logic        rebuild_both,
  output logic        swap_pending,
  output logic        active_map
);

  localparam logic [31:0] EPOCH_RESET = 32'd4096;

  logic [7:0]  rebuild_address;
  logic        rebuild_last;
  logic [31:0] rebuild_word;
  logic [8:0]  rate_words;
  logic [31:0] rate_mask;
  logic [31:0] epoch_count;
  logic        epoch_tick;

  logic [1:0]  map_enable;
  logic [1:0]  map_write;
  logic [7:0]  map_address [0:1];
  logic [31:0] map_data [0:1];

  logic        read_done;
  logic        read_map;
  logic [4:0]  read_bit;

  // Rebuild word
  // Word a holds buckets a*32 to a*32+31, so it is full below RATE/32,
  // partial at RATE/32 and empty above.
  assign rate_words = rate[13:5];
  assign rate_mask  = (32'd1 << rate[4:0]) - 32'd1;

  always_comb begin
    if ({1'b0, rebuild_address} < rate_words) begin
      rebuild_word = '1;
    end else if ({1'b0, rebuild_address} == rate_words) begin
      rebuild_word = rate_mask;
    end else begin
      rebuild_word = '0;
    end
  end

  assign rebuild_last = rebuild_address == 8'd255;

  // Rebuild sequence
  // A core reset rebuilds both maps. A rate write restarts the rebuild and
  // cancels a pending swap, so only the latest rate is ever armed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rebuild_busy    <= 1'b1;
      rebuild_both    <= 1'b1;
      rebuild_address <= '0;
    end else if (rate_write) begin
      rebuild_busy    <= 1'b1;
      rebuild_address <= '0;
    end else if (rebuild_busy) begin
      rebuild_busy    <= !rebuild_last;
      rebuild_both    <= rebuild_both & !rebuild_last;
      rebuild_address <= rebuild_address + 8'd1;
    end
  end

  // Epoch counter
  // An EPOCH write restarts the count with the new length.
  assign epoch_tick = epoch_count == 32'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch_count <= EPOCH_RESET - 32'd1;
    end else if (epoch_tick | epoch_write) begin
      epoch_count <= epoch - 32'd1;
    end else begin
      epoch_count <= epoch_count - 32'd1;
    end
  end

  // Swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      active_map   <= 1'b0;
    end else if (rate_write) begin
      swap_pending <= 1'b0;
    end else if (rebuild_busy & rebuild_last & !rebuild_both) begin
      swap_pending <= 1'b1;
    end else if (epoch_tick & swap_pending) begin
      swap_pending <= 1'b0;
      active_map   <= !active_map;
    end
  end

  // Map macros
  // The rebuild writes the shadow map while requests read the active one,
  // so each macro sees either reads or writes.
  assign map_write[0]  = rebuild_busy & (rebuild_both | active_map);
  assign map_write[1]  = rebuild_busy & (rebuild_both | !active_map);
  assign map_enable[0] = map_write[0] | (read_valid & !active_map);
  assign map_enable[1] = map_write[1] | (read_valid & active_map);
  assign map_address[0] = map_write[0] ? rebuild_address : read_bucket[12:5];
  assign map_address[1] = map_write[1] ? rebuild_address : read_bucket[12:5];

  swl_sram_256x32 u_map0 (
    .clk        (clk),
    .enable     (map_enable[0]),
    .write      (map_write[0]),
    .address    (map_address[0]),
    .write_data (rebuild_word),
    .read_data  (map_data[0])
  );

  swl_sram_256x32 u_map1 (
    .clk        (clk),
    .enable     (map_enable[1]),
    .write      (map_write[1]),
    .address    (map_address[1]),
    .write_data (rebuild_word),
    .read_data  (map_data[1])
  );

  // Bit select
  always_ff @(posedge clk) begin
    read_done <= reset_n & read_valid;
    read_map  <= active_map;
    read_bit  <= read_bucket[4:0];
  end

  assign admit = read_done & map_data[read_map][read_bit];

endmodule
