module qm_spi_slave (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  input  logic rst_n,
  output logic miso,
  output logic req_toggle,
  output logic req_write,
  output logic [6:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rdata
);

  // The frame logic has no free-running clock, so it is cleared
  // asynchronously between frames and released by cs_n falling.
  logic frame_rst_n;

  assign frame_rst_n = rst_n && !cs_n;

  // bit count and shift-in
  logic [5:0] count;
  logic [30:0] shift_in;
  logic [7:0] header;
  logic [31:0] shift_out;
  logic address_done;
  logic data_done;

  assign address_done = count == 6'd7;
  assign data_done = count == 6'd47;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count <= 6'd0;
      shift_in <= 31'd0;
      header <= 8'd0;
      shift_out <= 32'd0;
    end else if (count != 6'd48) begin
      count <= count + 1'b1;
      shift_in <= {shift_in[29:0], mosi};
      if (address_done) begin
        header <= {shift_in[6:0], mosi};
      end

      // read data is taken with the last turnaround bit
      if (count == 6'd15) begin
        shift_out <= rdata;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // miso, changed on the falling edge
  logic read_data_phase;

  assign read_data_phase = header[7] && count >= 6'd16 && count != 6'd48;

  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= read_data_phase && shift_out[31];
    end
  end

  // request to the core, kept across frames
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 7'd0;
      req_wdata <= 32'd0;
    end else if (address_done && shift_in[6]) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b0;
      req_addr <= {shift_in[5:0], mosi};
    end else if (data_done && !header[7]) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b1;
      req_addr <= header[6:0];
      req_wdata <= {shift_in[30:0], mosi};
    end
  end

endmodule
