// Longest match select

module lpm_select #(
  parameter int ENTRIES = 30
) (
  input  logic [ENTRIES-1:0]       match,
  input  logic [ENTRIES-1:0][6:0]  length,
  input  logic [ENTRIES-1:0][13:0] next_hop,
  output logic                     hit,
  output logic [6:0]               best_length,
  output logic [13:0]              best_next_hop
);

  logic [64:0]               present;
  logic [127:0]              longer;
  logic [64:0]               longest;
  logic [ENTRIES-1:0]        winner;
  logic [ENTRIES-1:0]        found;
  logic [ENTRIES-1:0][13:0]  hop;

  // Mark every length up to the longest match
  // This relies on the entry compare, which sets match only for a length of 64
  // or less.
  always_comb begin
    present = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int l = 0; l < 65; l++) begin
        present[l] = present[l] | (match[e] && length[e] >= 7'(l));
      end
    end
  end

  // Find the longest length from the marks
  assign hit     = present[0];
  assign longer  = {64'd0, present[64:1]};
  assign longest = present & ~longer[64:0];

  // Encode the longest length
  always_comb begin
    best_length = '0;
    for (int l = 0; l < 65; l++) begin
      best_length = best_length | (longest[l] ? 7'(l) : 7'd0);
    end
  end

  // Keep the entries that no longer match beats
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      winner[e] = match[e] && !longer[length[e]];
    end
  end

  // Reduce pairs of entries in a tree, preferring the lower one
  // Clear the last entry's next hop when nothing matches, because the tree
  // then falls through to that entry.
  always_comb begin
    found = winner;
    hop   = next_hop;
    hop[ENTRIES-1] = hit ? next_hop[ENTRIES-1] : 14'd0;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int e = 0; e + span < ENTRIES; e = e + 2 * span) begin
        hop[e]   = found[e] ? hop[e] : hop[e+span];
        found[e] = found[e] | found[e+span];
      end
    end
  end

  assign best_next_hop = hop[0];

endmodule
