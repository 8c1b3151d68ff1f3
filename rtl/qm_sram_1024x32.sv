module qm_sram_1024x32 (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire [9:0] addr,
  input wire [31:0] din,
  input wire [31:0] bm,
  output logic [31:0] dout,
  input wire bist_en,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren,
  input wire [9:0] bist_addr,
  input wire bist_data,
  input wire bist_compare,
  input wire bist_expect,
  input wire bist_clear,
  output logic bist_fail
);

  logic [31:0] macro_dout;
  logic read_issued;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}})
  );

  // output register, the only load on A_DOUT
  always_ff @(posedge clk) begin
    read_issued <= bist_en ? (bist_men & bist_ren) : (men & ren);
    if (read_issued) begin
      dout <= macro_dout;
    end
  end

  // sticky compare
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && dout != {32{bist_expect}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
