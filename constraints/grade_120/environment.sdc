# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# board loads
set_load 10.0 [get_ports {dep_data[*] dep_frame dep_clk}]
# a short trace and one receiver, inside the 16 mA pad's limit
set_load 2.0 [get_ports {arr_hold irq spi_miso scan_out[*]}]
