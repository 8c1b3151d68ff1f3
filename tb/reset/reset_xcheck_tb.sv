`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real ARR_PERIOD = 10.0;
  localparam real SPI_PERIOD = 50.0;

  // rst_n is low for ten SPI clock cycles, which is 53 core and 50 arr_clk cycles
  localparam real RESET_NS = 10 * SPI_PERIOD;
  localparam real ACTED_NS = 2 * SPI_PERIOD;

  // rst_n rises with the run and falls 1.5 ns later, before any clock edge, so that the outputs
  // show the unknown start even where the pin reset reaches them at once
  localparam real START_NS = 1.5;
  localparam int SETTLE_CYCLES = 1600;
  localparam int CHECK_CYCLES = 4000;

  logic arr_clk = 1'b0;
  logic [15:0] arr_data = '0;
  logic arr_frame = 1'b0;
  wire dep_clk;
  wire [15:0] dep_data;
  wire dep_frame;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] port_ready = '1;
  wire arr_hold;
  wire irq;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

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

  // clocks, free running from the start
  // core period of the level, 9.43 ns unless +period_ns gives another
  real core_period = 9.43;
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
  end
  always #(core_period / 2) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(ARR_PERIOD / 2) arr_clk = !arr_clk;
  end

  initial begin
    #7.3;
    forever #(SPI_PERIOD / 2) spi_sclk = !spi_sclk;
  end

  // unknown output bits
  string phase = "reset";
  int samples = 0;
  int unknown_samples = 0;
  int unknown_count[string];
  realtime first_unknown[string];
  string first_phase[string];

  function automatic int count_unknown(string name, logic [15:0] value, int width, bit record);
    int found = 0;
    for (int index = 0; index < width; index++) begin
      string bit_name;
      if ($isunknown(value[index])) begin
        found++;
        bit_name = width > 1 ? $sformatf("%s[%0d]", name, index) : name;
        if (record && !unknown_count.exists(bit_name)) begin
          unknown_count[bit_name] = 0;
          first_unknown[bit_name] = $realtime;
          first_phase[bit_name] = phase;
        end
        if (record) begin
          unknown_count[bit_name]++;
        end
      end
    end
    return found;
  endfunction

  function automatic int check_outputs(bit record);
    int found = 0;
    found += count_unknown("arr_hold", arr_hold, 1, record);
    found += count_unknown("irq", irq, 1, record);
    found += count_unknown("dep_frame", dep_frame, 1, record);
    found += count_unknown("dep_data", dep_data, 16, record);
    found += count_unknown("dep_clk", dep_clk, 1, record);
    found += count_unknown("spi_miso", spi_miso, 1, record);
    found += count_unknown("scan_out", scan_out, 4, record);
    return found;
  endfunction

  // Outputs are sampled on a 1 ns grid, finer than any clock phase, from the time the reset has acted.
  // A start with no unknown output would mean that the run is not four-state from X.
  int unknown_at_start = 0;
  bit checking = 1'b0;

  initial begin
    #1.0;
    unknown_at_start = check_outputs(1'b0);
    #(START_NS - 1.0 + ACTED_NS - 0.25);
    checking = 1'b1;
    forever begin
      samples++;
      unknown_samples += check_outputs(1'b1);
      #1;
    end
  end

  // departure descriptors, taken on rising dep_clk like the receiver
  int word_index = 0;
  logic [15:0] first_word;
  int descriptors = 0;
  int grant_resets = 0;
  int grants = 0;

  always @(posedge dep_clk) begin
    if (checking && dep_frame === 1'b1) begin
      if (word_index == 0) begin
        first_word = dep_data;
        descriptors++;
        if (dep_data[14] === 1'b1) begin
          grants++;
        end
      end else if (word_index == 1 && first_word[13] === 1'b1) begin
        grant_resets++;
        $display("grant reset descriptor at %0.1f ns, epoch %0d", $realtime, dep_data[15:12]);
      end
      word_index = (word_index + 1) % 6;
    end else begin
      word_index = 0;
    end
  end

  // reset, release and the sweep after it
  int errors = 0;

  initial begin
    #(START_NS);
    rst_n = 1'b0;
    $display("rst_n low for %0.0f ns with every clock running", RESET_NS);
    #(RESET_NS);
    if (arr_hold !== 1'b1 || dep_frame !== 1'b0) begin
      $error("in reset arr_hold is %b and dep_frame is %b, not 1 and 0", arr_hold, dep_frame);
      errors++;
    end
    rst_n = 1'b1;
    phase = "sweep";
    $display("rst_n released at %0.1f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    phase = "running";
    $display("sweep window ends at %0.1f ns, %0d descriptors so far", $realtime, descriptors);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #1;

    $display("unknown output bits at the start: %0d", unknown_at_start);
    $display("samples from %0.0f ns: %0d, unknown output bit samples: %0d", START_NS + ACTED_NS, samples,
      unknown_samples);
    foreach (unknown_count[name]) begin
      $display("X: %s unknown in %0d samples, first at %0.1f ns (%s)", name, unknown_count[name], first_unknown[name],
        first_phase[name]);
    end
    $display("descriptors %0d, grant resets %0d, grants %0d", descriptors, grant_resets, grants);
    if (unknown_at_start == 0) begin
      $error("no output is unknown before the reset acts, so the run did not start from X");
      errors++;
    end
    if (unknown_samples > 0) begin
      $error("%0d output bits were unknown after the reset had acted", unknown_count.num());
      errors++;
    end
    if (grant_resets != 1) begin
      $error("%0d grant reset descriptors after the release, not 1", grant_resets);
      errors++;
    end
    if (grants == 0) begin
      $error("no grant descriptor after the sweep");
      errors++;
    end
    if (arr_hold !== 1'b0) begin
      $error("arr_hold is %b after the sweep", arr_hold);
      errors++;
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
