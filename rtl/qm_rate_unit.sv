module qm_rate_unit (
  input wire clk,
  input wire rst_n,
  input wire hold,
  input wire slot_tick,
  input wire sweep_done,
  input wire arrival_event,
  input wire [2:0] arrival_port,
  input wire arrival_active,
  input wire enq_event,
  input wire [2:0] enq_port,
  input wire deq_event,
  input wire [2:0] deq_port,
  input wire [19:0] avg_interval,
  input wire [12:0] depth_th1,
  input wire [12:0] depth_th2,
  input wire [12:0] depth_th3,
  input wire [191:0] link_rate,
  input wire [159:0] link_cells,
  output logic [5:0] current_tag,
  output logic [103:0] port_depth,
  output logic [191:0] target_rate,
  output logic [191:0] fair_share,
  output logic [127:0] load_recip,
  output logic [87:0] active_count,
  output logic [159:0] input_count
);

  localparam logic [19:0] INTERVAL_MIN = 20'd1024;

  localparam logic [2:0] ROUND_IDLE = 3'd0;
  localparam logic [2:0] ROUND_LEVEL = 3'd1;
  localparam logic [2:0] ROUND_CUT = 3'd2;
  localparam logic [2:0] ROUND_REDUCE = 3'd3;
  localparam logic [2:0] ROUND_LOAD = 3'd4;
  localparam logic [2:0] ROUND_RECIP = 3'd5;
  localparam logic [2:0] ROUND_SHARE = 3'd6;

  // depth reduction as base minus cut
  function automatic logic [23:0] reduce_base(input logic [23:0] value, input logic [1:0] level);
    reduce_base = (level == 2'd3) ? value >> 1 : value;
  endfunction

  function automatic logic [23:0] reduce_cut(input logic [23:0] value, input logic [1:0] level);
    case (level)
      2'd1: reduce_cut = value >> 3;
      2'd2: reduce_cut = value >> 2;
      default: reduce_cut = '0;
    endcase
  endfunction

  // measurement
  logic [12:0] depth_next [8];
  logic [19:0] input_next [8];
  logic [10:0] active_next [8];
  logic [19:0] input_work [8];
  logic [10:0] active_work [8];
  logic [19:0] slot_count;
  logic [19:0] slot_count_next;
  logic [19:0] interval_limit;
  logic slot_final;
  logic interval_end;
  logic round_start;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      depth_next[p] = port_depth[p*13 +: 13]
                      + 13'(enq_event && enq_port == 3'(p))
                      - 13'(deq_event && deq_port == 3'(p));
      input_next[p] = input_work[p] + 20'(arrival_event && arrival_port == 3'(p));
      active_next[p] = active_work[p] + 11'(arrival_event && arrival_active && arrival_port == 3'(p));
    end
  end

  assign interval_limit = (avg_interval < INTERVAL_MIN) ? INTERVAL_MIN : avg_interval;
  assign slot_count_next = slot_count + 1'b1;
  assign interval_end = slot_tick && slot_final;
  assign round_start = interval_end || sweep_done;

  // the interval compare is registered, as slot_tick comes every nine cycles
  // and the count only moves with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_final <= 1'b0;
    end else begin
      slot_final <= !hold && !round_start && slot_count_next >= interval_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_depth <= '0;
      slot_count <= '0;
      current_tag <= 6'd1;
      for (int p = 0; p < 8; p++) begin
        input_work[p] <= '0;
        active_work[p] <= '0;
      end
    end else if (hold) begin
      port_depth <= '0;
      slot_count <= '0;
      for (int p = 0; p < 8; p++) begin
        input_work[p] <= '0;
        active_work[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_depth[p*13 +: 13] <= depth_next[p];
        input_work[p] <= round_start ? 20'd0 : input_next[p];
        active_work[p] <= round_start ? 11'd0 : active_next[p];
      end
      if (sweep_done || interval_end) begin
        slot_count <= '0;
      end else if (slot_tick) begin
        slot_count <= slot_count_next;
      end
      if (interval_end) begin
        current_tag <= (current_tag == 6'd63) ? 6'd1 : current_tag + 1'b1;
      end
    end
  end

  // snapshot for the round
  // an arrival in the cycle of an interval end still belongs to it, because
  // the engine compared its tag with the old interval number
  logic [12:0] round_depth [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
      input_count <= '0;
    end else if (round_start) begin
      for (int p = 0; p < 8; p++) begin
        active_count[p*11 +: 11] <= active_next[p];
        input_count[p*20 +: 20] <= input_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      for (int p = 0; p < 8; p++) begin
        round_depth[p] <= depth_next[p];
      end
    end
  end

  // round over the ports with the shared divider
  logic [2:0] round_state;
  logic [2:0] round_port;
  logic [1:0] round_level;
  logic [23:0] round_rate;
  logic [19:0] round_cells;
  logic [23:0] rate_cut;
  logic [19:0] cells_cut;
  logic [15:0] round_recip;
  logic [12:0] depth_selected;
  logic [19:0] inputs_selected;
  logic [10:0] active_selected;
  logic divide_start;
  logic [27:0] dividend;
  logic [19:0] divisor;
  logic divider_busy;
  logic divider_done;
  logic [27:0] quotient;

  assign depth_selected = round_depth[round_port];
  assign inputs_selected = input_count[round_port*20 +: 20];
  assign active_selected = active_count[round_port*11 +: 11];

  assign divide_start = round_state == ROUND_LOAD || (round_state == ROUND_RECIP && divider_done);

  // TC * 256 / max(1, I) first, then TR / max(1, A)
  always_comb begin
    if (round_state == ROUND_LOAD) begin
      dividend = {round_cells, 8'd0};
      divisor = (inputs_selected == '0) ? 20'd1 : inputs_selected;
    end else begin
      dividend = {4'd0, round_rate};
      divisor = (active_selected == '0) ? 20'd1 : 20'(active_selected);
    end
  end

  qm_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(dividend),
    .divisor(divisor),
    .busy(divider_busy),
    .done(divider_done),
    .quotient(quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_state <= ROUND_IDLE;
      round_port <= '0;
      target_rate <= '0;
      fair_share <= '0;
      load_recip <= '0;
    end else if (round_start) begin
      round_state <= ROUND_LEVEL;
      round_port <= '0;
    end else begin
      case (round_state)
        ROUND_LEVEL: begin
          round_state <= ROUND_CUT;
        end
        ROUND_CUT: begin
          round_state <= ROUND_REDUCE;
        end
        ROUND_REDUCE: begin
          round_state <= ROUND_LOAD;
        end
        ROUND_LOAD: begin
          round_state <= ROUND_RECIP;
        end
        ROUND_RECIP: begin
          if (divider_done) begin
            round_state <= ROUND_SHARE;
          end
        end
        ROUND_SHARE: begin
          if (divider_done) begin
            for (int p = 0; p < 8; p++) begin
              if (round_port == 3'(p)) begin
                target_rate[p*24 +: 24] <= round_rate;
                fair_share[p*24 +: 24] <= quotient[23:0];
                load_recip[p*16 +: 16] <= round_recip;
              end
            end
            round_port <= round_port + 1'b1;
            round_state <= (round_port == 3'd7) ? ROUND_IDLE : ROUND_LEVEL;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (round_state == ROUND_LEVEL) begin
      if (depth_selected <= depth_th1) begin
        round_level <= 2'd0;
      end else if (depth_selected <= depth_th2) begin
        round_level <= 2'd1;
      end else if (depth_selected <= depth_th3) begin
        round_level <= 2'd2;
      end else begin
        round_level <= 2'd3;
      end
    end
    if (round_state == ROUND_LEVEL) begin
      round_rate <= link_rate[round_port*24 +: 24];
      round_cells <= link_cells[round_port*20 +: 20];
    end
    if (round_state == ROUND_CUT) begin
      round_rate <= reduce_base(round_rate, round_level);
      round_cells <= 20'(reduce_base({4'd0, round_cells}, round_level));
      rate_cut <= reduce_cut(round_rate, round_level);
      cells_cut <= 20'(reduce_cut({4'd0, round_cells}, round_level));
    end
    if (round_state == ROUND_REDUCE) begin
      round_rate <= round_rate - rate_cut;
      round_cells <= round_cells - cells_cut;
    end
    if (round_state == ROUND_RECIP && divider_done) begin
      round_recip <= (quotient[27:16] != '0) ? 16'hffff : quotient[15:0];
    end
  end

  // the assertions rest until the reset is known and released, which is not a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) current_tag != 6'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) round_start |-> round_state == ROUND_IDLE);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) round_state == ROUND_IDLE |-> !divider_busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enq_event || deq_event |-> slot_tick);
  /* verilator lint_on SYNCASYNCNET */

endmodule
