// SRAM behaviour shared by the macro models
module lpm_ram_model #(
  parameter int WIDTH = 32
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0]       addr_in,
  input  logic             we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic             clk,
  input  logic             ce_in
);

  logic [WIDTH-1:0] mem [256];

  // Read the old row and overwrite it
  always_ff @(posedge clk) begin
    case (ce_in)
      1'b1: begin
        // Corrupt every row on an unknown write enable or address
        if ((^{we_in, addr_in}) === 1'bx) begin
          for (int row = 0; row < 256; row++) begin
            mem[row] <= 'x;
          end
          rd_out <= 'x;
        end
        else begin
          if (we_in) begin
            mem[addr_in] <= wd_in;
          end
          rd_out <= mem[addr_in];
        end
      end

      // Leave read data unknown after a cycle without a read
      1'b0: begin
        rd_out <= 'x;
      end

      // Corrupt everything on an unknown chip enable
      default: begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
        rd_out <= 'x;
      end
    endcase
  end

endmodule
