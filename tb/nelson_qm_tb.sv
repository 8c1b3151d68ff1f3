`timescale 1ns/1ps

package nelson_qm_tb_pkg;

  class tx_item;
    bit [15:0] words[6];
    bit marker;
    int marker_epoch;
    int buffer;
    int connection;
    int kind;
    bit clp;
    bit efci;
    bit [15:0] ccr;
    bit [15:0] mcr;
    int abort_after;
    bit ignore_hold;
    bit may_be_lost;
    bit done;
    real not_before;
    real started;
    real finished;
  endclass

endpackage

module nelson_qm_tb;
  import qm_model_pkg::*;
  import nelson_qm_tb_pkg::*;

  // register map
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] CONTROL = 7'h01;
  localparam bit [6:0] BIST_CONTROL = 7'h02;
  localparam bit [6:0] STATUS = 7'h03;
  localparam bit [6:0] IRQ_STATUS = 7'h04;
  localparam bit [6:0] IRQ_ENABLE = 7'h05;
  localparam bit [6:0] BIST_CYCLES = 7'h06;
  localparam bit [6:0] POOL_SIZE = 7'h07;
  localparam bit [6:0] AVG_INTERVAL = 7'h08;
  localparam bit [6:0] DEPTH_TH1 = 7'h09;
  localparam bit [6:0] DEPTH_TH2 = 7'h0A;
  localparam bit [6:0] DEPTH_TH3 = 7'h0B;
  localparam bit [6:0] EFCI_TH = 7'h0C;
  localparam bit [6:0] CI_TH = 7'h0D;
  localparam bit [6:0] NI_TH = 7'h0E;
  localparam bit [6:0] MEM_ADDR = 7'h10;
  localparam bit [6:0] MEM_WDATA0 = 7'h11;
  localparam bit [6:0] MEM_WDATA1 = 7'h12;
  localparam bit [6:0] MEM_CMD = 7'h13;
  localparam bit [6:0] MEM_RDATA0 = 7'h14;
  localparam bit [6:0] MEM_RDATA1 = 7'h15;
  localparam bit [6:0] CNT_ARRIVALS = 7'h18;
  localparam bit [6:0] CNT_DROPS = 7'h19;
  localparam bit [6:0] CNT_DISCARDS = 7'h1A;
  localparam bit [6:0] CNT_DEPARTURES = 7'h1B;
  localparam bit [6:0] CNT_GRANTS = 7'h1C;
  localparam bit [6:0] OUTSTANDING = 7'h1D;
  localparam bit [6:0] FREE_COUNT = 7'h1E;
  localparam bit [6:0] EPOCH = 7'h1F;

  localparam int PACE_INTERVAL = 0;
  localparam int LINK_RATE = 1;
  localparam int LINK_CELLS = 2;
  localparam int PORT_DEPTH = 3;
  localparam int FAIR_SHARE = 4;
  localparam int LOAD_RECIP = 5;
  localparam int ACTIVE_COUNT = 6;
  localparam int INPUT_COUNT = 7;

  localparam int TABLE_CONN = 4;
  localparam int TABLE_RM = 5;
  localparam int TABLE_ACT = 6;

  localparam bit [31:0] CHIP_ID = 32'h4E51_4D01;
  localparam int OC12_INTERVAL = 19207;

  // pads
  logic arr_clk = 0;
  logic [15:0] arr_data = 0;
  logic arr_frame = 0;
  wire dep_clk;
  wire [15:0] dep_data;
  wire dep_frame;
  logic core_clk = 0;
  logic rst_n = 1;
  logic [7:0] port_ready = 0;
  wire arr_hold;
  wire irq;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;

  nelson_qm dut (
    .arr_clk(arr_clk),
    .arr_data(arr_data),
    .arr_frame(arr_frame),
    .dep_clk(dep_clk),
    .dep_data(dep_data),
    .dep_frame(dep_frame),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_ready(port_ready),
    .arr_hold(arr_hold),
    .irq(irq),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  qm_model model;
  string test_name = "";
  real core_period_ns = 9.43;
  real nominal_period_ns = 9.43;
  real slot_ns = 84.87;
  real watchdog_ns = 4.0e6;
  int error_count = 0;

  // bench state
  bit monitor_on = 0;
  real rst_fall_time = 0;
  bit first_edge_check = 0;
  bit in_reset_window = 0;
  real window_start = 0;
  real first_low_in_window = 0;
  real partial_ok_until = 0;
  bit interface_held = 0;
  int hold_edges = 0;

  int dep_words = 0;
  bit [15:0] dep_buffer[6];
  bit dep_started_in_window = 0;
  real last_descriptor_time = 0;
  real last_departure_time = 0;
  int descriptors_seen = 0;
  int departures_seen = 0;
  int grants_seen = 0;
  int partial_departures = 0;
  int port_departures[8];
  real port_ready_low_since[8];
  real departure_times[$];
  int departure_ports[$];
  bit rotation_check = 0;
  int last_port = -1;
  real pace_ns[8];
  real pace_best[8];
  int pace_count[8];
  real pace_tolerance = 120.0;

  int grant_pool[$];
  int grant_reset_count = 0;
  int markers_answered = 0;
  int last_grant_reset_epoch = 0;
  real last_grant_reset_time = 0;
  bit awaiting_marker = 0;
  real marker_delay_ns = 0;
  real hold_after_reset_until = 0;
  tx_item pending_marker;
  int markers_dropped = 0;
  bit hold_in_force = 0;
  real hold_effective = 0;
  int kept_windows = 0;
  bit hold_before = 1;
  real release_min = 1.0e9;
  real release_max = 0;

  tx_item tx_queue[$];
  tx_item tx_current;
  int tx_word = 0;
  bit hold_seen = 1;
  int hold_cycles = 0;
  int hold_credit = 0;
  int hold_allowance = 2;
  int late_begins[5];
  int arrivals_sent = 0;
  int arrivals_accepted = 0;
  real arrival_times[$];

  bit traffic_on = 0;
  int traffic_budget = -1;
  int grant_reserve = 0;
  int traffic_conns[$];
  int traffic_next_index = 0;
  real traffic_gap_ns = 0;
  real traffic_next_time = 0;

  bit [31:0] mem_addr_cache = 0;
  bit [31:0] mem_wdata0_cache = 0;
  bit [31:0] mem_wdata1_cache = 0;
  int spi_frames = 0;

  function automatic int conn_id(int p, int k);
    return (k * 131 + p * 17 + 3) % 1024;
  endfunction

  function automatic bit [6:0] port_reg(int p, int offset);
    return 7'(8'h40 + 8 * p + offset);
  endfunction

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic fail_now(string text);
    $display("ERROR %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endtask

  // clocks and the watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    nominal_period_ns = core_period_ns;
    slot_ns = 9.0 * core_period_ns;

    // From a random start an asynchronous clear acts only on an edge, so rst_n falls and spi_cs_n rises after time 0.
    #1;
    rst_n = 0;
    spi_cs_n = 1;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #3.1;
        forever #5.0 arr_clk = ~arr_clk;
      end
    join_none
  end

  always #2000 begin
    if (error_count + model.errors > 25) begin
      $display("BENCH FAIL %0d errors by %0.1f ns", error_count + model.errors, $realtime);
      $finish;
    end
  end

  // departure bus receiver
  always @(posedge dep_clk) begin
    if (monitor_on) begin
      if (dep_frame === 1'b1) begin
        if (dep_words == 0) begin
          dep_started_in_window = in_reset_window && $realtime > window_start;
        end
        dep_buffer[dep_words] = dep_data;
        dep_words++;
        if (dep_words == 6) begin
          take_descriptor();
          dep_words = 0;
        end
      end else begin
        if (dep_words != 0) begin
          partial_departures++;
          if ($realtime > partial_ok_until && !interface_held && rst_n) begin
            report_error($sformatf("departure frame fell after %0d words", dep_words));
          end
        end
        dep_words = 0;
      end
    end
  end

  function automatic void take_descriptor();
    bit [15:0] w[6];
    real now;
    now = $realtime;
    for (int i = 0; i < 6; i++) begin
      w[i] = dep_buffer[i];
    end
    last_descriptor_time = now;
    descriptors_seen++;
    if (dep_started_in_window && !w[0][13]) begin
      report_error($sformatf("descriptor %h %h %h started while the engine was held", w[0], w[1], w[2]));
    end
    if (w[0][13]) begin
      grant_reset_seen(w[1][15:12], now);
    end
    model.descriptor(w, now);
    if (w[0][13]) begin
      if (in_reset_window) begin
        model.reset_begin();
      end
      return;
    end
    if (w[0][14]) begin
      grant_pool.push_back(int'(w[1][11:0]));
      grants_seen++;
    end
    if (w[0][15]) begin
      departure_seen(w, now);
    end
  endfunction

  // The last word is sampled 5 ns after the edge that launched it, and arr_hold may fall on the edge 320 ns after
  // that launch, where the bench still samples the old value.
  function automatic void grant_reset_seen(int epoch, real now);
    if (hold_in_force && hold_effective < now + 200.0) begin
      kept_windows++;
      if (window_start < hold_effective + 150.0) begin
        window_start = hold_effective + 150.0;
      end
    end else begin
      in_reset_window = 0;
      first_low_in_window = 0;
    end
    hold_after_reset_until = now + 315.0;
    grant_pool.delete();
    grant_reset_count++;
    last_grant_reset_epoch = epoch;
    last_grant_reset_time = now;
    last_port = -1;
    for (int p = 0; p < 8; p++) begin
      pace_count[p] = 0;
    end
    answer_grant_reset();
  endfunction

  function automatic void departure_seen(bit [15:0] w[6], real now);
    int p;
    p = w[2][15:13];
    departures_seen++;
    port_departures[p]++;
    departure_times.push_back(now);
    departure_ports.push_back(p);
    last_departure_time = now;
    if (port_ready_low_since[p] >= 0 && now > port_ready_low_since[p] + 600.0) begin
      report_error($sformatf("buffer %0d left on port %0d, whose port_ready fell at %0.1f ns", w[0][11:0], p,
                             port_ready_low_since[p]));
    end
    if (rotation_check) begin
      if (last_port >= 0 && p != (last_port + 1) % 8) begin
        report_error($sformatf("port %0d served after port %0d with every port backlogged", p, last_port));
      end
      last_port = p;
    end

    // the n-th departure of a port is at least (n - m - 1) intervals after the m-th
    if (pace_ns[p] > 0) begin
      real value;
      if (pace_count[p] > 1) begin
        real bound;
        bound = (pace_count[p] - 1) * pace_ns[p] + pace_best[p];
        if (now < bound - pace_tolerance) begin
          report_error($sformatf("port %0d departure %0d at %0.1f ns, pacing allows %0.1f ns at the earliest", p,
                                 pace_count[p], now, bound));
        end
      end
      value = now - pace_count[p] * pace_ns[p];
      if (pace_count[p] == 0 || value > pace_best[p]) begin
        pace_best[p] = value;
      end
      pace_count[p]++;
    end
  endfunction

  // arrival bus sender, the cell-memory chip's side
  always @(posedge arr_clk) begin
    hold_seen <= arr_hold;
    hold_cycles <= (arr_hold === 1'b1) ? hold_cycles + 1 : 0;
    if (arr_hold !== 1'b1) begin
      hold_credit = hold_allowance;
    end
    if (monitor_on) begin
      if (rst_n && $realtime < hold_after_reset_until && arr_hold !== 1'b1) begin
        report_error("arr_hold fell less than 32 arr_clk cycles after the grant reset left the bus");
      end
      if (!rst_n && $realtime > rst_fall_time + 1.0) begin
        if (arr_hold !== 1'b1) begin
          report_error("arr_hold low while rst_n is low");
        end
        if (dep_frame !== 1'b0) begin
          report_error("departure frame high while rst_n is low");
        end
        if (irq !== 1'b0) begin
          report_error("irq high while rst_n is low");
        end
      end
      if (first_edge_check && rst_n) begin
        first_edge_check = 0;
        if (arr_hold !== 1'b1) begin
          report_error("arr_hold low at the first arr_clk edge after rst_n rose");
        end
      end
      if (in_reset_window && $realtime > window_start && arr_hold !== 1'b1 && first_low_in_window == 0) begin
        first_low_in_window = $realtime;
        report_error("arr_hold low while a reset or hold is in force, before its grant reset left the bus");
      end
      if (arr_hold === 1'b1) begin
        hold_edges++;
      end
      if (rst_n && hold_before && arr_hold === 1'b0 && grant_reset_count > 0 && $realtime < last_grant_reset_time + 2000.0) begin
        if ($realtime - last_grant_reset_time < release_min) begin
          release_min = $realtime - last_grant_reset_time;
        end
        if ($realtime - last_grant_reset_time > release_max) begin
          release_max = $realtime - last_grant_reset_time;
        end
      end
      hold_before = (arr_hold === 1'b1);
    end
  end

  // after arr_hold is seen, two more descriptors may begin, within four cycles of the first edge that saw it
  function automatic bit may_begin(tx_item item);
    if ($realtime < item.not_before) begin
      return 0;
    end
    if (item.ignore_hold) begin
      return 1;
    end
    if (hold_seen !== 1'b1) begin
      return 1;
    end
    if (hold_credit > 0 && hold_cycles <= 4) begin
      hold_credit--;
      late_begins[hold_cycles]++;
      return 1;
    end
    return 0;
  endfunction

  always @(negedge arr_clk) begin
    if (tx_current != null) begin
      tx_word++;
      if (tx_current.abort_after == tx_word) begin
        arr_frame <= 0;
        arr_data <= 16'($urandom);
        tx_current.done = 1;
        tx_current = null;
      end else begin
        arr_data <= tx_current.words[tx_word];
        if (tx_word == 5) begin
          tx_current.finished = $realtime + 5.0;
          arrival_complete(tx_current);
          tx_current = null;
        end
      end
    end else if (tx_queue.size() > 0 && may_begin(tx_queue[0])) begin
      tx_current = tx_queue.pop_front();
      tx_word = 0;
      tx_current.started = $realtime + 5.0;
      arr_frame <= 1;
      arr_data <= tx_current.words[0];
    end else begin
      arr_frame <= 0;
      arr_data <= 16'($urandom);
    end
  end

  function automatic void arrival_complete(tx_item item);
    qm_arrival a;
    item.done = 1;
    if (item.marker) begin
      model.marker_sent(item.marker_epoch);
      if (item == pending_marker) begin
        pending_marker = null;
        awaiting_marker = 0;
        markers_answered++;
      end
      return;
    end
    arrivals_sent++;
    a = model.arrival(item.buffer, item.connection, item.kind, item.clp, item.efci, item.ccr, item.mcr,
                      item.may_be_lost, item.started, item.finished);
    if (a != null) begin
      arrivals_accepted++;
      arrival_times.push_back(item.finished);
    end
  endfunction

  function automatic tx_item make_arrival(int buffer, int c, int kind, bit clp, bit efci, bit [15:0] ccr, bit [15:0] mcr);
    tx_item item;
    item = new();
    item.buffer = buffer;
    item.connection = c;
    item.kind = kind;
    item.clp = clp;
    item.efci = efci;
    item.ccr = ccr;
    item.mcr = mcr;
    item.words[0] = {kind[1:0], clp, efci, buffer[11:0]};
    item.words[1] = {4'h0, 2'($urandom), c[9:0]};
    item.words[2] = ccr;
    item.words[3] = mcr;
    item.words[4] = 16'($urandom);
    item.words[5] = 16'($urandom);
    return item;
  endfunction

  function automatic tx_item make_marker(int epoch);
    tx_item item;
    item = new();
    item.marker = 1;
    item.marker_epoch = epoch;
    item.words[0] = {2'b11, 14'($urandom)};
    item.words[1] = {epoch[3:0], 12'($urandom)};
    item.words[2] = 0;
    item.words[3] = 0;
    item.words[4] = 16'($urandom);
    item.words[5] = 16'($urandom);
    return item;
  endfunction

  // answer to a grant reset: forget the grants, drop what has not begun, queue the marker
  function automatic void answer_grant_reset();
    foreach (tx_queue[i]) begin
      if (tx_queue[i].marker) begin
        markers_dropped++;
      end
      tx_queue[i].done = 1;
    end
    tx_queue.delete();
    pending_marker = make_marker(last_grant_reset_epoch);
    pending_marker.not_before = $realtime + marker_delay_ns;
    tx_queue.push_back(pending_marker);
    awaiting_marker = 1;
  endfunction

  // every buffer the bench holds is granted once and held once
  function automatic void check_grants_unique(string when);
    bit seen[int];
    int held;
    held = grant_pool.size();
    foreach (grant_pool[i]) begin
      if (seen.exists(grant_pool[i])) begin
        report_error($sformatf("%s: buffer %0d held twice", when, grant_pool[i]));
      end
      seen[grant_pool[i]] = 1;
      if (model.buffer_state[grant_pool[i]] != BUFFER_HELD) begin
        report_error($sformatf("%s: held buffer %0d is %s in the model", when, grant_pool[i],
                               model.buffer_state[grant_pool[i]].name()));
      end
    end
    foreach (tx_queue[i]) begin
      if (!tx_queue[i].marker) begin
        held++;
      end
    end
    if (tx_current != null && !tx_current.marker) begin
      held++;
    end
    if (held != model.held) begin
      report_error($sformatf("%s: bench holds %0d buffers, the model %0d", when, held, model.held));
    end
  endfunction

  // steady traffic over a list of connections
  always @(posedge arr_clk) begin
    if (traffic_on && !awaiting_marker && grant_pool.size() > grant_reserve && tx_queue.size() < 2 &&
        traffic_conns.size() > 0 && $realtime >= traffic_next_time && traffic_budget != 0) begin
      int c;
      c = traffic_conns[traffic_next_index % traffic_conns.size()];
      traffic_next_index++;
      tx_queue.push_back(make_arrival(grant_pool.pop_front(), c, KIND_DATA, ($urandom % 8) == 0, ($urandom % 8) == 0, 0, 0));
      traffic_next_time = $realtime + traffic_gap_ns;
      if (traffic_budget > 0) begin
        traffic_budget--;
      end
    end
  end

  task automatic send_arrival(int c, int kind, bit clp, bit efci, bit [15:0] ccr, output tx_item item, input bit wait_done = 1,
                             input bit [15:0] mcr = 16'h4000);
    real limit;
    limit = $realtime + 100000.0;
    while ((awaiting_marker || grant_pool.size() == 0) && $realtime < limit) begin
      #10;
    end
    if (grant_pool.size() == 0) begin
      fail_now("no grant to send an arrival with");
    end
    item = make_arrival(grant_pool.pop_front(), c, kind, clp, efci, ccr, mcr);
    tx_queue.push_back(item);
    if (wait_done) begin
      wait (item.done);
    end
  endtask

  task automatic send_data(int c, int count);
    tx_item item;
    for (int i = 0; i < count; i++) begin
      send_arrival(c, KIND_DATA, 0, 0, 0, item, 0);
    end
    wait (item.done);
  endtask

  // SPI master, mode 0, 20 MHz
  // One process shifts every frame, so that the frame loop is built once: as a task inlined at every register
  // access it made the bench's C++ take a quarter of an hour to compile.
  bit spi_request;
  bit spi_request_read;
  bit [6:0] spi_request_address;
  bit [31:0] spi_request_data;
  int spi_request_bits;
  bit [31:0] spi_request_result;
  real spi_last_edge_time;

  always begin
    bit [47:0] frame;
    bit [47:0] received;
    wait (spi_request);
    frame = {spi_request_read, spi_request_address, 8'h00, spi_request_data};
    received = 0;
    spi_cs_n = 0;
    for (int i = 0; i < spi_request_bits; i++) begin
      spi_mosi = (i < 48) ? frame[47-i] : 1'($urandom);
      #25;
      spi_sclk = 1;
      if (i < 48) begin
        received[47-i] = spi_miso;
      end
      if (i == 47) begin
        spi_last_edge_time = $realtime;
      end
      #25;
      spi_sclk = 0;
    end
    #10;
    spi_cs_n = 1;
    spi_mosi = 0;
    #110;
    spi_request_result = received[31:0];
    spi_frames++;
    if (spi_request_read && spi_request_bits >= 48 && received[39:32] !== 8'h00) begin
      report_error($sformatf("spi_miso not low in the turnaround of a read of 0x%h", spi_request_address));
    end
    spi_request = 0;
  end

  task automatic spi_frame(input bit read, input bit [6:0] address, input bit [31:0] data, output bit [31:0] result,
                           input int bits = 48);
    spi_request_read = read;
    spi_request_address = address;
    spi_request_data = data;
    spi_request_bits = bits;
    spi_request = 1;
    wait (!spi_request);
    result = spi_request_result;
  endtask

  task automatic reg_write(bit [6:0] address, bit [31:0] data);
    bit [31:0] unused;
    spi_frame(0, address, data, unused);
    if (address == MEM_ADDR) begin
      mem_addr_cache = data & 32'h0007_03FF;
    end
    if (address == MEM_WDATA0) begin
      mem_wdata0_cache = data;
    end
    if (address == MEM_WDATA1) begin
      mem_wdata1_cache = data;
    end
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] data);
    spi_frame(1, address, 0, data);
  endtask

  task automatic reg_expect(bit [6:0] address, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h (mask 0x%h)", what, address, value, expected, mask));
    end
  endtask

  task automatic mem_access(bit write, int table_number, int row, bit [63:0] data, output bit [63:0] result,
                            output bit refused);
    bit [31:0] address;
    bit [31:0] command;
    bit [31:0] low;
    bit [31:0] high;
    address = {13'b0, 3'(table_number), 6'b0, 10'(row)};
    if (address != mem_addr_cache) begin
      reg_write(MEM_ADDR, address);
    end
    if (write && data[31:0] != mem_wdata0_cache) begin
      reg_write(MEM_WDATA0, data[31:0]);
    end
    if (write && data[63:32] != mem_wdata1_cache) begin
      reg_write(MEM_WDATA1, data[63:32]);
    end
    reg_write(MEM_CMD, write ? 32'h2 : 32'h1);
    reg_read(MEM_CMD, command);
    if (command[0]) begin
      report_error($sformatf("MEM_CMD still busy one frame after an access to table %0d row %0d", table_number, row));
    end
    refused = command[1];
    result = 0;
    if (!write) begin
      reg_read(MEM_RDATA0, low);
      high = 0;
      if (table_number == TABLE_CONN || table_number == 7) begin
        reg_read(MEM_RDATA1, high);
      end
      result = {high, low};
    end
  endtask

  task automatic mem_write(int table_number, int row, bit [63:0] data, bit expect_refused = 0);
    bit [63:0] unused;
    bit refused;
    mem_access(1, table_number, row, data, unused, refused);
    if (refused != expect_refused) begin
      report_error($sformatf("write to table %0d row %0d %s", table_number, row, refused ? "refused" : "not refused"));
    end
  endtask

  task automatic mem_read(int table_number, int row, output bit [63:0] data, input bit expect_refused = 0);
    bit refused;
    mem_access(0, table_number, row, 0, data, refused);
    if (refused != expect_refused) begin
      report_error($sformatf("read of table %0d row %0d %s", table_number, row, refused ? "refused" : "not refused"));
    end
  endtask

  function automatic bit [63:0] conn_row(int port, int limit, int pair, int pair_port);
    return {3'(pair_port), 10'(pair), 12'(limit), 3'(port), 36'b0};
  endfunction

  task automatic setup_connection(int c, int port, int limit, int pair = 0, int pair_port = 0);
    mem_write(TABLE_CONN, c, conn_row(port, limit, pair, pair_port));
    model.set_connection(c, port, limit, pair, pair_port);
  endtask

  task automatic set_rm_row(int c, bit [15:0] ccr, bit [15:0] mcr);
    mem_write(TABLE_RM, c, {32'b0, mcr, ccr});
    model.set_rm(c, ccr, mcr);
  endtask

  // the model takes a raise before the write and a cut once grants in flight are out
  task automatic set_pool_size(int size);
    if (size >= model.pool_size) begin
      model.pool_size = size;
    end
    reg_write(POOL_SIZE, size);
    if (size < model.pool_size) begin
      fork
        begin
          #3000;
          model.pool_size = size;
        end
      join_none
    end
  endtask

  task automatic set_pace(int p, int interval);
    reg_write(port_reg(p, PACE_INTERVAL), interval);
    pace_ns[p] = interval * core_period_ns / 256.0;
    pace_count[p] = 0;
  endtask

  task automatic set_port_ready(bit [7:0] value);
    for (int p = 0; p < 8; p++) begin
      if (port_ready[p] && !value[p]) begin
        port_ready_low_since[p] = $realtime;
      end
      if (value[p]) begin
        port_ready_low_since[p] = -1;
      end
    end
    port_ready = value;
  endtask

  // resets
  task automatic open_reset_window(real grace);
    model.reset_begin();
    in_reset_window = 1;
    window_start = $realtime + grace;
    first_low_in_window = 0;
  endtask

  task automatic wait_engine_running(int resets_before, real limit_ns = 400000.0);
    real limit;
    limit = $realtime + limit_ns;
    while (!(grant_reset_count > resets_before && !awaiting_marker) &&
           $realtime < limit) begin
      #20;
    end
    if (grant_reset_count <= resets_before) begin
      fail_now("no grant reset after the engine was released");
    end
    if (awaiting_marker) begin
      fail_now("marker not sent after the grant reset");
    end
  endtask

  task automatic hold_engine(bit [31:0] value);
    if (value[1]) begin
      interface_held = 1;
    end
    reg_write(CONTROL, value);
    hold_in_force = 1;
    hold_effective = spi_last_edge_time;
    open_reset_window(300.0);
  endtask

  task automatic release_engine();
    int resets_earlier;
    resets_earlier = grant_reset_count;
    reg_write(CONTROL, 0);
    hold_in_force = 0;
    fork
      begin
        #300;
        interface_held = 0;
      end
    join_none
    wait_engine_running(resets_earlier);
  endtask

  task automatic power_up();
    rst_n = 0;
    set_port_ready(0);
    for (int p = 0; p < 8; p++) begin
      port_ready_low_since[p] = -1;
      pace_ns[p] = 0;
    end
    rst_fall_time = 0;
    in_reset_window = 1;
    window_start = 100.0;
    #100;
    monitor_on = 1;
    #300;
    rst_n = 1;
    first_edge_check = 1;
    wait_engine_running(0);
  endtask

  task automatic pin_reset(real low_ns);
    int resets_earlier;
    resets_earlier = grant_reset_count;
    rst_n = 0;
    rst_fall_time = $realtime;
    hold_in_force = 0;
    model.pin_reset();
    in_reset_window = 1;
    window_start = $realtime + 1.0;
    first_low_in_window = 0;
    partial_ok_until = $realtime + low_ns + 50.0;
    mem_addr_cache = 0;
    mem_wdata0_cache = 0;
    mem_wdata1_cache = 0;
    for (int p = 0; p < 8; p++) begin
      pace_ns[p] = 0;
    end
    #(low_ns);
    rst_n = 1;
    first_edge_check = 1;
  endtask

  task automatic wait_grants(int count, real limit_ns);
    real limit;
    limit = $realtime + limit_ns;
    while (grant_pool.size() < count && $realtime < limit) begin
      #50;
    end
    if (grant_pool.size() < count) begin
      report_error($sformatf("bench holds %0d grants, expected %0d", grant_pool.size(), count));
    end
  endtask

  task automatic wait_departures(int count, real limit_ns, string what);
    real limit;
    limit = $realtime + limit_ns;
    while (departures_seen < count && $realtime < limit) begin
      #20;
    end
    if (departures_seen < count) begin
      fail_now($sformatf("%s: %0d departures missing after %0.0f ns", what, count - departures_seen, limit_ns));
    end
  endtask

  task automatic wait_quiet(real quiet_ns, real limit_ns = 200000.0);
    real limit;
    limit = $realtime + limit_ns;
    while (($realtime < last_descriptor_time + quiet_ns || tx_queue.size() > 0 || tx_current != null) &&
           $realtime < limit) begin
      #100;
    end
    if ($realtime >= limit) begin
      report_error("the buses never went quiet");
    end
  endtask

  // connections spread over the table, k-th of port p
  task automatic standard_setup(int per_port, int limit, bit [31:0] hold_value = 1);
    hold_engine(hold_value);
    traffic_conns.delete();
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < 8; p++) begin
        setup_connection(conn_id(p, k), p, limit);
        traffic_conns.push_back(conn_id(p, k));
      end
    end
    release_engine();
  endtask

  task automatic drain();
    real limit;
    traffic_on = 0;
    limit = $realtime + 400000.0;
    while ((tx_queue.size() > 0 || tx_current != null) && $realtime < limit) begin
      #50;
    end
    set_port_ready(8'hFF);
    #1000;
    while ($realtime < last_departure_time + 3000.0 && $realtime < limit) begin
      #200;
    end
    for (int p = 0; p < 8; p++) begin
      reg_expect(port_reg(p, PORT_DEPTH), 0, $sformatf("port %0d depth after draining", p));
    end
    model.drained();
  endtask

  task automatic clear_counters();
    wait_quiet(1500.0);
    reg_write(CNT_ARRIVALS, 32'h1);
    reg_write(CNT_DROPS, 32'hFFFF_FFFF);
    reg_write(CNT_DISCARDS, 32'h0);
    reg_write(CNT_DEPARTURES, 32'h5A5A_5A5A);
    reg_write(CNT_GRANTS, 32'h0);
    model.clear_counters();
  endtask

  task automatic check_counters(string when);
    bit [31:0] value;
    longint outstanding;
    wait_quiet(2000.0);
    outstanding = model.held + model.lost_outstanding;
    reg_expect(CNT_ARRIVALS, 32'(model.arrivals_counted()), {when, ", CNT_ARRIVALS"});
    reg_expect(CNT_DROPS, 32'(model.drop_count), {when, ", CNT_DROPS"});
    reg_read(CNT_DISCARDS, value);
    if (value < model.discard_low || value > model.discard_high) begin
      report_error($sformatf("%s, CNT_DISCARDS %0d, expected %0d to %0d", when, value, model.discard_low, model.discard_high));
    end
    reg_expect(CNT_DEPARTURES, 32'(model.departure_count), {when, ", CNT_DEPARTURES"});
    reg_expect(CNT_GRANTS, 32'(model.grant_count), {when, ", CNT_GRANTS"});
    reg_expect(OUTSTANDING, 32'(outstanding), {when, ", OUTSTANDING"});
    reg_expect(FREE_COUNT, 32'(4096 - outstanding - (model.arrivals_counted() - model.departure_count)), {when, ", FREE_COUNT"});
    $display("counters %s: arrivals %0d drops %0d discards %0d departures %0d grants %0d outstanding %0d", when,
             model.arrivals_counted(), model.drop_count, value, model.departure_count, model.grant_count, outstanding);
  endtask

  // the cells of a window, as a rate in Mcells/s
  function automatic real rate_of(real times[$], real from, real to);
    int n;
    n = 0;
    foreach (times[i]) begin
      if (times[i] >= from && times[i] < to) begin
        n++;
      end
    end
    return n * 1000.0 / (to - from);
  endfunction

  `include "nelson_qm_tests.svh"

  // one process a run keeps each compiled coroutine small
  bit run_started = 0;
  bit run_done = 0;
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "paced") begin
      run_paced();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      run_bist();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "reset_pin") begin
      run_reset_pin();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "reset_soft") begin
      run_reset_soft();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "startup") begin
      run_startup();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "drops") begin
      run_drops();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "same_slot") begin
      run_same_slot();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "rm_rewrite") begin
      run_rm_rewrite();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "holdoff") begin
      run_holdoff();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "fifo_full") begin
      run_fifo_full();
      run_done = 1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "regmap") begin
      run_regmap();
      run_done = 1;
    end
  end

  initial begin
    model = new();
    for (int p = 0; p < 8; p++) begin
      port_ready_low_since[p] = -1;
      pace_ns[p] = 0;
      pace_count[p] = 0;
      pace_best[p] = 0;
      port_departures[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload", "reset_pin", "reset_soft", "startup", "drops", "holdoff", "fifo_full": watchdog_ns = 2.0e6;
      "paced", "bist", "same_slot", "rm_rewrite", "regmap": watchdog_ns = 3.0e6;
      default: fail_now({"unknown run ", test_name});
    endcase
    fork
      begin
        #(watchdog_ns);
        fail_now($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
      end
    join_none
    #1;
    run_started = 1;
    wait (run_done);
    if (error_count + model.errors == 0) begin
      $display("run %s done at %0.1f ns, %0d descriptors, %0d arrivals, %0d SPI frames", test_name, $realtime,
               descriptors_seen, arrivals_sent, spi_frames);
      $display("arr_hold first seen low %0.1f to %0.1f ns after the last word of a grant reset", release_min, release_max);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count + model.errors, test_name);
    end
    $finish;
  end

endmodule
