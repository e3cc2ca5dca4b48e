// Suevite-LPM testbench

`timescale 1ns/1ps

// Design top, lpm unless the build names another level
`ifndef LPM_TOP
`define LPM_TOP lpm
`endif

module lpm_tb;

  import lpm_ref_pkg::*;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         port_rst_n = 1'b0;
  logic         port_req_valid = 1'b0;
  logic [127:0] port_req_data = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          req_ready;
  wire          rsp_valid;
  wire  [47:0]  rsp_data;
  wire  [7:0]   scan_out;

  `LPM_TOP dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (port_rst_n),
    .req_valid (port_req_valid),
    .req_ready (req_ready),
    .req_data  (port_req_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  localparam int LATENCY = 12;
  localparam int READY_DEADLINE = 271;
  localparam int STATUS_TIMEOUT = 1000;

  // Routes of one merge sibling, so that its bucket starts a few deletes above a quarter
  localparam int SIBLING_ROUTES = QUARTER + 3;

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  int     seeds = 1;
  longint edge_limit = 250000;
  int     fail_limit = 1;
  longint trace_from = -1;
  longint trace_to = -1;
  // Longest time from a configuration packet's transfer to its status. The status_bound run sets it to
  // the interface's bound; other runs keep the hang check's figure.
  int     status_bound = STATUS_TIMEOUT;

  // Clocks
  real    period_ns = 0.943;
  localparam real SCAN_PERIOD_NS = 10.0;
  bit     clock_held = 1'b0;

  initial begin
    string  text;
    longint period_ps;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) if (!clock_held) clk = 1'b0;
    end
  end

  // Drive the inputs a tenth of a period after the falling edge
  // The stimulus runs in class methods, and the simulator does not wake the
  // design's logic on a write made there, so a module process copies what
  // they set onto the ports.
  always @(negedge clk) begin
    #(period_ns / 10.0);
    port_rst_n = rst_n;
    port_req_valid = req_valid;
    port_req_data = req_data;
  end

  // Model and bookkeeping

  lpm_model model = new();

  typedef enum int {POWERUP, IN_RESET, INIT, RUNNING} phase_t;

  typedef struct {
    longint    edge_num;
    bit [7:0]  vrf;
    bit [63:0] key;
    bit [15:0] tag;
    int        state;
  } lookup_t;

  typedef struct {
    longint     edge_num;
    bit [127:0] packet;
    bit [47:0]  expected;
    int         slots;
    bit         isolated;
    int         low_count;
    longint     last_low;
  } config_t;

  phase_t     phase = POWERUP;
  longint     edge_num = 0;
  longint     release_edge = 0;
  bit         rst_next = 1'b0;
  bit [127:0] offers [$];
  lookup_t    lookups [$];
  config_t    configs [$];
  int         retired = 0;
  int         seen_state [bit [71:0]];
  int         low_run = 0;
  int         failures = 0;

  // Background lookups
  int         background = 0;
  bit [71:0]  probes [$];

  // Last configuration packet transferred, and the last status seen at the ports
  bit [47:0]  last_expected;
  int         last_slots;
  bit [47:0]  last_seen;

  // Figures and counts
  int         latency_max = 0;
  int         status_latency_max = 0;
  bit         report_statuses = 1'b0;
  int         splits = 0;
  int         merges = 0;
  int         split_merge_slots = 0;
  int         lookups_sent = 0;
  int         lookups_checked = 0;
  int         older_views = 0;
  int         statuses_checked = 0;
  int         isolated_checked = 0;
  int         resets_done = 0;
  int         void_transfers = 0;
  int         released_above = 0;
  bit [7:0]   statuses_seen = '0;

  bit         noise = 1'b0;
  bit [15:0]  tag_counter = 16'h0100;
  int         unique_counter = 0;

  // A run that goes on after failures prints only the first ones.
  localparam int SHOWN_FAILURES = 20;

  function automatic void fail(string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("BENCH FAIL %s edge %0d: %s", test_name, edge_num, message);
    else if (failures == SHOWN_FAILURES + 1)
      $display("lpm_tb: %s: further failures are counted but not shown", test_name);
    if (failures >= fail_limit) begin
      $error("lpm_tb: %s failed", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("lpm_tb: %s: %s (edge %0d)", test_name, message, edge_num);
  endfunction

  function automatic void intent(bit condition, string message);
    if (!condition) fail({"stimulus did not reach its case: ", message});
  endfunction

  function automatic string packet_text(bit [127:0] packet);
    case (packet[127:125])
      OP_LOOKUP:
        return $sformatf("LOOKUP vrf %0d key %016h tag %04h", packet[124:117], packet[116:53], packet[15:0]);
      OP_INSERT:
        return $sformatf("INSERT vrf %0d key %016h length %0d next_hop %0d tag %04h", packet[124:117],
                         packet[116:53], packet[52:46], packet[45:32], packet[15:0]);
      OP_DELETE:
        return $sformatf("DELETE vrf %0d key %016h length %0d tag %04h", packet[124:117], packet[116:53],
                         packet[52:46], packet[15:0]);
      OP_NODE_WRITE:
        return $sformatf("NODE_WRITE level %0d address %0d new_node %0d bitmap %016h child_base %0d default %0d/%0d tag %04h",
                         packet[124:123], packet[122:114], packet[113], packet[112:49], packet[48:40],
                         packet[39:26], packet[25], packet[15:0]);
      OP_NODE_COPY:
        return $sformatf("NODE_COPY level %0d source %0d target %0d tag %04h", packet[124:123],
                         packet[122:114], packet[113:105], packet[15:0]);
      default:
        return $sformatf("opcode %0d data %032h", packet[127:125], packet);
    endcase
  endfunction

  // Response checks

  function automatic void check_lookup(lookup_t item, bit [47:0] data);
    bit [71:0] name = {item.vrf, item.key};
    int low = retired;
    int found = -1;
    string expected = "";
    if (seen_state.exists(name) && seen_state[name] > low) low = seen_state[name];
    for (int state = low; state <= item.state; state++) begin
      bit [47:0] answer = model.lookup_at(item.vrf, item.key, state, item.tag);
      if (answer == data) begin
        found = state;
        break;
      end
      expected = {expected, $sformatf(" [state %0d] %s", state, response_text(answer))};
    end
    if (found < 0) begin
      fail($sformatf("lookup of edge %0d (vrf %0d key %016h tag %04h): seen %s; states %0d to %0d allowed%s%s",
                     item.edge_num, item.vrf, item.key, item.tag, response_text(data), low, item.state,
                     low > retired ? $sformatf(" (an earlier lookup saw state %0d)", low) : "", expected));
      return;
    end
    if (found > retired) seen_state[name] = found;
    if (found < item.state && model.lookup_at(item.vrf, item.key, item.state, item.tag) != data) older_views++;
    if (edge_num - item.edge_num > latency_max) latency_max = int'(edge_num - item.edge_num);
    lookups_checked++;
  endfunction

  function automatic void check_status(config_t item, bit [47:0] data);
    longint due;
    if (data != item.expected)
      fail($sformatf("status of %s (edge %0d): expected %s, seen %s", packet_text(item.packet), item.edge_num,
                     response_text(item.expected), response_text(data)));
    if (edge_num < item.edge_num + LATENCY)
      fail($sformatf("status of %s (edge %0d) came %0d cycles after its transfer", packet_text(item.packet),
                     item.edge_num, edge_num - item.edge_num));
    if (edge_num - item.edge_num > status_bound)
      fail($sformatf("status of %s (edge %0d) came %0d cycles after its transfer, bound %0d",
                     packet_text(item.packet), item.edge_num, edge_num - item.edge_num, status_bound));
    if (edge_num - item.edge_num > status_latency_max) status_latency_max = int'(edge_num - item.edge_num);
    if (report_statuses)
      note($sformatf("status %s %0d cycles after its transfer at edge %0d%s", status_name(data[46:44]),
                     edge_num - item.edge_num, item.edge_num,
                     item.isolated ? $sformatf(", alone, %0d slots, the last %0d cycles after the transfer",
                                               item.low_count, item.last_low - item.edge_num) : ""));
    if (item.isolated) begin
      if (item.low_count != item.slots)
        fail($sformatf("%s (edge %0d, %s) took %0d slots, expected %0d", packet_text(item.packet), item.edge_num,
                       status_name(item.expected[46:44]), item.low_count, item.slots));
      due = item.low_count == 0 ? item.edge_num + LATENCY : item.last_low + LATENCY;
      if (edge_num != due)
        fail($sformatf("status of %s (edge %0d) came at edge %0d, expected %0d", packet_text(item.packet),
                       item.edge_num, edge_num, due));
      if (data[43] || data[42]) begin
        if (item.low_count > split_merge_slots) split_merge_slots = item.low_count;
      end
      isolated_checked++;
    end
    if (data[43]) splits++;
    if (data[42]) merges++;
    statuses_seen[data[46:44]] = 1'b1;
    statuses_checked++;
    last_seen = data;
    retired++;
    model.retire(retired);
    if (seen_state.num() > 512) begin
      bit [71:0] name;
      bit [71:0] stale [$];
      if (seen_state.first(name))
        do if (seen_state[name] <= retired) stale.push_back(name);
        while (seen_state.next(name));
      foreach (stale[i]) seen_state.delete(stale[i]);
    end
  endfunction

  function automatic void check_running(logic ready, logic valid, logic [47:0] data);
    bit due;
    if ($isunknown(ready)) fail("req_ready is unknown");
    if ($isunknown(valid)) fail("rsp_valid is unknown");

    // count slots
    if (ready === 1'b0) begin
      if (configs.size() == 0) fail("req_ready is 0 with no configuration packet owed");
      foreach (configs[i]) begin
        configs[i].low_count++;
        configs[i].last_low = edge_num;
      end
      low_run++;
      if (low_run > STATUS_TIMEOUT) fail("req_ready has been 0 for 1000 cycles");
    end else begin
      low_run = 0;
    end

    // match the response
    due = lookups.size() > 0 && lookups[0].edge_num == edge_num - LATENCY;
    if (due) begin
      lookup_t item = lookups.pop_front();
      if (valid !== 1'b1)
        fail($sformatf("lookup of edge %0d (vrf %0d key %016h tag %04h) has no response %0d cycles later",
                       item.edge_num, item.vrf, item.key, item.tag, LATENCY));
      else if ($isunknown(data))
        fail($sformatf("rsp_data %012h is unknown", data));
      else if (data[47])
        fail($sformatf("status %s where the lookup of edge %0d was due", response_text(data), item.edge_num));
      else
        check_lookup(item, data);
    end else if (valid === 1'b1) begin
      if ($isunknown(data))
        fail($sformatf("rsp_data %012h is unknown", data));
      else if (!data[47])
        fail($sformatf("lookup response %s with no lookup due", response_text(data)));
      else if (configs.size() == 0)
        fail($sformatf("status %s with no configuration packet owed", response_text(data)));
      else
        check_status(configs.pop_front(), data);
    end

    if (configs.size() > 0 && edge_num - configs[0].edge_num > STATUS_TIMEOUT)
      fail($sformatf("no status for %s (edge %0d) after %0d cycles", packet_text(configs[0].packet),
                     configs[0].edge_num, STATUS_TIMEOUT));
  endfunction

  // Drop everything owed at the first edge that samples rst_n low.
  function automatic void enter_reset();
    if (lookups.size() > 0 || configs.size() > 0)
      note($sformatf("reset drops %0d lookups and %0d configuration packets", lookups.size(), configs.size()));
    lookups.delete();
    configs.delete();
    seen_state.delete();
    model.reset();
    retired = 0;
    low_run = 0;
    resets_done++;
    phase = IN_RESET;
  endfunction

  // Check the outputs that the coming edge samples. Returns 1 when a transfer there counts, and 2 at
  // the first edge that samples rst_n low, where a transfer is void.
  function automatic bit [1:0] monitor();
    logic        ready = req_ready;
    logic        valid = rsp_valid;
    logic [47:0] data = rsp_data;
    case (phase)
      POWERUP: begin
        if (!rst_n) phase = IN_RESET;
        return 2'd0;
      end
      IN_RESET: begin
        if (ready !== 1'b0) fail($sformatf("req_ready is %b during reset", ready));
        if (valid !== 1'b0) fail($sformatf("rsp_valid is %b during reset", valid));
        if (rst_n) begin
          phase = INIT;
          release_edge = edge_num;
        end
        return 2'd0;
      end
      INIT: begin
        if (valid !== 1'b0) fail($sformatf("rsp_valid is %b before req_ready rose", valid));
        if (!rst_n) begin
          if (ready !== 1'b0) fail($sformatf("req_ready is %b during reset", ready));
          enter_reset();
          return 2'd0;
        end
        if (ready === 1'b1) begin
          note($sformatf("req_ready rose %0d cycles after reset", edge_num - release_edge));
          if (edge_num - release_edge > READY_DEADLINE)
            fail($sformatf("req_ready rose %0d cycles after reset", edge_num - release_edge));
          phase = RUNNING;
          return 2'd1;
        end
        if (ready !== 1'b0) fail($sformatf("req_ready is %b during initialization", ready));
        if (edge_num - release_edge > READY_DEADLINE) fail("req_ready did not rise within 270 cycles of reset");
        return 2'd0;
      end
      default: begin
        check_running(ready, valid, data);
        if (!rst_n) begin
          enter_reset();
          return 2'd2;
        end
        return 2'd1;
      end
    endcase
  endfunction

  function automatic void record_transfer(bit [127:0] packet);
    if (packet[127:125] == OP_LOOKUP) begin
      lookup_t item;
      lookups_sent++;
      item.edge_num = edge_num;
      item.vrf = packet[124:117];
      item.key = packet[116:53];
      item.tag = packet[15:0];
      item.state = model.serial;
      lookups.push_back(item);
    end else begin
      config_t item;
      item.edge_num = edge_num;
      item.packet = packet;
      item.expected = model.apply(packet);
      item.slots = model.last_slots;
      released_above += model.last_released_above;
      item.isolated = configs.size() == 0;
      item.low_count = 0;
      item.last_low = 0;
      foreach (configs[i]) configs[i].isolated = 1'b0;
      configs.push_back(item);
      last_expected = item.expected;
      last_slots = item.slots;
    end
  endfunction

  function automatic bit [63:0] rand64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [127:0] background_lookup();
    bit [71:0] name;
    if (probes.size() == 0 || $urandom_range(9) == 0) name = {8'($urandom_range(255)), rand64()};
    else name = probes[$urandom_range(probes.size() - 1)];
    tag_counter++;
    return lookup_packet(name[71:64], name[63:0], tag_counter);
  endfunction

  // Requests

  function automatic bit [15:0] next_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  function automatic bit [127:0] noisy(bit [127:0] packet);
    return noise ? scramble_reserved(packet, {rand64(), rand64()}) : packet;
  endfunction

  function automatic bit [127:0] insert_packet(bit [7:0] vrf, bit [63:0] key, int length, int hop);
    return noisy(route_packet(OP_INSERT, vrf, key, 7'(length), 14'(hop), next_tag()));
  endfunction

  function automatic bit [127:0] delete_packet(bit [7:0] vrf, bit [63:0] key, int length);
    return noisy(route_packet(OP_DELETE, vrf, key, 7'(length), 14'($urandom()), next_tag()));
  endfunction

  function automatic bit [127:0] write_packet(int level, int address, bit new_node, bit [63:0] bitmap,
                                              int child_base, int default_hop = 0, bit default_valid = 0);
    return noisy(node_write_packet(2'(level), 9'(address), new_node, bitmap, 9'(child_base), 14'(default_hop),
                                   default_valid, next_tag()));
  endfunction

  function automatic bit [127:0] copy_packet(int level, int source, int target);
    return noisy(node_copy_packet(2'(level), 9'(source), 9'(target), next_tag()));
  endfunction

  // Keys

  function automatic bit [63:0] bit64(int position);
    return 64'd1 << position;
  endfunction

  function automatic bit [63:0] key_at(int first, int second, bit [51:0] rest);
    return {6'(first), 6'(second), rest};
  endfunction

  // A key whose top 24 bits no other call returns, for routes of length 24.
  function automatic bit [63:0] fresh_key(int first, int second);
    unique_counter++;
    return {6'(first), 6'(second), 12'(unique_counter), 40'(rand64())};
  endfunction

  // Find a steering key for each distinct node path under a route, in the present tables.
  function automatic void steering_keys(bit [7:0] vrf, bit [63:0] value, int length, ref bit [63:0] keys [$]);
    node_t root = model.node_now(0, vrf);
    bit    root_done = 1'b0;
    bit [63:0] base = value & prefix_mask(length);
    int    first_count = length >= 6 ? 1 : 1 << (6 - length);
    keys.delete();
    for (int i = 0; i < first_count; i++) begin
      bit [5:0] first = base[63:58] | 6'(i);
      bit [63:0] key = base | (rand64() & ~prefix_mask(length));
      key[63:58] = first;
      if (!root.bitmap[first]) begin
        if (!root_done) keys.push_back(key);
        root_done = 1'b1;
      end else begin
        int row = (int'(root.child_base) + count_below(root.bitmap, first)) % LEVEL2_ROWS;
        node_t middle = model.node_now(1, row);
        int second_count = length >= 12 ? 1 : (length >= 6 ? 1 << (12 - length) : 64);
        bit middle_done = 1'b0;
        for (int j = 0; j < second_count; j++) begin
          bit [5:0] second = (length >= 6 ? base[57:52] : 6'd0) | 6'(j);
          bit [63:0] deep = key;
          deep[57:52] = second;
          if (!middle.bitmap[second]) begin
            if (!middle_done) keys.push_back(deep);
            middle_done = 1'b1;
          end else begin
            keys.push_back(deep);
          end
        end
      end
    end
  endfunction

  // Keys of the last fill

  bit [63:0] filled [$];

  function automatic int free_first(bit [7:0] vrf, int low, int high);
    node_t root = model.node_now(0, vrf);
    int first;
    for (int tries = 0; tries < 200; tries++) begin
      first = $urandom_range(high, low);
      if (!root.bitmap[first]) return first;
    end
    return -1;
  endfunction

  function automatic int free_second(bit [7:0] vrf, int first);
    node_t root = model.node_now(0, vrf);
    node_t middle;
    int second;
    if (!root.bitmap[first]) return $urandom_range(63);
    middle = model.node_now(1, (int'(root.child_base) + count_below(root.bitmap, 6'(first))) % LEVEL2_ROWS);
    for (int tries = 0; tries < 200; tries++) begin
      second = $urandom_range(63);
      if (!middle.bitmap[second]) return second;
    end
    return -1;
  endfunction

  // Workload

  typedef struct {
    bit [7:0]  vrf;
    bit [63:0] key;
    int        length;
  } route_t;

  route_t routes [$];

  function automatic bit [63:0] random_bits(int count);
    bit [63:0] mask = 64'd0;
    while ($countones(mask) < count) mask[$urandom_range(63)] = 1'b1;
    return mask;
  endfunction

  function automatic int pick_bit(bit [63:0] bitmap);
    int position;
    if (bitmap == 64'd0) return -1;
    do position = $urandom_range(63); while (!bitmap[position]);
    return position;
  endfunction

  // A key in the trie of a VRF: under a level-three node, a level-two node alone, or the root alone.
  function automatic bit [63:0] trie_key(bit [7:0] vrf, int kind);
    node_t root = model.node_now(0, vrf);
    bit [63:0] key = rand64();
    int first;
    if (kind == 2) begin
      first = free_first(vrf, 0, 63);
      if (first >= 0) key[63:58] = 6'(first);
      return key;
    end
    first = pick_bit(root.bitmap);
    if (first < 0) return key;
    key[63:58] = 6'(first);
    begin
      node_t middle = model.node_now(1, (int'(root.child_base) + count_below(root.bitmap, 6'(first))) % LEVEL2_ROWS);
      int second = kind == 0 ? pick_bit(middle.bitmap) : free_second(vrf, first);
      if (second >= 0) key[57:52] = 6'(second);
    end
    return key;
  endfunction

  function automatic bit [127:0] route_lookup();
    route_t route;
    bit [63:0] key;
    int choice = $urandom_range(99);
    if (routes.size() > 0 && choice < 70) begin
      route = routes[$urandom_range(routes.size() - 1)];
      key = (route.key & prefix_mask(route.length)) | (rand64() & ~prefix_mask(route.length));
      return lookup_packet(route.vrf, key, next_tag());
    end
    if (routes.size() > 0 && choice < 85) begin
      route = routes[$urandom_range(routes.size() - 1)];
      return lookup_packet(route.vrf, rand64(), next_tag());
    end
    return lookup_packet(8'($urandom_range(255)), rand64(), next_tag());
  endfunction

  // Stimulus and waiting
  // They are class methods so that the simulator keeps each one as a single routine
  // instead of expanding it at every call.

  class bench_runs;

    // Advance one cycle: check the outputs that the coming edge samples, then drive it.
    task cycle();
      bit [1:0] verdict;
      bit       queued = 1'b0;
      @(negedge clk);
      edge_num++;
      if (edge_num > edge_limit) begin
        fail_limit = failures + 1;
        fail($sformatf("watchdog: %0d cycles", edge_limit));
      end
      rst_n = rst_next;
      verdict = monitor();

      // drive the request
      if (offers.size() > 0) begin
        req_valid = 1'b1;
        req_data = offers[0];
        queued = 1'b1;
      end else if (background > 0 && $urandom_range(99) < background) begin
        req_valid = 1'b1;
        req_data = background_lookup();
      end else begin
        req_valid = 1'b0;
        req_data = {rand64(), rand64()};
      end

      if (edge_num >= trace_from && edge_num <= trace_to)
        $display("lpm_tb: edge %0d rst_n %b req_ready %b req_valid %b %s rsp_valid %b %s", edge_num, rst_n,
                 req_ready, req_valid, req_valid ? packet_text(req_data) : "", rsp_valid,
                 rsp_valid === 1'b1 ? response_text(rsp_data) : "");

      // take the transfer
      if (req_valid && req_ready === 1'b1 && verdict != 2'd0) begin
        if (verdict == 2'd1) begin
          record_transfer(req_data);
        end else begin
          void_transfers++;
          note($sformatf("request at the reset edge is void: %s", packet_text(req_data)));
        end
        if (queued) void'(offers.pop_front());
      end
    endtask

    task idle(int count);
      repeat (count) cycle();
    endtask

    task drain();
      while (offers.size() > 0) cycle();
    endtask

    task quiet();
      while (offers.size() > 0 || configs.size() > 0 || phase != RUNNING) cycle();
    endtask

    task settle();
      while (offers.size() > 0 || configs.size() > 0 || lookups.size() > 0 || phase != RUNNING) cycle();
    endtask

    task put(bit [127:0] packet);
      offers.push_back(packet);
    endtask

    task send(bit [127:0] packet);
      put(packet);
      drain();
    endtask

    // Send one packet with no other configuration packet waiting or in progress.
    task alone(bit [127:0] packet);
      quiet();
      send(packet);
      quiet();
    endtask

    task look(bit [7:0] vrf, bit [63:0] key);
      put(noisy(lookup_packet(vrf, key, next_tag())));
    endtask

    task remember(bit [7:0] vrf, bit [63:0] key);
      probes.push_back({vrf, key});
      if (probes.size() > 256) void'(probes.pop_front());
    endtask

    task insert(bit [7:0] vrf, bit [63:0] key, int length, int hop);
      alone(insert_packet(vrf, key, length, hop));
      remember(vrf, key);
    endtask

    task delete_route(bit [7:0] vrf, bit [63:0] key, int length);
      alone(delete_packet(vrf, key, length));
    endtask

    task node_write(int level, int address, bit new_node, bit [63:0] bitmap, int child_base,
                    int default_hop = 0, bit default_valid = 0);
      alone(write_packet(level, address, new_node, bitmap, child_base, default_hop, default_valid));
    endtask

    task node_copy(int level, int source, int target);
      alone(copy_packet(level, source, target));
    endtask

    task expect_status(bit [2:0] status, bit split, bit merge, string what);
      intent(last_expected[46:44] == status && last_expected[43] == split && last_expected[42] == merge,
             $sformatf("%s: model gave %s", what, response_text(last_expected)));
    endtask

    task expect_bucket(int bucket, int occupancy, string what);
      intent(int'(last_expected[41:34]) == bucket && int'(last_expected[33:28]) == occupancy,
             $sformatf("%s: model gave %s, wanted bucket %0d occupancy %0d", what, response_text(last_expected),
                       bucket, occupancy));
    endtask

    // Insert a route once in every bucket that its keys read, as the control plane replicates it.
    task insert_everywhere(bit [7:0] vrf, bit [63:0] value, int length, int hop, bit isolated = 1'b1);
      bit [63:0] keys [$];
      bit [63:0] base = value & prefix_mask(length);
      steering_keys(vrf, base, length, keys);
      foreach (keys[i]) begin
        int bucket;
        if (isolated) quiet();
        else drain();
        bucket = model.bucket_of(vrf, keys[i]);
        if (bucket >= 0 && model.holds(bucket, base, length)) continue;
        if (isolated) alone(insert_packet(vrf, keys[i], length, hop));
        else put(insert_packet(vrf, keys[i], length, hop));
        remember(vrf, keys[i]);
      end
    endtask

    // Hold rst_n low for the given number of edges, then wait for req_ready.
    task apply_reset(int edges);
      rst_next = 1'b0;
      repeat (edges) cycle();
      rst_next = 1'b1;
      while (phase != RUNNING) cycle();
    endtask

    // Stream routes of length 24 under the given slices. A negative second slice picks one with no child.
    task fill(bit [7:0] vrf, int first, int second, int count);
      for (int i = 0; i < count; i++) begin
        bit [63:0] key = fresh_key(first, second >= 0 ? second : free_second(vrf, first));
        put(insert_packet(vrf, key, 24, 1000 + unique_counter % 8000));
        filled.push_back(key);
        remember(vrf, key);
      end
      quiet();
    endtask

    // Stream routes of length 24 whose keys read the root alone, with the first slice in a range.
    task fill_root(bit [7:0] vrf, int low, int high, int count);
      for (int i = 0; i < count; i++) begin
        bit [63:0] key = fresh_key(free_first(vrf, low, high), $urandom_range(63));
        put(insert_packet(vrf, key, 24, 1000 + unique_counter % 8000));
        filled.push_back(key);
        remember(vrf, key);
      end
      quiet();
    endtask

    // Delete routes of a bucket, by entry number, until it holds keep entries or merges.
    task shrink(bit [7:0] vrf, int bucket, int keep, bit keep_low);
      forever begin
        int index = -1;
        quiet();
        if (model.occupancy(bucket) <= keep) break;
        for (int i = 0; i < PREFIXES; i++) begin
          int position = keep_low ? PREFIXES - 1 - i : i;
          entry_t entry = model.buckets[bucket][position];
          if (occupied(entry) && entry.length >= 12 && model.bucket_of(vrf, entry.value) == bucket) begin
            index = position;
            break;
          end
        end
        intent(index >= 0, $sformatf("bucket %0d has no route to delete", bucket));
        if (index < 0) break;
        delete_route(vrf, model.buckets[bucket][index].value, int'(model.buckets[bucket][index].length));
        if (model.last_merge || model.last_freed) break;
      end
    endtask

    task expect_split(int depth, string what);
      expect_status(ST_OK, 1'b1, 1'b0, what);
      intent(model.last_split_depth == depth, $sformatf("%s: split at depth %0d, wanted %0d", what,
                                                         model.last_split_depth, depth));
    endtask

    task expect_merge_tried(bit merge, string what);
      intent(model.last_merge_tried && model.last_merge == merge,
             $sformatf("%s: merge tried %0d ran %0d", what, model.last_merge_tried, model.last_merge));
    endtask

    // Look up each key and two keys near it.
    task look_around(bit [7:0] vrf, bit [63:0] keys [$]);
      foreach (keys[i]) begin
        look(vrf, keys[i]);
        look(vrf, keys[i] ^ (rand64() & ~prefix_mask(24)));
        look(vrf, keys[i] ^ (rand64() & ~prefix_mask(12)));
      end
      settle();
    endtask

    // Build a trie in each of the VRFs, with level-two and level-three rows from the given bases.
    task build_tries(int first_vrf, int vrf_count, int roots_bits, int middle_bits, int level2_base,
                               int level3_base, bit defaults);
      int level2_next = level2_base;
      int level3_next = level3_base;
      for (int v = first_vrf; v < first_vrf + vrf_count; v++) begin
        bit [63:0] bitmap = random_bits(roots_bits);
        put(write_packet(0, v, 1'b1, bitmap, level2_next, 4000 + v, defaults && v % 2 == 0));
        for (int i = 0; i < roots_bits; i++) begin
          bit [63:0] second = random_bits(middle_bits);
          put(write_packet(1, level2_next + i, 1'b1, second, level3_next));
          for (int j = 0; j < middle_bits; j++) put(write_packet(2, level3_next + j, 1'b1, 64'd0, 0));
          level3_next += middle_bits;
        end
        level2_next += roots_bits;
        drain();
      end
      quiet();
    endtask

    // Workload

    task run_workload();
      int vrf_count = 6;
      int insert_count = 2600;
      int stretch = 24000;
      int accepted;
      int sent_before;
      int rate;

      note("building tries");
      build_tries(0, vrf_count, 8, 4, 0, 0, 1'b1);

      note("inserting routes");
      background = 0;
      for (int i = 0; i < insert_count; i++) begin
        bit [7:0] vrf = 8'($urandom_range(vrf_count - 1));
        int choice = $urandom_range(99);
        route_t route;
        if (choice < 4) begin
          int length = $urandom_range(11, 2);
          bit [63:0] key = trie_key(vrf, 0);
          insert_everywhere(vrf, key, length, $urandom_range(16383), 1'b0);
          route.vrf = vrf;
          route.key = key;
          route.length = length;
          routes.push_back(route);
        end else if (choice < 10 && routes.size() > 0) begin
          route = routes[$urandom_range(routes.size() - 1)];
          if (route.length >= 12) put(insert_packet(route.vrf, route.key, route.length, $urandom_range(16383)));
        end else if (choice < 13 && routes.size() > 0) begin
          int index = $urandom_range(routes.size() - 1);
          route = routes[index];
          if (route.length >= 12) begin
            put(delete_packet(route.vrf, route.key, route.length));
            routes.delete(index);
          end
        end else begin
          int kind = choice < 70 ? 0 : (choice < 88 ? 1 : 2);
          route.vrf = vrf;
          route.key = trie_key(vrf, kind);
          route.length = kind == 2 ? $urandom_range(28, 6) : $urandom_range(32, 12);
          put(insert_packet(vrf, route.key, route.length, $urandom_range(16383)));
          routes.push_back(route);
        end
        if (i % 4 == 0) put(route_lookup());
        if (offers.size() > 8) drain();
        if (i % 500 == 499) note($sformatf("%0d inserts sent, %0d buckets free", i + 1, model.free_count()));
      end
      settle();
      note($sformatf("table holds %0d routes in %0d buckets", routes.size(), BUCKETS - model.free_count()));

      note($sformatf("lookup stretch of %0d cycles", stretch));
      sent_before = lookups_sent;
      for (int i = 0; i < stretch; i++) begin
        if (offers.size() == 0) put(route_lookup());
        cycle();
      end
      accepted = lookups_sent - sent_before;
      rate = accepted * 100 / stretch;
      drain();
      settle();
      note($sformatf("%0d lookups accepted in %0d cycles", accepted, stretch));
      $display("FIGURE lookup_rate_pct %0d", rate);
      if (rate != 100) fail($sformatf("lookup rate %0d%%, expected 100%%", rate));
    endtask

    // Inserts, replaces and deletes

    task random_route_ops(int first_vrf, int vrf_count, int count);
      route_t own [$];
      for (int i = 0; i < count; i++) begin
        int choice = $urandom_range(99);
        route_t route;
        bit [127:0] packet;
        if (choice < 60 || own.size() == 0) begin
          route.vrf = 8'(first_vrf + $urandom_range(vrf_count - 1));
          route.key = trie_key(route.vrf, $urandom_range(2));
          route.length = $urandom_range(30, 12);
          packet = insert_packet(route.vrf, route.key, route.length, $urandom_range(16383));
          own.push_back(route);
          remember(route.vrf, route.key);
        end else if (choice < 75) begin
          route = own[$urandom_range(own.size() - 1)];
          packet = insert_packet(route.vrf, route.key, route.length, $urandom_range(16383));
        end else if (choice < 95) begin
          int index = $urandom_range(own.size() - 1);
          route = own[index];
          own.delete(index);
          packet = delete_packet(route.vrf, route.key, route.length);
        end else begin
          packet = delete_packet(8'(first_vrf + $urandom_range(vrf_count - 1)), rand64(), $urandom_range(64));
        end
        if (i % 2 == 0) alone(packet);
        else put(packet);
        if ($urandom_range(3) == 0) put(route_lookup());
        if (offers.size() > 6) drain();
      end
      quiet();
    endtask

    task run_inserts();
      bit [63:0] first_key = fresh_key(7, 0);
      bit [63:0] second_key = fresh_key(9, 3);
      bit [63:0] exhaust_keys [256];
      int root_bucket;
      int freed;
      int vrf;
      background = 30;

      note("first routes in VRF 1");
      insert(1, first_key, 16, 100);
      expect_status(ST_OK, 0, 0, "first insert");
      expect_bucket(0, 1, "first insert");
      insert(1, second_key, 24, 101);
      expect_bucket(0, 2, "second insert");
      insert(1, first_key, 16, 102);
      expect_status(ST_REPLACED, 0, 0, "replace");
      delete_route(1, first_key, 17);
      expect_status(ST_NOT_FOUND, 0, 0, "delete of another length");
      expect_bucket(0, 2, "delete of another length");
      delete_route(2, first_key, 16);
      expect_status(ST_NOT_FOUND, 0, 0, "delete with no bucket");
      expect_bucket(0, 0, "delete with no bucket");
      look(1, first_key);
      look(1, second_key);
      look(2, first_key);
      delete_route(1, second_key, 24);
      expect_bucket(0, 1, "delete");
      delete_route(1, first_key, 16);
      intent(model.last_freed, "delete of the last route frees the bucket");
      look(1, first_key);
      insert(1, first_key, 16, 103);
      expect_bucket(0, 1, "insert after the bucket was freed");

      note("full root bucket in VRF 1");
      filled.delete();
      fill_root(1, 0, 63, PREFIXES - 1);
      insert(1, fresh_key(33, 1), 24, 104);
      expect_status(ST_FULL, 0, 0, "insert into a full bucket with no node below");
      expect_bucket(0, PREFIXES, "FULL");
      insert(1, first_key, 16, 105);
      expect_status(ST_REPLACED, 0, 0, "replace in a full bucket");
      delete_route(1, filled[4], 24);
      insert(1, fresh_key(34, 2), 24, 106);
      expect_bucket(0, PREFIXES, "insert into the freed entry");
      look_around(1, filled);

      note("routes in many buckets");
      build_tries(2, 4, 6, 3, 0, 0, 1'b0);
      random_route_ops(2, 4, 400);

      note("exhausting the free list");
      put(write_packet(0, 6, 1'b1, bit64(1), 100));
      put(write_packet(1, 100, 1'b1, 64'd0, 0));
      filled.delete();
      fill(6, 1, 0, 20);
      fill_root(6, 40, 63, PREFIXES - 20);
      root_bucket = model.bucket_of(6, filled[0]);
      background = 0;
      vrf = 7;
      while (model.free_count() > 0 && vrf < 256) begin
        exhaust_keys[vrf] = fresh_key($urandom_range(63), $urandom_range(63));
        put(insert_packet(8'(vrf), exhaust_keys[vrf], 24, vrf));
        drain();
        vrf++;
      end
      quiet();
      intent(model.free_count() == 0, "free list empty");
      background = 30;
      insert(0, fresh_key(3, 3), 24, 1);
      expect_status(ST_NO_BUCKET, 0, 0, "first route with no free bucket");
      expect_bucket(0, 0, "NO_BUCKET without a bucket");
      insert(6, fresh_key(1, 5), 24, 2);
      expect_status(ST_NO_BUCKET, 0, 0, "split with no free bucket");
      expect_bucket(root_bucket, PREFIXES, "NO_BUCKET of a split");

      note("freeing buckets again");
      freed = model.bucket_of(8'(vrf - 1), exhaust_keys[vrf - 1]);
      delete_route(8'(vrf - 1), exhaust_keys[vrf - 1], 24);
      intent(model.last_freed, "delete frees a bucket");
      insert(6, fresh_key(1, 6), 24, 3);
      expect_split(1, "split takes the freed bucket");
      intent(int'(last_expected[41:34]) == freed, "split takes the bucket freed last");
      insert(0, fresh_key(3, 4), 24, 4);
      expect_status(ST_NO_BUCKET, 0, 0, "no free bucket again");
      freed = model.bucket_of(8'(vrf - 2), exhaust_keys[vrf - 2]);
      delete_route(8'(vrf - 2), exhaust_keys[vrf - 2], 24);
      insert(0, fresh_key(3, 5), 24, 5);
      expect_bucket(freed, 1, "first route takes the freed bucket");
      look_around(6, filled);
    endtask

    // Splits

    task run_splits();
      bit [63:0] keys [$];
      bit [63:0] key;
      int bucket;
      background = 25;

      note("split at depth 1 in VRF 10");
      put(write_packet(0, 10, 1'b1, bit64(2) | bit64(3) | bit64(5) | bit64(9) | bit64(10) | bit64(40), 0));
      put(write_packet(1, 0, 1'b1, bit64(1) | bit64(4) | bit64(7), 0));
      put(write_packet(1, 1, 1'b1, bit64(6), 3));
      for (int row = 2; row < 6; row++) put(write_packet(1, row, 1'b1, 64'd0, 0));
      for (int row = 0; row < 4; row++) put(write_packet(2, row, 1'b1, 64'd0, 0));
      filled.delete();
      for (int i = 0; i < PREFIXES / 2; i++) fill(10, 2, i % 2 == 0 ? 0 : 2, 1);
      fill_root(10, 16, 30, PREFIXES - PREFIXES / 2);
      key = fresh_key(2, 3);
      insert(10, key, 24, 11);
      expect_split(1, "full root bucket splits at the level-two node");
      expect_bucket(int'(last_expected[41:34]), PREFIXES / 2 + 1, "split at depth 1");
      look_around(10, filled);

      note("split at depth 2 in VRF 10");
      filled.delete();
      fill(10, 2, 1, 8);
      fill(10, 2, 3, PREFIXES - PREFIXES / 2 - 9);
      insert(10, fresh_key(2, 1), 24, 12);
      expect_split(2, "full level-two bucket splits at the level-three node");
      expect_bucket(int'(last_expected[41:34]), 9, "split at depth 2");
      look_around(10, filled);

      note("covering routes in VRF 11");
      put(write_packet(0, 11, 1'b1, bit64(8) | bit64(9), 10));
      put(write_packet(1, 10, 1'b1, 64'd0, 0));
      put(write_packet(1, 11, 1'b1, 64'd0, 0));
      insert(11, key_at(12, 0, 52'(rand64())), 3, 301);
      filled.delete();
      fill(11, 8, -1, PREFIXES / 2 - 1);
      fill_root(11, 16, 40, PREFIXES - PREFIXES / 2);
      insert(11, key_at(8, 5, 52'(rand64())), 4, 302);
      expect_split(1, "covering insert splits");
      expect_bucket(int'(last_expected[41:34]), PREFIXES / 2 + 1, "covering split copies the covering route");
      keys = filled;
      keys.push_back(key_at(9, 1, 52'(rand64())));
      keys.push_back(key_at(10, 1, 52'(rand64())));
      keys.push_back(key_at(14, 1, 52'(rand64())));
      keys.push_back(key_at(8, 9, 52'(rand64())));
      look_around(11, keys);

      note("covering insert with nothing under the node in VRF 11");
      fill_root(11, 16, 40, PREFIXES / 2 - 2);
      insert(11, key_at(9, 0, 52'(rand64())), 5, 303);
      expect_status(ST_FULL, 0, 0, "covering insert with no route under the node");
      key = fresh_key(9, 3);
      insert(11, key, 24, 304);
      expect_split(1, "first route under a node splits");
      expect_bucket(int'(last_expected[41:34]), 3, "split with only covering routes");
      keys.push_back(key);
      look_around(11, keys);

      note("every route under the level-two node in VRF 12");
      put(write_packet(0, 12, 1'b1, bit64(4), 20));
      put(write_packet(1, 20, 1'b1, bit64(0) | bit64(1), 20));
      put(write_packet(2, 20, 1'b1, 64'd0, 0));
      put(write_packet(2, 21, 1'b1, 64'd0, 0));
      filled.delete();
      fill(12, 4, 0, 4);
      for (int i = 0; i < PREFIXES - 4; i++) fill(12, 4, 5 + i, 1);
      insert(12, fresh_key(4, 0), 24, 13);
      expect_split(2, "split skips a level-two node that holds every route");
      expect_bucket(int'(last_expected[41:34]), 5, "split at depth 2 from the root");
      look_around(12, filled);

      note("shared level-two bucket in VRF 13");
      put(write_packet(0, 13, 1'b1, bit64(20) | bit64(21), 30));
      put(write_packet(1, 30, 1'b1, 64'd0, 0));
      put(write_packet(1, 31, 1'b1, 64'd0, 0));
      filled.delete();
      fill(13, 20, -1, 20);
      fill_root(13, 40, 63, PREFIXES - 20);
      insert(13, fresh_key(20, 0), 24, 14);
      expect_split(1, "split gives the first node a bucket");
      bucket = int'(last_expected[41:34]);
      node_copy(1, 30, 31);
      fill(13, 21, -1, PREFIXES - 21);
      intent(model.occupancy(bucket) == PREFIXES, "shared bucket full");
      insert(13, fresh_key(21, 0), 24, 15);
      expect_split(1, "full shared bucket splits at the key's own node");
      intent(model.node_count[bucket] == 1, "shared bucket keeps one node");
      look_around(13, filled);

      note("shared root in VRF 14");
      node_copy(0, 13, 14);
      look_around(14, filled);
      filled.delete();
      fill_root(14, 40, 63, PREFIXES - model.occupancy(model.bucket_of(14, key_at(45, 0, 0))));
      insert(14, fresh_key(free_first(14, 40, 63), 0), 24, 16);
      expect_status(ST_FULL, 0, 0, "shared root bucket with no node below");
      look_around(13, filled);

      note("random splits in VRF 15");
      build_tries(15, 1, 16, 6, 40, 100, 1'b1);
      for (int i = 0; i < 400; i++) begin
        bit [63:0] route_key = trie_key(15, $urandom_range(99) < 70 ? 0 : $urandom_range(2));
        int length = $urandom_range(99) < 8 ? $urandom_range(11, 1) : $urandom_range(30, 12);
        if (length < 12 && i % 3 == 0) insert_everywhere(15, route_key, length, $urandom_range(16383), i % 2);
        else if (i % 3 == 0) insert(15, route_key, length, $urandom_range(16383));
        else put(insert_packet(15, route_key, length, $urandom_range(16383)));
        remember(15, route_key);
        if (offers.size() > 6) drain();
      end
      quiet();
      note($sformatf("%0d splits so far", splits));

      note("shared level-three bucket under two level-two rows in VRF 16");
      shared_leaf(16, 60, 200);
    endtask

    // X at slices (4, 2) gets a bucket by two splits, and NODE_COPY shares it with Y at (5, 2), which
    // hangs from another level-two row. Y's routes fill the bucket, and the next insert through X must
    // split at X. X's level-two row is no candidate, although Y's routes lie beside it, because the
    // bucket is shared.
    task shared_leaf(bit [7:0] vrf, int level2_row, int level3_row);
      bit [63:0] keys [$];
      bit [63:0] key;
      int bucket;

      put(write_packet(0, vrf, 1'b1, bit64(4) | bit64(5), level2_row));
      put(write_packet(1, level2_row, 1'b1, bit64(2), level3_row));
      put(write_packet(1, level2_row + 1, 1'b1, bit64(2), level3_row + 1));
      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      put(write_packet(2, level3_row + 1, 1'b1, 64'd0, 0));
      quiet();

      // give X's level-two row, then X, a bucket
      filled.delete();
      fill(vrf, 4, 2, 10);
      fill_root(vrf, 10, 63, PREFIXES - 10);
      key = fresh_key(4, 2);
      insert(vrf, key, 24, 17);
      expect_split(1, "X's level-two row gets a bucket");
      filled.push_back(key);
      fill(vrf, 4, -1, 10);
      fill(vrf, 4, 2, PREFIXES - 21);
      key = fresh_key(4, 2);
      insert(vrf, key, 24, 18);
      expect_split(2, "X gets a bucket");
      filled.push_back(key);
      bucket = int'(last_expected[41:34]);
      expect_bucket(bucket, PREFIXES - 9, "X's bucket");

      // share it with Y and fill it through Y
      intent(!model.node_now(2, level3_row + 1).bucket_valid, "Y points at no bucket");
      node_copy(2, level3_row, level3_row + 1);
      intent(model.node_count[bucket] == 2, "X and Y share the bucket");
      fill(vrf, 5, 2, 9);
      intent(model.occupancy(bucket) == PREFIXES && model.bucket_of(vrf, filled[filled.size() - 1]) == bucket,
             "Y's routes fill the shared bucket");
      look_around(vrf, filled);

      // split through X
      key = fresh_key(4, 2);
      insert(vrf, key, 24, 19);
      expect_split(2, "full shared bucket splits at X");
      expect_bucket(int'(last_expected[41:34]), PREFIXES - 8, "X's routes leave the shared bucket");
      intent(model.node_count[bucket] == 1 && model.occupancy(bucket) == 9, "Y keeps the shared bucket alone");
      filled.push_back(key);
      keys = filled;
      for (int first = 3; first < 7; first++) keys.push_back(key_at(first, 2, 52'(rand64())));
      look_around(vrf, keys);
    endtask

    // Merges

    // Two siblings at bits 4 and 5 of a root, holding a covering route that the merge must drop.
    task merge_pair(bit [7:0] vrf, int level2_base);
      bit [63:0] keys4 [$];
      bit [63:0] keys5 [$];
      bit [63:0] spare;
      bit [63:0] probe;
      int bucket4;
      int bucket5;

      put(write_packet(0, vrf, 1'b1, bit64(4) | bit64(5) | bit64(8) | bit64(12) | bit64(13) | bit64(30), level2_base));
      for (int row = 0; row < 6; row++) put(write_packet(1, level2_base + row, 1'b1, 64'd0, 0));
      quiet();
      insert_everywhere(vrf, key_at(0, 0, 0), 3, 700);
      intent(model.occupancy(model.bucket_of(vrf, key_at(4, 0, 0))) == 1, "covering route stored once");
      filled.delete();
      fill(vrf, 4, -1, SIBLING_ROUTES);
      keys4 = filled;
      filled.delete();
      fill(vrf, 5, -1, SIBLING_ROUTES);
      keys5 = filled;
      fill_root(vrf, 50, 58, PREFIXES - 1 - 2 * SIBLING_ROUTES);
      spare = fresh_key(4, 9);
      insert(vrf, spare, 24, 701);
      expect_split(1, "split of the first sibling");
      bucket4 = int'(last_expected[41:34]);
      keys4.push_back(spare);
      fill_root(vrf, 50, 58, SIBLING_ROUTES);
      spare = fresh_key(5, 9);
      insert(vrf, spare, 24, 702);
      expect_split(1, "split of the second sibling");
      bucket5 = int'(last_expected[41:34]);
      keys5.push_back(spare);
      intent(model.occupancy(bucket4) == SIBLING_ROUTES + 2 && model.occupancy(bucket5) == SIBLING_ROUTES + 2,
             $sformatf("siblings hold %0d entries", SIBLING_ROUTES + 2));

      // shrink the first sibling while the second is large
      for (int i = SIBLING_ROUTES; i > SIBLING_ROUTES - 5; i--) delete_route(vrf, keys4[i], 24);
      expect_merge_tried(1'b0, "partner above a quarter");

      // shrink the second sibling until it takes the first one's routes
      for (int i = 0; i < 5; i++) delete_route(vrf, keys5[i], 24);
      expect_merge_tried(1'b1, "merge of two quarter-full siblings");
      expect_bucket(bucket5, 2 * QUARTER - 1, "merge drops the covering copy");
      intent(model.node_count[bucket5] == 2 && model.free_list[0] == bucket4, "merged bucket has two nodes");
      void'(keys4.pop_back());
      look_around(vrf, keys4);
      look_around(vrf, keys5);

      // replace and delete the covering route through the merged bucket
      probe = key_at(4, 40, 52'(rand64()));
      insert(vrf, probe, 3, 703);
      expect_status(ST_REPLACED, 0, 0, "replace of the covering route in the merged bucket");
      look(vrf, probe);
      look(vrf, key_at(5, 40, 52'(rand64())));
      look(vrf, key_at(6, 40, 52'(rand64())));
      delete_route(vrf, probe, 3);
      expect_status(ST_OK, 0, 0, "delete of the covering route in the merged bucket");
      look(vrf, probe);
      look(vrf, key_at(5, 40, 52'(rand64())));
      look(vrf, key_at(6, 40, 52'(rand64())));
      settle();
    endtask

    task run_merges();
      bit [63:0] keys [$];
      bit [63:0] extra;
      bit [63:0] key;
      int bucket;
      int bucket8;
      int bucket10;
      int bucket12;
      background = 25;

      note("merge of siblings with a covering route in VRF 20");
      merge_pair(20, 40);

      note("partner without a bucket in VRF 20");
      filled.delete();
      fill(20, 30, -1, PREFIXES - model.occupancy(model.bucket_of(20, key_at(30, 0, 0))));
      insert(20, fresh_key(30, 0), 24, 710);
      expect_split(1, "split of the node at bit 30");
      bucket = int'(last_expected[41:34]);
      shrink(20, bucket, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "partner without a bucket");
      look_around(20, filled);

      note("entry collision in VRF 21");
      put(write_packet(0, 21, 1'b1, bit64(10) | bit64(12), 60));
      put(write_packet(1, 60, 1'b1, 64'd0, 0));
      put(write_packet(1, 61, 1'b1, 64'd0, 0));
      filled.delete();
      fill(21, 10, -1, SIBLING_ROUTES);
      fill(21, 12, -1, SIBLING_ROUTES);
      fill_root(21, 30, 63, PREFIXES - 2 * SIBLING_ROUTES);
      insert(21, fresh_key(10, 0), 24, 720);
      expect_split(1, "split of the node at bit 10");
      bucket10 = int'(last_expected[41:34]);
      fill_root(21, 30, 63, SIBLING_ROUTES);
      insert(21, fresh_key(12, 0), 24, 721);
      expect_split(1, "split of the node at bit 12");
      bucket12 = int'(last_expected[41:34]);
      shrink(21, bucket12, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "partner above a quarter");
      shrink(21, bucket10, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "entry collision refuses the merge");
      look_around(21, filled);

      note("partner on a tie in VRF 22");
      put(write_packet(0, 22, 1'b1, bit64(8) | bit64(10) | bit64(12), 70));
      for (int row = 70; row < 73; row++) put(write_packet(1, row, 1'b1, 64'd0, 0));
      filled.delete();
      fill(22, 8, -1, SIBLING_ROUTES - 1);
      fill(22, 10, -1, SIBLING_ROUTES - 1);
      fill(22, 12, -1, SIBLING_ROUTES - 1);
      fill_root(22, 30, 63, PREFIXES - 3 * (SIBLING_ROUTES - 1));
      insert(22, fresh_key(8, 0), 24, 730);
      bucket8 = int'(last_expected[41:34]);
      fill_root(22, 30, 63, SIBLING_ROUTES - 1);
      insert(22, fresh_key(10, 0), 24, 731);
      bucket10 = int'(last_expected[41:34]);
      fill_root(22, 30, 63, SIBLING_ROUTES - 1);
      insert(22, fresh_key(12, 0), 24, 732);
      bucket12 = int'(last_expected[41:34]);
      intent(model.occupancy(bucket8) == SIBLING_ROUTES && model.occupancy(bucket10) == SIBLING_ROUTES &&
             model.occupancy(bucket12) == SIBLING_ROUTES, $sformatf("three siblings with %0d entries", SIBLING_ROUTES));
      shrink(22, bucket8, QUARTER, 1'b1);
      shrink(22, bucket12, QUARTER - 1, 1'b0);
      shrink(22, bucket10, QUARTER, 1'b0);
      expect_merge_tried(1'b1, "merge on a tie");
      intent(model.node_count[bucket10] == 2 && model.free_list[0] == bucket8, "tie goes to the lower bit");
      look_around(22, filled);

      note("deletes that free a bucket in VRFs 23 and 24");
      key = fresh_key(7, 7);
      insert(23, key, 24, 740);
      bucket = int'(last_expected[41:34]);
      look(23, key);
      delete_route(23, key, 24);
      intent(model.last_freed && !model.last_above && model.last_slots == 1, "free with no bucket above");
      look(23, key);
      insert(23, key, 24, 741);
      expect_bucket(bucket, 1, "freed bucket is taken first");

      put(write_packet(0, 24, 1'b1, bit64(16), 80));
      put(write_packet(1, 80, 1'b1, 64'd0, 0));
      quiet();
      insert(24, key_at(17, 0, 52'(rand64())), 4, 742);
      filled.delete();
      fill(24, 16, -1, 14);
      fill_root(24, 30, 44, PREFIXES - 15);
      extra = fresh_key(16, 0);
      insert(24, extra, 24, 743);
      expect_split(1, "split copies the covering route");
      bucket = int'(last_expected[41:34]);
      keys.delete();
      for (int i = 0; i < 14; i++) keys.push_back(filled[i]);
      keys.push_back(extra);
      foreach (keys[i]) delete_route(24, keys[i], 24);
      intent(model.occupancy(bucket) == 1, "only the covering copy is left");
      look(24, key_at(17, 3, 52'(rand64())));
      look(24, key_at(16, 3, 52'(rand64())));
      delete_route(24, key_at(16, 1, 52'(rand64())), 4);
      intent(model.last_freed && model.last_above && model.last_slots == 2, "free with a bucket above");
      look(24, key_at(17, 3, 52'(rand64())));
      look(24, key_at(16, 3, 52'(rand64())));
      look(24, key_at(18, 3, 52'(rand64())));
      look_around(24, filled);

      note("random deletes after random inserts in VRF 25");
      build_tries(25, 1, 6, 4, 100, 100, 1'b0);
      filled.delete();
      for (int i = 0; i < 150; i++) begin
        bit [63:0] route_key = trie_key(25, $urandom_range(99) < 60 ? 0 : $urandom_range(2));
        put(insert_packet(25, route_key, 24, $urandom_range(16383)));
        filled.push_back(route_key);
        remember(25, route_key);
        if (offers.size() > 6) drain();
      end
      quiet();
      filled.shuffle();
      foreach (filled[i]) delete_route(25, filled[i], 24);
      note($sformatf("%0d merges so far", merges));

      note("DR7: no sibling above the owner in VRFs 26 to 29");
      no_upper_sibling(1, 26, 27, 91, 0, -1);
      no_upper_sibling(2, 28, 29, 94, 201, 10);

      note("R3: partner bucket shared by a copy in VRF 30");
      shared_partner(30, 110);

      note("merge rounds over occupancies, entry numbers and partner bits in VRFs 100 to 175");
      merge_rounds(76, 100, 130);
      note($sformatf("%0d merges so far", merges));
    endtask

    // Node writes and copies

    task run_nodes();
      bit [63:0] keys [$];
      bit [63:0] key3;
      int bucket;
      int second_bucket;
      path_t path;
      background = 25;

      note("shared level-two row in VRF 30");
      put(write_packet(0, 30, 1'b1, bit64(1) | bit64(2), 90));
      for (int row = 90; row < 96; row++) put(write_packet(1, row, 1'b1, 64'd0, 0));
      filled.delete();
      fill(30, 1, -1, 20);
      fill_root(30, 40, 63, PREFIXES - 20);
      insert(30, fresh_key(1, 0), 24, 800);
      expect_split(1, "node at bit 1 gets a bucket");
      bucket = int'(last_expected[41:34]);
      keys = filled;
      node_copy(1, 90, 92);
      intent(model.node_count[bucket] == 2, "copy adds a node");
      node_write(0, 30, 1'b0, bit64(1) | bit64(2) | bit64(3), 90);
      key3 = fresh_key(3, 0);
      insert(30, key3, 24, 801);
      expect_bucket(bucket, 22, "insert through the copied row");
      keys.push_back(key3);
      look_around(30, keys);

      note("new_node releases a bucket");
      node_write(1, 92, 1'b1, 64'd0, 0);
      intent(model.node_count[bucket] == 1, "new_node removes a node");
      look_around(30, keys);
      node_write(1, 90, 1'b1, 64'd0, 0);
      intent(model.node_count[bucket] == 0 && model.free_list[0] == bucket, "new_node frees the bucket");
      look_around(30, keys);
      insert(33, fresh_key(3, 3), 24, 802);
      expect_bucket(bucket, 1, "released bucket is taken first");

      note("copy over a row with a bucket");
      filled.delete();
      fill(30, 2, -1, PREFIXES - model.occupancy(model.bucket_of(30, key_at(2, 0, 0))));
      insert(30, fresh_key(2, 0), 24, 803);
      expect_split(1, "node at bit 2 gets a bucket");
      second_bucket = int'(last_expected[41:34]);
      keys = filled;
      node_copy(1, 95, 91);
      intent(model.node_count[second_bucket] == 0 && model.free_list[0] == second_bucket, "copy frees the old bucket");
      look_around(30, keys);
      insert(34, fresh_key(3, 3), 24, 804);
      expect_bucket(second_bucket, 1, "bucket freed by the copy is taken first");
      filled.delete();
      fill(30, 1, -1, PREFIXES - model.occupancy(model.bucket_of(30, key_at(1, 0, 0))));
      insert(30, fresh_key(1, 0), 24, 805);
      expect_split(1, "node at bit 1 gets a bucket again");
      bucket = int'(last_expected[41:34]);
      keys = filled;
      filled.delete();
      fill(30, 2, -1, PREFIXES - model.occupancy(model.bucket_of(30, key_at(2, 0, 0))));
      insert(30, fresh_key(2, 0), 24, 806);
      second_bucket = int'(last_expected[41:34]);
      foreach (filled[i]) keys.push_back(filled[i]);
      node_copy(1, 90, 91);
      intent(model.node_count[bucket] == 2 && model.node_count[second_bucket] == 0, "copy moves the row's bucket");
      look_around(30, keys);

      note("root default");
      node_write(0, 30, 1'b0, bit64(1) | bit64(2) | bit64(3), 90, 777, 1'b1);
      look_around(30, keys);
      for (int i = 0; i < 8; i++) look(30, rand64());
      node_write(0, 30, 1'b0, bit64(1) | bit64(2) | bit64(3), 90, 778, 1'b0);
      for (int i = 0; i < 8; i++) look(30, rand64());
      settle();

      note("child rows that wrap in VRF 31");
      node_write(0, 31, 1'b1, bit64(0), 300);
      node_write(1, 44, 1'b1, bit64(62) | bit64(63), 511);
      node_write(2, 511, 1'b1, rand64(), 0);
      node_write(2, 0, 1'b1, rand64(), 0);
      path = model.walk(31, key_at(0, 63, 0), model.serial);
      intent(path.depth == 2 && path.row[1] == 44 && path.row[2] == 0, "wrapped rows");
      filled.delete();
      fill(31, 0, 62, PREFIXES / 2);
      fill(31, 0, 63, PREFIXES - 1 - PREFIXES / 2);
      fill_root(31, 1, 63, 1);
      insert(31, fresh_key(0, 62), 24, 810);
      expect_split(1, "split at the wrapped level-two row");
      insert(31, fresh_key(0, 63), 24, 811);
      expect_split(2, "split at level-three row 0");
      fill(31, 0, 62, 6);
      fill(31, 0, -1, PREFIXES - model.occupancy(model.bucket_of(31, key_at(0, 62, 0))));
      insert(31, fresh_key(0, 62), 24, 812);
      expect_split(2, "split at level-three row 511");
      keys = filled;
      look_around(31, keys);

      note("structure changes keep bucket pointers");
      node_write(1, 44, 1'b0, bit64(62), 511);
      look_around(31, keys);
      node_write(1, 44, 1'b0, bit64(62) | bit64(63), 511);
      look_around(31, keys);
      node_write(2, 0, 1'b0, rand64(), 5);
      look_around(31, keys);
      bucket = model.bucket_of(31, key_at(0, 62, 0));
      node_copy(2, 0, 511);
      intent(model.node_count[bucket] == 0, "level-three copy frees the old bucket");
      look_around(31, keys);

      note("copied root in VRF 32");
      node_copy(0, 30, 32);
      look_around(32, keys);
      node_write(0, 32, 1'b1, 64'd0, 0);
      look_around(32, keys);
      node_copy(0, 40, 30);
      look_around(30, keys);
    endtask

    // Lookups racing updates

    task run_race();
      bit [63:0] keys [$];
      int most_owed = 0;
      put(write_packet(0, 40, 1'b1, bit64(10) | bit64(11) | bit64(12), 120));
      put(write_packet(1, 120, 1'b1, bit64(3) | bit64(4), 200));
      put(write_packet(1, 121, 1'b1, 64'd0, 0));
      put(write_packet(1, 122, 1'b1, 64'd0, 0));
      put(write_packet(2, 200, 1'b1, 64'd0, 0));
      put(write_packet(2, 201, 1'b1, 64'd0, 0));
      quiet();
      for (int i = 0; i < 8; i++) keys.push_back(key_at(10, 3, 52'(rand64())));
      for (int i = 0; i < 4; i++) keys.push_back(key_at(10, 4, 52'(rand64())));
      for (int i = 0; i < 4; i++) keys.push_back(key_at(10, 9, 52'(rand64())));
      for (int i = 0; i < 4; i++) keys.push_back(key_at(11, $urandom_range(63), 52'(rand64())));
      for (int i = 0; i < 4; i++) keys.push_back(key_at(12, $urandom_range(63), 52'(rand64())));
      for (int i = 0; i < 4; i++) keys.push_back(key_at(20, $urandom_range(63), 52'(rand64())));
      probes.delete();
      foreach (keys[i]) remember(40, keys[i]);
      background = 100;

      note("updates of the probed keys");
      for (int i = 0; i < 1600; i++) begin
        int lengths [10] = '{0, 4, 8, 10, 12, 16, 20, 24, 28, 32};
        bit [63:0] key = keys[$urandom_range(keys.size() - 1)];
        int length = lengths[$urandom_range(9)];
        int choice = $urandom_range(99);
        int burst = $urandom_range(7) == 0 ? 8 : 1;
        for (int j = 0; j < burst; j++) begin
          if (choice < 55)
            put(insert_packet(40, key, length, $urandom_range(16383)));
          else if (choice < 90)
            put(delete_packet(40, key, length));
          else if (choice < 95)
            put(write_packet(0, 40, 1'b0, $urandom_range(1) ? bit64(10) | bit64(11) : bit64(10) | bit64(11) | bit64(12),
                             120, 4040, 1'b1));
          else
            put(write_packet(0, 40, 1'b0, bit64(10) | bit64(11) | bit64(12), 120, $urandom_range(16383),
                             1'($urandom_range(1))));
          key = keys[$urandom_range(keys.size() - 1)];
          length = lengths[$urandom_range(9)];
          choice = $urandom_range(99);
        end
        repeat ($urandom_range(6, 2)) put(lookup_packet(40, keys[$urandom_range(keys.size() - 1)], next_tag()));
        while (offers.size() > 12) begin
          cycle();
          if (configs.size() > most_owed) most_owed = configs.size();
        end
        if (i % 400 == 399) note($sformatf("%0d update groups sent, at most %0d packets owed", i + 1, most_owed));
      end
      quiet();
      background = 0;
    endtask

    // Malformed packets and every status

    task run_bad();
      bit [63:0] keys [$];
      bit [127:0] packet;
      int vrf;
      noise = 1'b1;
      background = 20;

      note("VRFs 50 and 51");
      for (int v = 50; v < 52; v++) begin
        put(write_packet(0, v, 1'b1, bit64(1), 150 + v - 50));
        put(write_packet(1, 150 + v - 50, 1'b1, 64'd0, 0));
        filled.delete();
        fill(8'(v), 1, -1, 20);
        fill_root(8'(v), 30, 63, PREFIXES - 20);
        insert(8'(v), fresh_key(1, 0), 24, 900 + v);
        expect_split(1, "split in the setup");
        foreach (filled[i]) keys.push_back(filled[i]);
      end
      look_around(50, keys);

      note("malformed packets");
      for (int opcode = 5; opcode < 8; opcode++) begin
        alone({3'(opcode), 125'({rand64(), rand64()})});
        expect_status(ST_BAD, 0, 0, "opcode");
      end
      for (int i = 0; i < 3; i++) begin
        int lengths [3] = '{65, 100, 127};
        alone(insert_packet(50, keys[i], lengths[i], 1));
        expect_status(ST_BAD, 0, 0, "insert length");
        alone(delete_packet(50, keys[i], lengths[i]));
        expect_status(ST_BAD, 0, 0, "delete length");
      end
      alone(write_packet(3, 50, 1'b1, 64'd0, 0));
      expect_status(ST_BAD, 0, 0, "node write level 3");
      alone(write_packet(0, 256 + 50, 1'b1, 64'd0, 0, 5, 1'b1));
      expect_status(ST_BAD, 0, 0, "root row 306");
      alone(write_packet(1, 256 + 150, 1'b1, 64'd0, 0));
      expect_status(ST_BAD, 0, 0, "level-two row 406");
      alone(copy_packet(3, 1, 2));
      expect_status(ST_BAD, 0, 0, "node copy level 3");
      alone(copy_packet(0, 256 + 50, 52));
      expect_status(ST_BAD, 0, 0, "root source 306");
      alone(copy_packet(0, 52, 256 + 50));
      expect_status(ST_BAD, 0, 0, "root target 306");
      alone(copy_packet(1, 256 + 152, 150));
      expect_status(ST_BAD, 0, 0, "level-two source 408");
      alone(copy_packet(1, 152, 256 + 150));
      expect_status(ST_BAD, 0, 0, "level-two target 406");
      look_around(50, keys);

      note("largest legal fields");
      alone(write_packet(2, 511, 1'b1, rand64(), 0));
      expect_status(ST_OK, 0, 0, "level-three row 511");
      alone(copy_packet(2, 300, 511));
      expect_status(ST_OK, 0, 0, "level-three copy to row 511");
      alone(insert_packet(50, keys[3], 64, 2));
      expect_status(ST_OK, 0, 0, "length 64");
      look(50, keys[3]);
      alone(insert_packet(50, keys[4], 0, 3));
      expect_status(ST_OK, 0, 0, "length 0");
      look(50, rand64());
      alone(delete_packet(50, keys[3], 64));
      expect_status(ST_OK, 0, 0, "delete length 64");
      look_around(50, keys);

      note("malformed packets in a queue");
      for (int i = 0; i < 60; i++) begin
        case ($urandom_range(5))
          0: packet = {3'($urandom_range(7, 5)), 125'({rand64(), rand64()})};
          1: packet = insert_packet(51, keys[$urandom_range(keys.size() - 1)], $urandom_range(127, 60), 4);
          2: packet = write_packet($urandom_range(1) ? 3 : $urandom_range(1), $urandom_range(511, 256), 1'b1, 64'd0, 0);
          3: packet = copy_packet($urandom_range(1), $urandom_range(511), $urandom_range(511, 256));
          4: packet = insert_packet(51, keys[$urandom_range(keys.size() - 1)], 24, $urandom_range(16383));
          default: packet = delete_packet(51, keys[$urandom_range(keys.size() - 1)], 24);
        endcase
        put(packet);
        if ($urandom_range(1)) put(lookup_packet(51, keys[$urandom_range(keys.size() - 1)], next_tag()));
      end
      quiet();
      look_around(51, keys);

      note("FULL, REPLACED and NOT_FOUND in VRF 52");
      filled.delete();
      fill_root(52, 0, 63, PREFIXES);
      insert(52, fresh_key(3, 3), 24, 5);
      expect_status(ST_FULL, 0, 0, "full root bucket");
      insert(52, filled[0], 24, 6);
      expect_status(ST_REPLACED, 0, 0, "replace");
      delete_route(52, filled[0], 23);
      expect_status(ST_NOT_FOUND, 0, 0, "not found");

      note("NO_BUCKET");
      background = 0;
      for (vrf = 1; vrf < 256 && model.free_count() > 0; vrf++) begin
        node_t root = model.node_now(0, vrf);
        if (root.bucket_valid) continue;
        put(insert_packet(8'(vrf), fresh_key(9, 9), 24, vrf));
        drain();
      end
      quiet();
      intent(model.free_count() == 0, "free list empty");
      background = 20;
      insert(0, fresh_key(9, 9), 24, 7);
      expect_status(ST_NO_BUCKET, 0, 0, "no free bucket");
      settle();
      intent(statuses_seen[5:0] == 6'b111111, $sformatf("statuses seen %b", statuses_seen[5:0]));
    endtask

    // Reset

    // Assert reset with the given request at its first edge and another at the edge after. Queue the
    // requests that go at the first edge with req_ready high.
    task reset_now(int edges, bit [127:0] at_reset, bit [127:0] after_reset, bit [127:0] first_up [$]);
      longint start;
      offers.delete();
      put(at_reset);
      rst_next = 1'b0;
      cycle();
      start = edge_num;
      offers.delete();
      put(after_reset);
      repeat (edges - 1) cycle();
      rst_next = 1'b1;
      offers.delete();
      foreach (first_up[i]) put(first_up[i]);
      while (phase != RUNNING) cycle();
      note($sformatf("reset of %0d edges from edge %0d done", edges, start));
    endtask

    task random_traffic(int cycles, int first_vrf, int vrf_count, int level2_rows, int level3_rows);
      longint stop = edge_num + cycles;
      route_t own [$];
      while (edge_num < stop) begin
        int choice = $urandom_range(999);
        bit [7:0] vrf = 8'(first_vrf + $urandom_range(vrf_count - 1));
        bit [127:0] packet = '0;
        route_t route;
        if (choice < 350) begin
          if (own.size() > 0 && $urandom_range(1)) begin
            route = own[$urandom_range(own.size() - 1)];
            packet = lookup_packet(route.vrf, (route.key & prefix_mask(route.length)) |
                                   (rand64() & ~prefix_mask(route.length)), next_tag());
          end else begin
            packet = lookup_packet(vrf, trie_key(vrf, $urandom_range(2)), next_tag());
          end
        end else if (choice < 600) begin
          route.vrf = vrf;
          route.key = trie_key(vrf, $urandom_range(99) < 60 ? 0 : $urandom_range(2));
          route.length = $urandom_range(9) == 0 ? $urandom_range(11) : $urandom_range(40, 12);
          own.push_back(route);
          remember(vrf, route.key);
          packet = insert_packet(vrf, route.key, route.length, $urandom_range(16383));
        end else if (choice < 615) begin
          route.vrf = vrf;
          route.key = trie_key(vrf, 0);
          route.length = $urandom_range(11, 1);
          own.push_back(route);
          insert_everywhere(vrf, route.key, route.length, $urandom_range(16383), $urandom_range(1));
        end else if (choice < 750) begin
          if (own.size() > 0 && $urandom_range(9) < 7) begin
            int index = $urandom_range(own.size() - 1);
            route = own[index];
            own.delete(index);
            packet = delete_packet(route.vrf, route.key, route.length);
          end else begin
            packet = delete_packet(vrf, trie_key(vrf, $urandom_range(2)), $urandom_range(64));
          end
        end else if (choice < 790) begin
          int level = $urandom_range(2);
          int row = level == 0 ? int'(vrf) : $urandom_range(level == 1 ? level2_rows - 1 : level3_rows - 1);
          node_t node = model.node_now(level, row);
          bit [63:0] bitmap = node.bitmap;
          int flip = $urandom_range(63);
          if ($urandom_range(1)) bitmap[flip] ^= 1'b1;
          packet = write_packet(level, row, $urandom_range(3) == 0, bitmap, int'(node.child_base),
                                $urandom_range(16383), 1'($urandom_range(1)));
        end else if (choice < 810) begin
          int level = $urandom_range(9) == 0 ? 0 : $urandom_range(2, 1);
          int rows = level == 0 ? vrf_count : (level == 1 ? level2_rows : level3_rows);
          int source = $urandom_range(rows - 1);
          int target = (source + 1 + $urandom_range(rows - 2)) % rows;
          if (level == 0) begin
            source += first_vrf;
            target += first_vrf;
          end
          packet = copy_packet(level, source, target);
        end else if (choice < 820) begin
          packet = {3'($urandom_range(7, 5)), 125'({rand64(), rand64()})};
        end
        if (packet != '0) begin
          if (packet[127:125] != OP_LOOKUP && $urandom_range(3) == 0) alone(packet);
          else put(packet);
        end
        if (offers.size() > 8 || $urandom_range(2) == 0) cycle();
      end
      quiet();
    endtask

    task run_reset();
      bit [63:0] keys [$];
      bit [127:0] first_up [$];
      bit [63:0] key;
      background = 30;

      note("traffic before a reset");
      build_tries(60, 4, 6, 3, 0, 0, 1'b1);
      random_route_ops(60, 4, 150);
      for (int i = 0; i < 8; i++) put(insert_packet(60, trie_key(60, 0), 20, i));
      while (configs.size() < 2) cycle();

      note("reset of 4 edges with updates in flight");
      key = fresh_key(2, 2);
      first_up.delete();
      first_up.push_back(lookup_packet(60, probes[0][63:0], next_tag()));
      first_up.push_back(insert_packet(61, key, 24, 11));
      reset_now(4, lookup_packet(61, key, next_tag()), insert_packet(62, key, 24, 12), first_up);
      quiet();
      expect_bucket(0, 1, "first insert after reset");
      keys.delete();
      for (int i = 0; i < 8; i++) keys.push_back(probes[$urandom_range(probes.size() - 1)][63:0]);
      for (int i = 0; i < 4; i++) look_around(8'(60 + i), keys);

      note("request at the edge that samples reset");
      settle();
      idle(20);
      first_up.delete();
      first_up.push_back(insert_packet(63, key, 24, 13));
      reset_now(4, insert_packet(61, key, 24, 14), lookup_packet(61, key, next_tag()), first_up);
      intent(void_transfers >= 1, "a request was transferred at the reset edge");
      quiet();
      expect_bucket(0, 1, "void insert changed nothing");
      look(61, key);
      look(63, key);
      settle();

      note("stale pointers after reset");
      stale_pointers(70, 10, 20);

      note("random traffic then reset");
      build_tries(72, 4, 8, 4, 0, 0, 1'b1);
      for (int round = 0; round < 3; round++) begin
        random_traffic(1200 + $urandom_range(400), 72, 4, 32, 128);
        for (int i = 0; i < 6; i++) put(insert_packet(8'(72 + $urandom_range(3)), trie_key(72, 0), 24, i));
        idle($urandom_range(6));
        first_up.delete();
        first_up.push_back(lookup_packet(72, trie_key(72, 0), next_tag()));
        reset_now(round == 1 ? 10 : 4, lookup_packet(73, rand64(), next_tag()), lookup_packet(74, rand64(), next_tag()),
                  first_up);
        build_tries(72, 4, 8, 4, 0, 0, 1'b1);
      end

      note("reset during initialization");
      rst_next = 1'b0;
      idle(4);
      rst_next = 1'b1;
      idle(100);
      rst_next = 1'b0;
      idle(4);
      rst_next = 1'b1;
      while (phase != RUNNING) cycle();
      insert(75, fresh_key(1, 1), 24, 19);
      expect_bucket(0, 1, "first insert after a repeated reset");
      build_tries(72, 4, 8, 4, 0, 0, 1'b1);
      random_traffic(1000, 72, 4, 32, 128);
    endtask

    // Tables after scan and reset
    task run_after_scan();
      bit [63:0] key = fresh_key(5, 5);
      background = 30;
      foreach (probes[i]) if (i < 32) look(probes[i][71:64], probes[i][63:0]);
      settle();
      insert(76, key, 24, 21);
      expect_bucket(0, 1, "first insert after scan mode and reset");
      look(76, key);
      build_tries(72, 4, 8, 4, 0, 0, 1'b1);
      random_traffic(1000, 72, 4, 32, 128);
    endtask

    // Cases of the review test

    // Give a root, a level-two and a level-three node buckets, reset, rebuild the nodes without
    // new_node, and expect misses and bucket 0 for the next route.
    task stale_pointers(bit [7:0] vrf, int level2_row, int level3_row);
      bit [63:0] keys [$];
      bit [127:0] first_up [$];
      put(write_packet(0, vrf, 1'b1, bit64(5), level2_row));
      put(write_packet(1, level2_row, 1'b1, bit64(7), level3_row));
      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      filled.delete();
      fill(vrf, 5, 7, 10);
      fill(vrf, 5, -1, 10);
      fill_root(vrf, 10, 63, PREFIXES - 20);
      insert(vrf, fresh_key(5, 7), 24, 15);
      expect_split(1, "level-two node gets a bucket");
      fill(vrf, 5, 7, PREFIXES - 21);
      insert(vrf, fresh_key(5, 7), 24, 16);
      expect_split(2, "level-three node gets a bucket");
      keys = filled;
      first_up.delete();
      reset_now(4, lookup_packet(vrf, keys[0], next_tag()), lookup_packet(vrf, keys[1], next_tag()), first_up);
      node_write(0, vrf, 1'b0, bit64(5), level2_row);
      node_write(1, level2_row, 1'b0, bit64(7), level3_row);
      node_write(2, level3_row, 1'b0, 64'd0, 0);
      look_around(vrf, keys);
      insert(vrf, fresh_key(5, 7), 24, 17);
      expect_bucket(0, 1, "rebuilt nodes have no bucket");
      insert(vrf + 1, fresh_key(5, 7), 24, 18);
      expect_bucket(1, 1, "second bucket after reset");
    endtask

    // Child rows from per-byte counts

    // Bitmaps for a child slice: all ones, one bit per byte, and all ones with the bit below the
    // slice clear. Slice 0 has no bit below, so that bitmap clears bit 63 instead.
    function automatic bit [63:0] count_bitmap(int kind, int slice_bit);
      case (kind)
        0: return '1;
        1: return {8{8'(1 << (slice_bit % 8))}};
        default: return ~bit64(slice_bit == 0 ? 63 : slice_bit - 1);
      endcase
    endfunction

    // Give a level-two row and a level-three row their own buckets, each holding a /0 route and
    // one /24 route, in a VRF of their own.
    task count_sources(bit [7:0] vrf, int level2_row, int level3_row);
      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      put(write_packet(1, level2_row, 1'b1, bit64(3), level3_row));
      put(write_packet(0, vrf, 1'b1, bit64(2), level2_row));
      quiet();
      insert(vrf, 64'd0, 0, 2500);
      filled.delete();
      fill_root(vrf, 8, 63, PREFIXES - 1);
      insert(vrf, fresh_key(2, 9), 24, 2501);
      expect_split(1, "source row at level two");
      fill(vrf, 2, -1, PREFIXES - model.occupancy(int'(last_expected[41:34])));
      insert(vrf, fresh_key(2, 3), 24, 2502);
      expect_split(2, "source row at level three");
    endtask

    // Only the row that the slice selects holds a copy of the source row, so a wrong row reads no
    // bucket and misses. Every slice of the bitmap is looked up.
    task count_rows(int level, bit [7:0] vrf, int level2_row, int child_base, int source, bit [63:0] bitmap,
                    int slice_bit);
      int target = child_base + count_below(bitmap, 6'(slice_bit));
      bit [63:0] key;
      if (level == 1) begin
        node_write(0, vrf, 1'b1, bitmap, child_base);
      end else begin
        node_write(0, vrf, 1'b1, bit64(1), level2_row);
        node_write(1, level2_row, 1'b1, bitmap, child_base);
      end
      node_copy(level, source, target);
      key = level == 1 ? key_at(slice_bit, 0, 52'(rand64())) : key_at(1, slice_bit, 52'(rand64()));
      intent(model.lookup(vrf, key)[46], $sformatf("slice %0d reaches row %0d", slice_bit, target));
      for (int other = 0; other < 64; other++)
        look(vrf, level == 1 ? key_at(other, $urandom_range(63), 52'(rand64())) :
                               key_at(1, other, 52'(rand64())));
      look(vrf, key);
      settle();
      node_write(level, target, 1'b1, 64'd0, 0);
    endtask

    task expect_slots(int slots, string what);
      intent(last_slots == slots, $sformatf("%s: %0d slots in the model, wanted %0d", what, last_slots, slots));
    endtask

    // Split candidates whose entries under them and covering them fill the bucket. From the root
    // the level-two and the level-three candidate both hold every entry, and from a level-two owner
    // the level-three candidate does, so both inserts are FULL. With one entry beside the
    // level-three node the split runs and fills the new bucket exactly.
    task full_candidates(bit [7:0] vrf, int level2_row, int level3_row);
      bit [63:0] keys [$];
      bit [63:0] key;
      int root_bucket;
      int bucket;

      put(write_packet(0, vrf, 1'b1, bit64(4), level2_row));
      put(write_packet(1, level2_row, 1'b1, bit64(1) | bit64(6), level3_row));
      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      put(write_packet(2, level3_row + 1, 1'b1, 64'd0, 0));
      put(write_packet(0, vrf + 1, 1'b1, bit64(4), level2_row + 1));
      put(write_packet(1, level2_row + 1, 1'b1, bit64(1), level3_row + 2));
      put(write_packet(2, level3_row + 2, 1'b1, 64'd0, 0));
      quiet();

      // fill the root bucket under the level-three node, with a /3 and a /9 covering it
      insert(vrf, key_at(4, 1, 52'(rand64())), 3, 2200);
      insert(vrf, key_at(4, 1, 52'(rand64())), 9, 2201);
      filled.delete();
      fill(vrf, 4, 1, PREFIXES - 2);
      root_bucket = model.bucket_of(vrf, filled[0]);
      intent(model.occupancy(root_bucket) == PREFIXES, "root bucket full");
      key = fresh_key(4, 1);
      insert(vrf, key, 24, 2202);
      expect_status(ST_FULL, 0, 0, "both candidates hold every entry");
      expect_bucket(root_bucket, PREFIXES, "FULL from the root");
      keys = filled;
      keys.push_back(key);
      keys.push_back(key_at(4, 6, 52'(rand64())));
      keys.push_back(key_at(4, 9, 52'(rand64())));
      look_around(vrf, keys);

      // put one entry beside the level-three node, which leaves exactly one entry free
      delete_route(vrf, filled[0], 24);
      fill(vrf, 4, 6, 1);
      key = fresh_key(4, 1);
      insert(vrf, key, 24, 2203);
      expect_split(2, "one entry beside the level-three candidate");
      expect_bucket(int'(last_expected[41:34]), PREFIXES, "new bucket filled exactly");
      keys.push_back(filled[filled.size() - 1]);
      keys.push_back(key);
      look_around(vrf, keys);

      // fill a level-two bucket under its level-three node, with a /8 covering that node
      filled.delete();
      fill(vrf + 1, 4, 1, 10);
      fill_root(vrf + 1, 20, 63, PREFIXES - 10);
      insert(vrf + 1, fresh_key(4, 1), 24, 2204);
      expect_split(1, "level-two node gets a bucket");
      bucket = int'(last_expected[41:34]);
      insert(vrf + 1, key_at(4, 1, 52'(rand64())), 8, 2205);
      fill(vrf + 1, 4, 1, PREFIXES - model.occupancy(bucket));
      key = fresh_key(4, 1);
      insert(vrf + 1, key, 24, 2206);
      expect_status(ST_FULL, 0, 0, "level-three candidate holds every entry");
      expect_bucket(bucket, PREFIXES, "FULL from a level-two owner");
      keys = filled;
      keys.push_back(key);
      keys.push_back(key_at(4, 2, 52'(rand64())));
      look_around(vrf + 1, keys);
    endtask

    // A release keeps the routes under its node in the bucket above. The level-three row of slice 2
    // gets a bucket by a split, and the root bucket is then filled with prefixes of one key under
    // slice 3, from /12 up, one in every entry. A NODE_WRITE hangs the row at slice 3, which hides
    // them. A DELETE through slice 3 finds nothing for the row's keys and releases the bucket, and
    // every prefix is read again.
    task hidden_under(bit [7:0] vrf, int level2_row, int level3_row);
      bit [63:0] keys [$];
      bit [63:0] key = fresh_key(4, 3);
      int beside = 4;
      int root_bucket;
      int bucket;

      put(write_packet(0, vrf, 1'b1, bit64(4), level2_row));
      put(write_packet(1, level2_row, 1'b1, bit64(2), level3_row));
      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      quiet();

      // fill the root bucket with routes of slice 2 and prefixes of the key, and split at slice 2
      filled.delete();
      fill(vrf, 4, 2, beside);
      for (int length = 12; length < 12 + PREFIXES - beside; length++)
        put(insert_packet(vrf, key, length, 2400 + length));
      quiet();
      root_bucket = model.bucket_of(vrf, key);
      insert(vrf, fresh_key(4, 2), 24, 2399);
      expect_split(2, "level-three row gets a bucket");
      bucket = int'(last_expected[41:34]);

      // fill the entries that the split emptied with the longest prefixes
      for (int length = 12 + PREFIXES - beside; length < 12 + PREFIXES; length++)
        put(insert_packet(vrf, key, length, 2400 + length));
      quiet();
      intent(model.occupancy(root_bucket) == PREFIXES, "prefixes of the key in every root entry");

      // hang the row at slice 3, which hides them
      node_write(1, level2_row, 1'b0, bit64(3), level3_row);
      keys = filled;
      keys.push_back(key);
      for (int length = 12; length < 12 + PREFIXES; length++) keys.push_back(key ^ bit64(63 - length));
      foreach (keys[i]) look(vrf, keys[i]);
      settle();

      // release the row's bucket with a route that is not installed
      delete_route(vrf, key, 64);
      expect_status(ST_OK, 0, 0, "release of a bucket that holds nothing for the row's keys");
      expect_bucket(bucket, 0, "release frees the bucket");
      intent(model.occupancy(root_bucket) == PREFIXES, "routes under the row stay in the root bucket");
      foreach (keys[i]) look(vrf, keys[i]);
      settle();
    endtask

    task run_review();
      bit [63:0] keys [$];
      bit [63:0] key;
      bit [63:0] other;
      bit [63:0] route;
      bit [127:0] first_up [$];
      int root_bucket;
      int bucket;
      int shared;
      int own;
      int slices [6] = '{0, 7, 8, 15, 56, 63};
      background = 25;

      note("DR1: stale pointers after reset");
      stale_pointers(79, 240, 400);

      note("DR2: covering insert that splits goes to both buckets");
      put(write_packet(0, 80, 1'b1, bit64(1) | bit64(2), 160));
      put(write_packet(1, 160, 1'b1, 64'd0, 0));
      put(write_packet(1, 161, 1'b1, 64'd0, 0));
      filled.delete();
      fill(80, 1, -1, 10);
      fill_root(80, 8, 63, PREFIXES - 10);
      root_bucket = model.bucket_of(80, key_at(2, 0, 0));
      insert(80, key_at(1, 0, 52'(rand64())), 4, 2002);
      expect_split(1, "covering insert splits");
      bucket = int'(last_expected[41:34]);
      intent(model.holds(root_bucket, 64'd0, 4) && model.holds(bucket, 64'd0, 4), "route in both buckets");
      keys = filled;
      for (int first = 0; first < 4; first++) keys.push_back(key_at(first, $urandom_range(63), 52'(rand64())));
      look_around(80, keys);

      note("DR3: merge of buckets that hold a replicated route");
      merge_pair(81, 170);

      note("DR4: shared level-three bucket fills and splits");
      put(write_packet(0, 82, 1'b1, bit64(6), 180));
      put(write_packet(1, 180, 1'b1, bit64(2) | bit64(3), 300));
      put(write_packet(2, 300, 1'b1, 64'd0, 0));
      put(write_packet(2, 301, 1'b1, 64'd0, 0));
      filled.delete();
      fill(82, 6, 2, 10);
      fill(82, 6, 3, 10);
      fill_root(82, 10, 63, PREFIXES - 20);
      insert(82, fresh_key(6, 2), 24, 2010);
      expect_split(1, "level-two node gets a bucket");
      fill(82, 6, 2, PREFIXES - 21);
      insert(82, fresh_key(6, 2), 24, 2011);
      expect_split(2, "first level-three node gets a bucket");
      bucket = int'(last_expected[41:34]);
      fill(82, 6, 3, 10);
      fill(82, 6, -1, PREFIXES - 20);
      insert(82, fresh_key(6, 3), 24, 2012);
      expect_split(2, "second level-three node gets a bucket");
      shared = int'(last_expected[41:34]);
      shrink(82, bucket, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "partner above a quarter");
      shrink(82, shared, QUARTER, 1'b0);
      expect_merge_tried(1'b1, "level-three siblings merge");
      intent(model.node_count[shared] == 2, "merged bucket has two nodes");

      // Take routes from both ends of the merged bucket in turn, so that each row keeps some and
      // neither lets the bucket go.
      for (bit high = 1'b1; model.occupancy(shared) > 5; high = !high)
        shrink(82, shared, model.occupancy(shared) - 1, high);
      intent(model.node_count[shared] == 2 && !model.last_merge_tried, "no merge is tried in a shared bucket");
      fill(82, 6, 3, 5);
      fill(82, 6, 2, PREFIXES - model.occupancy(shared));
      insert(82, fresh_key(6, 2), 24, 2013);
      expect_split(2, "full shared bucket splits at the key's own node");
      intent(model.node_count[shared] == 1, "shared bucket keeps one node");
      look_around(82, filled);

      // The other row now owns the bucket alone, so its deletes try a merge and the last one frees it.
      shrink(82, shared, model.occupancy(shared) > QUARTER ? QUARTER : model.occupancy(shared) - 1, 1'b1);
      intent(model.last_merge_tried, "bucket kept by one row tries a merge");
      shrink(82, shared, 0, 1'b1);
      intent(model.last_freed, "bucket kept by one row is freed");
      look_around(82, filled);

      note("DR5: slot counts");
      put(write_packet(0, 95, 1'b1, bit64(1), 220));
      put(write_packet(1, 220, 1'b1, 64'd0, 0));
      key = fresh_key(1, 0);
      insert(95, key, 24, 1);
      expect_slots(1, "first route");
      other = fresh_key(30, 0);
      insert(95, other, 24, 2);
      expect_slots(1, "insert with room");
      insert(95, other, 24, 3);
      expect_slots(1, "replace");
      delete_route(95, fresh_key(31, 0), 24);
      expect_slots(0, "not found");
      alone({3'd6, 125'(rand64())});
      expect_slots(0, "BAD");
      filled.delete();
      fill(95, 1, -1, 18);
      keys = filled;
      filled.delete();
      fill_root(95, 20, 63, PREFIXES - 20);
      insert(95, fresh_key(1, 1), 24, 4);
      expect_slots(2, "split");
      bucket = int'(last_expected[41:34]);
      delete_route(95, other, 24);
      expect_slots(1, "delete in a root bucket");
      shrink(95, bucket, QUARTER, 1'b1);
      expect_slots(2, "delete that tries a merge");
      shrink(95, bucket, 0, 1'b1);
      intent(model.last_freed && model.last_above, "last delete frees with a bucket above");
      expect_slots(2, "delete that frees with a bucket above");
      foreach (filled[i]) delete_route(95, filled[i], 24);
      intent(model.last_freed && !model.last_above, "last delete frees the root bucket");
      expect_slots(1, "delete that frees with no bucket above");
      node_write(1, 221, 1'b1, 64'd0, 0);
      expect_slots(1, "node write");
      node_copy(1, 221, 222);
      expect_slots(1, "node copy");
      filled.delete();
      fill_root(96, 0, 63, PREFIXES);
      insert(96, fresh_key(1, 1), 24, 5);
      expect_status(ST_FULL, 0, 0, "full");
      expect_slots(0, "FULL");

      note("case a: covering route dropped with the last route of a bucket");
      put(write_packet(0, 90, 1'b1, bit64(2) | bit64(3), 190, 999, 1'b1));
      put(write_packet(1, 190, 1'b1, 64'd0, 0));
      put(write_packet(1, 191, 1'b1, 64'd0, 0));
      route = key_at(2, 0, 52'(rand64())) & prefix_mask(5);
      insert(90, route, 5, 2090);
      filled.delete();
      fill(90, 2, -1, 12);
      keys = filled;
      fill(90, 3, -1, 12);
      fill_root(90, 20, 63, PREFIXES - 25);
      root_bucket = model.bucket_of(90, key_at(20, 0, 0));
      insert(90, fresh_key(2, 0), 24, 2091);
      expect_split(1, "split at C1");
      bucket = int'(last_expected[41:34]);
      fill_root(90, 20, 63, 12);
      insert(90, fresh_key(3, 0), 24, 2092);
      expect_split(1, "split at C2");
      own = int'(last_expected[41:34]);
      intent(model.holds(bucket, route, 5) && model.holds(own, route, 5), "P copied by both splits");
      delete_route(90, key_at(2, 9, 52'(rand64())), 5);
      delete_route(90, key_at(3, 9, 52'(rand64())), 5);
      look_around(90, filled);
      shrink(90, bucket, 0, 1'b1);
      intent(model.last_freed && !model.holds(root_bucket, route, 5), "P left the root bucket");
      intent(model.occupancy(own) > QUARTER, "C2 stays above a quarter");
      look_around(90, filled);

      note("case b: full bucket under one level-two node");
      put(write_packet(0, 91, 1'b1, bit64(4), 200));
      put(write_packet(1, 200, 1'b1, bit64(0) | bit64(1) | bit64(2) | bit64(3), 320));
      for (int row = 320; row < 324; row++) put(write_packet(2, row, 1'b1, 64'd0, 0));
      filled.delete();
      for (int second = 0; second < 4; second++) fill(91, 4, second, 2);
      fill(91, 4, -1, PREFIXES - 8);
      insert(91, fresh_key(4, 1), 24, 2100);
      expect_split(2, "split at the level-three node");
      look_around(91, filled);
      put(write_packet(0, 92, 1'b1, bit64(7), 205));
      put(write_packet(1, 205, 1'b1, bit64(1), 330));
      put(write_packet(2, 330, 1'b1, 64'd0, 0));
      quiet();
      insert(92, key_at(7, 0, 52'(rand64())), 0, 2101);
      filled.delete();
      fill(92, 7, 1, 3);
      fill(92, 7, -1, PREFIXES - 4);
      key = fresh_key(7, 1);
      insert(92, key, 24, 2102);
      expect_split(2, "full bucket with a /0: split at the level-three node");
      filled.push_back(key);
      fill(92, 7, -1, 3);
      key = fresh_key(7, 5);
      insert(92, key, 24, 2103);
      expect_status(ST_FULL, 0, 0, "full bucket with a /0 and no level-three node");
      filled.push_back(key);
      look_around(92, filled);

      note("case c: siblings sharing a bucket");
      put(write_packet(0, 93, 1'b1, bit64(5) | bit64(9) | bit64(10), 210));
      for (int row = 210; row < 213; row++) put(write_packet(1, row, 1'b1, 64'd0, 0));
      filled.delete();
      fill(93, 5, -1, 15);
      fill_root(93, 30, 63, PREFIXES - 15);
      insert(93, fresh_key(5, 0), 24, 2110);
      shared = int'(last_expected[41:34]);
      node_copy(1, 210, 211);
      fill(93, 10, -1, 15);
      insert(93, fresh_key(10, 0), 24, 2111);
      own = int'(last_expected[41:34]);
      route = fresh_key(9, 0);
      insert(93, route, 24, 2112);
      expect_bucket(shared, 17, "route through the second sibling");
      other = fresh_key(9, 1);
      insert(93, other, 24, 2115);
      look(93, route);
      shrink(93, own, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "partner shares its bucket");
      delete_route(93, route, 24);
      expect_status(ST_OK, 0, 0, "second sibling keeps the bucket for its other route");
      look(93, route);
      insert(93, fresh_key(5, 1), 24, 2113);
      insert(93, fresh_key(10, 1), 24, 2114);
      look(93, route);
      shrink(93, own, 5, 1'b1);
      look(93, route);

      // Take the first sibling's routes from the low entries, below the second sibling's.
      shrink(93, shared, 5, 1'b0);
      intent(model.node_count[shared] == 2 && !model.last_merge_tried, "no merge in a shared bucket");
      look(93, route);
      look(93, other);
      delete_route(93, other, 24);
      expect_status(ST_SHARED, 0, 0, "last route of the second sibling lets the bucket go");
      expect_bucket(shared, model.occupancy(shared), "bucket kept for the first sibling");
      shrink(93, shared, 3, 1'b1);
      shrink(93, own, 3, 1'b1);
      look(93, route);
      look(93, route ^ 64'h1);
      look(93, other);
      look_around(93, filled);

      note("case d: reset with requests at its first two edges");
      first_up.delete();
      first_up.push_back(lookup_packet(93, route, next_tag()));
      first_up.push_back(insert_packet(94, route, 24, 2120));
      reset_now(4, lookup_packet(93, route, next_tag()), insert_packet(93, route, 24, 2121), first_up);
      quiet();
      expect_bucket(0, 1, "first insert after reset");

      note("DR6: free list exhausted, emptied and used again");
      keys.delete();
      background = 0;
      for (int vrf = 0; vrf < 256; vrf++) begin
        key = fresh_key($urandom_range(63), $urandom_range(63));
        if (vrf != 94) put(insert_packet(8'(vrf), key, 24, vrf));
        else key = route;
        keys.push_back(key);
        drain();
      end
      quiet();
      intent(model.free_count() == 0, "free list empty");
      background = 25;
      node_write(0, 1, 1'b0, bit64(1), 0);
      node_write(1, 0, 1'b1, 64'd0, 0);
      filled.delete();
      fill(1, 1, -1, 20);
      fill_root(1, 2, 63, PREFIXES - 21);
      insert(1, fresh_key(1, 2), 24, 6);
      expect_status(ST_NO_BUCKET, 0, 0, "split with no free bucket");
      foreach (filled[i]) put(delete_packet(1, filled[i], 24));
      background = 0;
      for (int vrf = 0; vrf < 256; vrf++) begin
        put(delete_packet(8'(vrf), keys[vrf], 24));
        drain();
      end
      quiet();
      background = 25;
      intent(model.free_count() == BUCKETS, "every bucket free");
      bucket = model.free_list[0];
      insert(1, fresh_key(1, 3), 24, 7);
      expect_bucket(bucket, 1, "insert after the table was emptied");
      for (int vrf = 2; vrf < 6; vrf++) insert(8'(vrf), fresh_key(9, 9), 24, 8);

      note("DR9: child rows from per-byte counts at byte edges and full bitmaps");
      count_sources(97, 131, 505);
      for (int row = 64; row < 128; row++) put(write_packet(1, row, 1'b1, 64'd0, 0));
      for (int row = 440; row < 504; row++) put(write_packet(2, row, 1'b1, 64'd0, 0));
      quiet();
      foreach (slices[i])
        for (int kind = 0; kind < 3; kind++) begin
          count_rows(1, 98, 0, 64, 131, count_bitmap(kind, slices[i]), slices[i]);
          count_rows(2, 99, 140, 440, 505, count_bitmap(kind, slices[i]), slices[i]);
        end

      note("R2: split candidates that leave no entry free");
      full_candidates(86, 230, 340);

      note("R1: a release keeps the routes under its node in the bucket above");
      hidden_under(88, 234, 344);
    endtask

    // Cases of the control-plane model

    // Delete a route once in every bucket that its keys read and that holds it.
    task delete_everywhere(bit [7:0] vrf, bit [63:0] value, int length);
      bit [63:0] keys [$];
      bit [63:0] base = value & prefix_mask(length);
      steering_keys(vrf, base, length, keys);
      foreach (keys[i]) begin
        int bucket;
        quiet();
        bucket = model.bucket_of(vrf, keys[i]);
        if (bucket >= 0 && model.holds(bucket, base, length)) delete_route(vrf, keys[i], length);
      end
    endtask

    // B at root bit 4 and C at bit 9 share a bucket after a merge. A covering route of B splits it
    // at B and leaves a copy in the bucket that C keeps, which no key of C matches. The route is
    // deleted everywhere, then C's bucket merges with B's again.
    task stale_copy(bit [7:0] vrf, int level2_base);
      bit [63:0] keys_b [$];
      bit [63:0] keys_c [$];
      bit [63:0] covering = key_at(4, 0, 0) & prefix_mask(5);
      bit [63:0] key;
      int bucket_b;
      int shared;
      int split_b;

      // build the trie and the two siblings' buckets
      put(write_packet(0, vrf, 1'b1, bit64(4) | bit64(9), level2_base));
      put(write_packet(1, level2_base, 1'b1, 64'd0, 0));
      put(write_packet(1, level2_base + 1, 1'b1, 64'd0, 0));
      quiet();
      filled.delete();
      fill(vrf, 4, -1, SIBLING_ROUTES);
      keys_b = filled;
      filled.delete();
      fill(vrf, 9, -1, SIBLING_ROUTES);
      keys_c = filled;
      fill_root(vrf, 16, 63, PREFIXES - 2 * SIBLING_ROUTES);
      key = fresh_key(4, 1);
      insert(vrf, key, 24, 2200);
      expect_split(1, "B gets a bucket");
      bucket_b = int'(last_expected[41:34]);
      keys_b.push_back(key);
      fill_root(vrf, 16, 63, SIBLING_ROUTES);
      key = fresh_key(9, 1);
      insert(vrf, key, 24, 2201);
      expect_split(1, "C gets a bucket");
      shared = int'(last_expected[41:34]);
      keys_c.push_back(key);

      // merge B's bucket into C's
      shrink(vrf, bucket_b, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "partner above a quarter");
      shrink(vrf, shared, QUARTER, 1'b1);
      expect_merge_tried(1'b1, "C takes B's routes");
      intent(model.node_count[shared] == 2, "B and C share a bucket");

      // fill the shared bucket, then split it at B with a covering route
      filled.delete();
      fill(vrf, 4, -1, (PREFIXES - model.occupancy(shared)) / 2);
      foreach (filled[i]) keys_b.push_back(filled[i]);
      filled.delete();
      fill(vrf, 9, -1, PREFIXES - model.occupancy(shared));
      foreach (filled[i]) keys_c.push_back(filled[i]);
      intent(model.occupancy(shared) == PREFIXES, "shared bucket full");
      insert_everywhere(vrf, covering, 5, 2202);
      split_b = model.bucket_of(vrf, key_at(4, 0, 0));
      intent(split_b != shared && model.node_count[shared] == 1, "split at B leaves the bucket to C");
      intent(model.holds(shared, covering, 5) && model.holds(split_b, covering, 5), "covering route in both buckets");
      look_around(vrf, keys_b);

      // delete the covering route everywhere, which leaves C's copy
      delete_everywhere(vrf, covering, 5);
      intent(model.holds(shared, covering, 5), "copy that no key of C matches");
      for (int i = 0; i < 8; i++) look(vrf, key_at(4 + i % 2, $urandom_range(63), 52'(rand64())));
      settle();

      // shrink both buckets, and expect the first delete in C's to drop the copy
      shrink(vrf, split_b, QUARTER, 1'b1);
      expect_merge_tried(1'b0, "C's bucket above a quarter");
      key = keys_c.pop_back();
      delete_route(vrf, key, 24);
      intent(model.last_stale == 1 && !model.holds(shared, covering, 5), "delete in C's bucket drops the copy");
      shrink(vrf, shared, QUARTER, 1'b1);
      expect_merge_tried(1'b1, "C's bucket takes B's routes again");
      for (int i = 0; i < 16; i++) look(vrf, key_at(4, $urandom_range(63), 52'(rand64())));
      look_around(vrf, keys_b);
      look_around(vrf, keys_c);
    endtask

    // Send one packet of a route per bucket that its keys read, and one for the keys that read none,
    // as the cooperating control plane does. done is 0 when an INSERT ended FULL or NO_BUCKET.
    task route_everywhere(bit [2:0] opcode, bit [7:0] vrf, bit [63:0] value, int length, int hop, output bit done);
      bit [63:0] keys [$];
      bit [BUCKETS-1:0] seen = '0;
      bit unowned = 1'b0;
      done = 1'b1;
      steering_keys(vrf, value & prefix_mask(length), length, keys);
      foreach (keys[i]) begin
        int bucket;
        quiet();
        bucket = model.bucket_of(vrf, keys[i]);
        if (bucket >= 0 ? seen[bucket] : unowned) continue;
        if (bucket >= 0) seen[bucket] = 1'b1;
        else unowned = 1'b1;
        if (opcode == OP_INSERT) alone(insert_packet(vrf, keys[i], length, hop));
        else alone(delete_packet(vrf, keys[i], length));
        if (last_expected[46:44] == ST_FULL || last_expected[46:44] == ST_NO_BUCKET) done = 1'b0;
        remember(vrf, keys[i]);
      end
    endtask

    // Take every free bucket with a first route in VRFs that own none, expect NO_BUCKET after the
    // given count, and delete those routes again.
    task count_free(int expected);
      bit [63:0] key = key_at(63, 63, 52'h5a5a5);
      int taken [$];
      int vrf = 0;
      background = 0;
      while (taken.size() < expected && vrf < 256) begin
        if (model.bucket_of(8'(vrf), key) < 0) begin
          put(insert_packet(8'(vrf), key, 24, vrf));
          drain();
          taken.push_back(vrf);
        end
        vrf++;
      end
      quiet();
      for (vrf = 0; vrf < 256 && model.bucket_of(8'(vrf), key) >= 0; vrf++) ;
      if (vrf < 256) begin
        insert(8'(vrf), key, 24, 1);
        expect_status(ST_NO_BUCKET, 0, 0, $sformatf("no bucket after %0d first routes", expected));
      end
      foreach (taken[i]) begin
        put(delete_packet(8'(taken[i]), key, 24));
        drain();
      end
      quiet();
      background = 25;
    endtask

    // Fill one VRF until splits have run, then delete every route the way the control plane does and
    // release the buckets that other rows still point at. Every bucket must come back.
    task returned_buckets(bit [7:0] vrf, int level2_base, int level3_base, bit siblings, int count);
      route_t own [$];
      int nothing [$];
      int splits_before = splits;
      int released_before = released_above;
      int free_before = model.free_count();
      int allocated = 0;
      int holding = 0;
      int sent;
      bit [63:0] bitmap = siblings ? bit64(0) | bit64(2) | bit64(5) : bit64(0);
      bit [63:0] middle = siblings ? bit64(0) | bit64(3) | bit64(4) : bit64(0);
      int rows = $countones(bitmap);
      int leaves = $countones(middle);

      // trie with a root default
      for (int i = 0; i < rows; i++) begin
        put(write_packet(1, level2_base + i, 1'b1, middle, level3_base + i * leaves));
        for (int j = 0; j < leaves; j++) put(write_packet(2, level3_base + i * leaves + j, 1'b1, 64'd0, 0));
      end
      put(write_packet(0, vrf, 1'b1, bitmap, level2_base, 4321, 1'b1));
      quiet();

      // routes under the nodes, beside them and covering them
      for (int i = 0; i < count; i++) begin
        route_t route;
        bit done;
        int choice = $urandom_range(99);
        route.vrf = vrf;
        route.key = trie_key(vrf, choice < 60 ? 0 : (choice < 80 ? 1 : 2));
        route.length = choice % 10 == 0 ? $urandom_range(11, 1) : $urandom_range(30, 12);
        route_everywhere(OP_INSERT, vrf, route.key, route.length, 5000 + i, done);
        if (done) own.push_back(route);
        else route_everywhere(OP_DELETE, vrf, route.key, route.length, 0, done);
      end
      note($sformatf("%0d routes installed with %0d splits, %0d buckets free", own.size(), splits - splits_before,
                     model.free_count()));
      intent(splits - splits_before >= 2, "splits ran");

      // remove them all
      own.shuffle();
      foreach (own[i]) begin
        bit done;
        route_everywhere(OP_DELETE, vrf, own[i].key, own[i].length, 0, done);
      end
      for (int b = 0; b < BUCKETS; b++)
        if (model.node_count[b] > 0) begin
          allocated++;
          if (model.occupancy(b) > 0) holding++;
        end
      note($sformatf("every route deleted: %0d buckets released above a released bucket, %0d still allocated, %0d of them hold dead copies",
                     released_above - released_before, allocated, holding));

      // release what other rows still point at
      release_buckets(vrf, 1, nothing, sent);
      note($sformatf("%0d releases, %0d buckets free", sent, model.free_count()));
      intent(model.free_count() == free_before, "every bucket back on the free list");
      for (int i = 0; i < 64; i++) look(vrf, trie_key(vrf, $urandom_range(2)));
      foreach (own[i]) look(vrf, own[i].key);
      settle();
      count_free(model.free_count());
    endtask

    function automatic string bucket_text(int bucket);
      string text = "";
      for (int i = 0; i < PREFIXES; i++)
        if (occupied(model.buckets[bucket][i]))
          text = {text, $sformatf(" [%0d] %016h/%0d", i, model.buckets[bucket][i].value, model.buckets[bucket][i].length)};
      return text;
    endfunction

    // For each row of the given VRFs that owns a bucket on some key's path, one such key
    function automatic void owner_keys(int first_vrf, int vrf_count, ref bit [71:0] found [int]);
      found.delete();
      for (int vrf = first_vrf; vrf < first_vrf + vrf_count; vrf++) begin
        node_t root = model.node_now(0, vrf);
        for (int first = 0; first < 64; first++) begin
          int seconds = 1;
          if (root.bitmap[first]) begin
            node_t middle = model.node_now(1, (int'(root.child_base) + count_below(root.bitmap, 6'(first))) % LEVEL2_ROWS);
            if (middle.bitmap != 64'd0) seconds = 64;
          end
          for (int second = 0; second < seconds; second++) begin
            bit [63:0] key = key_at(first, second, 52'h5a5a5);
            path_t path = model.walk(8'(vrf), key, model.serial);
            if (path.owned) begin
              int name = int'(path.owner) * 1024 + int'(path.row[path.owner]);
              if (!found.exists(name)) found[name] = {8'(vrf), key};
            end
          end
        end
      end
    endfunction

    // Release every bucket that a row of the given VRFs, or one of the spare rows, still points at.
    // Each row that some key reaches is released by a DELETE through that key, the deepest rows first,
    // so that their releases take the dead covering copies out of the buckets above before those are
    // released. The spare rows (level times 1024 plus row) are released with NODE_WRITE and new_node.
    task release_buckets(int first_vrf, int vrf_count, int spare [$], output int sent);
      sent = 0;
      for (int round = 0; round < 8; round++) begin
        bit [71:0] found [int];
        int names [$];
        int released = 0;
        quiet();
        owner_keys(first_vrf, vrf_count, found);
        for (int level = 2; level >= 0; level--)
          foreach (found[name]) if (name / 1024 == level) names.push_back(name);
        foreach (names[i]) begin
          bit [71:0] target = found[names[i]];
          int level = names[i] / 1024;
          path_t path;
          quiet();
          path = model.walk(target[71:64], target[63:0], model.serial);
          if (!path.owned || int'(path.owner) != level || int'(path.row[level]) != names[i] % 1024) continue;
          alone(delete_packet(target[71:64], target[63:0], 64));
          sent++;
          intent(model.last_released, $sformatf("release of level %0d row %0d: model gave %s, bucket holds%s", level,
                                                names[i] % 1024, response_text(last_expected),
                                                bucket_text(int'(last_expected[41:34]))));
          if (model.last_released) released++;
        end
        if (released == 0) break;
      end

      // release the spare rows
      foreach (spare[i]) begin
        node_t node = model.node_now(spare[i] / 1024, spare[i] % 1024);
        if (!node.bucket_valid) continue;
        node_write(spare[i] / 1024, spare[i] % 1024, 1'b1, node.bitmap, int'(node.child_base), int'(node.default_hop),
                   node.default_valid);
        sent++;
      end
    endtask

    // A /0 route is copied by two splits into a level-two and a level-three bucket. Once every other
    // route is gone, its delete through the level-three node frees all three buckets.
    task freed_chain(bit [7:0] vrf, int level2_row, int level3_row);
      bit [63:0] under_a [$];
      bit [63:0] under_a0 [$];
      bit [63:0] beside [$];
      int free_before = model.free_count();

      chain_of_copies(vrf, level2_row, level3_row, under_a0, under_a, beside);
      intent(model.free_count() == free_before - 3, "three buckets hold only the /0 route");
      look_around(vrf, under_a0);

      // delete it through A0
      delete_route(vrf, key_at(0, 0, 52'(rand64())), 0);
      intent(model.last_freed && model.last_released_above == 2 && model.free_count() == free_before,
             "delete frees the level-three, level-two and root buckets");
      expect_slots(5, "delete that frees three buckets");
      delete_route(vrf, key_at(0, 9, 52'(rand64())), 0);
      expect_status(ST_NOT_FOUND, 0, 0, "nothing left in A");
      expect_bucket(0, 0, "no bucket left in A");
      delete_route(vrf, key_at(9, 0, 52'(rand64())), 0);
      expect_status(ST_NOT_FOUND, 0, 0, "nothing left at the root");
      expect_bucket(0, 0, "no bucket left at the root");
      look_around(vrf, under_a0);
      look_around(vrf, under_a);
      look_around(vrf, beside);
    endtask

    // A route /0 left alone in the buckets of a level-three row A0, its level-two row A and the root.
    task chain_of_copies(bit [7:0] vrf, int level2_row, int level3_row, ref bit [63:0] under_a0 [$],
                         ref bit [63:0] under_a [$], ref bit [63:0] beside [$]);
      bit [63:0] key;

      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      put(write_packet(1, level2_row, 1'b1, bit64(0), level3_row));
      put(write_packet(0, vrf, 1'b1, bit64(0), level2_row, 4322, 1'b1));
      quiet();
      insert(vrf, 64'd0, 0, 2300);

      // fill the root bucket with 20 routes under A and the rest beside it, then split at A
      filled.delete();
      fill(vrf, 0, 0, 4);
      under_a0 = filled;
      filled.delete();
      fill(vrf, 0, -1, 16);
      under_a = filled;
      filled.delete();
      fill_root(vrf, 1, 63, PREFIXES - 21);
      beside = filled;
      key = fresh_key(0, 9);
      insert(vrf, key, 24, 2301);
      expect_split(1, "A gets a bucket");
      under_a.push_back(key);

      // fill A's bucket and split it at A0
      filled.delete();
      fill(vrf, 0, -1, PREFIXES - model.occupancy(model.bucket_of(vrf, key)));
      foreach (filled[i]) under_a.push_back(filled[i]);
      key = fresh_key(0, 0);
      insert(vrf, key, 24, 2302);
      expect_split(2, "A0 gets a bucket");
      under_a0.push_back(key);
      intent(model.holds(model.bucket_of(vrf, key), 64'd0, 0) && model.holds(model.bucket_of(vrf, key_at(0, 9, 0)), 64'd0, 0) &&
             model.holds(model.bucket_of(vrf, key_at(9, 0, 0)), 64'd0, 0), "/0 in all three buckets");

      // leave only the /0 copies
      foreach (under_a0[i]) delete_route(vrf, under_a0[i], 24);
      foreach (under_a[i]) delete_route(vrf, under_a[i], 24);
      foreach (beside[i]) delete_route(vrf, beside[i], 24);
    endtask

    // Status bound (interface, Update status). The longest sequence is a DELETE that releases a shared
    // bucket holding the route and the buckets above it at both depths. It is sent alone, then six of
    // them back to back: the first walks in its own cycle, four fill the queue, and the sixth enters
    // the fourth queue entry as the engine takes the first of the four ahead of it.
    task run_status_bound();
      bit [63:0] under_a [$];
      bit [63:0] under_a0 [$];
      bit [63:0] beside [$];
      int bucket;
      background = 30;
      for (int i = 0; i < 7; i++) begin
        node_write(2, 301 + 2 * i, 1'b1, 64'd0, 0);
        chain_of_copies(8'(60 + i), 100 + 2 * i, 300 + 2 * i, under_a0, under_a, beside);
        node_copy(2, 300 + 2 * i, 301 + 2 * i);
        bucket = model.bucket_of(8'(60 + i), key_at(0, 0, 0));
        intent(model.node_count[bucket] == 2 && model.holds(bucket, 64'd0, 0), "A0 shares its bucket, which holds /0");
      end
      settle();
      report_statuses = 1'b1;
      note("status bound: one DELETE alone");
      delete_route(60, key_at(0, 0, 52'(rand64())), 0);
      expect_status(ST_SHARED, 0, 0, "release of a shared bucket holding the route");
      expect_slots(6, "release of a shared bucket holding the route and the buckets at both depths above");
      intent(model.last_released_above == 2, "the DELETE releases the buckets at both depths above");
      note("status bound: six DELETEs back to back");
      for (int i = 1; i < 7; i++) put(delete_packet(8'(60 + i), key_at(0, 0, 52'(rand64())), 0));
      settle();
      report_statuses = 1'b0;
    endtask

    // Level-two siblings A (root bit 4) and B (bit 5). A owns Q and its child A0 at slice 3 owns R,
    // B owns X. A delete in B under slice 3 shrinks X to a quarter and merges with A, so the merge
    // read must take Q although the key's slice leads to A0 in A's bitmap.
    task partner_child(bit [7:0] vrf, int level2_base, int level3_row);
      bit [63:0] keys [$];
      bit [63:0] key;
      int q_bucket;
      int r_bucket;
      int x_bucket;

      put(write_packet(2, level3_row, 1'b1, 64'd0, 0));
      put(write_packet(1, level2_base, 1'b1, bit64(3), level3_row));
      put(write_packet(1, level2_base + 1, 1'b1, 64'd0, 0));
      put(write_packet(0, vrf, 1'b1, bit64(4) | bit64(5), level2_base));
      quiet();

      // fill the root bucket in the entry order A0, A alone, beside, B
      filled.delete();
      fill(vrf, 4, 3, 12);
      fill(vrf, 4, -1, 4);
      fill_root(vrf, 8, 63, PREFIXES - QUARTER - 17);
      fill(vrf, 5, 3, QUARTER + 1);
      keys = filled;
      intent(model.occupancy(model.bucket_of(vrf, key_at(4, 3, 0))) == PREFIXES, "root bucket full");

      // split at A, fill Q, split at A0
      key = fresh_key(4, free_second(vrf, 4));
      insert(vrf, key, 24, 2400);
      expect_split(1, "A gets a bucket");
      q_bucket = int'(last_expected[41:34]);
      keys.push_back(key);
      filled.delete();
      fill(vrf, 4, 3, PREFIXES - model.occupancy(q_bucket));
      foreach (filled[i]) keys.push_back(filled[i]);
      key = fresh_key(4, 3);
      insert(vrf, key, 24, 2401);
      expect_split(2, "A0 gets a bucket");
      r_bucket = int'(last_expected[41:34]);
      keys.push_back(key);
      intent(model.occupancy(q_bucket) == 5 && model.occupancy(r_bucket) > QUARTER, "Q small, R above a quarter");

      // refill the root and split at B
      filled.delete();
      fill_root(vrf, 8, 63, PREFIXES - model.occupancy(model.bucket_of(vrf, key_at(8, 0, 0))));
      foreach (filled[i]) keys.push_back(filled[i]);
      key = fresh_key(5, 3);
      insert(vrf, key, 24, 2402);
      expect_split(1, "B gets a bucket");
      x_bucket = int'(last_expected[41:34]);
      keys.push_back(key);
      look_around(vrf, keys);

      // delete in B down to a quarter, so that the last delete merges Q into X
      shrink(vrf, x_bucket, QUARTER, 1'b1);
      expect_merge_tried(1'b1, "B's delete merges with A");
      expect_bucket(x_bucket, QUARTER + 5, "X takes Q's five routes");
      intent(model.free_list[0] == q_bucket && model.bucket_of(vrf, key_at(4, 3, 0)) == r_bucket,
             "Q freed, A0 keeps R");
      look_around(vrf, keys);
      for (int second = 0; second < 64; second++) begin
        look(vrf, key_at(4, second, 52'(rand64())));
        look(vrf, key_at(5, second, 52'(rand64())));
      end
      settle();
    endtask

    // M3, case two: X (root bit 3) owns a bucket B from a split, and NODE_COPY shares B with Y (bit 4)
    // and a spare level-two row. A /3 route R covers X and Y and sits in B and in the root bucket A.
    // Once the routes of X and Y are gone, the DELETE of R through Y takes R out of B and A and
    // answers SHARED, with X and the spare row still on B. The spare row is released by NODE_WRITE,
    // X by a DELETE of a route that is not installed, and the next first route takes B.
    task copied_release(bit [7:0] vrf, bit [7:0] fresh_vrf, int level2_base, int spare_row);
      bit [63:0] covering = key_at(3, 0, 0) & prefix_mask(3);
      bit [63:0] keys_x [$];
      bit [63:0] keys_y [$];
      bit [63:0] beside [$];
      bit [63:0] key;
      int bucket;
      int root_bucket;

      // split the full root bucket at X
      put(write_packet(0, vrf, 1'b1, bit64(3) | bit64(4) | bit64(12), level2_base, 4105, 1'b1));
      for (int row = 0; row < 3; row++) put(write_packet(1, level2_base + row, 1'b1, 64'd0, 0));
      quiet();
      filled.delete();
      fill(vrf, 3, -1, 12);
      keys_x = filled;
      filled.delete();
      fill_root(vrf, 20, 63, PREFIXES - 12);
      beside = filled;
      root_bucket = model.bucket_of(vrf, beside[0]);
      key = fresh_key(3, 0);
      insert(vrf, key, 24, 2600);
      expect_split(1, "X gets a bucket");
      bucket = int'(last_expected[41:34]);
      keys_x.push_back(key);

      // install R in both buckets
      insert_everywhere(vrf, covering, 3, 2603);
      intent(model.holds(bucket, covering, 3) && model.holds(root_bucket, covering, 3), "R in B and in A");

      // share B with Y and the spare row
      intent(!model.node_now(1, level2_base + 1).bucket_valid && !model.node_now(1, spare_row).bucket_valid,
             "Y and the spare row point at no bucket");
      node_copy(1, level2_base, level2_base + 1);
      node_copy(1, level2_base, spare_row);
      intent(model.node_count[bucket] == 3, "three rows share B");
      filled.delete();
      fill(vrf, 4, -1, 3);
      keys_y = filled;
      intent(model.bucket_of(vrf, keys_y[0]) == bucket, "routes through Y go to B");
      look_around(vrf, keys_x);
      look_around(vrf, keys_y);

      // delete the routes of X and Y, then R through Y
      foreach (keys_x[i]) delete_route(vrf, keys_x[i], 24);
      foreach (keys_y[i]) delete_route(vrf, keys_y[i], 24);
      expect_status(ST_OK, 0, 0, "R keeps Y on B");
      delete_route(vrf, key_at(4, 7, 52'(rand64())), 3);
      expect_status(ST_SHARED, 0, 0, "last route of a bucket that three rows share");
      expect_bucket(bucket, 0, "SHARED names B");
      expect_slots(3, "SHARED with the route in B and a bucket above");
      intent(model.node_count[bucket] == 2 && model.node_count[root_bucket] == 1 &&
             model.occupancy(root_bucket) == PREFIXES - 12 && !model.holds(root_bucket, covering, 3),
             "X and the spare row keep B, the root bucket loses R and keeps its routes");
      look_around(vrf, beside);
      look_around(vrf, keys_x);
      look_around(vrf, keys_y);
      for (int first = 0; first < 8; first++) look(vrf, key_at(first, 7, 52'(rand64())));

      // release the spare row, then X
      node_write(1, spare_row, 1'b1, 64'd0, 0);
      intent(model.node_count[bucket] == 1, "the spare row lets go of B");
      delete_route(vrf, keys_y[0], 24);
      expect_status(ST_NOT_FOUND, 0, 0, "Y reads the root bucket");
      delete_route(vrf, fresh_key(3, 1), 64);
      expect_status(ST_OK, 0, 0, "release through X");
      expect_bucket(bucket, 0, "release through X names B");
      expect_slots(2, "release without the route, bucket above");
      intent(model.last_freed && model.free_list[0] == bucket, "B freed");
      look_around(vrf, keys_x);
      look_around(vrf, beside);

      // B is the next bucket taken
      insert(fresh_vrf, fresh_key(9, 9), 24, 2601);
      expect_bucket(bucket, 1, "first route after the release takes B");
    endtask

    // M3, case two again, with a bucket that a merge shares. A /5 route covers both siblings and
    // keeps them on the bucket while their own routes go. Its DELETE answers SHARED, and the release
    // through the other row frees the bucket.
    task merged_release(bit [7:0] vrf, bit [7:0] fresh_vrf, int level2_base);
      int bucket;
      int other;

      merge_pair(vrf, level2_base);
      bucket = model.bucket_of(vrf, key_at(5, 0, 0));
      intent(model.node_count[bucket] == 2, "siblings at bits 4 and 5 share a bucket");
      insert(vrf, key_at(4, 3, 52'(rand64())), 5, 2604);
      expect_bucket(bucket, model.occupancy(bucket), "route over both siblings in the merged bucket");

      // empty the merged bucket, the /5 last
      shrink(vrf, bucket, 1, 1'b1);
      expect_status(ST_OK, 0, 0, "the /5 keeps both siblings on the bucket");
      intent(model.node_count[bucket] == 2, "both siblings keep the bucket");
      delete_route(vrf, key_at(5, 3, 52'(rand64())), 5);
      expect_status(ST_SHARED, 0, 0, "last route of the merged bucket");
      expect_bucket(bucket, 0, "SHARED names the merged bucket");
      expect_slots(3, "SHARED with the route in the bucket and a bucket above");
      other = model.bucket_of(vrf, key_at(4, 0, 0)) == bucket ? 4 : 5;
      for (int bit_index = 4; bit_index < 6; bit_index++)
        for (int i = 0; i < 4; i++) look(vrf, key_at(bit_index, $urandom_range(63), 52'(rand64())));
      settle();

      // release through the other sibling
      delete_route(vrf, key_at(other, 1, 52'(rand64())), 64);
      expect_status(ST_OK, 0, 0, "release through the other sibling");
      intent(model.last_freed && model.free_list[0] == bucket, "merged bucket freed");
      for (int bit_index = 4; bit_index < 6; bit_index++)
        for (int i = 0; i < 4; i++) look(vrf, key_at(bit_index, $urandom_range(63), 52'(rand64())));
      settle();
      insert(fresh_vrf, fresh_key(9, 9), 24, 2602);
      expect_bucket(bucket, 1, "first route after the release takes the merged bucket");
    endtask

    // M3, case three: X (root bit 4) and Y (bit 5) get buckets by splits of the root bucket A, and A
    // keeps its copy of a /5 route R that covers both. Once X's and Y's buckets merge, no key reads
    // A's copy. After the routes beside are deleted, A holds that copy alone. The DELETE of R, the
    // last route of the merged bucket, takes the copy out and frees A, and the release through the
    // other row frees the merged bucket. The next two first routes take the two buckets.
    task covered_release(bit [7:0] vrf, bit [7:0] fresh_vrf, int level2_base);
      bit [63:0] covering = key_at(4, 0, 0) & prefix_mask(5);
      bit [63:0] keys4 [$];
      bit [63:0] keys5 [$];
      bit [63:0] beside [$];
      bit [63:0] spare;
      int root_bucket;
      int shared;
      int other;

      // R and the full root bucket
      put(write_packet(0, vrf, 1'b1, bit64(4) | bit64(5), level2_base, 4109, 1'b1));
      put(write_packet(1, level2_base, 1'b1, 64'd0, 0));
      put(write_packet(1, level2_base + 1, 1'b1, 64'd0, 0));
      quiet();
      insert(vrf, key_at(4, 7, 52'(rand64())), 5, 2700);
      root_bucket = int'(last_expected[41:34]);
      filled.delete();
      fill(vrf, 4, -1, SIBLING_ROUTES);
      keys4 = filled;
      filled.delete();
      fill(vrf, 5, -1, SIBLING_ROUTES);
      keys5 = filled;
      filled.delete();
      fill_root(vrf, 16, 63, PREFIXES - 1 - 2 * SIBLING_ROUTES);
      foreach (filled[i]) beside.push_back(filled[i]);

      // split at X, refill, split at Y
      spare = fresh_key(4, 9);
      insert(vrf, spare, 24, 2701);
      expect_split(1, "X gets a bucket");
      keys4.push_back(spare);
      filled.delete();
      fill_root(vrf, 16, 63, SIBLING_ROUTES);
      foreach (filled[i]) beside.push_back(filled[i]);
      spare = fresh_key(5, 9);
      insert(vrf, spare, 24, 2702);
      expect_split(1, "Y gets a bucket");
      shared = int'(last_expected[41:34]);
      keys5.push_back(spare);
      intent(model.holds(root_bucket, covering, 5), "A keeps its copy of R");

      // merge X's bucket into Y's
      for (int i = SIBLING_ROUTES; i > SIBLING_ROUTES - 5; i--) delete_route(vrf, keys4[i], 24);
      expect_merge_tried(1'b0, "partner above a quarter");
      for (int i = 0; i < 5; i++) delete_route(vrf, keys5[i], 24);
      expect_merge_tried(1'b1, "merge of X's and Y's buckets");
      intent(model.node_count[shared] == 2, "X and Y share a bucket");

      // delete the routes beside, which leaves the dead copy alone in A
      foreach (beside[i]) delete_route(vrf, beside[i], 24);
      intent(model.occupancy(root_bucket) == 1 && model.holds(root_bucket, covering, 5), "A holds R's dead copy alone");
      for (int bit_index = 0; bit_index < 64; bit_index += 3) look(vrf, key_at(bit_index, 7, 52'(rand64())));
      look(vrf, key_at(4, 7, 52'(rand64())));
      look(vrf, key_at(5, 7, 52'(rand64())));
      settle();

      // empty the merged bucket, R last, which frees A
      shrink(vrf, shared, 1, 1'b1);
      intent(model.node_count[shared] == 2 && model.holds(shared, covering, 5), "R keeps X and Y on the bucket");
      delete_route(vrf, key_at(5, 40, 52'(rand64())), 5);
      expect_status(ST_SHARED, 0, 0, "last route of the merged bucket");
      expect_bucket(shared, 0, "SHARED names the merged bucket");
      expect_slots(4, "SHARED with the route in the bucket, and A freed");
      intent(model.last_released_above == 1 && model.free_list[0] == root_bucket, "A freed by the clean");
      for (int bit_index = 0; bit_index < 64; bit_index += 3) look(vrf, key_at(bit_index, 7, 52'(rand64())));
      settle();

      // release through the other row
      other = model.bucket_of(vrf, key_at(4, 0, 0)) == shared ? 4 : 5;
      delete_route(vrf, key_at(other, 1, 52'(rand64())), 64);
      expect_status(ST_OK, 0, 0, "release through the other row");
      expect_slots(1, "release without the route, no bucket above");
      intent(model.free_list[0] == shared && model.free_list[1] == root_bucket, "both buckets free");
      look(vrf, key_at(4, 7, 52'(rand64())));
      look(vrf, key_at(5, 7, 52'(rand64())));
      settle();

      // the next first routes take them
      insert(fresh_vrf, fresh_key(9, 9), 24, 2703);
      expect_bucket(shared, 1, "first route takes the merged bucket");
      insert(fresh_vrf + 1, fresh_key(9, 9), 24, 2704);
      expect_bucket(root_bucket, 1, "next first route takes A");
    endtask

    task run_models();
      bit [127:0] nothing [$];
      background = 25;
      note("model findings from a fresh reset");
      settle();
      reset_now(8, lookup_packet(0, rand64(), next_tag()), lookup_packet(1, rand64(), next_tag()), nothing);

      note("M3: a delete that empties the buckets above");
      freed_chain(103, 50, 90);
      note("M3: one VRF filled, split and emptied, no siblings");
      returned_buckets(101, 20, 40, 1'b0, 250);
      note("M3: the same with siblings, which merge");
      returned_buckets(102, 30, 60, 1'b1, 160);

      note("M1: stale copy after a split of a shared bucket");
      stale_copy(100, 10);

      note("M2: the merge read takes the partner's own bucket, not its child's");
      partner_child(104, 70, 110);

      note("M3, case two: a bucket that NODE_COPY shares, emptied and released");
      copied_release(105, 106, 80, 90);
      note("M3, case two: a merged bucket, emptied and released");
      merged_release(107, 108, 100);
      note("M3, case three: a covering copy above two rows that share a bucket");
      covered_release(109, 110, 112);

      note("M3: a chained release beside every other level-three row, from a fresh reset");
      settle();
      reset_now(4, lookup_packet(0, rand64(), next_tag()), lookup_packet(1, rand64(), next_tag()), nothing);
      chain_rows(111, 112);
    endtask

    // Look up one key through each level-three row of VRF u below W.
    task look_rows(bit [7:0] vrf, int last_row);
      for (int row = 0; row < last_row; row++) look(vrf, key_at(row / 64, row % 64, 52'(rand64())));
      settle();
    endtask

    // Every level-three row but W (row 511) hangs from VRF u and shares one bucket S that holds a /0
    // route. In VRF c, W at slices (0, 1) under A gets a bucket, and a /0 route sits in it and in the
    // buckets of A and the root. Its DELETE through W frees all three, and every row of u must still
    // read S. The chain's read of the root bucket passes the level-three stage with nothing to write
    // there, on a row formed from a level-two row that was not read, so any row of the table can be
    // the one a fault there would hit.
    task chain_rows(bit [7:0] vrf_u, bit [7:0] vrf_c);
      localparam int W_ROW = 511;
      localparam int A_ROW = 8;
      bit [63:0] beside [$];
      bit [63:0] beside_a [$];
      bit [63:0] keys_w [$];
      bit [63:0] key;
      int bucket_s;

      // VRF u: level-two rows 0 to 7, each over 64 level-three rows
      put(write_packet(0, vrf_u, 1'b1, 64'hff, 0));
      for (int row = 0; row < 8; row++) put(write_packet(1, row, 1'b1, row == 7 ? ~bit64(63) : ~64'd0, 64 * row));
      quiet();

      // give row 0 a bucket S by a split at level-two row 0, then at row 0
      fill(vrf_u, 0, 0, 10);
      filled.delete();
      fill_root(vrf_u, 8, 63, PREFIXES - 10);
      beside = filled;
      insert(vrf_u, fresh_key(0, 0), 24, 2320);
      expect_split(1, "level-two row 0 gets a bucket");
      filled.delete();
      fill(vrf_u, 0, 1, PREFIXES - 11);
      beside_a = filled;
      insert(vrf_u, fresh_key(0, 0), 24, 2321);
      expect_split(2, "row 0 gets S");
      bucket_s = int'(last_expected[41:34]);

      // leave S alone with a /0 route, then share it with every row of u
      foreach (beside_a[i]) delete_route(vrf_u, beside_a[i], 24);
      foreach (beside[i]) delete_route(vrf_u, beside[i], 24);
      intent(model.free_count() == BUCKETS - 1, "S is the only bucket");
      insert(vrf_u, key_at(0, 0, 52'(rand64())), 0, 2322);
      expect_bucket(bucket_s, 13, "/0 in S");
      for (int row = 1; row < W_ROW; row++) put(copy_packet(2, 0, row));
      quiet();
      intent(model.node_count[bucket_s] == W_ROW, "every row of u shares S");
      look_rows(vrf_u, W_ROW);

      // VRF c: the /0 route in the root bucket, A's and W's
      put(write_packet(1, A_ROW, 1'b1, bit64(1), W_ROW));
      put(write_packet(0, vrf_c, 1'b1, bit64(0), A_ROW));
      quiet();
      insert(vrf_c, 64'd0, 0, 2323);
      filled.delete();
      fill(vrf_c, 0, 1, 8);
      keys_w = filled;
      filled.delete();
      fill_root(vrf_c, 1, 63, PREFIXES - 9);
      beside = filled;
      key = fresh_key(0, 1);
      insert(vrf_c, key, 24, 2324);
      expect_split(1, "A gets a bucket");
      keys_w.push_back(key);
      filled.delete();
      fill(vrf_c, 0, -1, 3);
      beside_a = filled;
      filled.delete();
      fill(vrf_c, 0, 1, PREFIXES - 13);
      foreach (filled[i]) keys_w.push_back(filled[i]);
      key = fresh_key(0, 1);
      insert(vrf_c, key, 24, 2325);
      expect_split(2, "W gets a bucket");
      keys_w.push_back(key);

      // leave only the /0 copies, then delete it through W
      foreach (keys_w[i]) delete_route(vrf_c, keys_w[i], 24);
      foreach (beside_a[i]) delete_route(vrf_c, beside_a[i], 24);
      foreach (beside[i]) delete_route(vrf_c, beside[i], 24);
      intent(model.free_count() == BUCKETS - 4, "W, A and the root bucket of c hold only the /0 route");
      delete_route(vrf_c, key_at(0, 1, 52'(rand64())), 0);
      intent(model.last_freed && model.last_released_above == 2 && model.free_count() == BUCKETS - 1,
             "delete frees the buckets of W, A and the root");
      expect_slots(5, "delete that frees three buckets");
      intent(model.node_count[bucket_s] == W_ROW, "every row of u still shares S");
      look_rows(vrf_u, W_ROW);
      look_around(vrf_c, keys_w);
    endtask

    // Longest-match sweep

    // A route of length L above 0 has the value 1 << (64 - L), so of the ladder only it and the
    // route of length 0 match a key with L - 1 leading zeros and then a one. The key 0 matches the
    // route of length 0 alone.
    function automatic bit [63:0] ladder_value(int length);
      return length == 0 ? 64'd0 : 64'd1 << (64 - length);
    endfunction

    function automatic bit [63:0] ladder_key(int length);
      return length == 0 ? 64'd0 : ladder_value(length) | (rand64() & ~prefix_mask(length));
    endfunction

    // Over the rounds each entry of the bucket holds the unique longest match of every length, and
    // the route that frees the bucket sits at every entry.
    task sweep_longest(bit [7:0] first_vrf);
      int freed = -1;
      for (int round = 0; round < 65; round++) begin
        bit [7:0] vrf = first_vrf + 8'(round % 2);
        int last = round % PREFIXES;
        int bucket;

        // fill every entry
        for (int i = 0; i < PREFIXES; i++) begin
          int length = (round + i) % 65;
          put(insert_packet(vrf, ladder_value(length), length, (round * PREFIXES + i) % 16384));
        end
        quiet();
        bucket = model.bucket_of(vrf, 64'd0);
        intent(freed < 0 || bucket == freed,
               $sformatf("round %0d takes bucket %0d, freed %0d", round, bucket, freed));
        for (int i = 0; i < PREFIXES; i++)
          intent(int'(model.buckets[bucket][i].length) == (round + i) % 65,
                 $sformatf("round %0d entry %0d", round, i));

        // look up every route
        for (int i = 0; i < PREFIXES; i++) look(vrf, ladder_key((round + i) % 65));
        look(vrf, 64'd0);
        look(vrf, ladder_key((round + PREFIXES) % 65));

        // empty the bucket
        for (int i = 1; i <= PREFIXES; i++) begin
          int entry = (last + i) % PREFIXES;
          int length = (round + entry) % 65;
          put(delete_packet(vrf, ladder_value(length), length));
        end
        quiet();
        intent(model.last_freed && model.free_list[0] == bucket,
               $sformatf("round %0d frees bucket %0d", round, bucket));
        freed = bucket;
        if (round % 13 == 12) note($sformatf("%0d ladder rounds done", round + 1));
      end
      settle();
    endtask

    task run_sweep();
      background = 10;
      note("longest match at every entry and length");
      sweep_longest(60);
    endtask

    // Merge rounds

    // Shared leading bits
    function automatic int common_bits(bit [5:0] first, bit [5:0] second);
      int count = 0;
      for (int i = 5; i >= 0 && first[i] == second[i]; i--) count++;
      return count;
    endfunction

    // Next untaken entry from start
    function automatic int next_entry(ref bit [PREFIXES-1:0] taken, input int start);
      for (int i = 0; i < PREFIXES; i++) begin
        int entry = (start + i) % PREFIXES;
        if (!taken[entry]) begin
          taken[entry] = 1'b1;
          return entry;
        end
      end
      return -1;
    endfunction

    // The partner's and the owner's buckets come from splits of a full root bucket, so their routes
    // keep the entry numbers that the root fill chose.
    task merge_round(int round, bit [7:0] vrf, int level2_base, int partner_bit, bit partner_above);
      int        distance = partner_above && partner_bit < 2 ? 1 : 1 + round % 2;
      int        owner_bit = partner_above ? partner_bit - distance : partner_bit + distance;
      int        other_bit = -1;
      bit [63:0] bitmap;
      int        gain = 1 + (round * 3) % 7;
      bit        has_cover = round % 4 != 1 && gain < 7;
      int        kept = 1 + (round * 5) % 7;
      int        owned = kept - int'(has_cover);
      int        cover_length;
      int        cover_entry = -1;
      int        partner_new_entry = -1;
      bit [PREFIXES-1:0] taken = '0;
      bit [PREFIXES-1:0] partner_entries = '0;
      bit [PREFIXES-1:0] owner_entries = '0;
      bit [63:0] keys [$];
      bit [63:0] partner_keys [$];
      bit [63:0] values [PREFIXES];
      int        lengths [PREFIXES];
      bit [63:0] owner_new;
      bit [63:0] partner_new;
      int        root_bucket;
      int        owner_bucket;
      int        partner_bucket;
      int        free_before = model.free_count();
      int        hop_base = 3000 + round * (PREFIXES + 10);

      // write the root with the owner, partner and farther neighbor
      if (round % 3 != 0) other_bit = partner_above ? owner_bit - distance - 1 - round % 2 :
                                                      owner_bit + distance + 1 + round % 2;
      if (other_bit > 63) other_bit = -1;
      bitmap = bit64(owner_bit) | bit64(partner_bit) | (other_bit >= 0 ? bit64(other_bit) : 64'd0);
      put(write_packet(0, vrf, 1'b1, bitmap, level2_base));
      for (int row = 0; row < $countones(bitmap); row++)
        put(write_packet(1, level2_base + row, 1'b1, 64'd0, 0));
      quiet();

      // choose the entry number of each route
      if (has_cover) begin
        cover_entry = (round * 11 + 3) % PREFIXES;
        taken[cover_entry] = 1'b1;
      end
      for (int i = 0; i < gain - 1; i++) begin
        int entry = next_entry(taken, (round * 7) % PREFIXES);
        partner_entries[entry] = 1'b1;
      end
      for (int i = 0; i < PREFIXES && partner_new_entry < 0; i++) begin
        int entry = partner_bit % 2 == 1 ? PREFIXES - 1 - i : i;
        if (!taken[entry]) partner_new_entry = entry;
      end
      taken[partner_new_entry] = 1'b1;
      for (int i = 0; i < owned; i++) begin
        int entry = next_entry(taken, (round * 7 + 13) % PREFIXES);
        owner_entries[entry] = 1'b1;
      end
      cover_length = common_bits(6'(owner_bit), 6'(partner_bit)) - round % 2;
      if (cover_length < 0) cover_length = 0;

      // fill the root bucket in entry order
      for (int entry = 0; entry < PREFIXES; entry++) begin
        bit [63:0] key;
        int length = 24;
        if (entry == cover_entry) begin
          key = key_at(owner_bit, $urandom_range(63), 52'(rand64()));
          length = cover_length;
        end else if (partner_entries[entry]) begin
          key = fresh_key(partner_bit, $urandom_range(63));
          partner_keys.push_back(key);
        end else if (owner_entries[entry]) begin
          key = fresh_key(owner_bit, $urandom_range(63));
        end else begin
          key = fresh_key(free_first(vrf, 0, 63), $urandom_range(63));
        end
        values[entry] = key & prefix_mask(length);
        lengths[entry] = length;
        keys.push_back(key);
        put(insert_packet(vrf, key, length, hop_base + entry));
      end
      quiet();
      root_bucket = model.bucket_of(vrf, keys[0]);
      for (int entry = 0; entry < PREFIXES; entry++)
        intent(model.buckets[root_bucket][entry].value == values[entry] &&
               int'(model.buckets[root_bucket][entry].length) == lengths[entry],
               $sformatf("round %0d: root entry %0d", round, entry));

      // split at the partner, refill, and split at the owner
      partner_new = fresh_key(partner_bit, $urandom_range(63));
      partner_keys.push_back(partner_new);
      insert(vrf, partner_new, 24, hop_base + PREFIXES);
      expect_split(1, $sformatf("round %0d: partner gets a bucket", round));
      partner_bucket = int'(last_expected[41:34]);
      intent(model.occupancy(partner_bucket) == gain + int'(has_cover) &&
             model.holds(partner_bucket, partner_new & prefix_mask(24), 24) &&
             model.buckets[partner_bucket][partner_new_entry].value == (partner_new & prefix_mask(24)),
             $sformatf("round %0d: partner's bucket", round));
      filled.delete();
      fill_root(vrf, 0, 63, gain - 1);
      foreach (filled[i]) keys.push_back(filled[i]);
      owner_new = fresh_key(owner_bit, $urandom_range(63));
      insert(vrf, owner_new, 24, hop_base + PREFIXES + 1);
      expect_split(1, $sformatf("round %0d: owner gets a bucket", round));
      owner_bucket = int'(last_expected[41:34]);
      intent(model.occupancy(owner_bucket) == kept + 1, $sformatf("round %0d: owner's bucket", round));

      // delete in the owner's bucket and expect a merge
      delete_route(vrf, owner_new, 24);
      expect_merge_tried(1'b1, $sformatf("round %0d: owner merges with the partner", round));
      expect_bucket(owner_bucket, kept + gain, $sformatf("round %0d: merge", round));
      intent(model.node_count[owner_bucket] == 2 && model.free_list[0] == partner_bucket,
             $sformatf("round %0d: partner's bucket freed", round));

      // look up every key
      keys.push_back(owner_new);
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (bitmap[bit_index]) keys.push_back(key_at(bit_index, $urandom_range(63), 52'(rand64())));
      look_around(vrf, keys);
      foreach (partner_keys[i]) look(vrf, partner_keys[i]);

      // release the VRF
      put(write_packet(0, vrf, 1'b1, 64'd0, 0));
      for (int row = 0; row < $countones(bitmap); row++)
        put(write_packet(1, level2_base + row, 1'b1, 64'd0, 0));
      quiet();
      intent(model.free_count() == free_before, $sformatf("round %0d: every bucket back", round));
      foreach (partner_keys[i]) look(vrf, partner_keys[i]);
      settle();
    endtask

    // R3: the partner's bucket is small and apart from the owner's, but a NODE_COPY shares it with a
    // spare row, so no merge runs. Owner X sits at root bit 4 and partner Y at bit 5.
    task shared_partner(bit [7:0] vrf, int level2_base);
      bit [63:0] keys [$];
      bit [63:0] key;
      int owner_bucket;
      int partner_bucket;

      put(write_packet(0, vrf, 1'b1, bit64(4) | bit64(5), level2_base));
      for (int row = level2_base; row < level2_base + 3; row++) put(write_packet(1, row, 1'b1, 64'd0, 0));
      quiet();

      // fill the root bucket with X's routes at the bottom and Y's at the top, and split at Y
      filled.delete();
      fill(vrf, 4, -1, QUARTER);
      fill_root(vrf, 20, 63, PREFIXES - QUARTER - 3);
      fill(vrf, 5, -1, 3);
      key = fresh_key(5, $urandom_range(63));
      insert(vrf, key, 24, 2310);
      expect_split(1, "Y gets a bucket");
      partner_bucket = int'(last_expected[41:34]);
      filled.push_back(key);

      // refill the root bucket and split at X
      fill_root(vrf, 20, 63, 3);
      key = fresh_key(4, $urandom_range(63));
      insert(vrf, key, 24, 2311);
      expect_split(1, "X gets a bucket");
      owner_bucket = int'(last_expected[41:34]);
      keys = filled;

      // share Y's bucket with a spare row, then delete in X's down to a quarter
      node_copy(1, level2_base + 1, level2_base + 2);
      intent(model.node_count[partner_bucket] == 2 && model.occupancy(partner_bucket) <= QUARTER,
             "small partner bucket with two nodes");
      delete_route(vrf, key, 24);
      expect_merge_tried(1'b0, "partner bucket shared");
      expect_bucket(owner_bucket, QUARTER, "X keeps its bucket alone");
      look_around(vrf, keys);

      // release the spare row, after which the next delete merges
      node_write(1, level2_base + 2, 1'b1, 64'd0, 0);
      shrink(vrf, owner_bucket, QUARTER - 1, 1'b1);
      expect_merge_tried(1'b1, "partner bucket with one node again");
      look_around(vrf, keys);
    endtask

    // Owner with no sibling above it in the parent's bitmap, at level two (lower_bit < 0: no sibling
    // at all) or at level three with a lower sibling that has no bucket. The next row of the owner's
    // level belongs to another parent and holds a small bucket with one node and no entry in common
    // with the owner's, so only the partner search keeps the merge from taking it.
    task no_upper_sibling(int level, bit [7:0] vrf, bit [7:0] neighbour_vrf, int level2_row, int level3_row,
                          int lower_bit);
      bit [63:0] keys [$];
      bit [63:0] neighbour_keys [$];
      bit [63:0] lower = lower_bit >= 0 ? bit64(lower_bit) : 64'd0;
      bit [63:0] key;
      int row = level == 1 ? level2_row : level3_row;
      int first = level == 1 ? 50 : 2;
      int second = level == 1 ? -1 : 50;
      int neighbour_first = level == 1 ? 9 : 3;
      int neighbour_second = level == 1 ? -1 : 1;
      int neighbour_bucket;
      int bucket;
      bit clash = 1'b0;

      // build the owner's parent and the neighbour's, whose child sits at the next row
      if (level == 1) begin
        put(write_packet(0, vrf, 1'b1, bit64(50) | lower, row - (lower_bit >= 0)));
        put(write_packet(0, neighbour_vrf, 1'b1, bit64(neighbour_first), row + 1));
        for (int i = row - 1; i <= row + 1; i++) put(write_packet(1, i, 1'b1, 64'd0, 0));
      end else begin
        put(write_packet(0, vrf, 1'b1, bit64(first), level2_row));
        put(write_packet(1, level2_row, 1'b1, bit64(50) | lower, row - (lower_bit >= 0)));
        put(write_packet(0, neighbour_vrf, 1'b1, bit64(neighbour_first), level2_row + 1));
        put(write_packet(1, level2_row + 1, 1'b1, bit64(neighbour_second), row + 1));
        for (int i = row - 1; i <= row + 1; i++) put(write_packet(2, i, 1'b1, 64'd0, 0));
      end
      quiet();

      // give the neighbour four entries at the top of a bucket of its own
      filled.delete();
      if (level == 1) fill_root(neighbour_vrf, 20, 63, PREFIXES - 3);
      else fill(neighbour_vrf, neighbour_first, -1, PREFIXES - 3);
      fill(neighbour_vrf, neighbour_first, neighbour_second, 3);
      key = fresh_key(neighbour_first, neighbour_second >= 0 ? neighbour_second : $urandom_range(63));
      insert(neighbour_vrf, key, 24, 2300);
      expect_split(level, "neighbour gets a bucket");
      neighbour_bucket = int'(last_expected[41:34]);
      neighbour_keys = filled;
      neighbour_keys.push_back(key);

      // give the owner a quarter and one at the bottom of its bucket
      filled.delete();
      fill(vrf, first, level == 1 ? -1 : second, QUARTER);
      if (level == 1) fill_root(vrf, 20, 63, PREFIXES - QUARTER);
      else fill(vrf, first, -1, PREFIXES - QUARTER);
      key = fresh_key(first, level == 1 ? $urandom_range(63) : second);
      insert(vrf, key, 24, 2301);
      expect_split(level, "owner gets a bucket");
      bucket = int'(last_expected[41:34]);
      keys = filled;
      intent(model.bucket_of(neighbour_vrf, neighbour_keys[PREFIXES - 3]) == neighbour_bucket &&
             model.node_now(level, row + 1).bucket == 8'(neighbour_bucket) &&
             model.node_count[neighbour_bucket] == 1 && model.occupancy(neighbour_bucket) <= QUARTER,
             "small bucket with one node at the next row");
      for (int i = 0; i < PREFIXES; i++)
        if (occupied(model.buckets[bucket][i]) && occupied(model.buckets[neighbour_bucket][i])) clash = 1'b1;
      intent(!clash, "owner's and neighbour's entries apart");

      // delete down to a quarter and expect the merge tried without a partner
      delete_route(vrf, key, 24);
      expect_merge_tried(1'b0, "no sibling above the owner");
      expect_bucket(bucket, QUARTER, "owner keeps its bucket alone");
      intent(model.node_count[neighbour_bucket] == 1, "neighbour keeps its bucket");
      keys.push_back(key);
      look_around(vrf, keys);
      look_around(neighbour_vrf, neighbour_keys);

      // empty the owner's bucket, which frees it
      shrink(vrf, bucket, 0, 1'b1);
      intent(model.last_freed, "owner's bucket freed");
      look_around(vrf, keys);
      look_around(neighbour_vrf, neighbour_keys);
    endtask

    // The partner lies above the owner at every bit from 1 to 63, and below it in one round in six.
    task merge_rounds(int count, bit [7:0] first_vrf, int level2_base);
      int above = 0;
      for (int round = 0; round < count; round++) begin
        bit partner_above = round % 6 != 5;
        int partner_bit = partner_above ? 1 + above % 63 : (round * 13) % 56;
        if (partner_above) above++;
        merge_round(round, first_vrf + 8'(round), level2_base, partner_bit, partner_above);
        if (round % 15 == 14)
          note($sformatf("%0d merge rounds done, %0d buckets free", round + 1, model.free_count()));
      end
    endtask

    // Random traffic

    // Start the next seed of a run as a run of its own would start, so that its stimulus is the same.
    task restart(int value);
      background = 0;
      settle();
      seed = value;
      void'($urandom(seed));
      probes.delete();
      routes.delete();
      filled.delete();
      tag_counter = 16'h0100;
      unique_counter = 0;
      noise = 1'b0;
      note($sformatf("seed %0d", seed));

      // Drive the reset here rather than through apply_reset, whose write of rst_next Verilator did not
      // carry into cycle() when it was called from this task.
      rst_next = 1'b0;
      repeat (8) cycle();
      rst_next = 1'b1;
      while (phase != RUNNING) cycle();
    endtask

    task run_random();
      bit [127:0] nothing [$];
      noise = seed % 2 == 1;
      background = 10;
      note("random traffic");
      build_tries(0, 2, 6, 3, 0, 0, 1'b1);
      random_traffic(6000, 0, 2, 12, 36);
      note("reset");
      reset_now(4 + $urandom_range(4), lookup_packet(0, rand64(), next_tag()), lookup_packet(1, rand64(), next_tag()),
                nothing);
      build_tries(0, 2, 6, 3, 0, 0, 1'b1);
      note("random traffic after reset");
      random_traffic(6000, 0, 2, 12, 36);
    endtask

    // Churn

    // Build a trie in each churn VRF: four level-two rows per root, of which the last has no children
    // and the others three level-three rows each.
    task build_churn(int vrf_count, ref int middle_rows [$], ref int leaf_rows [$]);
      int leaf_next = 0;
      middle_rows.delete();
      leaf_rows.delete();
      for (int vrf = 0; vrf < vrf_count; vrf++) begin
        put(write_packet(0, vrf, 1'b1, random_bits(4), 4 * vrf, 4000 + vrf, vrf % 2 == 0));
        for (int i = 0; i < 4; i++) begin
          if (i < 3) begin
            put(write_packet(1, 4 * vrf + i, 1'b1, random_bits(3), leaf_next));
            for (int j = 0; j < 3; j++) begin
              put(write_packet(2, leaf_next, 1'b1, 64'd0, 0));
              leaf_rows.push_back(leaf_next);
              leaf_next++;
            end
          end else begin
            put(write_packet(1, 4 * vrf + i, 1'b1, 64'd0, 0));
            middle_rows.push_back(4 * vrf + i);
          end
        end
        drain();
      end
      quiet();
    endtask

    // A key that reaches a row of the churn tries, or 0 with found clear
    function automatic bit [71:0] churn_key(int vrf_count, int level, int row, output bit found);
      found = 1'b0;
      for (int vrf = 0; vrf < vrf_count; vrf++) begin
        node_t root = model.node_now(0, vrf);
        for (int first = 0; first < 64; first++)
          if (root.bitmap[first]) begin
            int middle_row = (int'(root.child_base) + count_below(root.bitmap, 6'(first))) % LEVEL2_ROWS;
            node_t middle = model.node_now(1, middle_row);
            if (level == 1 && middle_row == row) begin
              found = 1'b1;
              return {8'(vrf), key_at(first, free_second(8'(vrf), first), 52'(rand64()))};
            end
            if (level == 2)
              for (int second = 0; second < 64; second++)
                if (middle.bitmap[second] &&
                    (int'(middle.child_base) + count_below(middle.bitmap, 6'(second))) % LEVEL3_ROWS == row) begin
                  found = 1'b1;
                  return {8'(vrf), key_at(first, second, 52'(rand64()))};
                end
          end
      end
      return '0;
    endfunction

    // Share a bucket by NODE_COPY as the interface allows: the source has no children and a bucket,
    // and the target has no bucket. A target in the tries must read no route that lies under it or
    // covers it, and the source's bucket must hold no entry that matches the target's keys, so a
    // spare row is taken when either holds one. Every installed route that covers the target would
    // sit in the bucket that it reads, so none does, and the source's bucket holds all of them.
    // Returns the spare row taken as level times 1024 plus row, or -1.
    task churn_copy(int vrf_count, int middle_rows [$], int leaf_rows [$], int spare_middle, int spare_leaf,
                    output int spare);
      int level = $urandom_range(3) == 0 ? 1 : 2;
      int source = -1;
      int target;
      node_t node;
      spare = -1;
      drain();

      // pick a source with a bucket
      for (int tries = 0; tries < 16 && source < 0; tries++) begin
        int row = level == 1 ? middle_rows[$urandom_range(middle_rows.size() - 1)] :
                               leaf_rows[$urandom_range(leaf_rows.size() - 1)];
        node = model.node_now(level, row);
        if (node.bucket_valid) source = row;
      end
      if (source < 0) return;

      // pick a target without one
      target = level == 1 ? middle_rows[$urandom_range(middle_rows.size() - 1)] :
                            leaf_rows[$urandom_range(leaf_rows.size() - 1)];
      node = model.node_now(level, target);
      if (target == source || node.bucket_valid || $urandom_range(3) == 0) begin
        target = -1;
      end else begin
        bit found;
        bit [71:0] name = churn_key(vrf_count, level, target, found);
        int bucket = found ? model.bucket_of(name[71:64], name[63:0]) : -1;
        int from = int'(model.node_now(level, source).bucket);
        if (!found) target = -1;
        for (int i = 0; i < PREFIXES && target >= 0; i++) begin
          if (bucket >= 0 && (entry_under(model.buckets[bucket][i], name[63:0], level) ||
                              entry_covers(model.buckets[bucket][i], name[63:0], level))) target = -1;
          if (entry_under(model.buckets[from][i], name[63:0], level) ||
              entry_covers(model.buckets[from][i], name[63:0], level)) target = -1;
        end
      end
      if (target < 0) begin
        target = level == 1 ? spare_middle + $urandom_range(15) : spare_leaf + $urandom_range(31);
        node = model.node_now(level, target);
        if (node.bucket_valid) return;
        spare = level * 1024 + target;
      end
      put(copy_packet(level, source, target));
    endtask

    // Install or remove one route of the churn. Short routes go to every bucket that their keys read.
    task churn_route(bit [2:0] opcode, route_t route, output bit done);
      if (route.length < 12) begin
        route_everywhere(opcode, route.vrf, route.key, route.length, $urandom_range(16383), done);
        if (opcode == OP_INSERT && !done) route_everywhere(OP_DELETE, route.vrf, route.key, route.length, 0, done);
        return;
      end
      if (opcode == OP_INSERT) put(insert_packet(route.vrf, route.key, route.length, $urandom_range(16383)));
      else put(delete_packet(route.vrf, route.key, route.length));
      drain();
      done = last_expected[46:44] == ST_OK || last_expected[46:44] == ST_REPLACED;
    endtask

    // Count the free buckets through the ports. First routes in VRFs that the churn never touched each
    // take a bucket, then splits in a probe trie on level-two rows that it never used each take one,
    // up to the first NO_BUCKET. The probe root's bucket is filled with routes beside its 56 nodes, so
    // that a route under each node splits it at that node.
    task probe_free(int first_vrf, int level2_base, output int count);
      bit [63:0] bitmap = ~64'hff;
      bit ended = 1'b0;
      count = 0;
      background = 10;
      put(write_packet(0, first_vrf, 1'b1, bitmap, level2_base));
      for (int row = 0; row < 56; row++) put(write_packet(1, level2_base + row, 1'b1, 64'd0, 0));
      quiet();

      // first routes
      for (int vrf = first_vrf; vrf < 256 && !ended; vrf++) begin
        alone(insert_packet(8'(vrf), key_at(vrf == first_vrf ? 0 : 9, 9, 52'(vrf)), 24, vrf));
        if (last_seen[46:44] == ST_OK && !last_seen[43]) count++;
        else ended = 1'b1;
        if (vrf == first_vrf && !ended) begin
          filled.delete();
          fill_root(8'(vrf), 0, 7, PREFIXES - 1);
        end
      end

      // splits in the probe root's bucket
      for (int node_bit = 8; node_bit < 64 && !ended; node_bit++) begin
        alone(insert_packet(8'(first_vrf), fresh_key(node_bit, 0), 24, node_bit));
        if (last_seen[46:44] == ST_OK && last_seen[43]) count++;
        else ended = 1'b1;
      end
      if (!ended) fail($sformatf("the probe took %0d buckets and found no NO_BUCKET", count));
      else if (last_seen[46:44] != ST_NO_BUCKET)
        fail($sformatf("the probe stopped at %s", response_text(last_seen)));
    endtask

    task run_churn();
      int vrf_count = 32;
      int spare_middle = 160;
      int spare_leaf = 448;
      int waves [4] = '{16 * PREFIXES, 4 * PREFIXES, 16 * PREFIXES, 0};
      int middle_rows [$];
      int leaf_rows [$];
      int spare [$];
      route_t own [$];
      bit installed [bit [78:0]];
      int splits_before;
      int merges_before;
      int shared_seen = 0;
      int sent;
      int free_ports;

      // Continue after failures, so that the count of free buckets is always printed.
      if (fail_limit < 1000000) fail_limit = 1000000;
      background = 20;

      note($sformatf("tries in VRFs 0 to %0d", vrf_count - 1));
      build_churn(vrf_count, middle_rows, leaf_rows);

      // waves of inserts and deletes towards each route count
      splits_before = splits;
      merges_before = merges;
      foreach (waves[wave]) begin
        int steps = 0;
        while ((wave % 2 == 0 ? own.size() < waves[wave] : own.size() > waves[wave]) && steps < 200 * PREFIXES) begin
          int choice = $urandom_range(99);
          bit grow = wave % 2 == 0;
          route_t route;
          bit done;
          steps++;
          if (wave < 3 && choice < 3) begin
            int taken;
            churn_copy(vrf_count, middle_rows, leaf_rows, spare_middle, spare_leaf, taken);
            if (taken >= 0) spare.push_back(taken);
          end else if (wave < 3 && choice < 5) begin
            bit [7:0] vrf = 8'($urandom_range(vrf_count - 1));
            bit [63:0] key = trie_key(vrf, $urandom_range(2));
            int length = $urandom_range(64);

            // Delete only routes that are not installed, since an installed route goes from every
            // bucket at once.
            if (!installed.exists({vrf, key & prefix_mask(length), 7'(length)})) put(delete_packet(vrf, key, length));
          end else if (own.size() > 0 && (wave == 3 || choice < (grow ? 30 : 75))) begin
            int index = $urandom_range(own.size() - 1);
            route = own[index];
            own.delete(index);
            installed.delete({route.vrf, route.key & prefix_mask(route.length), 7'(route.length)});
            churn_route(OP_DELETE, route, done);
          end else if (wave < 3) begin
            int kind = $urandom_range(99) < 55 ? 0 : $urandom_range(2, 1);
            int pick = $urandom_range(99);
            route.vrf = 8'($urandom_range(3) == 0 ? $urandom_range(vrf_count - 1) : $urandom_range(7));
            route.key = trie_key(route.vrf, kind);
            if (pick < 6) route.length = $urandom_range(kind == 0 ? 11 : 5, kind == 2 ? 0 : 1);
            else if (pick < 12) route.length = $urandom_range(64, 33);
            else route.length = $urandom_range(32, kind == 2 ? 6 : 12);
            remember(route.vrf, route.key);
            churn_route(OP_INSERT, route, done);
            if (done && !installed.exists({route.vrf, route.key & prefix_mask(route.length), 7'(route.length)})) begin
              installed[{route.vrf, route.key & prefix_mask(route.length), 7'(route.length)}] = 1'b1;
              own.push_back(route);
            end
          end
          if (last_expected[46:44] == ST_SHARED) shared_seen++;

          // look up a route of the churn, or a key of its tries
          if (own.size() > 0 && $urandom_range(2) == 0) begin
            route = own[$urandom_range(own.size() - 1)];
            look(route.vrf, (route.key & prefix_mask(route.length)) | (rand64() & ~prefix_mask(route.length)));
          end else if ($urandom_range(5) == 0) begin
            bit [7:0] vrf = 8'($urandom_range(vrf_count - 1));
            look(vrf, trie_key(vrf, $urandom_range(2)));
          end
          if (offers.size() > 6) drain();
        end
        quiet();
        note($sformatf("wave %0d: %0d routes, %0d buckets free, %0d splits and %0d merges so far, %0d SHARED",
                       wave, own.size(), model.free_count(), splits - splits_before, merges - merges_before,
                       shared_seen));
      end
      intent(splits - splits_before > 0 && merges - merges_before > 0 && shared_seen > 0,
             "splits, merges and SHARED deletes ran");

      // release what other rows still point at
      release_buckets(0, vrf_count, spare, sent);
      note($sformatf("%0d releases after every route was deleted, %0d buckets free in the model", sent,
                     model.free_count()));
      intent(model.free_count() == BUCKETS, "every bucket released");
      for (int i = 0; i < 64; i++) begin
        bit [7:0] vrf = 8'($urandom_range(vrf_count - 1));
        look(vrf, trie_key(vrf, $urandom_range(2)));
      end
      settle();

      // count the free buckets at the ports
      probe_free(vrf_count, 192, free_ports);
      $display("lpm_tb: churn: %0d of %0d buckets free after every route was deleted", free_ports, BUCKETS);
      if (free_ports != BUCKETS) fail($sformatf("%0d buckets leaked", BUCKETS - free_ports));
    endtask

  endclass

  bench_runs runs = new();

  // Scan mode

  // With clk held high, only scan_clk can reset the block. No falling edge of clk comes to copy the
  // inputs, so this module task drives the ports itself.
  task automatic scan_reset(int edges);
    clock_held = 1'b1;
    @(posedge clk);
    #(period_ns);
    if (req_ready !== 1'b1) fail($sformatf("req_ready is %b before scan mode", req_ready));
    enter_reset();
    rst_next = 1'b0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    port_rst_n = 1'b0;
    port_req_valid = 1'b0;
    scan_mode = 1'b1;
    for (int i = 1; i <= edges; i++) begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0)
        fail($sformatf("scan_clk edge %0d with rst_n low and clk held high: req_ready %b rsp_valid %b", i,
                       req_ready, rsp_valid));
    end
    note($sformatf("%0d scan_clk edges reset the block", edges));
    #(SCAN_PERIOD_NS / 2.0) scan_mode = 1'b0;
    clock_held = 1'b0;
  endtask

  task automatic run_scan();
    background = 0;
    runs.settle();
    note("scan mode with clk held high");
    scan_reset(6);
    note("reset after scan mode");
    runs.apply_reset(8);
    runs.run_after_scan();
  endtask

  // Main

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("seeds=%d", seeds)) ;
    if ($value$plusargs("fail_limit=%d", fail_limit)) ;
    if ($value$plusargs("edge_limit=%d", edge_limit)) ;
    if ($value$plusargs("trace_from=%d", trace_from)) ;
    if ($value$plusargs("trace_to=%d", trace_to)) ;
    if ($value$plusargs("status_bound=%d", status_bound)) ;
    void'($urandom(seed));
    note($sformatf("seed %0d, clock %0.3f ns", seed, period_ns));

    runs.apply_reset(8);
    note("reset done");

    case (test_name)
      "workload": runs.run_workload();
      "inserts": runs.run_inserts();
      "splits": runs.run_splits();
      "merges": runs.run_merges();
      "nodes": runs.run_nodes();
      "race": runs.run_race();
      "bad": runs.run_bad();
      "status_bound": runs.run_status_bound();
      "reset": begin
        runs.run_reset();
        run_scan();
      end
      "review": begin
        runs.run_review();
        runs.run_models();
      end
      "random":
        for (int round = 0; round < seeds; round++) begin
          if (round > 0) runs.restart(seed + 1);
          runs.run_random();
        end
      "sweep": runs.run_sweep();
      "churn": runs.run_churn();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    background = 0;
    runs.settle();
    runs.idle(LATENCY + 4);
    note($sformatf("%0d lookups and %0d statuses checked, %0d slot counts, %0d resets", lookups_checked,
                   statuses_checked, isolated_checked, resets_done));
    note($sformatf("%0d lookups saw tables without an update still in flight", older_views));
    note($sformatf("longest time from a configuration packet's transfer to its status: %0d cycles, bound %0d",
                   status_latency_max, status_bound));
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (splits > 0 || merges > 0) begin
      $display("FIGURE splits %0d", splits);
      $display("FIGURE merges %0d", merges);
    end
    if (split_merge_slots > 0) $display("FIGURE split_merge_slots %0d", split_merge_slots);
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("lpm_tb: %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
