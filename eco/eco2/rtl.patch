--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -20,7 +20,7 @@
 );
 
   // ID[7:0], set in metal by the tie that each revision bit's gate reads
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // register side
   logic request_q;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -216,7 +216,9 @@
         rdata[9:0] = window;
         rdata[16] = provoke_last;
       end
-      ADDR_STATUS: rdata[2:0] = {block_idle, bist_running, table_ready};
+      // software that waits for idle before a draw also waits out a memory
+      // test, while the start of a test still reads the block's own idle
+      ADDR_STATUS: rdata[2:0] = {block_idle & ~bist_running, bist_running, table_ready};
       ADDR_ERROR: rdata[7:0] = error_q;
       ADDR_SLOTS: begin
         rdata[10:0] = slots_allocated;
