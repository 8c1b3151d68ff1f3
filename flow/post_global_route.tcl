# test modes
global_route -start_incremental
set parasitics -global_routing
source [file join [file dirname [info script]] mode_hold.tcl]
global_route -end_incremental

# antennas
# Each later round of repair costs a detailed route, so this one keeps a 30%
# margin under the ratios.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas

# fill cells
# They go in before detailed routing, which then routes round them, and take no
# decap cells because those break M1.b.
filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns
