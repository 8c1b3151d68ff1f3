module qm_divider #(
  parameter int DIVIDEND_WIDTH = 28,
  parameter int DIVISOR_WIDTH = 20
) (
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire [DIVIDEND_WIDTH-1:0] dividend,
  input wire [DIVISOR_WIDTH-1:0] divisor,
  output logic busy,
  output logic done,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH);

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH-1:0] divisor_held;
  logic [COUNT_WIDTH-1:0] step;
  logic [DIVISOR_WIDTH:0] trial;
  logic [DIVISOR_WIDTH+1:0] difference;
  logic fits;

  // one restoring step a cycle
  assign trial = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = {1'b0, trial} - {2'b00, divisor_held};
  assign fits = ~difference[DIVISOR_WIDTH+1];

  // a zero divisor always fits, so the quotient saturates to all ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && step == COUNT_WIDTH'(DIVIDEND_WIDTH - 1);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == COUNT_WIDTH'(DIVIDEND_WIDTH - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      divisor_held <= divisor;
      quotient <= dividend;
    end else if (busy) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
    end
  end

  // the assertions rest until the reset is known and released, which is not a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !busy);
  /* verilator lint_on SYNCASYNCNET */

endmodule
