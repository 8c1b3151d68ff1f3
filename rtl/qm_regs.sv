module qm_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic spi_req_toggle,
  input  logic spi_req_write,
  input  logic [6:0] spi_req_addr,
  input  logic [31:0] spi_req_wdata,
  output logic [31:0] spi_rdata,
  output logic engine_hold,
  output logic interface_hold,
  output logic bist_start,
  input  logic bist_running,
  input  logic bist_done,
  input  logic [6:0] bist_fail,
  input  logic [16:0] bist_cycles,
  output logic [12:0] pool_size,
  output logic [19:0] avg_interval,
  output logic [12:0] depth_th1,
  output logic [12:0] depth_th2,
  output logic [12:0] depth_th3,
  output logic [12:0] efci_th,
  output logic [12:0] ci_th,
  output logic [12:0] ni_th,
  output logic [159:0] pace_interval,
  output logic [191:0] link_rate,
  output logic [159:0] link_cells,
  input  logic running,
  input  logic sweeping,
  input  logic discarding,
  input  logic held,
  input  logic overflow,
  input  logic [12:0] outstanding,
  input  logic [12:0] free_count,
  input  logic [3:0] epoch,
  input  logic [103:0] port_depth,
  input  logic [191:0] fair_share,
  input  logic [127:0] load_recip,
  input  logic [87:0] active_count,
  input  logic [159:0] input_count,
  input  logic ev_arrival,
  input  logic ev_drop,
  input  logic ev_discard,
  input  logic ev_departure,
  input  logic ev_grant,
  input  logic ev_engine_running,
  output logic mem_req,
  output logic mem_write,
  output logic [2:0] mem_table,
  output logic [9:0] mem_row,
  output logic [63:0] mem_wdata,
  input  logic mem_done,
  input  logic mem_refused,
  input  logic [63:0] mem_rdata,
  output logic irq
);

  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CONTROL = 5'h01;
  localparam logic [4:0] ADDR_BIST_CONTROL = 5'h02;
  localparam logic [4:0] ADDR_STATUS = 5'h03;
  localparam logic [4:0] ADDR_IRQ_STATUS = 5'h04;
  localparam logic [4:0] ADDR_IRQ_ENABLE = 5'h05;
  localparam logic [4:0] ADDR_BIST_CYCLES = 5'h06;
  localparam logic [4:0] ADDR_POOL_SIZE = 5'h07;
  localparam logic [4:0] ADDR_AVG_INTERVAL = 5'h08;
  localparam logic [4:0] ADDR_DEPTH_TH1 = 5'h09;
  localparam logic [4:0] ADDR_DEPTH_TH2 = 5'h0A;
  localparam logic [4:0] ADDR_DEPTH_TH3 = 5'h0B;
  localparam logic [4:0] ADDR_EFCI_TH = 5'h0C;
  localparam logic [4:0] ADDR_CI_TH = 5'h0D;
  localparam logic [4:0] ADDR_NI_TH = 5'h0E;
  localparam logic [4:0] ADDR_MEM_ADDR = 5'h10;
  localparam logic [4:0] ADDR_MEM_WDATA0 = 5'h11;
  localparam logic [4:0] ADDR_MEM_WDATA1 = 5'h12;
  localparam logic [4:0] ADDR_MEM_CMD = 5'h13;
  localparam logic [4:0] ADDR_MEM_RDATA0 = 5'h14;
  localparam logic [4:0] ADDR_MEM_RDATA1 = 5'h15;
  localparam logic [4:0] ADDR_CNT_ARRIVALS = 5'h18;
  localparam logic [4:0] ADDR_CNT_DROPS = 5'h19;
  localparam logic [4:0] ADDR_CNT_DISCARDS = 5'h1A;
  localparam logic [4:0] ADDR_CNT_DEPARTURES = 5'h1B;
  localparam logic [4:0] ADDR_CNT_GRANTS = 5'h1C;
  localparam logic [4:0] ADDR_OUTSTANDING = 5'h1D;
  localparam logic [4:0] ADDR_FREE_COUNT = 5'h1E;
  localparam logic [4:0] ADDR_EPOCH = 5'h1F;
  localparam logic [31:0] CHIP_ID = 32'h4E51_4D01;

  // spi request, one pulse per frame
  logic toggle_seen;
  logic toggle_last;
  logic request;
  logic write_request;
  logic read_request;

  qm_sync u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_req_toggle),
    .q(toggle_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign request = toggle_seen != toggle_last;
  assign write_request = request && spi_req_write;
  assign read_request = request && !spi_req_write;

  logic [31:0] global_write;

  always_comb begin
    for (int address = 0; address < 32; address++) begin
      global_write[address] = write_request && spi_req_addr == {2'b00, 5'(address)};
    end
  end

  // global registers
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic bist_done_last;
  logic overflow_last;
  logic [3:0] irq_events;

  assign irq_events = {ev_drop, overflow && !overflow_last, ev_engine_running, bist_done && !bist_done_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_hold <= 1'b0;
      interface_hold <= 1'b0;
      bist_start <= 1'b0;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      bist_done_last <= 1'b0;
      overflow_last <= 1'b0;
      irq <= 1'b0;
      pool_size <= 13'd64;
      avg_interval <= 20'd11776;
      depth_th1 <= 13'd4095;
      depth_th2 <= 13'd4095;
      depth_th3 <= 13'd4095;
      efci_th <= 13'd4095;
      ci_th <= 13'd4095;
      ni_th <= 13'd4095;
    end else begin
      if (global_write[ADDR_CONTROL]) begin
        engine_hold <= spi_req_wdata[0];
        interface_hold <= spi_req_wdata[1];
      end

      bist_start <= global_write[ADDR_BIST_CONTROL] && spi_req_wdata[0];

      // events win over a clear in the same cycle
      bist_done_last <= bist_done;
      overflow_last <= overflow;
      if (global_write[ADDR_IRQ_STATUS]) begin
        irq_status <= (irq_status & ~spi_req_wdata[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (global_write[ADDR_IRQ_ENABLE]) begin
        irq_enable <= spi_req_wdata[3:0];
      end
      irq <= |(irq_status & irq_enable);

      if (global_write[ADDR_POOL_SIZE]) begin
        pool_size <= spi_req_wdata[12:0];
      end
      if (global_write[ADDR_AVG_INTERVAL]) begin
        avg_interval <= spi_req_wdata[19:0];
      end
      if (global_write[ADDR_DEPTH_TH1]) begin
        depth_th1 <= spi_req_wdata[12:0];
      end
      if (global_write[ADDR_DEPTH_TH2]) begin
        depth_th2 <= spi_req_wdata[12:0];
      end
      if (global_write[ADDR_DEPTH_TH3]) begin
        depth_th3 <= spi_req_wdata[12:0];
      end
      if (global_write[ADDR_EFCI_TH]) begin
        efci_th <= spi_req_wdata[12:0];
      end
      if (global_write[ADDR_CI_TH]) begin
        ci_th <= spi_req_wdata[12:0];
      end
      if (global_write[ADDR_NI_TH]) begin
        ni_th <= spi_req_wdata[12:0];
      end
    end
  end

  // port registers
  logic port_write;

  assign port_write = write_request && spi_req_addr[6];

  for (genvar port = 0; port < 8; port++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pace_interval[port*20 +: 20] <= 20'd0;
        link_rate[port*24 +: 24] <= 24'd0;
        link_cells[port*20 +: 20] <= 20'd0;
      end else if (port_write && spi_req_addr[5:3] == 3'(port)) begin
        case (spi_req_addr[2:0])
          3'd0: pace_interval[port*20 +: 20] <= spi_req_wdata[19:0];
          3'd1: link_rate[port*24 +: 24] <= spi_req_wdata[23:0];
          3'd2: link_cells[port*20 +: 20] <= spi_req_wdata[19:0];
          default: ;
        endcase
      end
    end
  end

  // event counters, cleared by any write
  logic [4:0] count_events;
  logic [4:0][31:0] counters;

  assign count_events = {ev_grant, ev_departure, ev_discard, ev_drop, ev_arrival};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[index] <= 32'd0;
      end else if (global_write[int'(ADDR_CNT_ARRIVALS) + index]) begin
        counters[index] <= 32'(count_events[index]);
      end else if (count_events[index]) begin
        counters[index] <= counters[index] + 1'b1;
      end
    end
  end

  // memory access
  // MEM_ADDR and MEM_WDATA feed the engine directly. They cannot change
  // while an access is pending, because the access ends within 24 core
  // cycles and the next SPI frame takes 48 bit times.
  logic [31:0] mem_wdata0;
  logic [31:0] mem_wdata1;
  logic [31:0] mem_rdata0;
  logic [31:0] mem_rdata1;
  logic mem_busy;
  logic mem_refused_reg;
  logic command;
  logic refuse_now;

  assign command = global_write[ADDR_MEM_CMD] && spi_req_wdata[1] != spi_req_wdata[0] && !mem_busy;
  assign refuse_now = mem_table == 3'd7 || bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_table <= 3'd0;
      mem_row <= 10'd0;
      mem_wdata0 <= 32'd0;
      mem_wdata1 <= 32'd0;
      mem_rdata0 <= 32'd0;
      mem_rdata1 <= 32'd0;
      mem_busy <= 1'b0;
      mem_refused_reg <= 1'b0;
      mem_req <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      if (global_write[ADDR_MEM_ADDR]) begin
        mem_table <= spi_req_wdata[18:16];
        mem_row <= spi_req_wdata[9:0];
      end
      if (global_write[ADDR_MEM_WDATA0]) begin
        mem_wdata0 <= spi_req_wdata;
      end
      if (global_write[ADDR_MEM_WDATA1]) begin
        mem_wdata1 <= spi_req_wdata;
      end

      mem_req <= command && !refuse_now;
      if (command) begin
        mem_write <= spi_req_wdata[1];
        mem_busy <= !refuse_now;
        mem_refused_reg <= refuse_now;
      end else if (mem_done && mem_busy) begin
        mem_busy <= 1'b0;
        mem_refused_reg <= mem_refused;
        if (!mem_refused && !mem_write) begin
          mem_rdata0 <= mem_rdata[31:0];
          mem_rdata1 <= mem_rdata[63:32];
        end
      end
    end
  end

  assign mem_wdata = {mem_wdata1, mem_wdata0};

  // read data
  logic [31:0] global_value;
  logic [31:0] port_value;
  logic [2:0] read_port;

  assign read_port = spi_req_addr[5:3];

  always_comb begin
    case (spi_req_addr[4:0])
      ADDR_ID: global_value = CHIP_ID;
      ADDR_CONTROL: global_value = {30'd0, interface_hold, engine_hold};
      ADDR_STATUS: global_value = {17'd0, bist_fail, 1'b0, overflow, bist_done, bist_running, held, discarding, sweeping, running};
      ADDR_IRQ_STATUS: global_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: global_value = {28'd0, irq_enable};
      ADDR_BIST_CYCLES: global_value = {15'd0, bist_cycles};
      ADDR_POOL_SIZE: global_value = {19'd0, pool_size};
      ADDR_AVG_INTERVAL: global_value = {12'd0, avg_interval};
      ADDR_DEPTH_TH1: global_value = {19'd0, depth_th1};
      ADDR_DEPTH_TH2: global_value = {19'd0, depth_th2};
      ADDR_DEPTH_TH3: global_value = {19'd0, depth_th3};
      ADDR_EFCI_TH: global_value = {19'd0, efci_th};
      ADDR_CI_TH: global_value = {19'd0, ci_th};
      ADDR_NI_TH: global_value = {19'd0, ni_th};
      ADDR_MEM_ADDR: global_value = {13'd0, mem_table, 6'd0, mem_row};
      ADDR_MEM_WDATA0: global_value = mem_wdata0;
      ADDR_MEM_WDATA1: global_value = mem_wdata1;
      ADDR_MEM_CMD: global_value = {30'd0, mem_refused_reg, mem_busy};
      ADDR_MEM_RDATA0: global_value = mem_rdata0;
      ADDR_MEM_RDATA1: global_value = mem_rdata1;
      ADDR_CNT_ARRIVALS: global_value = counters[0];
      ADDR_CNT_DROPS: global_value = counters[1];
      ADDR_CNT_DISCARDS: global_value = counters[2];
      ADDR_CNT_DEPARTURES: global_value = counters[3];
      ADDR_CNT_GRANTS: global_value = counters[4];
      ADDR_OUTSTANDING: global_value = {19'd0, outstanding};
      ADDR_FREE_COUNT: global_value = {19'd0, free_count};
      ADDR_EPOCH: global_value = {28'd0, epoch};
      default: global_value = 32'd0;
    endcase
  end

  always_comb begin
    case (spi_req_addr[2:0])
      3'd0: port_value = {12'd0, pace_interval[read_port*20 +: 20]};
      3'd1: port_value = {8'd0, link_rate[read_port*24 +: 24]};
      3'd2: port_value = {12'd0, link_cells[read_port*20 +: 20]};
      3'd3: port_value = {19'd0, port_depth[read_port*13 +: 13]};
      3'd4: port_value = {8'd0, fair_share[read_port*24 +: 24]};
      3'd5: port_value = {16'd0, load_recip[read_port*16 +: 16]};
      3'd6: port_value = {21'd0, active_count[read_port*11 +: 11]};
      default: port_value = {12'd0, input_count[read_port*20 +: 20]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= 32'd0;
    end else if (read_request) begin
      case (spi_req_addr[6:5])
        2'b00: spi_rdata <= global_value;
        2'b01: spi_rdata <= 32'd0;
        default: spi_rdata <= port_value;
      endcase
    end
  end

endmodule
