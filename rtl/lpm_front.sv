// Request front end

module lpm_front
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // Request port
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [127:0]           req_data,

  // Engine and initialization
  input  logic                   init_active,
  input  logic                   engine_idle,
  input  logic                   bubble_request,
  input  logic                   bubble_last,
  input  logic [7:0]             bubble_root,
  input  logic [63:0]            bubble_key,
  input  logic                   queue_pop,
  output logic                   queue_empty,
  output logic [PACKET_BITS-1:0] queue_head,
  output logic                   own_walk,
  output logic [PACKET_BITS-1:0] in_packet,

  // In stage
  output logic                   in_lookup,
  output logic                   in_engine,
  output logic                   in_bubble,
  output logic                   in_last,
  output logic [7:0]             in_root,
  output logic [63:0]            in_key,
  output logic [15:0]            in_tag
);

  logic transfer;
  logic bubble_pending;
  logic in_valid;
  logic packet_load;
  logic packet_clk;
  logic [PACKET_BITS-1:0] bubble_packet;
  logic [PACKET_BITS-1:0] request_packet;
  logic [PACKET_BITS-1:0] next_packet;
  logic [2:0] opcode;
  logic [1:0] level;
  logic config_packet;
  logic node_root;
  logic push;
  logic [2:0] queue_count;
  logic [2:0] count_next;
  logic incoming;
  logic room;
  logic [24:16] unused_request_bits;

  assign transfer = req_valid && req_ready;

  // Hold the bubble slot one cycle behind the request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bubble_pending <= 1'b0;
    end else begin
      bubble_pending <= bubble_request;
    end
  end

  // Load the in stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_bubble <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= transfer;
      in_bubble <= bubble_pending;
      in_last <= bubble_pending && bubble_last;
    end
  end

  assign bubble_packet = {OP_LOOKUP, bubble_root, bubble_key, 28'd0, 16'd0};
  assign request_packet = {req_data[127:25], req_data[15:0]};
  assign unused_request_bits = req_data[24:16];
  assign next_packet = bubble_pending ? bubble_packet : request_packet;
  assign packet_load = transfer || bubble_pending;

  lpm_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    in_packet <= next_packet;
  end

  // Decode the in stage
  assign opcode = in_packet[OPCODE_HI-HELD_SHIFT:OPCODE_LO-HELD_SHIFT];
  assign level = in_packet[LEVEL_HI-HELD_SHIFT:LEVEL_LO-HELD_SHIFT];
  assign config_packet = in_valid && (opcode != OP_LOOKUP);
  assign own_walk = config_packet && engine_idle && queue_empty;
  assign push = config_packet && !own_walk;
  assign node_root = (opcode == OP_NODE_WRITE || opcode == OP_NODE_COPY) && (level == 2'd0);

  assign in_lookup = in_valid && (opcode == OP_LOOKUP);
  assign in_engine = in_bubble || own_walk;
  assign in_root = (in_valid && node_root) ? in_packet[ROW_LO-HELD_SHIFT+7:ROW_LO-HELD_SHIFT] : in_packet[VRF_HI-HELD_SHIFT:VRF_LO-HELD_SHIFT];
  assign in_key = in_packet[KEY_HI-HELD_SHIFT:KEY_LO-HELD_SHIFT];
  assign in_tag = in_packet[TAG_HI:TAG_LO];

  // Queue packets that find the engine busy
  lpm_config_queue u_queue (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_packet (in_packet),
    .pop         (queue_pop),
    .empty       (queue_empty),
    .count       (queue_count),
    .head_packet (queue_head)
  );

  // Drop ready while a bubble goes in or the queue could overflow
  always_comb begin
    count_next = queue_count;
    if (push && !queue_pop) begin
      count_next = queue_count + 3'd1;
    end else if (queue_pop && !push) begin
      count_next = queue_count - 3'd1;
    end
  end

  assign incoming = transfer && (req_data[OPCODE_HI:OPCODE_LO] != OP_LOOKUP);
  assign room = (count_next + {2'd0, incoming}) <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !init_active && !bubble_request && room;
    end
  end

endmodule
