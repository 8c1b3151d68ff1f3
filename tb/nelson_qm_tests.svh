task automatic run_workload();
  real from;
  real to;
  real arrival_rate;
  real departure_rate;
  real rate;
  int start;
  power_up();
  standard_setup(3, 4095);
  clear_counters();

  // backlog every port before opening them
  traffic_on = 1;
  wait (arrivals_accepted >= 240);
  set_port_ready(8'hFF);
  start = departures_seen;
  wait_departures(start + 200, 100000.0, "workload start");

  rotation_check = 1;
  last_port = -1;
  from = $realtime;
  #(2000.0 * slot_ns);
  to = $realtime;
  rotation_check = 0;
  arrival_rate = rate_of(arrival_times, from, to);
  departure_rate = rate_of(departure_times, from, to);
  rate = (arrival_rate < departure_rate) ? arrival_rate : departure_rate;
  $display("workload: arrivals %0.3f Mcells/s, departures %0.3f Mcells/s over %0.1f us", arrival_rate, departure_rate,
           (to - from) / 1000.0);
  $display("FIGURE mcells_per_s %0.3f", rate);
  if (rate < 11.7) begin
    report_error($sformatf("throughput %0.3f Mcells/s is below 11.7", rate));
  end

  drain();
  check_counters("after the workload");
endtask

task automatic run_paced();
  real from;
  real to;
  real total;
  real first[8];
  real last[8];
  int count[8];
  int start;
  power_up();
  hold_engine(1);
  traffic_conns.delete();
  for (int k = 0; k < 2; k++) begin
    for (int p = 0; p < 8; p++) begin
      setup_connection(conn_id(p, k), p, 4095);
      traffic_conns.push_back(conn_id(p, k));
    end
  end
  for (int p = 0; p < 8; p++) begin
    set_pace(p, OC12_INTERVAL);
  end
  release_engine();
  clear_counters();

  set_port_ready(8'hFF);
  traffic_on = 1;
  start = departures_seen;
  wait_departures(start + 160, 100000.0, "paced start");

  // per-port rate from first to last departure in the window
  from = $realtime;
  #(600000.0);
  to = $realtime;
  for (int p = 0; p < 8; p++) begin
    count[p] = 0;
  end
  foreach (departure_times[i]) begin
    int p;
    p = departure_ports[i];
    if (departure_times[i] >= from && departure_times[i] < to) begin
      if (count[p] == 0) begin
        first[p] = departure_times[i];
      end
      last[p] = departure_times[i];
      count[p]++;
    end
  end
  total = 0;
  for (int p = 0; p < 8; p++) begin
    real port_rate;
    port_rate = (count[p] > 1) ? (count[p] - 1) * 1000.0 / (last[p] - first[p]) : 0.0;
    total += port_rate;
    if (port_rate < 1.4128 * 0.999) begin
      report_error($sformatf("port %0d paced at %0.4f Mcells/s, below the OC-12 rate", p, port_rate));
    end
  end
  $display("paced: %0.4f Mcells/s over eight ports, %0.4f counted in the window", total, rate_of(departure_times, from, to));
  $display("FIGURE paced_mcells_per_s %0.4f", total);
  if (total < 11.30) begin
    report_error($sformatf("paced departures %0.4f Mcells/s, below 11.30", total));
  end

  drain();
  check_counters("after the paced run");
endtask

// The sweep runs right after the march because every cleared conn row is a port 0 connection with limit 0. Hundreds
// of them give port 0 a fair share far below its target rate, so the scaled CCR shows in ER.
task automatic ccr_round(int round, real from, real to, longint next_rate, longint next_cells);
  int forward[4];
  int backward[4];
  bit [63:0] row;
  tx_item item;
  int start;
  int scaled;
  int saturated;
  for (int i = 0; i < 4; i++) begin
    forward[i] = 1000 + i;
    backward[i] = 1010 + i;
  end
  if ($realtime < from) begin
    #(from - $realtime);
  end

  // forward RM cells over every exponent, each followed by a paired backward RM cell
  if (round > 0) begin
    model.interval_end();
    $display("bist: CCR round %0d, port 0 A %0d I %0d TR %0d FS %0d LR %0d", round, model.last_active[0],
             model.last_inputs[0], model.tr[0], model.fs[0], model.lr[0]);
    scaled = 0;
    saturated = 0;
    for (int batch = 0; batch < 8; batch++) begin
      for (int i = 0; i < 4; i++) begin
        int e;
        int m;
        longint value;
        e = 4 * batch + i;
        m = (e * 149 + round * 283 + 7) % 512;
        value = model.scale({2'b01, 5'(e), 9'(m)}, model.lr[0]);
        if (value > model.fs[0] && value < model.tr[0]) begin
          scaled++;
        end
        if (value == 64'hFF_FFFF) begin
          saturated++;
        end
        send_arrival(forward[i], KIND_FORWARD_RM, 0, e[0], {2'b01, 5'(e), 9'(m)}, item, 0,
                     {2'b01, 5'(31 - e), 9'(m * 3 + round)});
      end
      start = departures_seen;
      for (int i = 0; i < 4; i++) begin
        send_arrival(backward[i], KIND_BACKWARD_RM, 0, 0, 0, item, 0);
      end
      wait_departures(start + 4, 20000.0, "backward RM cells of the CCR sweep");
    end
    $display("bist: CCR round %0d, %0d of 32 ER values follow the scaled CCR, %0d scaled CCRs saturate", round, scaled,
             saturated);
    if (scaled < 8) begin
      report_error($sformatf("CCR round %0d exposed only %0d scaled CCRs between FS and TR", round, scaled));
    end
  end

  // the next round's rates, its load, and the rm rows read back meanwhile
  if (next_cells < 0) begin
    return;
  end
  reg_write(port_reg(0, LINK_RATE), 32'(next_rate));
  reg_write(port_reg(0, LINK_CELLS), 32'(next_cells));
  model.link_rate[0] = next_rate;
  model.link_cells[0] = next_cells;
  fork
    for (int c = 100; c < 900; c++) begin
      send_arrival(c, KIND_DATA, 0, 0, 0, item, c == 899);
    end
    if (round > 0) begin
      for (int i = 0; i < 4; i++) begin
        mem_read(TABLE_RM, forward[i], row);
        if (row != {32'h0, model.mcr_of[forward[i]], model.ccr_of[forward[i]]}) begin
          report_error($sformatf("rm row %0d holds 0x%h, the last forward RM cell carried CCR %h MCR %h", forward[i],
                                 row, model.ccr_of[forward[i]], model.mcr_of[forward[i]]));
        end
      end
    end
  join
  if ($realtime > to) begin
    fail_now($sformatf("CCR round %0d ran %0.0f ns into the next interval", round, $realtime - to));
  end
endtask

task automatic ccr_sweep();
  tx_item item;
  real boundary;
  real interval_ns;
  longint rates[5];
  longint cells[5];
  interval_ns = 2048.0 * slot_ns;
  for (int i = 0; i < 4; i++) begin
    setup_connection(1010 + i, 0, 4095, 1000 + i, 0);
  end
  set_port_ready(8'hFF);

  // an interval boundary from one arrival
  send_arrival(50, KIND_DATA, 0, 0, 0, item);
  wait_interval_change(0, 1, 1.2 * interval_ns);
  boundary = $realtime;
  #12000;
  model.interval_begin();

  // load factors of 65535 (two target rates), about 77 and 1
  rates = '{24'hFF_FFFF, 24'h01_FFFF, 24'hFF_FFFF, 24'hFF_FFFF, 0};
  cells = '{20'hF_FFFF, 20'hF_FFFF, 250, 4, -1};
  for (int round = 0; round < 5; round++) begin
    ccr_round(round, boundary + round * interval_ns + 12000.0, boundary + (round + 1) * interval_ns - 15000.0,
              rates[round], cells[round]);
  end
  model.rates_known = 0;
  model.drained();
endtask

task automatic run_bist();
  bit [31:0] value;
  bit [63:0] row;
  real started;
  real finished;
  int resets;
  power_up();
  reg_write(AVG_INTERVAL, 2048);
  standard_setup(2, 4095);
  reg_write(IRQ_ENABLE, 32'h1);
  set_port_ready(8'hFF);
  traffic_on = 1;
  #30000;

  // start mid-traffic
  resets = grant_reset_count;
  reg_write(BIST_CONTROL, 32'h1);
  started = $realtime - 160.0;
  open_reset_window(300.0);
  reg_read(STATUS, value);
  if (!value[4] || !value[3] || value[5] || value[0]) begin
    report_error($sformatf("STATUS 0x%h during the BIST: expected bist_running and held", value));
  end
  mem_read(TABLE_RM, 5, row, 1);
  mem_write(TABLE_RM, 5, 64'h1234, 1);
  reg_write(BIST_CONTROL, 32'h1);

  while (irq !== 1'b1 && $realtime < started + 1.0e6) begin
    #20;
  end
  finished = $realtime;
  if (irq !== 1'b1) begin
    fail_now("no interrupt within 1 ms of the BIST start");
  end
  traffic_on = 0;
  reg_read(STATUS, value);
  if (!value[5] || value[4] || value[14:8] != 0) begin
    report_error($sformatf("STATUS 0x%h after the BIST: expected bist_done, no bist_fail", value));
  end
  $display("bist: STATUS 0x%h, bist_fail %b", value, value[14:8]);
  reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after the BIST", 32'h1);
  reg_write(IRQ_STATUS, 32'h1);
  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS.bist_done after W1C", 32'h1);
  if (irq !== 1'b0) begin
    report_error("irq still high after bist_done was cleared");
  end
  reg_read(BIST_CYCLES, value);
  $display("FIGURE bist_cycles %0d", value);
  if (value >= 40000) begin
    report_error($sformatf("BIST took %0d cycles, 40,000 or more", value));
  end
  if (value < 10240) begin
    report_error($sformatf("BIST took %0d cycles, fewer than a March C- over 1,024 words needs", value));
  end
  if (value * core_period_ns > finished - started + 200.0) begin
    report_error($sformatf("BIST_CYCLES %0d is longer than the %0.0f ns between start and interrupt", value,
                           finished - started));
  end

  // the march leaves every table at zero
  wait_engine_running(resets);
  for (int i = 0; i < 4; i++) begin
    mem_read(TABLE_CONN, traffic_conns[i * 3], row);
    if (row != 0) begin
      report_error($sformatf("conn row %0d holds 0x%h after the BIST", traffic_conns[i * 3], row));
    end
    mem_read(TABLE_RM, traffic_conns[i * 3], row);
    if (row != 0) begin
      report_error($sformatf("rm row %0d holds 0x%h after the BIST", traffic_conns[i * 3], row));
    end
  end
  for (int c = 0; c < 1024; c++) begin
    model.set_connection(c, 0, 0, 0, 0);
    model.ccr_of[c] = 0;
    model.mcr_of[c] = 0;
    model.rm_known[c] = 1;
  end
  ccr_sweep();

  // connections again, then traffic against the model
  standard_setup(2, 4095);
  clear_counters();
  traffic_on = 1;
  #40000;
  drain();
  check_counters("after the BIST");
endtask

task automatic run_reset_pin();
  bit [31:0] value;
  int resets;
  tx_item item;
  power_up();
  standard_setup(2, 4095);
  set_port_ready(8'hFF);
  traffic_on = 1;
  #30000;

  // the shortest allowed pulse, 32 arr_clk cycles, at an arbitrary phase
  #($urandom_range(0, 20));
  resets = grant_reset_count;
  pin_reset(330.0);
  traffic_on = 0;
  #3;
  reg_read(ID, value);
  if (value !== CHIP_ID) begin
    report_error($sformatf("first SPI frame after rst_n rose read ID 0x%h", value));
  end
  reg_read(STATUS, value);
  if (value[0]) begin
    report_error($sformatf("STATUS 0x%h says running right after a pin reset", value));
  end
  reg_expect(POOL_SIZE, 64, "POOL_SIZE after a pin reset");
  reg_expect(CONTROL, 0, "CONTROL after a pin reset");

  wait_engine_running(resets);
  wait_grants(64, 50000.0);
  reg_expect(EPOCH, 1, "EPOCH after a pin reset");
  reg_expect(STATUS, 32'h1, "STATUS once the marker is in", 32'h7F);
  clear_counters();

  // a second marker, and one of another epoch, change nothing
  reg_write(IRQ_STATUS, 32'h2);
  item = make_marker(last_grant_reset_epoch);
  tx_queue.push_back(item);
  item = make_marker(model.next_epoch(last_grant_reset_epoch));
  tx_queue.push_back(item);
  wait (item.done);
  #2000;
  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS.engine_running after a second marker", 32'h2);

  // the conn table kept port and limit, so traffic goes on without setup
  traffic_on = 1;
  #40000;
  drain();
  check_counters("after the pin reset");
  reset_phases();
endtask

task automatic expect_rm_row(int c, string when);
  bit [63:0] row;
  mem_read(TABLE_RM, c, row);
  if (row != {32'h0, model.mcr_of[c], model.ccr_of[c]}) begin
    report_error($sformatf("%s: rm row %0d holds 0x%h, 0x%h expected", when, c, row, {model.mcr_of[c], model.ccr_of[c]}));
  end
endtask

// reset assertion at any phase, and a pin reset while the chip holds an unsent marker
task automatic reset_phases();
  int resets;
  int dropped;
  foreach (traffic_conns[k]) begin
    setup_connection(traffic_conns[k], model.port_of[traffic_conns[k]], 100 + 37 * k, 900 + k, (k + 3) % 8);
    set_rm_row(traffic_conns[k], 16'(16'h4000 + 613 * k), 16'(16'h5A00 + 97 * k));
  end
  traffic_gap_ns = 0;
  traffic_on = 1;
  for (int phase = 0; phase < 6; phase++) begin
    #8000;
    @(posedge core_clk);
    #(phase * core_period_ns / 6.0);
    resets = grant_reset_count;
    pin_reset(330.0 + 7.0 * phase);
    wait_engine_running(resets);
    for (int i = 0; i < 2; i++) begin
      expect_conn_row(traffic_conns[(2 * phase + i) % traffic_conns.size()], $sformatf("pin reset at phase %0d", phase), 1);
    end
    expect_rm_row(traffic_conns[(5 * phase + 1) % traffic_conns.size()], $sformatf("pin reset at phase %0d", phase));
  end

  // the marker of the last grant reset is held back when rst_n falls, and must be dropped
  marker_delay_ns = 4000.0;
  resets = grant_reset_count;
  pin_reset(330.0);
  wait (grant_reset_count > resets);
  #1000;
  if (!awaiting_marker) begin
    report_error("the marker was sent before its delay");
  end
  marker_delay_ns = 0;
  dropped = markers_dropped;
  resets = grant_reset_count;
  pin_reset(400.0);
  wait_engine_running(resets);
  if (markers_dropped != dropped + 1) begin
    report_error($sformatf("%0d markers dropped at the grant reset after a pin reset, 1 expected", markers_dropped - dropped));
  end
  reg_expect(EPOCH, 1, "EPOCH after a pin reset with a marker unsent");
  check_grants_unique("after a pin reset with a marker unsent");
  #20000;
  drain();
  check_counters("after resets at every phase");
  foreach (traffic_conns[k]) begin
    expect_conn_row(traffic_conns[k], "after resets at every phase");
  end
  for (int k = 0; k < traffic_conns.size(); k += 3) begin
    expect_rm_row(traffic_conns[k], "after resets at every phase");
  end
endtask

task automatic soft_reset_phase(bit [31:0] hold_value, string name);
  bit [31:0] value;
  int resets;
  resets = grant_reset_count;
  hold_engine(hold_value);
  traffic_on = 0;
  #5000;
  reg_expect(STATUS, 32'h8, {name, ", STATUS while held"}, 32'h9);
  if (hold_value[1] && dep_frame !== 1'b0) begin
    report_error("departure bus busy while the interface is held");
  end

  // an access in the first frame after the hold ends
  reg_write(CONTROL, 0);
  hold_in_force = 0;
  fork
    begin
      #300;
      interface_held = 0;
    end
  join_none
  reg_read(STATUS, value);
  if (value[0] || value[3:1] == 0) begin
    report_error($sformatf("%s: STATUS 0x%h in the first frame after the hold ended", name, value));
  end
  reg_expect(CONTROL, 0, {name, ", CONTROL after release"});
  wait_engine_running(resets);
  wait_grants(64, 50000.0);
  clear_counters();
  traffic_on = 1;
endtask

// stale marker: holds in quick succession, from inside the sweep to past the grant reset's last word
task automatic flush_trials();
  real reference;
  real release_edge;
  int resets;
  int reached;
  int flushed;
  int dropped;
  bit [31:0] value;
  hold_engine(1);
  traffic_on = 0;
  #2000;
  resets = grant_reset_count;
  reg_write(CONTROL, 0);
  hold_in_force = 0;
  release_edge = spi_last_edge_time;
  wait_engine_running(resets);
  reference = last_grant_reset_time - release_edge;
  traffic_on = 1;
  #5000;

  model.epoch_gaps = 1;
  dropped = markers_dropped;
  reached = 0;
  flushed = 0;
  hold_engine(1);
  for (int trial = 0; trial < 24; trial++) begin
    real target;
    #2000;
    resets = grant_reset_count;
    reg_write(CONTROL, 0);
    hold_in_force = 0;
    release_edge = spi_last_edge_time;
    target = release_edge + reference - 400.0 + 20.0 * trial;
    #(target - 2375.0 - $realtime);
    hold_in_force = 1;
    hold_effective = target;
    reg_write(CONTROL, 1);
    if (spi_last_edge_time > target + 0.5 || spi_last_edge_time < target - 0.5) begin
      report_error($sformatf("hold written at %0.1f ns, aimed at %0.1f ns", spi_last_edge_time, target));
    end
    open_reset_window(300.0);
    #1000;
    if (grant_reset_count > resets) begin
      reached++;
    end else begin
      flushed++;
    end
  end
  traffic_on = 0;
  release_engine();
  $display("reset_soft: %0d grant resets flushed by a hold, %0d reached the bus, %0d markers dropped, %0d epochs skipped",
           flushed, reached, markers_dropped - dropped, model.epoch_gap_count);
  model.epoch_gaps = 0;
  if (flushed == 0 || reached == 0) begin
    report_error("the holds never flushed a grant reset, or never came after one");
  end
  reg_read(EPOCH, value);
  if (value != last_grant_reset_epoch) begin
    report_error($sformatf("EPOCH %0d, the last grant reset on the bus started epoch %0d", value, last_grant_reset_epoch));
  end
  check_grants_unique("after holds in quick succession");
  wait_grants(64, 50000.0);
  clear_counters();
endtask

task automatic run_reset_soft();
  bit [31:0] value;
  int resets;
  tx_item item;
  power_up();
  standard_setup(2, 4095);
  set_port_ready(8'hFF);
  traffic_on = 1;
  #20000;

  soft_reset_phase(32'h1, "engine_hold");
  #20000;
  soft_reset_phase(32'h2, "interface_hold");
  #20000;
  flush_trials();

  // frames cut short by spi_cs_n, each followed at once by a full one
  resets = grant_reset_count;
  spi_frame(0, CONTROL, 32'h1, value, 30);
  reg_expect(ID, CHIP_ID, "ID read right after a frame cut at 30 bits");
  spi_frame(0, POOL_SIZE, 32'h5, value, 47);
  reg_expect(POOL_SIZE, 64, "POOL_SIZE after a write cut at 47 bits");
  spi_frame(1, ID, 0, value, 20);
  reg_expect(CONTROL, 0, "CONTROL after a read cut at 20 bits");

  // an arrival frame that falls early is ignored; its buffer is used again
  traffic_on = 0;
  wait (tx_queue.size() == 0 && tx_current == null);
  wait (grant_pool.size() > 0);
  item = make_arrival(grant_pool[0], traffic_conns[3], KIND_DATA, 0, 0, 0, 0);
  item.abort_after = 4;
  tx_queue.push_back(item);
  wait (item.done);
  traffic_on = 1;
  #20000;
  if (grant_reset_count != resets) begin
    report_error("a cut SPI frame reset the engine");
  end
  drain();
  check_counters("after the soft resets");
endtask

task automatic run_startup();
  bit [31:0] value;
  tx_item item;
  int zero_conn;
  rst_n = 0;
  for (int p = 0; p < 8; p++) begin
    port_ready_low_since[p] = -1;
  end
  in_reset_window = 1;
  window_start = 100.0;
  marker_delay_ns = 10000.0;
  #100;
  monitor_on = 1;
  #300;
  rst_n = 1;
  first_edge_check = 1;

  // first frame after reset, during the sweep
  #2;
  reg_read(ID, value);
  if (value !== CHIP_ID) begin
    report_error($sformatf("first SPI frame after reset read ID 0x%h", value));
  end
  reg_read(STATUS, value);
  if (!value[1] || value[0]) begin
    report_error($sformatf("STATUS 0x%h during the sweep, expected sweeping", value));
  end
  while (grant_reset_count == 0) begin
    #100;
  end
  reg_expect(STATUS, 32'h4, "STATUS before the marker", 32'h7F);
  reg_expect(EPOCH, 1, "EPOCH after the first sweep");
  if (descriptors_seen != 1 + grants_seen) begin
    report_error("descriptors other than grants before the marker");
  end
  wait_engine_running(0);
  marker_delay_ns = 0;
  reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS once the marker is in", 32'hF);
  reg_expect(STATUS, 32'h1, "STATUS once the marker is in", 32'h7F);

  // grants up to POOL_SIZE with no traffic at all, in free-list order
  wait_grants(64, 20000.0);
  #(100.0 * slot_ns);
  if (grants_seen != 64) begin
    report_error($sformatf("%0d grants with POOL_SIZE 64", grants_seen));
  end
  for (int i = 0; i < 64; i++) begin
    if (grant_pool[i] != i) begin
      report_error($sformatf("grant %0d is buffer %0d", i, grant_pool[i]));
    end
  end
  if (departures_seen != 0) begin
    report_error("departures with no traffic");
  end
  reg_expect(OUTSTANDING, 64, "OUTSTANDING at POOL_SIZE");
  reg_expect(FREE_COUNT, 4032, "FREE_COUNT at POOL_SIZE");
  reg_expect(CNT_GRANTS, 64, "CNT_GRANTS at POOL_SIZE");

  set_pool_size(100);
  wait_grants(100, 20000.0);
  set_pool_size(4096);
  wait_grants(4096, 400000.0);
  #(50.0 * slot_ns);
  reg_expect(FREE_COUNT, 0, "FREE_COUNT with every buffer granted");
  reg_expect(OUTSTANDING, 4096, "OUTSTANDING with every buffer granted");
  if (grants_seen != 4096) begin
    report_error($sformatf("%0d grants with 4,096 buffers", grants_seen));
  end

  // a limit of zero drops every cell; the drops come back as grants
  zero_conn = 777;
  mem_write(TABLE_CONN, zero_conn, conn_row(0, 0, 0, 0));
  model.set_connection(zero_conn, -1, 0, 0, 0);
  reg_write(IRQ_ENABLE, 32'h8);
  send_data(zero_conn, 40);
  #(60.0 * slot_ns);
  if (grant_pool.size() != 4096) begin
    report_error($sformatf("bench holds %0d grants after 40 drops at POOL_SIZE 4096", grant_pool.size()));
  end
  reg_expect(CNT_DROPS, 40, "CNT_DROPS after 40 cells at limit 0");
  reg_expect(IRQ_STATUS, 32'hA, "IRQ_STATUS after drops", 32'hF);
  if (irq !== 1'b1) begin
    report_error("irq low with IRQ_STATUS.drop set and enabled");
  end
  reg_write(IRQ_STATUS, 32'hF);
  if (irq !== 1'b0) begin
    report_error("irq high after IRQ_STATUS was cleared");
  end

  // below OUTSTANDING nothing is granted until enough returns
  set_pool_size(10);
  #4000;
  value = grants_seen;
  send_data(zero_conn, 100);
  #(100.0 * slot_ns);
  if (grants_seen != value) begin
    report_error($sformatf("%0d grants with POOL_SIZE below OUTSTANDING", grants_seen - value));
  end
  reg_expect(FREE_COUNT, 100, "FREE_COUNT after 100 drops with POOL_SIZE 10");
  reg_expect(OUTSTANDING, 3996, "OUTSTANDING after 100 drops with POOL_SIZE 10");
  model.drained();
  check_counters("after start-up");
  test_mode_reset();
endtask

// In test mode rst_n reaches every reset directly. The arrival FIFO has taken 141 descriptors since its last reset, so
// a FIFO side that missed this reset would replay old entries, which the engine would count.
task automatic test_mode_reset();
  int resets;
  monitor_on = 0;
  test_mode = 1;
  #200;
  rst_n = 0;
  #400;
  rst_n = 1;
  #(200.0 * slot_ns);
  test_mode = 0;
  #1000;
  reg_expect(CNT_DISCARDS, 0, "CNT_DISCARDS after a reset in test mode");
  reg_expect(CNT_ARRIVALS, 0, "CNT_ARRIVALS after a reset in test mode");
  reg_expect(CNT_DROPS, 0, "CNT_DROPS after a reset in test mode");
  reg_expect(STATUS, 32'h4, "STATUS after a reset in test mode", 32'h7F);

  // back to operation through a pin reset
  resets = grant_reset_count;
  monitor_on = 1;
  pin_reset(400.0);
  wait_engine_running(resets);
  wait_grants(64, 20000.0);
  check_grants_unique("after a reset in test mode");
endtask

task automatic run_drops();
  bit [31:0] value;
  int main_conn;
  int zero_conn;
  int peak;
  int start;
  int drops_before;
  real limit;
  power_up();
  set_pool_size(16);
  hold_engine(1);
  main_conn = 300;
  zero_conn = 301;
  setup_connection(main_conn, 0, 40);
  setup_connection(zero_conn, 1, 0);
  setup_connection(410, 1, 300);
  setup_connection(411, 1, 4095);
  setup_connection(412, 2, 4095, 410, 1);
  set_rm_row(410, 16'h4C00, 16'h4200);
  traffic_conns.delete();
  for (int p = 2; p < 8; p++) begin
    setup_connection(conn_id(p, 0), p, 4095);
    traffic_conns.push_back(conn_id(p, 0));
  end
  set_pace(0, 10 * 9 * 256);
  release_engine();
  clear_counters();
  reg_write(IRQ_ENABLE, 32'h8);
  set_port_ready(8'hFF);

  // twice the port's rate on one connection, light traffic elsewhere
  traffic_gap_ns = 6.0 * slot_ns;
  traffic_on = 1;
  peak = 0;
  fork
    begin
      tx_item item;
      for (int i = 0; i < 600; i++) begin
        send_arrival(main_conn, KIND_DATA, i[0], i[1], 0, item, 0);
        if (i % 4 == 0) begin
          send_arrival(zero_conn, KIND_DATA, 0, 0, 0, item, 0);
        end
        #(5.0 * slot_ns);
      end
    end
    begin
      for (int i = 0; i < 40; i++) begin
        #(5000.0);
        reg_read(port_reg(0, PORT_DEPTH), value);
        if (value > 40) begin
          report_error($sformatf("port 0 depth %0d above the limit of 40", value));
        end
        if (value > peak) begin
          peak = value;
        end
      end
    end
  join
  $display("drops: port 0 depth reached %0d, POOL_SIZE 16, limit 40", peak);
  if (peak < 39) begin
    report_error($sformatf("port 0 depth peaked at %0d, never reached its limit of 40", peak));
  end
  reg_expect(IRQ_STATUS, 32'h8, "IRQ_STATUS.drop", 32'h8);
  if (irq !== 1'b1) begin
    report_error("irq low with IRQ_STATUS.drop set and enabled");
  end

  // traffic must keep flowing after many drops
  start = departures_seen;
  value = grants_seen;
  #40000;
  if (departures_seen - start < 60 || grants_seen - value < 60) begin
    report_error($sformatf("after the drops only %0d departures and %0d grants in 40 us", departures_seen - start,
                           grants_seen - value));
  end
  drain();
  $display("drops: %0d cells dropped", model.drop_count);
  if (model.drop_count < 200) begin
    report_error($sformatf("only %0d drops, too few to test the pool", model.drop_count));
  end
  check_counters("after the drops");
  deep_queues(410, 411, 412);
endtask

// conn row against the model
task automatic expect_conn_row(int c, string when, bit setup_only = 0);
  bit [63:0] row;
  int depth;
  int head;
  int tail;
  mem_read(TABLE_CONN, c, row);
  if (row[38:36] != 3'(model.port_of[c]) || row[50:39] != 12'(model.limit_of[c]) ||
      row[60:51] != 10'(model.pair_of[c]) || row[63:61] != 3'(model.pair_port_of[c])) begin
    report_error($sformatf("%s: conn row %0d holds 0x%h, port %0d limit %0d pair %0d on %0d expected", when, c, row,
                           model.port_of[c], model.limit_of[c], model.pair_of[c], model.pair_port_of[c]));
  end
  depth = 0;
  head = 0;
  tail = 0;
  foreach (model.connections[c].history[i]) begin
    if (model.connections[c].history[i].fate == PENDING) begin
      if (depth == 0) begin
        head = model.connections[c].history[i].buffer;
      end
      tail = model.connections[c].history[i].buffer;
      depth++;
    end
  end
  if (!setup_only && (row[35:24] != 12'(depth) || (depth > 0 && (row[11:0] != 12'(head) || row[23:12] != 12'(tail))))) begin
    report_error($sformatf("%s: conn row %0d holds 0x%h, depth %0d head %0d tail %0d expected", when, c, row, depth,
                           head, tail));
  end
endtask

task automatic expect_pair_flags(int backward_conn, int ci_th, int ni_th);
  tx_item item;
  int start;
  reg_write(CI_TH, ci_th);
  reg_write(NI_TH, ni_th);
  model.ci_th = ci_th;
  model.ni_th = ni_th;
  start = departures_seen;
  send_arrival(backward_conn, KIND_BACKWARD_RM, 0, 0, 0, item);
  wait_departures(start + 1, 20000.0, "backward RM cell against a deep port");
endtask

// queues past 256 cells on a connection and 512 on a port, and a host write to a live connection
task automatic deep_queues(int deep_conn, int second_conn, int backward_conn);
  bit [63:0] row;
  int depth;
  int start;
  model.depth_exact = 1;
  set_port_ready(8'hFD);
  clear_counters();

  // limit 300 on a port held off: exactly the excess is dropped
  for (int i = 0; i < 320; i++) begin
    tx_item item;
    send_arrival(deep_conn, KIND_DATA, i[2], i[3], 0, item, i == 319);
  end
  #3000;
  model.settle_connection(deep_conn);
  reg_expect(CNT_DROPS, 32'(model.drop_count), "CNT_DROPS at a limit of 300");
  reg_expect(port_reg(1, PORT_DEPTH), 300, "PORT_DEPTH at a limit of 300");
  expect_conn_row(deep_conn, "limit of 300 reached");
  $display("drops: %0d of 320 cells dropped at a limit of 300", model.drop_count);

  // host write to a live connection: the limit changes by read-modify-write while the queue drains paced
  traffic_gap_ns = 4.0 * slot_ns;
  traffic_on = 1;
  set_pace(1, 40 * 9 * 256);
  set_port_ready(8'hFF);
  start = port_departures[1];
  mem_read(TABLE_CONN, deep_conn, row);
  row[50:39] = 12'd340;
  mem_write(TABLE_CONN, deep_conn, row);
  model.limit_of[deep_conn] = 340;
  set_port_ready(8'hFD);
  #3000;
  depth = model.connection_depth(deep_conn);
  $display("drops: %0d cells of connection %0d left during the live conn write, depth %0d after it",
           port_departures[1] - start, deep_conn, depth);
  if (depth >= 300 || depth < 280) begin
    report_error($sformatf("connection %0d at depth %0d after the paced read-modify-write", deep_conn, depth));
  end
  expect_conn_row(deep_conn, "after a read-modify-write on a live connection");

  // the new limit applies
  start = model.drop_count;
  for (int i = 0; i < 340 - depth + 15; i++) begin
    tx_item item;
    send_arrival(deep_conn, KIND_DATA, 0, 0, 0, item, i == 340 - depth + 14);
  end
  #3000;
  model.settle_connection(deep_conn);
  if (model.drop_count - start != 15) begin
    report_error($sformatf("%0d drops above the new limit of 340, 15 expected", model.drop_count - start));
  end
  reg_expect(CNT_DROPS, 32'(model.drop_count), "CNT_DROPS at the new limit of 340");
  expect_conn_row(deep_conn, "new limit of 340 reached");

  // a port depth of 600: CI and NI of a backward RM cell paired to it, thresholds on both sides
  for (int i = 0; i < 260; i++) begin
    tx_item item;
    send_arrival(second_conn, KIND_DATA, 0, 0, 0, item, i == 259);
  end
  traffic_on = 0;
  #3000;
  model.settle_connection(second_conn);
  reg_expect(port_reg(1, PORT_DEPTH), 600, "PORT_DEPTH with 600 cells queued");
  expect_conn_row(second_conn, "260 cells queued");
  expect_pair_flags(backward_conn, 580, 550);
  expect_pair_flags(backward_conn, 550, 620);
  expect_pair_flags(backward_conn, 620, 599);
  expect_pair_flags(backward_conn, 600, 600);
  expect_pair_flags(backward_conn, 599, 511);
  expect_pair_flags(backward_conn, 4095, 4095);
  model.ci_th = 4095;
  model.ni_th = 4095;

  // every queued cell departs once and in order
  set_pace(1, 0);
  start = departures_seen;
  set_port_ready(8'hFF);
  wait_departures(start + 600, 200000.0, "600 cells of port 1");
  model.depth_exact = 0;
  drain();
  check_counters("after the deep queues");
endtask

task automatic run_same_slot();
  tx_item item;
  real predicted;
  real interval;
  int first_conn;
  int second_conn;
  int start;
  int trials;
  power_up();
  hold_engine(1);
  first_conn = 512;
  second_conn = 513;
  setup_connection(first_conn, 0, 4095);
  setup_connection(second_conn, 1, 4095);
  set_pace(0, 24 * 9 * 256);
  release_engine();
  clear_counters();
  set_port_ready(8'hFF);
  wait_grants(60, 20000.0);
  interval = 24.0 * slot_ns;

  // The departure of a paced cell is seen on the bus a few slots after its slot, and an arrival is taken a few slots
  // after it is sent. Each trial sends the arrival a quarter slot later than the last, over the nine slots before the
  // departure is seen, so that some trials share the departure's slot.
  trials = 0;
  for (int depth = 1; depth <= 2; depth++) begin
    // after an idle spell the port may send two cells back to back, then depth cells wait
    start = departures_seen;
    for (int i = 0; i < depth + 2; i++) begin
      send_arrival(first_conn, KIND_DATA, 0, i[0], 0, item, 0);
    end
    wait_departures(start + 2, 20.0 * interval, "same-slot set-up");
    predicted = departure_times[departure_times.size() - 2] + interval;
    for (int offset = -36; offset < 0; offset++) begin
      real when;
      when = predicted + offset * slot_ns / 4.0 - 70.0;
      if (when > $realtime) begin
        #(when - $realtime);
      end
      start = departures_seen;
      send_arrival(first_conn, KIND_DATA, offset[0], offset[1], 0, item, 0);
      trials++;
      wait_departures(start + 1, 3.0 * interval, $sformatf("same-slot trial at depth %0d, offset %0d", depth, offset));
      if (last_departure_time < predicted - pace_tolerance || last_departure_time > predicted + 2.0 * slot_ns) begin
        report_error($sformatf("paced departure at %0.1f ns, expected near %0.1f ns (depth %0d, offset %0d)",
                               last_departure_time, predicted, depth, offset));
      end
      predicted = last_departure_time + interval;
    end
    wait_quiet(3.0 * interval);
  end
  $display("same_slot: %0d trials at depths 1 and 2", trials);

  // one free buffer: every departed buffer is granted again in the next slot
  set_pool_size(4096);
  wait_grants(4096, 400000.0);
  reg_expect(FREE_COUNT, 0, "FREE_COUNT with every buffer granted");
  for (int i = 0; i < 200; i++) begin
    send_arrival((i % 3 == 0) ? first_conn : second_conn, KIND_DATA, 0, 0, 0, item, 0);
  end
  wait (item.done);
  drain();
  check_counters("after the same-slot trials");
endtask

// ATM rate format of an integer rate, for the CCR of a forward RM cell
function automatic bit [15:0] rate_word(longint rate);
  return model.encode(rate);
endfunction

task automatic wait_interval_change(int p, int expected, real limit_ns);
  bit [31:0] value;
  real limit;
  limit = $realtime + limit_ns;
  value = 32'hFFFF_FFFF;
  while (value != expected && $realtime < limit) begin
    reg_read(port_reg(p, INPUT_COUNT), value);
  end
  if (value != expected) begin
    fail_now($sformatf("INPUT_COUNT of port %0d never read %0d", p, expected));
  end
endtask

task automatic run_rm_rewrite();
  longint link_rate[8];
  longint link_cells[8];
  int forward[8];
  int backward[8];
  int data_a[8];
  int data_b[8];
  bit [15:0] ccr[8];
  int averaging;
  real boundary;
  real interval_ns;
  bit [63:0] row;
  tx_item item;
  int start;
  power_up();

  averaging = 2048;
  interval_ns = averaging * slot_ns;
  link_rate = '{1412830, 1412830, 500000, 1000000, 800000, 1412830, 300000, 1412830};
  link_cells = '{30000, 3000, 200, 4, 6, 9000, 50, 60000};
  ccr = '{16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
  ccr[0] = rate_word(700000);
  ccr[1] = rate_word(123456);
  ccr[2] = rate_word(50000);
  ccr[3] = rate_word(600000);
  ccr[4] = rate_word(20000);
  ccr[5] = rate_word(999999);
  ccr[6] = 16'h0;
  ccr[7] = rate_word(9000000);

  hold_engine(1);
  reg_write(AVG_INTERVAL, averaging);
  reg_write(DEPTH_TH1, 2);
  reg_write(DEPTH_TH2, 4);
  reg_write(DEPTH_TH3, 8);
  reg_write(EFCI_TH, 3);
  reg_write(CI_TH, 5);
  reg_write(NI_TH, 2);
  model.depth_th[0] = 2;
  model.depth_th[1] = 4;
  model.depth_th[2] = 8;
  model.efci_th = 3;
  model.ci_th = 5;
  model.ni_th = 2;
  for (int p = 0; p < 8; p++) begin
    reg_write(port_reg(p, LINK_RATE), 32'(link_rate[p]));
    reg_write(port_reg(p, LINK_CELLS), 32'(link_cells[p]));
    model.link_rate[p] = link_rate[p];
    model.link_cells[p] = link_cells[p];
    forward[p] = 600 + p;
    backward[p] = 640 + p;
    data_a[p] = 680 + p;
    data_b[p] = 720 + p;
    setup_connection(forward[p], p, 4095);
    setup_connection(backward[p], 0, 4095, forward[p], p);
    setup_connection(data_a[p], p, (p == 4) ? 3 : 4095);
    setup_connection(data_b[p], p, 4095);
    set_rm_row(forward[p], 16'h0, 16'h0);
  end
  set_rm_row(forward[1], ccr[1], 16'h4321);

  // accesses to the other addresses ending in 2 leave LINK_CELLS alone, as LOAD_RECIP shows later
  for (int k = 0; k < 8; k++) begin
    bit [31:0] value;
    reg_read(7'(8 * k + 2), value);
  end
  release_engine();
  clear_counters();

  // the round after the sweep: A and I zero, so FS is the target rate
  reg_expect(port_reg(1, FAIR_SHARE), 32'(link_rate[1]), "FAIR_SHARE after the sweep");
  reg_expect(port_reg(1, LOAD_RECIP), 65535, "LOAD_RECIP after the sweep");

  // find an interval boundary from a single cell on port 7, which stays queued
  set_port_ready(8'h01);
  send_arrival(data_b[7], KIND_DATA, 0, 0, 0, item);
  wait_interval_change(7, 1, 1.5 * interval_ns);
  boundary = $realtime - 2500.0;
  model.interval_begin();

  // one interval of known arrivals; ports 1 to 7 hold their cells
  send_arrival(forward[0], KIND_FORWARD_RM, 0, 0, ccr[0], item, 0);
  send_data(data_a[0], 3);
  send_arrival(forward[2], KIND_FORWARD_RM, 0, 0, ccr[2], item, 0);
  send_arrival(forward[3], KIND_FORWARD_RM, 0, 1, ccr[3], item, 0);
  send_data(data_a[3], 2);
  send_data(data_b[3], 2);
  send_arrival(forward[4], KIND_FORWARD_RM, 0, 0, ccr[4], item, 0);
  send_data(data_a[4], 8);
  send_arrival(forward[5], KIND_FORWARD_RM, 1, 0, ccr[5], item, 0);
  send_data(data_a[5], 12);
  send_arrival(forward[6], KIND_FORWARD_RM, 0, 0, ccr[6], item, 0);
  send_arrival(forward[7], KIND_FORWARD_RM, 0, 0, ccr[7], item);
  #3000;
  if ($realtime > boundary + interval_ns - 20.0 * slot_ns) begin
    fail_now("arrivals of the measured interval ran past its end");
  end
  for (int p = 1; p < 8; p++) begin
    model.settle_connection(forward[p]);
    model.settle_connection(data_a[p]);
    model.settle_connection(data_b[p]);
  end

  // wait for the computation of that interval and check it
  wait_interval_change(3, 5, 1.2 * interval_ns);
  boundary = $realtime - 2500.0;
  #10000;
  model.interval_end();
  model.depth_exact = 1;
  for (int p = 0; p < 8; p++) begin
    $display("rm_rewrite: port %0d A %0d I %0d D %0d TR %0d FS %0d LR %0d", p, model.last_active[p],
             model.last_inputs[p], model.port_depth(p), model.tr[p], model.fs[p], model.lr[p]);
  end

  // backward RM cells on port 0, one at a time, against the model's ER, CI and NI
  for (int q = 0; q < 8; q++) begin
    start = departures_seen;
    send_arrival(backward[q], KIND_BACKWARD_RM, q[0], q[1], 0, item);
    wait_departures(start + 1, 20000.0, "backward RM cell");
    $display("rm_rewrite: pair on port %0d, expected ER 0x%h", q, model.explicit_rate(q, forward[q]));
  end

  // EFCI by depth on port 0: depths 7 down to 1 against EFCI_TH 3
  set_port_ready(8'h00);
  send_arrival(data_b[0], KIND_DATA, 0, 1, 0, item, 0);
  send_data(data_b[0], 5);
  send_arrival(forward[0], KIND_FORWARD_RM, 0, 0, ccr[0], item);
  #2000;
  start = departures_seen;
  set_port_ready(8'h01);
  wait_departures(start + 7, 20000.0, "cells on port 0 for EFCI");

  // registers of the computation
  for (int p = 0; p < 8; p++) begin
    reg_expect(port_reg(p, FAIR_SHARE), 32'(model.fs[p]), $sformatf("FAIR_SHARE of port %0d", p));
    reg_expect(port_reg(p, LOAD_RECIP), 32'(model.lr[p]), $sformatf("LOAD_RECIP of port %0d", p));
  end
  for (int p = 0; p < 8; p++) begin
    reg_expect(port_reg(p, ACTIVE_COUNT), model.last_active[p], $sformatf("ACTIVE_COUNT of port %0d", p));
    reg_expect(port_reg(p, INPUT_COUNT), model.last_inputs[p], $sformatf("INPUT_COUNT of port %0d", p));
  end
  if ($realtime > boundary + interval_ns - 20.0 * slot_ns) begin
    report_error("register reads ran into the next interval; the bench must read sooner");
  end
  for (int p = 1; p < 8; p++) begin
    reg_expect(port_reg(p, PORT_DEPTH), model.port_depth(p), $sformatf("PORT_DEPTH of port %0d", p));
  end
  mem_read(TABLE_RM, forward[5], row);
  if (row != {32'h0, 16'h4000, ccr[5]}) begin
    report_error($sformatf("rm row of connection %0d holds 0x%h", forward[5], row));
  end

  model.depth_exact = 0;
  model.rates_known = 0;
  drain();
  check_counters("after the RM rewrite");
endtask

task automatic run_holdoff();
  real low_from;
  real low_to;
  int previous;
  power_up();
  hold_engine(1);
  traffic_conns.delete();
  for (int k = 0; k < 2; k++) begin
    for (int p = 0; p < 8; p++) begin
      setup_connection(conn_id(p, k), p, 4095);
      traffic_conns.push_back(conn_id(p, k));
    end
  end
  for (int p = 0; p < 8; p++) begin
    set_pace(p, OC12_INTERVAL);
  end
  reg_write(AVG_INTERVAL, 1024);
  release_engine();
  clear_counters();
  set_port_ready(8'hFF);
  traffic_on = 1;
  #30000;

  // port 3 off for thirty cell times
  set_port_ready(8'hF7);
  low_from = $realtime;
  #(30.0 * pace_ns[3]);
  previous = port_departures[3];
  set_port_ready(8'hFF);
  low_to = $realtime;
  #20000;
  $display("holdoff: port 3 sent %0d cells in the 20 us after port_ready rose", port_departures[3] - previous);
  if (port_departures[3] - previous < int'(20000.0 / pace_ns[3]) - 2) begin
    report_error($sformatf("port 3 sent only %0d cells in 20 us after port_ready rose", port_departures[3] - previous));
  end

  // hold-off: no burst, at most one cell ahead of the schedule that the first departure starts
  begin
    real first;
    int k;
    k = 0;
    foreach (departure_times[i]) begin
      if (departure_ports[i] == 3 && departure_times[i] > low_to) begin
        if (k == 0) begin
          first = departure_times[i];
        end else if (departure_times[i] < first + (k - 1) * pace_ns[3] - pace_tolerance) begin
          report_error($sformatf("port 3 departure %0d after the hold-off at %0.1f ns, %0.1f ns after the first",
                                 k, departure_times[i], departure_times[i] - first));
        end
        k++;
      end
    end
    $display("holdoff: %0d departures of port 3 after port_ready rose, the first at %0.1f ns", k, first);
  end
  for (int p = 0; p < 8; p++) begin
    int n;
    n = 0;
    foreach (departure_times[i]) begin
      if (departure_ports[i] == p && departure_times[i] >= low_from && departure_times[i] < low_to) begin
        n++;
      end
    end
    if (p != 3 && n < int'((low_to - low_from) / pace_ns[p]) - 2) begin
      report_error($sformatf("port %0d sent %0d cells while port 3 was held off", p, n));
    end
  end
  drain();
  check_counters("after the hold-off");
  interval_tags(conn_id(5, 0), conn_id(5, 1));
endtask

task automatic expect_tag(int c, int expected, string when);
  bit [63:0] row;
  mem_read(TABLE_ACT, c, row);
  if (row[15:10] != 6'(expected)) begin
    report_error($sformatf("%s: act row %0d holds tag %0d, %0d expected", when, c, row[15:10], expected));
  end
endtask

function automatic int tag_after(int tag, int intervals);
  return (tag - 1 + intervals) % 63 + 1;
endfunction

// interval tags: a connection idle for two intervals is no longer recent, and counts again when it sends
task automatic interval_tags(int idle_conn, int probe_conn);
  tx_item item;
  bit [63:0] row;
  real seen;
  real interval_ns;
  int tag;
  interval_ns = 1024.0 * slot_ns;
  wait_interval_change(5, 0, 3.0 * interval_ns);
  send_arrival(probe_conn, KIND_DATA, 0, 0, 0, item);
  wait_interval_change(5, 1, 1.2 * interval_ns);
  seen = $realtime;

  // one arrival in the next interval
  #(seen + 12000.0 - $realtime);
  send_arrival(idle_conn, KIND_DATA, 0, 0, 0, item);
  mem_read(TABLE_ACT, idle_conn, row);
  tag = row[15:10];
  if (tag == 0) begin
    report_error($sformatf("act row %0d holds tag 0 right after an arrival", idle_conn));
  end
  mem_read(TABLE_ACT, probe_conn, row);
  if (row[15:10] != 0 && row[15:10] != 6'(tag_after(tag, 62))) begin
    report_error($sformatf("act row %0d holds tag %0d, one interval before tag %0d", probe_conn, row[15:10], tag));
  end
  #(seen + interval_ns + 12000.0 - $realtime);
  reg_expect(port_reg(5, ACTIVE_COUNT), 1, "ACTIVE_COUNT of port 5 after one arrival");
  reg_expect(port_reg(5, INPUT_COUNT), 1, "INPUT_COUNT of port 5 after one arrival");

  // no arrival for two intervals
  #(seen + 3.0 * interval_ns + 12000.0 - $realtime);
  expect_tag(idle_conn, 0, "two intervals without arrivals");
  expect_tag(probe_conn, 0, "four intervals without arrivals");
  reg_expect(port_reg(5, ACTIVE_COUNT), 0, "ACTIVE_COUNT of port 5 with no arrival");

  // the return, three intervals on
  send_arrival(idle_conn, KIND_DATA, 0, 0, 0, item);
  expect_tag(idle_conn, tag_after(tag, 3), "arrival three intervals after the last");
  $display("holdoff: interval tag %0d, then 0 after two idle intervals, then %0d", tag, tag_after(tag, 3));
  #(seen + 4.0 * interval_ns + 12000.0 - $realtime);
  reg_expect(port_reg(5, ACTIVE_COUNT), 1, "ACTIVE_COUNT of port 5 after the return");
  reg_expect(port_reg(5, INPUT_COUNT), 1, "INPUT_COUNT of port 5 after the return");
  if ($realtime > seen + 5.0 * interval_ns - 15000.0) begin
    report_error("interval tag reads ran into the next interval");
  end
  drain();
endtask

task automatic run_fifo_full();
  bit [31:0] value;
  int edges;
  int lost;
  int resets;
  power_up();
  standard_setup(2, 4095);
  clear_counters();
  set_pool_size(300);
  set_port_ready(8'h00);
  wait_grants(300, 100000.0);

  // The engine takes one arrival a slot, and at 106 MHz that alone hides a FIFO that raises arr_hold an entry or two
  // late. The floods run with a 50 ns core clock so that the allowance of two descriptors is really used.
  core_period_ns = 50.0;
  slot_ns = 450.0;
  #200;

  // flood within the allowance: arr_hold must rise and nothing may be lost
  edges = hold_edges;
  for (int i = 0; i < 5; i++) begin
    late_begins[i] = 0;
  end
  traffic_budget = 300;
  traffic_on = 1;
  wait (traffic_budget == 0);
  traffic_on = 0;
  traffic_budget = -1;
  wait (tx_queue.size() == 0 && tx_current == null);
  #(20.0 * slot_ns);
  $display("fifo_full: arr_hold high at %0d arr_clk edges of the flood", hold_edges - edges);

  // descriptors after arr_hold: the sender used the whole allowance, up to the fourth cycle
  $display("fifo_full: descriptors begun 1 to 4 cycles after arr_hold was seen: %0d %0d %0d %0d", late_begins[1],
           late_begins[2], late_begins[3], late_begins[4]);
  if (late_begins[4] == 0) begin
    report_error("no descriptor began in the fourth cycle after arr_hold was seen");
  end
  if (hold_edges - edges < 10) begin
    report_error("arr_hold never rose while the arrival bus was flooded");
  end
  reg_expect(STATUS, 32'h1, "STATUS after a flood within the allowance", 32'h41);
  foreach (traffic_conns[i]) begin
    model.settle_connection(traffic_conns[i]);
  end
  reg_expect(CNT_ARRIVALS, 32'(model.arrivals_counted()), "CNT_ARRIVALS after the flood");

  // the same flood ignoring arr_hold must lose descriptors and set the overflow flag
  wait_grants(300, 100000.0);
  for (int i = 0; i < 300; i++) begin
    tx_item item;
    item = make_arrival(grant_pool.pop_front(), traffic_conns[i % traffic_conns.size()], KIND_DATA, 0, 0, 0, 0);
    item.ignore_hold = 1;
    item.may_be_lost = 1;
    tx_queue.push_back(item);
  end
  wait (tx_queue.size() == 0 && tx_current == null);
  #(20.0 * slot_ns);
  reg_expect(STATUS, 32'h41, "STATUS after descriptors sent past arr_hold", 32'h41);
  reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS.overflow", 32'h4);
  core_period_ns = nominal_period_ns;
  slot_ns = 9.0 * core_period_ns;
  drain();
  lost = model.lost_count;
  $display("fifo_full: %0d descriptors lost past arr_hold", lost);
  if (lost == 0) begin
    report_error("overflow flagged, but every descriptor arrived");
  end
  check_counters("after the overflow");

  // only an interface reset clears the flag
  set_pool_size(64);
  resets = grant_reset_count;
  hold_engine(32'h2);
  #2000;
  release_engine();
  reg_expect(STATUS, 32'h1, "STATUS after an interface reset", 32'h41);
  wait_grants(64, 20000.0);
  clear_counters();
  traffic_on = 1;
  #20000;
  drain();
  check_counters("after the interface reset");
endtask

task automatic expect_reset_value(bit [6:0] address, bit [31:0] expected, string name);
  reg_expect(address, expected, {name, " reset value"});
endtask

task automatic check_mask(bit [6:0] address, bit [31:0] mask, string name);
  bit [31:0] old;
  reg_read(address, old);
  reg_write(address, 32'hFFFF_FFFF);
  reg_expect(address, mask, {name, " after writing all ones"});
  reg_write(address, 32'h0);
  reg_expect(address, 32'h0, {name, " after writing zero"});
  reg_write(address, 32'hA5A5_A5A5 & mask);
  reg_expect(address, 32'hA5A5_A5A5 & mask, {name, " after writing a pattern"});
  reg_write(address, old);
endtask

task automatic check_read_only(bit [6:0] address, string name);
  bit [31:0] old;
  reg_read(address, old);
  reg_write(address, ~old);
  reg_expect(address, old, {name, " after a write"});
endtask

task automatic run_regmap();
  bit [31:0] value;
  bit [63:0] row;
  bit [63:0] previous;
  bit [63:0] before_ignored;
  bit [6:0] unlisted[$];
  int counted;
  power_up();
  wait_grants(64, 20000.0);
  #(40.0 * slot_ns);

  // reset values
  expect_reset_value(ID, CHIP_ID, "ID");
  expect_reset_value(CONTROL, 0, "CONTROL");
  expect_reset_value(BIST_CONTROL, 0, "BIST_CONTROL");
  reg_expect(STATUS, 32'h1, "STATUS after the marker", 32'hFFFF_807F);
  expect_reset_value(IRQ_STATUS, 32'h2, "IRQ_STATUS");
  expect_reset_value(IRQ_ENABLE, 0, "IRQ_ENABLE");
  expect_reset_value(BIST_CYCLES, 0, "BIST_CYCLES");
  expect_reset_value(POOL_SIZE, 64, "POOL_SIZE");
  expect_reset_value(AVG_INTERVAL, 11776, "AVG_INTERVAL");
  expect_reset_value(DEPTH_TH1, 4095, "DEPTH_TH1");
  expect_reset_value(DEPTH_TH2, 4095, "DEPTH_TH2");
  expect_reset_value(DEPTH_TH3, 4095, "DEPTH_TH3");
  expect_reset_value(EFCI_TH, 4095, "EFCI_TH");
  expect_reset_value(CI_TH, 4095, "CI_TH");
  expect_reset_value(NI_TH, 4095, "NI_TH");
  expect_reset_value(MEM_ADDR, 0, "MEM_ADDR");
  expect_reset_value(MEM_WDATA0, 0, "MEM_WDATA0");
  expect_reset_value(MEM_WDATA1, 0, "MEM_WDATA1");
  expect_reset_value(MEM_CMD, 0, "MEM_CMD");
  expect_reset_value(MEM_RDATA0, 0, "MEM_RDATA0");
  expect_reset_value(MEM_RDATA1, 0, "MEM_RDATA1");
  expect_reset_value(CNT_ARRIVALS, 0, "CNT_ARRIVALS");
  expect_reset_value(CNT_DROPS, 0, "CNT_DROPS");
  expect_reset_value(CNT_DISCARDS, 0, "CNT_DISCARDS");
  expect_reset_value(CNT_DEPARTURES, 0, "CNT_DEPARTURES");
  expect_reset_value(CNT_GRANTS, 64, "CNT_GRANTS");
  expect_reset_value(OUTSTANDING, 64, "OUTSTANDING");
  expect_reset_value(FREE_COUNT, 4032, "FREE_COUNT");
  expect_reset_value(EPOCH, 1, "EPOCH");
  for (int p = 0; p < 8; p++) begin
    for (int offset = 0; offset < 8; offset++) begin
      expect_reset_value(port_reg(p, offset), 0, $sformatf("port %0d register %0d", p, offset));
    end
  end
  unlisted = '{7'h0F, 7'h16, 7'h17, 7'h20, 7'h2B, 7'h3F};
  foreach (unlisted[i]) begin
    reg_write(unlisted[i], 32'hFFFF_FFFF);
    reg_expect(unlisted[i], 0, "unlisted address");
  end

  // writable bits
  check_mask(IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
  check_mask(AVG_INTERVAL, 32'hF_FFFF, "AVG_INTERVAL");
  check_mask(DEPTH_TH1, 32'h1FFF, "DEPTH_TH1");
  check_mask(DEPTH_TH2, 32'h1FFF, "DEPTH_TH2");
  check_mask(DEPTH_TH3, 32'h1FFF, "DEPTH_TH3");
  check_mask(EFCI_TH, 32'h1FFF, "EFCI_TH");
  check_mask(CI_TH, 32'h1FFF, "CI_TH");
  check_mask(NI_TH, 32'h1FFF, "NI_TH");
  check_mask(MEM_ADDR, 32'h7_03FF, "MEM_ADDR");
  check_mask(MEM_WDATA0, 32'hFFFF_FFFF, "MEM_WDATA0");
  check_mask(MEM_WDATA1, 32'hFFFF_FFFF, "MEM_WDATA1");
  for (int p = 0; p < 8; p++) begin
    reg_expect(port_reg(p, LINK_RATE), 0, $sformatf("LINK_RATE %0d after writes to global registers", p));
    reg_expect(port_reg(p, LINK_CELLS), 0, $sformatf("LINK_CELLS %0d after writes to global registers", p));
  end
  for (int p = 0; p < 8; p++) begin
    check_mask(port_reg(p, PACE_INTERVAL), 32'hF_FFFF, $sformatf("PACE_INTERVAL %0d", p));
    check_mask(port_reg(p, LINK_RATE), 32'hFF_FFFF, $sformatf("LINK_RATE %0d", p));
    check_mask(port_reg(p, LINK_CELLS), 32'hF_FFFF, $sformatf("LINK_CELLS %0d", p));
    for (int offset = 3; offset < 8; offset++) begin
      check_read_only(port_reg(p, offset), $sformatf("port %0d register %0d", p, offset));
    end
  end
  mem_addr_cache = 0;
  mem_wdata0_cache = 0;
  mem_wdata1_cache = 0;
  model.pool_size = 8191;
  reg_write(POOL_SIZE, 32'hFFFF_FFFF);
  reg_expect(POOL_SIZE, 32'h1FFF, "POOL_SIZE after writing all ones");
  set_pool_size(64);
  foreach (unlisted[i]) begin
    check_read_only(unlisted[i], "unlisted address");
  end
  check_read_only(ID, "ID");
  check_read_only(BIST_CYCLES, "BIST_CYCLES");
  check_read_only(MEM_RDATA0, "MEM_RDATA0");
  check_read_only(MEM_RDATA1, "MEM_RDATA1");
  check_read_only(EPOCH, "EPOCH");
  reg_write(BIST_CONTROL, 32'hFFFF_FFFE);
  reg_expect(BIST_CONTROL, 0, "BIST_CONTROL reads zero");
  reg_expect(STATUS, 32'h1, "STATUS after writing BIST_CONTROL without bit 0", 32'h7F);

  // a long frame takes effect at bit 48, a short one not at all
  spi_frame(0, IRQ_ENABLE, 32'h5, value, 56);
  reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after a 56-bit frame");
  spi_frame(0, IRQ_ENABLE, 32'hA, value, 47);
  reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after a 47-bit frame");

  // W1C and the interrupt pin
  reg_write(IRQ_ENABLE, 32'h2);
  #100;
  if (irq !== 1'b1) begin
    report_error("irq low with IRQ_STATUS.engine_running set and enabled");
  end
  reg_write(IRQ_STATUS, 32'hD);
  reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after writing ones to clear bits");
  reg_write(IRQ_STATUS, 32'h2);
  reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing engine_running");
  #100;
  if (irq !== 1'b0) begin
    report_error("irq high with IRQ_STATUS clear");
  end
  reg_write(IRQ_ENABLE, 32'h0);

  // memory access with the engine running
  mem_read(TABLE_CONN, 1023, previous);
  mem_write(TABLE_CONN, 1023, 64'hFFFF_FFFF_FFFF_FFFF);
  mem_read(TABLE_CONN, 1023, row);
  if (row != {25'h1FF_FFFF, previous[38:0]}) begin
    report_error($sformatf("live conn write gave 0x%h over 0x%h, only bits 63:39 may change", row, previous));
  end
  mem_read(0, 5, previous);
  mem_write(0, 5, 64'h1234, 1);
  mem_read(0, 5, row);
  if (row != previous) begin
    report_error("refused link write changed the row");
  end
  mem_write(TABLE_ACT, 5, 64'h1234, 1);
  mem_write(TABLE_RM, 77, 64'hFFFF_FFFF_C0DE_4E21);
  mem_read(TABLE_RM, 77, row);
  if (row != 64'hC0DE_4E21) begin
    report_error($sformatf("rm row 77 reads 0x%h", row));
  end
  mem_read(7, 0, row, 1);
  mem_write(7, 0, 64'h1, 1);

  // a command with both bits or neither is ignored
  mem_read(TABLE_CONN, 1023, before_ignored);
  reg_write(MEM_ADDR, {13'b0, 3'(TABLE_RM), 6'b0, 10'd77});
  reg_write(MEM_WDATA0, 32'h1111_2222);
  reg_write(MEM_CMD, 32'h3);
  reg_write(MEM_CMD, 32'h0);
  reg_expect(MEM_RDATA0, before_ignored[31:0], "MEM_RDATA0 after commands with both bits and neither");
  mem_read(TABLE_RM, 77, row);
  if (row != 64'hC0DE_4E21) begin
    report_error($sformatf("rm row 77 reads 0x%h after commands with both bits and neither", row));
  end

  // memory access with the engine held
  hold_engine(32'h1);
  for (int t = 0; t < 4; t++) begin
    mem_write(t, 100 + t, 64'hFFFF_FFFF_FFFF_0000 | (16'h8421 << t));
    mem_read(t, 100 + t, row);
    if (row != 64'(16'(16'h8421 << t))) begin
      report_error($sformatf("link%0d row %0d reads 0x%h", t, 100 + t, row));
    end
  end
  mem_write(TABLE_ACT, 200, 64'hFFFF_FFFF_FFFF_ABCD);
  mem_read(TABLE_ACT, 200, row);
  if (row != 64'hABCD) begin
    report_error($sformatf("act row 200 reads 0x%h", row));
  end
  mem_write(TABLE_CONN, 200, 64'hDEAD_BEEF_0123_4567);
  mem_read(TABLE_CONN, 200, row);
  if (row != 64'hDEAD_BEEF_0123_4567) begin
    report_error($sformatf("conn row 200 reads 0x%h", row));
  end
  setup_connection(201, 2, 4095);
  setup_connection(202, 5, 0);
  mem_write(TABLE_RM, 78, 64'h5555_AAAA);
  mem_read(7, 0, row, 1);

  // both holds: the engine waits for the last one
  reg_write(CONTROL, 32'h3);
  interface_held = 1;
  reg_write(CONTROL, 32'h2);
  #20000;
  if (grant_reset_count != 1) begin
    report_error("engine restarted with interface_hold still set");
  end
  reg_expect(STATUS, 32'h8, "STATUS with interface_hold set", 32'hF);
  release_engine();

  // the sweep clears queue fields and act rows, and keeps the rest
  mem_read(TABLE_CONN, 200, row);
  if (row != {64'hDEAD_BEEF_0123_4567 & 64'hFFFF_FFF0_0000_0000}) begin
    report_error($sformatf("conn row 200 reads 0x%h after the sweep", row));
  end
  mem_read(TABLE_ACT, 200, row);
  if (row != 0) begin
    report_error($sformatf("act row 200 reads 0x%h after the sweep", row));
  end
  mem_read(TABLE_RM, 78, row);
  if (row != 64'h5555_AAAA) begin
    report_error($sformatf("rm row 78 reads 0x%h after the sweep", row));
  end

  // counters count, keep their value when read, and clear on any write
  clear_counters();
  set_port_ready(8'hFF);
  send_data(201, 5);
  send_data(202, 3);
  wait_quiet(3000.0);
  model.drained();
  reg_expect(CNT_ARRIVALS, 5, "CNT_ARRIVALS");
  reg_expect(CNT_ARRIVALS, 5, "CNT_ARRIVALS read again");
  reg_expect(CNT_DROPS, 3, "CNT_DROPS");
  reg_expect(CNT_DEPARTURES, 5, "CNT_DEPARTURES");
  reg_read(CNT_GRANTS, value);
  counted = model.grant_count;
  if (value != counted) begin
    report_error($sformatf("CNT_GRANTS %0d, %0d seen", value, counted));
  end
  reg_write(CNT_ARRIVALS, 32'h1234);
  reg_expect(CNT_ARRIVALS, 0, "CNT_ARRIVALS after a write");
  reg_write(CNT_DROPS, 32'h0);
  reg_expect(CNT_DROPS, 0, "CNT_DROPS after a write");
  reg_write(CNT_DEPARTURES, 32'hFFFF_FFFF);
  reg_expect(CNT_DEPARTURES, 0, "CNT_DEPARTURES after a write");
  reg_write(CNT_GRANTS, 32'h7);
  reg_expect(CNT_GRANTS, 0, "CNT_GRANTS after a write");
  reg_write(CNT_DISCARDS, 32'h7);
  reg_expect(CNT_DISCARDS, 0, "CNT_DISCARDS after a write");
  check_read_only(OUTSTANDING, "OUTSTANDING");
  check_read_only(FREE_COUNT, "FREE_COUNT");
endtask
