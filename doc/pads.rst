Nelson-QM pads
==============

The 2.28 mm die has a ring of 80 pads from the kit's I/O library, 20 on each side between the 4 corner cells.
Of these, 62 are signal pads and 18 are supply pads, and each pad cell has a 70 um bond pad outside it,
towards the die edge. A signal pad runs its pad side from IOVDD and IOVSS and its core side from VDD and VSS,
so the supply group is given for supply pads only.

This file is generated from the final layout database by flow/pad_list.tcl (make pads). Positions are the bond
pads' centres in die coordinates, in micrometres. West and east pads are numbered from bottom to top, north
and south pads from west to east.


West side
---------

=== ================= =============== ============ ========= ====== ====== ====== ======
No. Pad               Cell            Net          Direction Drive  Supply x (um) y (um)
=== ================= =============== ============ ========= ====== ====== ====== ======
1   u_pad_vss_w0      sg13g2_IOPadVss VSS          ground    supply core   105.0  361.0
2   u_pad_arr_data_0  sg13g2_IOPadIn  arr_data[0]  input     input         105.0  443.0
3   u_pad_arr_data_1  sg13g2_IOPadIn  arr_data[1]  input     input         105.0  525.0
4   u_pad_arr_data_2  sg13g2_IOPadIn  arr_data[2]  input     input         105.0  607.0
5   u_pad_arr_data_3  sg13g2_IOPadIn  arr_data[3]  input     input         105.0  689.0
6   u_pad_arr_data_4  sg13g2_IOPadIn  arr_data[4]  input     input         105.0  771.0
7   u_pad_arr_data_5  sg13g2_IOPadIn  arr_data[5]  input     input         105.0  853.0
8   u_pad_arr_data_6  sg13g2_IOPadIn  arr_data[6]  input     input         105.0  935.0
9   u_pad_arr_data_7  sg13g2_IOPadIn  arr_data[7]  input     input         105.0  1017.0
10  u_pad_arr_clk     sg13g2_IOPadIn  arr_clk      input     input         105.0  1099.0
11  u_pad_arr_frame   sg13g2_IOPadIn  arr_frame    input     input         105.0  1181.0
12  u_pad_arr_data_8  sg13g2_IOPadIn  arr_data[8]  input     input         105.0  1263.0
13  u_pad_arr_data_9  sg13g2_IOPadIn  arr_data[9]  input     input         105.0  1345.0
14  u_pad_arr_data_10 sg13g2_IOPadIn  arr_data[10] input     input         105.0  1427.0
15  u_pad_arr_data_11 sg13g2_IOPadIn  arr_data[11] input     input         105.0  1509.0
16  u_pad_arr_data_12 sg13g2_IOPadIn  arr_data[12] input     input         105.0  1591.0
17  u_pad_arr_data_13 sg13g2_IOPadIn  arr_data[13] input     input         105.0  1673.0
18  u_pad_arr_data_14 sg13g2_IOPadIn  arr_data[14] input     input         105.0  1755.0
19  u_pad_arr_data_15 sg13g2_IOPadIn  arr_data[15] input     input         105.0  1837.0
20  u_pad_vdd_w0      sg13g2_IOPadVdd VDD          power     supply core   105.0  1919.0
=== ================= =============== ============ ========= ====== ====== ====== ======

East side
---------

