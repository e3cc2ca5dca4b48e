// Population count

module lpm_popcount #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] bits,
  output logic [5:0]       count
);

  logic [63:0] padded;
  logic [31:0][1:0] sum2;
  logic [15:0][2:0] sum4;
  logic [7:0][3:0] sum8;
  logic [3:0][4:0] sum16;
  logic [1:0][5:0] sum32;

  assign padded = 64'(bits);

  // Add in a balanced tree
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      sum2[index] = {1'b0, padded[2*index]} + {1'b0, padded[2*index+1]};
    end
    for (int index = 0; index < 16; index++) begin
      sum4[index] = {1'b0, sum2[2*index]} + {1'b0, sum2[2*index+1]};
    end
    for (int index = 0; index < 8; index++) begin
      sum8[index] = {1'b0, sum4[2*index]} + {1'b0, sum4[2*index+1]};
    end
    for (int index = 0; index < 4; index++) begin
      sum16[index] = {1'b0, sum8[2*index]} + {1'b0, sum8[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      sum32[index] = {1'b0, sum16[2*index]} + {1'b0, sum16[2*index+1]};
    end
    count = sum32[0] + sum32[1];
  end

endmodule
