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
+++ b/rtl/qm_core.sv	2026-12-22 06:56:25.664757462 +0000
@@ -188,6 +188,20 @@
     .q(overflow_sync)
   );
 
+  // core clock against arr_clk
+  logic [11:0] core_cycles;
+  logic core_cycles_valid;
+
+  qm_clock_meter u_clock_meter (
+    .arr_clk(arr_clk_root),
+    .arr_rst_n(arr_rst_n),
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
@@ -268,6 +282,8 @@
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
