package qm_model_pkg;

  localparam int CONNECTIONS = 1024;
  localparam int BUFFERS = 4096;
  localparam int PORTS = 8;

  localparam int KIND_DATA = 0;
  localparam int KIND_FORWARD_RM = 1;
  localparam int KIND_BACKWARD_RM = 2;
  localparam int KIND_MARKER = 3;

  typedef enum int {PENDING, DEPARTED, DROPPED, LOST} fate_e;
  typedef enum int {BUFFER_FREE, BUFFER_HELD, BUFFER_SENT, BUFFER_QUEUED, BUFFER_UNPLACED, BUFFER_GONE} buffer_state_e;

  class qm_arrival;
    int buffer;
    int connection;
    int kind;
    bit clp;
    bit efci;
    bit [15:0] ccr;
    bit [15:0] mcr;
    bit may_be_lost;
    bit known_queued;
    fate_e fate = PENDING;
    real sent_start;
    real sent_end;
  endclass

  class qm_connection;
    qm_arrival history[$];
    int cursor;
    int queued_before;
    real departures[$];
    int departure_index;
  endclass

  class qm_port_history;
    int served[$];
  endclass

  class qm_model;

    // configuration as the host wrote it
    int port_of[CONNECTIONS];
    int limit_of[CONNECTIONS];
    int pair_of[CONNECTIONS];
    int pair_port_of[CONNECTIONS];
    bit [15:0] ccr_of[CONNECTIONS];
    bit [15:0] mcr_of[CONNECTIONS];
    bit rm_known[CONNECTIONS];
    int pool_size;
    int depth_th[3];
    int efci_th;
    int ci_th;
    int ni_th;
    longint link_rate[PORTS];
    longint link_cells[PORTS];

    // rates of the last computation
    bit rates_known;
    longint tr[PORTS];
    longint tc[PORTS];
    longint fs[PORTS];
    longint lr[PORTS];
    int interval_inputs[PORTS];
    bit interval_active[CONNECTIONS];
    int last_inputs[PORTS];
    int last_active[PORTS];

    // buffers and queues
    int free_list[$];
    buffer_state_e buffer_state[BUFFERS];
    qm_arrival by_buffer[BUFFERS];
    qm_connection connections[CONNECTIONS];
    qm_port_history ports[PORTS];
    int last_served[CONNECTIONS];
    bit stayed_backlogged[CONNECTIONS];
    int held;
    int lost_outstanding;

    // engine state
    int epoch;
    bit resetting;
    bit discarding;
    bit depth_exact;
    real limit_window_ns;
    bit epoch_gaps;
    int epoch_gap_count;

    // counters since the last clear
    longint queued_count;
    longint drop_count;
    longint departure_count;
    longint grant_count;
    longint lost_count;
    longint discard_low;
    longint discard_high;
    longint arrival_sent_count;
    longint drops_total;

    int errors;

    function new();
      for (int c = 0; c < CONNECTIONS; c++) begin
        connections[c] = new();
        port_of[c] = -1;
        limit_of[c] = -1;
        pair_of[c] = -1;
        pair_port_of[c] = -1;
        rm_known[c] = 0;
        last_served[c] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        ports[p] = new();
      end
      limit_window_ns = 4000.0;
      pin_reset();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR model: %s", text);
    endfunction

    // registers at a pin reset
    function void pin_reset();
      pool_size = 64;
      depth_th[0] = 4095;
      depth_th[1] = 4095;
      depth_th[2] = 4095;
      efci_th = 4095;
      ci_th = 4095;
      ni_th = 4095;
      for (int p = 0; p < PORTS; p++) begin
        link_rate[p] = 0;
        link_cells[p] = 0;
      end
      epoch = 0;
      resetting = 1;
      clear_counters();
    endfunction

    function void clear_counters();
      queued_count = 0;
      drop_count = 0;
      departure_count = 0;
      grant_count = 0;
      discard_low = 0;
      discard_high = 0;
    endfunction

    function void set_connection(int c, int port, int limit, int pair, int pair_port);
      port_of[c] = port;
      limit_of[c] = limit;
      pair_of[c] = pair;
      pair_port_of[c] = pair_port;
    endfunction

    function void set_rm(int c, bit [15:0] ccr, bit [15:0] mcr);
      ccr_of[c] = ccr;
      mcr_of[c] = mcr;
      rm_known[c] = 1;
    endfunction

    // everything the sweep does, and the round that follows it
    function void sweep();
      free_list.delete();
      for (int b = 0; b < BUFFERS; b++) begin
        free_list.push_back(b);
        buffer_state[b] = BUFFER_FREE;
        by_buffer[b] = null;
      end
      for (int c = 0; c < CONNECTIONS; c++) begin
        connections[c].history.delete();
        connections[c].departures.delete();
        connections[c].cursor = 0;
        connections[c].queued_before = 0;
        connections[c].departure_index = 0;
        last_served[c] = -1;
        stayed_backlogged[c] = 0;
        interval_active[c] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        ports[p].served.delete();
        interval_inputs[p] = 0;
      end
      held = 0;
      lost_outstanding = 0;
      for (int p = 0; p < PORTS; p++) begin
        compute_round(p, 0, 0, 0);
      end
      rates_known = 1;
    endfunction

    // a reset of the engine has been asked for
    function void reset_begin();
      resetting = 1;
    endfunction

    function int next_epoch(int e);
      return (e >= 15) ? 1 : e + 1;
    endfunction

    function void grant_reset(int new_epoch);
      int pending;
      if (!resetting) begin
        error("grant reset without a reset");
      end
      // a grant reset flushed before the bus may have taken an epoch
      if (new_epoch != next_epoch(epoch)) begin
        if (epoch_gaps && new_epoch >= 1 && new_epoch <= 15 && new_epoch != epoch) begin
          epoch_gap_count++;
        end else begin
          error($sformatf("grant reset starts epoch %0d, expected %0d", new_epoch, next_epoch(epoch)));
        end
      end
      pending = 0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        foreach (connections[c].history[i]) begin
          if (connections[c].history[i].fate == PENDING) begin
            pending++;
          end
        end
      end
      discard_high += pending;
      epoch = new_epoch;
      resetting = 0;
      discarding = 1;
      sweep();
    endfunction

    function void marker_sent(int marker_epoch);
      if (discarding && !resetting && marker_epoch == epoch) begin
        discarding = 0;
      end
    endfunction

    // the cell-memory chip completed an arrival descriptor
    function qm_arrival arrival(int buffer, int c, int kind, bit clp, bit efci, bit [15:0] ccr, bit [15:0] mcr,
                                bit may_be_lost, real sent_start, real sent_end);
      qm_arrival a;
      arrival_sent_count++;
      if (discarding && !resetting) begin
        discard_low++;
        discard_high++;
        return null;
      end
      if (buffer_state[buffer] != BUFFER_HELD) begin
        error($sformatf("bench sent buffer %0d that it does not hold (state %s)", buffer, buffer_state[buffer].name()));
      end
      a = new();
      a.buffer = buffer;
      a.connection = c;
      a.kind = kind;
      a.clp = clp;
      a.efci = efci;
      a.ccr = ccr;
      a.mcr = mcr;
      a.may_be_lost = may_be_lost;
      a.sent_start = sent_start;
      a.sent_end = sent_end;
      buffer_state[buffer] = BUFFER_SENT;
      by_buffer[buffer] = a;
      held--;
      connections[c].history.push_back(a);
      if (port_of[c] >= 0) begin
        interval_inputs[port_of[c]]++;
        interval_active[c] = 1;
      end
      if (kind == KIND_FORWARD_RM) begin
        set_rm(c, ccr, mcr);
      end
      return a;
    endfunction

    // departure descriptor, all six words
    function void descriptor(bit [15:0] w[6], real now);
      bit departure_valid;
      bit grant_valid;
      departure_valid = w[0][15];
      grant_valid = w[0][14];
      if (w[0][13]) begin
        if (w[0] != 16'h2000 || w[1][11:0] != 0 || w[2] != 0 || w[3] != 0 || w[4] != 0 || w[5] != 0) begin
          error($sformatf("grant reset descriptor carries more: %h %h %h %h %h %h", w[0], w[1], w[2], w[3], w[4], w[5]));
        end
        grant_reset(w[1][15:12]);
        return;
      end
      if (w[1][15:12] != epoch) begin
        error($sformatf("descriptor epoch %0d, current %0d", w[1][15:12], epoch));
      end
      if (w[5] != 0 || w[4][13:0] != 0) begin
        error($sformatf("reserved descriptor bits set: word4 %h word5 %h", w[4], w[5]));
      end

      // a descriptor without a grant or a departure says nothing, and the slot writes none
      if (!departure_valid && !grant_valid) begin
        error("descriptor with neither a departure nor a grant");
      end

      if (grant_valid) begin
        grant(w[1][11:0]);
      end else if (w[1][11:0] != 0) begin
        error($sformatf("granted buffer field %0d without grant valid", w[1][11:0]));
      end

      if (departure_valid) begin
        departure(w, now);
      end else if (w[0][12:0] != 0 || w[2] != 0 || w[3] != 0 || w[4] != 0) begin
        error($sformatf("grant-only descriptor with departure fields: %h %h %h %h", w[0], w[2], w[3], w[4]));
      end
    endfunction

    function void grant(int b);
      if (free_list.size() > 0 && free_list[0] == b) begin
        void'(free_list.pop_front());
      end else if (buffer_state[b] == BUFFER_UNPLACED) begin
        remove_unplaced(b);
      end else if (buffer_state[b] == BUFFER_SENT && by_buffer[b] != null && by_buffer[b].fate == PENDING) begin
        // the buffer came back without departing, so its cell was dropped
        resolve(by_buffer[b], DROPPED);
        check_connection(by_buffer[b].connection);
        remove_unplaced(b);
      end else begin
        error($sformatf("grant of buffer %0d in state %s, head of the free list %0d", b, buffer_state[b].name(),
                        free_list.size() > 0 ? free_list[0] : -1));
      end
      buffer_state[b] = BUFFER_HELD;
      by_buffer[b] = null;
      held++;
      grant_count++;
      if (held + lost_outstanding > pool_size && pool_size <= BUFFERS) begin
        error($sformatf("%0d buffers granted and unreturned, POOL_SIZE %0d", held + lost_outstanding, pool_size));
      end
    endfunction

    function void remove_unplaced(int b);
      buffer_state[b] = BUFFER_HELD;
    endfunction

    function void resolve(qm_arrival a, fate_e fate);
      a.fate = fate;
      if (fate == DROPPED) begin
        drop_count++;
        drops_total++;
        buffer_state[a.buffer] = BUFFER_UNPLACED;
      end else if (fate == LOST) begin
        lost_count++;
        lost_outstanding++;
        buffer_state[a.buffer] = BUFFER_GONE;
      end
    endfunction

    // limit rule, checked once every earlier arrival of the connection is resolved
    function void check_connection(int c);
      qm_connection k;
      qm_arrival a;
      int upper;
      int lower;
      k = connections[c];
      while (k.cursor < k.history.size()) begin
        a = k.history[k.cursor];
        if (a.fate == PENDING && !a.known_queued) begin
          break;
        end
        if (a.fate != LOST) begin
          upper = k.queued_before - count_before(k, a.sent_start);
          lower = k.queued_before - count_before(k, a.sent_end + limit_window_ns);
          if (a.fate == DROPPED && upper < limit_of[c]) begin
            error($sformatf("buffer %0d dropped on connection %0d at depth %0d or less, limit %0d", a.buffer, c, upper,
                            limit_of[c]));
          end
          if (a.fate != DROPPED && lower >= limit_of[c]) begin
            error($sformatf("buffer %0d queued on connection %0d at depth %0d or more, limit %0d", a.buffer, c, lower,
                            limit_of[c]));
          end
          if (a.fate != DROPPED) begin
            k.queued_before++;
          end
        end
        k.cursor++;
      end
    endfunction

    function int count_before(qm_connection k, real t);
      int n;
      n = 0;
      foreach (k.departures[i]) begin
        if (k.departures[i] < t) begin
          n++;
        end
      end
      return n;
    endfunction

    // depth of a port as far as the bench knows it
    function int port_depth(int p);
      int n;
      n = 0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (port_of[c] == p) begin
          foreach (connections[c].history[i]) begin
            if (connections[c].history[i].fate == PENDING) begin
              n++;
            end
          end
        end
      end
      return n;
    endfunction

    function int connection_depth(int c);
      int n;
      n = 0;
      foreach (connections[c].history[i]) begin
        if (connections[c].history[i].fate == PENDING) begin
          n++;
        end
      end
      return n;
    endfunction

    // every arrival of a connection has been taken by the engine and none left meanwhile
    function void settle_connection(int c);
      int depth;
      depth = 0;
      foreach (connections[c].history[i]) begin
        qm_arrival a;
        a = connections[c].history[i];
        if (a.fate == PENDING) begin
          if (depth < limit_of[c]) begin
            a.known_queued = 1;
            depth++;
          end else begin
            resolve(a, DROPPED);
          end
        end
      end
      check_connection(c);
    endfunction

    function void departure(bit [15:0] w[6], real now);
      int b;
      int c;
      int p;
      int kind;
      int found;
      int depth_p;
      int depth_q;
      bit expected_efci;
      qm_arrival a;
      qm_connection k;
      b = w[0][11:0];
      c = w[2][9:0];
      p = w[2][15:13];
      kind = w[4][15:14];
      k = connections[c];

      found = -1;
      foreach (k.history[i]) begin
        if (found < 0 && k.history[i].fate == PENDING && k.history[i].buffer == b) begin
          found = i;
        end
      end
      if (found < 0) begin
        error($sformatf("departure of buffer %0d on connection %0d, which has no such cell queued", b, c));
        return;
      end

      // cells ahead of it that never left were dropped, or lost at a full FIFO
      for (int i = 0; i < found; i++) begin
        if (k.history[i].fate == PENDING) begin
          if (k.history[i].known_queued) begin
            error($sformatf("connection %0d sent buffer %0d ahead of queued buffer %0d", c, b, k.history[i].buffer));
          end
          resolve(k.history[i], k.history[i].may_be_lost ? LOST : DROPPED);
        end
      end
      a = k.history[found];

      depth_p = port_depth(p);
      if (p != port_of[c]) begin
        error($sformatf("buffer %0d of connection %0d left on port %0d, connection is on port %0d", b, c, p, port_of[c]));
      end
      if (w[0][12] != a.clp) begin
        error($sformatf("buffer %0d CLP %0d, arrived with %0d", b, w[0][12], a.clp));
      end
      if (kind != a.kind) begin
        error($sformatf("buffer %0d kind %0d, arrived as %0d", b, kind, a.kind));
      end

      // EFCI, CI, NI and ER
      if (a.kind == KIND_DATA) begin
        expected_efci = a.efci || (depth_p > efci_th);
        if (depth_exact || efci_th >= BUFFERS - 1) begin
          if (w[2][12] != expected_efci) begin
            error($sformatf("buffer %0d EFCI %0d, expected %0d (port depth %0d, EFCI_TH %0d)", b, w[2][12], expected_efci,
                            depth_p, efci_th));
          end
        end else if (a.efci && !w[2][12]) begin
          error($sformatf("buffer %0d lost the EFCI it arrived with", b));
        end
      end else if (w[2][12] != a.efci) begin
        error($sformatf("RM buffer %0d EFCI %0d, arrived with %0d", b, w[2][12], a.efci));
      end
      if (a.kind == KIND_BACKWARD_RM) begin
        int q;
        int f;
        q = pair_port_of[c];
        f = pair_of[c];
        depth_q = port_depth(q);
        if (depth_exact || ci_th >= BUFFERS - 1) begin
          if (w[2][11] != (depth_q > ci_th)) begin
            error($sformatf("buffer %0d CI %0d, port %0d depth %0d, CI_TH %0d", b, w[2][11], q, depth_q, ci_th));
          end
        end
        if (depth_exact || ni_th >= BUFFERS - 1) begin
          if (w[2][10] != (depth_q > ni_th)) begin
            error($sformatf("buffer %0d NI %0d, port %0d depth %0d, NI_TH %0d", b, w[2][10], q, depth_q, ni_th));
          end
        end
        if (rates_known && f >= 0 && rm_known[f]) begin
          bit [15:0] er;
          er = explicit_rate(q, f);
          if (w[3] != er) begin
            error($sformatf("buffer %0d ER %h, expected %h (port %0d TR %0d FS %0d LR %0d, CCR %h)", b, w[3], er, q, tr[q],
                            fs[q], lr[q], ccr_of[f]));
          end
        end
      end else if (w[2][11:10] != 0 || w[3] != 0) begin
        error($sformatf("buffer %0d of kind %0d carries CI/NI %b or ER %h", b, a.kind, w[2][11:10], w[3]));
      end

      // round robin within the port, while the connection stays in its list
      if (last_served[c] >= 0 && stayed_backlogged[c]) begin
        int seen[int];
        for (int i = last_served[c] + 1; i < ports[p].served.size(); i++) begin
          int other;
          other = ports[p].served[i];
          if (seen.exists(other)) begin
            error($sformatf("connection %0d served twice on port %0d between two cells of connection %0d", other, p, c));
          end
          seen[other] = 1;
        end
      end
      ports[p].served.push_back(c);
      last_served[c] = ports[p].served.size() - 1;
      stayed_backlogged[c] = 0;
      for (int i = found + 1; i < k.history.size(); i++) begin
        if (k.history[i].fate == PENDING && k.history[i].sent_end + limit_window_ns < now) begin
          stayed_backlogged[c] = 1;
        end
      end

      // the buffer returns to the free list in this slot
      a.fate = DEPARTED;
      k.departures.push_back(now);
      queued_count++;
      departure_count++;
      free_list.push_back(b);
      buffer_state[b] = BUFFER_FREE;
      by_buffer[b] = null;
      check_connection(c);
    endfunction

    // all ports ready and empty: whatever has not left was dropped or lost
    function void drained();
      for (int c = 0; c < CONNECTIONS; c++) begin
        foreach (connections[c].history[i]) begin
          qm_arrival a;
          a = connections[c].history[i];
          if (a.fate == PENDING) begin
            if (a.known_queued) begin
              error($sformatf("queued buffer %0d of connection %0d never left", a.buffer, c));
            end
            resolve(a, a.may_be_lost ? LOST : DROPPED);
          end
        end
        check_connection(c);
      end
    endfunction

    // cells queued now, as the chip counts them in CNT_ARRIVALS
    function longint arrivals_counted();
      longint n;
      n = queued_count;
      for (int c = 0; c < CONNECTIONS; c++) begin
        foreach (connections[c].history[i]) begin
          if (connections[c].history[i].fate == PENDING && connections[c].history[i].known_queued) begin
            n++;
          end
        end
      end
      return n;
    endfunction

    // rates
    function longint target(longint full, int depth);
      if (depth <= depth_th[0]) begin
        return full;
      end
      if (depth <= depth_th[1]) begin
        return full - full / 8;
      end
      if (depth <= depth_th[2]) begin
        return full - full / 4;
      end
      return full / 2;
    endfunction

    function void compute_round(int p, int active, int inputs, int depth);
      longint quotient;
      tr[p] = target(link_rate[p], depth);
      tc[p] = target(link_cells[p], depth);
      fs[p] = tr[p] / ((active < 1) ? 1 : active);
      quotient = (tc[p] * 256) / ((inputs < 1) ? 1 : inputs);
      lr[p] = (quotient > 65535) ? 65535 : quotient;
    endfunction

    function int interval_active_count(int p);
      int n;
      n = 0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (interval_active[c] && port_of[c] == p) begin
          n++;
        end
      end
      return n;
    endfunction

    function void interval_begin();
      for (int p = 0; p < PORTS; p++) begin
        interval_inputs[p] = 0;
      end
      for (int c = 0; c < CONNECTIONS; c++) begin
        interval_active[c] = 0;
      end
    endfunction

    // the end of an interval in which every arrival was taken
    function void interval_end();
      for (int p = 0; p < PORTS; p++) begin
        last_active[p] = interval_active_count(p);
        last_inputs[p] = interval_inputs[p];
        compute_round(p, last_active[p], last_inputs[p], port_depth(p));
      end
      rates_known = 1;
      interval_begin();
    endfunction

    function longint scale(bit [15:0] rate, longint load);
      longint unsigned value;
      if (!rate[14]) begin
        return 0;
      end
      value = ((64'd512 + rate[8:0]) * load) << rate[13:9];
      value = value >> 17;
      return (value > 64'hFFFFFF) ? 64'hFFFFFF : value;
    endfunction

    function bit [15:0] encode(longint x);
      int e;
      bit [8:0] m;
      if (x <= 0) begin
        return 0;
      end
      e = 0;
      for (int i = 0; i < 40; i++) begin
        if (x >= (64'd1 << i)) begin
          e = i;
        end
      end
      if (e >= 9) begin
        m = x >> (e - 9);
      end else begin
        m = x << (9 - e);
      end
      return {1'b0, 1'b1, e[4:0], m};
    endfunction

    function bit [15:0] explicit_rate(int q, int f);
      longint bounded;
      longint scaled;
      scaled = scale(ccr_of[f], lr[q]);
      bounded = (fs[q] > scaled) ? fs[q] : scaled;
      if (tr[q] < bounded) begin
        bounded = tr[q];
      end
      return encode(bounded);
    endfunction

  endclass

endpackage
