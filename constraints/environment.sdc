# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# board loads
set_load 10.0 [get_ports {dep_data[*] dep_frame dep_clk}]
# a trace and one receiver, which is more than the 16 mA pad's Liberty limit but inside its tables
set_load 5.0 [get_ports {arr_hold irq spi_miso scan_out[*]}]
