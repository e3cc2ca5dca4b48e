// Longest-match select and response

module lpm_respond
  import lpm_pkg::*;
#(
  parameter int PREFIXES = 30
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Match stage
  input  logic                          match_lookup,
  input  logic                          match_engine,
  input  logic                          match_last,
  input  logic                          match_read,
  input  logic [15:0]                   match_tag,
  input  logic [14:0]                   match_default,
  input  logic [PREFIXES-1:0]           match_hit,
  input  logic [PREFIXES-1:0][6:0]      match_length,
  input  logic [PREFIXES-1:0][13:0]     match_hop,

  // Select stage, seen by the engine
  output logic                          select_engine,
  output logic                          select_last,

  // Update status
  input  logic                          status_emit,
  input  logic [RESPONSE_BITS-1:0]      status_word,

  // Response port
  output logic                          rsp_valid,
  output logic [RESPONSE_BITS-1:0]      rsp_data
);

  logic best_found;
  logic [6:0] best_length;
  logic [13:0] best_hop;
  logic select_lookup;
  logic [15:0] select_tag;
  logic [14:0] select_default;
  logic select_hit;
  logic [6:0] select_length;
  logic [13:0] select_hop;
  logic select_clk;
  logic match_active;
  logic [RESPONSE_BITS-1:0] lookup_word;
  logic respond;
  logic respond_clk;

  // Find the longest match
  lpm_select #(
    .ENTRIES (PREFIXES)
  ) u_select (
    .match         (match_hit),
    .length        (match_length),
    .next_hop      (match_hop),
    .hit           (best_found),
    .best_length   (best_length),
    .best_next_hop (best_hop)
  );

  assign match_active = match_lookup || match_engine;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_lookup <= 1'b0;
      select_engine <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_lookup <= match_lookup;
      select_engine <= match_engine;
      select_last <= match_last;
    end
  end

  lpm_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (match_active),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Mask the hit of a slot that read no bucket, because its match flags are stale
  always_ff @(posedge select_clk) begin
    select_tag <= match_tag;
    select_default <= match_default;
    select_hit <= best_found && match_read;
    select_length <= best_length;
    select_hop <= best_hop;
  end

  // Form the lookup result, falling back on the VRF default
  always_comb begin
    if (select_hit) begin
      lookup_word = {1'b0, 1'b1, 1'b0, select_length, select_hop, 8'd0, select_tag};
    end else if (select_default[14]) begin
      lookup_word = {1'b0, 1'b1, 1'b1, 7'd0, select_default[13:0], 8'd0, select_tag};
    end else begin
      lookup_word = {1'b0, 1'b0, 1'b0, 7'd0, 14'd0, 8'd0, select_tag};
    end
  end

  // Register the response
  assign respond = select_lookup || status_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
    end
  end

  lpm_clock_gate u_gate_respond (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    rsp_data <= select_lookup ? lookup_word : status_word;
  end

endmodule
