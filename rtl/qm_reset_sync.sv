module qm_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // with ASYNC_ASSERT = 0 the pin is sampled like any other input, so the
  // reset is asserted on a clock edge as well as released on one
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
    end
  end

  // scan bypass
  qm_reset_mux u_bypass (
    .functional_rst_n(stage2),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(sync_rst_n)
  );

endmodule
