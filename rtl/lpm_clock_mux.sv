// Clock select

module lpm_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  assign functional_mode = ~scan_mode;

  // Form the mux from an AO22, because the library has no 2:1 mux cell
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
