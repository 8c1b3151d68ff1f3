diff -ruN a/rtl/qm_regs.sv b/rtl/qm_regs.sv
--- a/rtl/qm_regs.sv	2026-12-21 02:07:48.699756299 +0000
+++ b/rtl/qm_regs.sv	2026-12-21 02:07:51.620946712 +0000
@@ -75,6 +75,8 @@
   localparam logic [4:0] ADDR_MEM_CMD = 5'h13;
   localparam logic [4:0] ADDR_MEM_RDATA0 = 5'h14;
   localparam logic [4:0] ADDR_MEM_RDATA1 = 5'h15;
+  localparam logic [4:0] ADDR_FREE_LOW = 5'h16;
+  localparam logic [4:0] ADDR_OUTSTANDING_HIGH = 5'h17;
   localparam logic [4:0] ADDR_CNT_ARRIVALS = 5'h18;
   localparam logic [4:0] ADDR_CNT_DROPS = 5'h19;
   localparam logic [4:0] ADDR_CNT_DISCARDS = 5'h1A;
@@ -234,6 +236,35 @@
     end
   end
 
+  // free list and grant watermarks
+  // The watch runs only while the engine runs, because a hold, a sweep and a
+  // march clear both counts. A restart while the watch is paused starts from
+  // the counts that the engine runs again with.
+  logic watching;
+  logic [12:0] free_low;
+  logic [12:0] outstanding_high;
+
+  assign watching = running || discarding;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      free_low <= 13'd4096;
+      outstanding_high <= 13'd0;
+    end else begin
+      if (global_write[ADDR_FREE_LOW]) begin
+        free_low <= watching ? free_count : 13'd4096;
+      end else if (watching && free_count < free_low) begin
+        free_low <= free_count;
+      end
+
+      if (global_write[ADDR_OUTSTANDING_HIGH]) begin
+        outstanding_high <= watching ? outstanding : 13'd0;
+      end else if (watching && outstanding > outstanding_high) begin
+        outstanding_high <= outstanding;
+      end
+    end
+  end
+
   // memory access
   // MEM_ADDR and MEM_WDATA feed the engine directly. They cannot change
   // while an access is pending, because the access ends within 24 core
@@ -321,6 +352,8 @@
       ADDR_MEM_CMD: global_value = {30'd0, mem_refused_reg, mem_busy};
       ADDR_MEM_RDATA0: global_value = mem_rdata0;
       ADDR_MEM_RDATA1: global_value = mem_rdata1;
+      ADDR_FREE_LOW: global_value = {19'd0, free_low};
+      ADDR_OUTSTANDING_HIGH: global_value = {19'd0, outstanding_high};
       ADDR_CNT_ARRIVALS: global_value = counters[0];
       ADDR_CNT_DROPS: global_value = counters[1];
       ADDR_CNT_DISCARDS: global_value = counters[2];
