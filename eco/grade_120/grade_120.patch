diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -29,8 +29,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 9.43,
-      "target_ns": 9.43
+      "period_ns": 8.33,
+      "target_ns": 8.33
     },
     {
       "port": "arr_clk",
@@ -83,9 +83,9 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/grade_120/config.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/grade_120/func.sdc"
     ]
   },
   "goal": {
diff -ruN a/rtl/qm_regs.sv b/rtl/qm_regs.sv
--- a/rtl/qm_regs.sv
+++ b/rtl/qm_regs.sv
@@ -85,7 +85,8 @@
   localparam logic [4:0] ADDR_OUTSTANDING = 5'h1D;
   localparam logic [4:0] ADDR_FREE_COUNT = 5'h1E;
   localparam logic [4:0] ADDR_EPOCH = 5'h1F;
-  localparam logic [31:0] CHIP_ID = 32'h4E51_4D03;
+  // version 0x13: function of release 1.2 at the 120 MHz grade
+  localparam logic [31:0] CHIP_ID = 32'h4E51_4D13;
 
   // spi request, one pulse per frame
   logic toggle_seen;
@@ -147,7 +148,7 @@
       overflow_last <= 1'b0;
       irq <= 1'b0;
       pool_size <= 13'd64;
-      avg_interval <= 20'd11776;
+      avg_interval <= 20'd13339;
       depth_th1 <= 13'd4095;
       depth_th2 <= 13'd4095;
       depth_th3 <= 13'd4095;
