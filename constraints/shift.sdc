source [file join [file dirname [info script]] clocks_test.sdc]

# scan shift
# test_mode 1 puts core_clk on every tree and bypasses the reset synchronizers, and scan_en 1 selects the scan input of every flop and opens the clock gates
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_test.sdc]
