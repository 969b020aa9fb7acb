module sram_64x256
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  bist_bus_t bist,

  input  logic ce,
  input  logic we,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  output logic bist_fail
);

  logic [255:0] pattern;
  logic [255:0] expected;
  logic macro_ce;
  logic macro_we;
  logic [5:0] macro_address;
  logic [255:0] macro_write_data;
  logic expected_row0;
  logic expected_invert;
  logic expected_checkerboard;
  logic mismatch;

  // test pattern of the current and the previous cycle
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      pattern[i] = bist.invert ^ (bist.checkerboard & (i[0] ^ bist.address[0]));
      expected[i] = expected_invert ^ (expected_checkerboard & (i[0] ^ expected_row0));
    end
  end

  // collar
  assign macro_ce = ~test_mode & (bist.select ? bist.enable : ce);
  assign macro_we = bist.select ? bist.write : we;
  assign macro_address = bist.select ? bist.address : address;
  assign macro_write_data = bist.select ? pattern : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_we),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // comparator
  always_ff @(posedge clk) begin
    expected_row0 <= bist.address[0];
    expected_invert <= bist.invert;
    expected_checkerboard <= bist.checkerboard;
  end

  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk) begin
    if (rst || bist.clear) begin
      bist_fail <= 1'b0;
    end else if (bist.compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
