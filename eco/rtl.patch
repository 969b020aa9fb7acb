--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -47,6 +47,7 @@
   output logic m1_end_of_draw,
   output logic [5:0][1:0] m1_lane_port,
   output logic [3:0] m1_load,
+  output logic conflict,
   output logic idle
 );
 
@@ -91,6 +92,9 @@
   end
 
   assign leave = prep_valid & active & ~|(prep_pending & ~read_grant);
+
+  // a requested read refused by a lower port or an urgent write on its bank
+  assign conflict = |(request & ~read_grant);
   assign prep_leave = leave;
 
   assign dec_valid = prep_retire_valid & {6{leave}};
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -1,6 +1,7 @@
 module reg_file (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
 
   input  logic req,
   input  logic write,
@@ -23,6 +24,8 @@
   input  logic [3:0] queue_occupancy,
   input  logic [2:0] buffer_occupancy,
   input  logic [1:0] triangles_sent,
+  input  logic port_stall,
+  input  logic bank_conflict,
   input  logic table_ready,
   input  logic block_idle,
 
@@ -40,6 +43,8 @@
   localparam logic [7:0] ADDR_SLOTS = 8'h03;
   localparam logic [7:0] ADDR_QUEUES = 8'h04;
   localparam logic [7:0] ADDR_TRIANGLES = 8'h05;
+  localparam logic [7:0] ADDR_PORT_STALLS = 8'h06;
+  localparam logic [7:0] ADDR_BANK_STALLS = 8'h07;
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h08;
   localparam logic [7:0] ADDR_BIST_STATUS = 8'h09;
   localparam logic [7:0] ADDR_BIST_FAIL = 8'h0A;
@@ -51,6 +56,12 @@
   logic write_convention;
   logic write_error;
   logic write_triangles;
+  logic write_port_stalls;
+  logic write_bank_stalls;
+  logic port_stalls_enable;
+  logic bank_stalls_enable;
+  logic port_stalls_clk;
+  logic bank_stalls_clk;
   logic write_bist;
   logic window_legal;
   logic start_request;
@@ -62,6 +73,10 @@
   logic [7:0] error_q;
   logic [7:0] error_set;
   logic [31:0] triangles_q;
+  logic port_stall_q;
+  logic bank_stall_q;
+  logic [31:0] port_stalls_q;
+  logic [31:0] bank_stalls_q;
   logic refused_q;
   logic running_q;
   logic selected_q;
@@ -70,6 +85,8 @@
   assign write_convention = req & write & (addr == ADDR_CONVENTION);
   assign write_error = req & write & (addr == ADDR_ERROR);
   assign write_triangles = req & write & (addr == ADDR_TRIANGLES);
+  assign write_port_stalls = req & write & (addr == ADDR_PORT_STALLS);
+  assign write_bank_stalls = req & write & (addr == ADDR_BANK_STALLS);
   assign write_bist = req & write & (addr == ADDR_BIST_CONTROL);
 
   // conventions
@@ -136,6 +153,54 @@
       triangles_q <= triangles_q + 32'(triangles_sent);
   end
 
+  // stall counters
+  // the port's ready has most of the cycle spent outside, so each condition
+  // is registered and counted one edge later
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      port_stall_q <= 1'b0;
+      bank_stall_q <= 1'b0;
+    end else begin
+      port_stall_q <= port_stall;
+      bank_stall_q <= bank_conflict;
+    end
+  end
+
+  assign port_stalls_enable = rst | write_port_stalls | port_stall_q;
+  assign bank_stalls_enable = rst | write_bank_stalls | bank_stall_q;
+
+  clock_gate u_port_stalls_gate (
+    .clk         (clk),
+    .enable      (port_stalls_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port_stalls_clk)
+  );
+
+  clock_gate u_bank_stalls_gate (
+    .clk         (clk),
+    .enable      (bank_stalls_enable),
+    .test_enable (scan_en),
+    .gated_clk   (bank_stalls_clk)
+  );
+
+  always_ff @(posedge port_stalls_clk) begin
+    if (rst)
+      port_stalls_q <= '0;
+    else if (write_port_stalls)
+      port_stalls_q <= wdata;
+    else
+      port_stalls_q <= port_stalls_q + 32'd1;
+  end
+
+  always_ff @(posedge bank_stalls_clk) begin
+    if (rst)
+      bank_stalls_q <= '0;
+    else if (write_bank_stalls)
+      bank_stalls_q <= wdata;
+    else
+      bank_stalls_q <= bank_stalls_q + 32'd1;
+  end
+
   // read data
   always_comb begin
     rdata = '0;
@@ -155,6 +220,8 @@
         rdata[10:8] = buffer_occupancy;
       end
       ADDR_TRIANGLES: rdata = triangles_q;
+      ADDR_PORT_STALLS: rdata = port_stalls_q;
+      ADDR_BANK_STALLS: rdata = bank_stalls_q;
       ADDR_BIST_CONTROL: rdata[0] = bist_running;
       ADDR_BIST_STATUS: rdata[2:0] = {refused_q, bist_pass, bist_done};
       ADDR_BIST_FAIL: rdata[19:0] = bist_fail;
--- a/rtl/spray_pa.sv
+++ b/rtl/spray_pa.sv
@@ -95,6 +95,7 @@
   // datapath status
   logic [2:0] buffer_occupancy;
   logic [1:0] triangles_sent;
+  logic port_stall;
   logic datapath_idle;
 
   // conventions and errors
@@ -249,6 +250,7 @@
   logic [5:0][1:0] m1_lane_port;
   logic [3:0] m1_load;
   logic arbiter_idle;
+  logic bank_conflict;
 
   logic freeze;
   logic [NUM_BANKS-1:0][3:0][255:0] bank_port_data;
@@ -371,6 +373,7 @@
     .m1_end_of_draw    (m1_end_of_draw),
     .m1_lane_port      (m1_lane_port),
     .m1_load           (m1_load),
+    .conflict          (bank_conflict),
     .idle              (arbiter_idle)
   );
 
@@ -507,9 +510,13 @@
     .core_rdata (reg_rdata)
   );
 
+  // a beat offered on the primitive port and not taken
+  assign port_stall = pp_valid & ~pp_ready;
+
   reg_file u_reg_file (
     .clk                 (clk),
     .rst                 (rst),
+    .scan_en             (scan_en),
     .req                 (reg_req),
     .write               (reg_write),
     .addr                (reg_addr),
@@ -528,6 +535,8 @@
     .queue_occupancy     (queue_occupancy),
     .buffer_occupancy    (buffer_occupancy),
     .triangles_sent      (triangles_sent),
+    .port_stall          (port_stall),
+    .bank_conflict       (bank_conflict),
     .table_ready         (table_ready),
     .block_idle          (block_idle),
     .bist_start          (bist_start),
