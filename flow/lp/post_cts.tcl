source [file join [file dirname [info script]] .. post_cts.tcl]

# power recovery
# Once the tree is built and repaired, cells off the critical paths give their spare
# slack back for smaller sizes. Hold was repaired first and only gains from slower
# cells, and the test modes' hold is repaired after global routing.
repair_timing -recover_power 100
detailed_placement
report_worst_slack -max
report_worst_slack -min
