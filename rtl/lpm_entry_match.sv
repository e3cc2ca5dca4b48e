// Bucket entry compare

module lpm_entry_match (
  input  logic [84:0] entry,
  input  logic [63:0] key,
  input  logic [6:0]  route_length,
  output logic        occupied,
  output logic        match,
  output logic        exact,
  output logic        under1,
  output logic        under2,
  output logic [6:0]  length,
  output logic [13:0] next_hop
);

  logic [63:0] value;
  logic [63:0] difference;
  logic [63:0] prefix_mask;
  logic        prefix_equal;

  // Split the entry
  assign value    = entry[84:21];
  assign length   = entry[20:14];
  assign next_hop = entry[13:0];

  assign occupied   = length != 7'd127;
  assign difference = value ^ key;

  // Mark the top length bits
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      prefix_mask[i] = length > 7'(63 - i);
    end
  end

  assign prefix_equal = ~|(difference & prefix_mask);

  // Compare under the length mask and at the two slice depths
  assign match  = length <= 7'd64 && prefix_equal;
  assign exact  = match && length == route_length;
  assign under1 = occupied && length >= 7'd6 && difference[63:58] == 6'd0;
  assign under2 = occupied && length >= 7'd12 && difference[63:52] == 12'd0;

endmodule
