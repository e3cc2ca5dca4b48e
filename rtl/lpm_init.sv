// Table initialization after reset

module lpm_init (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       active,
  output logic [7:0] row
);

  // Step through every row once
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b1;
      row <= 8'd0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

endmodule
