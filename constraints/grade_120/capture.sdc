# shared files sit beside this one, or beside SDC_FILE where the layout flow reads a copy of it
set constraints [file dirname [info script]]
if {![file exists [file join $constraints environment.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

source [file join $constraints clocks_test.sdc]

# scan capture
# test_mode 1 puts core_clk on every tree and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en 0 keeps every flop on its functional input for the capture cycle
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints environment.sdc]
source [file join $constraints ports_test.sdc]
