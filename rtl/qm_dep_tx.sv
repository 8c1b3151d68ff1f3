module qm_dep_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_empty,
  input  logic [65:0] fifo_data,
  output logic fifo_pop,
  output logic [15:0] dep_data,
  output logic dep_frame,
  output logic grant_reset_sent
);

  logic [2:0] position;
  logic [47:0] words;
  logic [1:0] kind;
  logic grant_reset;
  logic frame_end;

  // a new descriptor follows the sixth word without a gap
  assign frame_end = !dep_frame || position == 3'd5;
  assign fifo_pop = frame_end && !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dep_frame <= 1'b0;
      dep_data <= 16'd0;
      position <= 3'd0;
    end else if (frame_end) begin
      dep_frame <= !fifo_empty;
      dep_data <= fifo_empty ? 16'd0 : fifo_data[15:0];
      position <= 3'd0;
    end else begin
      position <= position + 1'b1;
      case (position)
        3'd0, 3'd1, 3'd2: dep_data <= words[15:0];
        3'd3: dep_data <= {kind, 14'd0};
        default: dep_data <= 16'd0;
      endcase
    end
  end

  // words 1 to 3 shift out behind word 0
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      words <= fifo_data[63:16];
      kind <= fifo_data[65:64];
      grant_reset <= fifo_data[13];
    end else if (dep_frame) begin
      words <= {16'd0, words[47:16]};
    end
  end

  // last word of a grant reset descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_reset_sent <= 1'b0;
    end else begin
      grant_reset_sent <= dep_frame && position == 3'd5 && grant_reset;
    end
  end

endmodule
