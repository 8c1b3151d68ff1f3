# clock domain crossings
# Gray pointers, held FIFO words, single-bit synchronizers and the held SPI request and read-data registers cross between the three asynchronous clocks. Each direction is bounded by 8.33 ns, the shortest period of any pair, so that a pointer's bits land within one cycle of each other, and hold is not checked because the receiving flop samples at an unrelated edge.
set_max_delay -ignore_clock_latency 8.33 -from [get_clocks arr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks arr_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.33 -from [get_clocks core_clk] -to [get_clocks arr_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks arr_clk]
set_max_delay -ignore_clock_latency 8.33 -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.33 -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
