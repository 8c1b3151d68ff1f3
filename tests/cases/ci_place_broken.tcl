set block [ord::get_db_block]

# u_act off the manufacturing grid and onto u_conn
foreach inst [$block getInsts] {
  if {[string match *u_act*u_mem [$inst getName]]} {
    set act $inst
  }
  if {[string match *u_conn*u_mem [$inst getName]]} {
    set conn $inst
  }
}
set box [$conn getBBox]
$act setPlacementStatus PLACED
$act setLocation [expr {[$box xMin] + 1}] [$box yMin]

# a flop with its supply pin on no net
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# an output with no constraint
unset_output_delay -clock spi_sclk [get_ports spi_miso]
