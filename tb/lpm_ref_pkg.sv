// Suevite-LPM reference model

`timescale 1ns/1ps

package lpm_ref_pkg;

  // Prefixes per bucket, as the design's parameter
`ifdef LPM_PREFIXES
  localparam int PREFIXES = `LPM_PREFIXES;
`else
  localparam int PREFIXES = 30;
`endif
  localparam int QUARTER = PREFIXES / 4;
  localparam int ROOT_ROWS = 256;
  localparam int LEVEL2_ROWS = 256;
  localparam int LEVEL3_ROWS = 512;
  localparam int BUCKETS = 256;
  localparam bit [6:0] EMPTY_LENGTH = 7'd127;

  // Opcodes
  localparam bit [2:0] OP_LOOKUP = 3'd0;
  localparam bit [2:0] OP_INSERT = 3'd1;
  localparam bit [2:0] OP_DELETE = 3'd2;
  localparam bit [2:0] OP_NODE_WRITE = 3'd3;
  localparam bit [2:0] OP_NODE_COPY = 3'd4;

  // Statuses
  localparam bit [2:0] ST_OK = 3'd0;
  localparam bit [2:0] ST_REPLACED = 3'd1;
  localparam bit [2:0] ST_NOT_FOUND = 3'd2;
  localparam bit [2:0] ST_FULL = 3'd3;
  localparam bit [2:0] ST_NO_BUCKET = 3'd4;
  localparam bit [2:0] ST_BAD = 3'd5;
  localparam bit [2:0] ST_SHARED = 3'd6;

  typedef struct packed {
    bit [63:0] bitmap;
    bit [8:0]  child_base;
    bit [7:0]  bucket;
    bit        bucket_valid;
    bit [13:0] default_hop;
    bit        default_valid;
  } node_t;

  typedef struct packed {
    bit [63:0] value;
    bit [6:0]  length;
    bit [13:0] next_hop;
  } entry_t;

  typedef entry_t [PREFIXES-1:0] bucket_row_t;

  typedef struct packed {
    bit [1:0]      depth;
    bit [2:0][9:0] row;
    node_t [2:0]   node;
    bit            owned;
    bit [1:0]      owner;
    bit [7:0]      bucket;
  } path_t;

  // Kind 0 to 2 is a node level, kind 3 a bucket row.
  typedef struct packed {
    bit [31:0]   serial;
    bit [1:0]    kind;
    bit [8:0]    row;
    node_t       node;
    bucket_row_t entries;
  } undo_t;

  // Packet builders

  function automatic bit [127:0] lookup_packet(bit [7:0] vrf, bit [63:0] key, bit [15:0] tag);
    bit [127:0] packet = '0;
    packet[127:125] = OP_LOOKUP;
    packet[124:117] = vrf;
    packet[116:53] = key;
    packet[15:0] = tag;
    return packet;
  endfunction

  function automatic bit [127:0] route_packet(bit [2:0] opcode, bit [7:0] vrf, bit [63:0] key,
                                              bit [6:0] length, bit [13:0] next_hop, bit [15:0] tag);
    bit [127:0] packet = '0;
    packet[127:125] = opcode;
    packet[124:117] = vrf;
    packet[116:53] = key;
    packet[52:46] = length;
    packet[45:32] = next_hop;
    packet[15:0] = tag;
    return packet;
  endfunction

  function automatic bit [127:0] node_write_packet(bit [1:0] level, bit [8:0] address, bit new_node,
                                                   bit [63:0] bitmap, bit [8:0] child_base,
                                                   bit [13:0] default_hop, bit default_valid,
                                                   bit [15:0] tag);
    bit [127:0] packet = '0;
    packet[127:125] = OP_NODE_WRITE;
    packet[124:123] = level;
    packet[122:114] = address;
    packet[113] = new_node;
    packet[112:49] = bitmap;
    packet[48:40] = child_base;
    packet[39:26] = default_hop;
    packet[25] = default_valid;
    packet[15:0] = tag;
    return packet;
  endfunction

  function automatic bit [127:0] node_copy_packet(bit [1:0] level, bit [8:0] source, bit [8:0] target,
                                                  bit [15:0] tag);
    bit [127:0] packet = '0;
    packet[127:125] = OP_NODE_COPY;
    packet[124:123] = level;
    packet[122:114] = source;
    packet[113:105] = target;
    packet[15:0] = tag;
    return packet;
  endfunction

  // Fill the bits that the opcode does not read, to show that they are ignored.
  function automatic bit [127:0] scramble_reserved(bit [127:0] packet, bit [127:0] noise);
    bit [127:0] used;
    case (packet[127:125])
      OP_LOOKUP: used = {3'b111, 8'hff, {64{1'b1}}, 37'd0, 16'hffff};
      OP_INSERT: used = {3'b111, 8'hff, {64{1'b1}}, 7'h7f, 14'h3fff, 16'd0, 16'hffff};
      OP_DELETE: used = {3'b111, 8'hff, {64{1'b1}}, 7'h7f, 14'd0, 16'd0, 16'hffff};
      OP_NODE_WRITE: used = {3'b111, 2'b11, 9'h1ff, 1'b1, {64{1'b1}}, 9'h1ff, 14'h3fff, 1'b1, 9'd0, 16'hffff};
      OP_NODE_COPY: used = {3'b111, 2'b11, 9'h1ff, 9'h1ff, 89'd0, 16'hffff};
      default: used = {3'b111, 125'd0};
    endcase
    return (packet & used) | (noise & ~used);
  endfunction

  // Route matching

  function automatic bit [63:0] prefix_mask(int length);
    if (length <= 0) return 64'd0;
    if (length >= 64) return {64{1'b1}};
    return {64{1'b1}} << (64 - length);
  endfunction

  function automatic bit occupied(entry_t entry);
    return entry.length <= 7'd64;
  endfunction

  function automatic bit entry_matches(entry_t entry, bit [63:0] key);
    return occupied(entry) && ((entry.value ^ key) & prefix_mask(entry.length)) == 64'd0;
  endfunction

  function automatic bit entry_under(entry_t entry, bit [63:0] key, int depth);
    return occupied(entry) && entry.length >= 6 * depth &&
           ((entry.value ^ key) & prefix_mask(6 * depth)) == 64'd0;
  endfunction

  function automatic bit entry_covers(entry_t entry, bit [63:0] key, int depth);
    return entry_matches(entry, key) && entry.length < 6 * depth;
  endfunction

  // An entry that neither lies under nor covers an owner below the root is no route of the owner's
  // keys. With one owner it is a stale copy, left by a split of the bucket while it was shared.
  // With several owners it may be another owner's route.
  function automatic bit entry_foreign(entry_t entry, bit [63:0] key, int depth);
    return occupied(entry) && depth > 0 && !entry_under(entry, key, depth) && !entry_covers(entry, key, depth);
  endfunction

  function automatic bit entry_stale(entry_t entry, bit [63:0] key, int depth, int owners);
    return owners == 1 && entry_foreign(entry, key, depth);
  endfunction

  function automatic bit [5:0] slice(bit [63:0] key, int depth);
    return depth == 1 ? key[63:58] : key[57:52];
  endfunction

  function automatic int count_below(bit [63:0] bitmap, bit [5:0] position);
    return $countones(bitmap & ((64'd1 << position) - 64'd1));
  endfunction

  function automatic entry_t empty_entry();
    entry_t entry = '0;
    entry.length = EMPTY_LENGTH;
    return entry;
  endfunction

  function automatic bucket_row_t empty_row();
    bucket_row_t row;
    for (int i = 0; i < PREFIXES; i++) row[i] = empty_entry();
    return row;
  endfunction

  function automatic int occupancy_of(bucket_row_t row);
    int count = 0;
    for (int i = 0; i < PREFIXES; i++) if (occupied(row[i])) count++;
    return count;
  endfunction

  // First empty entry in the scan order of the node at depth on the key's path, -1 when full
  function automatic int first_empty(bucket_row_t row, int depth, bit [63:0] key);
    bit [5:0] part = slice(key, depth);
    bit descending = depth > 0 && part[0];
    for (int i = 0; i < PREFIXES; i++) begin
      int index = descending ? PREFIXES - 1 - i : i;
      if (!occupied(row[index])) return index;
    end
    return -1;
  endfunction

  function automatic bit [47:0] status_word(bit [2:0] status, bit split, bit merge, bit [7:0] bucket,
                                            int occupancy, bit [15:0] tag);
    bit [5:0] occupancy_field = occupancy[5:0];
    return {1'b1, status, split, merge, bucket, occupancy_field, 12'd0, tag};
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_OK: return "OK";
      ST_REPLACED: return "REPLACED";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_FULL: return "FULL";
      ST_NO_BUCKET: return "NO_BUCKET";
      ST_BAD: return "BAD";
      ST_SHARED: return "SHARED";
      default: return "?";
    endcase
  endfunction

  function automatic string response_text(bit [47:0] response);
    if (response[47])
      return $sformatf("status %s split %0d merge %0d bucket %0d occupancy %0d zero %03h tag %04h",
                       status_name(response[46:44]), response[43], response[42], response[41:34],
                       response[33:28], response[27:16], response[15:0]);
    return $sformatf("lookup hit %0d default %0d length %0d next_hop %0d zero %02h tag %04h",
                     response[46], response[45], response[44:38], response[37:24], response[23:16],
                     response[15:0]);
  endfunction

  class lpm_model;

    node_t       roots [ROOT_ROWS];
    node_t       level2 [LEVEL2_ROWS];
    node_t       level3 [LEVEL3_ROWS];
    bucket_row_t buckets [BUCKETS];
    int          node_count [BUCKETS];
    int          free_list [$];

    // Count of updates applied since reset. The state after update j is state j + 1.
    int          serial;
    undo_t       undo [$];
    int          node_stamp [3][LEVEL3_ROWS];
    int          bucket_stamp [BUCKETS];

    // Details of the last packet applied
    int          last_slots;
    bit          last_split;
    bit          last_merge;
    bit          last_merge_tried;
    bit          last_released;
    bit          last_freed;
    bit          last_above;
    int          last_stale;
    int          last_released_above;
    int          last_split_depth;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < ROOT_ROWS; i++) roots[i] = '0;
      for (int i = 0; i < LEVEL2_ROWS; i++) level2[i] = '0;
      for (int i = 0; i < LEVEL3_ROWS; i++) level3[i] = '0;
      for (int i = 0; i < BUCKETS; i++) begin
        buckets[i] = empty_row();
        node_count[i] = 0;
        bucket_stamp[i] = 0;
      end
      for (int level = 0; level < 3; level++)
        for (int i = 0; i < LEVEL3_ROWS; i++) node_stamp[level][i] = 0;
      free_list.delete();
      for (int i = 0; i < BUCKETS; i++) free_list.push_back(i);
      undo.delete();
      serial = 0;
    endfunction

    // State access

    function node_t node_now(int level, int row);
      case (level)
        0: return roots[row % ROOT_ROWS];
        1: return level2[row % LEVEL2_ROWS];
        default: return level3[row % LEVEL3_ROWS];
      endcase
    endfunction

    function node_t node_at(int level, int row, int state);
      node_t value = node_now(level, row);
      if (state < serial)
        for (int i = undo.size() - 1; i >= 0 && int'(undo[i].serial) >= state; i--)
          if (undo[i].kind == 2'(level) && undo[i].row == 9'(row)) value = undo[i].node;
      return value;
    endfunction

    function bucket_row_t bucket_at(int bucket, int state);
      bucket_row_t value = buckets[bucket];
      if (state < serial)
        for (int i = undo.size() - 1; i >= 0 && int'(undo[i].serial) >= state; i--)
          if (undo[i].kind == 2'd3 && undo[i].row == 9'(bucket)) value = undo[i].entries;
      return value;
    endfunction

    // Drop the history of states before the given one.
    function void retire(int state);
      while (undo.size() > 0 && int'(undo[0].serial) < state) void'(undo.pop_front());
    endfunction

    function void write_node(int level, int row, node_t value);
      if (node_stamp[level][row] != serial + 1) begin
        undo_t record = '0;
        record.serial = serial;
        record.kind = 2'(level);
        record.row = 9'(row);
        record.node = node_now(level, row);
        undo.push_back(record);
        node_stamp[level][row] = serial + 1;
      end
      case (level)
        0: roots[row] = value;
        1: level2[row] = value;
        default: level3[row] = value;
      endcase
    endfunction

    function void write_entry(int bucket, int index, entry_t entry);
      if (bucket_stamp[bucket] != serial + 1) begin
        undo_t record = '0;
        record.serial = serial;
        record.kind = 2'd3;
        record.row = 9'(bucket);
        record.entries = buckets[bucket];
        undo.push_back(record);
        bucket_stamp[bucket] = serial + 1;
      end
      buckets[bucket][index] = entry;
    endfunction

    function void write_row(int bucket, bucket_row_t row);
      for (int i = 0; i < PREFIXES; i++)
        if (buckets[bucket][i] != row[i]) write_entry(bucket, i, row[i]);
    endfunction

    // Free list

    function int free_count();
      return free_list.size();
    endfunction

    function int take_bucket();
      return free_list.pop_front();
    endfunction

    function void release_bucket(int bucket);
      node_count[bucket]--;
      if (node_count[bucket] == 0) free_list.push_front(bucket);
    endfunction

    function int occupancy(int bucket);
      return occupancy_of(buckets[bucket]);
    endfunction

    // Trie walk and lookup

    function path_t walk(bit [7:0] vrf, bit [63:0] key, int state);
      path_t path = '0;
      bit [5:0] first = key[63:58];
      bit [5:0] second = key[57:52];
      path.row[0] = 10'(vrf);
      path.node[0] = node_at(0, vrf, state);
      if (path.node[0].bitmap[first]) begin
        path.row[1] = 10'((path.node[0].child_base + count_below(path.node[0].bitmap, first)) % LEVEL2_ROWS);
        path.node[1] = node_at(1, path.row[1], state);
        path.depth = 2'd1;
        if (path.node[1].bitmap[second]) begin
          path.row[2] = 10'((path.node[1].child_base + count_below(path.node[1].bitmap, second)) % LEVEL3_ROWS);
          path.node[2] = node_at(2, path.row[2], state);
          path.depth = 2'd2;
        end
      end
      for (int depth = int'(path.depth); depth >= 0; depth--)
        if (path.node[depth].bucket_valid) begin
          path.owned = 1'b1;
          path.owner = 2'(depth);
          path.bucket = path.node[depth].bucket;
          break;
        end
      return path;
    endfunction

    function bit [47:0] lookup_at(bit [7:0] vrf, bit [63:0] key, int state, bit [15:0] tag);
      path_t path = walk(vrf, key, state);
      int best = -1;
      bucket_row_t row;
      if (path.owned) begin
        row = bucket_at(path.bucket, state);
        for (int i = 0; i < PREFIXES; i++)
          if (entry_matches(row[i], key) && (best < 0 || row[i].length > row[best].length)) best = i;
      end
      if (best >= 0) return {1'b0, 1'b1, 1'b0, row[best].length, row[best].next_hop, 8'd0, tag};
      if (path.node[0].default_valid) return {1'b0, 1'b1, 1'b1, 7'd0, path.node[0].default_hop, 8'd0, tag};
      return {32'd0, tag};
    endfunction

    function bit [47:0] lookup(bit [7:0] vrf, bit [63:0] key);
      return lookup_at(vrf, key, serial, 16'd0);
    endfunction

    // Queries for stimulus

    function bit holds(int bucket, bit [63:0] value, int length);
      for (int i = 0; i < PREFIXES; i++)
        if (buckets[bucket][i].length == 7'(length) && buckets[bucket][i].value == value) return 1'b1;
      return 1'b0;
    endfunction

    function int bucket_of(bit [7:0] vrf, bit [63:0] key);
      path_t path = walk(vrf, key, serial);
      return path.owned ? int'(path.bucket) : -1;
    endfunction

    // Configuration packets

    function bit [47:0] apply(bit [127:0] packet);
      bit [47:0] response;
      last_slots = 0;
      last_split = 1'b0;
      last_merge = 1'b0;
      last_merge_tried = 1'b0;
      last_released = 1'b0;
      last_freed = 1'b0;
      last_above = 1'b0;
      last_stale = 0;
      last_released_above = 0;
      last_split_depth = -1;
      case (packet[127:125])
        OP_INSERT: response = insert(packet);
        OP_DELETE: response = delete_route(packet);
        OP_NODE_WRITE: response = node_write(packet);
        OP_NODE_COPY: response = node_copy(packet);
        default: response = status_word(ST_BAD, 1'b0, 1'b0, 8'd0, 0, packet[15:0]);
      endcase
      serial++;
      return response;
    endfunction

    function bit [47:0] insert(bit [127:0] packet);
      bit [7:0] vrf = packet[124:117];
      bit [63:0] key = packet[116:53];
      int length = int'(packet[52:46]);
      bit [15:0] tag = packet[15:0];
      bit [63:0] value = key & prefix_mask(length);
      entry_t route;
      path_t path;
      int owner_depth;
      int bucket;
      bit replaced = 1'b0;
      int slot;
      int first_depth;
      int chosen = -1;
      bucket_row_t old_row;
      bucket_row_t new_row;
      int fresh;
      node_t node;

      if (length > 64) return status_word(ST_BAD, 1'b0, 1'b0, 8'd0, 0, tag);
      route.value = value;
      route.length = 7'(length);
      route.next_hop = packet[45:32];
      path = walk(vrf, key, serial);

      // no bucket on the path
      if (!path.owned) begin
        if (free_count() == 0) return status_word(ST_NO_BUCKET, 1'b0, 1'b0, 8'd0, 0, tag);
        fresh = take_bucket();
        new_row = empty_row();
        new_row[0] = route;
        write_row(fresh, new_row);
        node_count[fresh] = 1;
        node = path.node[0];
        node.bucket = 8'(fresh);
        node.bucket_valid = 1'b1;
        write_node(0, vrf, node);
        last_slots = 1;
        return status_word(ST_OK, 1'b0, 1'b0, 8'(fresh), 1, tag);
      end

      owner_depth = int'(path.owner);
      bucket = int'(path.bucket);

      // replace equal routes
      for (int i = 0; i < PREFIXES; i++)
        if (buckets[bucket][i].length == route.length && buckets[bucket][i].value == value) begin
          write_entry(bucket, i, route);
          replaced = 1'b1;
        end
      if (replaced) begin
        last_slots = 1;
        return status_word(ST_REPLACED, 1'b0, 1'b0, 8'(bucket), occupancy(bucket), tag);
      end

      // room in the bucket
      slot = first_empty(buckets[bucket], owner_depth, key);
      if (slot >= 0) begin
        write_entry(bucket, slot, route);
        last_slots = 1;
        return status_word(ST_OK, 1'b0, 1'b0, 8'(bucket), occupancy(bucket), tag);
      end

      // split candidates from the shallowest
      first_depth = node_count[bucket] > 1 ? owner_depth : owner_depth + 1;
      for (int depth = first_depth; depth <= int'(path.depth); depth++) begin
        int under = 0;
        int covering = 0;
        for (int i = 0; i < PREFIXES; i++) begin
          if (entry_under(buckets[bucket][i], key, depth)) under++;
          if (entry_covers(buckets[bucket][i], key, depth)) covering++;
        end
        if (under + covering <= PREFIXES - 1 && !(length < 6 * depth && under == 0)) begin
          chosen = depth;
          break;
        end
      end
      if (chosen < 0) return status_word(ST_FULL, 1'b0, 1'b0, 8'(bucket), PREFIXES, tag);
      if (free_count() == 0) return status_word(ST_NO_BUCKET, 1'b0, 1'b0, 8'(bucket), PREFIXES, tag);

      // split at the chosen node
      fresh = take_bucket();
      old_row = buckets[bucket];
      new_row = empty_row();
      for (int i = 0; i < PREFIXES; i++)
        if (entry_under(old_row[i], key, chosen) || entry_covers(old_row[i], key, chosen)) new_row[i] = old_row[i];
      slot = first_empty(new_row, chosen, key);
      new_row[slot] = route;
      write_row(fresh, new_row);
      node_count[fresh] = 1;
      node = path.node[chosen];
      node.bucket = 8'(fresh);
      node.bucket_valid = 1'b1;
      write_node(chosen, int'(path.row[chosen]), node);

      for (int i = 0; i < PREFIXES; i++)
        if (entry_under(old_row[i], key, chosen)) old_row[i] = empty_entry();
      if (length < 6 * chosen) begin
        slot = first_empty(old_row, owner_depth, key);
        old_row[slot] = route;
      end
      write_row(bucket, old_row);
      if (chosen == owner_depth) node_count[bucket]--;

      last_slots = 2;
      last_split = 1'b1;
      last_split_depth = chosen;
      return status_word(ST_OK, 1'b1, 1'b0, 8'(fresh), occupancy(fresh), tag);
    endfunction

    function bit [47:0] delete_route(bit [127:0] packet);
      bit [7:0] vrf = packet[124:117];
      bit [63:0] key = packet[116:53];
      int length = int'(packet[52:46]);
      bit [15:0] tag = packet[15:0];
      bit [63:0] value = key & prefix_mask(length);
      path_t path;
      int owner_depth;
      int bucket;
      int equal = 0;
      int stale = 0;
      int foreign = 0;
      int rest;
      int cleared;
      int used;
      node_t node;
      node_t parent;
      node_t partner;
      int partner_bit = -1;
      int partner_row;
      int partner_bucket;
      bit [5:0] own_bit;
      bit merged = 1'b0;
      bucket_row_t row;
      bucket_row_t other;

      if (length > 64) return status_word(ST_BAD, 1'b0, 1'b0, 8'd0, 0, tag);
      path = walk(vrf, key, serial);
      if (!path.owned) return status_word(ST_NOT_FOUND, 1'b0, 1'b0, 8'd0, 0, tag);
      owner_depth = int'(path.owner);
      bucket = int'(path.bucket);
      used = occupancy(bucket);
      for (int i = 0; i < PREFIXES; i++) begin
        if (buckets[bucket][i].length == 7'(length) && buckets[bucket][i].value == value) begin
          equal++;
        end else if (entry_foreign(buckets[bucket][i], key, owner_depth)) begin
          foreign++;
          if (node_count[bucket] == 1) stale++;
        end
      end
      rest = used - equal - foreign;
      if (equal == 0 && rest > 0) return status_word(ST_NOT_FOUND, 1'b0, 1'b0, 8'(bucket), used, tag);

      // release the bucket when nothing is left for the owner's keys
      // A shared bucket that held the route costs one more slot, because the engine writes it empty
      // before it releases it.
      if (rest == 0) begin
        bit shared_route = node_count[bucket] > 1 && equal > 0;
        int kept = used - equal - stale;
        for (int i = 0; i < PREFIXES; i++)
          if ((buckets[bucket][i].length == 7'(length) && buckets[bucket][i].value == value) ||
              entry_stale(buckets[bucket][i], key, owner_depth, node_count[bucket]))
            write_entry(bucket, i, empty_entry());
        node = path.node[owner_depth];
        node.bucket = 8'd0;
        node.bucket_valid = 1'b0;
        write_node(owner_depth, int'(path.row[owner_depth]), node);
        release_bucket(bucket);
        last_released = 1'b1;
        last_freed = node_count[bucket] == 0;
        last_stale = stale;
        last_slots = shared_route ? 2 : 1;

        // The bucket above loses the routes covering the released node. When that empties it, its row
        // releases it in turn, one slot for clearing that row's pointer.
        cleared = owner_depth;
        for (int depth = owner_depth - 1; depth >= 0; depth--)
          if (path.node[depth].bucket_valid) begin
            int above = int'(path.node[depth].bucket);
            for (int i = 0; i < PREFIXES; i++)
              if (entry_matches(buckets[above][i], key) && buckets[above][i].length < 7'(6 * cleared))
                write_entry(above, i, empty_entry());
            last_above = 1'b1;
            last_slots++;
            if (occupancy(above) > 0) break;
            node = path.node[depth];
            node.bucket = 8'd0;
            node.bucket_valid = 1'b0;
            write_node(depth, int'(path.row[depth]), node);
            release_bucket(above);
            last_released_above++;
            last_slots++;
            cleared = depth;
          end
        return status_word(last_freed ? ST_OK : ST_SHARED, 1'b0, 1'b0, 8'(bucket), last_freed ? 0 : kept, tag);
      end

      // remove the equal entries and the stale copies
      for (int i = 0; i < PREFIXES; i++)
        if ((buckets[bucket][i].length == 7'(length) && buckets[bucket][i].value == value) ||
            entry_stale(buckets[bucket][i], key, owner_depth, node_count[bucket]))
          write_entry(bucket, i, empty_entry());
      last_stale = stale;
      last_slots = 1;

      // merge with the nearest sibling
      if (occupancy(bucket) <= QUARTER && node_count[bucket] == 1 && owner_depth > 0) begin
        last_merge_tried = 1'b1;
        last_slots = 2;
        parent = path.node[owner_depth - 1];
        own_bit = slice(key, owner_depth);
        for (int distance = 1; distance < 64 && partner_bit < 0; distance++) begin
          if (int'(own_bit) - distance >= 0 && parent.bitmap[int'(own_bit) - distance])
            partner_bit = int'(own_bit) - distance;
          else if (int'(own_bit) + distance < 64 && parent.bitmap[int'(own_bit) + distance])
            partner_bit = int'(own_bit) + distance;
        end
        if (partner_bit >= 0) begin
          partner_row = int'(parent.child_base) + count_below(parent.bitmap, 6'(partner_bit));
          partner_row = partner_row % (owner_depth == 1 ? LEVEL2_ROWS : LEVEL3_ROWS);
          partner = node_now(owner_depth, partner_row);
          partner_bucket = int'(partner.bucket);
          if (partner.bucket_valid && partner_bucket != bucket && node_count[partner_bucket] == 1 &&
              occupancy(partner_bucket) <= QUARTER) begin
            bit clash = 1'b0;
            row = buckets[bucket];
            other = buckets[partner_bucket];
            for (int i = 0; i < PREFIXES; i++)
              if (occupied(other[i]) && !entry_matches(other[i], key) && occupied(row[i])) clash = 1'b1;
            if (!clash) begin
              for (int i = 0; i < PREFIXES; i++)
                if (occupied(other[i]) && !entry_matches(other[i], key)) row[i] = other[i];
              write_row(bucket, row);
              partner.bucket = 8'(bucket);
              write_node(owner_depth, partner_row, partner);
              node_count[bucket]++;
              release_bucket(partner_bucket);
              merged = 1'b1;
            end
          end
        end
      end
      last_merge = merged;
      return status_word(ST_OK, 1'b0, merged, 8'(bucket), occupancy(bucket), tag);
    endfunction

    function bit [47:0] node_write(bit [127:0] packet);
      int level = int'(packet[124:123]);
      int address = int'(packet[122:114]);
      bit [15:0] tag = packet[15:0];
      node_t node;
      if (level == 3 || (level < 2 && address >= 256)) return status_word(ST_BAD, 1'b0, 1'b0, 8'd0, 0, tag);
      node = node_now(level, address);
      node.bitmap = level == 2 ? 64'd0 : packet[112:49];
      node.child_base = packet[48:40];
      node.default_hop = level == 0 ? packet[39:26] : 14'd0;
      node.default_valid = level == 0 ? packet[25] : 1'b0;
      if (packet[113]) begin
        if (node.bucket_valid) release_bucket(int'(node.bucket));
        node.bucket = 8'd0;
        node.bucket_valid = 1'b0;
      end
      write_node(level, address, node);
      last_slots = 1;
      return status_word(ST_OK, 1'b0, 1'b0, 8'd0, 0, tag);
    endfunction

    // The source gains a node before the target's old bucket loses one, so that a bucket they
    // share is not freed.
    function bit [47:0] node_copy(bit [127:0] packet);
      int level = int'(packet[124:123]);
      int source = int'(packet[122:114]);
      int target = int'(packet[113:105]);
      bit [15:0] tag = packet[15:0];
      node_t from;
      node_t old;
      if (level == 3 || (level < 2 && (source >= 256 || target >= 256)))
        return status_word(ST_BAD, 1'b0, 1'b0, 8'd0, 0, tag);
      from = node_now(level, source);
      old = node_now(level, target);
      if (from.bucket_valid) node_count[from.bucket]++;
      if (old.bucket_valid) release_bucket(int'(old.bucket));
      write_node(level, target, from);
      last_slots = 1;
      return status_word(ST_OK, 1'b0, 1'b0, 8'd0, 0, tag);
    endfunction

  endclass

endpackage
