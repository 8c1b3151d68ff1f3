foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) != ""} {
  source $::env(CHECK_PATCH)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc macro_path {inst} {
  string map {\\ "" . /} [$inst getName]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# targets
set halo 10.0
set keepout_side 250.0
set utilization_target 53.0
set edge_tolerance 1.0

# pad order, west and east bottom to top, north and south west to east
set pad_table {
  W {VSS arr_data[0] arr_data[1] arr_data[2] arr_data[3] arr_data[4] arr_data[5] arr_data[6]
     arr_data[7] arr_clk arr_frame arr_data[8] arr_data[9] arr_data[10] arr_data[11]
     arr_data[12] arr_data[13] arr_data[14] arr_data[15] VDD}
  E {dep_data[0] dep_data[1] dep_data[2] dep_data[3] dep_data[4] dep_data[5] dep_data[6]
     dep_data[7] dep_frame dep_clk dep_data[8] dep_data[9] dep_data[10] dep_data[11]
     dep_data[12] dep_data[13] dep_data[14] dep_data[15] IOVSS IOVDD}
  N {IOVSS port_ready[0] port_ready[1] port_ready[2] port_ready[3] VDD VSS arr_hold core_clk
     rst_n irq VDD VSS port_ready[4] port_ready[5] port_ready[6] port_ready[7] IOVDD IOVSS IOVDD}
  S {VDD VSS scan_in[0] scan_in[1] scan_in[2] scan_in[3] test_mode scan_en IOVDD spi_sclk
     spi_cs_n spi_mosi spi_miso IOVSS scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD VSS}
}
set supply_masters {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}

# pads
set found {W {} E {} N {} S {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[dict exists $supply_masters $master]} {
    set label [dict get $supply_masters $master]
  } else {
    set net [[$inst findITerm pad] getNet]
    set label [expr {$net == "NULL" ? "unconnected" : [$net getName]}]
    if {[string match dep_* $label]} {
      set wanted sg13g2_IOPadOut30mA
    } elseif {[regexp {^(arr_hold|irq|spi_miso|scan_out)} $label]} {
      set wanted sg13g2_IOPadOut16mA
    } else {
      set wanted sg13g2_IOPadIn
    }
    if {$master != $wanted} {
      fail "pad of $label is $master, not $wanted"
    }
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list W [expr {$x - $die_x0}] E [expr {$die_x1 - $x}] S [expr {$y - $die_y0}] N [expr {$die_y1 - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  dict lappend found $side [list [expr {$side in {W E} ? $y : $x}] $label]
}
foreach side {W E N S} {
  set order {}
  foreach entry [lsort -real -index 0 [dict get $found $side]] {
    lappend order [lindex $entry 1]
  }
  set expected [join [dict get $pad_table $side]]
  if {[join $order] != $expected} {
    fail "pads on side $side are\n  [join $order]\nnot\n  $expected"
  } else {
    puts "pads on side $side: [llength $order] in order"
  }
}

# Returns the edge of the placed macro that its signal pins lie nearest to.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sums {N 0 S 0 E 0 W 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    dict incr sums N [expr {[$box yMax] - $y}]
    dict incr sums S [expr {$y - [$box yMin]}]
    dict incr sums E [expr {[$box xMax] - $x}]
    dict incr sums W [expr {$x - [$box xMin]}]
  }
  lindex [lsort -stride 2 -index 1 -integer $sums] 0
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    dict set macros [macro_path $inst] $inst
  }
}
set rows {
  u_core/u_act/u_mem north S
  u_core/u_conn/u_mem north S
  u_core/u_link0/u_mem south N
  u_core/u_link1/u_mem south N
  u_core/u_link2/u_mem south N
  u_core/u_link3/u_mem south N
  u_core/u_rm/u_mem southeast W
}
set boxes {}
foreach {path row edge} $rows {
  if {![dict exists $macros $path]} {
    fail "macro $path is missing"
    continue
  }
  set inst [dict get $macros $path]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  dict set boxes $path [list $x0 $y0 $x1 $y1]
  set pins [pin_edge $inst]
  puts "macro $path: [$inst getOrient] at ($x0, $y0), pins on edge $pins"
  if {$pins != $edge} {
    fail "macro $path has its pins on edge $pins, not $edge"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $path lies off the manufacturing grid"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "macro $path reaches outside the core"
  }
  switch $row {
    north {
      if {abs($y1 - $core_y1) > $edge_tolerance} {
        fail "macro $path is not in the north row"
      }
    }
    south {
      if {abs($y0 - $core_y0) > $edge_tolerance} {
        fail "macro $path is not in the south row"
      }
    }
    southeast {
      if {abs($y0 - $core_y0) > $edge_tolerance || abs($x1 - $core_x1) > $edge_tolerance} {
        fail "macro $path is not in the southeast corner"
      }
    }
  }
}
set west_to_east {
  {u_core/u_act/u_mem u_core/u_conn/u_mem}
  {u_core/u_link0/u_mem u_core/u_link1/u_mem u_core/u_link2/u_mem u_core/u_link3/u_mem u_core/u_rm/u_mem}
}
foreach order $west_to_east {
  set previous ""
  foreach path $order {
    if {![dict exists $boxes $path]} {
      continue
    }
    if {$previous != "" && [lindex [dict get $boxes $path] 0] < [lindex [dict get $boxes $previous] 2]} {
      fail "macro $path is not east of $previous"
    }
    set previous $path
  }
}
set paths [dict keys $boxes]
foreach first $paths {
  foreach second $paths {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < 2 * $halo - 0.001} {
      fail "macros $first and $second are [format %.2f [expr {max($gap_x, $gap_y)}]] um apart, closer than two halos"
    }
  }
}

# keep-out
set keepout [list [expr {$core_x1 - $keepout_side}] [expr {$core_y1 - $keepout_side}] $core_x1 $core_y1]
lassign $keepout kx0 ky0 kx1 ky1

proc covers {box area} {
  lassign $area x0 y0 x1 y1
  expr {[microns [$box xMin]] <= $x0 + 0.001 && [microns [$box yMin]] <= $y0 + 0.001 &&
        [microns [$box xMax]] >= $x1 - 0.001 && [microns [$box yMax]] >= $y1 - 0.001}
}

proc overlaps {x0 y0 x1 y1 area} {
  lassign $area ax0 ay0 ax1 ay1
  expr {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0}
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no placement blockage covers the keep-out"
}
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $routing_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == $layer && [covers $box $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no $layer routing blockage covers the keep-out"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $keepout]} {
    if {$intruders < 5} {
      puts "  in the keep-out: [$inst getName]"
    }
    incr intruders
  }
}
if {$intruders > 0} {
  fail "$intruders instances in the keep-out"
}
set keepout_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $keepout]} {
    incr keepout_rows
  }
}
if {$keepout_rows > 0} {
  fail "$keepout_rows rows reach into the keep-out"
}

