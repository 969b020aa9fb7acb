--- a/tb/spray_pa_model.sv
+++ b/tb/spray_pa_model.sv
@@ -14,6 +14,10 @@
   localparam logic [7:0] REG_BIST_CONTROL = 8'h08;
   localparam logic [7:0] REG_BIST_STATUS = 8'h09;
   localparam logic [7:0] REG_BIST_FAIL = 8'h0A;
+  localparam logic [7:0] REG_ID = 8'h0B;
+
+  // part number, base-layer revision, metal revision
+  localparam logic [31:0] ID_VALUE = 32'h5350_0100;
 
   // error bits
   localparam int ERR_VW_UNALLOCATED = 0;
--- a/tb/spray_pa_tb.sv
+++ b/tb/spray_pa_tb.sv
@@ -114,7 +114,10 @@
     end
   end
 
-  // reg_clk at 5 ns, phase unrelated to core_clk
+  // reg_clk at 5 ns, phase unrelated to core_clk; a test can stretch one low
+  // phase to move the register port against the core's edges
+  int reg_stretch_ps = 0;
+
   initial begin
     reg_clk = 1'b0;
     #1.37;
@@ -123,9 +126,24 @@
       #2.5;
       reg_clk = 1'b0;
       #2.5;
+      if (reg_stretch_ps > 0) begin
+        #(reg_stretch_ps / 1000.0);
+        reg_stretch_ps = 0;
+      end
     end
   end
 
+  // core edges up to a time, counted as the cycle counter counts them
+  function automatic int core_edges_by(realtime at);
+    longint unsigned at_ps;
+    longint unsigned period_ps;
+    at_ps = longint'(at * 1000.0);
+    period_ps = longint'((core_high + core_low) * 1000.0);
+    if (at_ps < 250)
+      return 0;
+    return int'((at_ps - 250) / period_ps) + 1;
+  endfunction
+
   // random numbers, the same in every simulator
   function automatic int unsigned random32();
     rng ^= rng << 13;
@@ -194,10 +212,13 @@
   int beat_accept_cycle [int];
   bit record_transfers;
   int transfer_cycles [$];
+  bit record_edges;
+  longint unsigned triangles_at [int];
 
   // register port
   int reg_request_cycle;
   int reg_ack_cycle;
+  int reg_strobe_cycle;
 
   initial begin
     model = new("model");
@@ -234,6 +255,7 @@
     stall_count = 0;
     last_write_cycle = -100;
     record_transfers = 0;
+    record_edges = 0;
   end
 
   function automatic bit beat_bound(ref_beat_t beat);
@@ -351,6 +373,8 @@
         end
         last_progress = cycle;
       end
+      if (record_edges)
+        triangles_at[cycle] = triangles_total;
 
       // next cycle
       sa_ready_next <= model.plan_next > model.bound && chance(sa_percent);
@@ -560,6 +584,10 @@
     waited = 0;
     do begin
       @(posedge reg_clk);
