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

# scan chains
proc scan_pin {inst} {
  $inst findITerm [expr {[string match sg13g2_dl* [[$inst getMaster] getName]] ? "D" : "SCD"}]
}

proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(sdf|dl)} $master] && [scan_pin $inst] == $iterm} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master] && [[$iterm getMTerm] getName] == "A"} {
      set found [next_in_chain [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]]
      if {$found != "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

proc chain_member {chain position} {
  set net [[[[ord::get_db_block] findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set inst [next_in_chain $net]
    set net [[$inst findITerm Q] getNet]
  }
  return $inst
}

proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# a synchronizer first stage moved to the end of chain 0
foreach inst [$block getInsts] {
  if {[regexp {/stage1(\[[0-9]+\])?\$} [string map {\\ ""} [$inst getName]]]} {
    set after [next_in_chain [[$inst findITerm Q] getNet]]
    if {$after != "NULL"} {
      set stage $inst
      break
    }
  }
}
rewire [scan_pin $after] [[$stage findITerm SCD] getNet]
set scan_out [[$block findInst u_pad_scan_out_0] findITerm c2p]
rewire [$stage findITerm SCD] [$scan_out getNet]
rewire $scan_out [[$stage findITerm Q] getNet]

# chain 1 open after 700 flops
rewire [scan_pin [chain_member 1 700]] [odb::dbNet_create $block broken_scan_open]

# a flop of chain 3 on the inverted clock
set flop [chain_member 3 100]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] broken_clock_inverter]
[$inverter findITerm A] connect [[$flop findITerm CLK] getNet]
set inverted_clock [odb::dbNet_create $block broken_inverted_clock]
[$inverter findITerm Y] connect $inverted_clock
rewire [$flop findITerm CLK] $inverted_clock

# an inverter in front of the scan input of a flop of chain 2
set flop [chain_member 2 300]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] broken_scan_inverter]
[$inverter findITerm A] connect [[scan_pin $flop] getNet]
set inverted_scan [odb::dbNet_create $block broken_inverted_scan]
[$inverter findITerm Y] connect $inverted_scan
rewire [scan_pin $flop] $inverted_scan
