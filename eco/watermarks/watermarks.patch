diff -ruN a/rtl/qm_regs.sv b/rtl/qm_regs.sv
--- a/rtl/qm_regs.sv
+++ b/rtl/qm_regs.sv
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
diff -ruN a/tb/nelson_qm_tb.sv b/tb/nelson_qm_tb.sv
--- a/tb/nelson_qm_tb.sv
+++ b/tb/nelson_qm_tb.sv
@@ -50,6 +50,8 @@
   localparam bit [6:0] MEM_CMD = 7'h13;
   localparam bit [6:0] MEM_RDATA0 = 7'h14;
   localparam bit [6:0] MEM_RDATA1 = 7'h15;
+  localparam bit [6:0] FREE_LOW = 7'h16;
+  localparam bit [6:0] OUTSTANDING_HIGH = 7'h17;
   localparam bit [6:0] CNT_ARRIVALS = 7'h18;
   localparam bit [6:0] CNT_DROPS = 7'h19;
   localparam bit [6:0] CNT_DISCARDS = 7'h1A;
@@ -145,6 +147,7 @@
   int descriptors_seen = 0;
   int departures_seen = 0;
   int grants_seen = 0;
+  real grant_times[$];
   int partial_departures = 0;
   int port_departures[8];
   real port_ready_low_since[8];
@@ -199,6 +202,16 @@
   bit [31:0] mem_wdata1_cache = 0;
   int spi_frames = 0;
 
+  // FREE_COUNT and OUTSTANDING as the buses show them, since the watermarks last restarted
+  int trace_free = 4096;
+  int trace_free_low = 4096;
+  int trace_free_dip = 4096;
+  int trace_outstanding = 0;
+  int trace_outstanding_high = 0;
+  int trace_resets = 0;
+  longint trace_drops = 0;
+  int trace_pool_size = 64;
+
   function automatic int conn_id(int p, int k);
     return (k * 131 + p * 17 + 3) % 1024;
   endfunction
@@ -289,10 +302,14 @@
       if (in_reset_window) begin
         model.reset_begin();
       end
+      trace_free = 4096;
+      trace_outstanding = 0;
       return;
     end
