diff -ruN a/rtl/nelson_qm.sv b/rtl/nelson_qm.sv
--- a/rtl/nelson_qm.sv
+++ b/rtl/nelson_qm.sv
@@ -36,6 +36,7 @@
   logic [7:0] port_ready_core;
   logic arr_hold_core;
   logic irq_core;
+  logic irq_register;
   logic spi_sclk_core;
   logic spi_cs_n_core;
   logic spi_mosi_core;
@@ -148,7 +149,7 @@
     .rst_n(rst_n_core),
     .port_ready(port_ready_core),
     .arr_hold(arr_hold_core),
-    .irq(irq_core),
+    .irq(irq_register),
     .spi_sclk(spi_sclk_core),
     .spi_cs_n(spi_cs_n_core),
     .spi_mosi(spi_mosi_core),
@@ -159,4 +160,8 @@
     .scan_out(scan_out_core)
   );
 
+  // The irq register takes the core reset, which a core_clk edge asserts, so
+  // the pin reset clears the pin here at once.
+  assign irq_core = irq_register && rst_n_core;
+
 endmodule
diff -ruN a/rtl/qm_regs.sv b/rtl/qm_regs.sv
--- a/rtl/qm_regs.sv
+++ b/rtl/qm_regs.sv
@@ -85,7 +85,7 @@
   localparam logic [4:0] ADDR_OUTSTANDING = 5'h1D;
   localparam logic [4:0] ADDR_FREE_COUNT = 5'h1E;
   localparam logic [4:0] ADDR_EPOCH = 5'h1F;
-  localparam logic [31:0] CHIP_ID = 32'h4E51_4D01;
+  localparam logic [31:0] CHIP_ID = 32'h4E51_4D03;
 
   // spi request, one pulse per frame
   logic toggle_seen;
@@ -122,21 +122,27 @@
   end
 
   // global registers
-  logic [3:0] irq_status;
-  logic [3:0] irq_enable;
+  logic [4:0] irq_status;
+  logic [4:0] irq_enable;
   logic bist_done_last;
   logic overflow_last;
-  logic [3:0] irq_events;
+  logic watching;
+  logic pool_empty;
+  logic [4:0] irq_events;
 
-  assign irq_events = {ev_drop, overflow && !overflow_last, ev_engine_running, bist_done && !bist_done_last};
+  // the watch runs only while the engine runs, because a hold, a sweep and a
+  // march clear the counts
+  assign watching = running || discarding;
+  assign pool_empty = watching && free_count == 13'd0;
+  assign irq_events = {pool_empty, ev_drop, overflow && !overflow_last, ev_engine_running, bist_done && !bist_done_last};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       engine_hold <= 1'b0;
       interface_hold <= 1'b0;
       bist_start <= 1'b0;
-      irq_status <= 4'd0;
-      irq_enable <= 4'd0;
+      irq_status <= 5'd0;
+      irq_enable <= 5'd0;
       bist_done_last <= 1'b0;
       overflow_last <= 1'b0;
       irq <= 1'b0;
@@ -160,12 +166,12 @@
       bist_done_last <= bist_done;
       overflow_last <= overflow;
       if (global_write[ADDR_IRQ_STATUS]) begin