# signal wires
set top_layers {}
set in_keepout 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $decoder begin $wire
  set layer ""
  set previous ""
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer == $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous == ""} {
        set previous $point
        continue
      }
      lassign $previous px py
      lassign $point x y
      if {$layer ni $routing_layers} {
        dict set top_layers $layer 1
      } elseif {[overlaps [microns [expr {min($px, $x)}]] [microns [expr {min($py, $y)}]] \
          [microns [expr {max($px, $x) + 1}]] [microns [expr {max($py, $y) + 1}]] $keepout]} {
        if {$in_keepout < 5} {
          puts "  wire in the keep-out: [$net getName] on $layer"
        }
        incr in_keepout
      }
      set previous $point
    }
  }
}
if {$in_keepout > 0} {
  fail "$in_keepout signal wire segments in the keep-out"
}
if {[dict size $top_layers] > 0} {
  fail "signal wires on [dict keys $top_layers]"
}

# routing layer settings of the flow
set stream [open $::env(CHECK_CONFIG)]
set config [read $stream]
close $stream
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^export $setting\\s*=\\s*(\\S+)" $config -> layer]} {
    fail "$setting is not set in the flow configuration"
  } elseif {$layer ni $routing_layers} {
    fail "$setting is $layer, outside Metal1 to Metal5"
  } else {
    puts "$setting = $layer"
  }
}

# utilization over the core less macros, halos and the keep-out
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}
set blocked_boxes [list $keepout]
dict for {path box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend blocked_boxes [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - [union_area $blocked_boxes]}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [regexp {fill|decap|antenna} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %d cells, %.0f um2 over %.0f um2 free of %.0f um2 core: %.1f%% against %.1f%%" \
  $cells $cell_area $free_area $core_area $utilization $utilization_target]
# The window is enforced only when it is given, which the routed check does. At placement the figure is reported.
# With CHECK_UTILIZATION_UPPER set, only the window's upper bound is enforced, for a level whose outline was sized
# for another netlist.
if {[info exists ::env(CHECK_UTILIZATION_WINDOW)] && $::env(CHECK_UTILIZATION_WINDOW) != ""} {
  set utilization_window $::env(CHECK_UTILIZATION_WINDOW)
  set utilization_upper [expr {$utilization_target + $utilization_window}]
  if {[info exists ::env(CHECK_UTILIZATION_UPPER)] && $::env(CHECK_UTILIZATION_UPPER) == 1} {
    if {$utilization > $utilization_upper} {
      fail [format "utilization %.1f%% is above %.1f%%" $utilization $utilization_upper]
    } else {
      puts [format "utilization %.1f%% is at most %.1f%%, %+.1f points from %.1f%%" $utilization $utilization_upper \
        [expr {$utilization - $utilization_target}] $utilization_target]
    }
  } elseif {abs($utilization - $utilization_target) > $utilization_window} {
    fail [format "utilization %.1f%% is more than %.1f points from %.1f%%" $utilization $utilization_window $utilization_target]
  } else {
    puts [format "utilization within %.1f points of %.1f%%" $utilization_window $utilization_target]
  }
} else {
  puts [format "utilization %+.1f points from the target, reported only" [expr {$utilization - $utilization_target}]]
}

# scan flops and chains
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain
  }
}
puts "scan flops: [llength $scan_flops], plain flops: $plain"
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}

