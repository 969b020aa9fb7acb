package spray_pa_model;

  localparam int RING = 1024;

  // register indices
  localparam logic [7:0] REG_CONVENTION = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_SLOTS = 8'h03;
  localparam logic [7:0] REG_QUEUES = 8'h04;
  localparam logic [7:0] REG_TRIANGLES = 8'h05;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h08;
  localparam logic [7:0] REG_BIST_STATUS = 8'h09;
  localparam logic [7:0] REG_BIST_FAIL = 8'h0A;

  // error bits
  localparam int ERR_VW_UNALLOCATED = 0;
  localparam int ERR_VW_REWRITE = 1;
  localparam int ERR_RS_RANGE = 2;
  localparam int ERR_RS_TOPOLOGY_CHANGE = 3;
  localparam int ERR_RS_BAD_TOPOLOGY = 4;
  localparam int ERR_RS_BAD_COUNT = 5;
  localparam int ERR_BIST_REFUSED = 6;
  localparam int ERR_BAD_CONVENTION = 7;

  localparam int TOPO_LIST = 0;
  localparam int TOPO_STRIP = 1;
  localparam int TOPO_FAN = 2;
  localparam int TOPO_LIST_ADJ = 3;
  localparam int TOPO_STRIP_ADJ = 4;

  // a reference beat as the upstream sends it; a lane with seq < 0 carries slot as given
  typedef struct {
    int id;
    int topology;
    int count;
    bit [5:0] restart;
    int seq [6];
    logic [9:0] slot [6];
    bit end_of_draw;
    int window;
    bit provoke_last;
  } ref_beat_t;

  // one item of the expected primitive stream
  typedef struct {
    bit empty;
    bit end_of_draw;
    logic [2:0][255:0] vertex;
    int seq [3];
    bit winding;
    logic [1:0] provoking;
    int beat;
    bit beat_last;
  } expected_t;

  // closure state of the ring as a sequence of accepted beats leaves it
  class ring_state;
    int newest;
    int close_seq;
    bit in_draw;
    int topology;
    int window;
    bit provoke_last;

    function new();
      clear();
    endfunction

    function void clear();
      newest = -1;
      close_seq = 0;
      in_draw = 0;
      topology = 0;
      window = 512;
      provoke_last = 0;
    endfunction

    function bit is_open(int seq, int allocated);
      return seq >= close_seq && seq < allocated;
    endfunction
  endclass

  class pa_model;
    // register shadows
    int window_reg;
    bit provoke_last_reg;
    int errors_expected;
    longint unsigned triangles;

    // ring: planned by the upstream, bound by sa_ transfers, accepted on rs_
    int plan_next;
    int bound;
    ring_state plan;
    ring_state accepted;
    int vertex_seq [int];
    logic [255:0] data_of_seq [int];

    // walker
    int run_length;
    int run_seq [$];
    int pivot_seq;
    int draw_beats;

    // expected stream and figures
    expected_t expected [$];
    int accept_cycle [int];
    int latency_max;
    int latency_limit;
    int mismatches;
    int beats_seen;
    string name;

    function new(string name = "model");
      this.name = name;
      plan = new();
      accepted = new();
      latency_limit = 0;
      reset();
    endfunction

    // core reset: everything but the mismatch count
    function void reset();
      window_reg = 512;
      provoke_last_reg = 0;
      errors_expected = 0;
      triangles = 0;
      plan_next = 0;
      bound = 0;
      plan.clear();
      accepted.clear();
      vertex_seq.delete();
      data_of_seq.delete();
      run_length = 0;
      run_seq.delete();
      pivot_seq = -1;
      expected.delete();
      accept_cycle.delete();
      latency_max = 0;
    endfunction

    function void fail(string text);
      mismatches++;
      $display("BENCH MISMATCH %s: %s", name, text);
    endfunction

    // conventions
    function void write_convention(logic [31:0] value);
      if (value[9:0] < 16 || value[9:0] > 960) begin
        errors_expected |= 1 << ERR_BAD_CONVENTION;
      end else begin
        window_reg = value[9:0];
        provoke_last_reg = value[16];
      end
    endfunction

    // protocol errors that a beat raises in a given state
    function int classify(ring_state state, ref_beat_t beat, int allocated);
      int errors;
      errors = 0;
      if (beat.count > 6)
        errors |= 1 << ERR_RS_BAD_COUNT;
      if (beat.topology > 4)
        errors |= 1 << ERR_RS_BAD_TOPOLOGY;
      if (state.in_draw && beat.topology <= 4 && beat.topology != state.topology)
        errors |= 1 << ERR_RS_TOPOLOGY_CHANGE;
      if (beat.count <= 6) begin
        for (int lane = 0; lane < beat.count; lane++) begin
          if (!beat.restart[lane]) begin
            if (beat.seq[lane] < 0)
              errors |= 1 << ERR_RS_RANGE;
            else if (!state.is_open(beat.seq[lane], allocated))
              errors |= 1 << ERR_RS_RANGE;
          end
        end
      end
      return errors;
    endfunction

    // closure and draw state after one beat
    function void step(ring_state state, ref_beat_t beat, int errors);
      bit end_of_draw;
      end_of_draw = beat.end_of_draw || errors[ERR_RS_TOPOLOGY_CHANGE];
      if (errors == 0) begin
        if (!state.in_draw) begin
          state.in_draw = 1;
          state.topology = beat.topology;
          state.window = window_reg;
          state.provoke_last = provoke_last_reg;
        end
        for (int lane = 0; lane < beat.count; lane++)
          if (!beat.restart[lane] && beat.seq[lane] > state.newest)
            state.newest = beat.seq[lane];
        if (state.newest - state.window + 1 > state.close_seq)
          state.close_seq = state.newest - state.window + 1;
      end
      if (end_of_draw) begin
        if (state.newest + 1 > state.close_seq)
          state.close_seq = state.newest + 1;
        state.in_draw = 0;
      end
    endfunction

    // upstream planning: a vertex reuses its slot while that slot is open
    function int plan_vertex(int vertex);
      if (vertex_seq.exists(vertex))
        if (vertex_seq[vertex] >= plan.close_seq)
          return vertex_seq[vertex];
      vertex_seq[vertex] = plan_next;
      plan_next++;
      return vertex_seq[vertex];
    endfunction

    function bit plan_hit(int vertex);
      return vertex_seq.exists(vertex) && vertex_seq[vertex] >= plan.close_seq;
    endfunction

    function ref_beat_t plan_beat(ref_beat_t beat);
      ref_beat_t planned;
      int errors;
      planned = beat;
      errors = classify(plan, beat, plan_next);
      step(plan, beat, errors);
      planned.window = plan.window;
      planned.provoke_last = plan.provoke_last;
      if (!plan.in_draw)
        vertex_seq.delete();
      return planned;
    endfunction

    // data written to a slot for one allocation
    function logic [255:0] bind_seq(int seq, logic [191:0] noise);
      logic [255:0] data;
      data = {seq[31:0], 6'd0, seq[9:0], 16'hA5C3, noise};
      data_of_seq[seq] = data;
      bound = seq + 1;
      return data;
    endfunction

    // walker
    function void push_triangle(int a, int b, int c, bit winding, logic [1:0] provoking, int beat);
      expected_t item;
      item.empty = 0;
      item.end_of_draw = 0;
      item.seq[0] = a;
      item.seq[1] = b;
      item.seq[2] = c;
      item.vertex[0] = data_of_seq[a];
      item.vertex[1] = data_of_seq[b];
      item.vertex[2] = data_of_seq[c];
      item.winding = winding;
      item.provoking = provoking;
      item.beat = beat;
      item.beat_last = 0;
      expected.push_back(item);
    endfunction

    function void walk_vertex(int seq, int beat);
      int k;
      bit last;
      last = accepted.provoke_last;
      run_seq.push_back(seq);
      if (run_length == 0)
        pivot_seq = seq;
      run_length++;
      if (run_seq.size() > 6)
        void'(run_seq.pop_front());
      case (accepted.topology)
        TOPO_LIST:
          if (run_length % 3 == 0)
            push_triangle(run_seq[run_seq.size() - 3], run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], 0, last ? 2'd2 : 2'd0, beat);
        TOPO_STRIP:
          if (run_length >= 3) begin
            k = run_length - 3;
            push_triangle(run_seq[run_seq.size() - 3], run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], k % 2, last ? 2'd2 : 2'd0, beat);
          end
        TOPO_FAN:
          if (run_length >= 3)
            push_triangle(pivot_seq, run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], 0, last ? 2'd2 : 2'd1, beat);
        TOPO_LIST_ADJ:
          if (run_length % 6 == 0)
            push_triangle(run_seq[0], run_seq[2], run_seq[4], 0, last ? 2'd2 : 2'd0, beat);
        TOPO_STRIP_ADJ:
          if (run_length >= 6 && run_length % 2 == 0) begin
            k = (run_length - 6) / 2;
            push_triangle(run_seq[0], run_seq[2], run_seq[4], k % 2, last ? 2'd2 : 2'd0, beat);
          end
        default: ;
      endcase
    endfunction

    function void end_run();
      run_length = 0;
      run_seq.delete();
      pivot_seq = -1;
    endfunction

    // a beat accepted on rs_
    function void accept(ref_beat_t beat, int cycle);
      int errors;
      int previous;
      bit end_of_draw;
      errors = classify(accepted, beat, bound);
      end_of_draw = beat.end_of_draw || errors[ERR_RS_TOPOLOGY_CHANGE];
      errors_expected |= errors;
      step(accepted, beat, errors);
      if (errors == 0 && (accepted.window != beat.window || accepted.provoke_last != beat.provoke_last))
        fail($sformatf("cycle %0d: bench fault, conventions changed between building and accepting beat %0d", cycle, beat.id));
      accept_cycle[beat.id] = cycle;
      previous = expected.size();
      if (errors == 0) begin
        for (int lane = 0; lane < beat.count; lane++) begin
          if (beat.restart[lane])
            end_run();
          else
            walk_vertex(beat.seq[lane], beat.id);
        end
      end
      if (end_of_draw) begin
        if (expected.size() > previous)
          expected[expected.size() - 1].end_of_draw = 1;
        else begin
          expected_t item;
          item.empty = 1;
          item.end_of_draw = 1;
          item.beat = beat.id;
          item.beat_last = 0;
          expected.push_back(item);
        end
        end_run();
      end
      if (expected.size() > previous)
        expected[expected.size() - 1].beat_last = 1;
    endfunction

    // which allocation a vertex came from, for messages
    function string origin(logic [255:0] data);
      if (data[207:192] == 16'hA5C3)
        return $sformatf("data of seq %0d (slot %0d)", data[255:224], data[217:208]);
      return $sformatf("data %h...", data[255:192]);
    endfunction

    function void note_latency(int beat, int cycle);
      int latency;
      if (!accept_cycle.exists(beat))
        return;
      latency = cycle - accept_cycle[beat];
      if (latency > latency_max)
        latency_max = latency;
      if (latency_limit > 0 && latency > latency_limit)
        fail($sformatf("cycle %0d: beat %0d took %0d cycles (limit %0d)", cycle, beat, latency, latency_limit));
      accept_cycle.delete(beat);
    endfunction

    // a beat transferred on pp_
    function void check(logic [1:0] tri_valid, logic [1535:0] vertex, logic [1:0] winding,
                        logic [3:0] provoking, logic end_of_draw, int cycle);
      int present;
      expected_t item;
      beats_seen++;
      if ($isunknown({tri_valid, end_of_draw})) begin
        fail($sformatf("cycle %0d: pp_tri_valid or pp_end_of_draw unknown", cycle));
        return;
      end
      if (tri_valid == 2'b10) begin
        fail($sformatf("cycle %0d: pp_tri_valid 10", cycle));
        return;
      end
      present = tri_valid == 2'b11 ? 2 : tri_valid == 2'b01 ? 1 : 0;
      if (present == 0) begin
        if (!end_of_draw) begin
          fail($sformatf("cycle %0d: empty beat without pp_end_of_draw", cycle));
          return;
        end
        if (expected.size() == 0) begin
          fail($sformatf("cycle %0d: empty end-of-draw beat, nothing expected", cycle));
          return;
        end
        item = expected.pop_front();
        if (!item.empty) begin
          fail($sformatf("cycle %0d: empty end-of-draw beat, expected triangle of seq %0d %0d %0d", cycle, item.seq[0], item.seq[1], item.seq[2]));
          expected.push_front(item);
          return;
        end
        if (item.beat_last)
          note_latency(item.beat, cycle);
        return;
      end
      for (int t = 0; t < present; t++) begin
        if (expected.size() == 0) begin
          fail($sformatf("cycle %0d: triangle %0d not expected", cycle, t));
          return;
        end
        item = expected.pop_front();
        if (item.empty) begin
          fail($sformatf("cycle %0d: triangle %0d where an empty end-of-draw beat is expected", cycle, t));
          continue;
        end
        triangles++;
        for (int k = 0; k < 3; k++)
          if (vertex[(3 * t + k) * 256 +: 256] !== item.vertex[k])
            fail($sformatf("cycle %0d: triangle %0d vertex %0d expected seq %0d slot %0d, seen %s",
                           cycle, t, k, item.seq[k], item.seq[k] % RING, origin(vertex[(3 * t + k) * 256 +: 256])));
        if (winding[t] !== item.winding)
          fail($sformatf("cycle %0d: triangle %0d (seq %0d %0d %0d) winding %b, expected %b", cycle, t,
                         item.seq[0], item.seq[1], item.seq[2], winding[t], item.winding));
        if (provoking[2 * t +: 2] !== item.provoking)
          fail($sformatf("cycle %0d: triangle %0d (seq %0d %0d %0d) provoking %0d, expected %0d", cycle, t,
                         item.seq[0], item.seq[1], item.seq[2], provoking[2 * t +: 2], item.provoking));
        if (item.end_of_draw && !(t == present - 1 && end_of_draw))
          fail($sformatf("cycle %0d: triangle %0d (seq %0d %0d %0d) ends its draw, pp_end_of_draw %b", cycle, t,
                         item.seq[0], item.seq[1], item.seq[2], end_of_draw));
        if (!item.end_of_draw && t == present - 1 && end_of_draw)
          fail($sformatf("cycle %0d: pp_end_of_draw on triangle %0d (seq %0d %0d %0d), which does not end its draw",
                         cycle, t, item.seq[0], item.seq[1], item.seq[2]));
        if (item.beat_last)
          note_latency(item.beat, cycle);
      end
    endfunction

    // expected BIST_FAIL for one stuck macro
    function logic [31:0] bist_fail_bit(bit table_macro, int index);
      return table_macro ? 32'(1) << (16 + index) : 32'(1) << index;
    endfunction
  endclass

endpackage
