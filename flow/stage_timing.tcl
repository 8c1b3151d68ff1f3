# One corner a session, as in sign-off, because with both loaded the forwarded
# dep_clk takes its latency from the other corner.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
if {$::env(PARASITICS) == "extracted" && $::env(SPEF_IN) != ""} {
  read_spef $::env(SPEF_IN)
} elseif {$::env(PARASITICS) == "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
} elseif {$::env(PARASITICS) == "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -digits 3
if {[info exists ::env(ENDPOINT_COUNT)] && $::env(ENDPOINT_COUNT) > 0} {
  report_checks -path_delay max -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 -format end
}
report_checks -path_delay min -group_path_count 3 -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_clock_latency
report_design_area
