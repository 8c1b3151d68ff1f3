module qm_rm_rewrite (
  input wire clk,
  input wire rst_n,
  input wire start,
  // bit 15 of the rate format is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input wire [15:0] ccr,
  /* verilator lint_on UNUSEDSIGNAL */
  input wire [2:0] port,
  input wire [2:0] pair_port,
  input wire [1:0] kind,
  input wire efci_in,
  input wire [191:0] target_rate,
  input wire [191:0] fair_share,
  input wire [127:0] load_recip,
  input wire [103:0] port_depth,
  input wire [12:0] efci_th,
  input wire [12:0] ci_th,
  input wire [12:0] ni_th,
  output logic [15:0] er,
  output logic ci,
  output logic ni,
  output logic efci_out
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_BACKWARD = 2'd2;

  function automatic logic [3:0] leading_one16(input logic [15:0] value);
    leading_one16 = '0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        leading_one16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [4:0] leading_one24(input logic [23:0] value);
    leading_one24 = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        leading_one24 = 5'(i);
      end
    end
  endfunction

  // 15-bit ATM rate code, {nz, exponent, mantissa}
  function automatic logic [14:0] encode_rate(input logic [23:0] value);
    logic [4:0] exponent;
    // the mantissa is the nine bits below the leading one
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] aligned;
    /* verilator lint_on UNUSEDSIGNAL */
    exponent = leading_one24(value);
    aligned = value << (5'd23 - exponent);
    encode_rate = (value == '0) ? 15'd0 : {1'b1, exponent, aligned[22:14]};
  endfunction

  logic valid_a;
  logic valid_b;

  // stage a: select the paired port and normalize its load factor
  logic [15:0] recip;
  logic [3:0] recip_lead;
  logic [12:0] depth_pair;
  logic [12:0] depth_own;

  assign recip = load_recip[pair_port*16 +: 16];
  assign recip_lead = leading_one16(recip);
  assign depth_pair = port_depth[pair_port*13 +: 13];
  assign depth_own = port_depth[port*13 +: 13];

  logic [8:0] a_mantissa;
  logic [4:0] a_exponent;
  logic a_scale_zero;
  logic [15:0] a_norm;
  logic [3:0] a_lead;
  logic [23:0] a_rate;
  logic [23:0] a_share;
  logic a_backward;
  logic a_ci;
  logic a_ni;
  logic a_efci;

  always_ff @(posedge clk) begin
    if (start) begin
      a_mantissa <= ccr[8:0];
      a_exponent <= ccr[13:9];
      a_scale_zero <= !ccr[14] || recip == '0;
      a_norm <= recip << (4'd15 - recip_lead);
      a_lead <= recip_lead;
      a_rate <= target_rate[pair_port*24 +: 24];
      a_share <= fair_share[pair_port*24 +: 24];
      a_backward <= kind == KIND_BACKWARD;
      a_ci <= depth_pair > ci_th;
      a_ni <= depth_pair > ni_th;
      a_efci <= efci_in || (kind == KIND_DATA && depth_own > efci_th);
    end
  end

  // stage b: partial products, rate codes and the scaled exponent
  // the product is split at mantissa bit 4 and summed in stage c, because the
  // whole multiply misses the slow corner in one cycle
  // its leading one is at bit 24 or 25 (top), so the exponent fields are made for both
  logic [21:0] product_high;
  // bits 3:0 of the low part carry into nothing that is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] product_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] rate_code;
  logic [14:0] share_code;
  logic [5:0] exponent_biased [2];
  logic scale_nz [2];
  logic scale_fill [2];
  logic [5:0] scale_high [2];
  logic [8:0] scale_mask [2];

  assign product_high = {1'b1, a_mantissa[8:4]} * a_norm;
  assign product_low = a_mantissa[3:0] * a_norm;
  assign rate_code = encode_rate(a_rate);
  assign share_code = encode_rate(a_share);

  always_comb begin
    for (int top = 0; top < 2; top++) begin
      exponent_biased[top] = 6'(a_exponent) + 6'(a_lead) + 6'(top);
      scale_nz[top] = !a_scale_zero && exponent_biased[top] >= 6'd8;
      scale_fill[top] = scale_nz[top] && exponent_biased[top] >= 6'd32;
      if (!scale_nz[top]) begin
        scale_high[top] = '0;
        scale_mask[top] = '0;
      end else begin
        scale_high[top] = {1'b1, scale_fill[top] ? 5'd23 : 5'(exponent_biased[top] - 6'd8)};
        scale_mask[top] = ~(9'h1ff >> (exponent_biased[top] - 6'd8));
      end
    end
  end

  logic [21:0] b_product_high;
  logic [15:0] b_product_low;
  logic [14:0] b_rate_code;
  logic [14:0] b_share_code;
  logic b_share_above;
  logic [5:0] b_scale_high [2];
  logic [8:0] b_scale_mask [2];
  logic [1:0] b_scale_fill;
  logic [1:0] b_high_above_share;
  logic [1:0] b_high_equal_share;
  logic [1:0] b_high_above_rate;
  logic [1:0] b_high_equal_rate;
  logic b_backward;
  logic b_ci;
  logic b_ni;
  logic b_efci;

  always_ff @(posedge clk) begin
    if (valid_a) begin
      b_product_high <= product_high;
      b_product_low <= product_low[19:4];
      b_rate_code <= rate_code;
      b_share_code <= share_code;
      b_share_above <= a_share > a_rate;
      for (int top = 0; top < 2; top++) begin
        b_scale_high[top] <= scale_high[top];
        b_scale_mask[top] <= scale_mask[top];
        b_scale_fill[top] <= scale_fill[top];
        b_high_above_share[top] <= scale_high[top] > share_code[14:9];
        b_high_equal_share[top] <= scale_high[top] == share_code[14:9];
        b_high_above_rate[top] <= scale_high[top] > rate_code[14:9];
        b_high_equal_rate[top] <= scale_high[top] == rate_code[14:9];
      end
      b_backward <= a_backward;
      b_ci <= a_ci;
      b_ni <= a_ni;
      b_efci <= a_efci;
    end
  end

  // stage c: min(TR, max(FS, scale)) on the rate codes, for both tops
  // encoding is monotonic, so the bounds can be applied to the codes
  // only bits 25:15 of the product are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] scale_mantissa [2];
  logic scale_above_share [2];
  logic scale_above_rate [2];
  logic rate_bound [2];
  logic [14:0] result_code [2];

  assign product_sum = b_product_high + 22'(b_product_low);

  always_comb begin
    for (int top = 0; top < 2; top++) begin
      scale_mantissa[top] = (product_sum[19+top -: 9] & b_scale_mask[top]) | {9{b_scale_fill[top]}};
      scale_above_share[top] = b_high_above_share[top]
                               || (b_high_equal_share[top] && scale_mantissa[top] > b_share_code[8:0]);
      scale_above_rate[top] = b_high_above_rate[top]
                              || (b_high_equal_rate[top] && scale_mantissa[top] > b_rate_code[8:0]);
      rate_bound[top] = scale_above_share[top] ? scale_above_rate[top] : b_share_above;
      if (rate_bound[top]) begin
        result_code[top] = b_rate_code;
      end else if (scale_above_share[top]) begin
        result_code[top] = {b_scale_high[top], scale_mantissa[top]};
      end else begin
        result_code[top] = b_share_code;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      er <= '0;
      ci <= 1'b0;
      ni <= 1'b0;
      efci_out <= 1'b0;
    end else begin
      valid_a <= start;
      valid_b <= valid_a;
      if (valid_b) begin
        er <= b_backward ? {1'b0, result_code[product_sum[21]]} : 16'd0;
        ci <= b_backward && b_ci;
        ni <= b_backward && b_ni;
        efci_out <= b_efci;
      end
    end
  end

endmodule
