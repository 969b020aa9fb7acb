--- a/tb/spray_pa_model.sv
+++ b/tb/spray_pa_model.sv
@@ -9,6 +9,8 @@
   localparam logic [7:0] REG_SLOTS = 8'h03;
   localparam logic [7:0] REG_QUEUES = 8'h04;
   localparam logic [7:0] REG_TRIANGLES = 8'h05;
+  localparam logic [7:0] REG_PORT_STALLS = 8'h06;
+  localparam logic [7:0] REG_BANK_STALLS = 8'h07;
   localparam logic [7:0] REG_BIST_CONTROL = 8'h08;
   localparam logic [7:0] REG_BIST_STATUS = 8'h09;
   localparam logic [7:0] REG_BIST_FAIL = 8'h0A;
@@ -52,6 +54,8 @@
     logic [1:0] provoking;
     int beat;
     bit beat_last;
+    int lane;
+    int run;
   } expected_t;
 
   // closure state of the ring as a sequence of accepted beats leaves it
@@ -88,6 +92,25 @@
     int errors_expected;
     longint unsigned triangles;
 
+    // stall counters
+    logic [31:0] port_stalls;
+    bit port_sampled;
+    logic [31:0] bank_stalls;
+    logic [31:0] bank_start;
+    bit bank_window;
+    bit bank_exact;
+    int unsigned bank_beats;
+    int unsigned bank_writes;
+
+    // port registers of pair preparation, by sequence number
+    int port_seq [4];
+    int newest_named;
+    int lost_below;
+    int pinned;
+    int pin_run;
+    int fan_run;
+    int run_id;
+
     // ring: planned by the upstream, bound by sa_ transfers, accepted on rs_
     int plan_next;
     int bound;
@@ -125,6 +148,17 @@
       provoke_last_reg = 0;
       errors_expected = 0;
       triangles = 0;
+      port_stalls = '0;
+      port_sampled = 0;
+      for (int r = 0; r < 4; r++)
+        port_seq[r] = -1;
+      newest_named = -1;
+      lost_below = -1;
+      bank_since_idle(32'd0);
+      pinned = -1;
+      pin_run = -1;
+      fan_run = -1;
+      run_id = 0;
       plan_next = 0;
       bound = 0;
       plan.clear();
@@ -238,7 +272,7 @@
     endfunction
 
     // walker
-    function void push_triangle(int a, int b, int c, bit winding, logic [1:0] provoking, int beat);
+    function void push_triangle(int a, int b, int c, bit winding, logic [1:0] provoking, int beat, int lane);
       expected_t item;
       item.empty = 0;
       item.end_of_draw = 0;
@@ -252,10 +286,12 @@
       item.provoking = provoking;
       item.beat = beat;
       item.beat_last = 0;
+      item.lane = lane;
+      item.run = run_id;
       expected.push_back(item);
     endfunction
 
-    function void walk_vertex(int seq, int beat);
+    function void walk_vertex(int seq, int beat, int lane);
       int k;
       bit last;
       last = accepted.provoke_last;
@@ -268,28 +304,29 @@
       case (accepted.topology)
         TOPO_LIST:
           if (run_length % 3 == 0)
-            push_triangle(run_seq[run_seq.size() - 3], run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], 0, last ? 2'd2 : 2'd0, beat);
+            push_triangle(run_seq[run_seq.size() - 3], run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], 0, last ? 2'd2 : 2'd0, beat, lane);
         TOPO_STRIP:
           if (run_length >= 3) begin
             k = run_length - 3;
-            push_triangle(run_seq[run_seq.size() - 3], run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], k % 2, last ? 2'd2 : 2'd0, beat);
+            push_triangle(run_seq[run_seq.size() - 3], run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], k % 2, last ? 2'd2 : 2'd0, beat, lane);
           end
         TOPO_FAN:
           if (run_length >= 3)
-            push_triangle(pivot_seq, run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], 0, last ? 2'd2 : 2'd1, beat);
+            push_triangle(pivot_seq, run_seq[run_seq.size() - 2], run_seq[run_seq.size() - 1], 0, last ? 2'd2 : 2'd1, beat, lane);
         TOPO_LIST_ADJ:
           if (run_length % 6 == 0)
-            push_triangle(run_seq[0], run_seq[2], run_seq[4], 0, last ? 2'd2 : 2'd0, beat);
+            push_triangle(run_seq[0], run_seq[2], run_seq[4], 0, last ? 2'd2 : 2'd0, beat, lane);
         TOPO_STRIP_ADJ:
           if (run_length >= 6 && run_length % 2 == 0) begin
             k = (run_length - 6) / 2;
-            push_triangle(run_seq[0], run_seq[2], run_seq[4], k % 2, last ? 2'd2 : 2'd0, beat);
+            push_triangle(run_seq[0], run_seq[2], run_seq[4], k % 2, last ? 2'd2 : 2'd0, beat, lane);
           end
         default: ;
       endcase
     endfunction
 
     function void end_run();
+      run_id++;
       run_length = 0;
       run_seq.delete();
       pivot_seq = -1;
@@ -313,7 +350,7 @@
           if (beat.restart[lane])
             end_run();
           else
-            walk_vertex(beat.seq[lane], beat.id);
+            walk_vertex(beat.seq[lane], beat.id, lane);
         end
       end
       if (end_of_draw) begin
@@ -331,6 +368,190 @@
       end
       if (expected.size() > previous)
         expected[expected.size() - 1].beat_last = 1;
