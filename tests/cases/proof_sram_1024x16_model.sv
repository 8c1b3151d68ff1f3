module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [9:0] A_ADDR,
  input wire [15:0] A_DIN,
  input wire A_DLY,
  output logic [15:0] A_DOUT,
  input wire [15:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [9:0] A_BIST_ADDR,
  input wire [15:0] A_BIST_DIN,
  input wire [15:0] A_BIST_BM
);

  logic read;

  assign read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);

  // A_DIN reaches nothing else in the wrapper, so as a free input it gives
  // every read, functional or BIST, an arbitrary word
  always_ff @(posedge A_CLK) begin
    if (read) begin
      A_DOUT <= A_DIN;
    end
  end

endmodule