-        irq_status <= (irq_status & ~spi_req_wdata[3:0]) | irq_events;
+        irq_status <= (irq_status & ~spi_req_wdata[4:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (global_write[ADDR_IRQ_ENABLE]) begin
-        irq_enable <= spi_req_wdata[3:0];
+        irq_enable <= spi_req_wdata[4:0];
       end
       irq <= |(irq_status & irq_enable);
 
@@ -237,15 +243,11 @@
   end
 
   // free list and grant watermarks
-  // The watch runs only while the engine runs, because a hold, a sweep and a
-  // march clear both counts. A restart while the watch is paused starts from
-  // the counts that the engine runs again with.
-  logic watching;
+  // A restart while the watch is paused starts from the counts that the
+  // engine runs again with.
   logic [12:0] free_low;
   logic [12:0] outstanding_high;
 
-  assign watching = running || discarding;
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       free_low <= 13'd4096;
@@ -335,8 +337,8 @@
       ADDR_ID: global_value = CHIP_ID;
       ADDR_CONTROL: global_value = {30'd0, interface_hold, engine_hold};
       ADDR_STATUS: global_value = {17'd0, bist_fail, 1'b0, overflow, bist_done, bist_running, held, discarding, sweeping, running};
-      ADDR_IRQ_STATUS: global_value = {28'd0, irq_status};
-      ADDR_IRQ_ENABLE: global_value = {28'd0, irq_enable};
+      ADDR_IRQ_STATUS: global_value = {27'd0, irq_status};
+      ADDR_IRQ_ENABLE: global_value = {27'd0, irq_enable};
       ADDR_BIST_CYCLES: global_value = {15'd0, bist_cycles};
       ADDR_POOL_SIZE: global_value = {19'd0, pool_size};
       ADDR_AVG_INTERVAL: global_value = {12'd0, avg_interval};
diff -ruN a/tb/nelson_qm_tb.sv b/tb/nelson_qm_tb.sv
--- a/tb/nelson_qm_tb.sv
+++ b/tb/nelson_qm_tb.sv
@@ -74,7 +74,8 @@
   localparam int TABLE_RM = 5;
   localparam int TABLE_ACT = 6;
 
-  localparam bit [31:0] CHIP_ID = 32'h4E51_4D01;
+  localparam bit [31:0] CHIP_ID = 32'h4E51_4D03;
+  localparam bit [31:0] POOL_EMPTY = 32'h10;
   localparam int OC12_INTERVAL = 19207;
 
   // pads
@@ -1005,6 +1006,14 @@
     reg_expect(CNT_GRANTS, 32'(model.grant_count), {when, ", CNT_GRANTS"});
     reg_expect(OUTSTANDING, 32'(outstanding), {when, ", OUTSTANDING"});
     reg_expect(FREE_COUNT, 32'(4096 - outstanding - (model.arrivals_counted() - model.departure_count)), {when, ", FREE_COUNT"});
+    reg_read(IRQ_STATUS, value);
+    if (model.pool_emptied && !value[4]) begin
+      report_error($sformatf("%s, IRQ_STATUS 0x%h: the free list ran empty, pool_empty is clear", when, value));
+    end
+    if (model.free_floor > 0 && value[4]) begin
+      report_error($sformatf("%s, IRQ_STATUS 0x%h: pool_empty set, the free list kept %0d buffers or more", when, value,
+                             model.free_floor));
+    end
     $display("counters %s: arrivals %0d drops %0d discards %0d departures %0d grants %0d outstanding %0d", when,
              model.arrivals_counted(), model.drop_count, value, model.departure_count, model.grant_count, outstanding);
   endtask
diff -ruN a/tb/nelson_qm_tests.svh b/tb/nelson_qm_tests.svh
--- a/tb/nelson_qm_tests.svh
+++ b/tb/nelson_qm_tests.svh
@@ -240,11 +240,26 @@
   if (!value[4] || !value[3] || value[5] || value[0]) begin
     report_error($sformatf("STATUS 0x%h during the BIST: expected bist_running and held", value));
   end
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS.pool_empty in the first frames of the march", POOL_EMPTY);
+  reg_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE during the march");
+  reg_expect(ID, CHIP_ID, "ID during the march");
+  reg_expect(FREE_COUNT, 0, "FREE_COUNT during the march");
   mem_read(TABLE_RM, 5, row, 1);
   mem_write(TABLE_RM, 5, 64'h1234, 1);
   reg_write(BIST_CONTROL, 32'h1);
   read_paused_watermarks("during the march", free_low, high);
 
+  // restarts during the march start from the counts that the engine runs again with
+  reg_write(FREE_LOW, 32'h0);
+  reg_write(OUTSTANDING_HIGH, 32'hFFFF_FFFF);
+  reg_expect(FREE_LOW, 4096, "FREE_LOW restarted during the march");
+  reg_expect(OUTSTANDING_HIGH, 0, "OUTSTANDING_HIGH restarted during the march");
+  free_low = 4096;
+  high = 0;
+  if (irq === 1'b1) begin
+    report_error("the march ended before its watermark restarts were read back");
+  end
+
   while (irq !== 1'b1 && $realtime < started + 1.0e6) begin
     #20;
   end
@@ -263,7 +278,7 @@
   if (grant_reset_count != resets) begin
     report_error("the sweep after the march ended before its watermark reads");
   end
-  reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after the BIST", 32'h1);
+  reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after the BIST", 32'h11);
   reg_write(IRQ_STATUS, 32'h1);
   reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS.bist_done after W1C", 32'h1);
   if (irq !== 1'b0) begin
@@ -452,6 +467,10 @@
     report_error("departure bus busy while the interface is held");
   end
   read_paused_watermarks({"while ", name, " is set"}, free_low, high);
+  reg_expect(FREE_COUNT, 0, {name, ", FREE_COUNT while held"});
+  reg_expect(IRQ_STATUS, 32'h0, {name, ", IRQ_STATUS.pool_empty with FREE_COUNT zero while held"}, POOL_EMPTY);
+  reg_expect(IRQ_ENABLE, POOL_EMPTY, {name, ", IRQ_ENABLE while held"});
+  reg_expect(ID, CHIP_ID, {name, ", ID while held"});
 
   // accesses in the first frames after the hold ends, while the engine sweeps
   reg_write(CONTROL, 0);
@@ -475,12 +494,55 @@
     report_error({name, ": the sweep ended before its watermark reads"});
   end
   wait_engine_running(resets);
+  reg_expect(IRQ_STATUS, 32'h0, {name, ", IRQ_STATUS.pool_empty in the first frame after the marker"}, POOL_EMPTY);
+  reg_expect(IRQ_ENABLE, POOL_EMPTY, {name, ", IRQ_ENABLE after the hold"});
+  if (irq !== 1'b0) begin
+    report_error({name, ": irq high after the hold with only pool_empty enabled"});
+  end
   wait_grants(64, 50000.0);
   clear_counters();
   expect_resumed_watermarks({"reset_soft: ", name}, free_low, high);
   traffic_on = 1;
 endtask
 
+// The watch runs while a grant reset waits for its marker. With the marker held back, the 64 grants that follow the
+// grant reset move both marks, and a restart takes the counts, not 4,096 and 0 as it would while paused.
+task automatic discard_restart();
+  int resets;
+  traffic_on = 0;
+  hold_engine(32'h1);
+  #2000;
+  marker_delay_ns = 40000.0;
+  resets = grant_reset_count;
+  reg_write(CONTROL, 0);
+  hold_in_force = 0;
+  reg_write(FREE_LOW, 32'h0);
+  reg_write(OUTSTANDING_HIGH, 32'hFFFF_FFFF);
+  if (grant_reset_count != resets) begin
+    report_error("the sweep ended before its watermark restarts");
+  end
+  wait (grant_reset_count > resets);
+  wait_grants(64, 15000.0);
+  #(20.0 * slot_ns);
+  if (!awaiting_marker) begin
+    fail_now("marker sent before the watermark reads of the discard window");
+  end
+  reg_expect(STATUS, 32'h4, "STATUS with the marker held back", 32'h7F);
+  reg_expect(FREE_LOW, 4032, "FREE_LOW after a restart in the sweep and 64 grants while discarding");
+  reg_expect(OUTSTANDING_HIGH, 64, "OUTSTANDING_HIGH after a restart in the sweep and 64 grants while discarding");
+  reg_write(FREE_LOW, 32'h0);
+  reg_write(OUTSTANDING_HIGH, 32'h0);
+  reg_expect(FREE_LOW, 4032, "FREE_LOW restarted while discarding");
+  reg_expect(OUTSTANDING_HIGH, 64, "OUTSTANDING_HIGH restarted while discarding");
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS.pool_empty while discarding", POOL_EMPTY);
+  if (!awaiting_marker) begin
+    report_error("marker sent before the restarts of the discard window were read back");
+  end
+  marker_delay_ns = 0;
+  wait_engine_running(resets);
+  traffic_on = 1;
+endtask
+
 // stale marker: holds in quick succession, from inside the sweep to past the grant reset's last word
 task automatic flush_trials();
   real reference;
@@ -553,6 +615,7 @@
   tx_item item;
   power_up();
   standard_setup(2, 4095);
+  reg_write(IRQ_ENABLE, POOL_EMPTY);
   set_port_ready(8'hFF);
   traffic_on = 1;
   #20000;
@@ -561,6 +624,7 @@
   #20000;
   soft_reset_phase(32'h2, "interface_hold");
   #20000;
+  discard_restart();
   flush_trials();
 
   // frames cut short by spi_cs_n, each followed at once by a full one
@@ -626,7 +690,7 @@
   end
   wait_engine_running(0);
   marker_delay_ns = 0;
-  reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS once the marker is in", 32'hF);
+  reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS once the marker is in", 32'h1F);
   reg_expect(STATUS, 32'h1, "STATUS once the marker is in", 32'h7F);
 
   // grants up to POOL_SIZE with no traffic at all, in free-list order
@@ -654,6 +718,7 @@
   #(50.0 * slot_ns);
   reg_expect(FREE_COUNT, 0, "FREE_COUNT with every buffer granted");
   reg_expect(OUTSTANDING, 4096, "OUTSTANDING with every buffer granted");
+  reg_expect(IRQ_STATUS, 32'h12, "IRQ_STATUS with every buffer granted", 32'h1F);
   if (grants_seen != 4096) begin
     report_error($sformatf("%0d grants with 4,096 buffers", grants_seen));
   end
@@ -669,7 +734,7 @@
     report_error($sformatf("bench holds %0d grants after 40 drops at POOL_SIZE 4096", grant_pool.size()));
   end
   reg_expect(CNT_DROPS, 40, "CNT_DROPS after 40 cells at limit 0");
-  reg_expect(IRQ_STATUS, 32'hA, "IRQ_STATUS after drops", 32'hF);
+  reg_expect(IRQ_STATUS, 32'h1A, "IRQ_STATUS after drops", 32'h1F);
   if (irq !== 1'b1) begin
     report_error("irq low with IRQ_STATUS.drop set and enabled");
   end
@@ -736,8 +801,12 @@
 endtask
 
 task automatic write_at(real instant, bit [6:0] address);
+  write_value_at(instant, address, $urandom);
+endtask
+
+task automatic write_value_at(real instant, bit [6:0] address, bit [31:0] data);
   wait_until(instant - 2375.0, $sformatf("write of 0x%h", address));
-  reg_write(address, $urandom);
+  reg_write(address, data);
   if (spi_last_edge_time < instant - 0.001 || spi_last_edge_time > instant + 0.001) begin
     report_error($sformatf("write of 0x%h took effect at %0.3f ns, aimed at %0.3f ns", address, spi_last_edge_time,
                            instant));
@@ -1074,6 +1143,7 @@
   end
   check_counters("after the drops");
   deep_queues(410, 411, 412);
+  pool_empty_traffic();
 endtask
 
 // conn row against the model
@@ -1202,6 +1272,306 @@
   check_counters("after the deep queues");
 endtask
 
+// The pool runs dry under traffic. With every port off only grants move FREE_COUNT, so it never rises, and a read of
+// it above zero after a read of IRQ_STATUS shows that the pool was not yet dry when the bit was read.
+task automatic pool_empty_traffic();
+  bit [31:0] status;
+  bit [31:0] free;
+  bit [31:0] lowest;
+  bit line;
+  int reads;
+  real limit;
+  clear_counters();
+  reg_write(IRQ_STATUS, 32'hF);
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS before the pool runs dry");
+  reg_write(IRQ_ENABLE, POOL_EMPTY);
+  #100;
+  if (irq !== 1'b0) begin
+    report_error("irq high with pool_empty enabled and IRQ_STATUS clear");
+  end
+
+  // every port off, so that every arrival stays queued
+  set_port_ready(8'h00);
+  set_pool_size(4096);
+  traffic_gap_ns = 0;
+  traffic_on = 1;
+  reads = 0;
+  free = 1;
+  lowest = 4096;
+  limit = $realtime + 500000.0;
+  while (free != 0 && $realtime < limit) begin
+    reg_read(IRQ_STATUS, status);
+    line = irq;
+    reg_read(FREE_COUNT, free);
+    if (free != 0) begin
+      reads++;
+      lowest = free;
+      if (status[4] || line !== 1'b0) begin
+        report_error($sformatf("IRQ_STATUS 0x%h and irq %b before FREE_COUNT read %0d", status, line, free));
+      end
+    end
+  end
+  traffic_on = 0;
+  if (free != 0) begin
+    fail_now("FREE_COUNT never reached zero with every port off");
+  end
+  $display("drops: %0d reads of IRQ_STATUS while FREE_COUNT fell, the last at %0d", reads, lowest);
+  if (reads < 20) begin
+    report_error($sformatf("only %0d reads of IRQ_STATUS while FREE_COUNT was above zero", reads));
+  end
+  reg_expect(IRQ_STATUS, POOL_EMPTY, "IRQ_STATUS once FREE_COUNT read zero");
+  if (irq !== 1'b1) begin
+    report_error("irq low with IRQ_STATUS.pool_empty set and enabled");
+  end
+
+  // a clear while FREE_COUNT stays at zero leaves the bit set
+  wait_quiet(1500.0);
+  reg_expect(FREE_COUNT, 0, "FREE_COUNT with the pool dry");
+  reg_write(IRQ_STATUS, POOL_EMPTY);
+  reg_expect(IRQ_STATUS, POOL_EMPTY, "IRQ_STATUS after a clear with FREE_COUNT at zero");
+  if (irq !== 1'b1) begin
+    report_error("irq low after a clear with FREE_COUNT at zero");
+  end
+
+  // irq needs the bit and its enable
+  reg_write(IRQ_ENABLE, 32'hF);
+  #100;
+  if (irq !== 1'b0) begin
+    report_error("irq high with pool_empty set and only the other bits enabled");
+  end
+  reg_write(IRQ_ENABLE, POOL_EMPTY);
+  #100;
+  if (irq !== 1'b1) begin
+    report_error("irq low with pool_empty set and enabled again");
+  end
+
+  // departures with POOL_SIZE 0 grant nothing again, so FREE_COUNT rises and a clear holds
+  set_pool_size(0);
+  set_port_ready(8'hFF);
+  #3000;
+  set_port_ready(8'h00);
+  wait_quiet(1500.0);
+  reg_read(FREE_COUNT, free);
+  if (free == 0) begin
+    report_error("FREE_COUNT still zero after departures with POOL_SIZE 0");
+  end
+  reg_write(IRQ_STATUS, POOL_EMPTY);
+  model.pool_empty_cleared();
+  reg_expect(IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after a clear with FREE_COUNT at %0d", free));
+  if (irq !== 1'b0) begin
+    report_error("irq high after pool_empty was cleared");
+  end
+  set_port_ready(8'hFF);
+  #10000;
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS while the queues drain");
+
+  // dry again, then an engine hold keeps the bit; a clear while paused holds through the sweep
+  set_port_ready(8'h00);
+  set_pool_size(4096);
+  #1000;
+  wait_quiet(1500.0);
+  reg_expect(FREE_COUNT, 0, "FREE_COUNT with the pool dry again");
+  reg_expect(IRQ_STATUS, POOL_EMPTY, "IRQ_STATUS with the pool dry again");
+  hold_engine(32'h1);
+  reg_expect(IRQ_STATUS, POOL_EMPTY, "IRQ_STATUS in the first frame of an engine hold");
+  reg_expect(IRQ_ENABLE, POOL_EMPTY, "IRQ_ENABLE in an engine hold");
+  reg_expect(ID, CHIP_ID, "ID in an engine hold");
+  reg_expect(FREE_COUNT, 0, "FREE_COUNT while held");
+  reg_write(IRQ_STATUS, POOL_EMPTY);
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear while held");
+  set_pool_size(64);
+  #5000;
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS later in the hold");
+  release_engine();
+  model.pool_empty_cleared();
+  wait_grants(64, 20000.0);
+  clear_counters();
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the sweep that followed a clear while held", POOL_EMPTY);
+  if (irq !== 1'b0) begin
+    report_error("irq high after the sweep that followed a clear while held");
+  end
+  drain();
+  check_counters("after the pool ran dry");
+endtask
+
+// Event 0 is a drop that frees a buffer with OUTSTANDING at POOL_SIZE, so that FREE_COUNT steps from zero to one and
+// stays. Event 1 is a queued arrival, after which the freed buffer is granted and FREE_COUNT steps back to zero. Each
+// trial first lowers POOL_SIZE by one, so that every trial starts from the same counts relative to it. Mode 0 reads
+// FREE_COUNT at both events; mode 1 clears pool_empty at event 0, clears it again, and reads it at event 1.
+task automatic empty_trial(real start, int mode, int cycle[2], int pool, output bit [31:0] value[2],
+                           output bit [31:0] cleared, output bit line[2], output real finished[2]);
+  tx_item items[2];
+  real schedule[2];
+  schedule = '{5000.0, 17000.0};
+  wait_until(start, "start of a pool_empty trial");
+  value = '{0, 0};
+  cleared = 0;
+  line = '{0, 0};
+  fork
+    for (int i = 0; i < 2; i++) begin
+      wait_until(start + schedule[i], "arrival of a pool_empty trial");
+      if (grant_pool.size() == 0) begin
+        fail_now("pool_empty trial: the bench holds no grant");
+      end
+      send_arrival((i == 0) ? 777 : 778, KIND_DATA, 0, 0, 0, items[i], 0);
+    end
+    begin
+      set_pool_size(pool);
+      if (cycle[0] >= 0) begin
+        if (mode == 0) begin
+          read_at(mid_cycle(start, cycle[0]), FREE_COUNT, value[0]);
+        end else begin
+          write_value_at(mid_cycle(start, cycle[0]), IRQ_STATUS, POOL_EMPTY);
+          reg_read(IRQ_STATUS, value[0]);
+        end
+      end
+      if (mode == 1) begin
+        reg_write(IRQ_STATUS, POOL_EMPTY);
+        reg_read(IRQ_STATUS, cleared);
+        line[0] = irq;
+      end
+      if (cycle[1] >= 0) begin
+        read_at(mid_cycle(start, cycle[1]), (mode == 0) ? FREE_COUNT : IRQ_STATUS, value[1]);
+      end
+      line[1] = irq;
+    end
+  join
+  for (int i = 0; i < 2; i++) begin
+    wait (items[i].done);
+    finished[i] = items[i].finished - start;
+  end
+endtask
+
+// A search over repeated trials finds the cycle at which FREE_COUNT leaves zero and the one at which it returns.
+// Trials start nine common periods of the two clocks apart, at a rising core_clk edge, so that every trial repeats
+// the same core cycles, slot phases and arr_clk phases, and only the SPI frames move.
+task automatic pool_empty_same_cycle();
+  bit [31:0] value[2];
+  bit [31:0] cleared;
+  bit line[2];
+  real finished[2];
+  bit [31:0] kept[3];
+  bit [31:0] clears[3];
+  bit [31:0] shown[3];
+  bit lines[3][2];
+  bit [31:0] old_count[2];
+  bit [31:0] new_count[2];
+  int low[2];
+  int high[2];
+  int probe[2];
+  int pool;
+  int resets;
+  real spacing;
+  real origin;
+  int trial;
+  old_count = '{0, 1};
+  new_count = '{1, 0};
+
+  // 777 drops every cell, and 778 queues on port 0, which stays off
+  mem_write(TABLE_CONN, 777, conn_row(0, 0, 0, 0));
+  model.set_connection(777, -1, 0, 0, 0);
+  mem_write(TABLE_CONN, 778, conn_row(0, 4095, 0, 0));
+  model.set_connection(778, -1, 4095, 0, 0);
+  set_port_ready(8'h00);
+  reg_write(IRQ_ENABLE, POOL_EMPTY);
+  wait_quiet(1500.0);
+  reg_expect(FREE_COUNT, 0, "FREE_COUNT before the pool_empty trials");
+  reg_expect(OUTSTANDING, 4096, "OUTSTANDING before the pool_empty trials");
+  reg_expect(IRQ_STATUS, POOL_EMPTY, "IRQ_STATUS before the pool_empty trials", POOL_EMPTY);
+
+  spacing = 9.0 * joint_period();
+  if (spacing > 100000.0) begin
+    fail_now($sformatf("core_clk and arr_clk share no period below 100 us at %0.3f ns", core_period_ns));
+  end
+  @(posedge core_clk);
+  origin = $realtime + 400.0 * core_ps() / 1000.0;
+  trial = -1;
+  pool = 4096;
+
+  // Each count changes within 31 cycles of its arrival's start, and a change outside them fails below.
+  low[0] = cycle_before(5000.0);
+  low[1] = cycle_before(17000.0);
+  for (int e = 0; e < 2; e++) begin
+    high[e] = low[e] + 31;
+  end
+
+  // bisection on reads of FREE_COUNT
+  for (int round = 0; round < 5; round++) begin
+    for (int e = 0; e < 2; e++) begin
+      probe[e] = (high[e] - low[e] > 1) ? (low[e] + high[e]) / 2 : -1;
+    end
+    trial++;
+    pool--;
+    empty_trial(origin + trial * spacing, 0, probe, pool, value, cleared, line, finished);
+    for (int e = 0; e < 2; e++) begin
+      if (probe[e] >= 0) begin
+        if (value[e] == old_count[e]) begin
+          low[e] = probe[e];
+        end else if (value[e] == new_count[e]) begin
+          high[e] = probe[e];
+        end else begin
+          report_error($sformatf("pool_empty search, event %0d: FREE_COUNT reads %0d at cycle %0d", e, value[e],
+                                 probe[e]));
+        end
+      end
+    end
+  end
+  for (int e = 0; e < 2; e++) begin
+    if (high[e] - low[e] != 1) begin
+      fail_now($sformatf("pool_empty search, event %0d: no single change between cycles %0d and %0d", e, low[e],
+                         high[e]));
+    end
+  end
+
+  // clears and reads in the cycle before each change, in the cycle of it and in the one after
+  for (int step = 0; step < 3; step++) begin
+    for (int e = 0; e < 2; e++) begin
+      probe[e] = high[e] - 1 + step;
+    end
+    trial++;
+    pool--;
+    empty_trial(origin + trial * spacing, 1, probe, pool, value, cleared, line, finished);
+    kept[step] = value[0] & POOL_EMPTY;
+    clears[step] = cleared & POOL_EMPTY;
+    shown[step] = value[1] & POOL_EMPTY;
+    lines[step] = line;
+  end
+
+  // the last cycle at zero still sets the bit, and the bit shows one cycle after FREE_COUNT reaches zero
+  for (int step = 0; step < 3; step++) begin
+    if (kept[step] != ((step == 0) ? POOL_EMPTY : 32'h0)) begin
+      report_error($sformatf("clear of pool_empty at cycle %0d, FREE_COUNT %0d: IRQ_STATUS reads 0x%h", high[0] - 1 + step,
+                             (step == 0) ? 0 : 1, kept[step]));
+    end
+    if (clears[step] != 32'h0 || lines[step][0] !== 1'b0) begin
+      report_error($sformatf("clear of pool_empty with FREE_COUNT at one: IRQ_STATUS 0x%h, irq %b", clears[step],
+                             lines[step][0]));
+    end
+    if (shown[step] != ((step == 2) ? POOL_EMPTY : 32'h0)) begin
+      report_error($sformatf("IRQ_STATUS read at cycle %0d reads 0x%h, FREE_COUNT reached zero at cycle %0d",
+                             high[1] - 1 + step, shown[step], high[1]));
+    end
+    if (lines[step][1] !== 1'b1) begin
+      report_error($sformatf("irq low after FREE_COUNT returned to zero with pool_empty enabled (step %0d)", step));
+    end
+  end
+  $display("same_slot: %0d pool_empty trials, FREE_COUNT leaves zero at cycle %0d and returns at cycle %0d", trial + 1,
+           high[0], high[1]);
+
+  // a pin reset clears the bit and its enable
+  if (irq !== 1'b1) begin
+    report_error("irq low before the pin reset with pool_empty set and enabled");
+  end
+  resets = grant_reset_count;
+  pin_reset(330.0);
+  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS in the first frame after a pin reset");
+  reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a pin reset");
+  reg_expect(ID, CHIP_ID, "ID after a pin reset");
+  wait_engine_running(resets);
+  wait_grants(64, 20000.0);
+  reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS once the engine runs after a pin reset");
+endtask
+
 task automatic run_same_slot();
   tx_item item;
   real predicted;
@@ -1265,6 +1635,7 @@
   wait (item.done);
   drain();
   check_counters("after the same-slot trials");
+  pool_empty_same_cycle();
 endtask
 
 // ATM rate format of an integer rate, for the CCR of a forward RM cell
@@ -1779,11 +2150,14 @@
       // reset values, read in the sweep that follows rst_n, before the watch starts
       wait (monitor_on && rst_n === 1'b1);
       #5;
+      expect_reset_value(IRQ_STATUS, 0, "IRQ_STATUS");
       expect_reset_value(FREE_LOW, 4096, "FREE_LOW");
       expect_reset_value(OUTSTANDING_HIGH, 0, "OUTSTANDING_HIGH");
       if (grant_reset_count != 0) begin
         report_error("the first sweep ended before the watermark reset values were read");
       end
+      expect_reset_value(IRQ_ENABLE, 0, "IRQ_ENABLE");
+      expect_reset_value(ID, CHIP_ID, "ID");
     end
   join
   wait_grants(64, 20000.0);
@@ -1833,7 +2207,7 @@
   end
 
   // writable bits
-  check_mask(IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
+  check_mask(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
   check_mask(AVG_INTERVAL, 32'hF_FFFF, "AVG_INTERVAL");
   check_mask(DEPTH_TH1, 32'h1FFF, "DEPTH_TH1");
   check_mask(DEPTH_TH2, 32'h1FFF, "DEPTH_TH2");
diff -ruN a/tb/qm_model.sv b/tb/qm_model.sv
--- a/tb/qm_model.sv
+++ b/tb/qm_model.sv
@@ -79,6 +79,10 @@
     int held;
     int lost_outstanding;
 
+    // IRQ_STATUS.pool_empty since the last clear, as the departure bus bounds it
+    int free_floor;
+    bit pool_emptied;
+
     // engine state
     int epoch;
     bit resetting;
@@ -138,6 +142,8 @@
       end
       epoch = 0;
       resetting = 1;
+      free_floor = BUFFERS;
+      pool_emptied = 0;
       clear_counters();
     endfunction
 
@@ -301,6 +307,7 @@
 
       if (grant_valid) begin
         grant(w[1][11:0]);
+        watch_free();
       end else if (w[1][11:0] != 0) begin
         error($sformatf("granted buffer field %0d without grant valid", w[1][11:0]));
       end
@@ -335,6 +342,35 @@
       end
     endfunction
 
+    // The chip's free list also holds the dropped buffers that the bus has not shown, so the list here is a lower
+    // bound, and exact when none can be out. A slot that grants and departs counts its grant first, so the lower
+    // bound is taken after the grant.
+    function void watch_free();
+      int unseen;
+      if (free_list.size() < free_floor) begin
+        free_floor = free_list.size();
+      end
+      if (free_list.size() == 0) begin
+        unseen = 0;
+        for (int b = 0; b < BUFFERS; b++) begin
+          if (buffer_state[b] == BUFFER_UNPLACED ||
+              (buffer_state[b] == BUFFER_SENT && by_buffer[b] != null && by_buffer[b].fate == PENDING &&
+               !by_buffer[b].known_queued)) begin
+            unseen++;
+          end
+        end
+        if (unseen == 0) begin
+          pool_emptied = 1;
+        end
+      end
+    endfunction
+
+    // a clear of IRQ_STATUS.pool_empty while the chip's FREE_COUNT is above zero
+    function void pool_empty_cleared();
+      free_floor = free_list.size();
+      pool_emptied = 0;
+    endfunction
+
     function void remove_unplaced(int b);
       buffer_state[b] = BUFFER_HELD;
     endfunction
