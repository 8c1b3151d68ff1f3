foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORT_OUT) w]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

# the database as released
set start_places [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_places [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient]]
}
set filler_records {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend filler_records [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts $report "start: [llength [$block getInsts]] instances, [llength $filler_records] fill cells"

# clock buffer of the spares
# A spare buffer takes the master that drives most of the tree's leaf nets,
# so that a later change can split a leaf with the cell the tree is built of.
set leaf_masters [dict create]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL" || [dict exists $leaf_nets [$net getName]]} {
    continue
  }
  dict set leaf_nets [$net getName] 1
  set source [$net getFirstOutput]
  if {$source != "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
    dict incr leaf_masters [[[$source getInst] getMaster] getName]
  }
}
set clock_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
puts $report "leaf buffers: $leaf_masters, spare clock buffer $clock_buffer"

# mix of a group: function, master, count, tie value
# Inputs of NAND and AND gates are tied high and all others low, so that a
# gate used with fewer inputs keeps its spare inputs at the value that passes
# the others. Flops are tied low throughout and stay in reset. Their clock pins
# stay off the tree, so that its loads and power are as released.
set mix [list \
  dff sg13g2_sdfrbpq_1 2 0 \
  clkbuf $clock_buffer 1 0 \
  inv sg13g2_inv_1 2 0 \
  nand2 sg13g2_nand2_1 3 1 \
  nand3 sg13g2_nand3_1 2 1 \
  and2 sg13g2_and2_1 1 1 \
  nor2 sg13g2_nor2_1 3 0 \
  nor3 sg13g2_nor3_1 2 0 \
  or2 sg13g2_or2_1 1 0 \
  a21oi sg13g2_a21oi_1 1 0 \
  o21ai sg13g2_o21ai_1 1 0 \
  a22oi sg13g2_a22oi_1 1 0 \
  xor2 sg13g2_xor2_1 1 0 \
  mux2 sg13g2_mux2_1 1 0]
set max_loads 8

