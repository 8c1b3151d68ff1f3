define_corners slow fast
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# worst endpoint of each path group
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_design_area

# departure bus with the interface clock propagated
# dep_clk is generated on its own output port, so with ideal clocks it misses the 4 ns of input pad, inverter and
# output pad that the data path carries. Before the tree both sides share the same unbuffered arr_clk net.
set_propagated_clock [get_clocks {arr_clk dep_clk}]
puts "departure bus, arr_clk and dep_clk propagated"
report_checks -path_delay max -corner slow -to [get_ports {dep_data[*] dep_frame}] -format end
report_checks -path_delay min -corner fast -to [get_ports {dep_data[*] dep_frame}] -format end
report_checks -path_delay max -corner slow -to [get_ports {dep_data[*] dep_frame}] -digits 3