+      pair_reads(accepted.topology, previous);
+    endfunction
+
+    // stall counters
+    function void port_edge(bit stalled);
+      port_stalls += 32'(port_sampled);
+      port_sampled = stalled;
+    endfunction
+
+    // window from an idle block
+    function void bank_since_idle(logic [31:0] value);
+      bank_stalls = value;
+      bank_start = value;
+      bank_window = 1;
+      bank_exact = 1;
+      bank_beats = 0;
+      bank_writes = 0;
+    endfunction
+
+    // a write of BANK_STALLS while traffic runs leaves no window to judge
+    function void bank_lost();
+      bank_window = 0;
+      bank_exact = 0;
+    endfunction
+
+    function void vertex_write();
+      bank_writes++;
+    endfunction
+
+    // the specification's bound over a run that starts and ends idle
+    function longint unsigned bank_bound();
+      return 3 * longint'(bank_beats) + longint'(bank_writes);
+    endfunction
+
+    // bank of a slot at eight banks (SPRAY-PA specification, section Bank map)
+    function int bank_of_slot(int slot);
+      return (slot % 8 + int'(spray_pa_pkg::BANK_OFFSET8[slot / 8])) % 8;
+    endfunction
+
+    function int shared_slots(expected_t a, expected_t b);
+      int count;
+      count = 0;
+      for (int j = 0; j < 3; j++)
+        for (int k = 0; k < 3; k++)
+          if (a.seq[j] == b.seq[k]) begin
+            count++;
+            break;
+          end
+      return count;
+    endfunction
+
+    // port registers unknown, holding no slot named later
+    function void lose_ports();
+      for (int r = 0; r < 4; r++)
+        port_seq[r] = -2;
+      lost_below = newest_named;
+      pinned = -1;
+      bank_exact = 0;
+    endfunction
+
+    // reads of one pair against the port registers, and its bank stalls when
+    // no write meets it. A bank grants one read in each cycle that is not
+    // frozen or held, so the pair is counted one cycle less than the most
+    // reads that one bank has.
+    function void pair_stalls(int index, int count, bit pinned_lanes, bit pin);
+      int reads [$];
+      int free [$];
+      bit hit [4];
+      int per_bank [8];
+      int most;
+      int seq;
+      int found;
+      bit known;
+      bit unsure;
+      for (int r = 0; r < 4; r++)
+        hit[r] = 0;
+      for (int b = 0; b < 8; b++)
+        per_bank[b] = 0;
+      unsure = pinned_lanes && pinned < 0;
+      for (int lane = 0; lane < 3 * count; lane++) begin
+        seq = expected[index + lane / 3].seq[lane % 3];
+        if (seq > newest_named)
+          newest_named = seq;
+        if (pinned_lanes && lane % 3 == 0 && pinned >= 0)
+          continue;
+        found = -1;
+        for (int r = 0; r < 4; r++)
+          if (port_seq[r] == seq || (port_seq[r] == -2 && seq <= lost_below))
+            found = r;
+        if (found >= 0 && port_seq[found] == -2)
+          unsure = 1;
+        else if (found >= 0)
+          hit[found] = 1;
+        else begin
+          known = 0;
+          foreach (reads[n])
+            if (reads[n] == seq)
+              known = 1;
+          if (!known)
+            reads.push_back(seq);
+        end
+      end
+      for (int r = 0; r < 4; r++)
+        if (!hit[r] && r != pinned)
+          free.push_back(r);
+      if (unsure || reads.size() > free.size()) begin
+        lose_ports();
+        return;
+      end
+      for (int n = 0; n < reads.size(); n++) begin
+        port_seq[free[n]] = reads[n];
+        per_bank[bank_of_slot(reads[n] % RING)]++;
+      end
+      most = 0;
+      for (int b = 0; b < 8; b++)
+        if (per_bank[b] > most)
+          most = per_bank[b];
+      if (most > 1)
+        bank_stalls += 32'(most - 1);
+      if (pin) begin
+        for (int r = 0; r < 4; r++)
+          if (port_seq[r] == expected[index].seq[0])
+            pinned = r;
+        pin_run = expected[index].run;
+      end
+    endfunction
+
+    // walker pairs of one beat
+    function void pair_reads(int topology, int first);
+      int index;
+      int count;
+      bit seen;
+      bit unsure;
+      bit first_pair;
+      bit more;
+      expected_t head;
+
+      // the specification does not say which pair carries the unpin of a fan
+      // that ends in a beat with none of its triangles
+      unsure = 0;
+      if (pinned >= 0 && pin_run != run_id) begin
+        seen = 0;
+        for (int i = first; i < expected.size(); i++)
+          if (!expected[i].empty && expected[i].run == pin_run)
+            seen = 1;
+        if (!seen) begin
+          unsure = 1;
+          pinned = -1;
+        end
+      end
+
+      index = first;
+      while (index < expected.size()) begin
+        head = expected[index];
+        if (head.empty) begin
+          index++;
+          continue;
+        end
+        count = 1;
+        if (index + 1 < expected.size() && !expected[index + 1].empty && expected[index + 1].run == head.run)
+          case (topology)
+            TOPO_STRIP, TOPO_FAN:
+              if (expected[index + 1].lane == head.lane + 1)
+                count = 2;
+            TOPO_STRIP_ADJ:
+              if (expected[index + 1].lane == head.lane + 2)
+                count = 2;
+            TOPO_LIST:
+              if (expected[index + 1].lane == head.lane + 3 && shared_slots(head, expected[index + 1]) >= 2)
+                count = 2;
+            default: ;
+          endcase
+        more = head.run == run_id
+            || (index + count < expected.size() && !expected[index + count].empty && expected[index + count].run == head.run);
+        first_pair = topology == TOPO_FAN && head.run != fan_run;
+        if (topology == TOPO_FAN)
+          fan_run = head.run;
+        pair_stalls(index, count, topology == TOPO_FAN && !first_pair, first_pair && more);
+        if (topology == TOPO_FAN && !more)
+          pinned = -1;
+        index += count;
+      end
+      if (unsure)
+        lose_ports();
     endfunction
 
     // which allocation a vertex came from, for messages
@@ -367,6 +588,8 @@
         return;
       end
       present = tri_valid == 2'b11 ? 2 : tri_valid == 2'b01 ? 1 : 0;
+      if (present > 0)
+        bank_beats++;
       if (present == 0) begin
         if (!end_of_draw) begin
           fail($sformatf("cycle %0d: empty beat without pp_end_of_draw", cycle));
--- a/tb/spray_pa_tb.sv
+++ b/tb/spray_pa_tb.sv
@@ -186,6 +186,15 @@
   longint unsigned triangles_total;
   longint unsigned triangles_by_cycle [int];
 
+  // stall counters
+  int stall_count;
+  int port_stall_count [int];
+  logic [31:0] port_stall_value [int];
+  int last_write_cycle;
+  int beat_accept_cycle [int];
+  bit record_transfers;
+  int transfer_cycles [$];
+
   // register port
   int reg_request_cycle;
   int reg_ack_cycle;
@@ -222,6 +231,9 @@
     rs_busy = 0;
     vw_busy = 0;
     triangles_total = 0;
+    stall_count = 0;
+    last_write_cycle = -100;
+    record_transfers = 0;
   end
 
   function automatic bit beat_bound(ref_beat_t beat);
@@ -252,6 +264,16 @@
   // upstream and downstream drivers, one process on core_clk
   always @(posedge core_clk) begin
     cycle++;
+
+    // port stall
+    if (!in_reset && pp_valid === 1'b1 && pp_ready === 1'b0) begin
+      stall_count++;
+      model.port_edge(1'b1);
+    end else
+      model.port_edge(1'b0);
+    port_stall_count[cycle] = stall_count;
+    port_stall_value[cycle] = model.port_stalls;
+
     if (in_reset) begin
       sa_ready_next <= 1'b0;
       vw_valid_next <= 1'b0;
@@ -293,9 +315,17 @@
         vw_busy = 0;
         writes_done++;
         last_progress = cycle;
+        model.vertex_write();
+        last_write_cycle = cycle;
+        if (model.expected.size() > 0)
+          model.bank_exact = 0;
       end
 
+      // a write still waiting for its bank can hold a read of this beat
       if (rs_busy && rs_valid && rs_ready === 1'b1) begin
+        if (cycle - last_write_cycle < 6)
+          model.bank_exact = 0;
+        beat_accept_cycle[rs_current.id] = cycle;
         model.accept(rs_current, cycle);
         last_accepted_id = rs_current.id;
         rs_busy = 0;
@@ -308,6 +338,8 @@
         present = pp_tri_valid == 2'b11 ? 2 : pp_tri_valid == 2'b01 ? 1 : 0;
         model.check(pp_tri_valid, pp_vertex, pp_winding, pp_provoking, pp_end_of_draw, cycle);
         triangles_total += present;
+        if (record_transfers)
+          transfer_cycles.push_back(cycle);
         if (present > 0) begin
           triangles_by_cycle[cycle] = triangles_total;
           if (measure) begin
@@ -517,7 +549,9 @@
   // register port, four-phase on reg_clk
   task automatic reg_access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data);
     int waited;
+    bit busy;
     @(posedge reg_clk);
+    busy = upstream_busy() || pp_valid === 1'b1;
     rp_write <= write;
     rp_addr <= address;
     rp_wdata <= value;
@@ -545,6 +579,12 @@
         REG_CONVENTION: model.write_convention(value);
         REG_ERROR: model.errors_expected &= ~int'(value);
         REG_TRIANGLES: model.triangles = value;
+        REG_PORT_STALLS: model.port_stalls = value;
+        REG_BANK_STALLS: begin
+          model.bank_since_idle(value);
+          if (busy || upstream_busy() || pp_valid === 1'b1)
+            model.bank_lost();
+        end
         default: ;
       endcase
     end
@@ -605,6 +645,50 @@
     expect_reg(REG_ERROR, model.errors_expected, 32'hFF, what);
   endtask
 
+  // stall counters with the block idle: PORT_STALLS against the bench's own
+  // count, BANK_STALLS against the pairs' counts where no vertex write met
+  // them, and otherwise against the specification's bound
+  task automatic check_stalls(string what, output logic [31:0] bank);
+    logic [31:0] data;
+    reg_read(REG_PORT_STALLS, data);
+    if (data !== model.port_stalls)
+      fail($sformatf("cycle %0d: %s: PORT_STALLS %0d, expected %0d", cycle, what, data, model.port_stalls));
+    check_bank_stalls(what, bank);
+  endtask
+
+  task automatic check_bank_stalls(string what, output logic [31:0] bank);
+    logic [31:0] rise;
+    reg_read(REG_BANK_STALLS, bank);
+    rise = bank - model.bank_start;
+    if (model.bank_exact && bank !== model.bank_stalls)
+      fail($sformatf("cycle %0d: %s: BANK_STALLS %0d, the pairs since %0d give %0d",
+                     cycle, what, bank, model.bank_start, model.bank_stalls));
+    if (model.bank_window && longint'(rise) > model.bank_bound())
+      fail($sformatf("cycle %0d: %s: BANK_STALLS rose by %0d, over the bound %0d (%0d beats with a triangle, %0d vertex writes)",
+                     cycle, what, rise, model.bank_bound(), model.bank_beats, model.bank_writes));
+    model.bank_since_idle(bank);
+  endtask
+
+  task automatic expect_stalls(string what);
+    logic [31:0] bank;
+    check_stalls(what, bank);
+  endtask
+
+  // a read while the port runs shows the stalls sampled up to two edges
+  // before the edge at which the core performs it
+  task automatic expect_port_stalls_live(string what);
+    logic [31:0] data;
+    bit found;
+    reg_read(REG_PORT_STALLS, data);
+    found = 0;
+    for (int edge_index = reg_request_cycle + 1; edge_index <= reg_ack_cycle; edge_index++)
+      if (port_stall_value[edge_index - 1] === data)
+        found = 1;
+    if (!found)
+      fail($sformatf("cycle %0d: %s: PORT_STALLS %0d, not a value of edges %0d to %0d (%0d to %0d)", cycle, what, data,
+                     reg_request_cycle, reg_ack_cycle - 1, port_stall_value[reg_request_cycle], port_stall_value[reg_ack_cycle - 1]));
+  endtask
+
   // resets
   task automatic start_up();
     core_rst_n = 1'b0;
@@ -697,12 +781,25 @@
 
   task automatic close_run();
     logic [31:0] data;
+    logic [31:0] start;
+    longint unsigned bound;
+    bit exact;
     wait_quiet();
     expect_released();
     expect_errors("end of run");
     reg_read(REG_TRIANGLES, data);
     if (data !== 32'(model.triangles))
       fail($sformatf("cycle %0d: TRIANGLES %0d, %0d sent since it was last set", cycle, data, 32'(model.triangles)));
+    bound = model.bank_bound();
+    start = model.bank_start;
+    exact = model.bank_exact;
+    check_stalls("end of run", data);
+    if (exact)
+      $display("stall counters %s: PORT_STALLS %0d, BANK_STALLS %0d, of which %0d since the last idle read, as the pairs give",
+               test, model.port_stalls, data, data - start);
+    else
+      $display("stall counters %s: PORT_STALLS %0d, BANK_STALLS %0d, of which %0d since the last idle read, bound %0d",
+               test, model.port_stalls, data, data - start, bound);
     $display("run %s: %0d cycles, %0d beats accepted, %0d writes, %0d primitive beats, %0d triangles",
              test, cycle, beats_accepted, writes_done, model.beats_seen, triangles_total);
     finish_run();
@@ -895,6 +992,7 @@
   task automatic latency_draw(int topology, int vertices [$]);
     bit named [int];
     int order [$];
+    logic [31:0] bank;
     foreach (vertices[index])
       if (vertices[index] >= 0)
         named[vertices[index]] = 1;
@@ -905,22 +1003,32 @@
     wait_cycles(4);
     send_draw(topology, vertices);
     wait_quiet();
+    check_stalls($sformatf("latency draw of topology %0d", topology), bank);
   endtask
 
   // bank of the slot that a sequence number takes
   function automatic int bank_of_seq(int seq);
-    return int'(spray_pa_pkg::bank_of(10'(seq % RING), 8));
+    return model.bank_of_slot(seq % RING);
   endfunction
 
-  // a row length at which the two vertices that each quad reads sit in two banks
+  // a row length at which the two vertices that each quad reads sit in two
+  // banks, and the four that the first quad of a row reads in four
   function automatic int free_row_length(int rows, int first);
     bit clean;
+    int upper;
+    int lower;
     for (int length = 17; length < 200; length++) begin
       clean = 1;
-      for (int row = 0; row < rows - 1 && clean; row++)
+      for (int row = 0; row < rows - 1 && clean; row++) begin
+        upper = first + row * length;
+        lower = upper + length;
         for (int column = 0; column < length - 1 && clean; column++)
-          if (bank_of_seq(first + row * length + column + 1) == bank_of_seq(first + (row + 1) * length + column + 1))
+          if (bank_of_seq(upper + column + 1) == bank_of_seq(lower + column + 1))
             clean = 0;
+        if (bank_of_seq(upper) == bank_of_seq(lower) || bank_of_seq(upper) == bank_of_seq(lower + 1)
+            || bank_of_seq(upper + 1) == bank_of_seq(lower))
+          clean = 0;
+      end
       if (clean)
         return length;
     end
@@ -961,6 +1069,9 @@
       end
     end
     $display("FIGURE ref_latency_cycles %0d", model.latency_max);
+
+    // no pair of these draws has two reads in one bank, and no write waits
+    expect_reg(REG_BANK_STALLS, 32'h0, 32'hFFFF_FFFF, "BANK_STALLS after streams without bank contention");
   endtask
 
   // random stalls on pp_ready with writes still pending
@@ -977,16 +1088,21 @@
     for (int round = 0; round < 3; round++) begin
       mesh(37, 6, vertices);
       send_draw(TOPO_LIST, vertices);
+      expect_port_stalls_live("PORT_STALLS while the port stalls");
       sequence_of(0, 80, vertices);
       send_draw(TOPO_STRIP, vertices, 0);
       send_draw(TOPO_FAN, vertices, 0);
+      expect_port_stalls_live("PORT_STALLS while the port stalls");
       random_stream(90, 4, 40, vertices);
       send_draw(TOPO_LIST, vertices, 0);
       random_stream(60, 4, 30, vertices);
       send_draw(TOPO_STRIP_ADJ, vertices, 0);
       random_stream(60, 4, 30, vertices);
       send_draw(TOPO_LIST_ADJ, vertices, 0, 1);
+      expect_port_stalls_live("PORT_STALLS while the port stalls");
     end
+    wait_quiet();
+    expect_stalls("after random stalls");
     pp_stall_max = 3;
     pp_stall_percent = 40;
     mesh(16, 10, vertices);
@@ -1002,7 +1118,7 @@
     int first_id;
     int last_id;
     int start;
-    logic [7:0] unmapped [8];
+    logic [7:0] unmapped [15];
     longint unsigned total;
 
     // reset values and unmapped addresses
@@ -1012,10 +1128,17 @@
     expect_reg(REG_SLOTS, 32'h0, 32'h07FF_07FF, "SLOTS at reset");
     expect_reg(REG_QUEUES, 32'h0, 32'h0000_070F, "QUEUES at reset");
     expect_reg(REG_TRIANGLES, 32'h0, 32'hFFFF_FFFF, "TRIANGLES at reset");
+    expect_reg(REG_PORT_STALLS, 32'h0, 32'hFFFF_FFFF, "PORT_STALLS at reset");
+    expect_reg(REG_BANK_STALLS, 32'h0, 32'hFFFF_FFFF, "BANK_STALLS at reset");
     expect_reg(REG_BIST_CONTROL, 32'h0, 32'h1, "BIST_CONTROL at reset");
     expect_reg(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS at reset");
     expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL at reset");
-    unmapped = '{8'h06, 8'h07, 8'h0B, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};
+    // addresses one bit from the stall counters
+    reg_write(REG_PORT_STALLS, 32'h5555_AAAA);
+    reg_write(REG_BANK_STALLS, 32'hAAAA_5555);
+    expect_reg(REG_PORT_STALLS, 32'h5555_AAAA, 32'hFFFF_FFFF, "PORT_STALLS written");
+    expect_reg(REG_BANK_STALLS, 32'hAAAA_5555, 32'hFFFF_FFFF, "BANK_STALLS written");
+    unmapped = '{8'h0B, 8'h0E, 8'h0F, 8'h10, 8'h16, 8'h17, 8'h26, 8'h27, 8'h40, 8'h46, 8'h47, 8'h80, 8'h86, 8'h87, 8'hFF};
     foreach (unmapped[index]) begin
       reg_write(unmapped[index], 32'hFFFF_FFFF);
       expect_reg(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped");
@@ -1031,7 +1154,18 @@
     expect_reg(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS after a write");
     expect_reg(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL after a write");
     expect_reg(REG_TRIANGLES, 32'h0, 32'hFFFF_FFFF, "TRIANGLES after writes elsewhere");
+    expect_reg(REG_PORT_STALLS, 32'h5555_AAAA, 32'hFFFF_FFFF, "PORT_STALLS after writes elsewhere");
+    expect_reg(REG_BANK_STALLS, 32'hAAAA_5555, 32'hFFFF_FFFF, "BANK_STALLS after writes elsewhere");
     expect_errors("after writes to unmapped and read-only registers");
+    reg_write(REG_PORT_STALLS, 32'hAAAA_5555);
+    reg_write(REG_BANK_STALLS, 32'h5555_AAAA);
+    reg_write(REG_TRIANGLES, 32'h0F0F_F0F0);
+    expect_reg(REG_PORT_STALLS, 32'hAAAA_5555, 32'hFFFF_FFFF, "PORT_STALLS written again");
+    expect_reg(REG_BANK_STALLS, 32'h5555_AAAA, 32'hFFFF_FFFF, "BANK_STALLS written again");
+    expect_reg(REG_TRIANGLES, 32'h0F0F_F0F0, 32'hFFFF_FFFF, "TRIANGLES beside the stall counters");
+    reg_write(REG_TRIANGLES, 32'h0);
+    reg_write(REG_PORT_STALLS, 32'h0);
+    reg_write(REG_BANK_STALLS, 32'h0);
 
     // conventions: legal limits, refused values
     reg_write(REG_CONVENTION, 32'h0001_0010);
@@ -1144,6 +1278,8 @@
     end
     reg_write(REG_TRIANGLES, 32'd0);
 
+    stall_counters();
+
     // conventions written inside a draw apply from the next draw
     reg_write(REG_CONVENTION, 32'h0000_0200);
     mesh(100, 6, vertices);
@@ -1200,6 +1336,156 @@
     expect_errors("write-1-to-clear while errors continue");
     reg_write(REG_ERROR, 32'h1);
     expect_errors("write-1-to-clear");
+
+    // only the core reset clears the stall counters
+    reg_write(REG_PORT_STALLS, 32'h0BAD_F00D);
+    reg_write(REG_BANK_STALLS, 32'h0C0F_FEE0);
+    reg_reset(5);
+    expect_reg(REG_PORT_STALLS, 32'h0BAD_F00D, 32'hFFFF_FFFF, "PORT_STALLS after a register reset");
+    expect_reg(REG_BANK_STALLS, 32'h0C0F_FEE0, 32'hFFFF_FFFF, "BANK_STALLS after a register reset");
+    core_reset(36);
+    wait_ready();
+    expect_reg(REG_PORT_STALLS, 32'h0, 32'hFFFF_FFFF, "PORT_STALLS after a core reset");
+    expect_reg(REG_BANK_STALLS, 32'h0, 32'hFFFF_FFFF, "BANK_STALLS after a core reset");
+  endtask
+
+  // port stalls seen by the bench
+  task automatic wait_stall_count(int count);
+    int start;
+    start = cycle;
+    while (stall_count < count && cycle - start < 2000)
+      @(posedge core_clk);
+    if (stall_count < count)
+      fail($sformatf("cycle %0d: %0d port stalls seen, waited for %0d", cycle, stall_count, count));
+  endtask
+
+  // wrap at 2^32, and register writes that meet a stall, sampled one edge
+  // before the write (lost) and at the edge of the write (added)
+  task automatic stall_counters();
+    int vertices [$];
+    logic [31:0] data;
+    logic [31:0] returned;
+    logic [31:0] value;
+    int request;
+    int acknowledge;
+    int first_id;
+    int bank_edges [int];
+    int sampled;
+    int total;
+    bit found;
+    bit matched;
+
+    // PORT_STALLS wraps
+    wait_quiet();
+    reg_write(REG_PORT_STALLS, 32'hFFFF_FFF8);
+    pp_hold_low = 1;
+    sequence_of(0, 40, vertices);
+    fork
+      send_draw(TOPO_STRIP, vertices);
+    join_none
+    wait_stall_count(stall_count + 20);
+    pp_hold_low = 0;
+    wait_quiet();
+    reg_read(REG_PORT_STALLS, data);
+    if (data !== model.port_stalls || data > 32'd64)
+      fail($sformatf("cycle %0d: PORT_STALLS %08h after wrapping, expected %08h", cycle, data, model.port_stalls));
+
+    // a PORT_STALLS write while every edge samples a stall, which returns
+    // the value before it and so tells the edge at which it was performed
+    reg_write(REG_PORT_STALLS, 32'd1000);
+    pp_hold_low = 1;
+    fork
+      send_draw(TOPO_STRIP, vertices);
+    join_none
+    wait_stall_count(stall_count + 8);
+    value = 32'h0001_0000;
+    reg_access(1'b1, REG_PORT_STALLS, value, returned);
+    request = reg_request_cycle;
+    acknowledge = reg_ack_cycle;
+    wait_cycles(12);
+    pp_hold_low = 0;
+    wait_quiet();
+    reg_read(REG_PORT_STALLS, data);
+    found = 0;
+    matched = 0;
+    for (int edge_index = request + 1; edge_index <= acknowledge; edge_index++)
+      if (port_stall_value[edge_index - 1] === returned) begin
+        found = 1;
+        if (data === value + 32'(stall_count - port_stall_count[edge_index - 1]))
+          matched = 1;
+      end
+    if (!found)
+      fail($sformatf("cycle %0d: a write of PORT_STALLS returned %0d, which it held at no edge of the access", cycle, returned));
+    else if (!matched)
+      fail($sformatf("cycle %0d: PORT_STALLS %0d after a write of %0d that met stalls, not the value plus the stalls from the edge of the write",
+                     cycle, data, value));
+    model.port_stalls = data;
+
+    // BANK_STALLS wraps, with pairs of four reads in one bank
+    warm_pool(TOPO_LIST, 120);
+    wait_quiet();
+    expect_stalls("after the pool");
+    reg_write(REG_BANK_STALLS, 32'hFFFF_FFFE);
+    one_bank_pair(3);
+    one_bank_pair(6);
+    wait_quiet();
+    expect_reg(REG_BANK_STALLS, 32'h0000_0004, 32'hFFFF_FFFF, "BANK_STALLS after two pairs of four reads in one bank, from FFFFFFFE");
+    expect_stalls("BANK_STALLS wrapped");
+
+    // a BANK_STALLS write among pairs of four reads in one bank, each of
+    // which is held in stage A at the three edges that come seven to five
+    // edges before its transfer
+    reg_write(REG_BANK_STALLS, 32'd5000);
+    transfer_cycles.delete();
+    record_transfers = 1;
+    first_id = next_beat_id;
+    fork
+      for (int pair = 0; pair < 24; pair++)
+        one_bank_pair(pair % 8);
+    join_none
+    while (!beat_accept_cycle.exists(first_id))
+      @(posedge core_clk);
+    wait_cycles(6);
+    value = 32'h0002_0000;
+    reg_access(1'b1, REG_BANK_STALLS, value, returned);
+    request = reg_request_cycle;
+    acknowledge = reg_ack_cycle;
+    wait_quiet();
+    record_transfers = 0;
+    reg_read(REG_BANK_STALLS, data);
+    if (transfer_cycles.size() != 24)
+      fail($sformatf("cycle %0d: %0d primitive beats for 24 pairs", cycle, transfer_cycles.size()));
+    foreach (transfer_cycles[k])
+      for (int edge_index = transfer_cycles[k] - 7; edge_index <= transfer_cycles[k] - 5; edge_index++)
+        bank_edges[edge_index] = 1;
+    total = bank_edges.size();
+    if (total != 72)
+      fail($sformatf("cycle %0d: the pairs' transfers give %0d stall edges, expected 72 (they overlap)", cycle, total));
+    found = 0;
+    matched = 0;
+    for (int edge_index = request + 1; edge_index <= acknowledge; edge_index++) begin
+      sampled = 0;
+      foreach (bank_edges[e])
+        if (e <= edge_index - 2)
+          sampled++;
+      if (returned === 32'd5000 + 32'(sampled)) begin
+        found = 1;
+        if (bank_edges.exists(edge_index - 1))
+          sampled++;
+        if (data === value + 32'(total - sampled))
+          matched = 1;
+      end
+    end
+    if (!found)
+      fail($sformatf("cycle %0d: a write of BANK_STALLS returned %0d, which it held at no edge of the access", cycle, returned));
+    else if (!matched)
+      fail($sformatf("cycle %0d: BANK_STALLS %0d after a write of %0d that met stalls, not the value plus the stalls from the edge of the write",
+                     cycle, data, value));
+    model.bank_since_idle(data);
+    vertices.delete();
+    send_lanes(TOPO_LIST, vertices, 1);
+    wait_quiet();
+    expect_released();
   endtask
 
   // raw lanes for protocol errors
@@ -1680,6 +1966,7 @@
     send_draw(TOPO_LIST, vertices);
     wait_quiet();
     expect_released();
+    expect_stalls({"stall counters after ", what});
   endtask
 
   task automatic test_resets();
@@ -1849,6 +2136,44 @@
     end
     reg_write(REG_CONVENTION, 32'h0000_0200);
     check_after_reset("register resets during register writes", 32'h0000_0200);
+
+    // stall counters in the first cycle after each reset: a register reset
+    // alone keeps them, and a read held over a core reset is performed on the
+    // cleared counters
+    for (int index = 0; index < 2; index++) begin
+      logic [7:0] address;
+      logic [31:0] value;
+      address = index == 0 ? REG_PORT_STALLS : REG_BANK_STALLS;
+      value = index == 0 ? 32'h1357_9BDF : 32'h2468_ACE0;
+      reg_write(address, value);
+      reg_reset(reg_minimum);
+      reg_read(address, data);
+      if (data !== value)
+        fail($sformatf("cycle %0d: register %02h reads %08h in the first cycle after a register reset, written %08h",
+                       cycle, address, data, value));
+      @(posedge core_clk);
+      core_rst_n <= 1'b0;
+      abort = 1;
+      in_reset = 1;
+      clear_upstream();
+      wait_cycles(core_minimum - 24);
+      fork
+        reg_read(address, data);
+        begin
+          wait_cycles(24);
+          core_rst_n <= 1'b1;
+          in_reset = 0;
+          abort = 0;
+          forbid_transfers = 1;
+          wait_cycles(64);
+          forbid_transfers = 0;
+        end
+      join
+      if (data !== 32'h0)
+        fail($sformatf("cycle %0d: register %02h reads %08h in the first cycle after a core reset", cycle, address, data));
+      wait_ready();
+    end
+    check_after_reset("reads of the stall counters across resets", 32'h0000_0200);
   endtask
 
   // a fan whose rim wraps the ring, so the pivot's slot is reused
@@ -2019,6 +2344,8 @@
 
   // triangles with vertices in one bank, pairs in two banks
   int by_bank [8][$];
+  int pick_next [8];
+  int picked [$];
 
   // a pool of written slots, named once in order so that later draws may name them in any order
   task automatic warm_pool(int topology, int pool);
@@ -2026,8 +2353,13 @@
     sequence_of(0, pool, vertices);
     prefetch(vertices);
     wait_bound();
-    for (int bank = 0; bank < 8; bank++)
+    // the writes end before the first read, so no write meets the pool's reads
+    wait_cycles(8);
+    for (int bank = 0; bank < 8; bank++) begin
       by_bank[bank].delete();
+      pick_next[bank] = 0;
+    end
+    picked.delete();
     for (int index = 0; index < pool; index++)
       by_bank[bank_of_seq(model.vertex_seq[index])].push_back(index);
     send_draw(topology, vertices, 6, 2);
@@ -2037,6 +2369,159 @@
     return by_bank[bank][index % by_bank[bank].size()];
   endfunction
 
+  // pool vertex in no port register
+  function automatic int fresh(int bank);
+    int vertex;
+    bit taken;
+    for (int tries = 0; tries < by_bank[bank].size(); tries++) begin
+      vertex = by_bank[bank][pick_next[bank] % by_bank[bank].size()];
+      pick_next[bank]++;
+      taken = 0;
+      foreach (picked[k])
+        if (picked[k] == vertex)
+          taken = 1;
+      for (int r = 0; r < 4; r++)
+        if (model.port_seq[r] == model.vertex_seq[vertex])
+          taken = 1;
+      if (!taken) begin
+        picked.push_back(vertex);
+        if (picked.size() > 8)
+          void'(picked.pop_front());
+        return vertex;
+      end
+    end
+    fail($sformatf("no pool vertex of bank %0d is free", bank));
+    return by_bank[bank][0];
+  endfunction
+
+  // four vertices of one bank in two triangles
+  task automatic one_bank_pair(int bank);
+    int lanes [$];
+    int vertex [4];
+    for (int k = 0; k < 4; k++)
+      vertex[k] = fresh(bank);
+    lanes = '{vertex[0], vertex[1], vertex[2], vertex[1], vertex[2], vertex[3]};
+    send_lanes(TOPO_LIST, lanes, 0);
+  endtask
+
+  // one pair alone in stage A
+  task automatic single_pair(int lanes [$], int stalls, string what);
+    logic [31:0] count_at_start;
+    logic [31:0] count_at_end;
+    wait_quiet();
+    if (!model.bank_exact)
+      check_bank_stalls({"before a pair with ", what}, count_at_start);
+    count_at_start = model.bank_stalls;
+    send_lanes(TOPO_LIST, lanes, 0);
+    wait_quiet();
+    check_bank_stalls({"after a pair with ", what}, count_at_end);
+    if (count_at_end - count_at_start !== 32'(stalls))
+      fail($sformatf("cycle %0d: a pair with %s counted %0d bank stalls, the specification gives %0d",
+                     cycle, what, count_at_end - count_at_start, stalls));
+  endtask
+
+  // a pair that waits in the P register only for an unwritten vertex counts
+  // nothing, also when a written read shares that vertex's bank
+  task automatic unwritten_read(bit same_bank);
+    logic [31:0] count_at_start;
+    logic [31:0] count_at_end;
+    int lanes [$];
+    int bank;
+    int written;
+    int first_id;
+    int waited;
+    wait_quiet();
+    if (!model.bank_exact)
+      check_bank_stalls("before a read of an unwritten vertex", count_at_start);
+    count_at_start = model.bank_stalls;
+    written = 20000 + model.plan_next;
+    bank = bank_of_seq(model.plan_next);
+    vw_percent = 0;
+    void'(model.plan_vertex(written));
+    waited = 0;
+    while ((model.bound < model.plan_next || write_queue.size() == 0) && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    first_id = next_beat_id;
+    lanes = '{written, fresh(same_bank ? bank : (bank + 2) % 8), fresh((bank + 5) % 8)};
+    send_lanes(TOPO_LIST, lanes, 0);
+    while (!beat_accept_cycle.exists(first_id))
+      @(posedge core_clk);
+    wait_cycles(16);
+    vw_percent = 100;
+    wait_quiet();
+    check_bank_stalls("after a read of an unwritten vertex", count_at_end);
+    if (count_at_end - count_at_start !== 32'h0)
+      fail($sformatf("cycle %0d: a pair that waited for an unwritten vertex counted %0d bank stalls", cycle,
+                     count_at_end - count_at_start));
+  endtask
+
+  // pair P1 is in the P register from three edges after its acceptance, and
+  // a write accepted two edges after P1 is offered from then on. The write
+  // waits two cycles behind P1's two reads of its bank and then holds that
+  // bank for a cycle, in which P2, accepted one edge after P1, waits for its
+  // read there.
+  task automatic urgent_write(bit second_pair);
+    logic [31:0] count_at_start;
+    logic [31:0] count_at_end;
+    int lanes [$];
+    int bank;
+    int written;
+    int first_id;
+    int start;
+    int waited;
+    int stalls;
+    wait_quiet();
+    if (!model.bank_exact)
+      check_bank_stalls("before a write behind a pair", count_at_start);
+    count_at_start = model.bank_stalls;
+
+    // the next slot of the ring takes the write, and its bank the reads
+    written = 10000 + model.plan_next;
+    bank = bank_of_seq(model.plan_next);
+    vw_percent = 0;
+    void'(model.plan_vertex(written));
+    waited = 0;
+    while ((model.bound < model.plan_next || write_queue.size() == 0) && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (write_queue.size() != 1)
+      fail($sformatf("cycle %0d: %0d writes waiting, expected the one write of the case", cycle, write_queue.size()));
+    write_queue[0].ready_cycle = 1 << 30;
+    vw_percent = 100;
+
+    rs_pause = 1;
+    first_id = next_beat_id;
+    lanes = '{fresh(bank), fresh(bank), fresh((bank + 3) % 8)};
+    send_lanes(TOPO_LIST, lanes, 0);
+    if (second_pair) begin
+      lanes = '{fresh(bank), fresh((bank + 2) % 8), fresh((bank + 5) % 8)};
+      send_lanes(TOPO_LIST, lanes, 0);
+    end
+    @(negedge core_clk);
+    start = cycle;
+    rs_pause = 0;
+    write_queue[0].ready_cycle = cycle + 3;
+    wait_quiet();
+    if (beat_accept_cycle[first_id] != start + 2 || last_write_cycle != start + 4
+        || (second_pair && beat_accept_cycle[first_id + 1] != start + 3))
+      fail($sformatf("cycle %0d: write case not timed: P1 accepted at %0d, P2 at %0d, write at %0d, planned %0d, %0d and %0d",
+                     cycle, beat_accept_cycle[first_id], second_pair ? beat_accept_cycle[first_id + 1] : -1,
+                     last_write_cycle, start + 2, start + 3, start + 4));
+    check_bank_stalls("after a write behind a pair", count_at_end);
+    stalls = second_pair ? 2 : 1;
+    if (count_at_end - count_at_start !== 32'(stalls))
+      fail($sformatf("cycle %0d: %s counted %0d bank stalls, the specification gives %0d", cycle,
+                     second_pair ? "a pair behind a write that waited two cycles" : "a pair with a write waiting behind it",
+                     count_at_end - count_at_start, stalls));
+
+    // the written slot is named once, so that it is released
+    lanes = '{written, fresh((bank + 1) % 8), fresh((bank + 4) % 8)};
+    single_pair(lanes, 0, "the written vertex");
+  endtask
+
   task automatic test_conflicts();
     int vertices [$];
     int lanes [$];
@@ -2107,6 +2592,74 @@
     for (int k = 0; k < 7; k++)
       vertices.push_back(pick(3, k));
     send_draw(TOPO_FAN, vertices);
+    wait_quiet();
+
+    // bank stalls of single pairs
+    warm_pool(TOPO_LIST, 120);
+    for (int bank = 0; bank < 8; bank++) begin
+      int a [4];
+      int b [2];
+      for (int k = 0; k < 4; k++)
+        a[k] = fresh((bank + 2 * k) % 8);
+      single_pair('{a[0], a[1], a[2], a[1], a[2], a[3]}, 0, "four reads in four banks");
+      a[0] = fresh(bank);
+      a[1] = fresh(bank);
+      b[0] = fresh((bank + 5) % 8);
+      case (bank % 3)
+        0: lanes = '{a[0], a[1], b[0]};
+        1: lanes = '{a[0], b[0], a[1]};
+        default: lanes = '{b[0], a[0], a[1]};
+      endcase
+      single_pair(lanes, 1, "two reads in one bank");
+      for (int k = 0; k < 3; k++)
+        a[k] = fresh(bank);
+      single_pair('{a[0], a[1], a[2]}, 2, "three reads in one bank");
+      for (int k = 0; k < 4; k++)
+        a[k] = fresh(bank);
+      single_pair('{a[0], a[1], a[2], a[1], a[2], a[3]}, 3, "four reads in one bank");
+      if (bank % 2 == 0) begin
+        for (int k = 0; k < 3; k++)
+          a[k] = fresh(bank);
+        b[0] = fresh((bank + 6) % 8);
+        single_pair('{a[0], a[1], a[2], a[1], a[2], b[0]}, 2, "three reads in one bank and one in another");
+      end else begin
+        for (int k = 0; k < 2; k++) begin
+          a[k] = fresh(bank);
+          b[k] = fresh((bank + 1) % 8);
+        end
+        single_pair('{a[0], b[0], a[1], b[0], a[1], b[1]}, 1, "two reads in each of two banks");
+      end
+    end
+    for (int round = 0; round < 4; round++) begin
+      urgent_write(0);
+      urgent_write(1);
+    end
+    unwritten_read(0);
+    unwritten_read(1);
+
+    // pairs that contend for banks while the port stalls: the frozen cycles
+    // grant nothing and are not counted, so each pair counts as alone
+    model.latency_limit = 0;
+    pp_stall_percent = 30;
+    pp_stall_max = 8;
+    for (int pair = 0; pair < 48; pair++)
+      case (pair % 3)
+        0: one_bank_pair(pair % 8);
+        1: begin
+          lanes = '{fresh(pair % 8), fresh((pair + 4) % 8), fresh(pair % 8)};
+          send_lanes(TOPO_LIST, lanes, 0);
+        end
+        default: begin
+          lanes = '{fresh(pair % 8), fresh(pair % 8), fresh(pair % 8)};
+          send_lanes(TOPO_LIST, lanes, 0);
+        end
+      endcase
+    wait_quiet();
+    pp_stall_percent = 0;
+    model.latency_limit = 40;
+    expect_stalls("pairs in one bank while the port stalls");
+    lanes.delete();
+    send_lanes(TOPO_LIST, lanes, 1);
   endtask
 
   initial begin
