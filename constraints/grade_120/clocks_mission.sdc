# core clock, 120 MHz grade
create_clock -name core_clk -period 8.33 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# interface clock
create_clock -name arr_clk -period 10.0 [get_ports arr_clk]
set_clock_uncertainty -setup 0.3 [get_clocks arr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks arr_clk]

# forwarded interface clock
# dep_clk is arr_clk inverted by u_core/u_dep_clk_inv behind the test clock mux, and the departure bus is timed against it at its own output pad
create_generated_clock -name dep_clk -source [get_ports arr_clk] -master_clock arr_clk -divide_by 1 -invert [get_ports dep_clk]
set_clock_uncertainty -setup 0.3 [get_clocks dep_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dep_clk]

# spi clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
