foreach sdc $::env(TEST_MODE_SDCS) {
  delete_clock -all
  unset_path_exceptions -from [all_inputs]
  source $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
  puts "hold in [file rootname [file tail $sdc]] mode"
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  report_worst_slack -min
}
detailed_placement

# mission constraints for the stages that follow
delete_clock -all
unset_path_exceptions -from [all_inputs]
unset_case_analysis [get_ports {test_mode scan_en}]
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics $parasitics
