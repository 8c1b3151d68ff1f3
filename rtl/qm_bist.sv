module qm_bist (
  input wire clk,
  input wire rst_n,
  input wire start,
  output logic running,
  output logic done,
  output logic [6:0] fail,
  output logic [16:0] cycles,
  output logic bist_en,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [9:0] bist_addr,
  output logic bist_data,
  output logic bist_compare,
  output logic bist_expect,
  output logic bist_clear,
  input wire [6:0] wrapper_fail
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LEAD = 3'd1;
  localparam logic [2:0] STATE_ENTER = 3'd2;
  localparam logic [2:0] STATE_MARCH = 3'd3;
  localparam logic [2:0] STATE_LEAVE = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  // a host memory access sent just before the start can reach the macros up
  // to 24 cycles later, so bist_en waits 32 cycles instead of 4
  localparam logic [9:0] LEAD_LAST = 10'd31;

  // march c- elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic [2:0] state;
  logic [9:0] word;
  logic [2:0] element;
  logic phase;
  logic [1:0] compare_pipe;
  logic [1:0] expect_pipe;
  logic marching;
  logic single_op;
  logic writing;
  logic descending;
  logic word_done;

  assign marching = state == STATE_MARCH;
  assign single_op = element == 3'd0 || element == ELEMENT_LAST;
  assign writing = element == 3'd0 || (phase && element != ELEMENT_LAST);
  assign descending = element == 3'd3 || element == 3'd4;
  assign word_done = single_op || phase;

  // operation on the bist ports
  assign bist_men = marching;
  assign bist_wen = marching && writing;
  assign bist_ren = marching && !writing;
  assign bist_addr = word ^ {10{descending}};
  assign bist_data = element[0];
  assign bist_compare = compare_pipe[1];
  assign bist_expect = expect_pipe[1];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      word <= '0;
      element <= '0;
      phase <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      cycles <= '0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      if (running) begin
        cycles <= cycles + 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LEAD;
            running <= 1'b1;
            done <= 1'b0;
            cycles <= 17'd1;
            bist_clear <= 1'b1;
          end
        end
        STATE_LEAD: begin
          word <= word + 1'b1;
          if (word == LEAD_LAST) begin
            state <= STATE_ENTER;
            word <= '0;
            bist_en <= 1'b1;
          end
        end
        STATE_ENTER: begin
          state <= STATE_MARCH;
          element <= '0;
          phase <= 1'b0;
        end
        STATE_MARCH: begin
          phase <= !word_done;
          if (word_done) begin
            word <= word + 1'b1;
            if (&word) begin
              element <= element + 1'b1;
              if (element == ELEMENT_LAST) begin
                state <= STATE_LEAVE;
              end
            end
          end
        end
        STATE_LEAVE: begin
          state <= STATE_DRAIN;
          bist_en <= 1'b0;
        end
        default: begin
          word <= word + 1'b1;
          if (word[0]) begin
            state <= STATE_IDLE;
            word <= '0;
            running <= 1'b0;
            done <= 1'b1;
            fail <= wrapper_fail;
          end
        end
      endcase
    end
  end

  // read compare two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe <= '0;
    end else begin
      compare_pipe <= {compare_pipe[0], bist_ren};
      expect_pipe <= {expect_pipe[0], !element[0]};
    end
  end

  // the assertions rest until the reset is known and released, which is not a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bist_en != $past(bist_en) |-> !bist_men && !$past(bist_men));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(bist_en) |-> $past(running, 4));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bist_men |-> bist_en);
  /* verilator lint_on SYNCASYNCNET */

endmodule
