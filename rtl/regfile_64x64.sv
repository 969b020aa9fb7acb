module regfile_64x64
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  bist_bus_t bist,
  output logic bist_fail
);

  logic [63:0] pattern;
  logic [63:0] expected;
  logic compare_row0;
  logic compare_invert;
  logic compare_checkerboard;
  logic macro_ren;
  logic [5:0] macro_raddr;
  logic macro_wen;
  logic [5:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic fail;

  // test pattern of the current address
  always_comb begin
    for (int i = 0; i < 64; i++)
      pattern[i] = (bist.checkerboard & (i[0] ^ bist.address[0])) ^ bist.invert;
  end

  // input collar
  always_comb begin
    if (bist.select) begin
      macro_ren = bist.enable & ~bist.write;
      macro_raddr = bist.address;
      macro_wen = bist.enable & bist.write;
      macro_waddr = bist.address;
      macro_wdata = pattern;
      macro_wmask = '1;
    end else begin
      macro_ren = read_enable;
      macro_raddr = read_address;
      macro_wen = write_enable;
      macro_waddr = write_address;
      macro_wdata = write_data;
      macro_wmask = write_mask;
    end
  end

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren & ~test_mode),
    .rclk      (clk),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen & ~test_mode),
    .wmask_in  (macro_wmask),
    .wclk      (clk)
  );

  // expected data of the read issued one cycle earlier
  always_ff @(posedge clk) begin
    compare_row0 <= bist.address[0];
    compare_invert <= bist.invert;
    compare_checkerboard <= bist.checkerboard;
  end

  always_comb begin
    for (int i = 0; i < 64; i++)
      expected[i] = (compare_checkerboard & (i[0] ^ compare_row0)) ^ compare_invert;
  end

  // sticky fail flag
  always_ff @(posedge clk) begin
    if (rst || bist.clear)
      fail <= 1'b0;
    else if (bist.compare && read_data != expected)
      fail <= 1'b1;
  end

  assign bist_fail = fail;

endmodule
