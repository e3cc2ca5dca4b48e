// Bucket read, capture and entry match

module lpm_compare
  import lpm_pkg::*;
#(
  parameter int PREFIXES = 30
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_mode,
  input  logic                          scan_en,

  // Bucket macros
  input  logic                          bucket_enable,
  input  logic                          bucket_we,
  input  logic [7:0]                    bucket_address,

  // Write lanes
  input  logic [1:0]                    lane_load,
  input  logic [PREFIXES-1:0]           lane_allow,
  input  logic [PREFIXES-1:0][1:0]      lane_control,
  input  logic [ENTRY_BITS-1:0]         new_entry,

  // Bucket stage
  input  logic                          bucket_lookup,
  input  logic                          bucket_engine,
  input  logic                          bucket_last,
  input  logic                          bucket_read,
  input  logic [63:0]                   bucket_key,
  input  logic [15:0]                   bucket_tag,
  input  logic [14:0]                   bucket_default,
  input  logic [6:0]                    route_length,

  // Capture stage
  output logic                          capture_engine,

  // Match stage
  output logic                          match_lookup,
  output logic                          match_engine,
  output logic                          match_last,
  output logic                          match_read,
  output logic [15:0]                   match_tag,
  output logic [14:0]                   match_default,
  output logic [PREFIXES-1:0]           match_occupied,
  output logic [PREFIXES-1:0]           match_hit,
  output logic [PREFIXES-1:0]           match_exact,
  output logic [PREFIXES-1:0]           match_under1,
  output logic [PREFIXES-1:0]           match_under2,
  output logic [PREFIXES-1:0][6:0]      match_length,
  output logic [PREFIXES-1:0][13:0]     match_hop
);

  localparam int RAMS = PREFIXES / ENTRIES_PER_RAM;

  logic capture_lookup;
  logic capture_last;
  logic capture_read;
  logic [63:0] capture_key;
  logic [15:0] capture_tag;
  logic [14:0] capture_default;
  logic capture_clk;
  logic match_clk;
  logic bucket_active;
  logic capture_active;
  logic load_all;
  logic load_merge;

  assign bucket_active = bucket_lookup || bucket_engine;
  assign capture_active = capture_lookup || capture_engine;

  // Load the lanes only from a row that was read
  assign load_all = bucket_engine && bucket_read && (lane_load == LOAD_ALL);
  assign load_merge = bucket_engine && bucket_read && (lane_load == LOAD_MERGE);

  // Register the capture stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_lookup <= 1'b0;
      capture_engine <= 1'b0;
      capture_last <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      capture_lookup <= bucket_lookup;
      capture_engine <= bucket_engine;
      capture_last <= bucket_last;
      capture_read <= bucket_read;
    end
  end

  lpm_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (bucket_active),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_key <= bucket_key;
    capture_tag <= bucket_tag;
    capture_default <= bucket_default;
  end

  // Register the match stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      match_lookup <= 1'b0;
      match_engine <= 1'b0;
      match_last <= 1'b0;
      match_read <= 1'b0;
    end else begin
      match_lookup <= capture_lookup;
      match_engine <= capture_engine;
      match_last <= capture_last;
      match_read <= capture_read;
    end
  end

  lpm_clock_gate u_gate_match (
    .clk         (clk),
    .enable      (capture_active),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_tag <= capture_tag;
    match_default <= capture_default;
  end

  // Build each bucket group: macro, write lane, capture and compares
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic [BUCKET_ROW_BITS-1:0] read_row;
    logic [BUCKET_ROW_BITS-1:0] write_row;
    logic [BUCKET_ROW_BITS-2:0] held_row;
    logic held_clk;
    logic result_clk;

    lpm_bucket_ram u_ram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (bucket_enable),
      .we        (bucket_we),
      .addr      (bucket_address),
      .wdata     (write_row),
      .rdata     (read_row)
    );

    lpm_bucket_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .load_all   (load_all),
      .load_merge (load_merge),
      .allow      (lane_allow[ram*ENTRIES_PER_RAM +: ENTRIES_PER_RAM]),
      .rd_data    (read_row),
      .control    (lane_control[ram*ENTRIES_PER_RAM +: ENTRIES_PER_RAM]),
      .new_entry  (new_entry),
      .wdata      (write_row)
    );

    // Capture the row read for this group
    lpm_clock_gate u_gate_held (
      .clk         (clk),
      .enable      (bucket_read),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_row <= read_row[BUCKET_ROW_BITS-2:0];
    end

    lpm_clock_gate u_gate_result (
      .clk         (clk),
      .enable      (capture_read),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    // Match each entry against the key
    for (genvar slot = 0; slot < ENTRIES_PER_RAM; slot++) begin : g_entry
      localparam int ENTRY = ram * ENTRIES_PER_RAM + slot;
      logic occupied;
      logic hit;
      logic exact;
      logic under1;
      logic under2;
      logic [6:0] length;
      logic [13:0] hop;

      lpm_entry_match u_match (
        .entry        (held_row[slot*ENTRY_BITS +: ENTRY_BITS]),
        .key          (capture_key),
        .route_length (route_length),
        .occupied     (occupied),
        .match        (hit),
        .exact        (exact),
        .under1       (under1),
        .under2       (under2),
        .length       (length),
        .next_hop     (hop)
      );

      logic occupied_q;
      logic hit_q;
      logic exact_q;
      logic under1_q;
      logic under2_q;
      logic [6:0] length_q;
      logic [13:0] hop_q;

      always_ff @(posedge result_clk) begin
        occupied_q <= occupied;
        hit_q <= hit;
        exact_q <= exact;
        under1_q <= under1;
        under2_q <= under2;
        length_q <= length;
        hop_q <= hop;
      end

      assign match_occupied[ENTRY] = occupied_q;
      assign match_hit[ENTRY] = hit_q;
      assign match_exact[ENTRY] = exact_q;
      assign match_under1[ENTRY] = under1_q;
      assign match_under2[ENTRY] = under2_q;
      assign match_length[ENTRY] = length_q;
      assign match_hop[ENTRY] = hop_q;
    end
  end

endmodule
