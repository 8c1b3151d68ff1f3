# shared files sit beside this one, or beside SDC_FILE where the layout flow reads a copy of it
set constraints [file dirname [info script]]
if {![file exists [file join $constraints environment.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

source [file join $constraints clocks_test.sdc]

# scan shift
# test_mode 1 puts core_clk on every tree and bypasses the reset synchronizers, and scan_en 1 selects the scan input of every flop and opens the clock gates
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $constraints environment.sdc]
source [file join $constraints ports_test.sdc]
