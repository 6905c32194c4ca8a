// ============================================================================
// swl_top.sv : Ishim-SWL engine top level
// ============================================================================

module swl_top
  import swl_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [55:0] req_identity,
  input  logic [23:0] req_tag,
  input  logic [7:0]  req_opcode,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic             core_capture_n;
  logic             core_reset_n;
  logic             axi_capture_n;
  logic             axi_reset_n;

  // Request and hash stages
  logic             taken;
  logic [55:0]      identity;
  logic [23:0]      tag;
  logic [7:0]       opcode;
  logic             table_idle;
  logic             hash_valid;
  logic             hash_lookup;
  logic [55:0]      hash_key;
  logic [23:0]      hash_tag;
  logic [1:0]       hash_partition;
  logic [12:0]      hash_bucket;

  // Sampler
  logic             admit;
  logic [13:0]      rate;
  logic             rate_write;
  logic [31:0]      epoch;
  logic             epoch_write;
  logic             rebuild_busy;
  logic             rebuild_both;
  logic             swap_pending;
  logic             active_map;

  // Distribution
  logic             order_push;
  logic [23:0]      order_tag;
  logic [1:0]       order_partition;
  logic             delete_pending;
  logic [1:0]       delete_partition;
  logic [55:0]      delete_key;
  logic             delete_injected;
  logic             cfg_write;
  logic [3:0]       cfg_address;
  logic [31:0]      cfg_word;

  // Partition pins
  logic [3:0]       lkp_valid;
  logic [3:0][1:0]  lkp_op;
  logic [3:0][55:0] lkp_key;
  logic [3:0]       lkp_admit;
  logic [3:0]       cfg_valid;
  logic [3:0][3:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_hit;
  logic [3:0]       rsp_admit;
  logic [3:0]       rsp_overflow;
  logic [3:0][2:0]  rsp_way;
  logic [3:0]       cfg_busy;
  logic [3:0]       table_busy;
  logic [3:0]       gap_request;
  logic [3:0]       evt_hit;
  logic [3:0]       evt_miss;
  logic [3:0]       evt_insert;
  logic [3:0]       evt_refusal;
  logic [3:0][3:0]  evt_overflow;
  logic [3:0][3:0]  evt_age;
  logic [3:0]       evt_delete;
  logic [3:0][3:0]  part_scan_in;
  logic [3:0][3:0]  part_scan_out;

  // Merge and result
  logic             merge_valid;
  logic [31:0]      merge_data;
  logic             result_taken;
  logic [3:0]       part_busy;
  logic [3:0]       part_table_busy;
  logic [3:0]       part_gap;
  logic [3:0]       count_hit;
  logic [3:0]       count_miss;
  logic [3:0]       count_insert;
  logic [3:0]       count_refusal;
  logic [3:0][3:0]  count_overflow;
  logic [3:0][3:0]  count_age;
  logic [3:0]       count_delete;

  // Control
  logic             request;
  logic             access_write;
  logic [9:0]       access_word;
  logic [31:0]      access_data;
  logic             access_full;
  logic             acknowledge;
  logic             core_ready;
  logic [1:0]       response;
  logic [31:0]      response_data;
  logic             run;
  logic             sweep;
  logic             bubble;
  logic             gap_bubble;
  logic             taken_gap;
  logic             hash_gap;
  logic [1:0]       read_partition;
  logic [2:0]       read_event;
  logic [31:0]      event_value;
  logic [31:0]      request_count;
  logic [31:0]      result_count;

  // ==========================================================================
  // Resets
  // ==========================================================================

  swl_top_reset u_reset (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_capture_n (core_capture_n),
    .core_reset_n   (core_reset_n),
    .axi_capture_n  (axi_capture_n),
    .axi_reset_n    (axi_reset_n)
  );

  // ==========================================================================
  // Request path
  // ==========================================================================

  swl_top_request u_request (
    .clk             (core_clk),
    .reset_pin_n     (core_rst_n),
    .reset_capture_n (core_capture_n),
    .reset_n         (core_reset_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_identity    (req_identity),
    .req_tag         (req_tag),
    .req_opcode      (req_opcode),
    .run             (run),
    .sweep           (sweep),
    .bubble          (bubble),
    .gap_bubble      (gap_bubble),
    .result_taken    (result_taken),
    .merge_valid     (merge_valid),
    .taken           (taken),
    .taken_gap       (taken_gap),
    .identity        (identity),
    .tag             (tag),
    .opcode          (opcode),
    .table_idle      (table_idle)
  );

  swl_top_hash u_hash (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .taken          (taken),
    .taken_gap      (taken_gap),
    .identity       (identity),
    .tag            (tag),
    .opcode         (opcode),
    .hash_valid     (hash_valid),
    .hash_gap       (hash_gap),
    .hash_lookup    (hash_lookup),
    .hash_key       (hash_key),
    .hash_tag       (hash_tag),
    .hash_partition (hash_partition),
    .hash_bucket    (hash_bucket)
  );

  swl_top_sampler u_sampler (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .read_valid   (hash_valid),
    .read_bucket  (hash_bucket),
    .admit        (admit),
    .rate         (rate),
    .rate_write   (rate_write),
    .epoch        (epoch),
    .epoch_write  (epoch_write),
    .rebuild_busy (rebuild_busy),
    .rebuild_both (rebuild_both),
    .swap_pending (swap_pending),
    .active_map   (active_map)
  );

  swl_top_distributor u_distributor (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .hash_valid       (hash_valid),
    .hash_gap         (hash_gap),
    .hash_lookup      (hash_lookup),
    .hash_key         (hash_key),
    .hash_tag         (hash_tag),
    .hash_partition   (hash_partition),
    .admit            (admit),
    .delete_pending   (delete_pending),
    .delete_partition (delete_partition),
    .delete_key       (delete_key),
    .delete_injected  (delete_injected),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_word         (cfg_word),
    .order_push       (order_push),
    .order_tag        (order_tag),
    .order_partition  (order_partition),
    .lkp_valid        (lkp_valid),
    .lkp_op           (lkp_op),
    .lkp_key          (lkp_key),
    .lkp_admit        (lkp_admit),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Chain i enters partition i/2 at chain 2*(i%2), leaves it, re-enters at
  // chain 2*(i%2)+1 and leaves for scan_out[i].
  for (genvar p = 0; p < PARTS; p++) begin : g_scan
    assign part_scan_in[p][0] = scan_in[2*p];
    assign part_scan_in[p][1] = part_scan_out[p][0];
    assign part_scan_in[p][2] = scan_in[2*p + 1];
    assign part_scan_in[p][3] = part_scan_out[p][2];
    assign scan_out[2*p]      = part_scan_out[p][1];
    assign scan_out[2*p + 1]  = part_scan_out[p][3];
  end

  swl_part u_part0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .lkp_valid    (lkp_valid[0]),
    .lkp_op       (lkp_op[0]),
    .lkp_key      (lkp_key[0]),
    .lkp_admit    (lkp_admit[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_hit      (rsp_hit[0]),
    .rsp_admit    (rsp_admit[0]),
    .rsp_overflow (rsp_overflow[0]),
    .rsp_way      (rsp_way[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_data     (cfg_data[0]),
    .cfg_busy     (cfg_busy[0]),
    .table_busy   (table_busy[0]),
    .gap_request  (gap_request[0]),
    .evt_hit      (evt_hit[0]),
    .evt_miss     (evt_miss[0]),
    .evt_insert   (evt_insert[0]),
    .evt_refusal  (evt_refusal[0]),
    .evt_overflow (evt_overflow[0]),
    .evt_age      (evt_age[0]),
    .evt_delete   (evt_delete[0]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[0]),
    .scan_out     (part_scan_out[0])
  );

  swl_part u_part1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .lkp_valid    (lkp_valid[1]),
    .lkp_op       (lkp_op[1]),
    .lkp_key      (lkp_key[1]),
    .lkp_admit    (lkp_admit[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_hit      (rsp_hit[1]),
    .rsp_admit    (rsp_admit[1]),
    .rsp_overflow (rsp_overflow[1]),
    .rsp_way      (rsp_way[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_data     (cfg_data[1]),
    .cfg_busy     (cfg_busy[1]),
    .table_busy   (table_busy[1]),
    .gap_request  (gap_request[1]),
    .evt_hit      (evt_hit[1]),
    .evt_miss     (evt_miss[1]),
    .evt_insert   (evt_insert[1]),
    .evt_refusal  (evt_refusal[1]),
    .evt_overflow (evt_overflow[1]),
    .evt_age      (evt_age[1]),
    .evt_delete   (evt_delete[1]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[1]),
    .scan_out     (part_scan_out[1])
  );

  swl_part u_part2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .lkp_valid    (lkp_valid[2]),
    .lkp_op       (lkp_op[2]),
    .lkp_key      (lkp_key[2]),
    .lkp_admit    (lkp_admit[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_hit      (rsp_hit[2]),
    .rsp_admit    (rsp_admit[2]),
    .rsp_overflow (rsp_overflow[2]),
    .rsp_way      (rsp_way[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_data     (cfg_data[2]),
    .cfg_busy     (cfg_busy[2]),
    .table_busy   (table_busy[2]),
    .gap_request  (gap_request[2]),
    .evt_hit      (evt_hit[2]),
    .evt_miss     (evt_miss[2]),
    .evt_insert   (evt_insert[2]),
    .evt_refusal  (evt_refusal[2]),
    .evt_overflow (evt_overflow[2]),
    .evt_age      (evt_age[2]),
    .evt_delete   (evt_delete[2]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[2]),
    .scan_out     (part_scan_out[2])
  );

  swl_part u_part3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .lkp_valid    (lkp_valid[3]),
    .lkp_op       (lkp_op[3]),
    .lkp_key      (lkp_key[3]),
    .lkp_admit    (lkp_admit[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_hit      (rsp_hit[3]),
    .rsp_admit    (rsp_admit[3]),
    .rsp_overflow (rsp_overflow[3]),
    .rsp_way      (rsp_way[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_data     (cfg_data[3]),
    .cfg_busy     (cfg_busy[3]),
    .table_busy   (table_busy[3]),
    .gap_request  (gap_request[3]),
    .evt_hit      (evt_hit[3]),
    .evt_miss     (evt_miss[3]),
    .evt_insert   (evt_insert[3]),
    .evt_refusal  (evt_refusal[3]),
    .evt_overflow (evt_overflow[3]),
    .evt_age      (evt_age[3]),
    .evt_delete   (evt_delete[3]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[3]),
    .scan_out     (part_scan_out[3])
  );

  // ==========================================================================
  // Merge and result path
  // ==========================================================================

  swl_top_merge u_merge (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .order_push      (order_push),
    .order_tag       (order_tag),
    .order_partition (order_partition),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .rsp_admit       (rsp_admit),
    .rsp_overflow    (rsp_overflow),
    .rsp_way         (rsp_way),
    .cfg_busy        (cfg_busy),
    .table_busy      (table_busy),
    .gap_request     (gap_request),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_insert      (evt_insert),
    .evt_refusal     (evt_refusal),
    .evt_overflow    (evt_overflow),
    .evt_age         (evt_age),
    .evt_delete      (evt_delete),
    .merge_valid     (merge_valid),
    .merge_data      (merge_data),
    .part_busy       (part_busy),
    .part_table_busy (part_table_busy),
    .part_gap        (part_gap),
    .count_hit       (count_hit),
    .count_miss      (count_miss),
    .count_insert    (count_insert),
    .count_refusal   (count_refusal),
    .count_overflow  (count_overflow),
    .count_age       (count_age),
    .count_delete    (count_delete)
  );

  swl_top_result u_result (
    .clk          (core_clk),
    .reset_pin_n  (core_rst_n),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_taken (result_taken)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  swl_top_axi u_axi (
    .clk              (axi_clk),
    .reset_pin_n      (axi_rst_n),
    .reset_capture_n  (axi_capture_n),
    .reset_n          (axi_reset_n),
    .core_reset_pin_n (core_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .request          (request),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_data      (access_data),
    .access_full      (access_full),
    .acknowledge      (acknowledge),
    .core_ready       (core_ready),
    .response         (response),
    .response_data    (response_data)
  );

  swl_top_control u_control (
    .clk              (core_clk),
    .reset_pin_n      (core_rst_n),
    .reset_capture_n  (core_capture_n),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .request          (request),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_data      (access_data),
    .access_full      (access_full),
    .acknowledge      (acknowledge),
    .core_ready       (core_ready),
    .response         (response),
    .response_data    (response_data),
    .run              (run),
    .sweep            (sweep),
    .bubble           (bubble),
    .gap_bubble       (gap_bubble),
    .table_idle       (table_idle),
    .rate             (rate),
    .rate_write       (rate_write),
    .epoch            (epoch),
    .epoch_write      (epoch_write),
    .rebuild_busy     (rebuild_busy),
    .rebuild_both     (rebuild_both),
    .swap_pending     (swap_pending),
    .active_map       (active_map),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_word         (cfg_word),
    .delete_pending   (delete_pending),
    .delete_partition (delete_partition),
    .delete_key       (delete_key),
    .delete_injected  (delete_injected),
    .part_busy        (part_busy),
    .part_gap         (part_gap),
    .part_table_busy  (part_table_busy),
    .count_delete     (count_delete),
    .read_partition   (read_partition),
    .read_event       (read_event),
    .event_value      (event_value),
    .request_count    (request_count),
    .result_count     (result_count)
  );

  swl_top_counters u_counters (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .count_hit      (count_hit),
    .count_miss     (count_miss),
    .count_insert   (count_insert),
    .count_refusal  (count_refusal),
    .count_overflow (count_overflow),
    .count_age      (count_age),
    .count_delete   (count_delete),
    .request_taken  (taken),
    .result_taken   (result_taken),
    .read_partition (read_partition),
    .read_event     (read_event),
    .event_value    (event_value),
    .request_count  (request_count),
    .result_count   (result_count)
  );

endmodule
