module nelson_qm #(
  parameter int DESC_FIFO_DEPTH = 16
) (
  input wire arr_clk,
  input wire [15:0] arr_data,
  input wire arr_frame,
  output wire dep_clk,
  output wire [15:0] dep_data,
  output wire dep_frame,
  input wire core_clk,
  input wire rst_n,
  input wire [7:0] port_ready,
  output wire arr_hold,
  output wire irq,
  input wire spi_sclk,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire spi_miso,
  input wire test_mode,
  input wire scan_en,
  input wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // the supply pins of every pad join the pad ring by abutment
  /* verilator lint_off PINMISSING */

  logic arr_clk_core;
  logic [15:0] arr_data_core;
  logic arr_frame_core;
  logic dep_clk_core;
  logic [15:0] dep_data_core;
  logic dep_frame_core;
  logic core_clk_core;
  logic rst_n_core;
  logic [7:0] port_ready_core;
  logic arr_hold_core;
  logic irq_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // west pads, bottom to top
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  sg13g2_IOPadIn u_pad_arr_data_0 (.pad(arr_data[0]), .p2c(arr_data_core[0]));
  sg13g2_IOPadIn u_pad_arr_data_1 (.pad(arr_data[1]), .p2c(arr_data_core[1]));
  sg13g2_IOPadIn u_pad_arr_data_2 (.pad(arr_data[2]), .p2c(arr_data_core[2]));
  sg13g2_IOPadIn u_pad_arr_data_3 (.pad(arr_data[3]), .p2c(arr_data_core[3]));
  sg13g2_IOPadIn u_pad_arr_data_4 (.pad(arr_data[4]), .p2c(arr_data_core[4]));
  sg13g2_IOPadIn u_pad_arr_data_5 (.pad(arr_data[5]), .p2c(arr_data_core[5]));
  sg13g2_IOPadIn u_pad_arr_data_6 (.pad(arr_data[6]), .p2c(arr_data_core[6]));
  sg13g2_IOPadIn u_pad_arr_data_7 (.pad(arr_data[7]), .p2c(arr_data_core[7]));
  sg13g2_IOPadIn u_pad_arr_clk (.pad(arr_clk), .p2c(arr_clk_core));
  sg13g2_IOPadIn u_pad_arr_frame (.pad(arr_frame), .p2c(arr_frame_core));
  sg13g2_IOPadIn u_pad_arr_data_8 (.pad(arr_data[8]), .p2c(arr_data_core[8]));
  sg13g2_IOPadIn u_pad_arr_data_9 (.pad(arr_data[9]), .p2c(arr_data_core[9]));
  sg13g2_IOPadIn u_pad_arr_data_10 (.pad(arr_data[10]), .p2c(arr_data_core[10]));
  sg13g2_IOPadIn u_pad_arr_data_11 (.pad(arr_data[11]), .p2c(arr_data_core[11]));
  sg13g2_IOPadIn u_pad_arr_data_12 (.pad(arr_data[12]), .p2c(arr_data_core[12]));
  sg13g2_IOPadIn u_pad_arr_data_13 (.pad(arr_data[13]), .p2c(arr_data_core[13]));
  sg13g2_IOPadIn u_pad_arr_data_14 (.pad(arr_data[14]), .p2c(arr_data_core[14]));
  sg13g2_IOPadIn u_pad_arr_data_15 (.pad(arr_data[15]), .p2c(arr_data_core[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();

  // east pads, bottom to top
  sg13g2_IOPadOut30mA u_pad_dep_data_0 (.pad(dep_data[0]), .c2p(dep_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_dep_data_1 (.pad(dep_data[1]), .c2p(dep_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_dep_data_2 (.pad(dep_data[2]), .c2p(dep_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_dep_data_3 (.pad(dep_data[3]), .c2p(dep_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_dep_data_4 (.pad(dep_data[4]), .c2p(dep_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_dep_data_5 (.pad(dep_data[5]), .c2p(dep_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_dep_data_6 (.pad(dep_data[6]), .c2p(dep_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_dep_data_7 (.pad(dep_data[7]), .c2p(dep_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_dep_frame (.pad(dep_frame), .c2p(dep_frame_core));
  sg13g2_IOPadOut30mA u_pad_dep_clk (.pad(dep_clk), .c2p(dep_clk_core));
  sg13g2_IOPadOut30mA u_pad_dep_data_8 (.pad(dep_data[8]), .c2p(dep_data_core[8]));
  sg13g2_IOPadOut30mA u_pad_dep_data_9 (.pad(dep_data[9]), .c2p(dep_data_core[9]));
  sg13g2_IOPadOut30mA u_pad_dep_data_10 (.pad(dep_data[10]), .c2p(dep_data_core[10]));
  sg13g2_IOPadOut30mA u_pad_dep_data_11 (.pad(dep_data[11]), .c2p(dep_data_core[11]));
  sg13g2_IOPadOut30mA u_pad_dep_data_12 (.pad(dep_data[12]), .c2p(dep_data_core[12]));
  sg13g2_IOPadOut30mA u_pad_dep_data_13 (.pad(dep_data[13]), .c2p(dep_data_core[13]));
  sg13g2_IOPadOut30mA u_pad_dep_data_14 (.pad(dep_data[14]), .c2p(dep_data_core[14]));
  sg13g2_IOPadOut30mA u_pad_dep_data_15 (.pad(dep_data[15]), .c2p(dep_data_core[15]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  // north pads, west to east
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadIn u_pad_port_ready_0 (.pad(port_ready[0]), .p2c(port_ready_core[0]));
  sg13g2_IOPadIn u_pad_port_ready_1 (.pad(port_ready[1]), .p2c(port_ready_core[1]));
  sg13g2_IOPadIn u_pad_port_ready_2 (.pad(port_ready[2]), .p2c(port_ready_core[2]));
  sg13g2_IOPadIn u_pad_port_ready_3 (.pad(port_ready[3]), .p2c(port_ready_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  sg13g2_IOPadOut16mA u_pad_arr_hold (.pad(arr_hold), .c2p(arr_hold_core));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  sg13g2_IOPadIn u_pad_port_ready_4 (.pad(port_ready[4]), .p2c(port_ready_core[4]));
  sg13g2_IOPadIn u_pad_port_ready_5 (.pad(port_ready[5]), .p2c(port_ready_core[5]));
  sg13g2_IOPadIn u_pad_port_ready_6 (.pad(port_ready[6]), .p2c(port_ready_core[6]));
  sg13g2_IOPadIn u_pad_port_ready_7 (.pad(port_ready[7]), .p2c(port_ready_core[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  // south pads, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

  /* verilator lint_on PINMISSING */

  qm_core #(
    .DESC_FIFO_DEPTH(DESC_FIFO_DEPTH)
  ) u_core (
    .arr_clk(arr_clk_core),
    .arr_data(arr_data_core),
    .arr_frame(arr_frame_core),
    .dep_clk(dep_clk_core),
    .dep_data(dep_data_core),
    .dep_frame(dep_frame_core),
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .port_ready(port_ready_core),
    .arr_hold(arr_hold_core),
    .irq(irq_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core)
  );

endmodule
