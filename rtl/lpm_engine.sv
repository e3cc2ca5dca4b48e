// Update engine

module lpm_engine
  import lpm_pkg::*;
#(
  parameter int PREFIXES = 30
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Front end
  input  logic                          own_walk,
  input  logic [PACKET_BITS-1:0]        in_packet,
  input  logic                          queue_empty,
  input  logic [PACKET_BITS-1:0]        queue_head,
  output logic                          queue_pop,
  output logic                          idle,
  output logic                          bubble_request,
  output logic                          bubble_last,
  output logic [7:0]                    bubble_root,
  output logic [63:0]                   bubble_key,

  // Slot commands
  output logic                          root_write,
  output logic [1:0]                    l2_mode,
  output logic                          l2_write,
  output logic [7:0]                    l2_row,
  output logic [1:0]                    l3_mode,
  output logic                          l3_write,
  output logic [8:0]                    l3_row,
  output logic [1:0]                    bucket_mode,
  output logic [2:0]                    bucket_levels,
  output logic                          bucket_write,
  output logic [7:0]                    bucket_row,
  output logic [NODE_USED-1:0]          node_data,
  output logic [1:0]                    lane_load,
  output logic [PREFIXES-1:0]           lane_allow,
  output logic [PREFIXES-1:0][1:0]      lane_control,
  output logic [ENTRY_BITS-1:0]         new_entry,
  output logic [6:0]                    route_length,

  // Rows read by engine slots
  input  logic                          root_engine,
  input  logic [NODE_USED-1:0]          root_data,
  input  logic                          l2_engine,
  input  logic                          l2_exists,
  input  logic [7:0]                    l2_address,
  input  logic [81:0]                   l2_data,
  input  logic                          l3_engine,
  input  logic                          l3_exists,
  input  logic [8:0]                    l3_address,
  input  logic [17:0]                   l3_fields,

  // Bucket, capture, match and select stages
  input  logic                          bucket_engine,
  input  logic                          bucket_read,
  input  logic [7:0]                    bucket_pointer,
  input  logic [1:0]                    bucket_depth,
  input  logic                          capture_engine,
  input  logic                          match_engine,
  input  logic [PREFIXES-1:0]           match_occupied,
  input  logic [PREFIXES-1:0]           match_hit,
  input  logic [PREFIXES-1:0]           match_exact,
  input  logic [PREFIXES-1:0]           match_under1,
  input  logic [PREFIXES-1:0]           match_under2,
  input  logic [PREFIXES-1:0][6:0]      match_length,
  input  logic                          select_engine,
  input  logic                          select_last,

  // Status
  output logic                          status_emit,
  output logic [RESPONSE_BITS-1:0]      status_word,

  // Free list
  output logic                          free_read,
  output logic [7:0]                    free_read_row,
  input  logic [9:0]                    free_read_count,
  output logic                          free_start,
  output logic [1:0]                    free_operation,
  output logic [7:0]                    free_row,
  output logic [1:0]                    free_step,
  output logic [5:0]                    free_occupancy,
  output logic                          free_set_occupancy,
  input  logic                          free_busy,
  input  logic [7:0]                    free_head,
  input  logic                          free_empty
);

  localparam int QUARTER = PREFIXES / 4;
  localparam logic [5:0] FULL_COUNT = 6'(PREFIXES);

  typedef enum logic [4:0] {
    IDLE,
    WALK,
    FIRST,
    REPLACE,
    ROOM,
    SPLIT_COUNT,
    SPLIT_SIZE,
    SPLIT_FILL,
    SPLIT_WAIT,
    SPLIT_REWRITE,
    DELETE_COUNT,
    DELETE_CHOOSE,
    DELETE,
    FREE,
    FREE_WAIT,
    FREE_COUNT,
    FREE_CLEAR,
    FREE_HOLD,
    FREE_UP,
    MERGE_SEARCH,
    MERGE_PICK,
    MERGE_READ,
    MERGE_WAIT,
    MERGE_COUNT,
    MERGE_GAIN,
    MERGE_DECIDE,
    MERGE_RELEASE,
    NODE,
    COPY_WAIT,
    COPY_RELEASE,
    ISSUE,
    FINISH
  } state_t;

  state_t state;

  // Packet
  logic [PACKET_BITS-1:0] packet;
  logic [127:0] request;
  logic [2:0] opcode;
  logic [7:0] vrf;
  logic [63:0] key;
  logic [6:0] length;
  logic [13:0] hop;
  logic [15:0] tag;
  logic [1:0] level;
  logic [8:0] row;
  logic [8:0] target;
  logic new_node;
  logic bad;
  logic is_insert;
  logic is_delete;
  logic is_node;

  assign request = unpack(packet);
  assign opcode = request[OPCODE_HI:OPCODE_LO];
  assign vrf = request[VRF_HI:VRF_LO];
  assign key = request[KEY_HI:KEY_LO];
  assign length = request[LENGTH_HI:LENGTH_LO];
  assign hop = request[HOP_HI:HOP_LO];
  assign tag = request[TAG_HI:TAG_LO];
  assign level = request[LEVEL_HI:LEVEL_LO];
  assign row = request[ROW_HI:ROW_LO];
  assign target = request[TARGET_HI:TARGET_LO];
  assign new_node = request[NEW_NODE_BIT];
  assign bad = malformed(opcode, length, level, row[8], target[8]);
  assign is_insert = (opcode == OP_INSERT);
  assign is_delete = (opcode == OP_DELETE);
  assign is_node = (opcode == OP_NODE_WRITE) || (opcode == OP_NODE_COPY);
  assign route_length = length;

  // Check a configuration packet for BAD
  function automatic logic malformed(
    input logic [2:0] packet_opcode,
    input logic [6:0] packet_length,
    input logic [1:0] packet_level,
    input logic       source_high,
    input logic       target_high
  );
    case (packet_opcode)
      OP_INSERT: malformed = packet_length > 7'd64;
      OP_DELETE: malformed = packet_length > 7'd64;
      OP_NODE_WRITE: malformed = (packet_level == 2'd3) || ((packet_level != 2'd2) && source_high);
      OP_NODE_COPY: malformed = (packet_level == 2'd3) || ((packet_level != 2'd2) && (source_high || target_high));
      default: malformed = 1'b1;
    endcase
  endfunction

  // Walk commands
  logic [PACKET_BITS-1:0] next_packet;
  logic [127:0] next_request;
  logic [2:0] next_opcode;
  logic [1:0] next_level;
  logic [8:0] next_row;
  logic next_bad;
  logic next_route;
  logic next_node;
  logic [1:0] walk_l2_mode;
  logic [1:0] walk_l3_mode;
  logic [1:0] walk_bucket_mode;
  logic [1:0] walk_lane;
  logic [7:0] walk_root;

  assign next_packet = own_walk ? in_packet : queue_head;
  assign next_request = unpack(next_packet);
  assign next_opcode = next_request[OPCODE_HI:OPCODE_LO];
  assign next_level = next_request[LEVEL_HI:LEVEL_LO];
  assign next_row = next_request[ROW_HI:ROW_LO];
  assign next_bad = malformed(next_opcode, next_request[LENGTH_HI:LENGTH_LO], next_level, next_row[8], next_request[TARGET_HI]);
  assign next_route = !next_bad && (next_opcode == OP_INSERT || next_opcode == OP_DELETE);
  assign next_node = !next_bad && (next_opcode == OP_NODE_WRITE || next_opcode == OP_NODE_COPY);

  // Walk a route's path, or read the row that a node packet names
  always_comb begin
    walk_l2_mode = MODE_OFF;
    walk_l3_mode = MODE_OFF;
    walk_bucket_mode = MODE_OFF;
    walk_lane = LOAD_NONE;
    walk_root = next_request[VRF_HI:VRF_LO];
    if (next_route) begin
      walk_l2_mode = MODE_NATURAL;
      walk_l3_mode = MODE_NATURAL;
      walk_bucket_mode = MODE_NATURAL;
      walk_lane = LOAD_ALL;
    end else if (next_node) begin
      case (next_level)
        2'd0: walk_root = next_row[7:0];
        2'd1: walk_l2_mode = MODE_OVERRIDE;
        default: walk_l3_mode = MODE_OVERRIDE;
      endcase
    end
  end

  // Captured rows
  logic [NODE_USED-1:0] root_held;
  logic [81:0] l2_held;
  logic [17:0] l3_held;
  logic depth1_node;
  logic depth2_node;
  logic [7:0] l2_path_row;
  logic [8:0] l3_path_row;
  logic capture_rows;
  logic root_clk;
  logic l2_clk;
  logic l3_clk;
  logic root_load;
  logic l2_load;
  logic l3_load;

  assign capture_rows = (state == WALK) || (state == MERGE_WAIT) || (state == COPY_WAIT);
  assign root_load = capture_rows && root_engine;
  assign l2_load = capture_rows && l2_engine && l2_exists;
  assign l3_load = capture_rows && l3_engine && l3_exists;

  lpm_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_load),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  lpm_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (l2_load),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  lpm_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (l3_load),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge root_clk) begin
    root_held <= root_data;
  end

  always_ff @(posedge l2_clk) begin
    l2_held <= l2_data;
  end

  always_ff @(posedge l3_clk) begin
    l3_held <= l3_fields;
  end

  // Record the path of the walk
  always_ff @(posedge clk) begin
    if (state == WALK && l2_engine) begin
      depth1_node <= l2_exists;
      l2_path_row <= l2_address;
    end
    if (state == WALK && l3_engine) begin
      depth2_node <= l3_exists;
      l3_path_row <= l3_address;
    end
  end

  // Rebuild full rows from what was captured
  logic [NODE_USED-1:0] l2_full;
  logic [NODE_USED-1:0] l3_full;
  logic [NODE_USED-1:0] level_row;

  assign l2_full = {15'd0, l2_held};
  assign l3_full = {15'd0, l3_held, 64'd0};

  always_comb begin
    case (level)
      2'd0: level_row = root_held;
      2'd1: level_row = l2_full;
      default: level_row = l3_full;
    endcase
  end

  // Bucket of the walk
  logic owner;
  logic [7:0] bucket_b;
  logic [1:0] depth_o;
  logic [9:0] count_b;
  logic count_pending;
  logic partner_read;
  logic [7:0] bucket_q;
  logic [9:0] count_q;

  always_ff @(posedge clk) begin
    if (state == WALK && bucket_engine) begin
      owner <= bucket_read;
      bucket_b <= bucket_pointer;
      depth_o <= bucket_depth;
    end
    if (state == MERGE_WAIT && bucket_engine) begin
      partner_read <= bucket_read;
      bucket_q <= bucket_pointer;
    end
  end

  // Read the node count of the bucket that a slot reads
  assign free_read = bucket_engine && bucket_read && ((state == WALK && !bad && !is_node) || state == MERGE_WAIT || state == FREE_WAIT);
  assign free_read_row = bucket_pointer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= free_read;
    end
  end

  always_ff @(posedge clk) begin
    if (count_pending && state == WALK) begin
      count_b <= free_read_count;
    end
    if (count_pending && (state == MERGE_WAIT || state == FREE_WAIT)) begin
      count_q <= free_read_count;
    end
  end

  // Match flags
  logic [PREFIXES-1:0] cover1_now;
  logic [PREFIXES-1:0] cover2_now;
  logic [5:0] occupied_now;
  logic shared;
  logic first_candidate;
  logic second_candidate;
  logic usable1_now;
  logic usable2_now;

  always_comb begin
    for (int entry = 0; entry < PREFIXES; entry++) begin
      cover1_now[entry] = match_hit[entry] && (match_length[entry] < 7'd6);
      cover2_now[entry] = match_hit[entry] && (match_length[entry] < 7'd12);
    end
  end

  lpm_popcount #(
    .WIDTH (PREFIXES)
  ) u_count_occupied (
    .bits  (match_occupied),
    .count (occupied_now)
  );

  // Find the split candidates from the shallowest allowed depth
  assign shared = (count_b > 10'd1);
  assign first_candidate = shared ? (depth_o <= 2'd1) : (depth_o == 2'd0);
  assign second_candidate = shared || (depth_o <= 2'd1);
  assign usable1_now = depth1_node && first_candidate && !(&(match_under1 | cover1_now)) && ((length >= 7'd6) || (|match_under1));
  assign usable2_now = depth2_node && second_candidate && !(&(match_under2 | cover2_now)) && ((length >= 7'd12) || (|match_under2));

  logic flags_clk;
  logic flags_load;
  logic [PREFIXES-1:0] occupied_b;
  logic [PREFIXES-1:0] exact_b;
  logic [PREFIXES-1:0] under1_b;
  logic [PREFIXES-1:0] under2_b;
  logic [PREFIXES-1:0] cover1_b;
  logic [PREFIXES-1:0] cover2_b;
  logic any_exact;
  logic full;
  logic usable1;
  logic usable2;
  logic [5:0] occupancy_b;

  // Hold the walk's match flags for the decision
  assign flags_load = (state == WALK) && match_engine;

  lpm_clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (flags_load),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    occupied_b <= match_occupied;
    exact_b <= match_exact;
    under1_b <= match_under1;
    under2_b <= match_under2;
    cover1_b <= cover1_now;
    cover2_b <= cover2_now;
    any_exact <= |match_exact;
    full <= &match_occupied;
    usable1 <= usable1_now;
    usable2 <= usable2_now;
    occupancy_b <= occupied_now;
  end

  // Drop stale copies with the route
  // An entry that neither lies under nor covers the owner below the root is
  // no route of the owner's keys. With one owner it is a copy that a split
  // left while the bucket was shared, and it is emptied. With several owners
  // it may be another owner's, and it stays.
  logic [PREFIXES-1:0] under_o_b;
  logic [PREFIXES-1:0] cover_o_b;
  logic [PREFIXES-1:0] foreign_b;
  logic [PREFIXES-1:0] stale_b;
  logic [PREFIXES-1:0] dropped_b;
  logic rest_b;

  assign under_o_b = (depth_o == 2'd1) ? under1_b : under2_b;
  assign cover_o_b = (depth_o == 2'd1) ? cover1_b : cover2_b;
  assign foreign_b = (depth_o != 2'd0) ? (occupied_b & ~under_o_b & ~cover_o_b) : '0;
  assign stale_b = (count_b == 10'd1) ? foreign_b : '0;
  assign dropped_b = exact_b | stale_b;

  // Let the owner go when nothing but the route is left for its keys
  assign rest_b = |(occupied_b & ~exact_b & ~foreign_b);

  // Flags of a second bucket (merge partner or the bucket above)
  logic [1:0] free_depth;
  logic second_clk;
  logic second_load;
  logic [PREFIXES-1:0] occupied_s;
  logic [PREFIXES-1:0] hit_s;
  logic [PREFIXES-1:0] cover_o_s;

  assign second_load = (state == MERGE_WAIT || state == FREE_WAIT) && match_engine;

  lpm_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Hold its flags and the entries that cover the node being cleared
  always_ff @(posedge second_clk) begin
    occupied_s <= match_occupied;
    hit_s <= match_hit;
    cover_o_s <= (free_depth == 2'd1) ? cover1_now : cover2_now;
  end

  // Sequence values
  logic [1:0] depth_c;
  logic [7:0] bucket_f;
  logic [PREFIXES-1:0] under_c;
  logic [PREFIXES-1:0] cover_c;
  logic route_covers_c;
  logic order_o;
  logic order_c;
  logic [PREFIXES-1:0] taken;
  logic [5:0] size_f;
  logic [5:0] size_b;
  logic [5:0] remain;
  logic [5:0] size_q;
  logic [5:0] gain;
  logic [5:0] size_a;
  logic above_found;
  logic [7:0] above_bucket;
  logic [1:0] above_depth;
  logic has_above;
  logic release_b;
  logic chain_now;
  logic [7:0] bucket_a;
  logic partner_found;
  logic [8:0] partner_row;
  logic [8:0] o_row;
  logic lower_found_q;
  logic [5:0] lower_index_q;
  logic upper_found_q;
  logic [5:0] upper_index_q;
  logic [5:0] o_slice;
  logic [63:0] parent_bitmap;
  logic take_lower;
  logic run_now;

  assign under_c = (depth_c == 2'd1) ? under1_b : under2_b;
  assign cover_c = (depth_c == 2'd1) ? cover1_b : cover2_b;
  assign route_covers_c = (depth_c == 2'd1) ? (length < 7'd6) : (length < 7'd12);
  assign taken = partner_read ? (occupied_s & lane_allow) : '0;

  // Scan descending when bit 0 of the node's slice is 1, ascending at a root
  always_comb begin
    case (depth_o)
      2'd0: order_o = 1'b0;
      2'd1: order_o = key[58];
      default: order_o = key[52];
    endcase
  end

  assign order_c = (depth_c == 2'd1) ? key[58] : key[52];

  // Find the deepest valid pointer above the node being cleared
  always_comb begin
    above_found = 1'b0;
    above_bucket = root_held[NODE_POINTER_HI:NODE_POINTER_LO];
    above_depth = 2'd0;
    if (free_depth == 2'd2 && depth1_node && l2_held[NODE_POINTER_VALID]) begin
      above_found = 1'b1;
      above_bucket = l2_held[NODE_POINTER_HI:NODE_POINTER_LO];
      above_depth = 2'd1;
    end else if (free_depth != 2'd0 && root_held[NODE_POINTER_VALID]) begin
      above_found = 1'b1;
    end
  end

  // Release the bucket above as well when the rewrite empties it
  assign chain_now = has_above && (size_a == 6'd0);

  // Shared population count
  logic [PREFIXES-1:0] count_bits;
  logic [5:0] count_result;

  always_comb begin
    case (state)
      SPLIT_COUNT: count_bits = under_c | cover_c;
      SPLIT_SIZE: count_bits = under_c;
      DELETE_COUNT: count_bits = occupied_b & ~dropped_b;
      FREE_COUNT: count_bits = occupied_s & ~cover_o_s;
      MERGE_COUNT: count_bits = occupied_s;
      default: count_bits = taken & ~hit_s;
    endcase
  end

  lpm_popcount #(
    .WIDTH (PREFIXES)
  ) u_count (
    .bits  (count_bits),
    .count (count_result)
  );

  // Shared first-entry pick
  logic [PREFIXES-1:0] pick_bits;
  logic pick_descending;
  logic [PREFIXES-1:0] picked;

  always_comb begin
    case (state)
      SPLIT_FILL: begin
        pick_bits = ~(under_c | cover_c);
        pick_descending = order_c;
      end
      SPLIT_REWRITE: begin
        pick_bits = under_c;
        pick_descending = order_o;
      end
      default: begin
        pick_bits = ~occupied_b;
        pick_descending = order_o;
      end
    endcase
  end

  lpm_first_entry #(
    .WIDTH (PREFIXES)
  ) u_pick (
    .candidates (pick_bits),
    .descending (pick_descending),
    .first      (picked)
  );

  // Search the parent's bitmap for the merge partner
  logic lower_found;
  logic [5:0] lower_index;
  logic upper_found;
  logic [5:0] upper_index;

  assign parent_bitmap = (depth_o == 2'd1) ? root_held[NODE_BITMAP_HI:NODE_BITMAP_LO] : l2_held[NODE_BITMAP_HI:NODE_BITMAP_LO];
  assign o_slice = (depth_o == 2'd1) ? key[63:58] : key[57:52];
  assign o_row = (depth_o == 2'd1) ? {1'b0, l2_path_row} : l3_path_row;

  lpm_nearest_bit u_nearest (
    .bitmap      (parent_bitmap),
    .slice       (o_slice),
    .lower_found (lower_found),
    .lower_index (lower_index),
    .upper_found (upper_found),
    .upper_index (upper_index)
  );

  // Take the nearer sibling, the lower one on a tie
  assign take_lower = lower_found_q && (!upper_found_q || ((o_slice - lower_index_q) <= (upper_index_q - o_slice)));

  // Run the merge when Q is not B, has one node and a quarter of the entries
  // at most, and no entry of Q that B takes meets an entry that B keeps
  assign run_now = partner_read && (bucket_q != bucket_b) && (count_q == 10'd1) && (size_q <= 6'(QUARTER)) && !(|(occupied_s & ~hit_s & occupied_b & ~dropped_b));

  // Mask the new entry's value to the route length
  logic [63:0] value_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      value_mask[bit_index] = (7'(63 - bit_index) < length);
    end
  end

  // Walk decision
  logic [2:0] status;
  logic split_flag;
  logic merge_flag;
  logic [7:0] status_bucket;
  logic [5:0] status_occupancy;
  logic decide;
  logic final_now;
  state_t decided_state;
  logic [2:0] decided_status;
  logic [7:0] decided_bucket;
  logic [5:0] decided_occupancy;
  logic decided_split;

  assign decide = (state == WALK) && select_engine;

  always_comb begin
    final_now = 1'b0;
    decided_state = FINISH;
    decided_status = STATUS_OK;
    decided_bucket = 8'd0;
    decided_occupancy = 6'd0;
    decided_split = 1'b0;
    if (bad) begin
      final_now = 1'b1;
      decided_status = STATUS_BAD;
    end else if (is_insert) begin
      if (!owner) begin
        if (free_empty) begin
          final_now = 1'b1;
          decided_status = STATUS_NO_BUCKET;
        end else begin
          decided_state = FIRST;
          decided_bucket = free_head;
          decided_occupancy = 6'd1;
        end
      end else if (any_exact) begin
        decided_state = REPLACE;
        decided_status = STATUS_REPLACED;
        decided_bucket = bucket_b;
        decided_occupancy = occupancy_b;
      end else if (!full) begin
        decided_state = ROOM;
        decided_bucket = bucket_b;
        decided_occupancy = occupancy_b + 6'd1;
      end else if (!(usable1 || usable2)) begin
        final_now = 1'b1;
        decided_status = STATUS_FULL;
        decided_bucket = bucket_b;
        decided_occupancy = FULL_COUNT;
      end else if (free_empty) begin
        final_now = 1'b1;
        decided_status = STATUS_NO_BUCKET;
        decided_bucket = bucket_b;
        decided_occupancy = FULL_COUNT;
      end else begin
        decided_state = SPLIT_COUNT;
        decided_bucket = free_head;
        decided_split = 1'b1;
      end
    end else if (is_delete) begin
      if (!owner) begin
        final_now = 1'b1;
        decided_status = STATUS_NOT_FOUND;
      end else if (!any_exact && rest_b) begin
        final_now = 1'b1;
        decided_status = STATUS_NOT_FOUND;
        decided_bucket = bucket_b;
        decided_occupancy = occupancy_b;
      end else begin
        decided_state = DELETE_COUNT;
        decided_bucket = bucket_b;
      end
    end else begin
      decided_state = NODE;
    end
  end

  // Status response
  logic emit_pending;
  logic accept;

  assign accept = (state == IDLE) && !emit_pending && (own_walk || !queue_empty);

  assign status_emit = (decide && final_now) || (select_engine && select_last);

  always_comb begin
    if (state == WALK) begin
      status_word = {1'b1, decided_status, decided_split, 1'b0, decided_bucket, decided_occupancy, 12'd0, tag};
    end else begin
      status_word = {1'b1, status, split_flag, merge_flag, status_bucket, status_occupancy, 12'd0, tag};
    end
  end

  assign idle = (state == IDLE) && !emit_pending;

  // Free-list operations
  always_comb begin
    free_start = 1'b0;
    free_operation = FREE_UPDATE;
    free_row = bucket_b;
    free_step = STEP_HOLD;
    free_occupancy = status_occupancy;
    free_set_occupancy = 1'b1;
    case (state)
      FIRST: begin
        free_start = 1'b1;
        free_operation = FREE_ALLOCATE;
        free_occupancy = 6'd1;
      end
      ROOM: begin
        free_start = 1'b1;
      end
      SPLIT_FILL: begin
        free_start = 1'b1;
        free_operation = FREE_ALLOCATE;
        free_occupancy = size_f;
      end
      SPLIT_REWRITE: begin
        free_start = !free_busy;
        free_step = (depth_c == depth_o) ? STEP_DOWN : STEP_HOLD;
        free_occupancy = size_b;
      end
      DELETE: begin
        free_start = 1'b1;
      end
      FREE: begin
        free_start = 1'b1;
        free_step = STEP_DOWN;
      end
      FREE_CLEAR: begin
        free_start = has_above && !free_busy;
        free_row = bucket_a;
        free_step = chain_now ? STEP_DOWN : STEP_HOLD;
        free_occupancy = size_a;
      end
      MERGE_DECIDE: begin
        free_start = !free_busy;
        free_step = run_now ? STEP_UP : STEP_HOLD;
        free_occupancy = run_now ? (remain + gain) : remain;
      end
      MERGE_RELEASE: begin
        free_start = !free_busy;
        free_row = bucket_q;
        free_step = STEP_DOWN;
        free_set_occupancy = 1'b0;
      end
      NODE: begin
        free_row = level_row[NODE_POINTER_HI:NODE_POINTER_LO];
        free_set_occupancy = 1'b0;
        if (opcode == OP_NODE_WRITE) begin
          free_start = new_node && level_row[NODE_POINTER_VALID];
          free_step = STEP_DOWN;
        end else begin
          free_start = level_row[NODE_POINTER_VALID];
          free_step = STEP_UP;
        end
      end
      COPY_RELEASE: begin
        free_start = !free_busy && level_row[NODE_POINTER_VALID];
        free_row = level_row[NODE_POINTER_HI:NODE_POINTER_LO];
        free_step = STEP_DOWN;
        free_set_occupancy = 1'b0;
      end
      default: begin
        free_start = 1'b0;
      end
    endcase
  end

  // Lane controls
  logic controls_clk;
  logic controls_load;
  logic [PREFIXES-1:0] new_bits;
  logic [PREFIXES-1:0] empty_bits;
  logic [PREFIXES-1:0][1:0] controls_next;
  logic [PREFIXES-1:0] allow_next;

  // Choose the entries to write new and to empty
  always_comb begin
    new_bits = '0;
    empty_bits = '0;
    case (state)
      FIRST: begin
        new_bits[0] = 1'b1;
        empty_bits = '1;
      end
      REPLACE: begin
        new_bits = exact_b;
      end
      ROOM: begin
        new_bits = picked;
      end
      SPLIT_FILL: begin
        new_bits = picked;
        empty_bits = ~(under_c | cover_c);
      end
      SPLIT_REWRITE: begin
        new_bits = route_covers_c ? picked : '0;
        empty_bits = under_c;
      end
      DELETE: begin
        empty_bits = dropped_b;
      end
      FREE_CLEAR: begin
        empty_bits = cover_o_s;
      end
      default: begin
        if (run_now) begin
          empty_bits = (dropped_b & ~taken) | (taken & hit_s);
        end else begin
          empty_bits = dropped_b | taken;
        end
      end
    endcase
  end

  always_comb begin
    for (int entry = 0; entry < PREFIXES; entry++) begin
      if (new_bits[entry]) begin
        controls_next[entry] = LANE_NEW;
      end else if (empty_bits[entry]) begin
        controls_next[entry] = LANE_EMPTY;
      end else begin
        controls_next[entry] = LANE_KEEP;
      end
    end
  end

  // Let a merge fill only the entries that B leaves empty
  assign allow_next = ~occupied_b | dropped_b;

  // Register the lane controls, or the allow mask in a merge read
  assign controls_load = (state == FIRST) || (state == REPLACE) || (state == ROOM) || (state == SPLIT_FILL) || (state == SPLIT_REWRITE && !free_busy) || (state == DELETE) || (state == FREE_CLEAR && !free_busy) || (state == MERGE_DECIDE && !free_busy) || (state == MERGE_READ);

  lpm_clock_gate u_gate_controls (
    .clk         (clk),
    .enable      (controls_load),
    .test_enable (scan_en),
    .gated_clk   (controls_clk)
  );

  always_ff @(posedge controls_clk) begin
    if (state == MERGE_READ) begin
      lane_allow <= allow_next;
    end else begin
      lane_control <= controls_next;
    end
  end

  // Node buffer
  logic buffer_clk;
  logic buffer_load;
  logic [NODE_USED-1:0] buffer_next;
  logic [NODE_USED-1:0] written_row;

  // Form the row that a NODE_WRITE packet writes
  always_comb begin
    written_row = '0;
    written_row[NODE_BASE_HI:NODE_BASE_LO] = request[BASE_HI:BASE_LO];
    if (level != 2'd2) begin
      written_row[NODE_BITMAP_HI:NODE_BITMAP_LO] = request[BITMAP_HI:BITMAP_LO];
    end
    if (level == 2'd0) begin
      written_row[NODE_DEFAULT_HOP_HI:NODE_DEFAULT_HOP_LO] = request[DEFAULT_HOP_HI:DEFAULT_HOP_LO];
      written_row[NODE_DEFAULT_VALID] = request[DEFAULT_VALID_BIT];
    end
    if (!new_node) begin
      written_row[NODE_POINTER_HI:NODE_POINTER_LO] = level_row[NODE_POINTER_HI:NODE_POINTER_LO];
      written_row[NODE_POINTER_VALID] = level_row[NODE_POINTER_VALID];
    end
  end

  // Choose the next buffer row, changing only the pointer fields of a
  // captured row for a flip or a clear
  always_comb begin
    buffer_next = node_data;
    case (state)
      FIRST: begin
        buffer_next = root_held;
        buffer_next[NODE_POINTER_HI:NODE_POINTER_LO] = free_head;
        buffer_next[NODE_POINTER_VALID] = 1'b1;
      end
      SPLIT_FILL: begin
        buffer_next = (depth_c == 2'd1) ? l2_full : l3_full;
        buffer_next[NODE_POINTER_HI:NODE_POINTER_LO] = bucket_f;
        buffer_next[NODE_POINTER_VALID] = 1'b1;
      end
      FREE_CLEAR: begin
        case (free_depth)
          2'd0: buffer_next = root_held;
          2'd1: buffer_next = l2_full;
          default: buffer_next = l3_full;
        endcase
        buffer_next[NODE_POINTER_HI:NODE_POINTER_LO] = 8'd0;
        buffer_next[NODE_POINTER_VALID] = 1'b0;
      end
      MERGE_DECIDE: begin
        buffer_next = (depth_o == 2'd1) ? l2_full : l3_full;
        buffer_next[NODE_POINTER_HI:NODE_POINTER_LO] = bucket_b;
        buffer_next[NODE_POINTER_VALID] = 1'b1;
      end
      NODE: begin
        buffer_next = (opcode == OP_NODE_WRITE) ? written_row : level_row;
      end
      default: begin
        buffer_next = node_data;
      end
    endcase
  end

  assign buffer_load = (state == FIRST) || (state == SPLIT_FILL) || (state == FREE_CLEAR && !free_busy) || (state == MERGE_DECIDE && !free_busy) || (state == NODE);

  lpm_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Clear the buffer at reset, since initialization writes it to every row
  always_ff @(posedge buffer_clk) begin
    if (!core_rst_n) begin
      node_data <= '0;
    end else begin
      node_data <= buffer_next;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      emit_pending <= 1'b0;
      bubble_request <= 1'b0;
      bubble_last <= 1'b0;
      root_write <= 1'b0;
      l2_mode <= MODE_OFF;
      l2_write <= 1'b0;
      l3_mode <= MODE_OFF;
      l3_write <= 1'b0;
      bucket_mode <= MODE_OFF;
      bucket_levels <= 3'b111;
      bucket_write <= 1'b0;
      lane_load <= LOAD_NONE;
    end else begin
      bubble_request <= 1'b0;
      if (select_engine && select_last) begin
        emit_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            root_write <= 1'b0;
            l2_mode <= walk_l2_mode;
            l2_write <= 1'b0;
            l3_mode <= walk_l3_mode;
            l3_write <= 1'b0;
            bucket_mode <= walk_bucket_mode;
            bucket_levels <= 3'b111;
            bucket_write <= 1'b0;
            lane_load <= walk_lane;
            state <= WALK;
            if (!own_walk) begin
              bubble_request <= 1'b1;
              bubble_last <= 1'b0;
            end
          end
        end

        WALK: begin
          if (decide) begin
            state <= final_now ? IDLE : decided_state;
          end
        end

        FIRST: begin
          root_write <= 1'b1;
          l2_mode <= MODE_OFF;
          l3_mode <= MODE_OFF;
          bucket_mode <= MODE_OVERRIDE;
          bucket_write <= 1'b1;
          lane_load <= LOAD_NONE;
          state <= ISSUE;
        end

        REPLACE: begin
          l2_mode <= MODE_OFF;
          l3_mode <= MODE_OFF;
          bucket_mode <= MODE_OVERRIDE;
          bucket_write <= 1'b1;
          lane_load <= LOAD_NONE;
          state <= ISSUE;
        end

        ROOM: begin
          l2_mode <= MODE_OFF;
          l3_mode <= MODE_OFF;
          bucket_mode <= MODE_OVERRIDE;
          bucket_write <= 1'b1;
          lane_load <= LOAD_NONE;
          state <= ISSUE;
        end

        SPLIT_COUNT: begin
          state <= SPLIT_SIZE;
        end

        SPLIT_SIZE: begin
          state <= SPLIT_FILL;
        end

        SPLIT_FILL: begin
          if (depth_c == 2'd1) begin
            l2_mode <= MODE_OVERRIDE;
            l2_write <= 1'b1;
            l3_mode <= MODE_OFF;
          end else begin
            l2_mode <= MODE_OFF;
            l3_mode <= MODE_OVERRIDE;
            l3_write <= 1'b1;
          end
          bucket_mode <= MODE_OVERRIDE;
          bucket_write <= 1'b1;
          lane_load <= LOAD_NONE;
          bubble_request <= 1'b1;
          bubble_last <= 1'b0;
          state <= SPLIT_WAIT;
        end

        SPLIT_WAIT: begin
          if (capture_engine) begin
            state <= SPLIT_REWRITE;
          end
        end

        SPLIT_REWRITE: begin
          if (!free_busy) begin
            l2_mode <= MODE_OFF;
            l2_write <= 1'b0;
            l3_mode <= MODE_OFF;
            l3_write <= 1'b0;
            state <= ISSUE;
          end
        end

        DELETE_COUNT: begin
          state <= DELETE_CHOOSE;
        end

        DELETE_CHOOSE: begin
          if (!rest_b) begin
            state <= (count_b != 10'd1 && any_exact) ? DELETE : FREE;
          end else if (remain <= 6'(QUARTER) && count_b == 10'd1 && depth_o != 2'd0) begin
            state <= MERGE_SEARCH;
          end else begin
            state <= DELETE;
          end
        end

        DELETE: begin
          l2_mode <= MODE_OFF;
          l3_mode <= MODE_OFF;
          bucket_mode <= MODE_OVERRIDE;
          bucket_write <= 1'b1;
          lane_load <= LOAD_NONE;
          if (release_b) begin
            bubble_request <= 1'b1;
            bubble_last <= 1'b0;
            state <= FREE_HOLD;
          end else begin
            state <= ISSUE;
          end
        end

        FREE, FREE_UP: begin
          if (above_found) begin
            l2_mode <= MODE_OFF;
            l3_mode <= MODE_OFF;
            bucket_mode <= MODE_OVERRIDE;
            bucket_write <= 1'b0;
            lane_load <= LOAD_ALL;
            bubble_request <= 1'b1;
            bubble_last <= 1'b0;
            state <= FREE_WAIT;
          end else begin
            state <= FREE_CLEAR;
          end
        end

        FREE_WAIT: begin
          if (select_engine) begin
            state <= FREE_COUNT;
          end
        end

        FREE_COUNT: begin
          state <= FREE_CLEAR;
        end

        FREE_CLEAR: begin
          if (!free_busy) begin
            root_write <= (free_depth == 2'd0);
            l2_mode <= (free_depth == 2'd1) ? MODE_OVERRIDE : MODE_OFF;
            l2_write <= (free_depth == 2'd1);
            l3_mode <= (free_depth == 2'd2) ? MODE_OVERRIDE : MODE_OFF;
            l3_write <= (free_depth == 2'd2);
            bucket_mode <= has_above ? MODE_OVERRIDE : MODE_OFF;
            bucket_write <= has_above;
            lane_load <= LOAD_NONE;
            if (chain_now) begin
              bubble_request <= 1'b1;
              bubble_last <= 1'b0;
              state <= FREE_HOLD;
            end else begin
              state <= ISSUE;
            end
          end
        end

        // Let the write pass the bucket stage before the next read
        FREE_HOLD: begin
          if (capture_engine) begin
            state <= release_b ? FREE : FREE_UP;
          end
        end

        MERGE_SEARCH: begin
          state <= MERGE_PICK;
        end

        MERGE_PICK: begin
          state <= MERGE_READ;
        end

        MERGE_READ: begin
          if (partner_found) begin
            l2_mode <= (depth_o == 2'd1) ? MODE_OVERRIDE : MODE_NATURAL;
            l3_mode <= (depth_o == 2'd1) ? MODE_OFF : MODE_OVERRIDE;
            bucket_mode <= MODE_NATURAL;
            bucket_levels <= (depth_o == 2'd1) ? 3'b010 : 3'b100;
            lane_load <= LOAD_MERGE;
          end else begin
            l2_mode <= MODE_OFF;
            l3_mode <= MODE_OFF;
            bucket_mode <= MODE_OFF;
            lane_load <= LOAD_NONE;
          end
          bucket_write <= 1'b0;
          bubble_request <= 1'b1;
          bubble_last <= 1'b0;
          state <= MERGE_WAIT;
        end

        MERGE_WAIT: begin
          if (select_engine) begin
            state <= MERGE_COUNT;
          end
        end

        MERGE_COUNT: begin
          state <= MERGE_GAIN;
        end

        MERGE_GAIN: begin
          state <= MERGE_DECIDE;
        end

        MERGE_DECIDE: begin
          if (!free_busy) begin
            l2_mode <= (run_now && depth_o == 2'd1) ? MODE_OVERRIDE : MODE_OFF;
            l2_write <= run_now && (depth_o == 2'd1);
            l3_mode <= (run_now && depth_o == 2'd2) ? MODE_OVERRIDE : MODE_OFF;
            l3_write <= run_now && (depth_o == 2'd2);
            bucket_mode <= MODE_OVERRIDE;
            bucket_write <= 1'b1;
            lane_load <= LOAD_NONE;
            state <= run_now ? MERGE_RELEASE : ISSUE;
          end
        end

        MERGE_RELEASE: begin
          if (!free_busy) begin
            state <= ISSUE;
          end
        end

        NODE: begin
          root_write <= (level == 2'd0);
          l2_mode <= (level == 2'd1) ? MODE_OVERRIDE : MODE_OFF;
          l2_write <= (level == 2'd1);
          l3_mode <= (level == 2'd2) ? MODE_OVERRIDE : MODE_OFF;
          l3_write <= (level == 2'd2);
          bucket_mode <= MODE_OFF;
          bucket_write <= 1'b0;
          lane_load <= LOAD_NONE;
          bubble_request <= 1'b1;
          bubble_last <= 1'b1;
          emit_pending <= 1'b1;
          state <= (opcode == OP_NODE_COPY) ? COPY_WAIT : FINISH;
        end

        COPY_WAIT: begin
          if ((level == 2'd0 && root_engine) || (level == 2'd1 && l2_engine) || (level == 2'd2 && l3_engine)) begin
            state <= COPY_RELEASE;
          end
        end

        COPY_RELEASE: begin
          if (!free_busy) begin
            state <= FINISH;
          end
        end

        ISSUE: begin
          bubble_request <= 1'b1;
          bubble_last <= 1'b1;
          emit_pending <= 1'b1;
          state <= FINISH;
        end

        default: begin
          if (!free_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign queue_pop = accept && !own_walk;

  // Take the next packet
  logic packet_clk;

  lpm_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= next_packet;
    bubble_key <= next_request[KEY_HI:KEY_LO];
  end

  // Sequence registers
  always_ff @(posedge clk) begin
    if (accept) begin
      bubble_root <= walk_root;
      l2_row <= next_row[7:0];
      l3_row <= next_row;
    end
    if (state == WALK) begin
      new_entry[ENTRY_VALUE_HI:ENTRY_VALUE_LO] <= key & value_mask;
      new_entry[ENTRY_LENGTH_HI:ENTRY_LENGTH_LO] <= length;
      new_entry[ENTRY_HOP_HI:ENTRY_HOP_LO] <= hop;
    end
    if (decide) begin
      status <= decided_status;
      split_flag <= decided_split;
      merge_flag <= 1'b0;
      status_bucket <= decided_bucket;
      status_occupancy <= decided_occupancy;
      depth_c <= usable1 ? 2'd1 : 2'd2;
      bucket_f <= free_head;
    end

    case (state)
      REPLACE: begin
        bucket_row <= bucket_b;
      end
      ROOM: begin
        bucket_row <= bucket_b;
      end
      FIRST: begin
        bucket_row <= free_head;
        bubble_root <= vrf;
      end
      SPLIT_COUNT: begin
        size_f <= count_result + 6'd1;
      end
      SPLIT_SIZE: begin
        size_b <= FULL_COUNT - count_result + {5'd0, route_covers_c};
      end
      SPLIT_FILL: begin
        status_occupancy <= size_f;
        bucket_row <= bucket_f;
        l2_row <= l2_path_row;
        l3_row <= l3_path_row;
      end
      SPLIT_REWRITE: begin
        bucket_row <= bucket_b;
      end
      DELETE_COUNT: begin
        remain <= count_result;
      end
      DELETE_CHOOSE: begin
        status_occupancy <= remain;
        free_depth <= depth_o;
        release_b <= !rest_b;
        if (!rest_b && count_b != 10'd1) begin
          status <= STATUS_SHARED;
        end
      end
      DELETE: begin
        bucket_row <= bucket_b;
      end
      FREE, FREE_UP: begin
        release_b <= 1'b0;
        has_above <= above_found;
        bucket_a <= above_bucket;
        bucket_row <= above_bucket;
      end
      FREE_COUNT: begin
        size_a <= count_result;
      end
      FREE_CLEAR: begin
        if (!free_busy && chain_now) begin
          free_depth <= above_depth;
        end
        bucket_row <= bucket_a;
        l2_row <= l2_path_row;
        l3_row <= l3_path_row;
        bubble_root <= vrf;
      end
      MERGE_SEARCH: begin
        lower_found_q <= lower_found;
        lower_index_q <= lower_index;
        upper_found_q <= upper_found;
        upper_index_q <= upper_index;
      end
      MERGE_PICK: begin
        partner_found <= lower_found_q || upper_found_q;
        partner_row <= take_lower ? (o_row - 9'd1) : (o_row + 9'd1);
      end
      MERGE_READ: begin
        l2_row <= partner_row[7:0];
        l3_row <= partner_row;
        bubble_root <= vrf;
      end
      MERGE_COUNT: begin
        size_q <= count_result;
      end
      MERGE_GAIN: begin
        gain <= count_result;
      end
      MERGE_DECIDE: begin
        merge_flag <= run_now;
        status_occupancy <= run_now ? (remain + gain) : remain;
        bucket_row <= bucket_b;
      end
      NODE: begin
        if (opcode == OP_NODE_COPY) begin
          bubble_root <= target[7:0];
          l2_row <= target[7:0];
          l3_row <= target;
        end else begin
          bubble_root <= row[7:0];
          l2_row <= row[7:0];
          l3_row <= row;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
