# Port delays count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mission timing
repair_timing_helper
detailed_placement

# test modes
# In shift and capture every tree is fed from core_clk, so chain hops and the
# crossings between trees become hold checks that the mission constraints never
# show. Only hold is repaired there, since the scan clock is 40 ns.
set parasitics -placement
source [file join [file dirname [info script]] mode_hold.tcl]

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
