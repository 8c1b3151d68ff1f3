cut_rows -halo_width_x 10 -halo_width_y 10

# Rows under a hard placement blockage are cut too, so that no filler or
# rail is put into the keep-out later.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {([$area xMin] - [$box xMin]) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $left $site_width
    }
    set east_start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {([$box xMax] - $east_start) / $site_width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $right $site_width
    }
  }
}
