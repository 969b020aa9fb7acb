module ref_queue
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  beat_t in_beat,
  input  logic [1:0] in_bound,

  output logic out_valid,
  input  logic out_ready,
  output beat_t out_beat,
  output logic [1:0] out_bound,

  output logic [3:0] occupancy,
  output logic empty
);

  localparam int DEPTH = 4;
  localparam int ARRAY = DEPTH - 1;

  // The oldest stored beat waits in a head register, so the walker sees
  // either that register or the beat register of the ingress.
  logic head_valid_q;
  beat_t head_beat_q;
  logic [1:0] head_bound_q;

  beat_t entry_beat_q [ARRAY];
  logic [1:0] entry_bound_q [ARRAY];
  beat_t read_beat;
  logic [1:0] read_bound;
  logic [1:0] read_q;
  logic [1:0] write_q;
  logic [1:0] stored_q;

  logic pass_through;
  logic store;
  logic head_leaves;
  logic head_from_array;
  logic head_from_input;
  logic push;
  logic pop;
  logic head_load;
  logic head_clk;

  assign out_valid = head_valid_q | in_valid;
  assign out_beat = head_valid_q ? head_beat_q : in_beat;
  assign out_bound = head_valid_q ? head_bound_q : in_bound;

  assign pass_through = ~head_valid_q & out_ready;
  assign store = in_valid & ~pass_through;
  assign head_leaves = head_valid_q & out_ready;
  assign head_from_array = head_leaves & (stored_q != 2'd0);
  assign head_from_input = store & ((head_leaves & (stored_q == 2'd0)) | ~head_valid_q);
  assign pop = head_from_array;
  assign push = store & ~head_from_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      read_q <= 2'd0;
      write_q <= 2'd0;
      stored_q <= 2'd0;
    end else begin
      head_valid_q <= head_from_array | head_from_input | (head_valid_q & ~out_ready);
      if (pop)
        read_q <= (read_q == 2'(ARRAY - 1)) ? 2'd0 : read_q + 2'd1;
      if (push)
        write_q <= (write_q == 2'(ARRAY - 1)) ? 2'd0 : write_q + 2'd1;
      if (push & ~pop)
        stored_q <= stored_q + 2'd1;
      else if (pop & ~push)
        stored_q <= stored_q - 2'd1;
    end
  end

  assign head_load = head_from_array | head_from_input;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The read pointer wraps after the last entry, so a pointer of 3 never occurs
  // and only the entries are selected.
  always_comb begin
    read_beat = entry_beat_q[0];
    read_bound = entry_bound_q[0];
    for (int e = 1; e < ARRAY; e++) begin
      if (read_q == 2'(e)) begin
        read_beat = entry_beat_q[e];
        read_bound = entry_bound_q[e];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_from_array) begin
      head_beat_q <= read_beat;
      head_bound_q <= read_bound;
    end else begin
      head_beat_q <= in_beat;
      head_bound_q <= in_bound;
    end
  end

  // The free entry at write_q takes every incoming beat. Only the pointer
  // depends on the walker taking it.
  for (genvar e = 0; e < ARRAY; e++) begin : g_entry
    logic entry_clk;
    beat_t beat_q;
    logic [1:0] bound_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_q == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= in_beat;
      bound_q <= in_bound;
    end

    assign entry_beat_q[e] = beat_q;
    assign entry_bound_q[e] = bound_q;
  end

  assign occupancy = {3'd0, head_valid_q} + {2'b00, stored_q};
  assign empty = ~head_valid_q;

  // rs_ready admits at most five beats ahead of the walker's output, one of
  // them in the walk register, so the head and three entries never fill.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && stored_q == 2'(ARRAY)));
    end
  end

endmodule
