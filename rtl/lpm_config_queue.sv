// Configuration packet queue

module lpm_config_queue
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [PACKET_BITS-1:0] push_packet,
  input  logic                   pop,
  output logic                   empty,
  output logic [2:0]             count,
  output logic [PACKET_BITS-1:0] head_packet
);

  logic [1:0] head;
  logic [1:0] tail;
  logic [PACKET_BITS-1:0] entry [4];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign empty = (count == 3'd0);
  assign head_packet = entry[head];

  // Store the entries
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [PACKET_BITS-1:0] held;

    assign entry_load = push && (tail == 2'(slot));

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_packet;
    end

    assign entry[slot] = held;
  end

endmodule