=== ================= =================== ============ ========= ============ ====== ====== ======
No. Pad               Cell                Net          Direction Drive        Supply x (um) y (um)
=== ================= =================== ============ ========= ============ ====== ====== ======
1   u_pad_dep_data_0  sg13g2_IOPadOut30mA dep_data[0]  output    30 mA output        2175.0 361.0
2   u_pad_dep_data_1  sg13g2_IOPadOut30mA dep_data[1]  output    30 mA output        2175.0 443.0
3   u_pad_dep_data_2  sg13g2_IOPadOut30mA dep_data[2]  output    30 mA output        2175.0 525.0
4   u_pad_dep_data_3  sg13g2_IOPadOut30mA dep_data[3]  output    30 mA output        2175.0 607.0
5   u_pad_dep_data_4  sg13g2_IOPadOut30mA dep_data[4]  output    30 mA output        2175.0 689.0
6   u_pad_dep_data_5  sg13g2_IOPadOut30mA dep_data[5]  output    30 mA output        2175.0 771.0
7   u_pad_dep_data_6  sg13g2_IOPadOut30mA dep_data[6]  output    30 mA output        2175.0 853.0
8   u_pad_dep_data_7  sg13g2_IOPadOut30mA dep_data[7]  output    30 mA output        2175.0 935.0
9   u_pad_dep_frame   sg13g2_IOPadOut30mA dep_frame    output    30 mA output        2175.0 1017.0
10  u_pad_dep_clk     sg13g2_IOPadOut30mA dep_clk      output    30 mA output        2175.0 1099.0
11  u_pad_dep_data_8  sg13g2_IOPadOut30mA dep_data[8]  output    30 mA output        2175.0 1181.0
12  u_pad_dep_data_9  sg13g2_IOPadOut30mA dep_data[9]  output    30 mA output        2175.0 1263.0
13  u_pad_dep_data_10 sg13g2_IOPadOut30mA dep_data[10] output    30 mA output        2175.0 1345.0
14  u_pad_dep_data_11 sg13g2_IOPadOut30mA dep_data[11] output    30 mA output        2175.0 1427.0
15  u_pad_dep_data_12 sg13g2_IOPadOut30mA dep_data[12] output    30 mA output        2175.0 1509.0
16  u_pad_dep_data_13 sg13g2_IOPadOut30mA dep_data[13] output    30 mA output        2175.0 1591.0
17  u_pad_dep_data_14 sg13g2_IOPadOut30mA dep_data[14] output    30 mA output        2175.0 1673.0
18  u_pad_dep_data_15 sg13g2_IOPadOut30mA dep_data[15] output    30 mA output        2175.0 1755.0
19  u_pad_iovss_e0    sg13g2_IOPadIOVss   IOVSS        ground    supply       I/O    2175.0 1837.0
20  u_pad_iovdd_e0    sg13g2_IOPadIOVdd   IOVDD        power     supply       I/O    2175.0 1919.0
=== ================= =================== ============ ========= ============ ====== ====== ======

North side
----------

=== ================== =================== ============= ========= ============ ====== ====== ======
No. Pad                Cell                Net           Direction Drive        Supply x (um) y (um)
=== ================== =================== ============= ========= ============ ====== ====== ======
1   u_pad_iovss_n0     sg13g2_IOPadIOVss   IOVSS         ground    supply       I/O    361.0  2175.0
2   u_pad_port_ready_0 sg13g2_IOPadIn      port_ready[0] input     input               443.0  2175.0
3   u_pad_port_ready_1 sg13g2_IOPadIn      port_ready[1] input     input               525.0  2175.0
4   u_pad_port_ready_2 sg13g2_IOPadIn      port_ready[2] input     input               607.0  2175.0
5   u_pad_port_ready_3 sg13g2_IOPadIn      port_ready[3] input     input               689.0  2175.0
6   u_pad_vdd_n0       sg13g2_IOPadVdd     VDD           power     supply       core   771.0  2175.0
7   u_pad_vss_n0       sg13g2_IOPadVss     VSS           ground    supply       core   853.0  2175.0
8   u_pad_arr_hold     sg13g2_IOPadOut16mA arr_hold      output    16 mA output        935.0  2175.0
9   u_pad_core_clk     sg13g2_IOPadIn      core_clk      input     input               1017.0 2175.0
10  u_pad_rst_n        sg13g2_IOPadIn      rst_n         input     input               1099.0 2175.0
11  u_pad_irq          sg13g2_IOPadOut16mA irq           output    16 mA output        1181.0 2175.0
12  u_pad_vdd_n1       sg13g2_IOPadVdd     VDD           power     supply       core   1263.0 2175.0
13  u_pad_vss_n1       sg13g2_IOPadVss     VSS           ground    supply       core   1345.0 2175.0
14  u_pad_port_ready_4 sg13g2_IOPadIn      port_ready[4] input     input               1427.0 2175.0
15  u_pad_port_ready_5 sg13g2_IOPadIn      port_ready[5] input     input               1509.0 2175.0
16  u_pad_port_ready_6 sg13g2_IOPadIn      port_ready[6] input     input               1591.0 2175.0
17  u_pad_port_ready_7 sg13g2_IOPadIn      port_ready[7] input     input               1673.0 2175.0
18  u_pad_iovdd_n0     sg13g2_IOPadIOVdd   IOVDD         power     supply       I/O    1755.0 2175.0
19  u_pad_iovss_n1     sg13g2_IOPadIOVss   IOVSS         ground    supply       I/O    1837.0 2175.0
20  u_pad_iovdd_n1     sg13g2_IOPadIOVdd   IOVDD         power     supply       I/O    1919.0 2175.0
=== ================== =================== ============= ========= ============ ====== ====== ======

