module vertex_bank
  import spray_pa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  bist_bus_t bist,
  input  logic freeze,

  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [5:0] cmd_row,
  input  logic [1:0] cmd_macro,
  input  logic [1:0] cmd_port,
  input  logic [255:0] write_data,

  input  logic [3:0][255:0] chain_data,
  output logic [3:0][255:0] port_data,
  output logic [VERTEX_MACROS/NUM_BANKS-1:0] bist_fail
);

  localparam int MACROS = VERTEX_MACROS / NUM_BANKS;

  logic frozen_read;
  logic issue;
  logic issue_read;
  logic row_read;
  logic [5:0] row;
  logic [MACROS-1:0][3:0] row_select;
  logic [MACROS-1:0] macro_ce;
  logic macro_we;
  logic [5:0] macro_address;
  logic [MACROS-1:0][255:0] read_data;

  // a frozen bank re-reads the row its macro last sampled, so the data stays on rd_out
  assign frozen_read = freeze & row_read;
  assign issue = cmd_valid & (~freeze | (cmd_write & ~row_read));
  assign issue_read = issue & ~cmd_write;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (frozen_read)
        macro_ce[m] = |row_select[m];
      else
        macro_ce[m] = issue & (cmd_macro == 2'(m));
    end
  end

  assign macro_we = ~frozen_read & cmd_write;
  assign macro_address = frozen_read ? row : cmd_row;

  // row register
  always_ff @(posedge clk) begin
    if (rst) begin
      row_read <= 1'b0;
      row_select <= '0;
    end else if (!freeze) begin
      row_read <= issue_read;
      for (int m = 0; m < MACROS; m++) begin
        for (int p = 0; p < 4; p++) begin
          row_select[m][p] <= issue_read & (cmd_macro == 2'(m)) & (cmd_port == 2'(p));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && issue_read) begin
      row <= cmd_row;
    end
  end

  // macros
  sram_64x256 u_mem0 (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .bist       (bist),
    .ce         (macro_ce[0]),
    .we         (macro_we),
    .address    (macro_address),
    .write_data (write_data),
    .read_data  (read_data[0]),
    .bist_fail  (bist_fail[0])
  );

  sram_64x256 u_mem1 (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .bist       (bist),
    .ce         (macro_ce[1]),
    .we         (macro_we),
    .address    (macro_address),
    .write_data (write_data),
    .read_data  (read_data[1]),
    .bist_fail  (bist_fail[1])
  );

  if (MACROS == 4) begin : g_upper
    sram_64x256 u_mem2 (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .bist       (bist),
      .ce         (macro_ce[2]),
      .we         (macro_we),
      .address    (macro_address),
      .write_data (write_data),
      .read_data  (read_data[2]),
      .bist_fail  (bist_fail[2])
    );

    sram_64x256 u_mem3 (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .bist       (bist),
      .ce         (macro_ce[3]),
      .we         (macro_we),
      .address    (macro_address),
      .write_data (write_data),
      .read_data  (read_data[3]),
      .bist_fail  (bist_fail[3])
    );
  end

  // read port gating, merged with the data of the banks further out
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_data[p] = chain_data[p];
      for (int m = 0; m < MACROS; m++) begin
        port_data[p] = port_data[p] | (read_data[m] & {256{row_select[m][p]}});
      end
    end
  end

endmodule
