set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Moves an instance so that the lower left corner of its box lands on x y.
proc move_box {inst x y} {
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
}

# u_rm given the plan's R90, which faces its pins east
foreach inst [$block getInsts] {
  if {[string match *u_rm*u_mem [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    move_box $inst $x $y
  }
}

# two west pads swapped
set first [$block findInst u_pad_arr_data_0]
set second [$block findInst u_pad_arr_data_1]
set first_box [$first getBBox]
set second_box [$second getBBox]
set first_x [$first_box xMin]
set first_y [$first_box yMin]
move_box $first [$second_box xMin] [$second_box yMin]
move_box $second $first_x $first_y

# a cell and a metal3 wire in the keep-out
set core [$block getCoreArea]
set x [expr {[$core xMax] - [ord::microns_to_dbu 100]}]
set y [expr {[$core yMax] - [ord::microns_to_dbu 100]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE"} {
    move_box $inst $x $y
    break
  }
}
set net [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {$x - [ord::microns_to_dbu 20]}] $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20]}] $y
$encoder end
