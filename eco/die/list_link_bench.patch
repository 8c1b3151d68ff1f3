diff -ruN a/tb/nelson_qm_tb.sv b/tb/nelson_qm_tb.sv
--- a/tb/nelson_qm_tb.sv	2026-12-22 23:37:35.682801111 +0000
+++ b/tb/nelson_qm_tb.sv	2026-12-22 23:37:40.226787827 +0000
@@ -160,6 +160,10 @@
   int departure_ports[$];
   bit rotation_check = 0;
   int last_port = -1;
+  bit list_watch = 0;
+  int list_conns[$];
+  int list_buffers[$];
+  int list_ports[$];
   real pace_ns[8];
   real pace_best[8];
   int pace_count[8];
@@ -395,6 +399,11 @@
     departure_times.push_back(now);
     departure_ports.push_back(p);
     last_departure_time = now;
+    if (list_watch) begin
+      list_conns.push_back(int'(w[2][9:0]));
+      list_buffers.push_back(int'(w[0][11:0]));
+      list_ports.push_back(p);
+    end
     if (port_ready_low_since[p] >= 0 && now > port_ready_low_since[p] + 600.0) begin
       report_error($sformatf("buffer %0d left on port %0d, whose port_ready fell at %0.1f ns", w[0][11:0], p,
                              port_ready_low_since[p]));
diff -ruN a/tb/nelson_qm_tests.svh b/tb/nelson_qm_tests.svh
--- a/tb/nelson_qm_tests.svh	2026-12-22 23:37:35.682961632 +0000
+++ b/tb/nelson_qm_tests.svh	2026-12-22 23:37:40.228151935 +0000
@@ -1665,6 +1665,7 @@
   int start;
   int trials;
   power_up();
+  list_links();
   set_clock_registers();
   hold_engine(1);
   first_conn = 512;
@@ -2570,3 +2571,263 @@
   $display("regmap: watermarks restart at %0d and %0d, keep %0d and %0d through reads, 4,096 and 0 while paused",
            free, outstanding, free - 5, outstanding + 5);
 endtask
+
+// list links
+// departures of a round as the port's list gives them when every cell is queued before the ports open
+function automatic string list_order(int sent[$], int port);
+  int pending[int];
+  int active[$];
+  int order[$];
+  foreach (sent[i]) begin
+    if (model.port_of[sent[i]] == port) begin
+      if (!pending.exists(sent[i])) begin
+        pending[sent[i]] = 0;
+        active.push_back(sent[i]);
+      end
+      pending[sent[i]]++;
+    end
+  end
+  while (active.size() > 0) begin
+    int c;
+    c = active.pop_front();
+    order.push_back(c);
+    pending[c]--;
+    if (pending[c] > 0) begin
+      active.push_back(c);
+    end
+  end
+  return list_text(order);
+endfunction
+
+function automatic string list_text(int values[$]);
+  string text;
+  if (values.size() == 0) begin
+    return "none";
+  end
+  text = $sformatf("%0d", values[0]);
+  for (int i = 1; i < values.size(); i++) begin
+    text = {text, $sformatf(" %0d", values[i])};
+  end
+  return text;
+endfunction
+
+function automatic string list_port_text(int port);
+  int conns[$];
+  foreach (list_ports[i]) begin
+    if (list_ports[i] == port) begin
+      conns.push_back(list_conns[i]);
+    end
+  end
+  return list_text(conns);
+endfunction
+
+// what breaks the rules in departure i of the round, or an empty string
+function automatic string list_fault(int i, int sent[$], int buffers[$]);
+  int c;
+  int k;
+  int n;
+  int expected;
+  c = list_conns[i];
+  k = 0;
+  for (int j = 0; j < i; j++) begin
+    if (list_conns[j] == c) begin
+      k++;
+    end
+  end
+  n = 0;
+  expected = -1;
+  foreach (sent[j]) begin
+    if (sent[j] == c) begin
+      if (n == k) begin
+        expected = buffers[j];
+      end
+      n++;
+    end
+  end
+  if (n == 0) begin
+    return $sformatf("buffer %0d left on port %0d for connection %0d, which was sent no cell", list_buffers[i],
+                     list_ports[i], c);
+  end
+  if (list_ports[i] != model.port_of[c]) begin
+    return $sformatf("buffer %0d of connection %0d left on port %0d, the connection is on port %0d", list_buffers[i], c,
+                     list_ports[i], model.port_of[c]);
+  end
+  if (expected < 0) begin
+    return $sformatf("connection %0d sent buffer %0d after all %0d of its cells", c, list_buffers[i], n);
+  end
+  if (list_buffers[i] != expected) begin
+    return $sformatf("connection %0d sent buffer %0d as its cell %0d, which arrived in buffer %0d", c, list_buffers[i],
+                     k + 1, expected);
+  end
+  return "";
+endfunction
+
+// a departure so far that breaks the rules
+function automatic bit list_broken(int sent[$], int buffers[$]);
+  foreach (list_conns[i]) begin
+    if (list_fault(i, sent, buffers) != "") begin
+      return 1;
+    end
+  end
+  return 0;
+endfunction
+
+// One round sends the cells one a slot or slower with every port off, then opens the ports. The ports close again at
+// the first departure that breaks the rules, because a broken list can send cells without end. The port orders of a
+// round cut short are then only printed.
+task automatic list_round(string name, int conns[$]);
+  tx_item item;
+  int sent[$];
+  int buffers[$];
+  int wrong;
+  string first;
+  string summary;
+  real limit;
+  set_port_ready(8'h00);
+  foreach (conns[i]) begin
+    send_arrival(conns[i], KIND_DATA, 0, 0, 0, item);
+    sent.push_back(conns[i]);
+    buffers.push_back(item.buffer);
+    #(slot_ns);
+  end
+  wait_quiet(20.0 * slot_ns);
+
+  list_conns.delete();
+  list_buffers.delete();
+  list_ports.delete();
+  list_watch = 1;
+  set_port_ready(8'hFF);
+  limit = $realtime + (sent.size() + 40) * slot_ns;
+  while (list_conns.size() < sent.size() && $realtime < limit && !list_broken(sent, buffers)) begin
+    #20;
+  end
+  set_port_ready(8'h00);
+  #(20.0 * slot_ns);
+  list_watch = 0;
+
+  // each departure, each port's order, and cells left behind
+  wrong = 0;
+  foreach (list_conns[i]) begin
+    string fault;
+    fault = list_fault(i, sent, buffers);
+    if (fault != "") begin
+      if (wrong == 0) begin
+        first = fault;
+      end
+      wrong++;
+    end
+  end
+  if (wrong > 0) begin
+    report_error($sformatf("%s: %s (%0d of %0d departures wrong)", name, first, wrong, list_conns.size()));
+  end
+  summary = "";
+  for (int p = 0; p < 8; p++) begin
+    string seen;
+    string expected;
+    seen = list_port_text(p);
+    expected = list_order(sent, p);
+    if (wrong == 0 && seen != expected) begin
+      report_error($sformatf("%s: port %0d sent connections %s, expected %s", name, p, seen, expected));
+    end
+    if (seen != "none") begin
+      summary = {summary, $sformatf(", port %0d sent %s", p, seen)};
+    end
+  end
+  if (wrong == 0 && list_conns.size() < sent.size()) begin
+    report_error($sformatf("%s: %0d of %0d cells never left", name, sent.size() - list_conns.size(), sent.size()));
+  end
+  $display("list_links %s%s", name, summary);
+endtask
+
+// After a reset every tail register holds connection 0, which is live on port 4 when port 0 gets its first cell.
+task automatic list_after_reset(string name);
+  int conns[$];
+  hold_engine(1);
+  setup_connection(0, 4, 4095);
+  setup_connection(50, 4, 4095);
+  setup_connection(896, 0, 4095);
+  release_engine();
+  for (int i = 0; i < 2; i++) begin
+    conns.push_back(0);
+    conns.push_back(50);
+    conns.push_back(896);
+  end
+  list_round(name, conns);
+endtask
+
+// Cells on x and y leave port b's tail register at y through the hold. After the hold y heads port c and x comes
+// first on port b, so x must not be linked behind y.
+task automatic list_moved(string name, bit [31:0] hold_value, bit bist, int x, int y, int z, int a, int b, int c);
+  tx_item item;
+  int conns[$];
+  int resets;
+  hold_engine(1);
+  setup_connection(x, a, 4095);
+  setup_connection(y, b, 4095);
+  setup_connection(z, c, 4095);
+  release_engine();
+  set_port_ready(8'h00);
+  for (int i = 0; i < 3; i++) begin
+    send_arrival(x, KIND_DATA, 0, 0, 0, item);
+    #(slot_ns);
+    send_arrival(y, KIND_DATA, 0, 0, 0, item);
+    #(slot_ns);
+  end
+  wait_quiet(20.0 * slot_ns);
+
+  // A BIST start holds the engine through its march, which clears every conn row. The rows are then written again
+  // under an engine hold.
+  if (bist) begin
+    resets = grant_reset_count;
+    reg_write(BIST_CONTROL, 32'h1);
+    open_reset_window(300.0);
+    wait_engine_running(resets);
+    for (int k = 0; k < 1024; k++) begin
+      model.set_connection(k, 0, 0, 0, 0);
+      model.ccr_of[k] = 0;
+      model.mcr_of[k] = 0;
+      model.rm_known[k] = 1;
+    end
+    hold_engine(1);
+    setup_connection(z, c, 4095);
+  end else begin
+    hold_engine(hold_value);
+  end
+  setup_connection(x, b, 4095);
+  setup_connection(y, c, 4095);
+  release_engine();
+
+  conns = {y, z, x, y, x, z, y, x};
+  list_round(name, conns);
+endtask
+
+// The rounds run first in the same_slot run, right after the power-up reset, since sign-off takes at most twelve runs.
+task automatic list_links();
+  int resets;
+  list_after_reset("power-up");
+  list_moved("engine hold", 32'h1, 0, 3, 130, 261, 1, 2, 5);
+  list_moved("interface hold", 32'h2, 0, 700, 17, 1023, 6, 7, 3);
+  list_moved("BIST", 32'h0, 1, 401, 802, 99, 0, 5, 6);
+
+  // The traffic before the pin reset keeps to port 4. A stale tail register then names no connection in another
+  // port's list, so a chip that links from it stays clean until the reset.
+  hold_engine(1);
+  setup_connection(0, 4, 4095);
+  setup_connection(50, 4, 4095);
+  release_engine();
+  traffic_conns.delete();
+  traffic_conns.push_back(0);
+  traffic_conns.push_back(50);
+  set_port_ready(8'hFF);
+  traffic_on = 1;
+  #20000;
+  #($urandom_range(0, 20));
+  resets = grant_reset_count;
+  pin_reset(330.0);
+  traffic_on = 0;
+  wait_engine_running(resets);
+  wait_grants(64, 50000.0);
+  clear_counters();
+  list_after_reset("pin reset");
+  check_counters("after the list rounds");
+endtask
