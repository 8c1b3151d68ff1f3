`timescale 1ns/1ps

module bist_fault_monitor (
  input logic clk,
  input logic bist_en,
  input logic spi_cs_n,
  input logic spi_sclk,
  input logic spi_mosi,
  input logic spi_miso
);

  localparam logic [6:0] STATUS = 7'h03;
  localparam string TABLES [7] = '{"link0", "link1", "link2", "link3", "conn", "rm", "act"};

  string run_name = "workload";
  string target = "none";
  int target_index = -1;
  string fault = "no fault";
  bit [6:0] expected = '0;
  int marches = 0;
  bit forced = 0;
  bit march_over = 0;
  bit judged = 0;

  initial begin
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("bist_fault=%s", target));
    foreach (TABLES[i]) begin
      if (TABLES[i] == target) begin
        target_index = i;
      end
    end
    if (target_index < 0 && target != "none") begin
      $error("bist_fault: no macro named %s", target);
    end

    // one output bit a macro, stuck at 0 or 1
    case (target_index)
      0: fault = "u_core/u_link0/u_mem A_DOUT[0] stuck at 0";
      1: fault = "u_core/u_link1/u_mem A_DOUT[7] stuck at 1";
      2: fault = "u_core/u_link2/u_mem A_DOUT[15] stuck at 0";
      3: fault = "u_core/u_link3/u_mem A_DOUT[9] stuck at 1";
      4: fault = "u_core/u_conn/u_mem A_DOUT[37] stuck at 0";
      5: fault = "u_core/u_rm/u_mem A_DOUT[31] stuck at 1";
      6: fault = "u_core/u_act/u_mem A_DOUT[4] stuck at 0";
      default: ;
    endcase
    if (target_index >= 0) begin
      expected[target_index] = 1'b1;
    end
  end

  // The fault is held from the rise of bist_en until four cycles after its fall, because the wrapper registers the
  // read data of the last read one edge after bist_en has fallen. Traffic after the march sees a good macro.
  always @(posedge bist_en) begin
    marches++;
    case (target_index)
      0: force nelson_qm_tb.dut.u_core.u_link0.u_mem.A_DOUT[0] = 1'b0;
      1: force nelson_qm_tb.dut.u_core.u_link1.u_mem.A_DOUT[7] = 1'b1;
      2: force nelson_qm_tb.dut.u_core.u_link2.u_mem.A_DOUT[15] = 1'b0;
      3: force nelson_qm_tb.dut.u_core.u_link3.u_mem.A_DOUT[9] = 1'b1;
      4: force nelson_qm_tb.dut.u_core.u_conn.u_mem.A_DOUT[37] = 1'b0;
      5: force nelson_qm_tb.dut.u_core.u_rm.u_mem.A_DOUT[31] = 1'b1;
      6: force nelson_qm_tb.dut.u_core.u_act.u_mem.A_DOUT[4] = 1'b0;
      default: ;
    endcase
    forced = target_index >= 0;
  end

  always @(negedge bist_en) begin
    if (marches > 0) begin
      repeat (4) @(posedge clk);
      case (target_index)
        0: release nelson_qm_tb.dut.u_core.u_link0.u_mem.A_DOUT[0];
        1: release nelson_qm_tb.dut.u_core.u_link1.u_mem.A_DOUT[7];
        2: release nelson_qm_tb.dut.u_core.u_link2.u_mem.A_DOUT[15];
        3: release nelson_qm_tb.dut.u_core.u_link3.u_mem.A_DOUT[9];
        4: release nelson_qm_tb.dut.u_core.u_conn.u_mem.A_DOUT[37];
        5: release nelson_qm_tb.dut.u_core.u_rm.u_mem.A_DOUT[31];
        6: release nelson_qm_tb.dut.u_core.u_act.u_mem.A_DOUT[4];
        default: ;
      endcase
      march_over = 1;
    end
  end

  // SPI frames as the bench sends them, sampled on the rising edge
  int bits = 0;
  logic [47:0] sent;
  logic [47:0] returned;

  always @(negedge spi_cs_n) begin
    bits = 0;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0) begin
      if (bits < 48) begin
        sent[47 - bits] = spi_mosi;
        returned[47 - bits] = spi_miso;
      end
      bits++;
    end
  end

  // first STATUS read after the march
  always @(posedge spi_cs_n) begin
    if (march_over && !judged && bits >= 48 && sent[47] === 1'b1 && sent[46:40] === STATUS) begin
      logic [31:0] value;
      value = returned[31:0];
      judged = 1;
      $display("bist_fault: run %s, %s, STATUS 0x%h, bist_fail %b, expected %b", run_name, fault, value, value[14:8],
               expected);
      if ($isunknown(value) || !value[5] || value[4] || value[14:8] != expected) begin
        $error("bist_fault: %s, STATUS 0x%h after the march, expected bist_done and bist_fail %b", fault, value,
               expected);
      end
    end
  end

  final begin
    if (marches != 1) begin
      $error("bist_fault: run %s had %0d marches, expected one", run_name, marches);
    end else if (!judged) begin
      $error("bist_fault: run %s read no STATUS after the march", run_name);
    end
    if (target_index >= 0 && !forced) begin
      $error("bist_fault: %s was never applied", fault);
    end
  end

endmodule

bind nelson_qm_tb bist_fault_monitor u_bist_fault (
  .clk(core_clk),
  .bist_en(dut.u_core.bist_en),
  .spi_cs_n(spi_cs_n),
  .spi_sclk(spi_sclk),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso)
);
