# shared files sit beside this one, or beside SDC_FILE where the layout flow reads a copy of it
set constraints [file dirname [info script]]
if {![file exists [file join $constraints environment.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

# the march runs on core_clk at the mission period with every port as in func
source [file join $constraints func.sdc]