+    trace_descriptor(w[0][14], w[0][15]);
     if (w[0][14]) begin
       grant_pool.push_back(int'(w[1][11:0]));
+      grant_times.push_back(now);
       grants_seen++;
     end
     if (w[0][15]) begin
@@ -324,6 +341,41 @@
     answer_grant_reset();
   endfunction
 
+  // A slot that departs a cell and grants a buffer may count the grant first, so FREE_COUNT can dip one below what
+  // the descriptors show.
+  function automatic void trace_descriptor(bit grant, bit departure);
+    if (grant && departure && trace_free - 1 < trace_free_dip) begin
+      trace_free_dip = trace_free - 1;
+    end
+    if (grant) begin
+      trace_free--;
+      trace_outstanding++;
+    end
+    if (departure) begin
+      trace_free++;
+    end
+    if (trace_free < trace_free_low) begin
+      trace_free_low = trace_free;
+    end
+    if (trace_free_low < trace_free_dip) begin
+      trace_free_dip = trace_free_low;
+    end
+    if (trace_outstanding > trace_outstanding_high) begin
+      trace_outstanding_high = trace_outstanding;
+    end
+  endfunction
+
+  function automatic void trace_restart(int free, int outstanding);
+    trace_free = free;
+    trace_free_low = free;
+    trace_free_dip = free;
+    trace_outstanding = outstanding;
+    trace_outstanding_high = outstanding;
+    trace_resets = grant_reset_count;
+    trace_drops = model.drops_total + model.lost_count;
+    trace_pool_size = model.pool_size;
+  endfunction
+
   function automatic void departure_seen(bit [15:0] w[6], real now);
     int p;
     p = w[2][15:13];
@@ -469,6 +521,9 @@
       return;
     end
     arrivals_sent++;
+
+    // the engine counts the return later than this, so the trace stays at or below OUTSTANDING
+    trace_outstanding--;
     a = model.arrival(item.buffer, item.connection, item.kind, item.clp, item.efci, item.ccr, item.mcr,
                       item.may_be_lost, item.started, item.finished);
     if (a != null) begin
@@ -828,6 +883,7 @@
     rst_fall_time = 0;
     in_reset_window = 1;
     window_start = 100.0;
+    trace_restart(4096, 0);
     #100;
     monitor_on = 1;
     #300;
@@ -843,6 +899,7 @@
     rst_fall_time = $realtime;
     hold_in_force = 0;
     model.pin_reset();
+    trace_restart(4096, 0);
     in_reset_window = 1;
     window_start = $realtime + 1.0;
     first_low_in_window = 0;
diff -ruN a/tb/nelson_qm_tests.svh b/tb/nelson_qm_tests.svh
--- a/tb/nelson_qm_tests.svh
+++ b/tb/nelson_qm_tests.svh
@@ -8,6 +8,7 @@
   power_up();
   standard_setup(3, 4095);
   clear_counters();
+  restart_watermarks("before the workload");
 
   // backlog every port before opening them
   traffic_on = 1;
@@ -34,6 +35,7 @@
 
   drain();
   check_counters("after the workload");
+  expect_traced_watermarks("workload");
 endtask
 
 task automatic run_paced();
@@ -215,6 +217,8 @@
 
 task automatic run_bist();
   bit [31:0] value;
+  bit [31:0] free_low;
+  bit [31:0] high;
   bit [63:0] row;
   real started;
   real finished;
@@ -239,6 +243,7 @@
   mem_read(TABLE_RM, 5, row, 1);
   mem_write(TABLE_RM, 5, 64'h1234, 1);
   reg_write(BIST_CONTROL, 32'h1);
+  read_paused_watermarks("during the march", free_low, high);
 
   while (irq !== 1'b1 && $realtime < started + 1.0e6) begin
     #20;
@@ -248,11 +253,16 @@
     fail_now("no interrupt within 1 ms of the BIST start");
   end
   traffic_on = 0;
+  reg_expect(FREE_LOW, free_low, "FREE_LOW in the first frame after the march");
   reg_read(STATUS, value);
   if (!value[5] || value[4] || value[14:8] != 0) begin
     report_error($sformatf("STATUS 0x%h after the BIST: expected bist_done, no bist_fail", value));
   end
   $display("bist: STATUS 0x%h, bist_fail %b", value, value[14:8]);
+  reg_expect(OUTSTANDING_HIGH, high, "OUTSTANDING_HIGH in the sweep after the march");
+  if (grant_reset_count != resets) begin
+    report_error("the sweep after the march ended before its watermark reads");
+  end
   reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after the BIST", 32'h1);
   reg_write(IRQ_STATUS, 32'h1);
   reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS.bist_done after W1C", 32'h1);
@@ -284,6 +294,7 @@
       report_error($sformatf("rm row %0d holds 0x%h after the BIST", traffic_conns[i * 3], row));
     end
   end
+  expect_resumed_watermarks("bist", free_low, high);
   for (int c = 0; c < 1024; c++) begin
     model.set_connection(c, 0, 0, 0, 0);
     model.ccr_of[c] = 0;
@@ -364,24 +375,38 @@
 task automatic reset_phases();
   int resets;
   int dropped;
+  int grants;
   foreach (traffic_conns[k]) begin
     setup_connection(traffic_conns[k], model.port_of[traffic_conns[k]], 100 + 37 * k, 900 + k, (k + 3) % 8);
     set_rm_row(traffic_conns[k], 16'(16'h4000 + 613 * k), 16'(16'h5A00 + 97 * k));
   end
   traffic_gap_ns = 0;
   traffic_on = 1;
+  grants = 0;
   for (int phase = 0; phase < 6; phase++) begin
     #8000;
     @(posedge core_clk);
     #(phase * core_period_ns / 6.0);
+    if (grants_seen == grants) begin
+      report_error($sformatf("no grant before the pin reset at phase %0d, so the watermarks were still at reset", phase));
+    end
     resets = grant_reset_count;
     pin_reset(330.0 + 7.0 * phase);
+    grants = grants_seen;
+
+    // the first frame after rst_n reads a watermark at its reset value
+    if (phase % 2 == 0) begin
+      reg_expect(FREE_LOW, 4096, $sformatf("FREE_LOW in the first frame after a pin reset at phase %0d", phase));
+    end else begin
+      reg_expect(OUTSTANDING_HIGH, 0, $sformatf("OUTSTANDING_HIGH in the first frame after a pin reset at phase %0d", phase));
+    end
     wait_engine_running(resets);
     for (int i = 0; i < 2; i++) begin
       expect_conn_row(traffic_conns[(2 * phase + i) % traffic_conns.size()], $sformatf("pin reset at phase %0d", phase), 1);
     end
     expect_rm_row(traffic_conns[(5 * phase + 1) % traffic_conns.size()], $sformatf("pin reset at phase %0d", phase));
   end
+  $display("reset_pin: FREE_LOW and OUTSTANDING_HIGH at 4,096 and 0 in the first frame after each of 6 pin resets");
 
   // the marker of the last grant reset is held back when rst_n falls, and must be dropped
   marker_delay_ns = 4000.0;
@@ -415,6 +440,8 @@
 
 task automatic soft_reset_phase(bit [31:0] hold_value, string name);
   bit [31:0] value;
+  bit [31:0] free_low;
+  bit [31:0] high;
   int resets;
   resets = grant_reset_count;
   hold_engine(hold_value);
@@ -424,8 +451,9 @@
   if (hold_value[1] && dep_frame !== 1'b0) begin
     report_error("departure bus busy while the interface is held");
   end
+  read_paused_watermarks({"while ", name, " is set"}, free_low, high);
 
-  // an access in the first frame after the hold ends
+  // accesses in the first frames after the hold ends, while the engine sweeps
   reg_write(CONTROL, 0);
   hold_in_force = 0;
   fork
@@ -434,14 +462,22 @@
       interface_held = 0;
     end
   join_none
+  reg_expect(hold_value[1] ? OUTSTANDING_HIGH : FREE_LOW, hold_value[1] ? high : free_low,
+             {name, ", watermark in the first frame after the hold ended"});
   reg_read(STATUS, value);
   if (value[0] || value[3:1] == 0) begin
-    report_error($sformatf("%s: STATUS 0x%h in the first frame after the hold ended", name, value));
+    report_error($sformatf("%s: STATUS 0x%h right after the hold ended", name, value));
   end
   reg_expect(CONTROL, 0, {name, ", CONTROL after release"});
+  reg_expect(hold_value[1] ? FREE_LOW : OUTSTANDING_HIGH, hold_value[1] ? free_low : high,
+             {name, ", watermark in the sweep after the hold"});
+  if (grant_reset_count != resets) begin
+    report_error({name, ": the sweep ended before its watermark reads"});
+  end
   wait_engine_running(resets);
   wait_grants(64, 50000.0);
   clear_counters();
+  expect_resumed_watermarks({"reset_soft: ", name}, free_low, high);
   traffic_on = 1;
 endtask
 
@@ -656,6 +692,7 @@
   model.drained();
   check_counters("after start-up");
   test_mode_reset();
+  watch_same_cycle();
 endtask
 
 // In test mode rst_n reaches every reset directly. The arrival FIFO has taken 141 descriptors since its last reset, so
@@ -685,6 +722,276 @@
   check_grants_unique("after a reset in test mode");
 endtask
 
+task automatic wait_until(real when, string what);
+  if (when < $realtime) begin
+    fail_now($sformatf("%s due at %0.1f ns, already past", what, when));
+  end
+  #(when - $realtime);
+endtask
+
+// A read request leaves with the 8th rising spi_sclk edge of its frame and a write with the 48th.
+task automatic read_at(real instant, bit [6:0] address, output bit [31:0] value);
+  wait_until(instant - 375.0, $sformatf("read of 0x%h", address));
+  reg_read(address, value);
+endtask
+
+task automatic write_at(real instant, bit [6:0] address);
+  wait_until(instant - 2375.0, $sformatf("write of 0x%h", address));
+  reg_write(address, $urandom);
+  if (spi_last_edge_time < instant - 0.001 || spi_last_edge_time > instant + 0.001) begin
+    report_error($sformatf("write of 0x%h took effect at %0.3f ns, aimed at %0.3f ns", address, spi_last_edge_time,
+                           instant));
+  end
+endtask
+
+// core_clk period as generated, to the picosecond
+function automatic longint core_ps();
+  return 2 * longint'(core_period_ns * 500.0);
+endfunction
+
+// shortest common period of core_clk and arr_clk
+function automatic real joint_period();
+  longint a;
+  longint b;
+  longint t;
+  a = core_ps();
+  b = 10000;
+  while (b != 0) begin
+    t = a % b;
+    a = b;
+    b = t;
+  end
+  return core_ps() / a * 10000 / 1000.0;
+endfunction
+
+// middle of a core cycle counted from a rising edge
+function automatic real mid_cycle(real start, int cycle);
+  return start + (cycle + 0.5) * core_ps() / 1000.0;
+endfunction
+
+function automatic int cycle_before(real time_ns);
+  return int'($floor(time_ns * 1000.0 / core_ps() - 0.5));
+endfunction
+
+function automatic bit [6:0] watch_register(int event_index, bit mark);
+  if (event_index % 2 == 0) begin
+    return mark ? OUTSTANDING_HIGH : OUTSTANDING;
+  end
+  return mark ? FREE_LOW : FREE_COUNT;
+endfunction
+
+// Mode 0 reads the count at an event. Mode 1 reads the mark at the grants (events 0 and 1) and restarts it at the
+// drops (events 2 and 3), and mode 2 restarts the mark at the grants.
+task automatic watch_frame(int mode, int event_index, real instant, output bit [31:0] value);
+  value = 0;
+  if (mode == 0) begin
+    read_at(instant, watch_register(event_index, 0), value);
+  end else if (mode == 1 && event_index < 2) begin
+    read_at(instant, watch_register(event_index, 1), value);
+  end else if ((mode == 1 && event_index >= 2) || (mode == 2 && event_index < 2)) begin
+    write_at(instant, watch_register(event_index, 1));
+  end
+endtask
+
+// One trial from a pin reset. Event 0 is the first grant after the sweep (POOL_SIZE 1), event 1 the grant that
+// follows a queued arrival, and events 2 and 3 are arrivals dropped at limit 0 with POOL_SIZE 0. A negative cycle
+// skips the event's frame. The arrivals and the POOL_SIZE writes leave room for the frames of the events before them.
+task automatic watch_trial(real start, int mode, int cycle[4], output bit [31:0] value[4], output bit [31:0] after[2],
+                           output real times[5]);
+  tx_item items[3];
+  real schedule[3];
+  bit [6:0] mark;
+  bit [31:0] first;
+  int grants;
+  schedule = '{14500.0, 24700.0, 27900.0};
+  wait_until(start, "pin reset of a same-cycle trial");
+  grants = grant_times.size();
+  pin_reset(400.0);
+  #5;
+  fork
+    for (int i = 0; i < ((mode == 2) ? 1 : 3); i++) begin
+      wait_until(start + schedule[i], "arrival of a same-cycle trial");
+      if (awaiting_marker || grant_pool.size() == 0) begin
+        fail_now("same-cycle trial: the engine is not running with a grant at its first arrival");
+      end
+      send_arrival((i == 0) ? 778 : 777, KIND_DATA, 0, 0, 0, items[i], 0);
+    end
+    begin
+      mark = (mode == 1) ? OUTSTANDING_HIGH : FREE_LOW;
+      reg_read(mark, first);
+      if (first != ((mark == FREE_LOW) ? 4096 : 0)) begin
+        report_error($sformatf("same-cycle trial: register 0x%h reads %0d in the first frame after rst_n", mark, first));
+      end
+      set_pool_size(1);
+      for (int e = 0; e < 2; e++) begin
+        if (cycle[e] >= 0) begin
+          watch_frame(mode, e, mid_cycle(start, cycle[e]), value[e]);
+        end
+      end
+      if (mode == 2) begin
+        reg_read(OUTSTANDING_HIGH, after[0]);
+        reg_read(FREE_LOW, after[1]);
+      end else begin
+        wait_until(start + 17200.0, "POOL_SIZE writes of a same-cycle trial");
+        set_pool_size(2);
+        set_pool_size(0);
+        for (int e = 2; e < 4; e++) begin
+          if (cycle[e] >= 0) begin
+            watch_frame(mode, e, mid_cycle(start, cycle[e]), value[e]);
+          end
+        end
+        if (mode == 1) begin
+          reg_read(OUTSTANDING_HIGH, after[0]);
+          reg_read(FREE_LOW, after[1]);
+        end
+      end
+    end
+  join
+  for (int i = 0; i < ((mode == 2) ? 1 : 3); i++) begin
+    wait (items[i].done);
+    times[2 + i] = items[i].finished - start;
+  end
+  times[0] = (grant_times.size() > grants) ? grant_times[grants] - start : -1.0;
+  times[1] = (grant_times.size() > grants + 1) ? grant_times[grants + 1] - start : -1.0;
+endtask
+
+// Each count changes once near its event. A search over repeated trials finds the first cycle at which a read of the
+// count sees the change. The count, the mark and a restart across a rise or fall are then tried in the cycle before
+// it, which is the cycle of the change itself, in that cycle and in the one after.
+task automatic watch_same_cycle();
+  bit [31:0] old_count[4];
+  bit [31:0] new_count[4];
+  bit [31:0] value[4];
+  bit [31:0] after[2];
+  bit [31:0] counts[3][4];
+  bit [31:0] marks[3][4];
+  bit [31:0] restarts[3][2];
+  real times[5];
+  int low[4];
+  int high[4];
+  int probe[4];
+  real spacing;
+  real origin;
+  int trial;
+  old_count = '{0, 4095, 2, 4094};
+  new_count = '{1, 4094, 1, 4095};
+
+  // 777 drops every cell, and 778 queues on a port that is never ready
+  mem_write(TABLE_CONN, 778, conn_row(0, 4095, 0, 0));
+  model.set_connection(778, -1, 4095, 0, 0);
+
+  // Trials start a whole common period of the two clocks apart, at a rising core_clk edge, so that every trial repeats
+  // the same core cycles and only the SPI frames move.
+  spacing = joint_period() * $ceil(36000.0 / joint_period());
+  if (spacing > 100000.0) begin
+    fail_now($sformatf("core_clk and arr_clk share no period below 100 us at %0.3f ns", core_period_ns));
+  end
+  @(posedge core_clk);
+  origin = $realtime + spacing;
+  trial = 0;
+
+  // A count changes after its arrival and before its grant shows on the bus. The 63 cycles before a grant and after a
+  // drop are generous, and a change outside them fails below.
+  watch_trial(origin, -1, '{-1, -1, -1, -1}, value, after, times);
+  if (times[0] < 0 || times[1] < 0) begin
+    fail_now("same-cycle trial: fewer than two grants after the pin reset");
+  end
+  high[0] = cycle_before(times[0]);
+  low[0] = high[0] - 63;
+  low[1] = cycle_before(times[2]);
+  high[1] = cycle_before(times[1]);
+  for (int e = 2; e < 4; e++) begin
+    low[e] = cycle_before(times[e + 1]);
+    high[e] = low[e] + 63;
+  end
+
+  // bisection on reads of the counts
+  for (int round = 0; round < 6; round++) begin
+    for (int e = 0; e < 4; e++) begin
+      probe[e] = (high[e] - low[e] > 1) ? (low[e] + high[e]) / 2 : -1;
+    end
+    trial++;
+    watch_trial(origin + trial * spacing, 0, probe, value, after, times);
+    for (int e = 0; e < 4; e++) begin
+      if (probe[e] >= 0) begin
+        if (value[e] == old_count[e]) begin
+          low[e] = probe[e];
+        end else if (value[e] == new_count[e]) begin
+          high[e] = probe[e];
+        end else begin
+          report_error($sformatf("same-cycle search, event %0d: register 0x%h reads %0d at cycle %0d, expected %0d or %0d",
+                                 e, watch_register(e, 0), value[e], probe[e], old_count[e], new_count[e]));
+        end
+      end
+    end
+  end
+  for (int e = 0; e < 4; e++) begin
+    if (high[e] - low[e] != 1) begin
+      fail_now($sformatf("same-cycle search, event %0d: no single change between cycles %0d and %0d", e, low[e],
+                         high[e]));
+    end
+  end
+
+  // around the change, in all three modes
+  for (int step = 0; step < 3; step++) begin
+    for (int e = 0; e < 4; e++) begin
+      probe[e] = high[e] - 1 + step;
+    end
+    for (int mode = 0; mode < 3; mode++) begin
+      trial++;
+      watch_trial(origin + trial * spacing, mode, probe, value, after, times);
+      for (int e = 0; e < 4; e++) begin
+        if (mode == 0) begin
+          counts[step][e] = value[e];
+        end else if (mode == 1) begin
+          marks[step][e] = (e < 2) ? value[e] : after[e - 2];
+        end
+      end
+      if (mode == 2) begin
+        restarts[step] = after;
+      end
+    end
+  end
+
+  // the counts step once, where the search found it
+  for (int step = 0; step < 3; step++) begin
+    for (int e = 0; e < 4; e++) begin
+      if (counts[step][e] != ((step < 1) ? old_count[e] : new_count[e])) begin
+        report_error($sformatf("same-cycle event %0d: register 0x%h reads %0d at cycle %0d, the search found the change at %0d",
+                               e, watch_register(e, 0), counts[step][e], high[e] - 1 + step, high[e]));
+      end
+    end
+  end
+
+  // a read of a mark shows the count of the cycle before, and a restart takes the count of its own cycle
+  for (int step = 0; step < 3; step++) begin
+    for (int e = 0; e < 4; e++) begin
+      bit [31:0] expected;
+      string access;
+      if (e < 2) begin
+        expected = (step == 0) ? old_count[e] : counts[step - 1][e];
+        access = "read";
+      end else begin
+        expected = counts[step][e];
+        access = "restarted";
+      end
+      if (marks[step][e] != expected) begin
+        report_error($sformatf("same-cycle event %0d: register 0x%h %s at cycle %0d gives %0d, expected %0d", e,
+                               watch_register(e, 1), access, high[e] - 1 + step, marks[step][e], expected));
+      end
+    end
+
+    // a restart in the cycle of a rise or a fall still records it
+    if (restarts[step][0] != new_count[0] || restarts[step][1] != new_count[1]) begin
+      report_error($sformatf("restarts at cycles %0d and %0d: OUTSTANDING_HIGH %0d, FREE_LOW %0d, expected %0d and %0d",
+                             high[0] - 1 + step, high[1] - 1 + step, restarts[step][0], restarts[step][1],
+                             new_count[0], new_count[1]));
+    end
+  end
+  $display("startup: %0d same-cycle trials, counts change at cycles %0d %0d %0d %0d after rst_n fell", trial + 1,
+           high[0], high[1], high[2], high[3]);
+endtask
+
 task automatic run_drops();
   bit [31:0] value;
   int main_conn;
@@ -1375,6 +1682,90 @@
   reg_expect(address, old, {name, " after a write"});
 endtask
 
+// buffers on the queues as the model knows them
+function automatic int queued_cells();
+  int n;
+  n = 0;
+  for (int c = 0; c < 1024; c++) begin
+    n += model.connection_depth(c);
+  end
+  return n;
+endfunction
+
+// restart both watermarks in a quiet window, where the bench knows both counts
+task automatic restart_watermarks(string when);
+  int outstanding;
+  int free;
+  wait_quiet(1500.0);
+  outstanding = model.held + model.lost_outstanding;
+  free = 4096 - outstanding - queued_cells();
+  reg_expect(OUTSTANDING, outstanding, {when, ", OUTSTANDING"});
+  reg_expect(FREE_COUNT, free, {when, ", FREE_COUNT"});
+  reg_write(FREE_LOW, 32'hFFFF_FFFF);
+  reg_write(OUTSTANDING_HIGH, 32'h0);
+  trace_restart(free, outstanding);
+  reg_expect(FREE_LOW, free, {when, ", FREE_LOW after a restart"});
+  reg_expect(OUTSTANDING_HIGH, outstanding, {when, ", OUTSTANDING_HIGH after a restart"});
+endtask
+
+// The bus shows every change of FREE_COUNT in order when no cell is dropped, so FREE_LOW is known to within the
+// dip of one that a slot may show when it counts its grant ahead of its departure. Grants lead the bus and returns
+// trail the arrivals sent, so the bench's OUTSTANDING is a lower bound, and POOL_SIZE an upper one.
+task automatic expect_traced_watermarks(string when);
+  bit [31:0] free_low;
+  bit [31:0] high;
+  int ceiling;
+  wait_quiet(1500.0);
+  if (grant_reset_count != trace_resets || model.drops_total + model.lost_count != trace_drops ||
+      model.pool_size != trace_pool_size) begin
+    fail_now({when, ": a reset, a drop or a new POOL_SIZE in the traced window leaves the watermarks unknown"});
+  end
+  ceiling = (trace_pool_size > trace_outstanding_high) ? trace_pool_size : trace_outstanding_high;
+  reg_read(FREE_LOW, free_low);
+  reg_read(OUTSTANDING_HIGH, high);
+  if (free_low < trace_free_dip || free_low > trace_free_low) begin
+    report_error($sformatf("%s: FREE_LOW %0d, the departure bus gives %0d to %0d", when, free_low, trace_free_dip,
+                           trace_free_low));
+  end
+  if (high < trace_outstanding_high || high > ceiling) begin
+    report_error($sformatf("%s: OUTSTANDING_HIGH %0d, the buses give %0d to %0d", when, high, trace_outstanding_high,
+                           ceiling));
+  end
+  $display("%s: FREE_LOW %0d (bus %0d to %0d), OUTSTANDING_HIGH %0d (bus %0d to %0d)", when, free_low, trace_free_dip,
+           trace_free_low, high, trace_outstanding_high, ceiling);
+endtask
+
+// watermarks while the engine is paused: both counts read zero, and neither mark may follow them
+task automatic read_paused_watermarks(string when, output bit [31:0] free_low, output bit [31:0] high);
+  if (model.drops_total + model.lost_count != trace_drops) begin
+    fail_now({when, ": cells were dropped since the watermarks restarted, so the bus gives no bound"});
+  end
+  reg_read(FREE_LOW, free_low);
+  reg_read(OUTSTANDING_HIGH, high);
+  if (free_low == 0 || free_low > trace_free_low) begin
+    report_error($sformatf("FREE_LOW %0d %s, the departure bus showed FREE_COUNT down to %0d", free_low, when,
+                           trace_free_low));
+  end
+  if (high == 0 || high < trace_outstanding_high || high > trace_pool_size) begin
+    report_error($sformatf("OUTSTANDING_HIGH %0d %s, the buses give %0d to %0d", high, when, trace_outstanding_high,
+                           trace_pool_size));
+  end
+endtask
+
+// after a pause the watch goes on from 4,096 free and none outstanding, here through grants alone
+task automatic expect_resumed_watermarks(string when, bit [31:0] free_low, bit [31:0] high);
+  int outstanding;
+  int free;
+  wait_quiet(1500.0);
+  outstanding = model.held + model.lost_outstanding;
+  free = 4096 - outstanding;
+  reg_expect(FREE_LOW, (free_low < free) ? free_low : free, {when, ", FREE_LOW once the engine ran again"});
+  reg_expect(OUTSTANDING_HIGH, (high > outstanding) ? high : outstanding,
+             {when, ", OUTSTANDING_HIGH once the engine ran again"});
+  $display("%s: FREE_LOW %0d and OUTSTANDING_HIGH %0d kept through the pause, then %0d grants", when, free_low, high,
+           outstanding);
+endtask
+
 task automatic run_regmap();
   bit [31:0] value;
   bit [63:0] row;
@@ -1382,7 +1773,19 @@
   bit [63:0] before_ignored;
   bit [6:0] unlisted[$];
   int counted;
-  power_up();
+  fork
+    power_up();
+    begin
+      // reset values, read in the sweep that follows rst_n, before the watch starts
+      wait (monitor_on && rst_n === 1'b1);
+      #5;
+      expect_reset_value(FREE_LOW, 4096, "FREE_LOW");
+      expect_reset_value(OUTSTANDING_HIGH, 0, "OUTSTANDING_HIGH");
+      if (grant_reset_count != 0) begin
+        report_error("the first sweep ended before the watermark reset values were read");
+      end
+    end
+  join
   wait_grants(64, 20000.0);
   #(40.0 * slot_ns);
 
@@ -1415,13 +1818,15 @@
   expect_reset_value(CNT_GRANTS, 64, "CNT_GRANTS");
   expect_reset_value(OUTSTANDING, 64, "OUTSTANDING");
   expect_reset_value(FREE_COUNT, 4032, "FREE_COUNT");
+  reg_expect(FREE_LOW, 4032, "FREE_LOW after the first 64 grants");
+  reg_expect(OUTSTANDING_HIGH, 64, "OUTSTANDING_HIGH after the first 64 grants");
   expect_reset_value(EPOCH, 1, "EPOCH");
   for (int p = 0; p < 8; p++) begin
     for (int offset = 0; offset < 8; offset++) begin
       expect_reset_value(port_reg(p, offset), 0, $sformatf("port %0d register %0d", p, offset));
     end
   end
-  unlisted = '{7'h0F, 7'h16, 7'h17, 7'h20, 7'h2B, 7'h3F};
+  unlisted = '{7'h0F, 7'h20, 7'h2B, 7'h3F};
   foreach (unlisted[i]) begin
     reg_write(unlisted[i], 32'hFFFF_FFFF);
     reg_expect(unlisted[i], 0, "unlisted address");
@@ -1603,4 +2008,75 @@
   reg_expect(CNT_DISCARDS, 0, "CNT_DISCARDS after a write");
   check_read_only(OUTSTANDING, "OUTSTANDING");
   check_read_only(FREE_COUNT, "FREE_COUNT");
+  watermark_registers();
+endtask
+
+// FREE_LOW and OUTSTANDING_HIGH: restarts at the count, reads that change nothing, and restarts while paused
+task automatic watermark_registers();
+  bit [31:0] patterns[3];
+  int outstanding;
+  int free;
+  int resets;
+  set_port_ready(8'hFF);
+  wait_quiet(3000.0);
+  model.drained();
+  outstanding = model.held + model.lost_outstanding;
+  free = 4096 - outstanding;
+  reg_expect(OUTSTANDING, outstanding, "OUTSTANDING before the watermark restarts");
+  reg_expect(FREE_COUNT, free, "FREE_COUNT before the watermark restarts");
+
+  // any value restarts a mark at its count, and only bits 12:0 read back
+  patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5};
+  foreach (patterns[i]) begin
+    reg_write(FREE_LOW, patterns[i]);
+    reg_expect(FREE_LOW, free, $sformatf("FREE_LOW after writing 0x%h", patterns[i]));
+    reg_write(OUTSTANDING_HIGH, patterns[i]);
+    reg_expect(OUTSTANDING_HIGH, outstanding, $sformatf("OUTSTANDING_HIGH after writing 0x%h", patterns[i]));
+  end
+
+  // five more grants, then three cells dropped with no grant to follow
+  set_pool_size(outstanding + 5);
+  wait_grants(model.held + 5, 20000.0);
+  set_pool_size(0);
+  send_data(202, 3);
+  wait_quiet(3000.0);
+  model.settle_connection(202);
+  reg_expect(OUTSTANDING, outstanding + 2, "OUTSTANDING after five grants and three drops");
+  reg_expect(FREE_COUNT, free - 2, "FREE_COUNT after five grants and three drops");
+  for (int i = 0; i < 2; i++) begin
+    reg_expect(OUTSTANDING_HIGH, outstanding + 5, "OUTSTANDING_HIGH after five grants and three drops");
+    reg_expect(FREE_LOW, free - 5, "FREE_LOW after five grants and three drops");
+  end
+
+  // a restart leaves the other mark alone
+  reg_write(OUTSTANDING_HIGH, 32'h1);
+  reg_expect(OUTSTANDING_HIGH, outstanding + 2, "OUTSTANDING_HIGH restarted after the drops");
+  reg_expect(FREE_LOW, free - 5, "FREE_LOW after a restart of OUTSTANDING_HIGH");
+  reg_write(FREE_LOW, 32'h1);
+  reg_expect(FREE_LOW, free - 2, "FREE_LOW restarted after the drops");
+  reg_expect(OUTSTANDING_HIGH, outstanding + 2, "OUTSTANDING_HIGH after a restart of FREE_LOW");
+  set_pool_size(64);
+
+  // a restart while held or sweeping starts from 4,096 and 0, and the watch resumes with the engine
+  resets = grant_reset_count;
+  hold_engine(32'h1);
+  reg_expect(FREE_LOW, free - 2, "FREE_LOW while held");
+  reg_write(FREE_LOW, 32'h0);
+  reg_expect(FREE_LOW, 4096, "FREE_LOW restarted while held");
+  reg_expect(OUTSTANDING_HIGH, outstanding + 2, "OUTSTANDING_HIGH while held, after a restart of FREE_LOW");
+  reg_write(CONTROL, 0);
+  hold_in_force = 0;
+  reg_write(OUTSTANDING_HIGH, 32'hFFFF_FFFF);
+  reg_expect(OUTSTANDING_HIGH, 0, "OUTSTANDING_HIGH restarted in the sweep");
+  reg_expect(FREE_LOW, 4096, "FREE_LOW in the sweep");
+  if (grant_reset_count != resets) begin
+    report_error("the sweep ended before its watermark restart");
+  end
+  wait_engine_running(resets);
+  wait_grants(64, 20000.0);
+  wait_quiet(1500.0);
+  reg_expect(FREE_LOW, 4032, "FREE_LOW after the sweep and 64 grants");
+  reg_expect(OUTSTANDING_HIGH, 64, "OUTSTANDING_HIGH after the sweep and 64 grants");
+  $display("regmap: watermarks restart at %0d and %0d, keep %0d and %0d through reads, 4,096 and 0 while paused",
+           free, outstanding, free - 5, outstanding + 5);
 endtask
