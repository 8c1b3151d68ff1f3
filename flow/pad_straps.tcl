# The grid generator joins the ring to the east and west pads only, because a
# north or south strap would cross the pads' inner VSS rail on TopMetal1, so the
# supply pads there get their own straps on TopMetal2 (VDD) and TopMetal1 (VSS).
# The VDD pads carry their pin on TopMetal2 as well, and the VSS pads only on
# TopMetal1.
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

# x spans of a net's shapes on one layer that reach into the rows y0 to y1
proc net_spans {net layer_name y0 y1} {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
        continue
      }
      if {[$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

# x spans of the TopMetal1 to TopMetal2 vias of both supplies in the rows y0 to y1
proc top_via_spans {y0 y1} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] != "TopMetal2"} {
          continue
        }
        if {[$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

# parts of the span x0 to x1 that keep a gap to every given span
proc free_spans {x0 x1 spans gap} {
  set free [list [list $x0 $x1]]
  foreach span $spans {
    lassign $span s0 s1
    set s0 [expr {$s0 - $gap}]
    set s1 [expr {$s1 + $gap}]
    set next {}
    foreach part $free {
      lassign $part p0 p1
      if {$s1 <= $p0 || $s0 >= $p1} {
        lappend next $part
        continue
      }
      if {$s0 > $p0} {
        lappend next [list $p0 $s0]
      }
      if {$s1 < $p1} {
        lappend next [list $s1 $p1]
      }
    }
    set free $next
  }
  return $free
}

# The core's TopMetal1 stripes run on into the outer ring band, so a VSS strap on
# TopMetal1 takes the widest gap between VDD stripes over the pad, with 2 um to
# each. Its vias to the ring band fill only the parts of the band that no via of
# the grid or of the ring's corner occupies, with 1.2 um to each, since arrays
# that overlap break the cut size and spacing rules. Where the strap lands on a
# VSS stripe or on the ring's own TopMetal1, that metal's via serves too.
set strap_gap [ord::microns_to_dbu 2.0]
set via_gap [ord::microns_to_dbu 1.2]
set min_via_width [ord::microns_to_dbu 2.0]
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

    # strap over both the pad's pins and the band, clear of the other net
    set x0 [expr {max([$pad xMin] + $pin_inset, $band_x0)}]
    set x1 [expr {min([$pad xMax] - $pin_inset, $band_x1)}]
    set best {}
    foreach part [free_spans $x0 $x1 [net_spans $other $layer $y0 $y1] $strap_gap] {
      lassign $part p0 p1
      if {$best == {} || $p1 - $p0 > [lindex $best 1] - [lindex $best 0]} {
        set best $part
      }
    }
    if {$best == {}} {
      utl::error FLW 933 "[$inst getName] has no room for a $net_name strap"
    }
    lassign $best x0 x1
    if {$x1 - $x0 > $strap_width} {
      set x0 [expr {($x0 + $x1 - $strap_width) / 2}]
      set x1 [expr {$x0 + $strap_width}]
    }
    if {$x1 - $x0 < $min_strap_width} {
      utl::error FLW 933 "[$inst getName] leaves [ord::dbu_to_microns [expr {$x1 - $x0}]] um for a $net_name strap"
    }
    set lands_on_metal 0
    foreach span [net_spans $net $layer $band_low $band_high] {
      if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
        set lands_on_metal 1
      }
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE

    if {$layer == "TopMetal1"} {
      set vias 0
      set height [expr {$band_high - $band_low}]
      foreach part [free_spans $x0 $x1 [top_via_spans $band_low $band_high] $via_gap] {
        lassign $part p0 p1
        set width [expr {$p1 - $p0}]
        if {$width < $min_via_width} {
          continue
        }
        set via [band_via "pad_strap_via_${width}_${height}" $width $height]
        odb::dbSBox_create $swire $via [expr {($p0 + $p1) / 2}] [expr {($band_low + $band_high) / 2}] STRIPE
        incr vias
      }
      if {$vias == 0 && !$lands_on_metal} {
        utl::error FLW 934 "$net_name strap of [$inst getName] meets the ring band without a via"
      }
    }
    utl::info FLW 932 "$net_name strap from the ring to [$inst getName] on $layer,\
      x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um"
  }
}

source [file join [file dirname [info script]] rail_straps.tcl]
