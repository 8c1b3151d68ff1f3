module qm_desc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic scan_en,
  input  logic wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,
  output logic [4:0] wr_free,
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty
);

  // The pointers count through the middle 2 x DEPTH codes of a reflected Gray
  // code. Codes i and 2^n - 1 - i differ only in the top bit, so the wrap from
  // LAST to FIRST changes one bit at every even depth, not only at powers of two.
  localparam int PTR_WIDTH = $clog2(2 * DEPTH);
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int HALF = 1 << (PTR_WIDTH - 1);
  localparam logic [PTR_WIDTH-1:0] FIRST = PTR_WIDTH'(HALF - DEPTH);
  localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(HALF + DEPTH - 1);
  localparam logic [PTR_WIDTH-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [PTR_WIDTH-1:0] SPAN = PTR_WIDTH'(2 * DEPTH);
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);

  logic [PTR_WIDTH-1:0] wr_index;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [ADDR_WIDTH-1:0] wr_addr;
  logic [PTR_WIDTH-1:0] rd_index;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [ADDR_WIDTH-1:0] rd_addr;

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // write side
  logic [PTR_WIDTH-1:0] rd_gray_seen;
  logic [PTR_WIDTH-1:0] rd_index_seen;
  logic [PTR_WIDTH:0] wr_difference;
  logic [PTR_WIDTH-1:0] wr_used;
  logic wr_accept;
  logic [PTR_WIDTH-1:0] wr_index_next;
  logic [PTR_WIDTH-1:0] wr_gray_next;

  qm_sync #(
    .WIDTH(PTR_WIDTH),
    .RESET_VALUE(FIRST_GRAY)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  always_comb begin
    rd_index_seen[PTR_WIDTH-1] = rd_gray_seen[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      rd_index_seen[i] = rd_index_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  // occupancy modulo 2 x DEPTH, pessimistic by the synchronizer delay
  assign wr_difference = {1'b0, wr_index} - {1'b0, rd_index_seen};
  assign wr_used = wr_difference[PTR_WIDTH] ? wr_difference[PTR_WIDTH-1:0] + SPAN : wr_difference[PTR_WIDTH-1:0];
  assign wr_full = wr_used == PTR_WIDTH'(DEPTH);
  assign wr_free = 5'(DEPTH) - 5'(wr_used);
  assign wr_accept = wr_push && !wr_full;
  assign wr_index_next = (wr_index == LAST) ? FIRST : wr_index + 1'b1;
  assign wr_gray_next = wr_index_next ^ (wr_index_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_index <= FIRST;
      wr_gray <= FIRST_GRAY;
      wr_addr <= '0;
    end else if (wr_accept) begin
      wr_index <= wr_index_next;
      wr_gray <= wr_gray_next;
      wr_addr <= (wr_addr == LAST_ADDR) ? '0 : wr_addr + 1'b1;
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    qm_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_accept && wr_addr == ADDR_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entries[entry] = stored;
  end

  // read side
  logic [PTR_WIDTH-1:0] wr_gray_seen;
  logic rd_accept;
  logic [PTR_WIDTH-1:0] rd_index_next;
  logic [PTR_WIDTH-1:0] rd_gray_next;

  qm_sync #(
    .WIDTH(PTR_WIDTH),
    .RESET_VALUE(FIRST_GRAY)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_accept = rd_pop && !rd_empty;
  assign rd_index_next = (rd_index == LAST) ? FIRST : rd_index + 1'b1;
  assign rd_gray_next = rd_index_next ^ (rd_index_next >> 1);
  assign rd_data = entries[rd_addr];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_index <= FIRST;
      rd_gray <= FIRST_GRAY;
      rd_addr <= '0;
    end else if (rd_accept) begin
      rd_index <= rd_index_next;
      rd_gray <= rd_gray_next;
      rd_addr <= (rd_addr == LAST_ADDR) ? '0 : rd_addr + 1'b1;
    end
  end

  // one bit per pointer step
  logic [PTR_WIDTH-1:0] wr_step;
  logic [PTR_WIDTH-1:0] rd_step;

  assign wr_step = wr_gray ^ wr_gray_next;
  assign rd_step = rd_gray ^ rd_gray_next;

  /* verilator lint_off SYNCASYNCNET */
  // the checks stay off until the reset is known and released
  wr_gray_step: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    !wr_accept || (wr_step != '0 && (wr_step & (wr_step - 1'b1)) == '0));
  rd_gray_step: assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1)
    !rd_accept || (rd_step != '0 && (rd_step & (rd_step - 1'b1)) == '0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
