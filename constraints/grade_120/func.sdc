# shared files sit beside this one, or beside SDC_FILE where the layout flow reads a copy of it
set constraints [file dirname [info script]]
if {![file exists [file join $constraints environment.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

source [file join $constraints clocks_mission.sdc]

# mission mode
# test_mode 0 passes arr_clk and spi_sclk through the test clock muxes and keeps the reset synchronizers, and scan_en 0 keeps every flop on its functional input
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join $constraints environment.sdc]
source [file join $constraints ports_mission.sdc]
source [file join $constraints crossings.sdc]
