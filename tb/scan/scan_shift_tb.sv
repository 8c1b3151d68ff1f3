`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int MARKER_BITS = 16;
  localparam int TAIL_BITS = 16;

  logic arr_clk = 1'b0;
  logic [15:0] arr_data = '0;
  logic arr_frame = 1'b0;
  wire dep_clk;
  wire [15:0] dep_data;
  wire dep_frame;
  logic core_clk = 1'b1;
  logic rst_n = 1'b1;
  logic [7:0] port_ready = '0;
  wire arr_hold;
  wire irq;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  // rst_n high and spi_cs_n low, because in test mode both act as asynchronous clears
  nelson_qm dut (
    .arr_clk(arr_clk),
    .arr_data(arr_data),
    .arr_frame(arr_frame),
    .dep_clk(dep_clk),
    .dep_data(dep_data),
    .dep_frame(dep_frame),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_ready(port_ready),
    .arr_hold(arr_hold),
    .irq(irq),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths from the stitch
  // A falling-edge flop at the head takes its bit in the middle of the first cycle, so such a chain
  // shows each bit one cycle before its flop count.
  int length[CHAINS];
  int falling_head[CHAINS];
  int depth[CHAINS];
  int stream_bits[CHAINS];
  int cycles_needed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (!$value$plusargs($sformatf("falling_head%0d=%%d", chain), falling_head[chain])) begin
        $fatal(1, "no head edge for chain %0d (+falling_head%0d=0 or 1)", chain, chain);
      end
      depth[chain] = length[chain] - (falling_head[chain] != 0);
      stream_bits[chain] = MARKER_BITS + length[chain] + TAIL_BITS;
      if (depth[chain] + stream_bits[chain] > cycles_needed) begin
        cycles_needed = depth[chain] + stream_bits[chain];
      end
    end
  end

  // each chain gets its own marker, then 0011 repeated
  function automatic logic stream_bit(int chain, int index);
    logic [15:0] marker;
    marker = 16'hED01 | 16'(chain << 4);
    if (index < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // Inputs change a quarter period after the rising edge and outputs are strobed a quarter period before the
  // next. The first cycle has no rising edge, so that a falling-edge head flop takes the first bit too.
  int cycles = 0;
  int compared[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  logic first_seen[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #1;
    for (cycles = 0; cycles <= cycles_needed; cycles++) begin
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycles);
      end
      #(SHIFT_PERIOD / 4);
      core_clk = 1'b0;
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycles - depth[chain];
        if (index >= 0 && index < stream_bits[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stream_bit(chain, index)) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = index;
              first_seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
      #(SHIFT_PERIOD / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d shift cycles deep, %0d bits out unchanged", chain, length[chain],
          depth[chain], compared[chain]);
      end else begin
        $error("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d (%b for %b)", chain, length[chain],
          mismatches[chain], compared[chain], first_mismatch[chain], first_seen[chain],
          stream_bit(chain, first_mismatch[chain]));
      end
    end
    $display("%0d shift cycles at %0.0f ns", cycles - 1, SHIFT_PERIOD);
    if (mismatches.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