South side
----------

=== ================ =================== =========== ========= ============ ====== ====== ======
No. Pad              Cell                Net         Direction Drive        Supply x (um) y (um)
=== ================ =================== =========== ========= ============ ====== ====== ======
1   u_pad_vdd_s0     sg13g2_IOPadVdd     VDD         power     supply       core   361.0  105.0
2   u_pad_vss_s0     sg13g2_IOPadVss     VSS         ground    supply       core   443.0  105.0
3   u_pad_scan_in_0  sg13g2_IOPadIn      scan_in[0]  input     input               525.0  105.0
4   u_pad_scan_in_1  sg13g2_IOPadIn      scan_in[1]  input     input               607.0  105.0
5   u_pad_scan_in_2  sg13g2_IOPadIn      scan_in[2]  input     input               689.0  105.0
6   u_pad_scan_in_3  sg13g2_IOPadIn      scan_in[3]  input     input               771.0  105.0
7   u_pad_test_mode  sg13g2_IOPadIn      test_mode   input     input               853.0  105.0
8   u_pad_scan_en    sg13g2_IOPadIn      scan_en     input     input               935.0  105.0
9   u_pad_iovdd_s0   sg13g2_IOPadIOVdd   IOVDD       power     supply       I/O    1017.0 105.0
10  u_pad_spi_sclk   sg13g2_IOPadIn      spi_sclk    input     input               1099.0 105.0
11  u_pad_spi_cs_n   sg13g2_IOPadIn      spi_cs_n    input     input               1181.0 105.0
12  u_pad_spi_mosi   sg13g2_IOPadIn      spi_mosi    input     input               1263.0 105.0
13  u_pad_spi_miso   sg13g2_IOPadOut16mA spi_miso    output    16 mA output        1345.0 105.0
14  u_pad_iovss_s0   sg13g2_IOPadIOVss   IOVSS       ground    supply       I/O    1427.0 105.0
15  u_pad_scan_out_0 sg13g2_IOPadOut16mA scan_out[0] output    16 mA output        1509.0 105.0
16  u_pad_scan_out_1 sg13g2_IOPadOut16mA scan_out[1] output    16 mA output        1591.0 105.0
17  u_pad_scan_out_2 sg13g2_IOPadOut16mA scan_out[2] output    16 mA output        1673.0 105.0
18  u_pad_scan_out_3 sg13g2_IOPadOut16mA scan_out[3] output    16 mA output        1755.0 105.0
19  u_pad_vdd_s1     sg13g2_IOPadVdd     VDD         power     supply       core   1837.0 105.0
20  u_pad_vss_s1     sg13g2_IOPadVss     VSS         ground    supply       core   1919.0 105.0
=== ================ =================== =========== ========= ============ ====== ====== ======
