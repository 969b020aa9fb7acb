--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/spray_pa_pkg.sv",
     "rtl/clock_gate.sv",
+    "rtl/revision_bit.sv",
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
     "rtl/sram_64x256.sv",
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -15,9 +15,13 @@
   output logic core_write,
   output logic [7:0] core_addr,
   output logic [31:0] core_wdata,
-  input  logic [31:0] core_rdata
+  input  logic [31:0] core_rdata,
+  input  logic id_selected
 );
 
+  // ID[7:0], set in metal by the tie that each revision bit's gate reads
+  localparam logic [7:0] METAL_REVISION = 8'h00;
+
   // register side
   logic request_q;
   logic ack_q;
@@ -33,6 +37,9 @@
   logic request_seen;
   logic core_ack_q;
   logic [31:0] core_rdata_q;
+  logic [7:0] revision_next;
+  logic [7:0] revision_d;
+  logic revision_select;
 
   // a new request waits until the core has dropped its acknowledge of the last one
   assign start = rp_req & ~request_q & ~ack_q & ~core_done;
@@ -95,7 +102,27 @@
 
   always_ff @(posedge core_clk) begin
     if (core_req)
-      core_rdata_q <= core_rdata;
+      core_rdata_q[31:8] <= core_rdata[31:8];
+  end
+
+  // metal revision
+  // the revision bits join the read data at the register's input, after its
+  // load enable, so that each wrapper's gate drives its flop directly
+  assign revision_next = core_req ? core_rdata[7:0] : core_rdata_q[7:0];
+  assign revision_select = core_req & id_selected;
+
+  for (genvar index = 0; index < 8; index++) begin : g_revision
+    revision_bit #(
+      .VALUE (METAL_REVISION[index])
+    ) u_revision (
+      .select   (revision_select),
+      .data_in  (revision_next[index]),
+      .data_out (revision_d[index])
+    );
+  end
+
+  always_ff @(posedge core_clk) begin
+    core_rdata_q[7:0] <= revision_d;
   end
 
   assign core_write = write_q;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -8,6 +8,7 @@
   input  logic [7:0] addr,
   input  logic [31:0] wdata,
   output logic [31:0] rdata,
+  output logic id_selected,
 
   output logic [9:0] window,
   output logic provoke_last,
@@ -48,6 +49,9 @@
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h08;
   localparam logic [7:0] ADDR_BIST_STATUS = 8'h09;
   localparam logic [7:0] ADDR_BIST_FAIL = 8'h0A;
+  localparam logic [7:0] ADDR_ID = 8'h0B;
+  localparam logic [15:0] PART_NUMBER = 16'h5350;
+  localparam logic [7:0] BASE_REVISION = 8'h01;
 
   localparam logic [9:0] WINDOW_RESET = 10'd512;
   localparam logic [9:0] WINDOW_MIN = 10'd16;
@@ -202,6 +206,9 @@
   end
 
   // read data
+  // the metal revision, ID[7:0], is added in the register bridge
+  assign id_selected = addr == ADDR_ID;
+
   always_comb begin
     rdata = '0;
     case (addr)
@@ -225,6 +232,7 @@
       ADDR_BIST_CONTROL: rdata[0] = bist_running;
       ADDR_BIST_STATUS: rdata[2:0] = {refused_q, bist_pass, bist_done};
       ADDR_BIST_FAIL: rdata[19:0] = bist_fail;
+      ADDR_ID: rdata[31:8] = {PART_NUMBER, BASE_REVISION};
       default: rdata = '0;
     endcase
   end
--- /dev/null
+++ b/rtl/revision_bit.sv
@@ -0,0 +1,32 @@
+module revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  input  logic select,
+  input  logic data_in,
+  output logic data_out
+);
+
+  logic tie_high;
+  logic tie_low;
+
+  // both ties stay, so that a metal change can move the gate's pin from one
+  // to the other
+  (* keep *)
+  TIEHIx1_ASAP7_75t_R u_tie_high (
+    .H (tie_high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_R u_tie_low (
+    .L (tie_low)
+  );
+
+  (* keep *)
+  AO21x1_ASAP7_75t_R u_gate (
+    .A1 (select),
+    .A2 (VALUE ? tie_high : tie_low),
+    .B  (data_in),
+    .Y  (data_out)
+  );
+
+endmodule
--- a/rtl/spray_pa.sv
+++ b/rtl/spray_pa.sv
@@ -114,6 +114,7 @@
   logic [7:0] reg_addr;
   logic [31:0] reg_wdata;
   logic [31:0] reg_rdata;
+  logic reg_id_selected;
 
   // memory test
   bist_bus_t bist;
@@ -493,21 +494,22 @@
 
   // registers and memory test
   reg_bridge u_reg_bridge (
-    .reg_clk    (reg_clk),
-    .reg_rst    (reg_rst),
-    .core_clk   (core_clk),
-    .core_rst   (rst),
-    .rp_req     (rp_req),
-    .rp_ack     (rp_ack),
-    .rp_write   (rp_write),
-    .rp_addr    (rp_addr),
-    .rp_wdata   (rp_wdata),
-    .rp_rdata   (rp_rdata),
-    .core_req   (reg_req),
-    .core_write (reg_write),
-    .core_addr  (reg_addr),
-    .core_wdata (reg_wdata),
-    .core_rdata (reg_rdata)
+    .reg_clk     (reg_clk),
+    .reg_rst     (reg_rst),
+    .core_clk    (core_clk),
+    .core_rst    (rst),
+    .rp_req      (rp_req),
+    .rp_ack      (rp_ack),
+    .rp_write    (rp_write),
+    .rp_addr     (rp_addr),
+    .rp_wdata    (rp_wdata),
+    .rp_rdata    (rp_rdata),
+    .core_req    (reg_req),
+    .core_write  (reg_write),
+    .core_addr   (reg_addr),
+    .core_wdata  (reg_wdata),
+    .core_rdata  (reg_rdata),
+    .id_selected (reg_id_selected)
   );
 
   // a beat offered on the primitive port and not taken
@@ -522,6 +524,7 @@
     .addr                (reg_addr),
     .wdata               (reg_wdata),
     .rdata               (reg_rdata),
+    .id_selected         (reg_id_selected),
     .window              (conv_window),
     .provoke_last        (conv_provoke_last),
     .err_vw_unallocated  (err_vw_unallocated),
