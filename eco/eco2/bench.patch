--- a/tb/spray_pa_tb.sv
+++ b/tb/spray_pa_tb.sv
@@ -593,6 +593,9 @@
     if (rp_ack !== 1'b1)
       fail($sformatf("cycle %0d: no rp_ack for register %0h", cycle, address));
     data = rp_rdata;
+    if (address == REG_STATUS && data[1] === 1'b1 && data !== model.status_read(data[0], 1'b1, 1'b1))
+      fail($sformatf("cycle %0d: STATUS reads %08h with a BIST run in progress, expected %08h",
+                     cycle, data, model.status_read(data[0], 1'b1, 1'b1)));
     reg_ack_cycle = cycle;
     rp_req <= 1'b0;
     waited = 0;
@@ -2035,6 +2038,7 @@
     // a slot taken in the cycles around a start, before or after the ports close
     for (int offset = 2; offset < 20; offset++)
       start_against_allocation(offset);
+    status_during_runs();
     mesh(12, 4, vertices);
     send_draw(TOPO_LIST, vertices);
   endtask
@@ -2068,6 +2072,9 @@
         polls++;
       end while (data[1] !== 1'b0 && polls < 2000);
     end
+    if (data !== model.status_read(1'b1, 1'b0, 1'b0))
+      fail($sformatf("cycle %0d: STATUS %08h with a slot held after a start against its allocation (offset %0d)",
+                     cycle, data, offset));
     reg_read(REG_BIST_STATUS, data);
     if (closed_first) begin
       if (data[2:0] !== 3'b011)
@@ -2085,6 +2092,122 @@
     wait_quiet();
     expect_released();
     expect_errors($sformatf("start against a slot allocation, offset %0d", offset));
+    expect_reg(REG_STATUS, model.status_read(1'b1, 1'b0, 1'b1), 32'hFFFF_FFFF,
+               $sformatf("STATUS idle again after a start against a slot allocation, offset %0d", offset));
+    reg_write(REG_ERROR, 32'hFF);
+  endtask
+
+  // core edges from the start write to the fall of running
+  localparam int BIST_CYCLES = 1304;
+
+  // STATUS read back to back through runs from an idle block. A random
+  // stretch of reg_clk moves each run's reads against its start, and runs
+  // are made until STATUS has been read in every cycle up to ready, or 120.
+  task automatic status_during_runs();
+    logic [31:0] data;
+    logic [31:0] idle;
+    logic [31:0] phases [5];
+    logic [31:0] seen [int];
+    int starts [5];
+    int vertices [$];
+    int start;
+    int offset;
+    int first;
+    int ready;
+    int missing;
+    int phase;
+    int runs;
+    int polls;
+    int busy;
+
+    // running, running as the clear starts, clear, ready, idle
+    phases[0] = model.status_read(1'b1, 1'b1, 1'b1);
+    phases[1] = model.status_read(1'b0, 1'b1, 1'b1);
+    phases[2] = model.status_read(1'b0, 1'b0, 1'b0);
+    phases[3] = model.status_read(1'b1, 1'b0, 1'b0);
+    phases[4] = model.status_read(1'b1, 1'b0, 1'b1);
+    idle = phases[4];
+    wait_quiet();
+    expect_released();
+    expect_reg(REG_STATUS, idle, 32'hFFFF_FFFF, "STATUS before the runs");
+    first = 0;
+    ready = 0;
+    runs = 0;
+    do begin
+      reg_write(REG_BIST_CONTROL, 32'h1);
+      start = reg_strobe_cycle;
+      reg_stretch_ps = runs == 0 ? 0 : random_below(40000);
+      polls = 0;
+      do begin
+        reg_read(REG_STATUS, data);
+        offset = reg_strobe_cycle - start;
+        if (polls == 0 && (runs == 0 || offset < first))
+          first = offset;
+        if (seen.exists(offset) && seen[offset] !== data)
+          fail($sformatf("cycle %0d: STATUS %08h at %0d cycles into a run, another run read %08h",
+                         cycle, data, offset, seen[offset]));
+        seen[offset] = data;
+        polls++;
+      end while (data !== idle && polls < 200);
+      if (data !== idle)
+        fail($sformatf("cycle %0d: STATUS %08h, not idle again after a run", cycle, data));
+      if (runs == 0 || offset < ready)
+        ready = offset;
+      expect_reg(REG_BIST_STATUS, 32'h3, 32'h7, "BIST_STATUS after a run with STATUS reads");
+      runs++;
+      missing = 0;
+      for (int at = first; at < ready; at++)
+        if (!seen.exists(at))
+          missing++;
+    end while (missing > 0 && runs < 120);
+    if (missing > 0)
+      $display("note: STATUS not read in %0d cycles of a run after %0d runs", missing, runs);
+
+    // the five phases in order, running falling exactly when the run ends
+    phase = 0;
+    starts = '{first, -1, -1, -1, -1};
+    for (offset = first; offset <= ready; offset++) begin
+      if (!seen.exists(offset))
+        continue;
+      while (phase < 4 && seen[offset] !== phases[phase]) begin
+        phase++;
+        starts[phase] = offset;
+      end
+      if (seen[offset] !== phases[phase])
+        fail($sformatf("cycle %0d: STATUS %08h at %0d cycles into a run, out of order", cycle, seen[offset], offset));
+    end
+    // a read shows the state after the edge before its own
+    if (starts[2] != BIST_CYCLES + 1)
+      fail($sformatf("cycle %0d: STATUS shows the run end at the read %0d cycles after the start, expected %0d",
+                     cycle, starts[2], BIST_CYCLES + 1));
+    $display("STATUS in %0d runs from %0d to %0d: %08h, from %0d %08h, from %0d %08h, from %0d %08h, from %0d %08h",
+             runs, first, ready, phases[0], starts[1], phases[1], starts[2], phases[2], starts[3], phases[3], starts[4], phases[4]);
+
+    // refused start: no run, and idle follows the traffic
+    mesh(40, 12, vertices);
+    fork
+      send_draw(TOPO_LIST, vertices);
+    join_none
+    wait_cycles(100);
+    reg_write(REG_BIST_CONTROL, 32'h1);
+    model.errors_expected |= 1 << ERR_BIST_REFUSED;
+    polls = 0;
+    busy = 0;
+    do begin
+      reg_read(REG_STATUS, data);
+      if (data[1] !== 1'b0)
+        fail($sformatf("cycle %0d: STATUS %08h shows a run after a refused start", cycle, data));
+      if (data === model.status_read(1'b1, 1'b0, 1'b0))
+        busy++;
+      polls++;
+    end while (data !== idle && polls < 400);
+    if (data !== idle || busy == 0)
+      fail($sformatf("cycle %0d: STATUS %08h after a refused start, %0d of %0d reads busy", cycle, data, busy, polls));
+    wait_quiet();
+    expect_released();
+    expect_reg(REG_BIST_STATUS, 32'h7, 32'h7, "BIST_STATUS after a refused start with STATUS reads");
+    expect_reg(REG_STATUS, idle, 32'hFFFF_FFFF, "STATUS after a refused start and its traffic");
+    expect_errors("refused start with STATUS reads");
     reg_write(REG_ERROR, 32'hFF);
   endtask
 
--- a/tb/spray_pa_model.sv
+++ b/tb/spray_pa_model.sv
@@ -17,7 +17,7 @@
   localparam logic [7:0] REG_ID = 8'h0B;
 
   // part number, base-layer revision, metal revision
-  localparam logic [31:0] ID_VALUE = 32'h5350_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5350_0101;
 
   // error bits
   localparam int ERR_VW_UNALLOCATED = 0;
@@ -649,6 +649,11 @@
     function logic [31:0] bist_fail_bit(bit table_macro, int index);
       return table_macro ? 32'(1) << (16 + index) : 32'(1) << index;
     endfunction
+
+    // STATUS: idle reads 0 while a run is in progress
+    function logic [31:0] status_read(bit ready, bit running, bit block_idle);
+      return {29'd0, block_idle & ~running, running, ready};
+    endfunction
   endclass
 
 endpackage