# Returns the scan loads of a net with the inversions on the way to each, through the buffers and inverters that
# repair puts on shared nets.
proc scan_links {net depth inverted} {
  set links {}
  if {$net == "NULL"} {
    return $links
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin == "SCD") || ([string match sg13g2_dl* $master] && $pin == "D") ||
        ([string match u_pad_scan_out_* [$inst getName]] && $pin == "c2p")} {
      lappend links [list $iterm $inverted]
    } elseif {[regexp {^sg13g2_(buf|dly)} $master] && $pin == "A" && $depth < 16} {
      lappend links {*}[scan_links [[$inst findITerm X] getNet] [expr {$depth + 1}] $inverted]
    } elseif {[string match sg13g2_inv_* $master] && $pin == "A" && $depth < 16} {
      lappend links {*}[scan_links [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {!$inverted}]]
    } elseif {[string match scan_out_gate_* [$inst getName]] && [string match sg13g2_and2_* $master] && $pin == "A" &&
              $depth < 16} {
      # the die's AND with test_mode in front of a scan_out pad; followed only when its B input is test_mode's pad net
      set test_mode [[[[$inst getBlock] findInst u_pad_test_mode] findITerm p2c] getNet]
      if {[[$inst findITerm B] getNet] == $test_mode} {
        lappend links {*}[scan_links [[$inst findITerm X] getNet] [expr {$depth + 1}] $inverted]
      }
    }
  }
  return $links
}

# Follows a clock pin back to a pad or clock mux, and returns fall if it passes an odd number of inverters.
proc clock_edge {inst} {
  global clock_edges
  set start [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_edges $start]} {
    return [dict get $clock_edges $start]
  }
  set inverted 0
  set net $start
  for {set step 0} {$step < 64 && $net != "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  dict set clock_edges $start [expr {$inverted ? "fall" : "rise"}]
  dict get $clock_edges $start
}
set clock_edges {}

# Only the two synchronizer modules name a register stage1.
set first_stages 0
foreach inst $scan_flops {
  if {[regexp {/stage1(\[[0-9]+\])?\$} [string map {\\ ""} [$inst getName]]]} {
    incr first_stages
  }
}
if {$first_stages == 0} {
  fail "no synchronizer first stage found among the scan flops"
}

set chains {}
set stitched 0
for {set chain 0} {$chain < 4} {incr chain} {
  set pad [$block findInst u_pad_scan_in_$chain]
  if {$pad == "NULL"} {
    fail "pad u_pad_scan_in_$chain is missing"
    lappend chains 0
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set flops 0
  set falling 0
  set latches 0
  set previous ""
  set rising_seen 0
  set seen {}
  while {1} {
    set links [scan_links $net 0 0]
    if {[llength $links] != 1} {
      fail "chain $chain: net [expr {$net == "NULL" ? "none" : [$net getName]}] after $flops flops has [llength $links] scan loads"
      break
    }
    lassign [lindex $links 0] iterm inverted
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {$inverted} {
      fail "chain $chain: the link into $name is inverted"
    }
    if {[[$iterm getMTerm] getName] == "c2p"} {
      if {$name != "u_pad_scan_out_$chain"} {
        fail "chain $chain ends at $name"
      }
      break
    }
    if {[dict exists $seen $name]} {
      fail "chain $chain loops back to $name"
      break
    }
    dict set seen $name 1
    if {[string match sg13g2_dl* [[$inst getMaster] getName]]} {
      incr latches
      set previous latch
    } else {
      incr flops
      set stitched 1
      set edge [clock_edge $inst]
      if {$edge == "fall" && $rising_seen && $previous != "latch"} {
        fail "chain $chain: falling-edge flop $name follows a rising-edge flop without a lockup latch"
      }
      if {$edge == "rise"} {
        set rising_seen 1
      } else {
        incr falling
      }
      set previous $edge
      set last $name
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains $flops
  if {$flops > 0} {
    puts "scan chain $chain: $flops flops ($falling on the falling edge), $latches lockup latches, ends on $last"
    if {[regexp {/stage1(\[[0-9]+\])?\$} $last]} {
      fail "chain $chain ends on the synchronizer first stage $last"
    }
  }
}
if {!$stitched} {
  fail "scan chains are not stitched"
} else {
  set longest [tcl::mathfunc::max {*}$chains]
  set shortest [tcl::mathfunc::min {*}$chains]
  puts "scan chains: lengths $chains"
  if {$shortest == 0 || ($longest - $shortest) > 0.05 * $longest} {
    fail "scan chain lengths $chains differ by more than 5%"
  }
}

# supply connections
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net is not connected throughout: $message"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
