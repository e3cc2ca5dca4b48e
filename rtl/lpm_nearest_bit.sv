// Nearest set bitmap bits on either side of a slice

module lpm_nearest_bit (
  input  logic [63:0] bitmap,
  input  logic [5:0]  slice,
  output logic        lower_found,
  output logic [5:0]  lower_index,
  output logic        upper_found,
  output logic [5:0]  upper_index
);

  logic [63:0] lower_bits;
  logic [63:0] upper_bits;

  // Split the bitmap around the slice
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      lower_bits[index] = bitmap[index] && (6'(index) < slice);
      upper_bits[index] = bitmap[index] && (6'(index) > slice);
    end
  end

  assign lower_found = |lower_bits;
  assign upper_found = |upper_bits;

  // Take the highest bit below and the lowest bit above
  always_comb begin
    lower_index = 6'd0;
    for (int index = 0; index < 64; index++) begin
      if (lower_bits[index]) begin
        lower_index = 6'(index);
      end
    end
  end

  always_comb begin
    upper_index = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (upper_bits[index]) begin
        upper_index = 6'(index);
      end
    end
  end

endmodule
