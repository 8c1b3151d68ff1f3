# metal5 straps over the core's rails
# The grid generator would put metal5 straps across the rails of the other net,
# where they cut the stacked vias of those rails, so each strap is drawn here
# over a rail of its own net instead. It covers that rail's whole length, which
# keeps it out of the macro halos and the keep-out, and it joins the TopMetal1
# stripes of its net through the via stacks that already stand on the rail.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set metal5 [$tech findLayer Metal5]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rails_per_pitch 8
set strap_width [ord::microns_to_dbu 2.2]
set half_width [expr {$strap_width / 2}]

# rail k lies k row heights above the core's lower edge
set strap_rails {VDD 3 VSS 0}
set straps 0
foreach {net_name phase} $strap_rails {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set rails {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "FOLLOWPIN"} {
        continue
      }
      lappend rails $box
    }
  }
  foreach box $rails {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {$center - [$core yMin]}]
    if {$offset % $row_height != 0} {
      utl::error FLW 940 "$net_name rail at [ord::dbu_to_microns $center] um is off the row grid"
    }
    if {($offset / $row_height) % $rails_per_pitch != $phase} {
      continue
    }
    odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$center - $half_width}] \
      [$box xMax] [expr {$center + $half_width}] STRIPE
    incr straps
  }
}
utl::info FLW 941 "$straps metal5 strap segments over the rails"
