module qm_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         pick_step,
  input  logic         pace_step,
  input  logic         time_step,
  input  logic         remove_step,
  input  logic         requeue,
  input  logic         append,
  input  logic [2:0]   append_port,
  input  logic [9:0]   append_conn,
  input  logic [9:0]   next_active,
  input  logic         room,
  input  logic [7:0]   port_ready,
  input  logic [159:0] pace_interval,
  output logic         pick_valid,
  output logic [2:0]   pick_port,
  output logic [9:0]   pick_conn,
  output logic [9:0]   list_row,
  output logic [9:0]   list_next
);

  // one cell time of 9 core cycles, in 1/256 cycle
  localparam logic signed [21:0] SlotTime = 22'sd2304;

  logic [9:0] head [8];
  logic [9:0] tail [8];
  logic [7:0] nonempty;
  logic signed [21:0] credit [8];
  logic [7:0] due;
  logic [2:0] last_port;

  // append at the tail
  logic [2:0] insert_port;
  logic [9:0] insert_conn;
  logic insert;

  assign insert = requeue || append;
  assign insert_port = append ? append_port : pick_port;
  assign insert_conn = append ? append_conn : pick_conn;

  // The link write also goes out for an empty list. Its stale tail is a
  // connection of this port that is in no list, so the write is harmless.
  assign list_row = tail[insert_port];
  assign list_next = insert_conn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
      for (int p = 0; p < 8; p++) begin
        head[p] <= '0;
        tail[p] <= '0;
      end
    end else if (clear) begin
      nonempty <= '0;
    end else begin
      if (remove_step && pick_valid) begin
        if (head[pick_port] == tail[pick_port]) begin
          nonempty[pick_port] <= 1'b0;
        end else begin
          head[pick_port] <= next_active;
        end
      end

      if (insert) begin
        if (!nonempty[insert_port]) begin
          head[insert_port] <= insert_conn;
        end
        tail[insert_port] <= insert_conn;
        nonempty[insert_port] <= 1'b1;
      end
    end
  end

  // pacing
  // credit is the due time less the current time. It is floored just below
  // -2^20, under any interval, so that it never wraps while a port idles.
  logic [19:0] interval;
  logic signed [21:0] paced;

  assign interval = pace_interval[pick_port*20 +: 20];
  assign paced = credit[pick_port] + $signed({2'b00, interval});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        credit[p] <= '0;
      end
    end else if (clear) begin
      for (int p = 0; p < 8; p++) begin
        credit[p] <= '0;
      end
    end else if (pace_step && pick_valid) begin
      credit[pick_port] <= paced[21] ? 22'sd0 : paced;
    end else if (time_step) begin
      for (int p = 0; p < 8; p++) begin
        if (credit[p][21:20] != 2'b10) begin
          credit[p] <= credit[p] - SlotTime;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        due[p] <= credit[p] <= 22'sd0;
      end
    end
  end

  // round robin from the port after the last one served
  logic [7:0] eligible;
  logic [7:0] later;
  logic [7:0] candidates;
  logic [2:0] choice;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      eligible[p] = room && port_ready[p] && due[p] && nonempty[p];
      later[p] = 3'(p) > last_port;
    end
    candidates = ((eligible & later) != 8'd0) ? (eligible & later) : eligible;
    choice = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (candidates[p]) begin
        choice = 3'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_port <= '0;
      pick_conn <= '0;
      last_port <= 3'd7;
    end else if (clear) begin
      pick_valid <= 1'b0;
      last_port <= 3'd7;
    end else if (pick_step) begin
      pick_valid <= eligible != 8'd0;
      pick_port <= choice;
      pick_conn <= head[choice];
      if (eligible != 8'd0) begin
        last_port <= choice;
      end
    end
  end

endmodule
