source [file join [file dirname [info script]] clocks_test.sdc]

# scan capture
# test_mode 1 puts core_clk on every tree and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en 0 keeps every flop on its functional input for the capture cycle
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_test.sdc]
