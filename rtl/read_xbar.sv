module read_xbar (
  input  logic clk,
  input  logic scan_en,

  input  logic [1:0][3:0][255:0] half_data,
  input  logic [3:0] port_load,
  input  logic skid_load,
  input  logic use_skid,
  input  logic [5:0][1:0] lane_port,
  output logic [5:0][255:0] lane_data
);

  logic [3:0][255:0] port_in;
  logic [3:0][255:0] port_register;
  logic [3:0][255:0] skid_register;
  logic [3:0][255:0] source;
  logic skid_clk;

  // only one bank drives a port in a cycle, so the halves merge by OR
  assign port_in = half_data[0] | half_data[1];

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
