// Suevite-LPM at 36 prefixes

module lpm36
  import lpm_pkg::*;
#(
  parameter int PREFIXES = 36
) (
  input  logic                     clk,
  input  logic                     scan_clk,
  input  logic                     rst_n,
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [127:0]             req_data,
  output logic                     rsp_valid,
  output logic [RESPONSE_BITS-1:0] rsp_data,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  lpm #(
    .PREFIXES (PREFIXES)
  ) u_lpm (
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

endmodule
