module spray_pa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spray_pa_model::*;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic vw_valid;
  logic vw_ready;
  logic [9:0] vw_slot;
  logic [255:0] vw_data;
  logic rs_valid;
  logic rs_ready;
  logic [59:0] rs_slot;
  logic [2:0] rs_count;
  logic [5:0] rs_restart;
  logic [2:0] rs_topology;
  logic rs_end_of_draw;
  logic sa_valid;
  logic sa_ready;
  logic [9:0] sa_slot;
  logic pp_valid;
  logic pp_ready;
  logic [1:0] pp_tri_valid;
  logic [1535:0] pp_vertex;
  logic [1:0] pp_winding;
  logic [3:0] pp_provoking;
  logic pp_end_of_draw;
  logic reg_clk;
  logic reg_rst_n;
  logic rp_req;
  logic rp_ack;
  logic rp_write;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic [31:0] rp_rdata;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  spray_pa dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .vw_valid       (vw_valid),
    .vw_ready       (vw_ready),
    .vw_slot        (vw_slot),
    .vw_data        (vw_data),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_slot        (rs_slot),
    .rs_count       (rs_count),
    .rs_restart     (rs_restart),
    .rs_topology    (rs_topology),
    .rs_end_of_draw (rs_end_of_draw),
    .sa_valid       (sa_valid),
    .sa_ready       (sa_ready),
    .sa_slot        (sa_slot),
    .pp_valid       (pp_valid),
    .pp_ready       (pp_ready),
    .pp_tri_valid   (pp_tri_valid),
    .pp_vertex      (pp_vertex),
    .pp_winding     (pp_winding),
    .pp_provoking   (pp_provoking),
    .pp_end_of_draw (pp_end_of_draw),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  typedef struct {
    logic [9:0] slot;
    logic [255:0] data;
    int seq;
    int ready_cycle;
  } write_t;

  pa_model model;
  string test;
  int unsigned rng;
  int cycle;
  int failures;

  // clocks, core_clk from the plusarg
  real core_period;
  real core_high;
  real core_low;

  initial begin
    core_period = 0.8889;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $floor(core_period * 1000.0 + 0.5) / 1000.0 - core_high;
    core_clk = 1'b0;
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // reg_clk at 5 ns, phase unrelated to core_clk
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // random numbers, the same in every simulator
  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("BENCH MISMATCH tb: %s", text);
  endfunction

  // upstream state and knobs
  ref_beat_t beat_fifo [$];
  ref_beat_t rs_current;
  bit rs_busy;
  write_t write_queue [$];
  write_t write_current;
  bit vw_busy;
  int next_beat_id;
  int fifo_depth;
  int sa_percent;
  int vw_percent;
  int rs_percent;
  bit vw_reorder;
  int vw_delay_max;
  bit vw_repeat;
  bit rs_pause;
  int pp_stall_percent;
  int pp_stall_max;
  bit pp_hold_low;
  int stall_left;
  bit in_reset;
  bit abort;
  bit watch_outputs;
  bit forbid_transfers;
  int last_progress;
  int beats_accepted;
  int writes_done;
  int last_accepted_id;

  // workload measurement
  bit measure;
  int measure_triangles;
  int measure_first;
  int measure_last;
  longint unsigned triangles_total;
  longint unsigned triangles_by_cycle [int];

  // register port
  int reg_request_cycle;
  int reg_ack_cycle;

  initial begin
    model = new("model");
    test = "workload";
    if ($value$plusargs("test=%s", test))
      ;
    rng = 32'h2545F491;
    if ($value$plusargs("seed=%d", rng))
      rng = rng * 32'h9E3779B9 + 1;
    fifo_depth = 4;
    sa_percent = 100;
    vw_percent = 100;
    rs_percent = 100;
    vw_reorder = 0;
    vw_delay_max = 0;
    vw_repeat = 0;
    rs_pause = 0;
    pp_stall_percent = 0;
    pp_stall_max = 20;
    pp_hold_low = 0;
    stall_left = 0;
    in_reset = 1;
    abort = 0;
    watch_outputs = 0;
    forbid_transfers = 0;
    measure = 0;
    cycle = 0;
    failures = 0;
    next_beat_id = 1;
    last_progress = 0;
    rs_busy = 0;
    vw_busy = 0;
    triangles_total = 0;
  end

  function automatic bit beat_bound(ref_beat_t beat);
    for (int lane = 0; lane < 6; lane++)
      if (beat.seq[lane] >= model.bound)
        return 0;
    return 1;
  endfunction

  function automatic bit upstream_busy();
    return beat_fifo.size() > 0 || rs_busy || write_queue.size() > 0 || vw_busy
        || model.plan_next > model.bound || model.expected.size() > 0;
  endfunction

  // values for the pins, applied at the falling edge
  logic sa_ready_next = 1'b0;
  logic vw_valid_next = 1'b0;
  logic [9:0] vw_slot_next = '0;
  logic [255:0] vw_data_next = '0;
  logic rs_valid_next = 1'b0;
  logic [59:0] rs_slot_next = '0;
  logic [2:0] rs_count_next = '0;
  logic [5:0] rs_restart_next = '0;
  logic [2:0] rs_topology_next = '0;
  logic rs_end_of_draw_next = 1'b0;
  logic pp_ready_next = 1'b1;

  // upstream and downstream drivers, one process on core_clk
  always @(posedge core_clk) begin
    cycle++;
    if (in_reset) begin
      sa_ready_next <= 1'b0;
      vw_valid_next <= 1'b0;
      rs_valid_next <= 1'b0;
      pp_ready_next <= 1'b1;
      vw_busy = 0;
      rs_busy = 0;
      last_progress = cycle;
    end else begin
      // transfers of the edge
      if (forbid_transfers && (vw_ready !== 1'b0 || rs_ready !== 1'b0 || sa_valid !== 1'b0 || pp_valid !== 1'b0))
        fail($sformatf("cycle %0d: port open while the block is in reset or clearing (vw_ready %b rs_ready %b sa_valid %b pp_valid %b)",
                       cycle, vw_ready, rs_ready, sa_valid, pp_valid));
      if (watch_outputs && $isunknown({vw_ready, rs_ready, sa_valid, pp_valid}))
        fail($sformatf("cycle %0d: unknown handshake output (vw_ready %b rs_ready %b sa_valid %b pp_valid %b)",
                       cycle, vw_ready, rs_ready, sa_valid, pp_valid));

      if (sa_ready && sa_valid === 1'b1) begin
        write_t entry;
        if (model.bound >= model.plan_next)
          fail($sformatf("cycle %0d: slot %0d taken without a request", cycle, sa_slot));
        if (sa_slot !== 10'(model.bound % RING))
          fail($sformatf("cycle %0d: sa_slot %0d, ring order gives %0d", cycle, sa_slot, model.bound % RING));
        entry.seq = model.bound;
        entry.slot = sa_slot;
        entry.data = model.bind_seq(model.bound, {random32(), random32(), random32(), random32(), random32(), random32()});
        entry.ready_cycle = cycle + random_below(vw_delay_max + 1);
        write_queue.push_back(entry);
        // a second write of the slot right behind the first one, which it must not replace
        if (vw_repeat) begin
          entry.seq = -1;
          entry.data = {8{32'hDEAD_0004}};
          write_queue.push_back(entry);
        end
        last_progress = cycle;
      end

      if (vw_busy && vw_valid && vw_ready === 1'b1) begin
        vw_busy = 0;
        writes_done++;
        last_progress = cycle;
      end

      if (rs_busy && rs_valid && rs_ready === 1'b1) begin
        model.accept(rs_current, cycle);
        last_accepted_id = rs_current.id;
        rs_busy = 0;
        beats_accepted++;
        last_progress = cycle;
      end

      if (pp_ready && pp_valid === 1'b1) begin
        int present;
        present = pp_tri_valid == 2'b11 ? 2 : pp_tri_valid == 2'b01 ? 1 : 0;
        model.check(pp_tri_valid, pp_vertex, pp_winding, pp_provoking, pp_end_of_draw, cycle);
        triangles_total += present;
        if (present > 0) begin
          triangles_by_cycle[cycle] = triangles_total;
          if (measure) begin
            if (measure_triangles == 0)
              measure_first = cycle;
            measure_last = cycle;
            measure_triangles += present;
          end
        end
        last_progress = cycle;
      end

      // next cycle
      sa_ready_next <= model.plan_next > model.bound && chance(sa_percent);

      if (!vw_busy && write_queue.size() > 0 && chance(vw_percent)) begin
        int pick;
        pick = 0;
        if (vw_reorder)
          pick = random_below(write_queue.size() < 3 ? write_queue.size() : 3);
        if (write_queue[pick].ready_cycle <= cycle) begin
          write_current = write_queue[pick];
          write_queue.delete(pick);
          vw_busy = 1;
        end
      end
      vw_valid_next <= vw_busy;
      vw_slot_next <= vw_busy ? write_current.slot : 10'(random32());
      vw_data_next <= write_current.data;

      if (!rs_busy && beat_fifo.size() > 0 && !rs_pause && chance(rs_percent))
        if (beat_bound(beat_fifo[0])) begin
          rs_current = beat_fifo.pop_front();
          rs_busy = 1;
        end
      rs_valid_next <= rs_busy;
      rs_count_next <= 3'(rs_current.count);
      rs_topology_next <= 3'(rs_current.topology);
      rs_end_of_draw_next <= rs_current.end_of_draw;
      for (int lane = 0; lane < 6; lane++) begin
        rs_restart_next[lane] <= lane < rs_current.count && rs_current.restart[lane];
        if (lane < rs_current.count && !rs_current.restart[lane])
          rs_slot_next[10 * lane +: 10] <= rs_current.seq[lane] >= 0 ? 10'(rs_current.seq[lane] % RING) : rs_current.slot[lane];
        else
          rs_slot_next[10 * lane +: 10] <= 10'(random32());
      end

      if (pp_hold_low)
        pp_ready_next <= 1'b0;
      else if (stall_left > 0) begin
        stall_left--;
        pp_ready_next <= 1'b0;
      end else if (chance(pp_stall_percent)) begin
        stall_left = random_below(pp_stall_max);
        pp_ready_next <= 1'b0;
      end else
        pp_ready_next <= 1'b1;
    end
  end

  // inputs change half a cycle before the rising edge that samples them, so a
  // register clocked on the falling edge would take the values of the cycle before
  always @(negedge core_clk) begin
    sa_ready <= sa_ready_next;
    vw_valid <= vw_valid_next;
    vw_slot <= vw_slot_next;
    vw_data <= vw_data_next;
    rs_valid <= rs_valid_next;
    rs_slot <= rs_slot_next;
    rs_count <= rs_count_next;
    rs_restart <= rs_restart_next;
    rs_topology <= rs_topology_next;
    rs_end_of_draw <= rs_end_of_draw_next;
    pp_ready <= pp_ready_next;
  end

  // hang watchdog
  always @(posedge core_clk)
    if (in_reset || pp_hold_low || !upstream_busy())
      last_progress = cycle;
    else if (cycle - last_progress > 4000) begin
      fail($sformatf("cycle %0d: no transfer for 4000 cycles (%0d beats waiting, %0d writes waiting, %0d items expected, %0d slots wanted)",
                     cycle, beat_fifo.size() + rs_busy, write_queue.size() + vw_busy, model.expected.size(),
                     model.plan_next - model.bound));
      finish_run();
    end

  // run time limit
  initial begin
    #2ms;
    fail("run time limit reached");
    finish_run();
  end

  // building the reference stream
  function automatic ref_beat_t empty_beat(int topology, bit end_of_draw);
    ref_beat_t beat;
    beat.id = 0;
    beat.topology = topology;
    beat.count = 0;
    beat.restart = '0;
    beat.end_of_draw = end_of_draw;
    beat.window = 0;
    beat.provoke_last = 0;
    for (int lane = 0; lane < 6; lane++) begin
      beat.seq[lane] = -1;
      beat.slot[lane] = '0;
    end
    return beat;
  endfunction

  task automatic push_beat(ref_beat_t beat);
    while (beat_fifo.size() + rs_busy >= fifo_depth && !abort)
      @(posedge core_clk);
    if (abort)
      return;
    beat.id = next_beat_id;
    next_beat_id++;
    beat_fifo.push_back(model.plan_beat(beat));
  endtask

  // lanes hold vertex numbers of the draw, or -1 for a restart
  task automatic send_lanes(int topology, int lanes [$], bit end_of_draw);
    ref_beat_t beat;
    beat = empty_beat(topology, end_of_draw);
    beat.count = lanes.size();
    for (int lane = 0; lane < lanes.size(); lane++) begin
      if (lanes[lane] < 0)
        beat.restart[lane] = 1'b1;
      else
        beat.seq[lane] = model.plan_vertex(lanes[lane]);
    end
    push_beat(beat);
  endtask

  // beat size 0 picks a random size for each beat; ending: 0 on the last beat, 1 on a beat of its own, 2 none
  task automatic send_draw(int topology, int vertices [$], int beat_size = 6, int ending = 0);
    int lanes [$];
    int index;
    int size;
    index = 0;
    while (index < vertices.size() && !abort) begin
      size = beat_size > 0 ? beat_size : 1 + random_below(6);
      lanes.delete();
      for (int lane = 0; lane < size && index < vertices.size(); lane++) begin
        lanes.push_back(vertices[index]);
        index++;
      end
      send_lanes(topology, lanes, ending == 0 && index == vertices.size());
    end
    if ((ending == 1 || (ending == 0 && vertices.size() == 0)) && !abort) begin
      lanes.delete();
      send_lanes(topology, lanes, 1'b1);
    end
  endtask

  // slots for vertices that a later draw will name, taken and written ahead
  task automatic prefetch(int vertices [$]);
    foreach (vertices[index])
      void'(model.plan_vertex(vertices[index]));
  endtask

  task automatic wait_bound();
    int start;
    start = cycle;
    while ((model.plan_next > model.bound || write_queue.size() > 0 || vw_busy) && !abort) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("cycle %0d: slots or writes still waiting", cycle));
        break;
      end
    end
  endtask

  task automatic wait_accepted();
    int start;
    start = cycle;
    while ((beat_fifo.size() > 0 || rs_busy) && !abort) begin
      @(posedge core_clk);
      if (cycle - start > 40000) begin
        fail($sformatf("cycle %0d: beats still waiting", cycle));
        break;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 40000);
    int start;
    start = cycle;
    while (upstream_busy() && !abort) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: not quiet after %0d cycles (%0d beats, %0d writes, %0d items expected)",
                       cycle, limit, beat_fifo.size() + rs_busy, write_queue.size() + vw_busy, model.expected.size()));
        break;
      end
    end
    repeat (8)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // register port, four-phase on reg_clk
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    rp_write <= write;
    rp_addr <= address;
    rp_wdata <= value;
    rp_req <= 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < 400);
    if (rp_ack !== 1'b1)
      fail($sformatf("cycle %0d: no rp_ack for register %0h", cycle, address));
    data = rp_rdata;
    reg_ack_cycle = cycle;
    rp_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b0 && waited < 400);
    if (rp_ack !== 1'b0)
      fail($sformatf("cycle %0d: rp_ack stays high for register %0h", cycle, address));
    if (write) begin
      case (address)
        REG_CONVENTION: model.write_convention(value);
        REG_ERROR: model.errors_expected &= ~int'(value);
        REG_TRIANGLES: model.triangles = value;
        default: ;
      endcase
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_access(1'b1, address, value, data);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("cycle %0d: register %02h (%s) reads %08h, expected %08h under mask %08h",
                     cycle, address, what, data, expected, mask));
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1)
      fail($sformatf("cycle %0d: STATUS never shows ready (%08h)", cycle, data));
  endtask

  // every slot comes back once the upstream has ended its draws
  task automatic expect_released();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_SLOTS, data);
      polls++;
    end while (data[10:0] !== 11'd0 && polls < 200);
    if (data[10:0] !== 11'd0)
      fail($sformatf("cycle %0d: %0d slots still allocated after the last end of draw (SLOTS %08h)",
                     cycle, data[10:0], data));
  endtask

  task automatic expect_open(string what);
    logic [31:0] data;
    reg_read(REG_SLOTS, data);
    if (data[26:16] !== 11'(model.bound - model.accepted.close_seq))
      fail($sformatf("cycle %0d: %s: SLOTS open field %0d, expected %0d (SLOTS %08h)",
                     cycle, what, data[26:16], model.bound - model.accepted.close_seq, data));
  endtask

  task automatic expect_errors(string what);
    expect_reg(REG_ERROR, model.errors_expected, 32'hFF, what);
  endtask

  // resets
  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    vw_valid = 1'b0;
    rs_valid = 1'b0;
    sa_ready = 1'b0;
    pp_ready = 1'b1;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    vw_slot = '0;
    vw_data = '0;
    rs_slot = '0;
    rs_count = '0;
    rs_restart = '0;
    rs_topology = '0;
    rs_end_of_draw = 1'b0;
    repeat (8)
      @(posedge reg_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge core_clk);
    in_reset = 0;
    wait_ready();
    watch_outputs = 1;
  endtask

  function automatic void clear_upstream();
    beat_fifo.delete();
    write_queue.delete();
    rs_busy = 0;
    vw_busy = 0;
    stall_left = 0;
    model.reset();
  endfunction

  // core reset of a given length in core cycles; the upstream is reset with it
  task automatic core_reset(int length);
    abort = 1;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    in_reset = 1;
    clear_upstream();
    fork
      begin
        repeat (6)
          @(posedge core_clk);
        forbid_transfers = 1;
      end
    join_none
    repeat (length)
      @(posedge core_clk);
    core_rst_n <= 1'b1;
    in_reset = 0;
    abort = 0;
    forbid_transfers = 1;
    fork
      begin
        repeat (64)
          @(posedge core_clk);
        forbid_transfers = 0;
      end
    join_none
  endtask

  task automatic reg_reset(int length);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    rp_req <= 1'b0;
    repeat (length)
      @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  // end of a run
  task automatic finish_run();
    if (failures + model.mismatches > 0)
      $display("BENCH FAIL %0d mismatches", failures + model.mismatches);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic close_run();
    logic [31:0] data;
    wait_quiet();
    expect_released();
    expect_errors("end of run");
    reg_read(REG_TRIANGLES, data);
    if (data !== 32'(model.triangles))
      fail($sformatf("cycle %0d: TRIANGLES %0d, %0d sent since it was last set", cycle, data, 32'(model.triangles)));
    $display("run %s: %0d cycles, %0d beats accepted, %0d writes, %0d primitive beats, %0d triangles",
             test, cycle, beats_accepted, writes_done, model.beats_seen, triangles_total);
    finish_run();
  endtask

  // streams
  function automatic void mesh(int length, int rows, ref int vertices [$]);
    int a;
    vertices.delete();
    for (int row = 0; row < rows - 1; row++)
      for (int column = 0; column < length - 1; column++) begin
        a = row * length + column;
        vertices.push_back(a);
        vertices.push_back(a + length);
        vertices.push_back(a + 1);
        vertices.push_back(a + 1);
        vertices.push_back(a + length);
        vertices.push_back(a + length + 1);
      end
  endfunction

  function automatic void sequence_of(int first, int count, ref int vertices [$]);
    vertices.delete();
    for (int index = 0; index < count; index++)
      vertices.push_back(first + index);
  endfunction

  // vertices of a draw with random reuse and restarts
  function automatic void random_stream(int count, int restart_percent, int reuse_percent, ref int vertices [$]);
    int fresh;
    int recent [$];
    vertices.delete();
    fresh = 0;
    for (int index = 0; index < count; index++) begin
      if (index > 0 && chance(restart_percent))
        vertices.push_back(-1);
      else if (recent.size() > 0 && chance(reuse_percent))
        vertices.push_back(recent[recent.size() - 1 - random_below(recent.size() < 12 ? recent.size() : 12)]);
      else begin
        vertices.push_back(fresh);
        recent.push_back(fresh);
        fresh++;
      end
    end
  endfunction

  task automatic send_mesh(int length, int rows);
    int vertices [$];
    int first_row [$];
    mesh(length, rows, vertices);
    sequence_of(0, length, first_row);
    prefetch(first_row);
    wait_bound();
    send_draw(TOPO_LIST, vertices);
  endtask

  // sustained mesh rate
  task automatic test_workload();
    int lengths [$];
    int rows;
    real rate;
    real worst;
    lengths = '{16, 24, 37, 64, 100, 128, 256};
    fifo_depth = 8;
    worst = 1.0e9;
    foreach (lengths[index]) begin
      rows = 1 + (4000 + 2 * (lengths[index] - 1) - 1) / (2 * (lengths[index] - 1));
      if (rows < 6)
        rows = 6;
      measure_triangles = 0;
      measure = 1;
      send_mesh(lengths[index], rows);
      wait_quiet();
      measure = 0;
      rate = measure_triangles / real'(measure_last - measure_first + 1);
      $display("mesh row length %0d, %0d rows: %0d triangles in %0d cycles, %.3f a cycle",
               lengths[index], rows, measure_triangles, measure_last - measure_first + 1, rate);
      if (measure_triangles > 0 && rate < worst)
        worst = rate;
      if (measure_triangles == 0)
        worst = 0.0;
    end
    $display("FIGURE triangles_per_clock %.3f", worst);
  endtask

  // every topology, restarts, conventions, overlapping draws and ends without a triangle
  task automatic topology_set(int beat_size);
    int vertices [$];
    sequence_of(0, 20, vertices);
    send_draw(TOPO_STRIP, vertices, beat_size);
    vertices = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, -1, 10, 11, 12, 13, 14, 15, 16, -1, -1, 17, 18, 19, 20, 21, 22, 23, -1, 24, 25};
    send_draw(TOPO_STRIP, vertices, beat_size);
    vertices = '{0, 10, 1, 11, 2, 12, 3, 13, 4, 14, -1, 10, 20, 11, 21, 12, 22, 13, 23, 14, 24};
    send_draw(TOPO_STRIP, vertices, beat_size);
    sequence_of(0, 15, vertices);
    send_draw(TOPO_FAN, vertices, beat_size);
    vertices = '{0, 1, 2, 3, 4, 5, 6, 7, -1, 8, 9, 10, 11, 12, 13, 14, -1, 15, 16, -1, 17, 18, 19, 20};
    send_draw(TOPO_FAN, vertices, beat_size);
    vertices = '{0, 1, 2, 3, 4, -1, 5, 6, 7, 8, 9, 10, 2, 7, 3, -1, 11, 12};
    send_draw(TOPO_LIST, vertices, beat_size);
    sequence_of(0, 24, vertices);
    send_draw(TOPO_LIST_ADJ, vertices, beat_size);
    vertices = '{0, 1, 2, 3, 4, 5, 6, 7, 8, -1, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, -1, 22, 23, 24, 25, 26, 27, 28};
    send_draw(TOPO_LIST_ADJ, vertices, beat_size);
    sequence_of(0, 16, vertices);
    send_draw(TOPO_STRIP_ADJ, vertices, beat_size);
    vertices = '{0, 1, 2, 3, 4, 5, 6, 7, 8, -1, 9, 10, 11, 12, 13, 14, 15, 16, 17, -1, 18, 19, 20, 21, 22, 23};
    send_draw(TOPO_STRIP_ADJ, vertices, beat_size);
    sequence_of(0, 17, vertices);
    send_draw(TOPO_STRIP_ADJ, vertices, beat_size);
  endtask

  task automatic draw_ends();
    int vertices [$];
    // end of draw on a beat of its own
    sequence_of(0, 12, vertices);
    send_draw(TOPO_LIST, vertices, 6, 1);
    sequence_of(0, 9, vertices);
    send_draw(TOPO_STRIP, vertices, 3, 1);
    // last beat holds only a restart
    vertices = '{0, 1, 2, 3, 4, 5, -1};
    send_draw(TOPO_FAN, vertices, 6);
    // last beat leaves a primitive incomplete
    sequence_of(0, 7, vertices);
    send_draw(TOPO_LIST, vertices, 6);
    sequence_of(0, 11, vertices);
    send_draw(TOPO_LIST_ADJ, vertices, 6);
    sequence_of(0, 13, vertices);
    send_draw(TOPO_STRIP_ADJ, vertices, 6);
    // draws with no triangle
    vertices.delete();
    send_draw(TOPO_LIST, vertices);
    send_draw(TOPO_STRIP_ADJ, vertices);
    vertices = '{0, 1};
    send_draw(TOPO_STRIP, vertices);
    vertices = '{0, 1, -1, 2, 3};
    send_draw(TOPO_FAN, vertices);
    sequence_of(0, 5, vertices);
    send_draw(TOPO_LIST_ADJ, vertices);
    vertices = '{-1};
    send_draw(TOPO_LIST, vertices);
    vertices.delete();
    send_draw(TOPO_FAN, vertices);
  endtask

  task automatic test_topologies();
    int vertices [$];
    int first_draw_end;
    fifo_depth = 6;
    for (int provoke = 0; provoke < 2; provoke++) begin
      wait_accepted();
      reg_write(REG_CONVENTION, (provoke << 16) | 512);
      topology_set(6);
      topology_set(0);
      draw_ends();
    end

    // the next draw is allocated and written while the last beat of this one waits
    wait_quiet();
    reg_write(REG_CONVENTION, 512);
    fifo_depth = 24;
    pp_hold_low = 1;
    sequence_of(0, 120, vertices);
    send_draw(TOPO_STRIP, vertices);
    first_draw_end = next_beat_id - 1;
    sequence_of(0, 30, vertices);
    send_draw(TOPO_FAN, vertices);
    sequence_of(0, 12, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_bound();
    wait_cycles(20);
    if (last_accepted_id >= first_draw_end)
      fail("overlap not reached: the first draw ended before the next was written");
    pp_hold_low = 0;
    wait_quiet();

    // the same with the stall released while the next draw is still being written
    vw_percent = 30;
    rs_percent = 100;
    pp_stall_percent = 10;
    for (int draw = 0; draw < 12; draw++) begin
      random_stream(10 + random_below(40), 8, 30, vertices);
      send_draw(random_below(5), vertices, 0, int'(chance(20)));
    end
    pp_stall_percent = 0;
    vw_percent = 100;
  endtask

  // latency from acceptance to the transfer of the beat's last triangle
  task automatic latency_draw(int topology, int vertices [$]);
    bit named [int];
    int order [$];
    foreach (vertices[index])
      if (vertices[index] >= 0)
        named[vertices[index]] = 1;
    foreach (named[vertex])
      order.push_back(vertex);
    prefetch(order);
    wait_bound();
    wait_cycles(4);
    send_draw(topology, vertices);
    wait_quiet();
  endtask

  // bank of the slot that a sequence number takes
  function automatic int bank_of_seq(int seq);
    return int'(spray_pa_pkg::bank_of(10'(seq % RING), 8));
  endfunction

  // a row length at which the two vertices that each quad reads sit in two banks
  function automatic int free_row_length(int rows, int first);
    bit clean;
    for (int length = 17; length < 200; length++) begin
      clean = 1;
      for (int row = 0; row < rows - 1 && clean; row++)
        for (int column = 0; column < length - 1 && clean; column++)
          if (bank_of_seq(first + row * length + column + 1) == bank_of_seq(first + (row + 1) * length + column + 1))
            clean = 0;
      if (clean)
        return length;
    end
    return 0;
  endfunction

  // adjacency lanes name vertex 0 again, so the vertices read are consecutive slots
  function automatic void adjacency_stream(int count, ref int vertices [$]);
    vertices.delete();
    for (int index = 0; index < count; index++)
      vertices.push_back(index % 2 == 1 ? 0 : index / 2);
  endfunction

  task automatic test_latency();
    int vertices [$];
    int length;
    fifo_depth = 8;
    model.latency_limit = 10;
    for (int provoke = 0; provoke < 2; provoke++) begin
      reg_write(REG_CONVENTION, (provoke << 16) | 512);
      sequence_of(0, 96, vertices);
      latency_draw(TOPO_LIST, vertices);
      latency_draw(TOPO_STRIP, vertices);
      latency_draw(TOPO_FAN, vertices);
      adjacency_stream(96, vertices);
      latency_draw(TOPO_LIST_ADJ, vertices);
      adjacency_stream(96, vertices);
      latency_draw(TOPO_STRIP_ADJ, vertices);
      vertices = '{0, 1, 2, 3, 4, -1, 5, 6, 7, 8, 9, 10, 11, -1, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23};
      latency_draw(TOPO_STRIP, vertices);
      latency_draw(TOPO_FAN, vertices);
      length = free_row_length(4, model.plan_next);
      if (length == 0)
        fail("no mesh row length without bank conflicts for the latency run");
      else begin
        mesh(length, 4, vertices);
        latency_draw(TOPO_LIST, vertices);
      end
    end
    $display("FIGURE ref_latency_cycles %0d", model.latency_max);
  endtask

  // random stalls on pp_ready with writes still pending
  task automatic test_stalls();
    int vertices [$];
    fifo_depth = 8;
    pp_stall_percent = 12;
    pp_stall_max = 20;
    sa_percent = 80;
    vw_percent = 70;
    vw_reorder = 1;
    vw_delay_max = 6;
    rs_percent = 85;
    for (int round = 0; round < 3; round++) begin
      mesh(37, 6, vertices);
      send_draw(TOPO_LIST, vertices);
      sequence_of(0, 80, vertices);
      send_draw(TOPO_STRIP, vertices, 0);
      send_draw(TOPO_FAN, vertices, 0);
      random_stream(90, 4, 40, vertices);
      send_draw(TOPO_LIST, vertices, 0);
      random_stream(60, 4, 30, vertices);
      send_draw(TOPO_STRIP_ADJ, vertices, 0);
      random_stream(60, 4, 30, vertices);
      send_draw(TOPO_LIST_ADJ, vertices, 0, 1);
    end
    pp_stall_max = 3;
    pp_stall_percent = 40;
    mesh(16, 10, vertices);
    send_draw(TOPO_LIST, vertices);
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] data;
    int vertices [$];
    int lower;
    int upper;
    int first_id;
    int last_id;
    int start;
    logic [7:0] unmapped [8];
    longint unsigned total;

    // reset values and unmapped addresses
    expect_reg(REG_CONVENTION, 32'h0000_0200, 32'h0001_03FF, "CONVENTION at reset");
    expect_reg(REG_STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS at reset");
    expect_reg(REG_ERROR, 32'h0, 32'hFF, "ERROR at reset");
    expect_reg(REG_SLOTS, 32'h0, 32'h07FF_07FF, "SLOTS at reset");
    expect_reg(REG_QUEUES, 32'h0, 32'h0000_070F, "QUEUES at reset");
    expect_reg(REG_TRIANGLES, 32'h0, 32'hFFFF_FFFF, "TRIANGLES at reset");
    expect_reg(REG_BIST_CONTROL, 32'h0, 32'h1, "BIST_CONTROL at reset");
    expect_reg(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS at reset");
    expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL at reset");
    unmapped = '{8'h06, 8'h07, 8'h0B, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped");
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_SLOTS, 32'hFFFF_FFFF);
    reg_write(REG_QUEUES, 32'hFFFF_FFFF);
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    expect_reg(REG_CONVENTION, 32'h0000_0200, 32'h0001_03FF, "CONVENTION after writes elsewhere");
    expect_reg(REG_STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS after a write");
    expect_reg(REG_SLOTS, 32'h0, 32'h07FF_07FF, "SLOTS after a write");
    expect_reg(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS after a write");
    expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL after a write");
    expect_reg(REG_TRIANGLES, 32'h0, 32'hFFFF_FFFF, "TRIANGLES after writes elsewhere");
    expect_errors("after writes to unmapped and read-only registers");

    // conventions: legal limits, refused values
    reg_write(REG_CONVENTION, 32'h0001_0010);
    expect_reg(REG_CONVENTION, 32'h0001_0010, 32'h0001_03FF, "CONVENTION 16, last");
    reg_write(REG_CONVENTION, 32'h0000_03C0);
    expect_reg(REG_CONVENTION, 32'h0000_03C0, 32'h0001_03FF, "CONVENTION 960, first");
    expect_errors("legal convention writes");
    reg_write(REG_CONVENTION, 32'h0001_000F);
    expect_reg(REG_CONVENTION, 32'h0000_03C0, 32'h0001_03FF, "CONVENTION after W 15");
    expect_errors("W 15");
    reg_write(REG_ERROR, 32'h80);
    expect_errors("ERROR[7] cleared");
    reg_write(REG_CONVENTION, 32'h0000_03C1);
    reg_write(REG_CONVENTION, 32'h0001_0000);
    expect_reg(REG_CONVENTION, 32'h0000_03C0, 32'h0001_03FF, "CONVENTION after W 961 and 0");
    expect_errors("W 961 and 0");
    reg_write(REG_ERROR, 32'hFF);
    reg_write(REG_CONVENTION, 32'h0000_0200);

    // SLOTS: allocated and open counts, the end of draw leaves later slots open
    sequence_of(0, 5, vertices);
    prefetch(vertices);
    wait_bound();
    wait_cycles(10);
    expect_reg(REG_SLOTS, 32'h0005_0005, 32'h07FF_07FF, "five slots taken, none named");
    vertices = '{0, 1, 2};
    send_draw(TOPO_LIST, vertices, 6, 1);
    wait_quiet();
    expect_open("after a draw that names three of five slots");
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(REG_SLOTS, data);
        polls++;
      end while (data[10:0] !== 11'd2 && polls < 100);
      if (data !== 32'h0002_0002)
        fail($sformatf("cycle %0d: SLOTS %08h after the draw, expected two open slots that the next draw owns", cycle, data));
    end
    model.vertex_seq[3] = 3;
    model.vertex_seq[4] = 4;
    vertices = '{3, 4, 5, 6};
    send_draw(TOPO_STRIP, vertices);
    wait_quiet();
    expect_released();

    // reuse window closes slots as the draw goes on
    reg_write(REG_CONVENTION, 32'h0000_0010);
    sequence_of(0, 60, vertices);
    send_draw(TOPO_STRIP, vertices, 6, 2);
    wait_accepted();
    wait_cycles(30);
    expect_open("W 16, inside a draw");
    vertices.delete();
    send_lanes(TOPO_STRIP, vertices, 1);
    wait_quiet();
    expect_open("W 16, after the draw");
    expect_released();
    reg_write(REG_CONVENTION, 32'h0000_0200);

    // QUEUES and STATUS while the port is stalled
    pp_hold_low = 1;
    sequence_of(0, 150, vertices);
    fork
      send_draw(TOPO_STRIP, vertices);
    join_none
    wait_cycles(200);
    reg_read(REG_QUEUES, data);
    if (data[3:0] == 0 || data[3:0] > 8 || data[10:8] > 4)
      fail($sformatf("cycle %0d: QUEUES %08h during a stall with beats waiting", cycle, data));
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0007, "STATUS during traffic");
    pp_hold_low = 0;
    wait_quiet();
    expect_reg(REG_QUEUES, 32'h0, 32'h0000_070F, "QUEUES when idle");
    expect_released();
    expect_reg(REG_STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS when idle");

    // triangle counter: value, wrap, write against counting
    expect_reg(REG_TRIANGLES, 32'(model.triangles), 32'hFFFF_FFFF, "TRIANGLES after traffic");
    reg_write(REG_TRIANGLES, 32'hFFFF_FFF0);
    sequence_of(0, 22, vertices);
    send_draw(TOPO_STRIP, vertices);
    wait_quiet();
    expect_reg(REG_TRIANGLES, 32'h0000_0004, 32'hFFFF_FFFF, "TRIANGLES after wrapping");
    mesh(40, 8, vertices);
    fork
      send_draw(TOPO_LIST, vertices);
    join_none
    wait_cycles(150);
    reg_write(REG_TRIANGLES, 32'd100000);
    lower = reg_request_cycle - 2;
    upper = reg_ack_cycle + 2;
    wait_quiet();
    total = triangles_total;
    reg_read(REG_TRIANGLES, data);
    begin
      longint unsigned before_lower;
      longint unsigned before_upper;
      before_lower = 0;
      before_upper = 0;
      foreach (triangles_by_cycle[at]) begin
        if (at <= lower)
          before_lower = triangles_by_cycle[at];
        if (at <= upper)
          before_upper = triangles_by_cycle[at];
      end
      if (data < 100000 + total - before_upper || data > 100000 + total - before_lower)
        fail($sformatf("cycle %0d: TRIANGLES %0d after a write of 100000 during traffic, expected %0d to %0d",
                       cycle, data, 100000 + total - before_upper, 100000 + total - before_lower));
    end
    reg_write(REG_TRIANGLES, 32'd0);

    // conventions written inside a draw apply from the next draw
    reg_write(REG_CONVENTION, 32'h0000_0200);
    mesh(100, 6, vertices);
    first_id = next_beat_id;
    last_id = first_id + (vertices.size() + 5) / 6 - 1;
    start = beats_accepted;
    fork
      send_draw(TOPO_LIST, vertices);
    join_none
    while (beats_accepted < start + 40)
      @(posedge core_clk);
    reg_write(REG_CONVENTION, 32'h0001_0010);
    if (last_accepted_id >= last_id)
      fail("convention write did not land inside the draw");
    wait_accepted();
    sequence_of(0, 40, vertices);
    send_draw(TOPO_STRIP, vertices);
    mesh(12, 4, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_quiet();
    expect_errors("conventions changed inside a draw");
    wait_accepted();
    reg_write(REG_CONVENTION, 32'h0000_0200);
    mesh(40, 6, vertices);
    first_id = next_beat_id;
    last_id = first_id + (vertices.size() + 5) / 6 - 1;
    start = beats_accepted;
    fork
      send_draw(TOPO_LIST, vertices);
    join_none
    while (beats_accepted < start + 40)
      @(posedge core_clk);
    reg_write(REG_CONVENTION, 32'h0001_0200);
    if (last_accepted_id >= last_id)
      fail("provoking convention write did not land inside the draw");
    wait_accepted();
    sequence_of(0, 30, vertices);
    send_draw(TOPO_FAN, vertices);
    wait_quiet();

    // write-1-to-clear against new errors on the same bit
    for (int index = 0; index < 40; index++) begin
      write_t entry;
      entry.seq = -1;
      entry.slot = 10'(model.bound + 100 + index);
      entry.data = '1;
      entry.ready_cycle = 0;
      write_queue.push_back(entry);
    end
    wait_cycles(10);
    reg_write(REG_ERROR, 32'h1);
    wait_quiet();
    model.errors_expected |= 1 << ERR_VW_UNALLOCATED;
    expect_errors("write-1-to-clear while errors continue");
    reg_write(REG_ERROR, 32'h1);
    expect_errors("write-1-to-clear");
  endtask

  // raw lanes for protocol errors
  task automatic send_raw(int topology, int count, int seqs [$], logic [9:0] slots [$], bit end_of_draw);
    ref_beat_t beat;
    beat = empty_beat(topology, end_of_draw);
    beat.count = count;
    for (int lane = 0; lane < seqs.size() && lane < 6; lane++) begin
      beat.seq[lane] = seqs[lane];
      beat.slot[lane] = slots[lane];
    end
    push_beat(beat);
  endtask

  task automatic raw_write(logic [9:0] slot, logic [255:0] data);
    write_t entry;
    entry.seq = -1;
    entry.slot = slot;
    entry.data = data;
    entry.ready_cycle = 0;
    write_queue.push_back(entry);
  endtask

  task automatic legal_draw();
    int vertices [$];
    random_stream(30, 5, 30, vertices);
    send_draw(random_below(5), vertices, 0);
    wait_quiet();
  endtask

  task automatic test_errors();
    int vertices [$];
    int seqs [$];
    logic [9:0] slots [$];
    int old_seq;
    int seq;

    // write to a slot that is not allocated
    raw_write(10'(model.bound + 5), {8{32'hDEAD_0001}});
    wait_quiet();
    model.errors_expected |= 1 << ERR_VW_UNALLOCATED;
    expect_errors("write to an unallocated slot");
    legal_draw();

    // second write to a written slot, the first data stays
    vertices = '{0};
    prefetch(vertices);
    wait_bound();
    wait_cycles(8);
    raw_write(10'(model.vertex_seq[0] % RING), {8{32'hDEAD_0002}});
    wait_cycles(20);
    model.errors_expected |= 1 << ERR_VW_REWRITE;
    expect_errors("second write to a slot");
    sequence_of(0, 12, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_quiet();

    // second write in the cycle after the first, while the first waits in the write buffer
    reg_write(REG_ERROR, 32'h1 << ERR_VW_REWRITE);
    expect_errors("ERROR[1] cleared");
    vw_repeat = 1;
    sequence_of(0, 4, vertices);
    prefetch(vertices);
    wait_bound();
    vw_repeat = 0;
    wait_cycles(8);
    model.errors_expected |= 1 << ERR_VW_REWRITE;
    expect_errors("second write of a slot still in the write buffer");
    send_draw(TOPO_STRIP, vertices);
    wait_quiet();

    // reference to a slot never allocated, inside a draw
    sequence_of(0, 8, vertices);
    send_draw(TOPO_STRIP, vertices, 6, 2);
    seq = model.vertex_seq[3];
    old_seq = seq;
    seqs = '{seq, -1};
    slots = '{10'(seq % RING), 10'(model.plan_next + 7)};
    send_raw(TOPO_STRIP, 2, seqs, slots, 0);
    vertices = '{8, 9, 10, 11};
    send_draw(TOPO_STRIP, vertices);
    wait_quiet();
    expect_errors("reference to an unallocated slot");
    legal_draw();

    // reference to a closed slot, ending its draw
    sequence_of(0, 6, vertices);
    send_draw(TOPO_FAN, vertices, 6, 2);
    seq = model.vertex_seq[5];
    seqs = '{seq, old_seq};
    slots = '{10'(seq % RING), 10'(old_seq % RING)};
    send_raw(TOPO_FAN, 2, seqs, slots, 1);
    wait_quiet();
    expect_errors("reference to a closed slot");
    legal_draw();

    // topology change inside a draw ends it
    sequence_of(0, 9, vertices);
    send_draw(TOPO_STRIP, vertices, 6, 2);
    seq = model.vertex_seq[8];
    seqs = '{seq, model.vertex_seq[7], model.vertex_seq[6]};
    slots = '{10'(seq % RING), 10'(model.vertex_seq[7] % RING), 10'(model.vertex_seq[6] % RING)};
    send_raw(TOPO_LIST, 3, seqs, slots, 0);
    wait_quiet();
    expect_errors("topology change");
    legal_draw();

    // bad topology codes, alone and with lanes
    seqs.delete();
    slots.delete();
    send_raw(5, 0, seqs, slots, 1);
    wait_quiet();
    expect_errors("topology code 5");
    legal_draw();
    vertices = '{0, 1, 2};
    prefetch(vertices);
    seqs = '{model.vertex_seq[0], model.vertex_seq[1], model.vertex_seq[2]};
    slots = '{10'(seqs[0] % RING), 10'(seqs[1] % RING), 10'(seqs[2] % RING)};
    model.vertex_seq.delete();
    send_raw(7, 3, seqs, slots, 1);
    wait_quiet();
    legal_draw();
    expect_errors("topology code 7");

    // bad counts
    seqs.delete();
    slots.delete();
    send_raw(TOPO_LIST, 7, seqs, slots, 1);
    wait_quiet();
    expect_errors("count 7");
    legal_draw();
    sequence_of(0, 6, vertices);
    send_draw(TOPO_STRIP, vertices, 6, 2);
    send_raw(TOPO_STRIP, 7, seqs, slots, 0);
    vertices = '{6, 7, 8};
    send_draw(TOPO_STRIP, vertices);
    wait_quiet();
    expect_errors("count 7 inside a draw");
    legal_draw();

    // sticky bits, cleared one at a time
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reg_write(REG_ERROR, 32'(1) << bit_index);
      expect_errors($sformatf("ERROR[%0d] cleared", bit_index));
      legal_draw();
    end

    // slots outside the open range in every lane, with the range inside the ring and across its end
    range_lanes("inside the ring", -1);
    range_lanes("across the end of the ring", 1000);
  endtask

  // new slots are taken until the next one is the given slot; -1 keeps the
  // next hundred slots clear of the end of the ring
  task automatic advance_to(int slot);
    int vertices [$];
    if (slot < 0)
      slot = model.plan_next % RING > 900 ? 0 : model.plan_next % RING;
    sequence_of(0, (slot - model.plan_next % RING + RING) % RING, vertices);
    if (vertices.size() > 0) begin
      send_draw(TOPO_LIST_ADJ, vertices);
      wait_quiet();
    end
  endtask

  // one lane names a slot that is not open, the other five open slots; the beat is dropped
  task automatic bad_lane(int lane, logic [9:0] bad_slot, int open [$], int first, bit writes_held, string what);
    int seqs [$];
    logic [9:0] slots [$];
    for (int k = 0; k < 6; k++) begin
      seqs.push_back(k == lane ? -1 : open[first + k]);
      slots.push_back(k == lane ? bad_slot : 10'(open[first + k] % RING));
    end
    send_raw(TOPO_LIST, 6, seqs, slots, 1);
    wait_accepted();
    if (writes_held)
      wait_cycles(12);
    else
      wait_quiet();
    expect_errors($sformatf("%s, lane %0d, slot %0d", what, lane, bad_slot));
    reg_write(REG_ERROR, 32'h1 << ERR_RS_RANGE);
  endtask

  task automatic range_lanes(string where, int wrap_slot);
    int open [$];
    int seqs [$];
    logic [9:0] slots [$];
    int first_open;

    // never allocated, and released
    advance_to(wrap_slot);
    for (int k = 0; k < 40; k++)
      open.push_back(model.plan_vertex(20000 + k));
    wait_bound();
    wait_cycles(8);
    first_open = open[0];
    for (int lane = 0; lane < 6; lane++) begin
      bad_lane(lane, 10'((model.plan_next + 3 + 97 * lane) % RING), open, 0, 0, {"slot not yet allocated, ", where});
      bad_lane(lane, 10'((first_open - 1 - 53 * lane + RING) % RING), open, 0, 0, {"released slot, ", where});
    end
    name_once(open);

    // closed but still allocated, because its pair waits for a vertex write
    for (int lane = 0; lane < 6; lane++) begin
      logic [31:0] data;
      advance_to(wrap_slot < 0 ? -1 : wrap_slot + 17);
      vw_percent = 0;
      open.delete();
      for (int k = 0; k < 9; k++)
        open.push_back(model.plan_vertex(20100 + k));
      while (model.bound < model.plan_next)
        @(posedge core_clk);
      seqs = '{open[0], open[1], open[2]};
      slots = '{10'(open[0] % RING), 10'(open[1] % RING), 10'(open[2] % RING)};
      send_raw(TOPO_LIST, 3, seqs, slots, 1);
      wait_accepted();
      wait_cycles(6);
      bad_lane(lane, 10'(open[1] % RING), open, 3, 1, {"closed slot, ", where});
      reg_read(REG_SLOTS, data);
      if (int'(data[10:0]) < model.plan_next - open[0])
        fail($sformatf("cycle %0d: slot %0d released before it was written, SLOTS %08h", cycle, open[0] % RING, data));
      vw_percent = 100;
      wait_quiet();
      open = open[3:8];
      name_once(open);
    end
    expect_released();
    expect_errors({"after the range checks, ", where});
  endtask

  // open slots are named once in a draw and so released
  task automatic name_once(int open [$]);
    int seqs [$];
    logic [9:0] slots [$];
    foreach (open[k]) begin
      seqs.push_back(open[k]);
      slots.push_back(10'(open[k] % RING));
      if (seqs.size() == 6 || k == open.size() - 1) begin
        send_raw(TOPO_LIST_ADJ, seqs.size(), seqs, slots, k == open.size() - 1);
        seqs.delete();
        slots.delete();
      end
    end
    wait_quiet();
  endtask

  // memory test
  task automatic run_bist(output int cycles);
    logic [31:0] data;
    int start;
    int polls;
    reg_write(REG_BIST_CONTROL, 32'h1);
    start = reg_request_cycle;
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 2000);
    cycles = reg_ack_cycle - start;
    if (data[0] !== 1'b1)
      fail($sformatf("cycle %0d: BIST not done after %0d polls", cycle, polls));
    wait_ready();
  endtask

  task automatic expect_refused(string what);
    logic [31:0] data;
    reg_write(REG_BIST_CONTROL, 32'h1);
    model.errors_expected |= 1 << ERR_BIST_REFUSED;
    reg_read(REG_BIST_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("cycle %0d: BIST start %s, BIST_STATUS %08h does not show it refused", cycle, what, data));
    expect_reg(REG_STATUS, 32'h0, 32'h2, {"STATUS after a refused start ", what});
    expect_reg(REG_BIST_CONTROL, 32'h0, 32'h1, {"BIST_CONTROL after a refused start ", what});
    expect_errors({"refused start ", what});
  endtask

  task automatic test_bist();
    int cycles;
    int vertices [$];
    logic [31:0] data;

    // a full run when idle
    reg_write(REG_BIST_CONTROL, 32'h1);
    cycles = reg_request_cycle;
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("cycle %0d: STATUS %08h, BIST not running after the start", cycle, data));
    expect_reg(REG_BIST_CONTROL, 32'h1, 32'h1, "BIST_CONTROL while running");
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(REG_BIST_STATUS, data);
        polls++;
      end while (data[0] !== 1'b1 && polls < 2000);
      cycles = reg_ack_cycle - cycles;
    end
    $display("FIGURE mbist_cycles %0d", cycles);
    if (data[2:0] !== 3'b011)
      fail($sformatf("cycle %0d: BIST_STATUS %08h after a run on good macros", cycle, data));
    expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL on good macros");
    wait_ready();
    expect_errors("after BIST");

    // traffic after the run
    mesh(30, 6, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_quiet();
    expect_released();

    // refused during traffic
    mesh(40, 12, vertices);
    fork
      send_draw(TOPO_LIST, vertices);
    join_none
    wait_cycles(100);
    expect_refused("during traffic");
    wait_quiet();
    expect_released();

    // refused while a stall freezes the last pairs and every slot is released
    pp_hold_low = 1;
    vertices = '{0, 1, 2, 3, 4, 5};
    send_draw(TOPO_STRIP, vertices);
    wait_accepted();
    wait_bound();
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(REG_SLOTS, data);
        polls++;
      end while (data[10:0] != 0 && polls < 50);
      if (data[10:0] != 0)
        $display("note: %0d slots still allocated during the stall", data[10:0]);
    end
    if (pp_valid !== 1'b1)
      fail($sformatf("cycle %0d: no pair waiting on the stalled port", cycle));
    expect_refused("during a stall");
    pp_hold_low = 0;
    wait_quiet();
    expect_released();

    // a second run, then traffic again
    reg_write(REG_ERROR, 32'hFF);
    run_bist(cycles);
    expect_reg(REG_BIST_STATUS, 32'h3, 32'h7, "BIST_STATUS after the second run");
    expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL after the second run");
    sequence_of(0, 40, vertices);
    send_draw(TOPO_FAN, vertices);
    mesh(20, 5, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_quiet();
    expect_released();

    // a start while a run is in progress is refused and the run completes
    reg_write(REG_ERROR, 32'hFF);
    reg_write(REG_BIST_CONTROL, 32'h1);
    reg_write(REG_BIST_CONTROL, 32'h1);
    model.errors_expected |= 1 << ERR_BIST_REFUSED;
    reg_read(REG_BIST_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("cycle %0d: BIST_STATUS %08h after a start during a run", cycle, data));
    expect_errors("start during a run");
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
      end while (data[1] !== 1'b0 && polls < 2000);
    end
    expect_reg(REG_BIST_STATUS, 32'h7, 32'h7, "BIST_STATUS after a run with a refused start");
    wait_ready();
    reg_write(REG_ERROR, 32'hFF);

    // a slot taken in the cycles around a start, before or after the ports close
    for (int offset = 2; offset < 20; offset++)
      start_against_allocation(offset);
    mesh(12, 4, vertices);
    send_draw(TOPO_LIST, vertices);
  endtask

  task automatic start_against_allocation(int offset);
    logic [31:0] data;
    int vertices [$];
    int taken;
    bit closed_first;
    taken = model.bound;
    closed_first = 0;
    fork
      reg_write(REG_BIST_CONTROL, 32'h1);
      begin
        wait (rp_req === 1'b1);
        wait_cycles(offset);
        vertices = '{0};
        prefetch(vertices);
        while (model.bound == taken) begin
          @(negedge core_clk);
          if (sa_valid === 1'b0 && model.bound == taken)
            closed_first = 1;
        end
      end
    join
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
      end while (data[1] !== 1'b0 && polls < 2000);
    end
    reg_read(REG_BIST_STATUS, data);
    if (closed_first) begin
      if (data[2:0] !== 3'b011)
        fail($sformatf("cycle %0d: BIST_STATUS %08h, a start %0d cycles before the slot was taken was not run",
                       cycle, data, offset));
    end else begin
      model.errors_expected |= 1 << ERR_BIST_REFUSED;
      if (data[2] !== 1'b1)
        fail($sformatf("cycle %0d: BIST_STATUS %08h, a slot taken before the ports closed did not abandon the start (offset %0d)",
                       cycle, data, offset));
    end
    wait_ready();
    vertices = '{0};
    send_draw(TOPO_LIST, vertices);
    wait_quiet();
    expect_released();
    expect_errors($sformatf("start against a slot allocation, offset %0d", offset));
    reg_write(REG_ERROR, 32'hFF);
  endtask

  task automatic fault_run(string path, int stuck_bit, bit stuck_value, logic [31:0] expected);
    int cycles;
    logic [31:0] data;
    macro_fault_pkg::stuck_enable = 1'b1;
    macro_fault_pkg::stuck_macro = path;
    macro_fault_pkg::stuck_bit = stuck_bit;
    macro_fault_pkg::stuck_value = stuck_value;
    run_bist(cycles);
    macro_fault_pkg::stuck_enable = 1'b0;
    reg_read(REG_BIST_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("cycle %0d: BIST_STATUS %08h with %s bit %0d stuck at %0d", cycle, data, path, stuck_bit, stuck_value));
    reg_read(REG_BIST_FAIL, data);
    if (data[19:0] !== expected[19:0])
      fail($sformatf("cycle %0d: BIST_FAIL %05h with %s bit %0d stuck at %0d, expected %05h",
                     cycle, data[19:0], path, stuck_bit, stuck_value, expected[19:0]));
  endtask

  task automatic test_bist_fault();
    int vertices [$];
    int cycles;
    fault_run("g_bank[3].u_bank.u_mem1.u_macro", 77, 1'b1, model.bist_fail_bit(0, 7));
    fault_run("u_count_unit.u_table2.u_macro", 5, 1'b0, model.bist_fail_bit(1, 2));
    fault_run("g_bank[0].u_bank.u_mem0.u_macro", 255, 1'b0, model.bist_fail_bit(0, 0));
    run_bist(cycles);
    expect_reg(REG_BIST_STATUS, 32'h3, 32'h7, "BIST_STATUS without a fault");
    expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL without a fault");
    mesh(20, 5, vertices);
    send_draw(TOPO_LIST, vertices);
  endtask

  // resets
  task automatic traffic(int draws);
    int vertices [$];
    for (int draw = 0; draw < draws && !abort; draw++) begin
      random_stream(20 + random_below(60), 3, 40, vertices);
      send_draw(random_below(5), vertices, 0);
    end
  endtask

  task automatic check_after_reset(string what, logic [31:0] convention);
    int vertices [$];
    expect_reg(REG_CONVENTION, convention, 32'h0001_03FF, {"CONVENTION after ", what});
    expect_errors({"ERROR after ", what});
    mesh(10, 4, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_quiet();
    expect_released();
  endtask

  task automatic test_resets();
    int vertices [$];
    logic [31:0] data;
    int offset;
    int core_minimum;
    int reg_minimum;
    core_minimum = 36;
    reg_minimum = 5;
    fifo_depth = 6;
    pp_stall_percent = 5;

    // core reset alone in mid-traffic
    reg_write(REG_CONVENTION, 32'h0001_0100);
    fork
      traffic(1000);
    join_none
    wait_cycles(400);
    core_reset(8);
    wait_ready();
    check_after_reset("a core reset in traffic", 32'h0000_0200);

    // register reset alone in mid-traffic
    reg_write(REG_CONVENTION, 32'h0001_0100);
    fork
      traffic(12);
    join_none
    wait_cycles(300);
    reg_reset(6);
    wait_cycles(20);
    expect_reg(REG_CONVENTION, 32'h0001_0100, 32'h0001_03FF, "CONVENTION after a register reset in traffic");
    wait_quiet();
    expect_released();

    // access in the first cycle after a core reset: allocation, empty draw, register read
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    abort = 1;
    in_reset = 1;
    clear_upstream();
    wait_cycles(core_minimum);
    vertices = '{0};
    prefetch(vertices);
    vertices.delete();
    abort = 0;
    send_draw(TOPO_LIST, vertices);
    core_rst_n <= 1'b1;
    in_reset = 0;
    forbid_transfers = 1;
    fork
      begin
        wait_cycles(64);
        forbid_transfers = 0;
      end
    join_none
    reg_read(REG_CONVENTION, data);
    if (data[9:0] !== 10'd512)
      fail($sformatf("cycle %0d: CONVENTION %08h read in the first cycles after a core reset", cycle, data));
    wait_quiet();
    vertices = '{0, 1, 2};
    send_draw(TOPO_LIST, vertices);
    wait_quiet();
    expect_released();

    // vertex write in the first cycle after a core reset, to a slot not yet allocated
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    abort = 1;
    in_reset = 1;
    clear_upstream();
    wait_cycles(core_minimum);
    abort = 0;
    raw_write(10'd3, {8{32'hDEAD_0003}});
    core_rst_n <= 1'b1;
    in_reset = 0;
    forbid_transfers = 1;
    fork
      begin
        wait_cycles(64);
        forbid_transfers = 0;
      end
    join_none
    wait_quiet();
    model.errors_expected |= 1 << ERR_VW_UNALLOCATED;
    expect_errors("write to slot 3 in the first cycle after a core reset");
    reg_write(REG_ERROR, 32'hFF);

    // every port in the first cycle after a register reset
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (reg_minimum)
      @(posedge reg_clk);
    vertices = '{0, 1, 2, 3};
    fork
      send_draw(TOPO_STRIP, vertices);
    join_none
    reg_rst_n <= 1'b1;
    reg_read(REG_CONVENTION, data);
    if (data[9:0] !== 10'd512)
      fail($sformatf("cycle %0d: CONVENTION %08h in the first cycle after a register reset", cycle, data));
    wait_quiet();
    expect_released();

    // minimum lengths, alone and together
    core_reset(core_minimum);
    wait_ready();
    check_after_reset("a core reset of minimum length", 32'h0000_0200);
    reg_write(REG_CONVENTION, 32'h0000_0300);
    reg_reset(reg_minimum);
    check_after_reset("a register reset of minimum length", 32'h0000_0300);
    fork
      reg_reset(reg_minimum);
      core_reset(core_minimum);
    join
    wait_ready();
    check_after_reset("both resets of minimum length", 32'h0000_0200);

    // core reset in each cycle of a register write
    for (offset = 0; offset < 48; offset += 2) begin
      logic [31:0] value;
      value = 32'h0000_0100 + offset;
      fork
        reg_write(REG_CONVENTION, value);
        begin
          wait_cycles(1 + offset);
          core_reset(core_minimum);
        end
      join
      wait_ready();
      reg_read(REG_CONVENTION, data);
      if (data[9:0] !== 10'd512 && data[9:0] !== value[9:0])
        fail($sformatf("cycle %0d: CONVENTION %08h after a core reset %0d cycles into a write of %08h",
                       cycle, data, offset, value));
      model.window_reg = data[9:0];
    end
    check_after_reset("core resets during register writes", 32'(model.window_reg));

    // register reset in each cycle of a register read and write
    for (offset = 0; offset < 10; offset++) begin
      logic [31:0] value;
      value = 32'h0000_0200 + offset;
      fork
        begin
          @(posedge reg_clk);
          rp_write <= 1'b1;
          rp_addr <= REG_CONVENTION;
          rp_wdata <= value;
          rp_req <= 1'b1;
        end
        begin
          repeat (1 + offset)
            @(posedge reg_clk);
          reg_reset(reg_minimum);
        end
      join
      @(posedge reg_clk);
      if (rp_ack !== 1'b0)
        fail($sformatf("cycle %0d: rp_ack %b after a register reset %0d cycles into a write", cycle, rp_ack, offset));
      reg_read(REG_CONVENTION, data);
      if (data[9:0] !== value[9:0] && data[9:0] !== 10'(model.window_reg))
        fail($sformatf("cycle %0d: CONVENTION %08h after a register reset %0d cycles into a write of %08h",
                       cycle, data, offset, value));
      model.window_reg = data[9:0];
      reg_write(REG_CONVENTION, 32'h0000_0180 + offset);
      expect_reg(REG_CONVENTION, 32'h0000_0180 + offset, 32'h0001_03FF, "CONVENTION after the reset");
    end
    reg_write(REG_CONVENTION, 32'h0000_0200);
    check_after_reset("register resets during register writes", 32'h0000_0200);
  endtask

  // a fan whose rim wraps the ring, so the pivot's slot is reused
  task automatic test_long_fan();
    int vertices [$];
    fifo_depth = 8;
    sequence_of(0, 3002, vertices);
    send_draw(TOPO_FAN, vertices);
    wait_quiet();
    reg_write(REG_CONVENTION, 32'h0001_0010);
    sequence_of(0, 1500, vertices);
    send_draw(TOPO_FAN, vertices, 0);
    wait_quiet();
    reg_write(REG_CONVENTION, 32'h0000_0200);
    mesh(40, 6, vertices);
    send_draw(TOPO_LIST, vertices);
    wait_quiet();

    // the largest window keeps about 960 slots allocated, so each slot is taken
    // and written again while the slot 64 after it still waits for release
    reg_write(REG_CONVENTION, 32'h0000_03C0);
    sequence_of(0, 2200, vertices);
    send_draw(TOPO_STRIP, vertices);
    wait_quiet();
    expect_errors("strip with a window of 960");
    reg_write(REG_CONVENTION, 32'h0000_0200);
  endtask

  // slots named in scattered slot-table words, one beat a cycle
  task automatic scattered_words(int beats);
    int vertices [$];
    int pool;
    int first;
    int slot_vertex [int];
    int lanes [$];
    int word;
    int slot;
    pool = 104;
    sequence_of(0, pool, vertices);
    prefetch(vertices);
    wait_bound();
    first = model.vertex_seq[0];
    for (int index = 0; index < pool; index++)
      slot_vertex[model.vertex_seq[index] % RING] = index;
    for (int index = 0; index < pool; index += 6) begin
      lanes.delete();
      for (int lane = 0; lane < 6; lane++)
        lanes.push_back(index + lane < pool ? index + lane : pool - 1);
      send_lanes(TOPO_LIST_ADJ, lanes, 0);
    end
    for (int beat = 0; beat < beats; beat++) begin
      lanes.delete();
      for (int lane = 0; lane < 6; lane++) begin
        word = ((first % RING + 3) >> 2) + (6 * beat + lane) % 24;
        slot = (word * 4 + (beat / 4) % 4) % RING;
        lanes.push_back(slot_vertex[slot]);
      end
      send_lanes(TOPO_LIST_ADJ, lanes, beat == beats - 1);
    end
  endtask

  // each lane names a word of the last beat, a word not named lately, or restarts
  task automatic mixed_words(int beats);
    int vertices [$];
    int pool;
    int first_word;
    int slot_vertex [int];
    int lanes [$];
    int last_words [$];
    int words [$];
    int word;
    int turn;
    int choice;
    pool = 104;
    sequence_of(0, pool, vertices);
    prefetch(vertices);
    wait_bound();
    first_word = (model.vertex_seq[0] % RING + 3) >> 2;
    for (int index = 0; index < pool; index++)
      slot_vertex[model.vertex_seq[index] % RING] = index;
    for (int index = 0; index < pool; index += 6) begin
      lanes.delete();
      for (int lane = 0; lane < 6; lane++)
        lanes.push_back(index + lane < pool ? index + lane : pool - 1);
      send_lanes(TOPO_LIST_ADJ, lanes, 0);
    end
    turn = 0;
    for (int beat = 0; beat < beats; beat++) begin
      lanes.delete();
      words.delete();
      for (int lane = 0; lane < 6; lane++) begin
        choice = random_below(8);
        if (choice == 0) begin
          lanes.push_back(-1);
          continue;
        end
        if (choice <= 3 && last_words.size() > 0)
          word = last_words[random_below(last_words.size())];
        else begin
          word = first_word + turn % 24;
          turn += 5;
        end
        words.push_back(word);
        lanes.push_back(slot_vertex[(word * 4 + random_below(4)) % RING]);
      end
      last_words = words;
      send_lanes(TOPO_LIST_ADJ, lanes, beat == beats - 1);
    end
  endtask

  task automatic test_random();
    int vertices [$];
    fifo_depth = 8;
    sa_percent = 85;
    vw_percent = 80;
    vw_reorder = 1;
    vw_delay_max = 4;
    rs_percent = 85;
    pp_stall_percent = 8;
    pp_stall_max = 12;
    for (int draw = 0; draw < 120; draw++) begin
      if (draw % 15 == 14) begin
        wait_accepted();
        case (random_below(4))
          0: reg_write(REG_CONVENTION, 32'h0000_0010 | (random_below(2) << 16));
          1: reg_write(REG_CONVENTION, 32'(16 + random_below(945)) | (random_below(2) << 16));
          default: reg_write(REG_CONVENTION, 32'h0000_0200 | (random_below(2) << 16));
        endcase
      end
      random_stream(1 + random_below(70), 6, 35, vertices);
      send_draw(random_below(5), vertices, 0, int'(chance(10)));
    end

    // short draws released while their words still have deltas pending
    wait_accepted();
    reg_write(REG_CONVENTION, 32'h0000_0200);
    pp_stall_percent = 0;
    for (int draw = 0; draw < 150; draw++) begin
      sequence_of(0, 3, vertices);
      send_draw(chance(50) ? TOPO_LIST : TOPO_STRIP, vertices);
    end
    wait_quiet();

    // six new slot-table words in every beat, one beat a cycle
    sa_percent = 100;
    vw_percent = 100;
    rs_percent = 100;
    vw_reorder = 0;
    vw_delay_max = 0;
    fifo_depth = 16;
    scattered_words(240);
    wait_quiet();
    mixed_words(240);
    wait_quiet();

    // the same under stalls, so decrements arrive after their words have left the buffer
    pp_stall_percent = 25;
    pp_stall_max = 16;
    scattered_words(200);
    wait_quiet();
    mixed_words(200);
    wait_quiet();
    pp_stall_percent = 0;
    mesh(64, 20, vertices);
    send_draw(TOPO_LIST, vertices);
  endtask


  // triangles with vertices in one bank, pairs in two banks
  int by_bank [8][$];

  // a pool of written slots, named once in order so that later draws may name them in any order
  task automatic warm_pool(int topology, int pool);
    int vertices [$];
    sequence_of(0, pool, vertices);
    prefetch(vertices);
    wait_bound();
    for (int bank = 0; bank < 8; bank++)
      by_bank[bank].delete();
    for (int index = 0; index < pool; index++)
      by_bank[bank_of_seq(model.vertex_seq[index])].push_back(index);
    send_draw(topology, vertices, 6, 2);
  endtask

  function automatic int pick(int bank, int index);
    return by_bank[bank][index % by_bank[bank].size()];
  endfunction

  task automatic test_conflicts();
    int vertices [$];
    int lanes [$];
    int other;
    fifo_depth = 4;
    model.latency_limit = 40;

    // three vertices in one bank
    warm_pool(TOPO_LIST, 120);
    for (int round = 0; round < 3; round++)
      for (int bank = 0; bank < 8; bank++) begin
        lanes.delete();
        for (int k = 0; k < 3; k++)
          lanes.push_back(pick(bank, round * 3 + k));
        send_lanes(TOPO_LIST, lanes, 0);
      end

    // two triangles, four vertices, two banks
    for (int round = 0; round < 4; round++)
      for (int bank = 0; bank < 8; bank++) begin
        other = (bank + 1 + round) % 8;
        lanes = '{pick(bank, 2 * round), pick(bank, 2 * round + 1), pick(other, 2 * round),
                  pick(bank, 2 * round + 1), pick(other, 2 * round), pick(other, 2 * round + 1)};
        send_lanes(TOPO_LIST, lanes, 0);
      end
    lanes.delete();
    for (int k = 0; k < 6; k++)
      lanes.push_back(pick(5, k));
    send_lanes(TOPO_LIST, lanes, 1);
    wait_quiet();

    // second triangles with their new vertex in each lane
    // A list pair reads a vertex in lanes 3 to 5 only when its second triangle brings
    // one new slot, and meshes put it in lane 5. Pairs start five pool places apart
    // and name four vertices each, so no vertex is in a port register and the new
    // slot takes every value of its low three bits in each lane.
    warm_pool(TOPO_LIST, 120);
    for (int pair = 0; pair < 24; pair++) begin
      int first;
      int fresh;
      first = 5 * pair;
      fresh = first + 3;
      lanes = '{first, first + 1, first + 2};
      case (pair / 8)
        0: lanes = {lanes, fresh, first + 2, first};
        1: lanes = {lanes, first + 2, fresh, first};
        default: lanes = {lanes, first + 2, first, fresh};
      endcase
      send_lanes(TOPO_LIST, lanes, 0);
    end
    lanes.delete();
    send_lanes(TOPO_LIST, lanes, 1);
    wait_quiet();

    // strips and a fan through one or two banks
    warm_pool(TOPO_STRIP, 60);
    vertices = '{-1};
    for (int k = 0; k < 7; k++)
      vertices.push_back(pick(2, k));
    send_draw(TOPO_STRIP, vertices);
    warm_pool(TOPO_STRIP, 60);
    vertices = '{-1};
    for (int k = 0; k < 8; k++)
      vertices.push_back(pick(k % 2 == 0 ? 1 : 6, k / 2));
    send_draw(TOPO_STRIP, vertices);
    warm_pool(TOPO_FAN, 60);
    vertices = '{-1};
    for (int k = 0; k < 7; k++)
      vertices.push_back(pick(3, k));
    send_draw(TOPO_FAN, vertices);
  endtask

  initial begin
    start_up();
    case (test)
      "workload": test_workload();
      "topologies": test_topologies();
      "latency": test_latency();
      "stalls": test_stalls();
      "registers": test_registers();
      "errors": test_errors();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "resets": test_resets();
      "long_fan": test_long_fan();
      "random": test_random();
      "conflicts": test_conflicts();
      default: fail({"unknown test ", test});
    endcase
    close_run();
  end

endmodule