+      // the core takes the request at the third core edge after R0, since a
+      // core edge at R0 itself still sees the request low
+      if (waited == 0)
+        reg_strobe_cycle = core_edges_by($realtime) + 3;
       waited++;
     end while (rp_ack !== 1'b1 && waited < 400);
     if (rp_ack !== 1'b1)
@@ -1118,7 +1146,8 @@
     int first_id;
     int last_id;
     int start;
-    logic [7:0] unmapped [15];
+    logic [7:0] unmapped [20];
+    logic [31:0] id_writes [3];
     longint unsigned total;
 
     // reset values and unmapped addresses
@@ -1133,12 +1162,14 @@
     expect_reg(REG_BIST_CONTROL, 32'h0, 32'h1, "BIST_CONTROL at reset");
     expect_reg(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS at reset");
     expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL at reset");
-    // addresses one bit from the stall counters
+    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at reset");
+    // addresses one bit from the stall counters and from ID
     reg_write(REG_PORT_STALLS, 32'h5555_AAAA);
     reg_write(REG_BANK_STALLS, 32'hAAAA_5555);
     expect_reg(REG_PORT_STALLS, 32'h5555_AAAA, 32'hFFFF_FFFF, "PORT_STALLS written");
     expect_reg(REG_BANK_STALLS, 32'hAAAA_5555, 32'hFFFF_FFFF, "BANK_STALLS written");
-    unmapped = '{8'h0B, 8'h0E, 8'h0F, 8'h10, 8'h16, 8'h17, 8'h26, 8'h27, 8'h40, 8'h46, 8'h47, 8'h80, 8'h86, 8'h87, 8'hFF};
+    unmapped = '{8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h16, 8'h17, 8'h1B, 8'h26, 8'h27, 8'h2B, 8'h40, 8'h46, 8'h47, 8'h4B,
+                 8'h80, 8'h86, 8'h87, 8'h8B, 8'hFF};
     foreach (unmapped[index]) begin
       reg_write(unmapped[index], 32'hFFFF_FFFF);
       expect_reg(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped");
@@ -1167,6 +1198,28 @@
     reg_write(REG_PORT_STALLS, 32'h0);
     reg_write(REG_BANK_STALLS, 32'h0);
 
+    // ID ignores writes, and a write returns its value like a read
+    id_writes = '{32'hFFFF_FFFF, 32'h0, 32'hACAF_0001};
+    foreach (id_writes[index]) begin
+      reg_access(1'b1, REG_ID, id_writes[index], data);
+      if (data !== ID_VALUE)
+        fail($sformatf("cycle %0d: a write of %08h to ID returned %08h, expected %08h", cycle, id_writes[index], data, ID_VALUE));
+      expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write to it");
+    end
+
+    // the revision byte beside reads of another register, low byte all ones then zero
+    reg_write(REG_TRIANGLES, 32'hFFFF_FFFF);
+    expect_reg(REG_TRIANGLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TRIANGLES all ones");
+    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a read of all ones");
+    reg_access(1'b1, REG_TRIANGLES, 32'h0, data);
+    if (data !== 32'hFFFF_FFFF)
+      fail($sformatf("cycle %0d: a write of TRIANGLES after an ID read returned %08h, expected ffffffff", cycle, data));
+    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write of TRIANGLES");
+    expect_reg(REG_TRIANGLES, 32'h0, 32'hFFFF_FFFF, "TRIANGLES zero after an ID read");
+    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID again");
+    expect_reg(8'h0C, 32'h0, 32'hFFFF_FFFF, "unmapped after an ID read");
+    expect_errors("after the ID checks");
+
     // conventions: legal limits, refused values
     reg_write(REG_CONVENTION, 32'h0001_0010);
     expect_reg(REG_CONVENTION, 32'h0001_0010, 32'h0001_03FF, "CONVENTION 16, last");
@@ -1279,6 +1332,7 @@
     reg_write(REG_TRIANGLES, 32'd0);
 
     stall_counters();
+    strobe_counters();
 
     // conventions written inside a draw apply from the next draw
     reg_write(REG_CONVENTION, 32'h0000_0200);
@@ -1488,6 +1542,122 @@
     expect_released();
   endtask
 
+  // Every counter access is judged at the core edge that performs it. A read
+  // returns the count after the edge before, so it holds the events sampled
+  // up to two edges before the strobe, and a write keeps the events sampled
+  // from its own edge on and loses the one sampled at the edge before.
+  function automatic longint unsigned events_by(int counter, int at);
+    if (counter == 0)
+      return port_stall_count.exists(at) ? longint'(port_stall_count[at]) : 0;
+    else if (counter == 1)
+      return triangles_at.exists(at) ? triangles_at[at] : 0;
+    else begin
+      longint unsigned count;
+      count = 0;
+      foreach (bank_edges_seen[e])
+        if (e <= at)
+          count++;
+      return count;
+    end
+  endfunction
+
+  // the edge events of one counter around a strobe: at s - 1 and s - 2 for a
+  // read, at s and s - 1 for a write, which a counter one edge early or late
+  // gets wrong
+  function automatic void strobe_case(int counter, bit write, int strobe);
+    int first;
+    first = write ? strobe : strobe - 1;
+    if (events_by(counter, first) != events_by(counter, first - 1))
+      strobe_cases[counter][2 * write]++;
+    if (events_by(counter, first - 1) != events_by(counter, first - 2))
+      strobe_cases[counter][2 * write + 1]++;
+  endfunction
+
+  int bank_edges_seen [int];
+  int strobe_cases [3][4];
+
+  typedef struct {
+    int counter;
+    bit write;
+    logic [31:0] value;
+    logic [31:0] data;
+    int strobe;
+  } counter_access_t;
+
+  // accesses of one phase replayed against the events of each counter
+  task automatic judge_accesses(counter_access_t accesses [$], ref logic [31:0] base [3], ref int since [3]);
+    logic [31:0] expected;
+    string names [3];
+    names = '{"PORT_STALLS", "TRIANGLES", "BANK_STALLS"};
+    foreach (accesses[k]) begin
+      int c;
+      int strobe;
+      c = accesses[k].counter;
+      strobe = accesses[k].strobe;
+      expected = base[c] + 32'(events_by(c, strobe - 2) - events_by(c, since[c] - 1));
+      if (accesses[k].data !== expected)
+        fail($sformatf("cycle %0d: a %s of %s at core edge %0d returned %0d, expected %0d from the edge's events",
+                       cycle, accesses[k].write ? "write" : "read", names[c], strobe, accesses[k].data, expected));
+      strobe_case(c, accesses[k].write, strobe);
+      if (accesses[k].write) begin
+        base[c] = accesses[k].value;
+        since[c] = strobe;
+      end
+    end
+  endtask
+
+  task automatic strobe_counters();
+    int vertices [$];
+    counter_access_t accesses [$];
+    counter_access_t access;
+    logic [31:0] base [3];
+    int since [3];
+    logic [7:0] addresses [3];
+    int total;
+    addresses = '{REG_PORT_STALLS, REG_TRIANGLES, REG_BANK_STALLS};
+    foreach (strobe_cases[c, k])
+      strobe_cases[c][k] = 0;
+
+    // PORT_STALLS and TRIANGLES under one-cycle and two-cycle stalls
+    wait_quiet();
+    triangles_at.delete();
+    record_edges = 1;
+    wait_cycles(3);
+    base[0] = model.port_stalls;
+    base[1] = 32'(model.triangles);
+    since[0] = cycle - 1;
+    since[1] = cycle - 1;
+    pp_stall_percent = 40;
+    pp_stall_max = 2;
+    mesh(64, 12, vertices);
+    fork
+      send_draw(TOPO_LIST, vertices);
+    join_none
+    wait_cycles(60);
+    for (int n = 0; n < 28; n++) begin
+      access.counter = n % 2;
+      access.write = (n / 2) % 2;
+      access.value = 32'h0100_0000 * (n + 1) + 32'(random_below(1000));
+      reg_access(access.write, addresses[access.counter], access.value, access.data);
+      access.strobe = reg_strobe_cycle;
+      accesses.push_back(access);
+    end
+    wait_quiet();
+    pp_stall_percent = 0;
+    for (int c = 0; c < 2; c++) begin
+      access.counter = c;
+      access.write = 0;
+      reg_access(1'b0, addresses[c], 32'h0, access.data);
+      access.strobe = reg_strobe_cycle;
+      accesses.push_back(access);
+    end
+    judge_accesses(accesses, base, since);
+    model.port_stalls = accesses[accesses.size() - 2].data;
+    model.triangles = accesses[accesses.size() - 1].data;
+    record_edges = 0;
+    triangles_at.delete();
+  endtask
+
   // raw lanes for protocol errors
   task automatic send_raw(int topology, int count, int seqs [$], logic [9:0] slots [$], bit end_of_draw);
     ref_beat_t beat;
@@ -2151,29 +2321,78 @@
       if (data !== value)
         fail($sformatf("cycle %0d: register %02h reads %08h in the first cycle after a register reset, written %08h",
                        cycle, address, data, value));
-      @(posedge core_clk);
-      core_rst_n <= 1'b0;
-      abort = 1;
-      in_reset = 1;
-      clear_upstream();
-      wait_cycles(core_minimum - 24);
-      fork
-        reg_read(address, data);
-        begin
-          wait_cycles(24);
-          core_rst_n <= 1'b1;
-          in_reset = 0;
-          abort = 0;
-          forbid_transfers = 1;
-          wait_cycles(64);
-          forbid_transfers = 0;
-        end
-      join
+      across_core_reset(1'b0, address, 32'h0, core_minimum, data);
       if (data !== 32'h0)
         fail($sformatf("cycle %0d: register %02h reads %08h in the first cycle after a core reset", cycle, address, data));
-      wait_ready();
     end
     check_after_reset("reads of the stall counters across resets", 32'h0000_0200);
+
+    // ID in the first cycle after each reset, written before each
+    reg_write(REG_ID, 32'h0);
+    reg_reset(reg_minimum);
+    reg_read(REG_ID, data);
+    if (data !== ID_VALUE)
+      fail($sformatf("cycle %0d: ID reads %08h in the first cycle after a register reset", cycle, data));
+    for (int index = 0; index < 2; index++) begin
+      reg_write(REG_ID, 32'hFFFF_FFFF);
+      across_core_reset(index == 1, REG_ID, 32'hFFFF_FFFF, core_minimum, data);
+      if (data !== ID_VALUE)
+        fail($sformatf("cycle %0d: ID %s returns %08h in the first cycle after a core reset", cycle,
+                       index == 1 ? "write" : "read", data));
+      expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a core reset");
+    end
+    check_after_reset("ID across resets", 32'h0000_0200);
+
+    // Register resets one cycle long, shorter than the specification allows
+    // and so outside the interface. The core's acknowledge of the access can
+    // outlive such a reset, and rp_ack must still not rise without a request.
+    for (offset = 0; offset < 10; offset++) begin
+      @(posedge reg_clk);
+      rp_write <= 1'b0;
+      rp_addr <= REG_ID;
+      rp_req <= 1'b1;
+      repeat (offset)
+        @(posedge reg_clk);
+      reg_rst_n <= 1'b0;
+      @(posedge reg_clk);
+      reg_rst_n <= 1'b1;
+      repeat (3)
+        @(posedge reg_clk);
+      rp_req <= 1'b0;
+      // the internal reset acts at the next edge
+      @(posedge reg_clk);
+      repeat (12) begin
+        @(negedge reg_clk);
+        if (rp_ack !== 1'b0)
+          fail($sformatf("cycle %0d: rp_ack %b without a request after a one-cycle register reset %0d cycles into a read",
+                         cycle, rp_ack, offset));
+      end
+      expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a one-cycle register reset");
+    end
+  endtask
+
+  // an access held over a core reset of a given length, which the core
+  // performs in its first cycle after the reset
+  task automatic across_core_reset(bit write, logic [7:0] address, logic [31:0] value, int length, output logic [31:0] data);
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    abort = 1;
+    in_reset = 1;
+    clear_upstream();
+    wait_cycles(length - 24);
+    fork
+      reg_access(write, address, value, data);
+      begin
+        wait_cycles(24);
+        core_rst_n <= 1'b1;
+        in_reset = 0;
+        abort = 0;
+        forbid_transfers = 1;
+        wait_cycles(64);
+        forbid_transfers = 0;
+      end
+    join
+    wait_ready();
   endtask
 
   // a fan whose rim wraps the ring, so the pivot's slot is reused
@@ -2522,6 +2741,68 @@
     single_pair(lanes, 0, "the written vertex");
   endtask
 
+  // Reads that the banks sample at the edge before a freeze are read again in
+  // every frozen cycle. The macro model holds its output, so a bank that
+  // skipped the re-read would pass unless that output changed in between.
+  // The test makes it change with a read fault of one bank 1 macro that is
+  // lifted during the freeze. A macro that returns a wrong word once is
+  // outside the interface, which assumes working macros.
+  task automatic frozen_reread(int round);
+    int others [7];
+    int lanes [$];
+    int target;
+    int slot;
+    int first_id;
+    int accepted [4];
+    int offered;
+    int start;
+    others = '{0, 2, 3, 4, 5, 6, 7};
+    wait_quiet();
+    model.latency_limit = 0;
+    pp_hold_low = 1;
+    rs_pause = 1;
+    first_id = next_beat_id;
+    for (int pair = 0; pair < 4; pair++) begin
+      lanes.delete();
+      for (int k = 0; k < 3; k++)
+        lanes.push_back(fresh(others[(3 * pair + k + round) % 7]));
+      if (pair == 3) begin
+        target = fresh(1);
+        lanes[round % 3] = target;
+      end
+      send_lanes(TOPO_LIST, lanes, 0);
+    end
+    slot = model.vertex_seq[target] % RING;
+    macro_fault_pkg::stuck_macro = $sformatf("g_bank[1].u_bank.u_mem%0d.u_macro", slot / 512);
+    macro_fault_pkg::stuck_bit = 255;
+    macro_fault_pkg::stuck_value = 1'b1;
+    macro_fault_pkg::stuck_enable = 1'b1;
+
+    // four pairs on consecutive edges: the first fills the output register,
+    // the second the skid entry, and the banks sample the fourth's reads at
+    // the edge after which the freeze starts
+    @(negedge core_clk);
+    rs_pause = 0;
+    start = cycle;
+    offered = 0;
+    while (cycle - start < 40) begin
+      @(posedge core_clk);
+      if (offered == 0 && pp_valid === 1'b1)
+        offered = cycle;
+    end
+    macro_fault_pkg::stuck_enable = 1'b0;
+    wait_cycles(4);
+    pp_hold_low = 0;
+    wait_quiet();
+    for (int pair = 0; pair < 4; pair++)
+      accepted[pair] = beat_accept_cycle.exists(first_id + pair) ? beat_accept_cycle[first_id + pair] : -1;
+    if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[0] + 2 || accepted[3] != accepted[0] + 3
+        || offered != accepted[0] + 7)
+      fail($sformatf("cycle %0d: frozen re-read case not timed: pairs accepted at %0d %0d %0d %0d, first offered at %0d",
+                     cycle, accepted[0], accepted[1], accepted[2], accepted[3], offered));
+    model.latency_limit = 40;
+  endtask
+
   task automatic test_conflicts();
     int vertices [$];
     int lanes [$];
@@ -2658,6 +2939,10 @@
     pp_stall_percent = 0;
     model.latency_limit = 40;
     expect_stalls("pairs in one bank while the port stalls");
+
+    // a frozen re-read in bank 1
+    for (int round = 0; round < 3; round++)
+      frozen_reread(round);
     lanes.delete();
     send_lanes(TOPO_LIST, lanes, 1);
   endtask
