source [file join [file dirname [info script]] clocks_mission.sdc]

# mission mode
# test_mode 0 passes arr_clk and spi_sclk through the test clock muxes and keeps the reset synchronizers, and scan_en 0 keeps every flop on its functional input
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_mission.sdc]
source [file join [file dirname [info script]] crossings.sdc]
