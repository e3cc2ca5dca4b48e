// First candidate entry in scan order

module lpm_first_entry #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] candidates,
  input  logic             descending,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] ordered;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] picked;

  // Turn a descending scan into an ascending one
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      ordered[index] = descending ? candidates[WIDTH-1-index] : candidates[index];
    end
  end

  // Mark every entry with a candidate at or below it, in log steps
  always_comb begin
    seen = ordered;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      seen = seen | (seen << span);
    end
  end

  assign picked = ordered & ~(seen << 1);

  // Restore the scan order
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      first[index] = descending ? picked[WIDTH-1-index] : picked[index];
    end
  end

endmodule
