# the march runs on core_clk at the mission period with every port as in func
source [file join [file dirname [info script]] func.sdc]