# standard-cell area
# The rows stop at each macro's placement halo and at the keep-out, so a
# point on a row that no macro or hard blockage covers is free for cells.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc is_cell_area {x y} {
  foreach box $::blocked {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  foreach box $::rows {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

proc nearest_cell_area {x y} {
  set best {}
  foreach box $::rows {
    lassign $box x0 y0 x1 y1
    set near_x [expr {min(max($x, $x0), $x1 - 1)}]
    set near_y [expr {min(max($y, $y0), $y1 - 1)}]
    if {![is_cell_area $near_x $near_y]} {
      continue
    }
    set distance [expr {hypot($near_x - $x, $near_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $near_x $near_y $distance]
    }
  }
  return $best
}

# register block
set register_points {}
set x_sum 0
set y_sum 0
foreach inst [$block getInsts] {
  if {[string match u_core/u_regs/* [plain_name $inst]]} {
    set point [center $inst]
    lappend register_points $point
    incr x_sum [lindex $point 0]
    incr y_sum [lindex $point 1]
  }
}
if {$register_points eq {}} {
  utl::error FLW 970 "no cell of u_core/u_regs in the database"
}
set anchor_x [expr {$x_sum / [llength $register_points]}]
set anchor_y [expr {$y_sum / [llength $register_points]}]

# grid
# The grid is laid over the core from the register block's centre. A point on
# a macro, a halo or the keep-out moves to the nearest row if that lies within
# half a pitch and keeps half a pitch from every other group, points nearest a
# row first. Other points are dropped.
set pitch [ord::microns_to_dbu 300.0]
set reach [expr {$pitch / 2}]
set core [$block getCoreArea]
set points {}
set candidates {}
set grid_points 0
for {set i [expr {-(($anchor_x - [$core xMin]) / $pitch)}]} {$anchor_x + $i * $pitch < [$core xMax]} {incr i} {
  for {set j [expr {-(($anchor_y - [$core yMin]) / $pitch)}]} {$anchor_y + $j * $pitch < [$core yMax]} {incr j} {
    set x [expr {$anchor_x + $i * $pitch}]
    set y [expr {$anchor_y + $j * $pitch}]
    incr grid_points
    if {[is_cell_area $x $y]} {
      lappend points [list $x $y]
      continue
    }
    set nearest [nearest_cell_area $x $y]
    if {$nearest eq {} || [lindex $nearest 2] > $reach} {
      puts $report "grid: [microns $x] [microns $y] dropped"
      continue
    }
    lappend candidates [list $x $y {*}$nearest]
  }
}
set moved_points 0
foreach candidate [lsort -real -index 4 $candidates] {
  lassign $candidate x y near_x near_y
  set crowded 0
  foreach other $points {
    if {hypot([lindex $other 0] - $near_x, [lindex $other 1] - $near_y) < $reach} {
      set crowded 1
    }
  }
  if {$crowded} {
    puts $report "grid: [microns $x] [microns $y] dropped"
    continue
  }
  lappend points [list $near_x $near_y]
  incr moved_points
  puts $report "grid: [microns $x] [microns $y] moved to [microns $near_x] [microns $near_y]"
}
set points [lsort -command {apply {{a b} {
  expr {[lindex $a 1] != [lindex $b 1] ? ([lindex $a 1] < [lindex $b 1] ? -1 : 1) : ([lindex $a 0] < [lindex $b 0] ? -1 : 1)}
}}} $points]
puts $report "groups: [llength $points] of $grid_points grid points at a pitch of [microns $pitch] um from\
  ([microns $anchor_x], [microns $anchor_y]), $moved_points moved, [expr {$grid_points - [llength $points]}] dropped"

# spare cells and their tie cells
# Ties are created after the gates of their value and share the loads evenly,
# at most eight each. Each cell starts in a raster about its group's point,
# every tie ahead of its loads, and the legalizer takes it to free sites.
set spares {}
set group_cells [dict create]
set tie_nets {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set raster_width [ord::microns_to_dbu 40.0]
foreach point $points {
  lassign $point x y
  set group [format g%02d [dict size $group_cells]]
  set loads {0 {} 1 {}}
  foreach {function master count value} $mix {
    set lib_master [$db findMaster $master]
    if {$lib_master == "NULL"} {
      utl::error FLW 971 "no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $lib_master spare_${group}_${function}_$index]
      if {$inst == "NULL"} {
        utl::error FLW 972 "spare_${group}_${function}_$index is already in the database"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend loads $value $iterm
        }
      }
    }
  }
  set order {}
  foreach {value kind master pin} {0 low sg13g2_tielo L_LO 1 high sg13g2_tiehi L_HI} {
    set pins [dict get $loads $value]
    set ties [expr {([llength $pins] + $max_loads - 1) / $max_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_[string range $master 7 end]_$tie]
      set net [odb::dbNet_create $block spare_${group}_${kind}_$tie]
      [$inst findITerm $pin] connect $net
      lappend tie_nets $net
      lappend order $inst
      set first [expr {$tie * [llength $pins] / $ties}]
      set last [expr {($tie + 1) * [llength $pins] / $ties - 1}]
      foreach iterm [lrange $pins $first $last] {
        $iterm connect $net
        if {[lsearch -exact $order [$iterm getInst]] < 0} {
          lappend order [$iterm getInst]
        }
      }
    }
  }
  set cell_x [expr {$x - $raster_width / 2}]
  set cell_y $y
  foreach inst $order {
    if {$cell_x > $x + $raster_width / 2} {
      set cell_x [expr {$x - $raster_width / 2}]
      incr cell_y $row_height
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
  }
  dict set group_cells $group [list $x $y $order]
  lappend spares {*}$order
}

# at least two groups beside the register block
set register_groups 0
set register_distances [dict create]
dict for {group entry} $group_cells {
  lassign $entry x y
  set nearest {}
  foreach point $register_points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  dict set register_distances $group $nearest
  if {$nearest <= [ord::microns_to_dbu 100.0]} {
    incr register_groups
  }
}
if {$register_groups < 2} {
  utl::error FLW 973 "only $register_groups spare groups lie within 100 um of the register block"
}

# placement
# Four free sites beside each spare leave the router room to reach its pins,
# now and when a later change wires it in. Six spread the group at the
# register block's centre over 100 um.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances $spares -left 4 -right 4
detailed_placement
set_placement_padding -instances $spares -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# fill cells
# Fill cells that no spare overlaps go back under their own names, and the
# gaps beside the spares get new fill cells. The prefix differs from the
# watermark stage's, whose fill cells are in the database already.
set spare_boxes {}
foreach inst $spares {
  set box [$inst getBBox]
  lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}
foreach record $filler_records {
  lassign $record name master x y orient status
  set lib_master [$db findMaster $master]
  set x_max [expr {$x + [$lib_master getWidth]}]
  set y_max [expr {$y + [$lib_master getHeight]}]
  set overlap 0
  foreach box $spare_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix SPARE_FILL_ $::env(ROW_FILL_CELLS)
global_connect
check_placement

# released cells must stand where they stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$inst getOrient]] ne [dict get $start_places $name]} {
      incr moved
      puts $report "moved: [plain_name $inst]"
    }
  }
}
if {$moved > 0} {
  utl::error FLW 974 "$moved released cells moved"
}

# ties within the fanout limit, every spare input tied
foreach net $tie_nets {
  if {[load_count $net] > $max_loads} {
    utl::error FLW 975 "[$net getName] drives [load_count $net] loads"
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] == "NULL"} {
      utl::error FLW 976 "[$inst getName]/[[$iterm getMTerm] getName] is tied to no net"
    }
  }
}

# routing
puts $report "nets to route: [llength $tie_nets] tie nets"
source [file join [file dirname [info script]] global_route.tcl]
global_route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  utl::error FLW 977 "$antenna_violations antenna violations"
}
check_placement

set open {}
foreach net $tie_nets {
  if {[$net getWire] == "NULL"} {
    lappend open [$net getName]
  }
}
if {$open ne {}} {
  utl::error FLW 978 "[llength $open] tie nets have no wires: [lrange $open 0 9]"
}
puts $report "nets routed: [llength $tie_nets] tie nets, each with wires"

# groups
dict for {group entry} $group_cells {
  lassign $entry x y cells
  set spread 0
  foreach inst $cells {
    lassign [center $inst] cell_x cell_y
    set spread [expr {max($spread, hypot($cell_x - $x, $cell_y - $y))}]
  }
  puts $report "group: $group [microns $x] [microns $y] [llength $cells] cells,\
    [microns [expr {round([dict get $register_distances $group])}]] um from the register block,\
    within [microns [expr {round($spread)}]] um"
}
puts $report "register block: $register_groups groups within 100 um"

# what was added and removed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set removed {}
dict for {name place} $start_places {
  if {[$block findInst $name] == "NULL"} {
    lappend removed $name
  }
}
set masters [dict create]
set area 0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
puts $report "spares: [llength $spares] cells, [format %.1f [expr {$area / 1e6}]] um2, $masters"
puts $report "scan: spare flops in no chain, chain order file unchanged"
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed]"
foreach name $removed {
  puts $report "removed: $name"
}
foreach inst $spares {
  set box [$inst getBBox]
  puts $report "added: [plain_name $inst] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]"
}
close $report

# outputs, as the released final stage writes them
file copy -force $::env(CHAINS_IN) $::env(CHAINS_OUT)
write_db $::env(DB_OUT)
write_def $::env(ROUTED_DEF_OUT)
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF_OUT)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70 sg13g2_fill_* sg13g2_antennanp} $::env(VERILOG_OUT)
