module written_board
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic set_valid,
  input  logic [9:0] set_slot,
  input  logic clear_valid,
  input  logic [9:0] clear_slot,

  output logic [SLOTS-1:0] written
);

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (clear_valid && clear_slot == 10'(s))
          written[s] <= 1'b0;
        else if (set_valid && set_slot == 10'(s))
          written[s] <= 1'b1;
      end
    end
  end

endmodule
