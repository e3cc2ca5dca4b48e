// Free-list memory wrapper

module lpm_free_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_ce;
  logic macro_we;

  // Block the macro while scan_mode is asserted
  assign macro_ce = ce & ~scan_mode;
  assign macro_we = we & ~scan_mode;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (macro_we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
