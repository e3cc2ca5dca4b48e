// Reset pipeline

module lpm_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  // Shift the port reset along the stages
  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign rst_n_out = stage_q[STAGES-1];

endmodule
