module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0] waddr_in,
  input  logic wen_in,
  input  logic [63:0] wmask_in,
  input  logic wclk
);

  import macro_fault_pkg::*;

  logic [63:0] memory [64];
  logic [63:0] read_data;

  // a read of the row written at the same edge returns the old data
  always_ff @(posedge rclk) begin
    if (ren_in)
      read_data <= memory[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // stuck bit injected by the testbench
  always_comb begin
    rdata_out = read_data;
    if (is_stuck($sformatf("%m")))
      rdata_out[stuck_bit] = stuck_value;
  end

endmodule
