diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 06:56:14.597831493 +0000
+++ b/design.json	2026-12-22 06:56:29.407895830 +0000
@@ -12,6 +12,7 @@
     "rtl/qm_arr_rx.sv",
     "rtl/qm_dep_tx.sv",
     "rtl/qm_spi_slave.sv",
+    "rtl/qm_clock_meter.sv",
     "rtl/qm_regs.sv",
     "rtl/qm_sram_1024x16.sv",
     "rtl/qm_sram_1024x32.sv",
@@ -83,7 +84,7 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/lp/config.mk",
+    "config": "flow/die/config.mk",
     "sdc": [
       "constraints/func.sdc"
     ]
diff -ruN a/design_120.json b/design_120.json
--- a/design_120.json	1970-01-01 00:00:00.000000000 +0000
+++ b/design_120.json	2026-12-22 06:56:29.408231735 +0000
@@ -0,0 +1,102 @@
+{
+  "top": "nelson_qm",
+  "files": [
+    "rtl/qm_sync.sv",
+    "rtl/qm_reset_mux.sv",
+    "rtl/qm_reset_sync.sv",
+    "rtl/qm_clock_gate.sv",
+    "rtl/qm_clock_mux.sv",
+    "rtl/qm_clock_inv.sv",
+    "rtl/qm_reset_ctrl.sv",
+    "rtl/qm_desc_fifo.sv",
+    "rtl/qm_arr_rx.sv",
+    "rtl/qm_dep_tx.sv",
+    "rtl/qm_spi_slave.sv",
+    "rtl/qm_clock_meter.sv",
+    "rtl/qm_regs.sv",
+    "rtl/qm_sram_1024x16.sv",
+    "rtl/qm_sram_1024x32.sv",
+    "rtl/qm_sram_1024x64.sv",
+    "rtl/qm_bist.sv",
+    "rtl/qm_divider.sv",
+    "rtl/qm_rate_unit.sv",
+    "rtl/qm_rm_rewrite.sv",
+    "rtl/qm_scheduler.sv",
+    "rtl/qm_queue_engine.sv",
+    "rtl/qm_core.sv",
+    "rtl/nelson_qm.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "core_clk",
+      "period_ns": 8.33,
+      "target_ns": 8.33
+    },
+    {
+      "port": "arr_clk",
+      "period_ns": 10.0,
+      "target_ns": 10.0
+    },
+    {
+      "port": "spi_sclk",
+      "period_ns": 50.0,
+      "target_ns": 50.0
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "bench": {
+    "top": "nelson_qm_tb",
+    "files": [
+      "tb/qm_model.sv",
+      "tb/nelson_qm_tb.sv"
+    ],
+    "inc": [
+      "tb"
+    ],
+    "data": [],
+    "seconds": 40,
+    "plusargs": [
+      "+test=workload",
+      "+test=paced",
+      "+test=bist",
+      "+test=reset_pin",
+      "+test=reset_soft",
+      "+test=startup",
+      "+test=drops",
+      "+test=same_slot",
+      "+test=rm_rewrite",
+      "+test=holdoff",
+      "+test=fifo_full",
+      "+test=regmap"
+    ]
+  },
+  "spec": "doc/interface.rst",
+  "model": "tb/qm_model.sv",
+  "macros": [
+    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
+    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
+  ],
+  "platform": "ihp-sg13g2",
+  "flow": {
+    "config": "flow/die/config.mk",
+    "sdc": [
+      "constraints/grade_120/func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_mcells_per_s",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": [
+      "Three-chip set gets to core of ATM switch"
+    ]
+  }
+}
diff -ruN a/rtl/qm_clock_meter.sv b/rtl/qm_clock_meter.sv
--- a/rtl/qm_clock_meter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/qm_clock_meter.sv	2026-12-22 06:56:22.221547975 +0000
@@ -0,0 +1,79 @@
+module qm_clock_meter (
+  input  logic arr_clk,
+  input  logic arr_rst_n,
+  input  logic clk,
+  input  logic rst_n,
+  input  logic scan_en,
+  output logic [11:0] core_cycles,
+  output logic valid
+);
+
+  // window of 1,024 arr_clk cycles
+  logic [9:0] arr_count;
+  logic window_toggle;
+
+  always_ff @(posedge arr_clk or negedge arr_rst_n) begin
+    if (!arr_rst_n) begin
+      arr_count <= 10'd0;
+      window_toggle <= 1'b0;
+    end else begin
+      arr_count <= arr_count + 10'd1;
+      if (arr_count == 10'd1023) begin
+        window_toggle <= ~window_toggle;
+      end
+    end
+  end
+
+  // core cycles between window ends
+  logic toggle_seen;
+  logic toggle_last;
+  logic window_end;
+  logic started;
+  logic [11:0] count;
+
+  qm_sync u_window_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(window_toggle),
+    .q(toggle_seen)
+  );
+
+  assign window_end = toggle_seen != toggle_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      toggle_last <= 1'b0;
+      started <= 1'b0;
+      count <= 12'd0;
+    end else begin
+      toggle_last <= toggle_seen;
+      if (window_end) begin
+        started <= 1'b1;
+        count <= 12'd0;
+      end else begin
+        count <= count + 12'd1;
+      end
+    end
+  end
+
+  // The first window after a reset starts part way through, so it is not kept.
+  logic result_clk;
+
+  qm_clock_gate u_gate_result (
+    .clk(clk),
+    .enable(!rst_n || (window_end && started)),
+    .test_enable(scan_en),
+    .gated_clk(result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_cycles <= 12'd0;
+      valid <= 1'b0;
+    end else begin
+      core_cycles <= count + 12'd1;
+      valid <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/qm_core.sv b/rtl/qm_core.sv
--- a/rtl/qm_core.sv	2026-12-22 06:56:14.599062348 +0000
+++ b/rtl/qm_core.sv	2026-12-22 07:27:55.576939600 +0000
@@ -55,6 +55,7 @@
   logic core_rst_n;
   logic regs_rst_n;
   logic arr_rst_n;
+  logic arr_pin_rst_n;
   logic engine_hold;
   logic arr_fifo_wr_rst_n;
   logic arr_fifo_rd_rst_n;
@@ -77,6 +78,7 @@
     .core_rst_n(core_rst_n),
     .regs_rst_n(regs_rst_n),
     .arr_rst_n(arr_rst_n),
+    .arr_pin_rst_n(arr_pin_rst_n),
     .engine_hold(engine_hold),
     .arr_fifo_wr_rst_n(arr_fifo_wr_rst_n),
     .arr_fifo_rd_rst_n(arr_fifo_rd_rst_n),
@@ -188,6 +190,22 @@
     .q(overflow_sync)
   );
 
+  // core clock against arr_clk
+  // The window counter takes the pin reset alone, because an interface hold
+  // would restart it while the core side goes on counting.
+  logic [11:0] core_cycles;
+  logic core_cycles_valid;
+
+  qm_clock_meter u_clock_meter (
+    .arr_clk(arr_clk_root),
+    .arr_rst_n(arr_pin_rst_n),
+    .clk(core_clk),
+    .rst_n(regs_rst_n),
+    .scan_en(scan_en),
+    .core_cycles(core_cycles),
+    .valid(core_cycles_valid)
+  );
+
   // spi
   logic spi_req_toggle;
   logic spi_req_write;
@@ -268,6 +286,8 @@
     .bist_done(bist_done),
     .bist_fail(bist_fail),
     .bist_cycles(bist_cycles),
+    .core_cycles(core_cycles),
+    .core_cycles_valid(core_cycles_valid),
     .pool_size(pool_size),
     .avg_interval(avg_interval),
     .depth_th1(depth_th1),
diff -ruN a/rtl/qm_regs.sv b/rtl/qm_regs.sv
--- a/rtl/qm_regs.sv	2026-12-22 06:56:14.602121578 +0000
+++ b/rtl/qm_regs.sv	2026-12-22 06:56:25.665113159 +0000
@@ -14,6 +14,8 @@
   input  logic bist_done,
   input  logic [6:0] bist_fail,
   input  logic [16:0] bist_cycles,
+  input  logic [11:0] core_cycles,
+  input  logic core_cycles_valid,
   output logic [12:0] pool_size,
   output logic [19:0] avg_interval,
   output logic [12:0] depth_th1,
@@ -73,6 +75,7 @@
   localparam logic [4:0] ADDR_EFCI_TH = 5'h0C;
   localparam logic [4:0] ADDR_CI_TH = 5'h0D;
   localparam logic [4:0] ADDR_NI_TH = 5'h0E;
+  localparam logic [4:0] ADDR_CORE_CLOCK = 5'h0F;
   localparam logic [4:0] ADDR_MEM_ADDR = 5'h10;
   localparam logic [4:0] ADDR_MEM_WDATA0 = 5'h11;
   localparam logic [4:0] ADDR_MEM_WDATA1 = 5'h12;
@@ -89,8 +92,8 @@
   localparam logic [4:0] ADDR_OUTSTANDING = 5'h1D;
   localparam logic [4:0] ADDR_FREE_COUNT = 5'h1E;
   localparam logic [4:0] ADDR_EPOCH = 5'h1F;
-  // version 0x23: function of release 1.2, low-power respin
-  localparam logic [31:0] CHIP_ID = 32'h4E51_4D23;
+  // version 0x24: the respin's gated design with CORE_CLOCK, one die for 106 and 120 MHz
+  localparam logic [31:0] CHIP_ID = 32'h4E51_4D24;
 
   // spi request, one pulse per frame
   logic toggle_seen;
@@ -571,6 +574,7 @@
       ADDR_EFCI_TH: global_value = {19'd0, efci_th};
       ADDR_CI_TH: global_value = {19'd0, ci_th};
       ADDR_NI_TH: global_value = {19'd0, ni_th};
+      ADDR_CORE_CLOCK: global_value = {core_cycles_valid, 19'd0, core_cycles};
       ADDR_MEM_ADDR: global_value = {13'd0, mem_table, 6'd0, mem_row};
       ADDR_MEM_WDATA0: global_value = mem_wdata0;
       ADDR_MEM_WDATA1: global_value = mem_wdata1;
diff -ruN a/rtl/qm_reset_ctrl.sv b/rtl/qm_reset_ctrl.sv
--- a/rtl/qm_reset_ctrl.sv	2026-12-22 06:56:14.577509887 +0000
+++ b/rtl/qm_reset_ctrl.sv	2026-12-22 07:27:55.575600994 +0000
@@ -12,6 +12,7 @@
   output logic core_rst_n,
   output logic regs_rst_n,
   output logic arr_rst_n,
+  output logic arr_pin_rst_n,
   output logic engine_hold,
   output logic arr_fifo_wr_rst_n,
   output logic arr_fifo_rd_rst_n,
@@ -49,6 +50,8 @@
     .sync_rst_n(arr_pin_reset_n)
   );
 
+  assign arr_pin_rst_n = arr_pin_reset_n;
+
   qm_sync #(
     .RESET_VALUE(1'b1)
   ) u_interface_hold_sync (
diff -ruN a/tb/nelson_qm_tb.sv b/tb/nelson_qm_tb.sv
--- a/tb/nelson_qm_tb.sv	2026-12-22 06:56:14.605112678 +0000
+++ b/tb/nelson_qm_tb.sv	2026-12-22 07:05:49.691254787 +0000
@@ -44,6 +44,7 @@
   localparam bit [6:0] EFCI_TH = 7'h0C;
   localparam bit [6:0] CI_TH = 7'h0D;
   localparam bit [6:0] NI_TH = 7'h0E;
+  localparam bit [6:0] CORE_CLOCK = 7'h0F;
   localparam bit [6:0] MEM_ADDR = 7'h10;
   localparam bit [6:0] MEM_WDATA0 = 7'h11;
   localparam bit [6:0] MEM_WDATA1 = 7'h12;
@@ -74,9 +75,10 @@
   localparam int TABLE_RM = 5;
   localparam int TABLE_ACT = 6;
 
-  localparam bit [31:0] CHIP_ID = 32'h4E51_4D23;
+  localparam bit [31:0] CHIP_ID = 32'h4E51_4D24;
   localparam bit [31:0] POOL_EMPTY = 32'h10;
-  localparam int OC12_INTERVAL = 19207;
+  localparam int AVG_INTERVAL_RESET = 11776;
+  localparam real ARR_PERIOD_NS = 10.0;
 
   // pads
   logic arr_clk = 0;
@@ -126,6 +128,8 @@
   real core_period_ns = 9.43;
   real nominal_period_ns = 9.43;
   real slot_ns = 84.87;
+  int oc12_interval = 19207;
+  int software_interval = 0;
   real watchdog_ns = 4.0e6;
   int error_count = 0;
 
@@ -237,6 +241,12 @@
     void'($value$plusargs("period_ns=%f", core_period_ns));
     nominal_period_ns = core_period_ns;
     slot_ns = 9.0 * core_period_ns;
+    oc12_interval = int'(707.5 * 256.0 / core_period_ns);
+
+    // The reset value of AVG_INTERVAL is 1.0 ms at 106 MHz only, so at any other clock software writes its own.
+    if (core_period_ns < 9.425 || core_period_ns > 9.435) begin
+      software_interval = int'(1.0e6 / slot_ns);
+    end
 
     // From a random start an asynchronous clear acts only on an edge, so rst_n falls and spi_cs_n rises after time 0.
     #1;
@@ -246,7 +256,7 @@
       forever #(core_period_ns / 2.0) core_clk = ~core_clk;
       begin
         #3.1;
-        forever #5.0 arr_clk = ~arr_clk;
+        forever #(ARR_PERIOD_NS / 2.0) arr_clk = ~arr_clk;
       end
     join_none
   end
@@ -818,6 +828,25 @@
     pace_count[p] = 0;
   endtask
 
+  task automatic set_clock_registers();
+    if (software_interval > 0) begin
+      reg_write(AVG_INTERVAL, software_interval);
+      $display("AVG_INTERVAL written as %0d slots for a %0.2f ns core clock", software_interval, core_period_ns);
+    end
+  endtask
+
+  // core_clk cycles in 1,024 arr_clk cycles, within two of the applied periods
+  task automatic expect_core_clock(string when);
+    bit [31:0] value;
+    real expected;
+    expected = 1024.0 * ARR_PERIOD_NS / nominal_period_ns;
+    reg_read(CORE_CLOCK, value);
+    if (!value[31] || value[30:12] != 0 || value[11:0] < expected - 2.0 || value[11:0] > expected + 2.0) begin
+      report_error($sformatf("%s: CORE_CLOCK reads 0x%h, expected valid and %0.1f within 2", when, value, expected));
+    end
+    $display("%s: CORE_CLOCK 0x%h, %0d cycles against %0.1f", when, value, value[11:0], expected);
+  endtask
+
   task automatic set_port_ready(bit [7:0] value);
     for (int p = 0; p < 8; p++) begin
       if (port_ready[p] && !value[p]) begin
diff -ruN a/tb/nelson_qm_tests.svh b/tb/nelson_qm_tests.svh
--- a/tb/nelson_qm_tests.svh	2026-12-22 06:56:14.606465856 +0000
+++ b/tb/nelson_qm_tests.svh	2026-12-22 07:29:26.698043346 +0000
@@ -4,6 +4,7 @@
   real arrival_rate;
   real departure_rate;
   real rate;
+  real floor_rate;
   int start;
   power_up();
   standard_setup(3, 4095);
@@ -29,8 +30,11 @@
   $display("workload: arrivals %0.3f Mcells/s, departures %0.3f Mcells/s over %0.1f us", arrival_rate, departure_rate,
            (to - from) / 1000.0);
   $display("FIGURE mcells_per_s %0.3f", rate);
-  if (rate < 11.7) begin
-    report_error($sformatf("throughput %0.3f Mcells/s is below 11.7", rate));
+  $display("FIGURE steady_from_ns %0.1f", from);
+  $display("FIGURE steady_to_ns %0.1f", to);
+  floor_rate = 0.993 * 1000.0 / slot_ns;
+  if (rate < floor_rate) begin
+    report_error($sformatf("throughput %0.3f Mcells/s is below %0.3f", rate, floor_rate));
   end
 
   drain();
@@ -47,6 +51,7 @@
   int count[8];
   int start;
   power_up();
+  set_clock_registers();
   hold_engine(1);
   traffic_conns.delete();
   for (int k = 0; k < 2; k++) begin
@@ -56,7 +61,7 @@
     end
   end
   for (int p = 0; p < 8; p++) begin
-    set_pace(p, OC12_INTERVAL);
+    set_pace(p, oc12_interval);
   end
   release_engine();
   clear_counters();
@@ -98,6 +103,9 @@
   if (total < 11.30) begin
     report_error($sformatf("paced departures %0.4f Mcells/s, below 11.30", total));
   end
+  if (total > 11.35) begin
+    report_error($sformatf("paced departures %0.4f Mcells/s, above 11.35", total));
+  end
 
   drain();
   check_counters("after the paced run");
@@ -224,6 +232,7 @@
   real finished;
   int resets;
   power_up();
+  set_clock_registers();
   reg_write(AVG_INTERVAL, 2048);
   standard_setup(2, 4095);
   reg_write(IRQ_ENABLE, 32'h1);
@@ -332,6 +341,7 @@
   int resets;
   tx_item item;
   power_up();
+  set_clock_registers();
   standard_setup(2, 4095);
   set_port_ready(8'hFF);
   traffic_on = 1;
@@ -353,6 +363,7 @@
   end
   reg_expect(POOL_SIZE, 64, "POOL_SIZE after a pin reset");
   reg_expect(CONTROL, 0, "CONTROL after a pin reset");
+  reg_expect(CORE_CLOCK, 0, "CORE_CLOCK after a pin reset");
 
   wait_engine_running(resets);
   wait_grants(64, 50000.0);
@@ -373,6 +384,7 @@
   // the conn table kept port and limit, so traffic goes on without setup
   traffic_on = 1;
   #40000;
+  expect_core_clock("reset_pin, windows after a pin reset");
   drain();
   check_counters("after the pin reset");
   reset_phases();
@@ -487,12 +499,14 @@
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
@@ -509,6 +523,9 @@
 // grant reset move both marks, and a restart takes the counts, not 4,096 and 0 as it would while paused.
 task automatic discard_restart();
   int resets;
+  bit [31:0] earlier;
+  bit [31:0] value;
+  tx_item item;
   traffic_on = 0;
   hold_engine(32'h1);
   #2000;
@@ -538,8 +555,25 @@
   if (!awaiting_marker) begin
     report_error("marker sent before the restarts of the discard window were read back");
   end
+
+  // Three arrivals on new grants go ahead of the held-back marker, so the chip must discard them.
+  reg_read(CNT_DISCARDS, earlier);
+  for (int i = 0; i < 3; i++) begin
+    item = make_arrival(grant_pool.pop_front(), traffic_conns[i], KIND_DATA, 0, 0, 0, 0);
+    tx_queue.insert(i, item);
+  end
+  wait (item.done);
+  if (!awaiting_marker) begin
+    report_error("marker sent before the arrivals that were to precede it");
+  end
   marker_delay_ns = 0;
   wait_engine_running(resets);
+  reg_read(CNT_DISCARDS, value);
+  if (value - earlier != 3 || value < model.discard_low || value > model.discard_high) begin
+    report_error($sformatf("CNT_DISCARDS %0d after three arrivals ahead of the marker, %0d before, model %0d to %0d",
+                           value, earlier, model.discard_low, model.discard_high));
+  end
+  $display("reset_soft: CNT_DISCARDS %0d to %0d over three arrivals ahead of the marker", earlier, value);
   traffic_on = 1;
 endtask
 
@@ -660,6 +694,7 @@
   int resets;
   tx_item item;
   power_up();
+  set_clock_registers();
   standard_setup(2, 4095);
   reg_write(IRQ_ENABLE, POOL_EMPTY);
   set_port_ready(8'hFF);
@@ -739,6 +774,7 @@
   marker_delay_ns = 0;
   reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS once the marker is in", 32'h1F);
   reg_expect(STATUS, 32'h1, "STATUS once the marker is in", 32'h7F);
+  set_clock_registers();
 
   // grants up to POOL_SIZE with no traffic at all, in free-list order
   wait_grants(64, 20000.0);
@@ -1117,6 +1153,7 @@
   int drops_before;
   real limit;
   power_up();
+  set_clock_registers();
   set_pool_size(16);
   hold_engine(1);
   main_conn = 300;
@@ -1628,6 +1665,7 @@
   int start;
   int trials;
   power_up();
+  set_clock_registers();
   hold_engine(1);
   first_conn = 512;
   second_conn = 513;
@@ -1718,6 +1756,7 @@
   tx_item item;
   int start;
   power_up();
+  set_clock_registers();
 
   averaging = 2048;
   interval_ns = averaging * slot_ns;
@@ -1866,6 +1905,7 @@
   real low_to;
   int previous;
   power_up();
+  set_clock_registers();
   hold_engine(1);
   traffic_conns.delete();
   for (int k = 0; k < 2; k++) begin
@@ -1875,7 +1915,7 @@
     end
   end
   for (int p = 0; p < 8; p++) begin
-    set_pace(p, OC12_INTERVAL);
+    set_pace(p, oc12_interval);
   end
   reg_write(AVG_INTERVAL, 1024);
   release_engine();
@@ -1998,6 +2038,7 @@
   int lost;
   int resets;
   power_up();
+  set_clock_registers();
   standard_setup(2, 4095);
   clear_counters();
   set_pool_size(300);
@@ -2191,6 +2232,8 @@
   bit [63:0] before_ignored;
   bit [6:0] unlisted[$];
   int counted;
+  int resets;
+  real released;
   fork
     power_up();
     begin
@@ -2205,6 +2248,7 @@
       end
       expect_reset_value(IRQ_ENABLE, 0, "IRQ_ENABLE");
       expect_reset_value(ID, CHIP_ID, "ID");
+      expect_reset_value(CORE_CLOCK, 0, "CORE_CLOCK");
     end
   join
   wait_grants(64, 20000.0);
@@ -2219,7 +2263,7 @@
   expect_reset_value(IRQ_ENABLE, 0, "IRQ_ENABLE");
   expect_reset_value(BIST_CYCLES, 0, "BIST_CYCLES");
   expect_reset_value(POOL_SIZE, 64, "POOL_SIZE");
-  expect_reset_value(AVG_INTERVAL, 11776, "AVG_INTERVAL");
+  expect_reset_value(AVG_INTERVAL, AVG_INTERVAL_RESET, "AVG_INTERVAL");
   expect_reset_value(DEPTH_TH1, 4095, "DEPTH_TH1");
   expect_reset_value(DEPTH_TH2, 4095, "DEPTH_TH2");
   expect_reset_value(DEPTH_TH3, 4095, "DEPTH_TH3");
@@ -2247,11 +2291,12 @@
       expect_reset_value(port_reg(p, offset), 0, $sformatf("port %0d register %0d", p, offset));
     end
   end
-  unlisted = '{7'h0F, 7'h20, 7'h2B, 7'h3F};
+  unlisted = '{7'h20, 7'h2B, 7'h3F};
   foreach (unlisted[i]) begin
     reg_write(unlisted[i], 32'hFFFF_FFFF);
     reg_expect(unlisted[i], 0, "unlisted address");
   end
+  set_clock_registers();
 
   // writable bits
   check_mask(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
@@ -2287,6 +2332,13 @@
   foreach (unlisted[i]) begin
     check_read_only(unlisted[i], "unlisted address");
   end
+
+  // CORE_CLOCK is read-only, and its count changes by a cycle from one window to the next
+  expect_core_clock("regmap");
+  reg_write(CORE_CLOCK, 32'h0);
+  expect_core_clock("regmap, CORE_CLOCK after writing zero");
+  reg_write(CORE_CLOCK, 32'hFFFF_FFFF);
+  expect_core_clock("regmap, CORE_CLOCK after writing all ones");
   check_read_only(ID, "ID");
   check_read_only(BIST_CYCLES, "BIST_CYCLES");
   check_read_only(MEM_RDATA0, "MEM_RDATA0");
@@ -2385,7 +2437,24 @@
     report_error("engine restarted with interface_hold still set");
   end
   reg_expect(STATUS, 32'h8, "STATUS with interface_hold set", 32'hF);
-  release_engine();
+  expect_core_clock("regmap, CORE_CLOCK with interface_hold set");
+
+  // The clock meter must run on through an interface hold, so its count is read from the release until two windows
+  // of 1,024 arr_clk cycles have ended after it.
+  resets = grant_reset_count;
+  reg_write(CONTROL, 0);
+  hold_in_force = 0;
+  released = $realtime;
+  fork
+    begin
+      #300;
+      interface_held = 0;
+    end
+  join_none
+  while ($realtime < released + 2.5 * 1024.0 * ARR_PERIOD_NS) begin
+    expect_core_clock("regmap, CORE_CLOCK after interface_hold");
+  end
+  wait_engine_running(resets);
 
   // the sweep clears queue fields and act rows, and keeps the rest
   mem_read(TABLE_CONN, 200, row);
