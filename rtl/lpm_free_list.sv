// Free list and bucket occupancy

module lpm_free_list
  import lpm_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_mode,

  // Initialization
  input  logic       init_active,
  input  logic [7:0] init_row,

  // Node-count read
  input  logic       read_request,
  input  logic [7:0] read_row,
  output logic [9:0] read_count,

  // Read-modify-write operations
  input  logic       start,
  input  logic [1:0] operation,
  input  logic [7:0] row,
  input  logic [1:0] step,
  input  logic [5:0] occupancy,
  input  logic       set_occupancy,
  output logic       busy,

  // List state
  output logic [7:0] head,
  output logic       empty
);

  logic [8:0] free_count;
  logic [1:0] pending;
  logic [7:0] pending_row;
  logic [1:0] pending_step;
  logic [5:0] pending_occupancy;
  logic pending_set;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [FREE_BITS-1:0] ram_wdata;
  logic [FREE_BITS-1:0] ram_rdata;
  logic [9:0] old_count;
  logic [9:0] new_count;
  logic freed;
  logic [FREE_BITS-1:0] update_word;
  logic [FREE_BITS-1:FREE_LINK_HI+1] unused_row_bits;

  assign busy = (pending != 2'd0);
  assign empty = (free_count == 9'd0);
  assign read_count = ram_rdata[FREE_COUNT_HI:FREE_COUNT_LO];
  assign unused_row_bits = ram_rdata[FREE_BITS-1:FREE_LINK_HI+1];

  // Hold the operation for its write cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= 2'd0;
    end else if (start) begin
      pending <= operation;
    end else begin
      pending <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_row <= (operation == FREE_ALLOCATE) ? head : row;
      pending_step <= step;
      pending_occupancy <= occupancy;
      pending_set <= set_occupancy;
    end
  end

  // Apply the node-count step to the row read
  assign old_count = ram_rdata[FREE_COUNT_HI:FREE_COUNT_LO];
  assign freed = (pending_step == STEP_DOWN) && (old_count == 10'd1);

  always_comb begin
    case (pending_step)
      STEP_UP: new_count = old_count + 10'd1;
      STEP_DOWN: new_count = old_count - 10'd1;
      default: new_count = old_count;
    endcase
  end

  always_comb begin
    update_word = '0;
    if (freed) begin
      update_word[FREE_LINK_HI:FREE_LINK_LO] = head;
    end else begin
      update_word[FREE_COUNT_HI:FREE_COUNT_LO] = new_count;
      update_word[FREE_OCCUPANCY_HI:FREE_OCCUPANCY_LO] = pending_set ? pending_occupancy : ram_rdata[FREE_OCCUPANCY_HI:FREE_OCCUPANCY_LO];
    end
  end

  // Drive the macro
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = read_row;
    ram_wdata = '0;
    if (init_active) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = init_row;
      ram_wdata[FREE_LINK_HI:FREE_LINK_LO] = init_row + 8'd1;
    end else if (pending == FREE_ALLOCATE) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = pending_row;
      ram_wdata[FREE_COUNT_HI:FREE_COUNT_LO] = 10'd1;
      ram_wdata[FREE_OCCUPANCY_HI:FREE_OCCUPANCY_LO] = pending_occupancy;
    end else if (pending == FREE_UPDATE) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = pending_row;
      ram_wdata = update_word;
    end else if (start) begin
      ram_ce = 1'b1;
      ram_addr = (operation == FREE_ALLOCATE) ? head : row;
    end else if (read_request) begin
      ram_ce = 1'b1;
    end
  end

  lpm_free_ram u_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata)
  );

  // Pop at allocation, push when a count falls to zero
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head <= 8'd0;
      free_count <= 9'd256;
    end else if (pending == FREE_ALLOCATE) begin
      head <= ram_rdata[FREE_LINK_HI:FREE_LINK_LO];
      free_count <= free_count - 9'd1;
    end else if (pending == FREE_UPDATE && freed) begin
      head <= pending_row;
      free_count <= free_count + 9'd1;
    end
  end

endmodule
