module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
