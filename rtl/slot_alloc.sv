module slot_alloc (
  input  logic clk,
  input  logic rst,
  input  logic hold,

  output logic sa_valid,
  input  logic sa_ready,
  output logic [9:0] sa_slot,

  input  logic release_valid,
  input  logic [10:0] close_seq,
  input  logic count_idle,
  output logic [10:0] alloc_seq,
  output logic [10:0] release_seq,
  output logic [10:0] slots_allocated,
  output logic [10:0] slots_open,
  output logic idle
);

  logic [10:0] alloc_q;
  logic [10:0] release_q;
  logic [10:0] alloc_next;
  logic [10:0] release_next;
  logic offer_q;
  logic transfer;

  assign transfer = sa_valid & sa_ready;
  assign alloc_next = alloc_q + 11'(transfer);
  assign release_next = release_q + 11'(release_valid);

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
      release_q <= '0;
      offer_q <= 1'b0;
    end else begin
      alloc_q <= alloc_next;
      release_q <= release_next;
      offer_q <= (alloc_next - release_next) != 11'd1024;
    end
  end

  // hold is decoded from registers, so the offer closes in the first held cycle
  assign sa_valid = offer_q & ~hold;
  assign sa_slot = alloc_q[9:0];

  assign alloc_seq = alloc_q;
  assign release_seq = release_q;
  assign slots_allocated = alloc_q - release_q;
  assign slots_open = alloc_q - close_seq;
  assign idle = (alloc_q == release_q) & count_idle;

endmodule
