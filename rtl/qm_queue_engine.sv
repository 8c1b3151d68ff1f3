module qm_queue_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic         arr_fifo_empty,
  // bits 27:26 are reserved in the arrival descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  arr_fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         arr_fifo_pop,

  input  logic [4:0]   dep_fifo_free,
  output logic         dep_fifo_push,
  output logic [65:0]  dep_fifo_data,

  input  logic [7:0]   port_ready,
  input  logic [12:0]  pool_size,
  input  logic [159:0] pace_interval,

  output logic [3:0]   link_men,
  output logic [3:0]   link_wen,
  output logic [3:0]   link_ren,
  output logic [39:0]  link_addr,
  output logic [63:0]  link_din,
  output logic [63:0]  link_bm,
  input  logic [63:0]  link_dout,
  output logic         conn_men,
  output logic         conn_wen,
  output logic         conn_ren,
  output logic [9:0]   conn_addr,
  output logic [63:0]  conn_din,
  output logic [63:0]  conn_bm,
  input  logic [63:0]  conn_dout,
  output logic         rm_men,
  output logic         rm_wen,
  output logic         rm_ren,
  output logic [9:0]   rm_addr,
  output logic [31:0]  rm_din,
  output logic [31:0]  rm_bm,
  input  logic [31:0]  rm_dout,
  output logic         act_men,
  output logic         act_wen,
  output logic         act_ren,
  output logic [9:0]   act_addr,
  output logic [15:0]  act_din,
  output logic [15:0]  act_bm,
  input  logic [15:0]  act_dout,

  input  logic         mem_req,
  input  logic         mem_write,
  input  logic [2:0]   mem_table,
  input  logic [9:0]   mem_row,
  input  logic [63:0]  mem_wdata,
  output logic         mem_done,
  output logic         mem_refused,
  output logic [63:0]  mem_rdata,

  output logic         running,
  output logic         sweeping,
  output logic         discarding,
  output logic         held,
  output logic [12:0]  outstanding,
  output logic [12:0]  free_count,
  output logic [3:0]   epoch,
  output logic         accepting,
  output logic         ev_arrival,
  output logic         ev_drop,
  output logic         ev_discard,
  output logic         ev_departure,
  output logic         ev_grant,
  output logic         ev_engine_running,

  output logic         slot_tick,
  output logic         sweep_done,
  output logic         arrival_event,
  output logic [2:0]   arrival_port,
  output logic         arrival_active,
  output logic         enq_event,
  output logic [2:0]   enq_port,
  output logic         deq_event,
  output logic [2:0]   deq_port,
  input  logic [5:0]   current_tag,

  output logic         rm_start,
  output logic [15:0]  rm_ccr,
  output logic [2:0]   rm_port,
  output logic [2:0]   rm_pair_port,
  output logic [1:0]   rm_kind,
  output logic         rm_efci,
  input  logic [15:0]  rm_er,
  input  logic         rm_ci,
  input  logic         rm_ni,
  input  logic         rm_efci_out
);

  typedef enum logic [1:0] {
    HOLD,
    SWEEP,
    GRANT_RESET,
    RUN
  } state_t;

  localparam logic [1:0] KindForwardRm = 2'd1;
  localparam logic [1:0] KindMarker = 2'd3;

  state_t state;
  logic run;
  logic sweep;

  assign run = state == RUN;
  assign sweep = state == SWEEP;

  // slot sequencer
  logic [3:0] cycle;
  logic [8:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (cycle == 4'd8) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      phase[k] = cycle == 4'(k);
    end
  end

  // engine state
  logic [6:0] sweep_slot;
  logic sweep_last;
  logic reset_push;
  logic awaiting_marker;
  logic [3:0] next_epoch;
  logic room_ok;

  assign sweep_last = sweep_slot == 7'd127;
  assign reset_push = state == GRANT_RESET && phase[7] && room_ok;
  assign next_epoch = (epoch == 4'd15) ? 4'd1 : epoch + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HOLD;
    end else if (hold) begin
      state <= HOLD;
    end else begin
      case (state)
        HOLD: begin
          if (phase[8]) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (phase[8] && sweep_last) begin
            state <= GRANT_RESET;
          end
        end
        GRANT_RESET: begin
          if (reset_push) begin
            state <= RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_slot <= '0;
    end else if (!sweep) begin
      sweep_slot <= '0;
    end else if (phase[8]) begin
      sweep_slot <= sweep_slot + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (reset_push) begin
      epoch <= next_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (hold) begin
      accepting <= 1'b0;
    end else if (reset_push) begin
      accepting <= 1'b1;
    end
  end

  // arrival intake
  logic take;
  logic [1:0] incoming_kind;
  logic incoming_cell;
  logic marker_match;

  assign take = run && phase[0] && !arr_fifo_empty;
  assign arr_fifo_pop = take;
  assign incoming_kind = arr_fifo_data[15:14];
  assign incoming_cell = incoming_kind != KindMarker;
  assign marker_match = !incoming_cell && arr_fifo_data[31:28] == epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_marker <= 1'b0;
    end else if (!run) begin
      awaiting_marker <= reset_push;
    end else if (take && awaiting_marker && marker_match) begin
      awaiting_marker <= 1'b0;
    end
  end

  logic arrival_cell;
  logic [11:0] arrival_buffer;
  logic [9:0] arrival_conn;
  logic [1:0] arrival_kind;
  logic arrival_clp;
  logic arrival_efci;
  logic [31:0] arrival_rates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_cell <= 1'b0;
      arrival_buffer <= '0;
      arrival_conn <= '0;
      arrival_kind <= '0;
      arrival_clp <= 1'b0;
      arrival_efci <= 1'b0;
      arrival_rates <= '0;
    end else if (!run) begin
      arrival_cell <= 1'b0;
    end else if (phase[0]) begin
      arrival_cell <= take && incoming_cell && !awaiting_marker;
      arrival_buffer <= arr_fifo_data[11:0];
      arrival_conn <= arr_fifo_data[25:16];
      arrival_kind <= incoming_kind;
      arrival_clp <= arr_fifo_data[13];
      arrival_efci <= arr_fifo_data[12];
      arrival_rates <= arr_fifo_data[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_discard <= 1'b0;
      ev_engine_running <= 1'b0;
    end else begin
      ev_discard <= take && incoming_cell && awaiting_marker;
      ev_engine_running <= take && awaiting_marker && marker_match;
    end
  end

  // departure, picked in cycle 8 of the slot before
  logic pick_valid;
  logic [2:0] pick_port;
  logic [9:0] pick_conn;
  logic departure;
  logic [11:0] departure_buffer;
  logic [11:0] departure_left;
  logic [2:0] departure_pair_port;
  logic [15:0] departure_entry;

  assign departure = run && pick_valid;
  assign departure_entry = link_dout[departure_buffer[11:10]*16 +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      departure_buffer <= '0;
      departure_left <= '0;
      departure_pair_port <= '0;
    end else if (departure && phase[2]) begin
      departure_buffer <= conn_dout[11:0];
      departure_left <= conn_dout[35:24] - 12'd1;
      departure_pair_port <= conn_dout[63:61];
    end
  end

  // enqueue or drop, decided when the connection row is back
  // A departure from the same connection in this slot comes first, so the
  // arrival sees one cell less. Its tail is unchanged and the departure's
  // write in cycle 4 already holds the new head.
  logic arrival;
  logic same_conn;
  logic [11:0] queue_depth;
  logic arrival_queued;
  logic arrival_dropped;
  logic arrival_nonempty;
  logic [11:0] arrival_tail;
  logic [11:0] arrival_depth;
  logic [2:0] arrival_port_reg;
  logic arrival_active_reg;

  assign arrival = run && arrival_cell;
  assign same_conn = pick_valid && pick_conn == arrival_conn;
  assign queue_depth = same_conn ? departure_left : conn_dout[35:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_queued <= 1'b0;
      arrival_dropped <= 1'b0;
      arrival_nonempty <= 1'b0;
      arrival_tail <= '0;
      arrival_depth <= '0;
      arrival_port_reg <= '0;
      arrival_active_reg <= 1'b0;
    end else if (!run || phase[0]) begin
      arrival_queued <= 1'b0;
      arrival_dropped <= 1'b0;
    end else if (arrival && phase[3]) begin
      arrival_queued <= queue_depth < conn_dout[50:39];
      arrival_dropped <= queue_depth >= conn_dout[50:39];
      arrival_nonempty <= queue_depth != 12'd0;
      arrival_tail <= conn_dout[23:12];
      arrival_depth <= queue_depth + 12'd1;
      arrival_port_reg <= conn_dout[38:36];
      arrival_active_reg <= act_dout[15:10] != current_tag;
    end
  end

  // A one-cell queue that departs and receives in the same slot is requeued
  // in cycle 6 and appended again in cycle 7. It is then the tail already,
  // so the second append changes nothing.
  logic departure_stays;
  logic newly_active;
  logic requeue;
  logic append;

  assign departure_stays = departure_left != 12'd0 || (same_conn && arrival_queued);
  assign newly_active = arrival_queued && !arrival_nonempty;
  assign requeue = departure && phase[6] && departure_stays;
  assign append = run && phase[7] && newly_active;

  // grants
  logic [11:0] free_head;
  logic [11:0] free_tail;
  logic grant_ok;
  logic grant_take;
  logic grant_valid;
  logic [11:0] grant_buffer;
  logic [11:0] grant_next;

  assign grant_take = run && phase[0] && grant_ok;
  assign grant_next = link_dout[grant_buffer[11:10]*16 +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_buffer <= '0;
    end else if (!run) begin
      grant_valid <= 1'b0;
    end else if (phase[0]) begin
      grant_valid <= grant_ok;
      grant_buffer <= free_head;
    end
  end

  // free list, threaded through the link table
  logic push;
  logic [11:0] push_buffer;
  logic free_link_write;

  assign push = run && ((phase[5] && pick_valid) || (phase[6] && arrival_dropped));
  assign push_buffer = phase[5] ? departure_buffer : arrival_buffer;

  // the tail is stale once the list has run empty, so it takes no write then
  assign free_link_write = push && free_count != 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= '0;
    end else if (state == HOLD) begin
      free_count <= '0;
    end else if (sweep && phase[8] && sweep_last) begin
      free_head <= 12'd0;
      free_tail <= 12'd4095;
      free_count <= 13'd4096;
    end else if (grant_take) begin
      free_count <= free_count - 13'd1;
    end else if (run && phase[2] && grant_valid) begin
      free_head <= grant_next;
    end else if (push) begin
      if (free_count == 13'd0) begin
        free_head <= push_buffer;
      end
      free_tail <= push_buffer;
      free_count <= free_count + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (state == HOLD) begin
      outstanding <= '0;
    end else if (grant_take) begin
      outstanding <= outstanding + 13'd1;
    end else if (run && phase[4] && arrival_cell) begin
      outstanding <= outstanding - 13'd1;
    end
  end

  // departure FIFO room for the next slot's descriptor
  // The push of cycle 7 may not yet show in the free count at cycle 8.
  logic pushed;
  logic room;

  assign room = pushed ? dep_fifo_free >= 5'd2 : dep_fifo_free != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      room_ok <= 1'b0;
      grant_ok <= 1'b0;
    end else begin
      pushed <= dep_fifo_push;
      if (phase[8]) begin
        room_ok <= room;
        grant_ok <= room && outstanding < pool_size && free_count != 13'd0;
      end
    end
  end

  // tag scrub
  logic [9:0] scrub_row;
  logic scrub_stale;
  logic scrub_write;

  assign scrub_write = run && phase[5] && scrub_stale && !(arrival_cell && arrival_conn == scrub_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_row <= '0;
      scrub_stale <= 1'b0;
    end else begin
      if (!run) begin
        scrub_row <= '0;
      end else if (phase[8]) begin
        scrub_row <= scrub_row + 10'd1;
      end
      if (phase[4]) begin
        scrub_stale <= act_dout[15:10] != current_tag && act_dout[15:10] != 6'd0;
      end
    end
  end

  // scheduler
  logic [9:0] list_row;
  logic [9:0] list_next;

  qm_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (!run),
    .pick_step     (phase[8]),
    .pace_step     (phase[1]),
    .time_step     (phase[2]),
    .remove_step   (phase[2]),
    .requeue       (requeue),
    .append        (append),
    .append_port   (arrival_port_reg),
    .append_conn   (arrival_conn),
    .next_active   (act_dout[9:0]),
    .room          (room),
    .port_ready    (port_ready),
    .pace_interval (pace_interval),
    .pick_valid    (pick_valid),
    .pick_port     (pick_port),
    .pick_conn     (pick_conn),
    .list_row      (list_row),
    .list_next     (list_next)
  );

  // host memory access in cycle 8
  logic memory_pending;
  logic memory_access;
  logic memory_refuse;
  logic memory_go;
  logic memory_wait;

  assign memory_access = phase[8] && memory_pending;
  assign memory_refuse = mem_table == 3'd7 || (mem_write && state != HOLD && (!mem_table[2] || mem_table == 3'd6));
  assign memory_go = memory_access && !memory_refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
      memory_wait <= 1'b0;
      mem_done <= 1'b0;
      mem_refused <= 1'b0;
    end else begin
      if (mem_req) begin
        memory_pending <= 1'b1;
      end else if (memory_access) begin
        memory_pending <= 1'b0;
      end
      memory_wait <= memory_access;
      mem_done <= memory_wait;
      if (memory_access) begin
        mem_refused <= memory_refuse;
      end
    end
  end

  // read data stays in the output registers until cycle 1 of the next slot
  always_comb begin
    case (mem_table)
      3'd4: mem_rdata = conn_dout;
      3'd5: mem_rdata = {32'd0, rm_dout};
      3'd6: mem_rdata = {48'd0, act_dout};
      3'd7: mem_rdata = '0;
      default: mem_rdata = {48'd0, link_dout[mem_table[1:0]*16 +: 16]};
    endcase
  end

  // link table
  logic link_request;
  logic link_write;
  logic [1:0] link_bank;
  logic [9:0] link_row;
  logic [15:0] link_data;
  logic [15:0] link_mask;
  logic sweep_write;
  logic [9:0] sweep_row;

  assign sweep_write = sweep && !phase[8];
  assign sweep_row = {sweep_slot, cycle[2:0]};

  always_comb begin
    link_request = 1'b0;
    link_write = 1'b0;
    link_bank = 2'd0;
    link_row = 10'd0;
    link_data = 16'd0;
    link_mask = 16'd0;
    case (cycle)
      4'd0: begin
        link_request = grant_take;
        link_bank = free_head[11:10];
        link_row = free_head[9:0];
      end
      4'd2: begin
        link_request = departure;
        link_bank = conn_dout[11:10];
        link_row = conn_dout[9:0];
      end
      4'd3: begin
        link_request = arrival;
        link_write = 1'b1;
        link_bank = arrival_buffer[11:10];
        link_row = arrival_buffer[9:0];
        link_data = {arrival_efci, arrival_clp, arrival_kind, 12'd0};
        link_mask = 16'hF000;
      end
      4'd4: begin
        link_request = run && arrival_queued && arrival_nonempty;
        link_write = 1'b1;
        link_bank = arrival_tail[11:10];
        link_row = arrival_tail[9:0];
        link_data = {4'd0, arrival_buffer};
        link_mask = 16'h0FFF;
      end
      4'd5, 4'd6: begin
        link_request = free_link_write;
        link_write = 1'b1;
        link_bank = free_tail[11:10];
        link_row = free_tail[9:0];
        link_data = {4'd0, push_buffer};
        link_mask = 16'h0FFF;
      end
      4'd8: begin
        link_request = memory_go && !mem_table[2];
        link_write = mem_write;
        link_bank = mem_table[1:0];
        link_row = mem_row;
        link_data = mem_wdata[15:0];
        link_mask = 16'hFFFF;
      end
      default: begin
      end
    endcase
  end

  // the sweep threads every buffer to the next one, so bank b row r points at {b, r} + 1
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      link_men[b] = sweep_write || (link_request && link_bank == 2'(b));
      link_wen[b] = sweep_write || (link_request && link_write && link_bank == 2'(b));
      link_ren[b] = link_request && !link_write && link_bank == 2'(b);
      link_addr[b*10 +: 10] = sweep ? sweep_row : link_row;
      link_din[b*16 +: 16] = sweep ? {4'd0, 2'(b) + 2'(sweep_row == 10'd1023), sweep_row + 10'd1} : link_data;
      link_bm[b*16 +: 16] = sweep ? 16'hFFFF : link_mask;
    end
  end

  // connection table
  always_comb begin
    conn_men = 1'b0;
    conn_wen = 1'b0;
    conn_addr = 10'd0;
    conn_din = 64'd0;
    conn_bm = 64'd0;
    if (sweep_write) begin
      conn_men = 1'b1;
      conn_wen = 1'b1;
      conn_addr = sweep_row;
      conn_bm = {28'd0, 36'hF_FFFF_FFFF};
    end else begin
      case (cycle)
        4'd0: begin
          conn_men = departure;
          conn_addr = pick_conn;
        end
        4'd1: begin
          conn_men = arrival;
          conn_addr = arrival_conn;
        end
        4'd4: begin
          conn_men = departure;
          conn_wen = 1'b1;
          conn_addr = pick_conn;
          conn_din = {28'd0, departure_left, 12'd0, departure_entry[11:0]};
          conn_bm = {28'd0, 12'hFFF, 12'd0, 12'hFFF};
        end
        4'd5: begin
          conn_men = run && arrival_queued;
          conn_wen = 1'b1;
          conn_addr = arrival_conn;
          conn_din = {28'd0, arrival_depth, arrival_buffer, arrival_buffer};
          conn_bm = {28'd0, 24'hFF_FFFF, arrival_nonempty ? 12'd0 : 12'hFFF};
        end
        4'd8: begin
          conn_men = memory_go && mem_table == 3'd4;
          conn_wen = mem_write;
          conn_addr = mem_row;
          conn_din = mem_wdata;
          conn_bm = (state == HOLD) ? 64'hFFFF_FFFF_FFFF_FFFF : {25'h1FF_FFFF, 39'd0};
        end
        default: begin
        end
      endcase
    end
    conn_ren = conn_men && !conn_wen;
  end

  // rm table
  always_comb begin
    rm_men = 1'b0;
    rm_wen = 1'b0;
    rm_addr = 10'd0;
    rm_din = 32'd0;
    rm_bm = 32'd0;
    case (cycle)
      4'd1: begin
        rm_men = arrival && arrival_kind == KindForwardRm;
        rm_wen = 1'b1;
        rm_addr = arrival_conn;
        rm_din = arrival_rates;
        rm_bm = 32'hFFFF_FFFF;
      end
      4'd2: begin
        rm_men = departure;
        rm_addr = conn_dout[60:51];
      end
      4'd8: begin
        rm_men = memory_go && mem_table == 3'd5;
        rm_wen = mem_write;
        rm_addr = mem_row;
        rm_din = mem_wdata[31:0];
        rm_bm = 32'hFFFF_FFFF;
      end
      default: begin
      end
    endcase
    rm_ren = rm_men && !rm_wen;
  end

  // act table
  always_comb begin
    act_men = 1'b0;
    act_wen = 1'b0;
    act_addr = 10'd0;
    act_din = 16'd0;
    act_bm = 16'd0;
    if (sweep_write) begin
      act_men = 1'b1;
      act_wen = 1'b1;
      act_addr = sweep_row;
      act_bm = 16'hFFFF;
    end else begin
      case (cycle)
        4'd0: begin
          act_men = departure;
          act_addr = pick_conn;
        end
        4'd1: begin
          act_men = arrival;
          act_addr = arrival_conn;
        end
        4'd2: begin
          act_men = run;
          act_addr = scrub_row;
        end
        4'd4: begin
          act_men = arrival;
          act_wen = 1'b1;
          act_addr = arrival_conn;
          act_din = {current_tag, 10'd0};
          act_bm = 16'hFC00;
        end
        4'd5: begin
          act_men = scrub_write;
          act_wen = 1'b1;
          act_addr = scrub_row;
          act_bm = 16'hFC00;
        end
        4'd6, 4'd7: begin
          act_men = requeue || append;
          act_wen = 1'b1;
          act_addr = list_row;
          act_din = {6'd0, list_next};
          act_bm = 16'h03FF;
        end
        4'd8: begin
          act_men = memory_go && mem_table == 3'd6;
          act_wen = mem_write;
          act_addr = mem_row;
          act_din = mem_wdata[15:0];
          act_bm = 16'hFFFF;
        end
        default: begin
        end
      endcase
    end
    act_ren = act_men && !act_wen;
  end

  // rm rewrite, started once the paired CCR is back
  assign rm_start = departure && phase[4];
  assign rm_ccr = rm_dout[15:0];
  assign rm_port = pick_port;
  assign rm_pair_port = departure_pair_port;
  assign rm_kind = departure_entry[13:12];
  assign rm_efci = departure_entry[15];

  // departure descriptor in cycle 7
  logic grant_reset;
  logic [15:0] word0;
  logic [15:0] word1;
  logic [15:0] word2;
  logic [15:0] word3;
  logic [1:0] departure_kind;

  assign grant_reset = state == GRANT_RESET;
  assign dep_fifo_push = phase[7] && ((run && (pick_valid || grant_valid)) || reset_push);

  always_comb begin
    word0 = {departure, run && grant_valid, grant_reset, 13'd0};
    word1 = {grant_reset ? next_epoch : epoch, 12'd0};
    word2 = 16'd0;
    word3 = 16'd0;
    departure_kind = 2'd0;
    if (departure) begin
      word0[12:0] = {departure_entry[14], departure_buffer};
      word2 = {pick_port, rm_efci_out, rm_ci, rm_ni, pick_conn};
      word3 = rm_er;
      departure_kind = departure_entry[13:12];
    end
    if (run && grant_valid) begin
      word1[11:0] = grant_buffer;
    end
  end

  assign dep_fifo_data = {departure_kind, word3, word2, word1, word0};

  // status and events
  assign running = run && !awaiting_marker;
  assign sweeping = sweep;
  assign discarding = run && awaiting_marker;
  assign held = state == HOLD;

  assign ev_arrival = run && phase[4] && arrival_queued;
  assign ev_drop = run && phase[4] && arrival_dropped;
  assign ev_departure = dep_fifo_push && departure;
  assign ev_grant = dep_fifo_push && run && grant_valid;

  assign slot_tick = phase[8];
  assign sweep_done = sweep && phase[8] && sweep_last;
  assign arrival_event = run && phase[4] && arrival_cell;
  assign arrival_port = arrival_port_reg;
  assign arrival_active = arrival_active_reg;
  assign enq_event = run && phase[8] && arrival_queued;
  assign enq_port = arrival_port_reg;
  assign deq_event = departure && phase[8];
  assign deq_port = pick_port;

  // invariants
  // The checks are skipped while the reset is unknown in a four-state start,
  // so rst_n gates them as a plain condition rather than as a reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, free_count} + {1'b0, outstanding} <= 14'd4096);
      assert (!(push && free_count == 13'd4096));
      assert (!(grant_take && free_count == 13'd0));
      assert (!(run && phase[4] && arrival_cell && outstanding == 13'd0));
      assert (!(run && epoch == 4'd0));
      assert (cycle <= 4'd8);
      assert (!(departure && phase[2] && conn_dout[35:24] == 12'd0));
      assert (!(link_request && sweep));
      assert (!(memory_go && sweep_write));
      assert (!(held && !memory_go && (conn_men || act_men || rm_men || link_men != 4'd0)));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
