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
diff -ruN a/tb/nelson_qm_tb.sv b/tb/nelson_qm_tb.sv
--- a/tb/nelson_qm_tb.sv
+++ b/tb/nelson_qm_tb.sv
@@ -74,9 +74,9 @@
   localparam int TABLE_RM = 5;
   localparam int TABLE_ACT = 6;
 
-  localparam bit [31:0] CHIP_ID = 32'h4E51_4D03;
+  localparam bit [31:0] CHIP_ID = 32'h4E51_4D13;
   localparam bit [31:0] POOL_EMPTY = 32'h10;
-  localparam int OC12_INTERVAL = 19207;
+  localparam int AVG_INTERVAL_RESET = 13339;
 
   // pads
   logic arr_clk = 0;
@@ -126,6 +126,7 @@
   real core_period_ns = 9.43;
   real nominal_period_ns = 9.43;
   real slot_ns = 84.87;
+  int oc12_interval = 19207;
   real watchdog_ns = 4.0e6;
   int error_count = 0;
 
@@ -237,6 +238,7 @@
     void'($value$plusargs("period_ns=%f", core_period_ns));
     nominal_period_ns = core_period_ns;
     slot_ns = 9.0 * core_period_ns;
+    oc12_interval = int'(707.5 * 256.0 / core_period_ns);
 
     // From a random start an asynchronous clear acts only on an edge, so rst_n falls and spi_cs_n rises after time 0.
     #1;
diff -ruN a/tb/nelson_qm_tests.svh b/tb/nelson_qm_tests.svh
--- a/tb/nelson_qm_tests.svh
+++ b/tb/nelson_qm_tests.svh
@@ -4,6 +4,7 @@
   real arrival_rate;
   real departure_rate;
   real rate;
+  real floor_rate;
   int start;
   power_up();
   standard_setup(3, 4095);
@@ -29,8 +30,9 @@
   $display("workload: arrivals %0.3f Mcells/s, departures %0.3f Mcells/s over %0.1f us", arrival_rate, departure_rate,
            (to - from) / 1000.0);
   $display("FIGURE mcells_per_s %0.3f", rate);
-  if (rate < 11.7) begin
-    report_error($sformatf("throughput %0.3f Mcells/s is below 11.7", rate));
+  floor_rate = 0.993 * 1000.0 / slot_ns;
+  if (rate < floor_rate) begin
+    report_error($sformatf("throughput %0.3f Mcells/s is below %0.3f", rate, floor_rate));
   end
 
   drain();
@@ -56,7 +58,7 @@
     end
   end
   for (int p = 0; p < 8; p++) begin
-    set_pace(p, OC12_INTERVAL);
+    set_pace(p, oc12_interval);
   end
   release_engine();
   clear_counters();
@@ -98,6 +100,9 @@
   if (total < 11.30) begin
     report_error($sformatf("paced departures %0.4f Mcells/s, below 11.30", total));
   end
+  if (total > 11.35) begin
+    report_error($sformatf("paced departures %0.4f Mcells/s, above 11.35", total));
+  end
 
   drain();
   check_counters("after the paced run");
@@ -487,12 +492,14 @@
   if (value[0] || value[3:1] == 0) begin
     report_error($sformatf("%s: STATUS 0x%h right after the hold ended", name, value));
   end
-  reg_expect(CONTROL, 0, {name, ", CONTROL after release"});
+
+  // The sweep lasts 9.6 us at 120 MHz, which holds three frames but not four, so CONTROL is read after the check.
   reg_expect(hold_value[1] ? FREE_LOW : OUTSTANDING_HIGH, hold_value[1] ? free_low : high,
              {name, ", watermark in the sweep after the hold"});
   if (grant_reset_count != resets) begin
     report_error({name, ": the sweep ended before its watermark reads"});
   end
+  reg_expect(CONTROL, 0, {name, ", CONTROL after release"});
   wait_engine_running(resets);
   reg_expect(IRQ_STATUS, 32'h0, {name, ", IRQ_STATUS.pool_empty in the first frame after the marker"}, POOL_EMPTY);
   reg_expect(IRQ_ENABLE, POOL_EMPTY, {name, ", IRQ_ENABLE after the hold"});
@@ -1828,7 +1835,7 @@
     end
   end
   for (int p = 0; p < 8; p++) begin
-    set_pace(p, OC12_INTERVAL);
+    set_pace(p, oc12_interval);
   end
   reg_write(AVG_INTERVAL, 1024);
   release_engine();
@@ -2172,7 +2179,7 @@
   expect_reset_value(IRQ_ENABLE, 0, "IRQ_ENABLE");
   expect_reset_value(BIST_CYCLES, 0, "BIST_CYCLES");
   expect_reset_value(POOL_SIZE, 64, "POOL_SIZE");
-  expect_reset_value(AVG_INTERVAL, 11776, "AVG_INTERVAL");
+  expect_reset_value(AVG_INTERVAL, AVG_INTERVAL_RESET, "AVG_INTERVAL");
   expect_reset_value(DEPTH_TH1, 4095, "DEPTH_TH1");
   expect_reset_value(DEPTH_TH2, 4095, "DEPTH_TH2");
   expect_reset_value(DEPTH_TH3, 4095, "DEPTH_TH3");
