module topo_walker
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic beat_valid,
  output logic beat_ready,
  input  beat_t beat,
  input  logic [1:0] beat_bound,
  output logic [2:0] owed_credit,

  output logic pair_valid,
  input  logic pair_ready,
  output pair_t pair,

  output logic idle
);

  localparam int RING = 16;
  localparam logic [2:0] BEFORE_BEAT = 3'd7;

  function automatic logic [3:0] phase_add(input logic [3:0] phase, input logic [2:0] step);
    logic [4:0] sum;
    sum = {1'b0, phase} + {2'b00, step};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  function automatic logic [2:0] length_add(input logic [2:0] length, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, length} + {1'b0, step};
    return (sum > 4'd7) ? 3'd7 : sum[2:0];
  endfunction

  function automatic logic triangle_at(input logic [2:0] topology, input logic [3:0] phase, input logic [2:0] length);
    logic found;
    case (topology)
      TOPO_LIST: found = (phase == 4'd2) || (phase == 4'd5) || (phase == 4'd8) || (phase == 4'd11);
      TOPO_STRIP: found = length >= 3'd2;
      TOPO_FAN: found = length >= 3'd2;
      TOPO_LIST_ADJ: found = (phase == 4'd5) || (phase == 4'd11);
      TOPO_STRIP_ADJ: found = (length >= 3'd5) && phase[0];
      default: found = 1'b0;
    endcase
    return found;
  endfunction

  // entries that a triangle's run still needs, counted back from its lane
  function automatic logic [4:0] keep_after(input logic [2:0] topology);
    logic [4:0] keep;
    case (topology)
      TOPO_STRIP: keep = 5'd2;
      TOPO_FAN: keep = 5'd1;
      TOPO_STRIP_ADJ: keep = 5'd4;
      default: keep = 5'd0;
    endcase
    return keep;
  endfunction

  // lane distance between the two triangles of a pair
  function automatic logic [5:0] next_triangle(input logic [2:0] topology, input logic [5:0] lane);
    logic [5:0] next;
    case (topology)
      TOPO_STRIP: next = lane << 1;
      TOPO_FAN: next = lane << 1;
      TOPO_STRIP_ADJ: next = lane << 2;
      TOPO_LIST: next = lane << 3;
      default: next = 6'd0;
    endcase
    return next;
  endfunction

  function automatic logic shares_edge(input logic [2:0][9:0] first, input logic [2:0][9:0] second);
    logic [1:0] shared_vertices;
    shared_vertices = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (second[k] == first[0] || second[k] == first[1] || second[k] == first[2])
        shared_vertices = shared_vertices + 2'd1;
    end
    return shared_vertices >= 2'd2;
  endfunction

  // reference ring, one entry per lane in arrival order
  logic [RING-1:0][9:0] ring_slot_q;
  logic [RING-1:0] ring_reference_q;
  logic [4:0] write_pointer_q;
  logic [4:0] retire_pointer_q;
  logic [4:0] finish_pointer_q;

  // run carried from beat to beat
  logic [4:0][9:0] carry_q;
  logic [3:0] run_phase_q;
  logic [2:0] run_length_q;
  logic [9:0] pivot_q;
  logic pin_active_q;
  logic [2:0] pin_run_q;

  // decode of the beat being loaded
  logic load;
  logic [5:0] lane_used;
  logic [5:0] lane_restart;
  logic [5:0][3:0] lane_phase;
  logic [5:0][2:0] lane_length;
  logic [5:0][2:0] lane_run_start;
  logic [5:0] lane_triangle;
  logic [5:0] lane_winding;
  logic [5:0] lane_first;
  logic [5:0] lane_restart_after;
  logic [2:0] last_restart;
  logic [4:0] load_restart_finish;
  logic [5:0] lane_pairable;
  logic [5:0] lane_last;
  logic [5:0] lane_last_single;
  logic [5:0] lane_continues_single;
  logic [5:0] lane_continues;
  logic [2:0] lane_share;
  logic [10:0][9:0] load_view;
  logic [3:0] next_phase;
  logic [2:0] next_length;
  logic [9:0] next_pivot;
  logic [9:0] restart_pivot;
  logic [4:0][9:0] next_carry;

  // beat under walk
  logic walk_valid_q;
  logic [2:0] walk_topology_q;
  logic walk_end_q;
  logic walk_provoke_last_q;
  logic [1:0] walk_bound_q;
  logic [1:0] walk_cycles_q;
  logic [5:0] walk_done_q;
  logic [5:0] walk_restart_q;
  logic [5:0] walk_triangle_q;
  logic [5:0] walk_winding_q;
  logic [5:0] walk_first_q;
  logic [5:0] walk_pairable_q;
  logic [5:0] walk_last_q;
  logic [5:0] walk_last_single_q;
  logic [5:0] walk_continues_single_q;
  logic [5:0] walk_continues_q;
  logic [5:0][2:0] walk_run_start_q;
  logic [4:0] walk_finish_base_q;
  logic [4:0] walk_end_finish_q;
  logic [4:0] walk_restart_finish_q;
  logic [5:0] walk_restart_after_q;
  logic [10:0][9:0] walk_view_q;
  logic [9:0] walk_pivot_q;

  // pair selection
  logic fan;
  logic [5:0] remaining;
  logic [5:0] first_lane;
  logic [5:0] second_lane;
  logic [5:0] end_lane;
  logic has_triangle;
  logic pair_two;
  logic final_pair;
  logic [5:0] covered;
  logic [6:0] option_select;
  logic [6:0] option_two;
  logic [6:0] option_final;
  logic [6:0][5:0] option_end;
  logic [6:0][5:0] option_covered;
  logic [6:0][4:0] option_finish;
  logic [6:0][4:0] option_retire;
  logic [6:0][5:0] option_more;
  logic [6:0] option_pin;
  logic [6:0] option_unpin;
  logic [8:0][4:0] finish_value;
  logic [8:0][5:0] candidate_more;
  logic [8:0][4:0] candidate_retire;
  logic [4:0] finish_select;
  logic [4:0] retire_next;
  logic [5:0] retire_more;
  logic [5:0] same_run;
  logic [5:0] pinned_run;
  logic pin_now;
  logic unpin_now;
  logic emit;
  logic pair_content;
  logic advance;
  logic step;
  pair_t next_pair;
  logic pair_valid_q;
  pair_t pair_q;

  // decode: run position of every lane
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_used[lane] = 3'(lane) < beat.count;
      lane_restart[lane] = lane_used[lane] & beat.restart[lane];
    end
    for (int lane = 0; lane < 6; lane++) begin
      lane_phase[lane] = phase_add(run_phase_q, 3'(lane));
      lane_length[lane] = length_add(run_length_q, 3'(lane));
      lane_run_start[lane] = (run_length_q == 3'd0) ? 3'd0 : BEFORE_BEAT;
      for (int last = 0; last < lane; last++) begin
        if (lane_restart[last] && ((lane_restart >> (last + 1)) & (6'h3f >> (6 - lane + last + 1))) == 6'd0) begin
          lane_phase[lane] = 4'(lane - last - 1);
          lane_length[lane] = 3'(lane - last - 1);
          lane_run_start[lane] = 3'(last + 1);
        end
      end
      lane_triangle[lane] = lane_used[lane] & ~lane_restart[lane] & triangle_at(beat.topology, lane_phase[lane], lane_length[lane]);
      lane_first[lane] = lane_length[lane] == 3'd2;
      if (beat.topology == TOPO_STRIP)
        lane_winding[lane] = lane_phase[lane][0];
      else if (beat.topology == TOPO_STRIP_ADJ)
        lane_winding[lane] = lane_phase[lane][1:0] == 2'd3;
      else
        lane_winding[lane] = 1'b0;
    end
  end

  // restarts of the beat, for the finish pointer
  always_comb begin
    last_restart = 3'd0;
    for (int lane = 0; lane < 6; lane++) begin
      if (lane_restart[lane])
        last_restart = 3'(lane);
      lane_restart_after[lane] = (lane_restart >> (lane + 1)) != 6'd0;
    end
    load_restart_finish = write_pointer_q + 5'(last_restart) + 5'd1;
  end

  // lane after the last restart
  // A restart in lane 5 leaves no lane after it in the beat, so only lanes 0 to 4 choose.
  always_comb begin
    restart_pivot = beat.slot[1];
    for (int lane = 1; lane < 5; lane++) begin
      if (lane_restart[lane])
        restart_pivot = beat.slot[lane + 1];
    end
  end

  // run state for the next beat
  always_comb begin
    logic [2:0] tail;
    logic restart_seen;
    restart_seen = lane_restart != 6'd0;
    tail = beat.count - last_restart - 3'd1;
    next_pivot = pivot_q;
    if (beat.end_of_draw) begin
      next_phase = 4'd0;
      next_length = 3'd0;
    end else if (restart_seen) begin
      next_phase = {1'b0, tail};
      next_length = tail;
      if (tail != 3'd0)
        next_pivot = restart_pivot;
    end else begin
      next_phase = phase_add(run_phase_q, beat.count);
      next_length = length_add(run_length_q, beat.count);
      if (run_length_q == 3'd0 && beat.count != 3'd0)
        next_pivot = beat.slot[0];
    end
  end

  // the five entries before the beat, then the beat's lanes
  always_comb begin
    for (int position = 0; position < 5; position++)
      load_view[position] = carry_q[position];
    for (int lane = 0; lane < 6; lane++)
      load_view[lane + 5] = beat.slot[lane];
  end

  // carry for the next beat
  // The ingress clears a count above six, so a count of six is the last choice.
  always_comb begin
    for (int position = 0; position < 5; position++) begin
      next_carry[position] = load_view[position + 6];
      for (int used = 0; used < 6; used++) begin
        if (beat.count == 3'(used))
          next_carry[position] = load_view[used + position];
      end
    end
  end

  // pairing and the last pair of the beat
  always_comb begin
    for (int lane = 0; lane < 3; lane++)
      lane_share[lane] = shares_edge({load_view[lane + 5], load_view[lane + 4], load_view[lane + 3]}, {load_view[lane + 8], load_view[lane + 7], load_view[lane + 6]});
    for (int lane = 0; lane < 6; lane++) begin
      lane_pairable[lane] = 1'b0;
      case (beat.topology)
        TOPO_STRIP: lane_pairable[lane] = (lane < 5) && lane_triangle[lane] && lane_triangle[lane + 1];
        TOPO_FAN: lane_pairable[lane] = (lane < 5) && lane_triangle[lane] && lane_triangle[lane + 1];
        TOPO_STRIP_ADJ: lane_pairable[lane] = (lane < 4) && lane_triangle[lane] && lane_triangle[lane + 2];
        TOPO_LIST: lane_pairable[lane] = (lane < 3) && lane_triangle[lane] && lane_triangle[lane + 3] && lane_share[lane];
        default: lane_pairable[lane] = 1'b0;
      endcase
    end
    for (int lane = 0; lane < 6; lane++) begin
      logic [2:0] pair_end;
      pair_end = 3'(lane);
      if (lane_pairable[lane]) begin
        case (beat.topology)
          TOPO_STRIP_ADJ: pair_end = 3'(lane + 2);
          TOPO_LIST: pair_end = 3'(lane + 3);
          default: pair_end = 3'(lane + 1);
        endcase
      end
      lane_last[lane] = 1'b1;
      for (int later = 0; later < 6; later++) begin
        if (later > pair_end && lane_triangle[later])
          lane_last[lane] = 1'b0;
      end
      lane_last_single[lane] = (lane_triangle >> (lane + 1)) == 6'd0;
      lane_continues[lane] = ~beat.end_of_draw;
      lane_continues_single[lane] = ~beat.end_of_draw;
      for (int later = 1; later < 6; later++) begin
        if (3'(later) == pair_end + 3'd1 && lane_used[later])
          lane_continues[lane] = ~lane_restart[later];
        if (later == lane + 1 && lane_used[later])
          lane_continues_single[lane] = ~lane_restart[later];
      end
    end
  end

  // pair of this cycle
  // Every result is prepared for each lane that may hold the first triangle
  // left (option 6 when none is left), and the first lane selects it.
  assign fan = walk_topology_q == TOPO_FAN;
  assign remaining = walk_triangle_q & ~walk_done_q;
  assign first_lane = remaining & (~remaining + 6'd1);
  assign has_triangle = remaining != 6'd0;
  assign option_select = {~has_triangle, first_lane};

  // finish pointer candidates
  // A triangle at entry x finishes the entries before x + 1 - keep, and a
  // restart finishes every entry up to itself.
  always_comb begin
    logic [4:0] lane_distance;
    logic [8:0][4:0] distance;
    lane_distance = walk_finish_base_q - retire_pointer_q;
    for (int lane = 0; lane < 6; lane++) begin
      finish_value[lane] = walk_finish_base_q + 5'(lane);
      distance[lane] = lane_distance + 5'(lane);
    end
    finish_value[6] = walk_restart_finish_q;
    finish_value[7] = walk_end_finish_q;
    finish_value[8] = finish_pointer_q;
    for (int choice = 6; choice < 9; choice++)
      distance[choice] = finish_value[choice] - retire_pointer_q;
    for (int choice = 0; choice < 9; choice++) begin
      for (int i = 0; i < 6; i++)
        candidate_more[choice][i] = distance[choice] > 5'(i);
      candidate_retire[choice] = (distance[choice] > 5'd6) ? (retire_pointer_q + 5'd6) : finish_value[choice];
    end
  end

  // fan pivot pinning
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      pinned_run[lane] = walk_run_start_q[lane] == pin_run_q;
      same_run[lane] = pinned_run[lane] & ~walk_first_q[lane];
    end
  end

  always_comb begin
    for (int option = 0; option < 7; option++) begin
      logic [5:0] newly;
      logic restart_later;
      logic [8:0] choice;
      if (option < 6) begin
        // A fan triangle of a new run goes alone while the old pivot is
        // still pinned, because pair_prep then has three free port registers.
        option_two[option] = walk_pairable_q[option] & ~(fan & pin_active_q & ~pinned_run[option]);
        option_final[option] = option_two[option] ? walk_last_q[option] : walk_last_single_q[option];
        option_end[option] = option_two[option] ? next_triangle(walk_topology_q, 6'd1 << option) : (6'd1 << option);
        option_pin[option] = fan & walk_first_q[option] & (option_two[option] ? walk_continues_q[option] : walk_continues_single_q[option]);
      end else begin
        option_two[option] = 1'b0;
        option_final[option] = 1'b1;
        option_end[option] = 6'd0;
        option_pin[option] = 1'b0;
      end
      option_covered[option] = option_final[option] ? 6'h3f : (option_end[option] | (option_end[option] - 6'd1));
      newly = option_covered[option] & ~walk_done_q;
      if (option < 6)
        restart_later = (option_end[option] & walk_restart_after_q) != 6'd0;
      else
        restart_later = (walk_restart_q & newly) != 6'd0;
      choice = {3'b000, option_end[option]};
      if (option_final[option] && walk_end_q)
        choice = 9'b010000000;
      else if (option_final[option] && restart_later)
        choice = 9'b001000000;
      else if (option == 6)
        choice = 9'b100000000;
      option_finish[option] = 5'd0;
      option_retire[option] = 5'd0;
      option_more[option] = 6'd0;
      for (int candidate = 0; candidate < 9; candidate++) begin
        if (choice[candidate]) begin
          option_finish[option] = option_finish[option] | finish_value[candidate];
          option_retire[option] = option_retire[option] | candidate_retire[candidate];
          option_more[option] = option_more[option] | candidate_more[candidate];
        end
      end
      option_unpin[option] = pin_active_q & ~option_pin[option] & (((walk_restart_q & newly) != 6'd0) | (option_final[option] & walk_end_q));
    end
  end

  always_comb begin
    pair_two = 1'b0;
    final_pair = 1'b0;
    end_lane = 6'd0;
    covered = 6'd0;
    finish_select = 5'd0;
    pin_now = 1'b0;
    unpin_now = 1'b0;
    retire_next = walk_valid_q ? 5'd0 : candidate_retire[8];
    retire_more = walk_valid_q ? 6'd0 : candidate_more[8];
    for (int option = 0; option < 7; option++) begin
      if (option_select[option]) begin
        pair_two = pair_two | option_two[option];
        final_pair = final_pair | option_final[option];
        end_lane = end_lane | option_end[option];
        covered = covered | option_covered[option];
        finish_select = finish_select | option_finish[option];
        pin_now = pin_now | (walk_valid_q & option_pin[option]);
        unpin_now = unpin_now | (walk_valid_q & option_unpin[option]);
        if (walk_valid_q) begin
          retire_next = retire_next | option_retire[option];
          retire_more = retire_more | option_more[option];
        end
      end
    end
  end

  assign second_lane = next_triangle(walk_topology_q, first_lane);

  always_comb begin
    logic [1:0][5:0] triangle_lane;
    triangle_lane[0] = first_lane;
    triangle_lane[1] = second_lane;
    next_pair = '0;
    next_pair.tri_valid = walk_valid_q ? {pair_two, has_triangle} : 2'b00;
    for (int t = 0; t < 2; t++) begin
      for (int lane = 0; lane < 6; lane++) begin
        if (triangle_lane[t][lane]) begin
          case (walk_topology_q)
            TOPO_LIST_ADJ, TOPO_STRIP_ADJ: begin
              next_pair.slot[3 * t] = walk_view_q[lane];
              next_pair.slot[3 * t + 1] = walk_view_q[lane + 2];
              next_pair.slot[3 * t + 2] = walk_view_q[lane + 4];
            end
            TOPO_FAN: begin
              next_pair.slot[3 * t] = walk_pivot_q;
              for (int start = 0; start <= lane; start++) begin
                if (walk_run_start_q[lane] == 3'(start))
                  next_pair.slot[3 * t] = walk_view_q[start + 5];
              end
              next_pair.slot[3 * t + 1] = walk_view_q[lane + 4];
              next_pair.slot[3 * t + 2] = walk_view_q[lane + 5];
            end
            default: begin
              next_pair.slot[3 * t] = walk_view_q[lane + 3];
              next_pair.slot[3 * t + 1] = walk_view_q[lane + 4];
              next_pair.slot[3 * t + 2] = walk_view_q[lane + 5];
            end
          endcase
        end
      end
      next_pair.winding[t] = next_pair.tri_valid[t] & ((triangle_lane[t] & walk_winding_q) != 6'd0);
      next_pair.provoking[t] = ~next_pair.tri_valid[t] ? 2'd0 : walk_provoke_last_q ? 2'd2 : (fan ? 2'd1 : 2'd0);
      next_pair.pinned[3 * t] = fan & pin_active_q & ~pin_now & ((triangle_lane[t] & same_run) != 6'd0);
    end
    next_pair.pinned[3] = next_pair.pinned[3] & pair_two;
    next_pair.pin[0] = pin_now;
    next_pair.pin[3] = pin_now & pair_two;
    next_pair.unpin = unpin_now;
    for (int i = 0; i < 6; i++) begin
      next_pair.retire_valid[i] = retire_more[i] & ring_reference_q[4'(retire_pointer_q[3:0] + 4'(i))];
      next_pair.retire_slot[i] = ring_slot_q[4'(retire_pointer_q[3:0] + 4'(i))];
    end
    next_pair.end_of_draw = walk_valid_q & final_pair & walk_end_q;
  end

  // A walk cycle waits for a free pair register even when it sends nothing.
  // Without a beat, pending retires leave in pairs of their own.
  assign emit = walk_valid_q | retire_more[0];
  assign pair_content = (next_pair.tri_valid != 2'b00) | next_pair.end_of_draw | next_pair.unpin | (next_pair.retire_valid != 6'd0);
  assign advance = emit & (~pair_valid_q | pair_ready);
  assign step = walk_valid_q & advance;
  assign beat_ready = ~walk_valid_q | (step & final_pair);
  assign load = beat_valid & beat_ready;

  // owed_credit[1:0] is the credit if the walk register advances this cycle,
  // and owed_credit[2] says whether it does, so pair_ready reaches only bit 2.
  assign owed_credit[1:0] = final_pair ? (walk_bound_q - walk_cycles_q) : 2'd1;
  assign owed_credit[2] = step;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
    end else if (~pair_valid_q | pair_ready) begin
      pair_valid_q <= emit & pair_content;
    end
  end

  // flags reset, vertex and retire slots not
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_q.tri_valid <= 2'b00;
      pair_q.winding <= 2'b00;
      pair_q.provoking <= '0;
      pair_q.pinned <= 6'd0;
      pair_q.pin <= 6'd0;
      pair_q.unpin <= 1'b0;
      pair_q.retire_valid <= 6'd0;
      pair_q.end_of_draw <= 1'b0;
    end else if (~pair_valid_q | pair_ready) begin
      pair_q.tri_valid <= next_pair.tri_valid;
      pair_q.winding <= next_pair.winding;
      pair_q.provoking <= next_pair.provoking;
      pair_q.pinned <= next_pair.pinned;
      pair_q.pin <= next_pair.pin;
      pair_q.unpin <= next_pair.unpin;
      pair_q.retire_valid <= next_pair.retire_valid;
      pair_q.end_of_draw <= next_pair.end_of_draw;
    end
  end

  always_ff @(posedge clk) begin
    if (~pair_valid_q | pair_ready) begin
      pair_q.slot <= next_pair.slot;
      pair_q.retire_slot <= next_pair.retire_slot;
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair = pair_q;

  // ring and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 5'd0;
      retire_pointer_q <= 5'd0;
      finish_pointer_q <= 5'd0;
      ring_reference_q <= '0;
    end else begin
      if (load) begin
        write_pointer_q <= write_pointer_q + 5'(beat.count);
        for (int lane = 0; lane < 6; lane++) begin
          if (lane_used[lane])
            ring_reference_q[4'(write_pointer_q[3:0] + 4'(lane))] <= ~beat.restart[lane];
        end
      end
      if (advance)
        retire_pointer_q <= retire_next;
      if (step)
        finish_pointer_q <= finish_select;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int lane = 0; lane < 6; lane++) begin
        if (lane_used[lane])
          ring_slot_q[4'(write_pointer_q[3:0] + 4'(lane))] <= beat.slot[lane];
      end
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_q <= '0;
      run_phase_q <= 4'd0;
      run_length_q <= 3'd0;
      pivot_q <= 10'd0;
    end else if (load) begin
      carry_q <= next_carry;
      run_phase_q <= next_phase;
      run_length_q <= next_length;
      pivot_q <= next_pivot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_active_q <= 1'b0;
      pin_run_q <= BEFORE_BEAT;
    end else begin
      if (step & pin_now)
        pin_active_q <= 1'b1;
      else if (step & unpin_now)
        pin_active_q <= 1'b0;
      if (load)
        pin_run_q <= BEFORE_BEAT;
      else if (step & pin_now)
        pin_run_q <= (walk_run_start_q[0] & {3{first_lane[0]}}) | (walk_run_start_q[1] & {3{first_lane[1]}}) | (walk_run_start_q[2] & {3{first_lane[2]}}) | (walk_run_start_q[3] & {3{first_lane[3]}}) | (walk_run_start_q[4] & {3{first_lane[4]}}) | (walk_run_start_q[5] & {3{first_lane[5]}});
    end
  end

  // beat under walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid_q <= 1'b0;
      walk_done_q <= 6'd0;
      walk_cycles_q <= 2'd0;
    end else if (load) begin
      walk_valid_q <= 1'b1;
      walk_done_q <= 6'd0;
      walk_cycles_q <= 2'd0;
    end else if (step) begin
      walk_valid_q <= ~final_pair;
      walk_done_q <= walk_done_q | covered;
      walk_cycles_q <= walk_cycles_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_topology_q <= beat.topology;
      walk_end_q <= beat.end_of_draw;
      walk_provoke_last_q <= beat.provoke_last;
      walk_bound_q <= beat_bound;
      walk_restart_q <= lane_restart;
      walk_triangle_q <= lane_triangle;
      walk_winding_q <= lane_winding;
      walk_first_q <= lane_first;
      walk_pairable_q <= lane_pairable;
      walk_last_q <= lane_last;
      walk_last_single_q <= lane_last_single;
      walk_continues_single_q <= lane_continues_single;
      walk_continues_q <= lane_continues;
      walk_run_start_q <= lane_run_start;
      walk_finish_base_q <= write_pointer_q + 5'd1 - keep_after(beat.topology);
      walk_end_finish_q <= write_pointer_q + 5'(beat.count);
      walk_restart_finish_q <= load_restart_finish;
      walk_restart_after_q <= lane_restart_after;
      walk_view_q <= load_view;
      walk_pivot_q <= pivot_q;
    end
  end

  assign idle = ~walk_valid_q & ~pair_valid_q & (finish_pointer_q == retire_pointer_q);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!load || ((write_pointer_q - (advance ? retire_next : retire_pointer_q)) + 5'(beat.count) <= 5'd16));
      assert (!(step && !final_pair) || (walk_cycles_q + 2'd1 < walk_bound_q));
    end
  end

endmodule
