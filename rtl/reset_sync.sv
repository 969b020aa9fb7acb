module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_next
);

  logic released;
  logic [1:0] tree;

  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (released)
  );

  always_ff @(posedge clk) begin
    tree[0] <= ~released;
    tree[1] <= tree[0];
  end

  assign reset = tree[1];
  assign reset_next = tree[0];

endmodule
