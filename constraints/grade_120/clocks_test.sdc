# scan clock
# in shift and capture the test clock muxes hand core_clk to the arr_clk and spi_sclk trees, so it is the only clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
