set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set halo 10.0
set keepout_side 250.0
set grid_x 0.48
set grid_y 0.42

proc find_macro {block path} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set name [string map {\\ "" . /} [$inst getName]]
    if {$name == $path} {
      return $inst
    }
  }
  utl::error FLW 920 "macro $path is not in the netlist"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

# Returns the edge (N, S, E, W) that the macro's signal pins lie on as placed.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins [$inst getITerms]
  set distances [dict create N 0 S 0 E 0 W 0]
  set count 0
  foreach iterm $pins {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    dict incr distances N [expr {[$box yMax] - $y}]
    dict incr distances S [expr {$y - [$box yMin]}]
    dict incr distances E [expr {[$box xMax] - $x}]
    dict incr distances W [expr {$x - [$box xMin]}]
    incr count
  }
  set nearest ""
  foreach edge {N S E W} {
    if {$nearest == "" || [dict get $distances $edge] < [dict get $distances $nearest]} {
      set nearest $edge
    }
  }
  return $nearest
}

# north row, pins down
set act [find_macro $block u_core/u_act/u_mem]
set conn [find_macro $block u_core/u_conn/u_mem]
lassign [macro_size $act] act_width act_height
lassign [macro_size $conn] conn_width conn_height
place_at $act [snap $core_x0 $grid_x] [snap [expr {$core_y1 - $act_height}] $grid_y] R0
set keepout_x0 [expr {$core_x1 - $keepout_side}]
set channel [expr {($keepout_x0 - $core_x0 - $act_width - $conn_width) / 2.0}]
place_at $conn [snap [expr {$core_x0 + $act_width + $channel}] $grid_x] \
  [snap [expr {$core_y1 - $conn_height}] $grid_y] R0

# south row, pins up
set x $core_x0
foreach path {u_core/u_link0/u_mem u_core/u_link1/u_mem u_core/u_link2/u_mem u_core/u_link3/u_mem} {
  set link [find_macro $block $path]
  lassign [macro_size $link] link_width link_height
  place_at $link [snap $x $grid_x] [snap $core_y0 $grid_y] MX
  set x [expr {$x + $link_width + 2 * $halo}]
}

# rm in the southeast corner, turned so that its pins face west
set rm [find_macro $block u_core/u_rm/u_mem]
lassign [macro_size $rm] rm_width rm_height
set rm_orient ""
foreach orient {R90 R270} {
  place_at $rm [snap [expr {$core_x1 - $rm_height}] $grid_x] [snap $core_y0 $grid_y] $orient
  set edge [pin_edge $rm]
  utl::info FLW 921 "u_rm in $orient has its pins on edge $edge"
  if {$edge == "W"} {
    set rm_orient $orient
    break
  }
}
if {$rm_orient == ""} {
  utl::error FLW 922 "no quarter turn puts the pins of u_rm on its west edge"
}

foreach {path edge} {
  u_core/u_act/u_mem S u_core/u_conn/u_mem S
  u_core/u_link0/u_mem N u_core/u_link1/u_mem N u_core/u_link2/u_mem N u_core/u_link3/u_mem N
  u_core/u_rm/u_mem W
} {
  set inst [find_macro $block $path]
  if {[pin_edge $inst] != $edge} {
    utl::error FLW 923 "$path has its pins on edge [pin_edge $inst], not $edge"
  }
}

# keep-out for the process monitor
set keepout [list [ord::microns_to_dbu $keepout_x0] \
  [ord::microns_to_dbu [expr {$core_y1 - $keepout_side}]] \
  [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $core_y1]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
