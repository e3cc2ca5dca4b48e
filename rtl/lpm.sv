// Suevite-LPM route lookup engine

module lpm
  import lpm_pkg::*;
#(
  parameter int PREFIXES = 30
) (
  input  logic                     clk,
  input  logic                     scan_clk,
  input  logic                     rst_n,
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [127:0]             req_data,
  output logic                     rsp_valid,
  output logic [RESPONSE_BITS-1:0] rsp_data,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // Tie off the scan ports, because the chains are stitched in after the
  // first global placement
  logic [7:0] unused_scan_in;

  assign scan_out = 8'd0;
  assign unused_scan_in = scan_in;

  logic core_clk;
  logic core_rst_n;
  logic init_active;
  logic [7:0] init_row;

  // Clock and reset
  lpm_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  lpm_reset #(
    .STAGES (2)
  ) u_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .rst_n_out (core_rst_n)
  );

  lpm_init u_init (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .active     (init_active),
    .row        (init_row)
  );

  // Front end
  logic engine_idle;
  logic bubble_request;
  logic bubble_last;
  logic [7:0] bubble_root;
  logic [63:0] bubble_key;
  logic queue_pop;
  logic queue_empty;
  logic [PACKET_BITS-1:0] queue_head;
  logic own_walk;
  logic [PACKET_BITS-1:0] in_packet;
  logic in_lookup;
  logic in_engine;
  logic in_bubble;
  logic in_last;
  logic [7:0] in_root;
  logic [63:0] in_key;
  logic [15:0] in_tag;

  lpm_front u_front (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .init_active    (init_active),
    .engine_idle    (engine_idle),
    .bubble_request (bubble_request),
    .bubble_last    (bubble_last),
    .bubble_root    (bubble_root),
    .bubble_key     (bubble_key),
    .queue_pop      (queue_pop),
    .queue_empty    (queue_empty),
    .queue_head     (queue_head),
    .own_walk       (own_walk),
    .in_packet      (in_packet),
    .in_lookup      (in_lookup),
    .in_engine      (in_engine),
    .in_bubble      (in_bubble),
    .in_last        (in_last),
    .in_root        (in_root),
    .in_key         (in_key),
    .in_tag         (in_tag)
  );

  // Trie walk
  logic root_write;
  logic [1:0] l2_mode;
  logic l2_write;
  logic [7:0] l2_row;
  logic [1:0] l3_mode;
  logic l3_write;
  logic [8:0] l3_row;
  logic [1:0] bucket_mode;
  logic [2:0] bucket_levels;
  logic bucket_write;
  logic [7:0] bucket_row;
  logic [NODE_USED-1:0] node_data;
  logic root_engine;
  logic [NODE_USED-1:0] root_data;
  logic l2_engine;
  logic l2_exists;
  logic [7:0] l2_address;
  logic [81:0] l2_data;
  logic l3_engine;
  logic l3_exists;
  logic [8:0] l3_address;
  logic [17:0] l3_fields;
  logic bucket_enable;
  logic bucket_we;
  logic [7:0] bucket_address;
  logic bucket_lookup;
  logic bucket_engine;
  logic bucket_last;
  logic bucket_read;
  logic [7:0] bucket_pointer;
  logic [1:0] bucket_depth;
  logic [63:0] bucket_key;
  logic [15:0] bucket_tag;
  logic [14:0] bucket_default;

  lpm_trie u_trie (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .init_active    (init_active),
    .init_row       (init_row),
    .in_lookup      (in_lookup),
    .in_engine      (in_engine),
    .in_bubble      (in_bubble),
    .in_last        (in_last),
    .in_root        (in_root),
    .in_key         (in_key),
    .in_tag         (in_tag),
    .root_write     (root_write),
    .l2_mode        (l2_mode),
    .l2_write       (l2_write),
    .l2_row         (l2_row),
    .l3_mode        (l3_mode),
    .l3_write       (l3_write),
    .l3_row         (l3_row),
    .bucket_mode    (bucket_mode),
    .bucket_levels  (bucket_levels),
    .bucket_write   (bucket_write),
    .bucket_row     (bucket_row),
    .node_data      (node_data),
    .root_engine    (root_engine),
    .root_data      (root_data),
    .l2_engine      (l2_engine),
    .l2_exists      (l2_exists),
    .l2_address     (l2_address),
    .l2_data        (l2_data),
    .l3_engine      (l3_engine),
    .l3_exists      (l3_exists),
    .l3_address     (l3_address),
    .l3_fields      (l3_fields),
    .bucket_enable  (bucket_enable),
    .bucket_we      (bucket_we),
    .bucket_address (bucket_address),
    .bucket_lookup  (bucket_lookup),
    .bucket_engine  (bucket_engine),
    .bucket_last    (bucket_last),
    .bucket_read    (bucket_read),
    .bucket_pointer (bucket_pointer),
    .bucket_depth   (bucket_depth),
    .bucket_key     (bucket_key),
    .bucket_tag     (bucket_tag),
    .bucket_default (bucket_default)
  );

  // Bucket read and compare
  logic [1:0] lane_load;
  logic [PREFIXES-1:0] lane_allow;
  logic [PREFIXES-1:0][1:0] lane_control;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [6:0] route_length;
  logic capture_engine;
  logic match_lookup;
  logic match_engine;
  logic match_last;
  logic match_read;
  logic [15:0] match_tag;
  logic [14:0] match_default;
  logic [PREFIXES-1:0] match_occupied;
  logic [PREFIXES-1:0] match_hit;
  logic [PREFIXES-1:0] match_exact;
  logic [PREFIXES-1:0] match_under1;
  logic [PREFIXES-1:0] match_under2;
  logic [PREFIXES-1:0][6:0] match_length;
  logic [PREFIXES-1:0][13:0] match_hop;

  lpm_compare #(
    .PREFIXES (PREFIXES)
  ) u_compare (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .bucket_enable  (bucket_enable),
    .bucket_we      (bucket_we),
    .bucket_address (bucket_address),
    .lane_load      (lane_load),
    .lane_allow     (lane_allow),
    .lane_control   (lane_control),
    .new_entry      (new_entry),
    .bucket_lookup  (bucket_lookup),
    .bucket_engine  (bucket_engine),
    .bucket_last    (bucket_last),
    .bucket_read    (bucket_read),
    .bucket_key     (bucket_key),
    .bucket_tag     (bucket_tag),
    .bucket_default (bucket_default),
    .route_length   (route_length),
    .capture_engine (capture_engine),
    .match_lookup   (match_lookup),
    .match_engine   (match_engine),
    .match_last     (match_last),
    .match_read     (match_read),
    .match_tag      (match_tag),
    .match_default  (match_default),
    .match_occupied (match_occupied),
    .match_hit      (match_hit),
    .match_exact    (match_exact),
    .match_under1   (match_under1),
    .match_under2   (match_under2),
    .match_length   (match_length),
    .match_hop      (match_hop)
  );

  // Select and respond
  logic select_engine;
  logic select_last;
  logic status_emit;
  logic [RESPONSE_BITS-1:0] status_word;

  lpm_respond #(
    .PREFIXES (PREFIXES)
  ) u_respond (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .match_lookup  (match_lookup),
    .match_engine  (match_engine),
    .match_last    (match_last),
    .match_read    (match_read),
    .match_tag     (match_tag),
    .match_default (match_default),
    .match_hit     (match_hit),
    .match_length  (match_length),
    .match_hop     (match_hop),
    .select_engine (select_engine),
    .select_last   (select_last),
    .status_emit   (status_emit),
    .status_word   (status_word),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  // Update engine and free list
  logic free_read;
  logic [7:0] free_read_row;
  logic [9:0] free_read_count;
  logic free_start;
  logic [1:0] free_operation;
  logic [7:0] free_row;
  logic [1:0] free_step;
  logic [5:0] free_occupancy;
  logic free_set_occupancy;
  logic free_busy;
  logic [7:0] free_head;
  logic free_empty;

  lpm_engine #(
    .PREFIXES (PREFIXES)
  ) u_engine (
    .clk                (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .own_walk           (own_walk),
    .in_packet          (in_packet),
    .queue_empty        (queue_empty),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .idle               (engine_idle),
    .bubble_request     (bubble_request),
    .bubble_last        (bubble_last),
    .bubble_root        (bubble_root),
    .bubble_key         (bubble_key),
    .root_write         (root_write),
    .l2_mode            (l2_mode),
    .l2_write           (l2_write),
    .l2_row             (l2_row),
    .l3_mode            (l3_mode),
    .l3_write           (l3_write),
    .l3_row             (l3_row),
    .bucket_mode        (bucket_mode),
    .bucket_levels      (bucket_levels),
    .bucket_write       (bucket_write),
    .bucket_row         (bucket_row),
    .node_data          (node_data),
    .lane_load          (lane_load),
    .lane_allow         (lane_allow),
    .lane_control       (lane_control),
    .new_entry          (new_entry),
    .route_length       (route_length),
    .root_engine        (root_engine),
    .root_data          (root_data),
    .l2_engine          (l2_engine),
    .l2_exists          (l2_exists),
    .l2_address         (l2_address),
    .l2_data            (l2_data),
    .l3_engine          (l3_engine),
    .l3_exists          (l3_exists),
    .l3_address         (l3_address),
    .l3_fields          (l3_fields),
    .bucket_engine      (bucket_engine),
    .bucket_read        (bucket_read),
    .bucket_pointer     (bucket_pointer),
    .bucket_depth       (bucket_depth),
    .capture_engine     (capture_engine),
    .match_engine       (match_engine),
    .match_occupied     (match_occupied),
    .match_hit          (match_hit),
    .match_exact        (match_exact),
    .match_under1       (match_under1),
    .match_under2       (match_under2),
    .match_length       (match_length),
    .select_engine      (select_engine),
    .select_last        (select_last),
    .status_emit        (status_emit),
    .status_word        (status_word),
    .free_read          (free_read),
    .free_read_row      (free_read_row),
    .free_read_count    (free_read_count),
    .free_start         (free_start),
    .free_operation     (free_operation),
    .free_row           (free_row),
    .free_step          (free_step),
    .free_occupancy     (free_occupancy),
    .free_set_occupancy (free_set_occupancy),
    .free_busy          (free_busy),
    .free_head          (free_head),
    .free_empty         (free_empty)
  );

  lpm_free_list u_free_list (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .init_active   (init_active),
    .init_row      (init_row),
    .read_request  (free_read),
    .read_row      (free_read_row),
    .read_count    (free_read_count),
    .start         (free_start),
    .operation     (free_operation),
    .row           (free_row),
    .step          (free_step),
    .occupancy     (free_occupancy),
    .set_occupancy (free_set_occupancy),
    .busy          (free_busy),
    .head          (free_head),
    .empty         (free_empty)
  );

endmodule
