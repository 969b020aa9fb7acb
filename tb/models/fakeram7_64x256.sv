module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  import macro_fault_pkg::*;

  reg [255:0] memory [0:63];
  wire [255:0] stuck_mask = 256'(1) << stuck_bit;
  wire [255:0] stuck_word = stuck_value ? stuck_mask : 256'(0);

  // a write also drives the written word on rd_out, so a design must not rely on rd_out across a write
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= wd_in;
    end
    if (ce_in && !we_in) begin
      if (stuck_enable && is_stuck($sformatf("%m")))
        rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_word;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
