# arrival bus
set_input_delay -clock arr_clk -max 7.0 [get_ports {arr_data[*] arr_frame}]
set_input_delay -clock arr_clk -min 1.5 [get_ports {arr_data[*] arr_frame}]

# departure bus
set_output_delay -clock dep_clk -max 3.0 [get_ports {dep_data[*] dep_frame}]
set_output_delay -clock dep_clk -min -1.5 [get_ports {dep_data[*] dep_frame}]

# arrival hold
# the cell-memory chip samples arr_hold on rising arr_clk, taken as 1.5 ns setup and 1.0 ns hold with 0.5 ns of board
set_output_delay -clock arr_clk -max 2.0 [get_ports arr_hold]
set_output_delay -clock arr_clk -min -1.0 [get_ports arr_hold]

# interrupt
# the host reads irq as a level without core_clk, so the budget only asks that it reach the pad within the cycle
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]

# spi
# spi_mosi is valid from 10 ns before to 10 ns after rising spi_sclk at the pads
set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 10.0 [get_ports spi_mosi]
# spi_cs_n changes only while spi_sclk is low, up to 15 ns after the falling edge, so it is timed from that edge
set_input_delay -clock spi_sclk -clock_fall -max 15.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_cs_n]
# the master samples spi_miso on rising spi_sclk with 10 ns setup and 2 ns hold, board included
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min -2.0 [get_ports spi_miso]

# asynchronous inputs
# port_ready and rst_n have no clock. They reach synchronizers or the SPI logic, which sees rst_n change only between frames, so they are bounded to one core period from the pad and have no hold check.
set_max_delay -ignore_clock_latency 8.33 -from [get_ports {port_ready[*] rst_n}]
set_false_path -hold -from [get_ports {port_ready[*] rst_n}]
# rst_n also gates irq at its output pad, a path from pin to pin without a clock. Low rst_n must take irq low within
# one core period, as the host reads irq as a level; the bound above covers it and is named here for that path.
set_max_delay -ignore_clock_latency 8.33 -from [get_ports rst_n] -to [get_ports irq]

# scan ports
# no tester drives scan_in in mission modes, so it is bounded like an asynchronous input
set_max_delay -ignore_clock_latency 8.33 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# nothing reads scan_out in mission modes, so it only has to reach the pad within the cycle
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
