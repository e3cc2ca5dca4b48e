// Capture gate check

`timescale 1ns/1ps

// The probes find their bucket memory by the instance name g_ram[N], which the
// RTL and a flattened netlist share. No port shows when these gates open, and
// the sign-off bench may not look inside the design, so this check runs only
// around the bench, in the project's own runs. The same wrapper checks the
// occupancy that the free list keeps for every bucket, which no port shows
// either.
package lpm_gate_pkg;

  import lpm_ref_pkg::PREFIXES;
  import lpm_ref_pkg::BUCKETS;

  localparam int RAMS = PREFIXES / 3;
  localparam int KINDS = 3;
  localparam realtime NEVER = -1.0;

  // Gate kinds, each with its cell's place under g_ram[N], its name and the edges from a read to
  // its opening
  localparam string PLACES [KINDS] = '{"u_gate_held.u_icg", "u_gate_result.u_icg", "u_lane.u_lane_gate.u_icg"};
  localparam string NAMES [KINDS] = '{"held-row gate", "result gate", "write-lane gate"};
  localparam int LAGS [KINDS] = '{1, 2, 1};

  bit      armed = 1'b0;
  int      memories [RAMS];
  int      gates [RAMS][KINDS];
  int      reads [RAMS];
  int      openings [RAMS][KINDS];
  realtime read_times [RAMS][3];
  string   faults [$];

  // Occupancy field of every free-list row, as last written
  int         free_probes = 0;
  logic [5:0] free_occupancy [BUCKETS];

  // Find the number N of g_ram[N] followed by the part, or -1
  function automatic int memory_of(string path, string part);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_ram[") begin
        int close = i + 6;
        while (close < path.len() && path[close] != "]") close++;
        if (path.substr(close + 2, close + 1 + part.len()) == part) return path.substr(i + 6, close - 1).atoi();
      end
    end
    return -1;
  endfunction

  function automatic bit in_range(int ram, string path);
    if (ram < RAMS) return 1'b1;
    faults.push_back($sformatf("%s is beyond the %0d bucket memories of %0d prefixes", path, RAMS, PREFIXES));
    return 1'b0;
  endfunction

  function automatic int add_memory(string path);
    int ram = memory_of(path, "u_ram.u_macro");
    if (ram < 0 || !in_range(ram, path)) return -1;
    memories[ram]++;
    read_times[ram] = '{NEVER, NEVER, NEVER};
    return ram;
  endfunction

  // Give the gate's kind, and its memory or -1 for other gates
  function automatic int add_gate(string path, output int ram);
    for (int kind = 0; kind < KINDS; kind++) begin
      ram = memory_of(path, PLACES[kind]);
      if (ram < 0) continue;
      if (!in_range(ram, path)) break;
      gates[ram][kind]++;
      return kind;
    end
    ram = -1;
    return 0;
  endfunction

  function automatic void note_read(int ram, realtime now);
    read_times[ram][2] = read_times[ram][1];
    read_times[ram][1] = read_times[ram][0];
    read_times[ram][0] = now;
    reads[ram]++;
  endfunction

  // Check that the memory was read at the falling edge the gate's lag back
  function automatic void note_opening(int ram, int kind, realtime read_fall);
    string edges = LAGS[kind] == 1 ? "edge" : "edges";
    bit    read = 1'b0;
    openings[ram][kind]++;
    for (int i = 0; i < 3; i++) if (read_fall != NEVER && read_times[ram][i] == read_fall) read = 1'b1;
    if (!read)
      faults.push_back($sformatf("the %s of bucket memory %0d opened with no read of that memory %0d %s before",
                                 NAMES[kind], ram, LAGS[kind], edges));
  endfunction

endpackage

// Bucket memory read probe
module lpm_bucket_read_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int ram;

  initial ram = lpm_gate_pkg::add_memory($sformatf("%m"));

  // Note a read at the falling edge before the edge that takes it
  always @(negedge clk)
    if (ram >= 0 && ce_in === 1'b1 && we_in === 1'b0) lpm_gate_pkg::note_read(ram, $realtime);

endmodule

// Capture gate probe
module lpm_capture_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  int      ram;
  int      kind;
  realtime falls [2] = '{lpm_gate_pkg::NEVER, lpm_gate_pkg::NEVER};

  initial kind = lpm_gate_pkg::add_gate($sformatf("%m"), ram);

  // The latch passes the enable while the clock is low, so the value at the falling edge opens the
  // gate at the next rising edge. An unknown enable counts as open. A gate whose clock pin is
  // inverted falls at the rising edge of the memory's clock, so no read matches its opening.
  always @(negedge CLK) begin
    if (ram >= 0 && lpm_gate_pkg::armed && SE === 1'b0 && ENA !== 1'b0)
      lpm_gate_pkg::note_opening(ram, kind, falls[lpm_gate_pkg::LAGS[kind] - 1]);
    falls[1] = falls[0];
    falls[0] = $realtime;
  end

endmodule

// Free-list write probe
module lpm_free_write_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [31:0] wd_in
);

  initial lpm_gate_pkg::free_probes++;

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      lpm_gate_pkg::free_occupancy[addr_in] = wd_in[lpm_pkg::FREE_OCCUPANCY_HI:lpm_pkg::FREE_OCCUPANCY_LO];

endmodule

bind fakeram7_256x32 lpm_free_write_probe u_free_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
                                                       .wd_in(wd_in));
bind fakeram7_256x256 lpm_bucket_read_probe u_read_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R lpm_capture_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE));

// Bench with the capture gate check
module lpm_gate_tb;

  lpm_tb bench ();

  // Size the design as the reference model
  defparam bench.dut.PREFIXES = lpm_ref_pkg::PREFIXES;

  // Arm once reset has acted, with one probe on every bucket memory and gate
  function automatic void arm();
    for (int ram = 0; ram < lpm_gate_pkg::RAMS; ram++)
      if (lpm_gate_pkg::memories[ram] != 1 || lpm_gate_pkg::gates[ram][0] != 1 || lpm_gate_pkg::gates[ram][1] != 1 ||
          lpm_gate_pkg::gates[ram][2] != 1)
        bench.fail($sformatf({"bucket memory %0d has %0d memory, %0d held-row gate, %0d result gate and ",
                              "%0d write-lane gate probes"}, ram, lpm_gate_pkg::memories[ram],
                             lpm_gate_pkg::gates[ram][0], lpm_gate_pkg::gates[ram][1], lpm_gate_pkg::gates[ram][2]));
    if (lpm_gate_pkg::free_probes != 1)
      bench.fail($sformatf("the free list has %0d write probes", lpm_gate_pkg::free_probes));
    bench.note($sformatf("capture gates of %0d bucket memories checked from here", lpm_gate_pkg::RAMS));
    lpm_gate_pkg::armed = 1'b1;
  endfunction

  // Compare the free list's occupancy of every allocated bucket with the model
  // Run once all statuses are in, since the model runs ahead of the design
  // while packets are in flight.
  int statuses_compared = -1;
  int occupancy_checks = 0;

  function automatic void compare_occupancy();
    for (int bucket = 0; bucket < lpm_ref_pkg::BUCKETS; bucket++) begin
      logic [5:0] kept = lpm_gate_pkg::free_occupancy[bucket];
      int         expected = bench.model.occupancy(bucket);
      if (bench.model.node_count[bucket] > 0 && kept !== 6'(expected))
        bench.fail($sformatf("the free list gives bucket %0d occupancy %0d, the model %0d", bucket, kept, expected));
    end
    statuses_compared = bench.statuses_checked;
    occupancy_checks++;
  endfunction

  // Pass each fault to the bench
  always @(negedge bench.clk) begin
    if (!lpm_gate_pkg::armed && bench.phase == bench.RUNNING) arm();
    while (lpm_gate_pkg::faults.size() > 0) bench.fail(lpm_gate_pkg::faults.pop_front());
    if (lpm_gate_pkg::armed && bench.phase == bench.RUNNING && bench.configs.size() == 0 &&
        bench.statuses_checked != statuses_compared)
      compare_occupancy();
  end

  // Report the counts
  final begin
    int reads;
    int held;
    int result;
    int lane;
    reads = 0;
    held = 0;
    result = 0;
    lane = 0;
    for (int ram = 0; ram < lpm_gate_pkg::RAMS; ram++) begin
      reads += lpm_gate_pkg::reads[ram];
      held += lpm_gate_pkg::openings[ram][0];
      result += lpm_gate_pkg::openings[ram][1];
      lane += lpm_gate_pkg::openings[ram][2];
    end
    $display("lpm_gate_tb: %0d bucket memory reads, held-row gates opened %0d times and result gates %0d times",
             reads, held, result);
    $display("lpm_gate_tb: write-lane gates opened %0d times, free-list occupancy compared %0d times", lane,
             occupancy_checks);
    if (lpm_gate_pkg::faults.size() > 0) $error("lpm_gate_tb: %s", lpm_gate_pkg::faults[0]);
  end

endmodule
