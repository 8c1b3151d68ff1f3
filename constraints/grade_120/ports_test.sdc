# tester inputs
# the tester changes its inputs 5 to 10 ns after the scan clock edge at the pins
set_input_delay -clock core_clk -max 10.0 [get_ports {arr_data[*] arr_frame spi_cs_n spi_mosi rst_n test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -min 5.0 [get_ports {arr_data[*] arr_frame spi_cs_n spi_mosi rst_n test_mode scan_en scan_in[*]}]

# tester strobes
# the tester strobes outputs 10 ns before the next scan clock edge, and they may change from the edge on
# dep_clk carries the inverted scan clock in test modes and is strobed like the other outputs
set_output_delay -clock core_clk -max 10.0 [get_ports {dep_clk dep_data[*] dep_frame arr_hold irq spi_miso scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {dep_clk dep_data[*] dep_frame arr_hold irq spi_miso scan_out[*]}]

# asynchronous inputs
# port_ready meets a synchronizer first, so it is bounded to one mission core period from the pad and has no hold check
set_max_delay -ignore_clock_latency 8.33 -from [get_ports {port_ready[*]}]
set_false_path -hold -from [get_ports {port_ready[*]}]
