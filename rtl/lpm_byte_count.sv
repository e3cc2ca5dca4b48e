// Bitmap byte count below a slice

module lpm_byte_count #(
  parameter int BYTE = 0
) (
  input  logic [7:0] bits,
  input  logic [5:0] slice,
  output logic [3:0] count
);

  logic [7:0] below;
  logic [7:0] kept;

  // Mask the bits of this byte that lie below the slice
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      below[bit_index] = (6'(BYTE * 8 + bit_index) < slice);
    end
  end

  assign kept = bits & below;

  // Count them
  always_comb begin
    count = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count = count + {3'd0, kept[bit_index]};
    end
  end

endmodule
