module qm_core #(
  parameter int DESC_FIFO_DEPTH = 16
) (
  input  logic arr_clk,
  input  logic [15:0] arr_data,
  input  logic arr_frame,
  output logic dep_clk,
  output logic [15:0] dep_data,
  output logic dep_frame,
  input  logic core_clk,
  input  logic rst_n,
  input  logic [7:0] port_ready,
  output logic arr_hold,
  output logic irq,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic test_mode,
  input  logic scan_en,
  // scan ports are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // test clock muxes
  logic arr_clk_root;
  logic spi_clk_root;

  qm_clock_mux u_arr_clk_mux (
    .clk0(arr_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(arr_clk_root)
  );

  qm_clock_mux u_spi_clk_mux (
    .clk0(spi_sclk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(spi_clk_root)
  );

  // departure bus data is launched on the rising edge, so the forwarded clock is inverted
  qm_clock_inv u_dep_clk_inv (
    .clk_in(arr_clk_root),
    .clk_out(dep_clk)
  );

  assign scan_out = 4'b0000;

  // resets and holds
  logic core_rst_n;
  logic regs_rst_n;
  logic arr_rst_n;
  logic engine_hold;
  logic arr_fifo_wr_rst_n;
  logic arr_fifo_rd_rst_n;
  logic dep_fifo_wr_rst_n;
  logic dep_fifo_rd_rst_n;
  logic hold_request_arr;
  logic control_engine_hold;
  logic control_interface_hold;
  logic bist_running;
  logic accepting;

  qm_reset_ctrl u_reset_ctrl (
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .arr_clk(arr_clk_root),
    .engine_hold_request(control_engine_hold | bist_running),
    .interface_hold_request(control_interface_hold),
    .accepting(accepting),
    .core_rst_n(core_rst_n),
    .regs_rst_n(regs_rst_n),
    .arr_rst_n(arr_rst_n),
    .engine_hold(engine_hold),
    .arr_fifo_wr_rst_n(arr_fifo_wr_rst_n),
    .arr_fifo_rd_rst_n(arr_fifo_rd_rst_n),
    .dep_fifo_wr_rst_n(dep_fifo_wr_rst_n),
    .dep_fifo_rd_rst_n(dep_fifo_rd_rst_n),
    .hold_request_arr(hold_request_arr)
  );

  // arrival side
  logic arr_push;
  logic [63:0] arr_push_data;
  logic [4:0] arr_fifo_free;
  logic arr_overflow;
  logic grant_reset_sent;
  logic arr_fifo_empty;
  logic [63:0] arr_fifo_data;
  logic arr_fifo_pop;

  qm_arr_rx u_arr_rx (
    .clk(arr_clk_root),
    .rst_n(arr_rst_n),
    .arr_data(arr_data),
    .arr_frame(arr_frame),
    .fifo_push(arr_push),
    .fifo_data(arr_push_data),
    .fifo_free(arr_fifo_free),
    .hold_request(hold_request_arr),
    .grant_reset_sent(grant_reset_sent),
    .arr_hold(arr_hold),
    .overflow(arr_overflow)
  );

  qm_desc_fifo #(
    .WIDTH(64),
    .DEPTH(DESC_FIFO_DEPTH)
  ) u_arr_fifo (
    .wr_clk(arr_clk_root),
    .wr_rst_n(arr_fifo_wr_rst_n),
    .scan_en(scan_en),
    .wr_push(arr_push),
    .wr_data(arr_push_data),
    .wr_full(),
    .wr_free(arr_fifo_free),
    .rd_clk(core_clk),
    .rd_rst_n(arr_fifo_rd_rst_n),
    .rd_pop(arr_fifo_pop),
    .rd_data(arr_fifo_data),
    .rd_empty(arr_fifo_empty)
  );

  // departure side
  logic [4:0] dep_fifo_free;
  logic dep_fifo_push;
  logic [65:0] dep_fifo_data;
  logic dep_tx_empty;
  logic [65:0] dep_tx_data;
  logic dep_tx_pop;

  qm_desc_fifo #(
    .WIDTH(66),
    .DEPTH(DESC_FIFO_DEPTH)
  ) u_dep_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(dep_fifo_wr_rst_n),
    .scan_en(scan_en),
    .wr_push(dep_fifo_push),
    .wr_data(dep_fifo_data),
    .wr_full(),
    .wr_free(dep_fifo_free),
    .rd_clk(arr_clk_root),
    .rd_rst_n(dep_fifo_rd_rst_n),
    .rd_pop(dep_tx_pop),
    .rd_data(dep_tx_data),
    .rd_empty(dep_tx_empty)
  );

  qm_dep_tx u_dep_tx (
    .clk(arr_clk_root),
    .rst_n(arr_rst_n),
    .fifo_empty(dep_tx_empty),
    .fifo_data(dep_tx_data),
    .fifo_pop(dep_tx_pop),
    .dep_data(dep_data),
    .dep_frame(dep_frame),
    .grant_reset_sent(grant_reset_sent)
  );

  // asynchronous inputs
  logic [7:0] port_ready_sync;
  logic overflow_sync;

  qm_sync #(
    .WIDTH(8)
  ) u_port_ready_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(port_ready),
    .q(port_ready_sync)
  );

  qm_sync #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(core_clk),
    .rst_n(regs_rst_n),
    .d(arr_overflow),
    .q(overflow_sync)
  );

  // spi
  logic spi_req_toggle;
  logic spi_req_write;
  logic [6:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic [31:0] spi_rdata;

  qm_spi_slave u_spi (
    .sclk(spi_clk_root),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .rst_n(rst_n),
    .miso(spi_miso),
    .req_toggle(spi_req_toggle),
    .req_write(spi_req_write),
    .req_addr(spi_req_addr),
    .req_wdata(spi_req_wdata),
    .rdata(spi_rdata)
  );

  // registers
  logic bist_start;
  logic bist_done;
  logic [6:0] bist_fail;
  logic [16:0] bist_cycles;
  logic [12:0] pool_size;
  logic [19:0] avg_interval;
  logic [12:0] depth_th1;
  logic [12:0] depth_th2;
  logic [12:0] depth_th3;
  logic [12:0] efci_th;
  logic [12:0] ci_th;
  logic [12:0] ni_th;
  logic [159:0] pace_interval;
  logic [191:0] link_rate;
  logic [159:0] link_cells;
  logic running;
  logic sweeping;
  logic discarding;
  logic held;
  logic [12:0] outstanding;
  logic [12:0] free_count;
  logic [3:0] epoch;
  logic [103:0] port_depth;
  logic [191:0] target_rate;
  logic [191:0] fair_share;
  logic [127:0] load_recip;
  logic [87:0] active_count;
  logic [159:0] input_count;
  logic ev_arrival;
  logic ev_drop;
  logic ev_discard;
  logic ev_departure;
  logic ev_grant;
  logic ev_engine_running;
  logic mem_req;
  logic mem_write;
  logic [2:0] mem_table;
  logic [9:0] mem_row;
  logic [63:0] mem_wdata;
  logic mem_done;
  logic mem_refused;
  logic [63:0] mem_rdata;

  qm_regs u_regs (
    .clk(core_clk),
    .rst_n(regs_rst_n),
    .spi_req_toggle(spi_req_toggle),
    .spi_req_write(spi_req_write),
    .spi_req_addr(spi_req_addr),
    .spi_req_wdata(spi_req_wdata),
    .spi_rdata(spi_rdata),
    .engine_hold(control_engine_hold),
    .interface_hold(control_interface_hold),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles),
    .pool_size(pool_size),
    .avg_interval(avg_interval),
    .depth_th1(depth_th1),
    .depth_th2(depth_th2),
    .depth_th3(depth_th3),
    .efci_th(efci_th),
    .ci_th(ci_th),
    .ni_th(ni_th),
    .pace_interval(pace_interval),
    .link_rate(link_rate),
    .link_cells(link_cells),
    .running(running),
    .sweeping(sweeping),
    .discarding(discarding),
    .held(held),
    .overflow(overflow_sync),
    .outstanding(outstanding),
    .free_count(free_count),
    .epoch(epoch),
    .port_depth(port_depth),
    .fair_share(fair_share),
    .load_recip(load_recip),
    .active_count(active_count),
    .input_count(input_count),
    .ev_arrival(ev_arrival),
    .ev_drop(ev_drop),
    .ev_discard(ev_discard),
    .ev_departure(ev_departure),
    .ev_grant(ev_grant),
    .ev_engine_running(ev_engine_running),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_table(mem_table),
    .mem_row(mem_row),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_refused(mem_refused),
    .mem_rdata(mem_rdata),
    .irq(irq)
  );

  // tables
  logic [3:0] link_men;
  logic [3:0] link_wen;
  logic [3:0] link_ren;
  logic [39:0] link_addr;
  logic [63:0] link_din;
  logic [63:0] link_bm;
  logic [63:0] link_dout;
  logic conn_men;
  logic conn_wen;
  logic conn_ren;
  logic [9:0] conn_addr;
  logic [63:0] conn_din;
  logic [63:0] conn_bm;
  logic [63:0] conn_dout;
  logic rm_men;
  logic rm_wen;
  logic rm_ren;
  logic [9:0] rm_addr;
  logic [31:0] rm_din;
  logic [31:0] rm_bm;
  logic [31:0] rm_dout;
  logic act_men;
  logic act_wen;
  logic act_ren;
  logic [9:0] act_addr;
  logic [15:0] act_din;
  logic [15:0] act_bm;
  logic [15:0] act_dout;

  // engine
  logic slot_tick;
  logic sweep_done;
  logic arrival_event;
  logic [2:0] arrival_port;
  logic arrival_active;
  logic enq_event;
  logic [2:0] enq_port;
  logic deq_event;
  logic [2:0] deq_port;
  logic [5:0] current_tag;
  logic rm_start;
  logic [15:0] rm_ccr;
  logic [2:0] rm_port;
  logic [2:0] rm_pair_port;
  logic [1:0] rm_kind;
  logic rm_efci;
  logic [15:0] rm_er;
  logic rm_ci;
  logic rm_ni;
  logic rm_efci_out;

  qm_queue_engine u_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hold(engine_hold),
    .arr_fifo_empty(arr_fifo_empty),
    .arr_fifo_data(arr_fifo_data),
    .arr_fifo_pop(arr_fifo_pop),
    .dep_fifo_free(dep_fifo_free),
    .dep_fifo_push(dep_fifo_push),
    .dep_fifo_data(dep_fifo_data),
    .port_ready(port_ready_sync),
    .pool_size(pool_size),
    .pace_interval(pace_interval),
    .link_men(link_men),
    .link_wen(link_wen),
    .link_ren(link_ren),
    .link_addr(link_addr),
    .link_din(link_din),
    .link_bm(link_bm),
    .link_dout(link_dout),
    .conn_men(conn_men),
    .conn_wen(conn_wen),
    .conn_ren(conn_ren),
    .conn_addr(conn_addr),
    .conn_din(conn_din),
    .conn_bm(conn_bm),
    .conn_dout(conn_dout),
    .rm_men(rm_men),
    .rm_wen(rm_wen),
    .rm_ren(rm_ren),
    .rm_addr(rm_addr),
    .rm_din(rm_din),
    .rm_bm(rm_bm),
    .rm_dout(rm_dout),
    .act_men(act_men),
    .act_wen(act_wen),
    .act_ren(act_ren),
    .act_addr(act_addr),
    .act_din(act_din),
    .act_bm(act_bm),
    .act_dout(act_dout),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_table(mem_table),
    .mem_row(mem_row),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_refused(mem_refused),
    .mem_rdata(mem_rdata),
    .running(running),
    .sweeping(sweeping),
    .discarding(discarding),
    .held(held),
    .outstanding(outstanding),
    .free_count(free_count),
    .epoch(epoch),
    .accepting(accepting),
    .ev_arrival(ev_arrival),
    .ev_drop(ev_drop),
    .ev_discard(ev_discard),
    .ev_departure(ev_departure),
    .ev_grant(ev_grant),
    .ev_engine_running(ev_engine_running),
    .slot_tick(slot_tick),
    .sweep_done(sweep_done),
    .arrival_event(arrival_event),
    .arrival_port(arrival_port),
    .arrival_active(arrival_active),
    .enq_event(enq_event),
    .enq_port(enq_port),
    .deq_event(deq_event),
    .deq_port(deq_port),
    .current_tag(current_tag),
    .rm_start(rm_start),
    .rm_ccr(rm_ccr),
    .rm_port(rm_port),
    .rm_pair_port(rm_pair_port),
    .rm_kind(rm_kind),
    .rm_efci(rm_efci),
    .rm_er(rm_er),
    .rm_ci(rm_ci),
    .rm_ni(rm_ni),
    .rm_efci_out(rm_efci_out)
  );

  // rate unit and rm rewrite
  qm_rate_unit u_rate (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hold(engine_hold),
    .slot_tick(slot_tick),
    .sweep_done(sweep_done),
    .arrival_event(arrival_event),
    .arrival_port(arrival_port),
    .arrival_active(arrival_active),
    .enq_event(enq_event),
    .enq_port(enq_port),
    .deq_event(deq_event),
    .deq_port(deq_port),
    .avg_interval(avg_interval),
    .depth_th1(depth_th1),
    .depth_th2(depth_th2),
    .depth_th3(depth_th3),
    .link_rate(link_rate),
    .link_cells(link_cells),
    .current_tag(current_tag),
    .port_depth(port_depth),
    .target_rate(target_rate),
    .fair_share(fair_share),
    .load_recip(load_recip),
    .active_count(active_count),
    .input_count(input_count)
  );

  qm_rm_rewrite u_rm_rewrite (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(rm_start),
    .ccr(rm_ccr),
    .port(rm_port),
    .pair_port(rm_pair_port),
    .kind(rm_kind),
    .efci_in(rm_efci),
    .target_rate(target_rate),
    .fair_share(fair_share),
    .load_recip(load_recip),
    .port_depth(port_depth),
    .efci_th(efci_th),
    .ci_th(ci_th),
    .ni_th(ni_th),
    .er(rm_er),
    .ci(rm_ci),
    .ni(rm_ni),
    .efci_out(rm_efci_out)
  );

  // memory bist
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [9:0] bist_addr;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic [6:0] wrapper_fail;

  qm_bist u_bist (
    .clk(core_clk),
    .rst_n(regs_rst_n),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .cycles(bist_cycles),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .wrapper_fail(wrapper_fail)
  );

  // link table, one bank per buffer[11:10]
  qm_sram_1024x16 u_link0 (
    .clk(core_clk),
    .men(link_men[0]),
    .wen(link_wen[0]),
    .ren(link_ren[0]),
    .addr(link_addr[9:0]),
    .din(link_din[15:0]),
    .bm(link_bm[15:0]),
    .dout(link_dout[15:0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[0])
  );

  qm_sram_1024x16 u_link1 (
    .clk(core_clk),
    .men(link_men[1]),
    .wen(link_wen[1]),
    .ren(link_ren[1]),
    .addr(link_addr[19:10]),
    .din(link_din[31:16]),
    .bm(link_bm[31:16]),
    .dout(link_dout[31:16]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[1])
  );

  qm_sram_1024x16 u_link2 (
    .clk(core_clk),
    .men(link_men[2]),
    .wen(link_wen[2]),
    .ren(link_ren[2]),
    .addr(link_addr[29:20]),
    .din(link_din[47:32]),
    .bm(link_bm[47:32]),
    .dout(link_dout[47:32]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[2])
  );

  qm_sram_1024x16 u_link3 (
    .clk(core_clk),
    .men(link_men[3]),
    .wen(link_wen[3]),
    .ren(link_ren[3]),
    .addr(link_addr[39:30]),
    .din(link_din[63:48]),
    .bm(link_bm[63:48]),
    .dout(link_dout[63:48]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[3])
  );

  // connection, rm and active tables
  qm_sram_1024x64 u_conn (
    .clk(core_clk),
    .men(conn_men),
    .wen(conn_wen),
    .ren(conn_ren),
    .addr(conn_addr),
    .din(conn_din),
    .bm(conn_bm),
    .dout(conn_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[4])
  );

  qm_sram_1024x32 u_rm (
    .clk(core_clk),
    .men(rm_men),
    .wen(rm_wen),
    .ren(rm_ren),
    .addr(rm_addr),
    .din(rm_din),
    .bm(rm_bm),
    .dout(rm_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[5])
  );

  qm_sram_1024x16 u_act (
    .clk(core_clk),
    .men(act_men),
    .wen(act_wen),
    .ren(act_ren),
    .addr(act_addr),
    .din(act_din),
    .bm(act_bm),
    .dout(act_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[6])
  );

endmodule
