module read_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic scan_en,

  input  logic [NUM_BANKS-1:0][3:0][255:0] bank_port_data,
  input  logic [3:0] port_load,
  input  logic skid_load,
  input  logic use_skid,
  input  logic [5:0][1:0] lane_port,
  output logic [5:0][255:0] lane_data
);

  localparam int BANK_PAIRS = NUM_BANKS / 2;

  logic [BANK_PAIRS-1:0][3:0][255:0] pair_data;
  logic [3:0][255:0] port_in;
  logic [3:0][255:0] port_register;
  logic [3:0][255:0] skid_register;
  logic [3:0][255:0] source;
  logic skid_clk;

  // bank pair merge, then the merge of the pairs
  // only one bank drives a port in a cycle, so the merge is a plain AND-OR
  always_comb begin
    for (int k = 0; k < BANK_PAIRS; k++) begin
      for (int p = 0; p < 4; p++) begin
        pair_data[k][p] = bank_port_data[2*k][p] | bank_port_data[2*k+1][p];
      end
    end
    for (int p = 0; p < 4; p++) begin
      port_in[p] = '0;
      for (int k = 0; k < BANK_PAIRS; k++) begin
        port_in[p] = port_in[p] | pair_data[k][p];
      end
    end
  end

  // port registers and skid entry
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic port_clk;
    logic [255:0] port_q;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_load[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_q <= port_in[p];
    end

    assign port_register[p] = port_q;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_register <= port_register;
  end

  // lane steering
  assign source = use_skid ? skid_register : port_register;

  always_comb begin
    for (int l = 0; l < 6; l++) begin
      lane_data[l] = source[lane_port[l]];
    end
  end

endmodule
