# The grid generator joins the ring to the east and west pads only, because a
# north or south strap would cross the pads' inner VSS rail on TopMetal1, so the
# supply pads there get their own straps on TopMetal2 (VDD) and TopMetal1 (VSS).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set strap_width [ord::microns_to_dbu 20.0]
set min_strap_width [ord::microns_to_dbu 4.0]
set pin_inset [ord::microns_to_dbu 7.5]
set pad_reach [ord::microns_to_dbu 30.0]
set rail_reach [ord::microns_to_dbu 10.0]

# Returns the TopMetal2 band of a ring net on one side, as {xMin xMax yMin yMax}.
proc ring_band {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "TopMetal2"} {
        continue
      }
      if {[$box getDX] < [$core dx]} {
        continue
      }
      if {$side == "N" && [$box yMin] >= [$core yMax]} {
        if {$best == "" || [$box yMin] < [lindex $best 2]} {
          set best [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      } elseif {$side == "S" && [$box yMax] <= [$core yMin]} {
        if {$best == "" || [$box yMax] > [lindex $best 3]} {
          set best [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 930 "no ring band of [$net getName] on side $side"
  }
  return $best
}

# via array between a TopMetal1 strap and a TopMetal2 band
proc band_via {name width height} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set via [$block findVia $name]
  if {$via != "NULL"} {
    return $via
  }
  set cut [ord::microns_to_dbu 0.9]
  set spacing [ord::microns_to_dbu 1.06]
  set enclosure [ord::microns_to_dbu 0.5]
  set columns [expr {($width - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set rows [expr {($height - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $spacing) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $spacing) / 2}]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

foreach {net_name master layer} {
  VDD sg13g2_IOPadVdd TopMetal2
  VSS sg13g2_IOPadVss TopMetal1
} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name == "VDD" ? "VSS" : "VDD"}]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    set pad [$inst getBBox]
    if {[$pad getDY] < [$pad getDX]} {
      continue
    }
    set side [expr {[$pad yMin] >= [$core yMax] ? "N" : "S"}]
    lassign [ring_band $net $side] band_x0 band_x1 band_low band_high
    lassign [ring_band $other $side] other_x0 other_x1 other_low other_high

    # strap over both the pad's pins and the band
    set x0 [expr {max([$pad xMin] + $pin_inset, $band_x0)}]
    set x1 [expr {min([$pad xMax] - $pin_inset, $band_x1)}]
    if {$x1 - $x0 > $strap_width} {
      set x0 [expr {($x0 + $x1 - $strap_width) / 2}]
      set x1 [expr {$x0 + $strap_width}]
    }
    if {$x1 - $x0 < $min_strap_width} {
      utl::error FLW 933 "[$inst getName] lies beyond the ring band of $net_name"
    }
    set reach [expr {$layer == "TopMetal2" ? $pad_reach : $rail_reach}]
    if {$side == "N"} {
      set y0 $band_low
      set y1 [expr {[$pad yMin] + $reach}]
      set crosses_other [expr {$other_low > $band_high}]
    } else {
      set y0 [expr {[$pad yMax] - $reach}]
      set y1 $band_high
      set crosses_other [expr {$other_high < $band_low}]
    }
    if {$layer == "TopMetal2" && $crosses_other} {
      utl::error FLW 931 "$net_name strap of [$inst getName] would cross the other ring band"
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    if {$layer == "TopMetal1"} {
      set height [expr {$band_high - $band_low}]
      set width [expr {$x1 - $x0}]
      set via [band_via "pad_strap_via_${width}_${height}" $width $height]
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($band_low + $band_high) / 2}] STRIPE
    }
    utl::info FLW 932 "$net_name strap from the ring to [$inst getName] on $layer"
  }
}
