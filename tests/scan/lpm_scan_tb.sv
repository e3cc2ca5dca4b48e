// Scan shift testbench

`timescale 1ns/1ps

// Design top, lpm unless the build names another level
`ifndef LPM_TOP
`define LPM_TOP lpm
`endif

// The chain table comes from the trace of the stitched netlist. It gives the
// length of each chain and whether it inverts from scan_in to scan_out.
module lpm_scan_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  REPORT_EVERY = 500;
  localparam int  SHOWN_MISMATCHES = 4;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire          req_ready;
  wire          rsp_valid;
  wire  [47:0]  rsp_data;
  wire  [7:0]   scan_out;

  `LPM_TOP dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  int seed = 1;
  int extra_cycles = LONGEST_CHAIN;

  // Pattern and counts
  bit pattern [CHAIN_COUNT][$];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // Compare one chain's output with its shifted bit
  // After the rising edge of cycle c, the last flop of a chain of length L
  // holds the bit driven in cycle c - L + 1.
  function automatic void check_chain(int chain, int cycle);
    int source = cycle - CHAIN_LENGTH[chain] + 1;
    bit expected;
    if (source < 0) return;
    expected = pattern[chain][source] ^ CHAIN_INVERTS[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN_MISMATCHES)
        $display("lpm_scan_tb: chain %0d cycle %0d: scan_out %b, expected %b, the bit of cycle %0d", chain, cycle,
                 scan_out[chain], expected, source);
    end
  endfunction

  initial begin
    automatic int cycles;
    automatic int failed_chains = 0;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("extra_cycles=%d", extra_cycles)) ;
    void'($urandom(seed));
    cycles = LONGEST_CHAIN + extra_cycles;
    $display("lpm_scan_tb: %0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAIN_COUNT, LONGEST_CHAIN,
             cycles, seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("lpm_scan_tb: chain %0d expects %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting");
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift a random bit into every chain each cycle
    // Inputs change at the falling edge, and the outputs are read a
    // nanosecond before it, long after the rising edge has settled.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        pattern[chain].push_back(1'($urandom()));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) check_chain(chain, cycle);
      #1.0 scan_clk = 1'b0;
      if ((cycle + 1) % REPORT_EVERY == 0) $display("lpm_scan_tb: shifted %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit delivered = checked[chain] > 0 && mismatches[chain] == 0;
      $display("lpm_scan_tb: chain %0d: %0d bits checked, %0d mismatches: %s", chain, checked[chain],
               mismatches[chain], delivered ? "pass" : "FAIL");
      if (!delivered) failed_chains++;
    end
    if (failed_chains > 0) begin
      $display("lpm_scan_tb: FAIL, %0d of %0d chains do not deliver", failed_chains, CHAIN_COUNT);
      $error("lpm_scan_tb: scan shift failed");
    end else begin
      $display("lpm_scan_tb: PASS, every chain delivers its pattern");
    end
    $finish;
  end

endmodule
