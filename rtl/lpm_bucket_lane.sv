// Bucket write lane

module lpm_bucket_lane (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            load_all,
  input  logic            load_merge,
  input  logic [2:0]      allow,
  input  logic [255:0]    rd_data,
  input  logic [2:0][1:0] control,
  input  logic [84:0]     new_entry,
  output logic [255:0]    wdata
);

  localparam logic [1:0]  EMPTY       = 2'd1;
  localparam logic [1:0]  NEW         = 2'd2;
  localparam logic [84:0] EMPTY_ENTRY = {64'd0, 7'd127, 14'd0};

  logic         lane_clk;
  logic         lane_enable;
  logic [2:0]   take;
  logic [254:0] lane_d;
  logic [254:0] lane_q;

  // Clock the lane only on a load
  assign lane_enable = load_all | load_merge;

  lpm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Choose per entry between the read row and the held lane
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      take[i] = load_all | (load_merge & allow[i] & (rd_data[85*i+14 +: 7] != 7'd127));
      lane_d[85*i +: 85] = take[i] ? rd_data[85*i +: 85] : lane_q[85*i +: 85];
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_q <= lane_d;
  end

  // Form the write row per entry
  always_comb begin
    wdata[255] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      case (control[i])
        EMPTY:   wdata[85*i +: 85] = EMPTY_ENTRY;
        NEW:     wdata[85*i +: 85] = new_entry;
        default: wdata[85*i +: 85] = lane_q[85*i +: 85];
      endcase
    end
  end

endmodule
