// Trie walk stages

module lpm_trie
  import lpm_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,

  // Initialization
  input  logic                init_active,
  input  logic [7:0]          init_row,

  // In stage
  input  logic                in_lookup,
  input  logic                in_engine,
  input  logic                in_bubble,
  input  logic                in_last,
  input  logic [7:0]          in_root,
  input  logic [63:0]         in_key,
  input  logic [15:0]         in_tag,

  // Engine slot commands
  input  logic                root_write,
  input  logic [1:0]          l2_mode,
  input  logic                l2_write,
  input  logic [7:0]          l2_row,
  input  logic [1:0]          l3_mode,
  input  logic                l3_write,
  input  logic [8:0]          l3_row,
  input  logic [1:0]          bucket_mode,
  input  logic [2:0]          bucket_levels,
  input  logic                bucket_write,
  input  logic [7:0]          bucket_row,
  input  logic [NODE_USED-1:0] node_data,

  // Rows read for the engine
  output logic                root_engine,
  output logic [NODE_USED-1:0] root_data,
  output logic                l2_engine,
  output logic                l2_exists,
  output logic [7:0]          l2_address,
  output logic [81:0]         l2_data,
  output logic                l3_engine,
  output logic                l3_exists,
  output logic [8:0]          l3_address,
  output logic [17:0]         l3_fields,

  // Bucket macros, sampled at the bucket edge
  output logic                bucket_enable,
  output logic                bucket_we,
  output logic [7:0]          bucket_address,

  // Bucket stage
  output logic                bucket_lookup,
  output logic                bucket_engine,
  output logic                bucket_last,
  output logic                bucket_read,
  output logic [7:0]          bucket_pointer,
  output logic [1:0]          bucket_depth,
  output logic [63:0]         bucket_key,
  output logic [15:0]         bucket_tag,
  output logic [14:0]         bucket_default
);

  // Pad the buffer row to the macro width
  logic [NODE_BITS-1:0] write_row;
  assign write_row = {{(NODE_BITS - NODE_USED){1'b0}}, node_data};

  // Root stage
  logic root_lookup;
  logic root_last;
  logic [63:0] root_key;
  logic [15:0] root_tag;
  logic root_clk;
  logic in_active;
  logic root_ce;
  logic root_we;
  logic [7:0] root_addr;
  logic [NODE_BITS-1:0] root_rd;

  assign in_active = in_lookup || in_engine;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      root_lookup <= 1'b0;
      root_engine <= 1'b0;
      root_last <= 1'b0;
    end else begin
      root_lookup <= in_lookup;
      root_engine <= in_engine;
      root_last <= in_last;
    end
  end

  lpm_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (in_active),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_key <= in_key;
    root_tag <= in_tag;
  end

  // Read the root row of the VRF, or write it for initialization or a bubble
  assign root_we = init_active || (in_bubble && root_write);
  assign root_ce = init_active || in_active;
  assign root_addr = init_active ? init_row : in_root;

  lpm_node_ram u_root_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (root_ce),
    .we        (root_we),
    .addr      (root_addr),
    .wdata     (write_row),
    .rdata     (root_rd)
  );

  assign root_data = root_rd[NODE_USED-1:0];

  // Registered root row
  logic root_q_lookup;
  logic root_q_engine;
  logic root_q_last;
  logic [63:0] root_q_key;
  logic [15:0] root_q_tag;
  logic [7:0] root_q_base;
  logic [7:0] root_q_pointer;
  logic root_q_valid;
  logic [14:0] root_q_default;
  logic [7:0][3:0] root_q_count;
  logic root_q_bit;
  logic root_q_clk;
  logic root_active;
  logic [7:0][3:0] root_count;
  logic [63:0] root_bitmap;

  assign root_active = root_lookup || root_engine;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      root_q_lookup <= 1'b0;
      root_q_engine <= 1'b0;
      root_q_last <= 1'b0;
    end else begin
      root_q_lookup <= root_lookup;
      root_q_engine <= root_engine;
      root_q_last <= root_last;
    end
  end

  assign root_bitmap = root_rd[NODE_BITMAP_HI:NODE_BITMAP_LO];

  // Count the bitmap below the depth-one slice, byte by byte
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_root_count
    lpm_byte_count #(
      .BYTE (byte_index)
    ) u_count (
      .bits  (root_bitmap[byte_index*8 +: 8]),
      .slice (root_key[63:58]),
      .count (root_count[byte_index])
    );
  end

  lpm_clock_gate u_gate_root_q (
    .clk         (clk),
    .enable      (root_active),
    .test_enable (scan_en),
    .gated_clk   (root_q_clk)
  );

  always_ff @(posedge root_q_clk) begin
    root_q_key <= root_key;
    root_q_tag <= root_tag;
    root_q_base <= root_rd[NODE_BASE_LO+7:NODE_BASE_LO];
    root_q_pointer <= root_rd[NODE_POINTER_HI:NODE_POINTER_LO];
    root_q_valid <= root_rd[NODE_POINTER_VALID];
    root_q_default <= {root_rd[NODE_DEFAULT_VALID], root_rd[NODE_DEFAULT_HOP_HI:NODE_DEFAULT_HOP_LO]};
    root_q_count <= root_count;
    root_q_bit <= root_bitmap[root_key[63:58]];
  end

  // Level-two stage
  logic l2_lookup;
  logic l2_last;
  logic [63:0] l2_key;
  logic [15:0] l2_tag;
  logic [7:0] l2_root_pointer;
  logic l2_root_valid;
  logic [14:0] l2_default;
  logic l2_clk;
  logic root_q_active;
  logic [1:0] l2_slot_mode;
  logic l2_node;
  logic [6:0] l2_count_total;
  logic [7:0] l2_sum;
  logic [7:0] l2_addr;
  logic l2_ce;
  logic l2_we;
  logic [NODE_BITS-1:0] l2_rd;

  assign root_q_active = root_q_lookup || root_q_engine;
  assign l2_slot_mode = root_q_engine ? l2_mode : MODE_NATURAL;

  // Find the depth-one node
  always_comb begin
    case (l2_slot_mode)
      MODE_NATURAL: l2_node = root_q_bit;
      MODE_OVERRIDE: l2_node = 1'b1;
      default: l2_node = 1'b0;
    endcase
  end

  // Add the eight byte counts to the child base
  always_comb begin
    l2_count_total = 7'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      l2_count_total = l2_count_total + {3'd0, root_q_count[byte_index]};
    end
  end

  assign l2_sum = root_q_base + {1'b0, l2_count_total};

  assign l2_addr = init_active ? init_row : ((l2_slot_mode == MODE_OVERRIDE) ? l2_row : l2_sum);
  assign l2_we = init_active || (root_q_engine && l2_write);
  assign l2_ce = init_active || (root_q_active && l2_node);

  lpm_node_ram u_l2_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (l2_ce),
    .we        (l2_we),
    .addr      (l2_addr),
    .wdata     (write_row),
    .rdata     (l2_rd)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      l2_lookup <= 1'b0;
      l2_engine <= 1'b0;
      l2_last <= 1'b0;
    end else begin
      l2_lookup <= root_q_lookup;
      l2_engine <= root_q_engine;
      l2_last <= root_q_last;
    end
  end

  lpm_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (root_q_active),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_key <= root_q_key;
    l2_tag <= root_q_tag;
    l2_root_pointer <= root_q_pointer;
    l2_root_valid <= root_q_valid;
    l2_default <= root_q_default;
    l2_exists <= l2_node;
    l2_address <= l2_addr;
  end

  assign l2_data = l2_rd[81:0];

  // Registered level-two row
  logic l2_q_lookup;
  logic l2_q_engine;
  logic l2_q_last;
  logic [63:0] l2_q_key;
  logic [15:0] l2_q_tag;
  logic [7:0] l2_q_root_pointer;
  logic l2_q_root_valid;
  logic [14:0] l2_q_default;
  logic l2_q_exists;
  logic [8:0] l2_q_base;
  logic [7:0] l2_q_pointer;
  logic l2_q_valid;
  logic [7:0][3:0] l2_q_count;
  logic l2_q_bit;
  logic l2_q_clk;
  logic l2_active;
  logic [7:0][3:0] l2_count;
  logic [63:0] l2_bitmap;

  assign l2_active = l2_lookup || l2_engine;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      l2_q_lookup <= 1'b0;
      l2_q_engine <= 1'b0;
      l2_q_last <= 1'b0;
    end else begin
      l2_q_lookup <= l2_lookup;
      l2_q_engine <= l2_engine;
      l2_q_last <= l2_last;
    end
  end

  assign l2_bitmap = l2_rd[NODE_BITMAP_HI:NODE_BITMAP_LO];

  // Count the bitmap below the depth-two slice
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_l2_count
    lpm_byte_count #(
      .BYTE (byte_index)
    ) u_count (
      .bits  (l2_bitmap[byte_index*8 +: 8]),
      .slice (l2_key[57:52]),
      .count (l2_count[byte_index])
    );
  end

  lpm_clock_gate u_gate_l2_q (
    .clk         (clk),
    .enable      (l2_active),
    .test_enable (scan_en),
    .gated_clk   (l2_q_clk)
  );

  always_ff @(posedge l2_q_clk) begin
    l2_q_key <= l2_key;
    l2_q_tag <= l2_tag;
    l2_q_root_pointer <= l2_root_pointer;
    l2_q_root_valid <= l2_root_valid;
    l2_q_default <= l2_default;
    l2_q_exists <= l2_exists;
    l2_q_base <= l2_rd[NODE_BASE_HI:NODE_BASE_LO];
    l2_q_pointer <= l2_rd[NODE_POINTER_HI:NODE_POINTER_LO];
    l2_q_valid <= l2_rd[NODE_POINTER_VALID];
    l2_q_count <= l2_count;
    l2_q_bit <= l2_bitmap[l2_key[57:52]];
  end

  // Level-three stage
  logic l3_lookup;
  logic l3_last;
  logic [63:0] l3_key;
  logic [15:0] l3_tag;
  logic [7:0] l3_root_pointer;
  logic l3_root_valid;
  logic [7:0] l3_l2_pointer;
  logic l3_l2_valid;
  logic l3_l2_exists;
  logic [14:0] l3_default;
  logic l3_clk;
  logic l2_q_active;
  logic [1:0] l3_slot_mode;
  logic l3_node;
  logic [6:0] l3_count_total;
  logic [8:0] l3_sum;
  logic [8:0] l3_addr;
  logic l3_read;
  logic l3_writing;
  logic l3_low_ce;
  logic l3_low_we;
  logic l3_high_ce;
  logic l3_high_we;
  logic [NODE_BITS-1:0] l3_low_rd;
  logic [NODE_BITS-1:0] l3_high_rd;

  assign l2_q_active = l2_q_lookup || l2_q_engine;
  assign l3_slot_mode = l2_q_engine ? l3_mode : MODE_NATURAL;

  // Find the depth-two node
  always_comb begin
    case (l3_slot_mode)
      MODE_NATURAL: l3_node = l2_q_exists && l2_q_bit;
      MODE_OVERRIDE: l3_node = 1'b1;
      default: l3_node = 1'b0;
    endcase
  end

  // Add the eight byte counts to the child base
  always_comb begin
    l3_count_total = 7'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      l3_count_total = l3_count_total + {3'd0, l2_q_count[byte_index]};
    end
  end

  assign l3_sum = l2_q_base + {2'd0, l3_count_total};

  // Enable only the half that holds the row
  assign l3_addr = (l3_slot_mode == MODE_OVERRIDE) ? l3_row : l3_sum;
  assign l3_read = l2_q_active && l3_node;
  assign l3_writing = l2_q_engine && l3_write;
  assign l3_low_ce = init_active || (l3_read && !l3_addr[8]);
  assign l3_high_ce = init_active || (l3_read && l3_addr[8]);
  assign l3_low_we = init_active || (l3_writing && !l3_addr[8]);
  assign l3_high_we = init_active || (l3_writing && l3_addr[8]);

  lpm_node_ram u_l3_low_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (l3_low_ce),
    .we        (l3_low_we),
    .addr      (init_active ? init_row : l3_addr[7:0]),
    .wdata     (write_row),
    .rdata     (l3_low_rd)
  );

  lpm_node_ram u_l3_high_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (l3_high_ce),
    .we        (l3_high_we),
    .addr      (init_active ? init_row : l3_addr[7:0]),
    .wdata     (write_row),
    .rdata     (l3_high_rd)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      l3_lookup <= 1'b0;
      l3_engine <= 1'b0;
      l3_last <= 1'b0;
    end else begin
      l3_lookup <= l2_q_lookup;
      l3_engine <= l2_q_engine;
      l3_last <= l2_q_last;
    end
  end

  lpm_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (l2_q_active),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_key <= l2_q_key;
    l3_tag <= l2_q_tag;
    l3_root_pointer <= l2_q_root_pointer;
    l3_root_valid <= l2_q_root_valid;
    l3_l2_pointer <= l2_q_pointer;
    l3_l2_valid <= l2_q_valid;
    l3_l2_exists <= l2_q_exists;
    l3_default <= l2_q_default;
    l3_exists <= l3_node;
    l3_address <= l3_addr;
  end

  // Take the bucket fields from the half that was read
  assign l3_fields = l3_address[8] ? l3_high_rd[NODE_POINTER_VALID:NODE_BASE_LO] : l3_low_rd[NODE_POINTER_VALID:NODE_BASE_LO];

  // Registered level-three row
  logic l3_q_lookup;
  logic l3_q_engine;
  logic l3_q_last;
  logic [63:0] l3_q_key;
  logic [15:0] l3_q_tag;
  logic [7:0] l3_q_root_pointer;
  logic l3_q_root_valid;
  logic [7:0] l3_q_l2_pointer;
  logic l3_q_l2_valid;
  logic l3_q_l2_exists;
  logic l3_q_exists;
  logic [7:0] l3_q_pointer;
  logic l3_q_valid;
  logic [14:0] l3_q_default;
  logic l3_q_clk;
  logic l3_active;

  assign l3_active = l3_lookup || l3_engine;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      l3_q_lookup <= 1'b0;
      l3_q_engine <= 1'b0;
      l3_q_last <= 1'b0;
    end else begin
      l3_q_lookup <= l3_lookup;
      l3_q_engine <= l3_engine;
      l3_q_last <= l3_last;
    end
  end

  lpm_clock_gate u_gate_l3_q (
    .clk         (clk),
    .enable      (l3_active),
    .test_enable (scan_en),
    .gated_clk   (l3_q_clk)
  );

  always_ff @(posedge l3_q_clk) begin
    l3_q_key <= l3_key;
    l3_q_tag <= l3_tag;
    l3_q_root_pointer <= l3_root_pointer;
    l3_q_root_valid <= l3_root_valid;
    l3_q_l2_pointer <= l3_l2_pointer;
    l3_q_l2_valid <= l3_l2_valid;
    l3_q_l2_exists <= l3_l2_exists;
    l3_q_exists <= l3_exists;
    l3_q_pointer <= l3_fields[NODE_POINTER_HI-NODE_BASE_LO:NODE_POINTER_LO-NODE_BASE_LO];
    l3_q_valid <= l3_fields[NODE_POINTER_VALID-NODE_BASE_LO];
    l3_q_default <= l3_default;
  end

  // Bucket stage
  logic l3_q_active;
  logic [1:0] bucket_slot_mode;
  logic [2:0] bucket_slot_levels;
  logic use_root;
  logic use_l2;
  logic use_l3;
  logic [7:0] deepest_pointer;
  logic [1:0] deepest_depth;
  logic bucket_clk;
  logic read_now;
  logic write_now;

  assign l3_q_active = l3_q_lookup || l3_q_engine;
  assign bucket_slot_mode = l3_q_engine ? bucket_mode : MODE_NATURAL;
  assign bucket_slot_levels = l3_q_engine ? bucket_levels : 3'b111;

  // Pick the deepest valid pointer on the path
  assign use_root = l3_q_root_valid && bucket_slot_levels[0];
  assign use_l2 = l3_q_l2_exists && l3_q_l2_valid && bucket_slot_levels[1];
  assign use_l3 = l3_q_exists && l3_q_valid && bucket_slot_levels[2];

  always_comb begin
    if (use_l3) begin
      deepest_pointer = l3_q_pointer;
      deepest_depth = 2'd2;
    end else if (use_l2) begin
      deepest_pointer = l3_q_l2_pointer;
      deepest_depth = 2'd1;
    end else begin
      deepest_pointer = l3_q_root_pointer;
      deepest_depth = 2'd0;
    end
  end

  always_comb begin
    case (bucket_slot_mode)
      MODE_NATURAL: read_now = l3_q_active && (use_root || use_l2 || use_l3);
      MODE_OVERRIDE: read_now = l3_q_engine && !bucket_write;
      default: read_now = 1'b0;
    endcase
  end

  assign write_now = l3_q_engine && bucket_write;
  assign bucket_enable = read_now || write_now;
  assign bucket_we = write_now;
  assign bucket_address = (bucket_slot_mode == MODE_OVERRIDE) ? bucket_row : deepest_pointer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bucket_lookup <= 1'b0;
      bucket_engine <= 1'b0;
      bucket_last <= 1'b0;
      bucket_read <= 1'b0;
    end else begin
      bucket_lookup <= l3_q_lookup;
      bucket_engine <= l3_q_engine;
      bucket_last <= l3_q_last;
      bucket_read <= read_now;
    end
  end

  lpm_clock_gate u_gate_bucket (
    .clk         (clk),
    .enable      (l3_q_active),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_key <= l3_q_key;
    bucket_tag <= l3_q_tag;
    bucket_default <= l3_q_default;
    bucket_pointer <= bucket_address;
    bucket_depth <= deepest_depth;
  end

  // Name the row bits that no stage needs
  logic [296:0] unused_row_bits;
  assign unused_row_bits = {root_rd[NODE_BITS-1:NODE_USED], l2_rd[NODE_BITS-1:82], l3_low_rd[NODE_BITS-1:82], l3_low_rd[63:0], l3_high_rd[NODE_BITS-1:82], l3_high_rd[63:0]};

endmodule
