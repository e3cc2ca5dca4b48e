// Reset unknown check

`timescale 1ns/1ps

// The bench runs as it stands, one level down, and its reset test starts
// every register and memory row unknown. This module reads the control
// outputs at every rising edge of either clock, from the edge where
// req_ready first reads 1 to the end of the run.
module lpm_xcheck;

  localparam int OUTPUT_COUNT = 10;
  localparam int SHOWN_UNKNOWNS = 10;
  localparam int REPORT_EVERY = 10000;

  lpm_tb bench ();

  // Edge counts
  bit     armed = 1'b0;
  longint edges_before = 0;
  longint unknown_before = 0;
  longint edges_checked = 0;
  longint unknown_edges = 0;
  longint unknown_count [OUTPUT_COUNT];
  longint first_unknown [OUTPUT_COUNT];
  longint last_unknown [OUTPUT_COUNT];

  function automatic string output_name(int index);
    if (index == 0) return "req_ready";
    if (index == 1) return "rsp_valid";
    return $sformatf("scan_out[%0d]", index - 2);
  endfunction

  // Check the control outputs at one edge
  function automatic void check_edge(string clock_name);
    logic [OUTPUT_COUNT-1:0] outputs = {bench.scan_out, bench.rsp_valid, bench.req_ready};

    // Wait for the first reset to end
    if (!armed) begin
      edges_before++;
      if ($isunknown(outputs)) unknown_before++;
      armed = bench.req_ready === 1'b1;
      if (armed)
        $display("lpm_xcheck: req_ready rose at bench edge %0d, after %0d edges, %0d of them with an unknown output",
                 bench.edge_num, edges_before, unknown_before);
      return;
    end

    // Count each unknown output
    edges_checked++;
    if ($isunknown(outputs)) begin
      unknown_edges++;
      if (unknown_edges == 1) $error("lpm_xcheck: unknown control output after reset");
      if (unknown_edges <= SHOWN_UNKNOWNS)
        $display("lpm_xcheck: %s edge at bench edge %0d: req_ready %b, rsp_valid %b, scan_out %b", clock_name,
                 bench.edge_num, bench.req_ready, bench.rsp_valid, bench.scan_out);
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if ($isunknown(outputs[index])) begin
          if (unknown_count[index] == 0) first_unknown[index] = bench.edge_num;
          last_unknown[index] = bench.edge_num;
          unknown_count[index]++;
        end
      end
    end
    if (edges_checked % REPORT_EVERY == 0)
      $display("lpm_xcheck: %0d edges checked, %0d with an unknown output", edges_checked, unknown_edges);
  endfunction

  always @(posedge bench.clk) check_edge("clk");
  always @(posedge bench.scan_clk) check_edge("scan_clk");

  // Report every output at the end
  final begin
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_count[index] > 0)
        $display("lpm_xcheck: %s unknown at %0d edge%s, bench edges %0d to %0d", output_name(index),
                 unknown_count[index], unknown_count[index] == 1 ? "" : "s", first_unknown[index],
                 last_unknown[index]);
    end
    // Fail on the bench's own misses too
    // The bench checks req_ready and rsp_valid at every edge and ends the run
    // at its first unknown one, which can come a few edges after this module
    // arms.
    if (!armed)
      $display("lpm_xcheck: FAIL, the run ended before req_ready rose");
    else if (bench.failures > 0)
      $display("lpm_xcheck: FAIL, the bench failed %0d checks, %0d edges after reset", bench.failures,
               edges_checked);
    else if (unknown_edges > 0)
      $display("lpm_xcheck: FAIL, %0d of %0d edges after reset saw an unknown control output", unknown_edges,
               edges_checked);
    else
      $display("lpm_xcheck: PASS, %0d edges after reset without an unknown control output", edges_checked);
  end

endmodule
