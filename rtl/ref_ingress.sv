module ref_ingress
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,

  input  logic rs_valid,
  output logic rs_ready,
  input  logic [59:0] rs_slot,
  input  logic [2:0] rs_count,
  input  logic [5:0] rs_restart,
  input  logic [2:0] rs_topology,
  input  logic rs_end_of_draw,

  input  logic [9:0] window,
  input  logic provoke_last,
  input  logic [10:0] alloc_seq,
  input  logic [10:0] release_seq,
  input  logic count_ready,
  input  logic [2:0] owed_credit,

  output logic beat_valid,
  output beat_t beat,
  output logic [1:0] beat_bound,
  output logic [5:0] inc_valid,
  output logic [5:0][9:0] inc_slot,
  output logic [10:0] close_seq,
  output logic err_range,
  output logic err_topology_change,
  output logic err_bad_topology,
  output logic err_bad_count,
  output logic idle
);

  // walker cycles that one beat may take
  function automatic logic [1:0] walk_bound(input logic [2:0] topology, input logic [2:0] count, input logic single_pair);
    logic [1:0] bound;
    bound = 2'd1;
    case (topology)
      TOPO_LIST: bound = (count <= 3'd3 || single_pair) ? 2'd1 : 2'd2;
      TOPO_STRIP: bound = (count <= 3'd2) ? 2'd1 : (count <= 3'd4) ? 2'd2 : 2'd3;
      TOPO_FAN: bound = (count <= 3'd2) ? 2'd1 : (count <= 3'd4) ? 2'd2 : 2'd3;
      TOPO_STRIP_ADJ: bound = (count <= 3'd4) ? 2'd1 : 2'd2;
      default: bound = 2'd1;
    endcase
    return bound;
  endfunction

  function automatic logic [1:0] walk_bound_limit(input logic [2:0] topology);
    logic [1:0] bound;
    case (topology)
      TOPO_LIST: bound = 2'd2;
      TOPO_LIST_ADJ: bound = 2'd1;
      TOPO_STRIP_ADJ: bound = 2'd2;
      default: bound = 2'd3;
    endcase
    return bound;
  endfunction

  // two triangles that share at least two vertices fit one pair
  function automatic logic shares_edge(input logic [2:0][9:0] first, input logic [2:0][9:0] second);
    logic [1:0] shared_vertices;
    shared_vertices = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (second[k] == first[0] || second[k] == first[1] || second[k] == first[2])
        shared_vertices = shared_vertices + 2'd1;
    end
    return shared_vertices >= 2'd2;
  endfunction

  logic rs_ready_q;
  logic accept;
  logic [5:0][9:0] lane_slot;
  logic [5:0] lane_used;
  logic [5:0] lane_reference;
  logic [5:0] lane_after_close;
  logic [5:0] lane_before_alloc;
  logic [5:0] lane_open;
  logic [10:0] open_count;
  logic all_open;
  logic open_wraps;
  logic bad_count;
  logic bad_topology;
  logic topology_change;
  logic range_error;
  logic beat_error;
  logic end_of_draw;
  logic [2:0] beat_topology;
  logic beat_provoke_last;
  logic [9:0] beat_window;

  // draw state
  logic in_draw_q;
  logic [2:0] draw_topology_q;
  logic [9:0] draw_window_q;
  logic draw_provoke_q;
  logic in_draw_next;
  logic [2:0] draw_topology_next;

  // list phase, to spot a beat of two aligned triangles
  logic [1:0] list_phase_q;
  logic [1:0] list_phase_next;
  logic single_pair;
  logic [1:0] single_bound;
  logic [1:0] other_bound;
  logic [1:0] input_bound;

  // owed walker cycles
  logic [3:0] owed_q;
  logic [3:0] owed_next;
  logic [1:0] single_added;
  logic [1:0] other_added;
  logic [1:0][3:0][3:0] owed_after;
  logic [1:0][3:0][3:0] fits_after;
  logic [1:0] next_bound_limit;
  logic owed_fits;

  // beat register
  logic beat_valid_q;
  beat_t beat_q;
  logic [1:0] beat_bound_q;

  // increments and errors
  logic [5:0] inc_valid_q;
  logic [5:0][9:0] inc_slot_q;
  logic err_range_q;
  logic err_topology_change_q;
  logic err_bad_topology_q;
  logic err_bad_count_q;

  // closure pipeline
  logic closure1_valid_q;
  logic closure1_end_q;
  logic closure1_wrap_q;
  logic [9:0] closure1_window_q;
  logic [5:0] lane_wrap_q;
  logic [5:0][10:0] lane_key;
  logic [5:0] lane_newest;
  logic [10:0] newest_key;
  logic closure2_valid_q;
  logic closure2_reference_q;
  logic closure2_end_q;
  logic [9:0] closure2_window_q;
  logic [10:0] closure2_seq_q;
  logic [10:0] newest_distance;
  logic newest_advance;
  logic closure3_valid_q;
  logic closure3_end_q;
  logic [9:0] closure3_window_q;
  logic [10:0] newest_q;
  logic [10:0] close_candidate;
  logic closure4_valid_q;
  logic [10:0] closure4_seq_q;
  logic [10:0] close_step;
  logic [10:0] close_ahead_q;
  logic [10:0] close_delay_q;
  logic [10:0] close_seq_q;

  assign accept = rs_valid & rs_ready;
  assign lane_slot = rs_slot;

  // protocol checks on the incoming beat
  assign bad_count = rs_count > 3'd6;
  assign bad_topology = rs_topology > TOPO_STRIP_ADJ;
  assign topology_change = in_draw_q & ~bad_topology & (rs_topology != draw_topology_q);

  // open slots are [close_ahead, alloc) in ring order
  assign open_count = alloc_seq - close_ahead_q;
  assign all_open = open_count == 11'h400;
  assign open_wraps = close_ahead_q[9:0] > alloc_seq[9:0];

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_used[lane] = (3'(lane) < rs_count) & ~bad_count;
      lane_reference[lane] = lane_used[lane] & ~rs_restart[lane];
      lane_after_close[lane] = lane_slot[lane] >= close_ahead_q[9:0];
      lane_before_alloc[lane] = lane_slot[lane] < alloc_seq[9:0];
      if (open_wraps)
        lane_open[lane] = all_open | lane_after_close[lane] | lane_before_alloc[lane];
      else
        lane_open[lane] = all_open | (lane_after_close[lane] & lane_before_alloc[lane]);
    end
  end

  assign range_error = |(lane_reference & ~lane_open);
  assign beat_error = bad_count | bad_topology | topology_change | range_error;
  assign end_of_draw = rs_end_of_draw | topology_change;

  // conventions of the draw, sampled at its first beat
  assign beat_topology = in_draw_q ? draw_topology_q : (bad_topology ? TOPO_LIST : rs_topology);
  assign beat_provoke_last = in_draw_q ? draw_provoke_q : provoke_last;
  assign beat_window = in_draw_q ? draw_window_q : window;

  assign in_draw_next = accept ? (~end_of_draw & (in_draw_q | ~bad_topology)) : in_draw_q;
  assign draw_topology_next = (accept & ~in_draw_q) ? rs_topology : draw_topology_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_draw_q <= 1'b0;
      draw_topology_q <= TOPO_LIST;
      draw_window_q <= 10'd512;
      draw_provoke_q <= 1'b0;
    end else if (accept) begin
      in_draw_q <= in_draw_next;
      if (~in_draw_q) begin
        draw_topology_q <= rs_topology;
        draw_window_q <= window;
        draw_provoke_q <= provoke_last;
      end
    end
  end

  // list phase after the beat in R0, counted as the walker counts it
  always_comb begin
    logic restart_seen;
    logic [1:0] since_restart;
    restart_seen = 1'b0;
    since_restart = 2'd0;
    for (int lane = 0; lane < 6; lane++) begin
      if (3'(lane) < beat_q.count) begin
        if (beat_q.restart[lane]) begin
          restart_seen = 1'b1;
          since_restart = 2'd0;
        end else begin
          since_restart = (since_restart == 2'd2) ? 2'd0 : since_restart + 2'd1;
        end
      end
    end
    list_phase_next = list_phase_q;
    if (beat_valid_q) begin
      if (beat_q.end_of_draw)
        list_phase_next = 2'd0;
      else if (beat_q.topology == TOPO_LIST && restart_seen)
        list_phase_next = since_restart;
      else if (beat_q.topology == TOPO_LIST)
        list_phase_next = 2'((5'(list_phase_q) + 5'(beat_q.count)) % 5'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      list_phase_q <= 2'd0;
    else
      list_phase_q <= list_phase_next;
  end

  // The slot compare of single_pair is the slowest input path, so both
  // outcomes are carried to the end.
  assign single_pair = (list_phase_next == 2'd0) & (rs_count == 3'd6) & (rs_restart == 6'd0) & shares_edge(lane_slot[2:0], lane_slot[5:3]);
  assign single_bound = walk_bound(beat_topology, rs_count, 1'b1);
  assign other_bound = walk_bound(beat_topology, rs_count, 1'b0);
  assign input_bound = single_pair ? single_bound : other_bound;

  // owed walker cycles and rs_ready
  // A beat accepted at the next edge meets the latency limit when the cycles
  // ahead of it (at least one) plus its own bound stay within four. The result
  // is prepared for every bound and for both walker cases, so the late inputs
  // only select it. The table is indexed by the bound limit itself, 1 to 3,
  // and its entry 0 only fills the range of the index.
  always_comb begin
    for (int steps = 0; steps < 2; steps++) begin
      for (int added = 0; added < 4; added++) begin
        logic [3:0] base;
        logic [3:0] ahead;
        base = owed_q - ((steps == 1) ? {2'b00, owed_credit[1:0]} : 4'd0);
        ahead = base + 4'(added) - ((base != 4'd0) ? 4'd1 : 4'd0);
        owed_after[steps][added] = base + 4'(added);
        fits_after[steps][added][0] = 1'b0;
        fits_after[steps][added][1] = ahead <= 4'd3;
        fits_after[steps][added][2] = ahead <= 4'd2;
        fits_after[steps][added][3] = ahead <= 4'd1;
      end
    end
  end

  assign single_added = accept ? single_bound : 2'd0;
  assign other_added = accept ? other_bound : 2'd0;
  assign next_bound_limit = in_draw_next ? walk_bound_limit(draw_topology_next) : 2'd3;
  assign owed_next = single_pair ? owed_after[owed_credit[2]][single_added] : owed_after[owed_credit[2]][other_added];
  assign owed_fits = single_pair ? fits_after[owed_credit[2]][single_added][next_bound_limit] : fits_after[owed_credit[2]][other_added][next_bound_limit];

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 4'd0;
      rs_ready_q <= 1'b0;
    end else begin
      owed_q <= owed_next;
      rs_ready_q <= ~hold & count_ready & owed_fits;
    end
  end

  // hold also masks the ready registered in the cycle before it rose. It comes
  // from registers, so no path runs from the port inputs to rs_ready.
  assign rs_ready = rs_ready_q & ~hold;

  // beat register (R0)
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q.slot <= lane_slot;
      beat_q.count <= beat_error ? 3'd0 : rs_count;
      beat_q.restart <= rs_restart;
      beat_q.topology <= beat_topology;
      beat_q.end_of_draw <= end_of_draw;
      beat_q.provoke_last <= beat_provoke_last;
      beat_bound_q <= input_bound;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat = beat_q;
  assign beat_bound = beat_bound_q;

  // increments and error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid_q <= 6'd0;
      err_range_q <= 1'b0;
      err_topology_change_q <= 1'b0;
      err_bad_topology_q <= 1'b0;
      err_bad_count_q <= 1'b0;
    end else begin
      inc_valid_q <= (accept & ~beat_error) ? lane_reference : 6'd0;
      err_range_q <= accept & range_error;
      err_topology_change_q <= accept & topology_change;
      err_bad_topology_q <= accept & bad_topology;
      err_bad_count_q <= accept & bad_count;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      inc_slot_q <= lane_slot;
      lane_wrap_q <= ~lane_after_close;
    end
  end

  assign inc_valid = inc_valid_q;
  assign inc_slot = inc_slot_q;
  assign err_range = err_range_q;
  assign err_topology_change = err_topology_change_q;
  assign err_bad_topology = err_bad_topology_q;
  assign err_bad_count = err_bad_count_q;

  // closure stage 1: newest slot of the beat
  // A slot below close_ahead has wrapped in the ring, so its key gets a high bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      closure1_valid_q <= 1'b0;
    end else begin
      closure1_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      closure1_end_q <= end_of_draw;
      closure1_wrap_q <= close_ahead_q[10];
      closure1_window_q <= beat_window;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++)
      lane_key[lane] = {lane_wrap_q[lane], inc_slot_q[lane]};
    for (int lane = 0; lane < 6; lane++) begin
      lane_newest[lane] = inc_valid_q[lane];
      for (int other = 0; other < 6; other++) begin
        if (other < lane && inc_valid_q[other] && lane_key[other] >= lane_key[lane])
          lane_newest[lane] = 1'b0;
        if (other > lane && inc_valid_q[other] && lane_key[other] > lane_key[lane])
          lane_newest[lane] = 1'b0;
      end
    end
    newest_key = 11'd0;
    for (int lane = 0; lane < 6; lane++)
      newest_key = newest_key | (lane_newest[lane] ? lane_key[lane] : 11'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closure2_valid_q <= 1'b0;
    end else begin
      closure2_valid_q <= closure1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (closure1_valid_q) begin
      closure2_reference_q <= |inc_valid_q;
      closure2_end_q <= closure1_end_q;
      closure2_window_q <= closure1_window_q;
      closure2_seq_q <= {closure1_wrap_q ^ newest_key[10], newest_key[9:0]};
    end
  end

  // closure stage 2: newest referenced slot of the ring
  assign newest_distance = closure2_seq_q - newest_q;
  assign newest_advance = closure2_valid_q & closure2_reference_q & (newest_distance != 11'd0) & (~newest_distance[10] | (newest_distance == 11'h400));

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_q <= 11'h7ff;
      closure3_valid_q <= 1'b0;
    end else begin
      if (newest_advance)
        newest_q <= closure2_seq_q;
      closure3_valid_q <= closure2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (closure2_valid_q) begin
      closure3_end_q <= closure2_end_q;
      closure3_window_q <= closure2_window_q;
    end
  end

  // closure stage 3: a reference to slot s + W closes s, an end of draw closes
  // every slot up to the newest one referenced
  assign close_candidate = closure3_end_q ? (newest_q + 11'd1) : (newest_q + 11'd1 - {1'b0, closure3_window_q});

  always_ff @(posedge clk) begin
    if (rst)
      closure4_valid_q <= 1'b0;
    else
      closure4_valid_q <= closure3_valid_q;
  end

  always_ff @(posedge clk) begin
    if (closure3_valid_q)
      closure4_seq_q <= close_candidate;
  end

  // closure stage 4: close_ahead only moves forward
  assign close_step = closure4_seq_q - close_ahead_q;

  always_ff @(posedge clk) begin
    if (rst)
      close_ahead_q <= 11'd0;
    else if (closure4_valid_q && close_step != 11'd0 && close_step <= 11'h400)
      close_ahead_q <= closure4_seq_q;
  end

  // The range check uses close_ahead. The count unit sees the closure two
  // cycles later, so every increment of a beat that passed the check is
  // counted before its slot closes.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_delay_q <= 11'd0;
      close_seq_q <= 11'd0;
    end else begin
      close_delay_q <= close_ahead_q;
      close_seq_q <= close_delay_q;
    end
  end

  assign close_seq = close_seq_q;

  assign idle = ~beat_valid_q & ~closure1_valid_q & ~closure2_valid_q & ~closure3_valid_q & ~closure4_valid_q & (close_seq_q == close_ahead_q) & (owed_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (owed_q <= 4'd5);
      assert (!owed_credit[2] || {2'b00, owed_credit[1:0]} <= owed_q);
      assert ((close_seq_q - release_seq) <= 11'h400);
    end
  end

endmodule
