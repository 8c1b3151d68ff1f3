module qm_arr_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] arr_data,
  input  logic arr_frame,
  output logic fifo_push,
  output logic [63:0] fifo_data,
  input  logic [4:0] fifo_free,
  input  logic hold_request,
  input  logic grant_reset_sent,
  output logic arr_hold,
  output logic overflow
);

  // input registers at the pads
  logic [15:0] data_in;
  logic frame_in;

  always_ff @(posedge clk) begin
    data_in <= arr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_in <= 1'b0;
    end else begin
      frame_in <= arr_frame;
    end
  end

  // word position within the frame
  logic in_frame;
  logic [2:0] position;
  logic [2:0] position_next;

  assign position_next = (in_frame && position != 3'd5) ? position + 1'b1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      position <= 3'd0;
    end else begin
      in_frame <= frame_in;
      if (frame_in) begin
        position <= position_next;
      end
    end
  end

  // words 0 to 3 are kept, 4 and 5 are reserved
  always_ff @(posedge clk) begin
    if (frame_in) begin
      case (position_next)
        3'd0: fifo_data[15:0] <= data_in;
        3'd1: fifo_data[31:16] <= data_in;
        3'd2: fifo_data[47:32] <= data_in;
        3'd3: fifo_data[63:48] <= data_in;
        default: ;
      endcase
    end
  end

  // push with the sixth word
  assign fifo_push = frame_in && position_next == 3'd5;

  // grant reset settling
  // arr_hold stays high until the grant reset has left the bus and the cell-memory chip has had 32 cycles to drop
  // the arrivals and markers it still holds. The grant reset reaches the bus at least six cycles after accepting,
  // so hold_request has fallen by then and a grant reset that ends while it is high is a stale one.
  logic awaiting_grant_reset;
  logic [5:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_grant_reset <= 1'b1;
      settle_count <= 6'd0;
    end else if (hold_request) begin
      awaiting_grant_reset <= 1'b1;
      settle_count <= 6'd0;
    end else if (awaiting_grant_reset && grant_reset_sent) begin
      awaiting_grant_reset <= 1'b0;
      settle_count <= 6'd32;
    end else if (settle_count != 6'd0) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_hold <= 1'b1;
      overflow <= 1'b0;
    end else begin
      arr_hold <= hold_request || awaiting_grant_reset || settle_count != 6'd0 || fifo_free <= 5'd3;
      if (fifo_push && fifo_free == 5'd0) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
