set block [ord::get_db_block]
set die [$block getDieArea]
set die_side [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]

# pad geometry
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set io_offset [expr {$seal_ring_offset + $bond_pad_size}]

# Every pad keeps a 2 um gap to its neighbours, filled by an I/O filler, because
# the kit's VDD and IOVDD pads break Cnt.b and TV2.b where they abut a pad.
set side_pads 20
set row_length [expr {$die_side - 2 * ($io_offset + $pad_depth)}]
set pad_gap [expr {($row_length - $side_pads * $pad_width) / $side_pads}]
set pad_pitch [expr {$pad_width + $pad_gap}]
set first_pad [expr {$io_offset + $pad_depth + $pad_gap / 2.0}]

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# supply pad nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# west and east bottom to top, north and south west to east
set pad_rows {
  IO_WEST {
    u_pad_vss_w0
    u_pad_arr_data_0 u_pad_arr_data_1 u_pad_arr_data_2 u_pad_arr_data_3
    u_pad_arr_data_4 u_pad_arr_data_5 u_pad_arr_data_6 u_pad_arr_data_7
    u_pad_arr_clk u_pad_arr_frame
    u_pad_arr_data_8 u_pad_arr_data_9 u_pad_arr_data_10 u_pad_arr_data_11
    u_pad_arr_data_12 u_pad_arr_data_13 u_pad_arr_data_14 u_pad_arr_data_15
    u_pad_vdd_w0
  }
  IO_EAST {
    u_pad_dep_data_0 u_pad_dep_data_1 u_pad_dep_data_2 u_pad_dep_data_3
    u_pad_dep_data_4 u_pad_dep_data_5 u_pad_dep_data_6 u_pad_dep_data_7
    u_pad_dep_frame u_pad_dep_clk
    u_pad_dep_data_8 u_pad_dep_data_9 u_pad_dep_data_10 u_pad_dep_data_11
    u_pad_dep_data_12 u_pad_dep_data_13 u_pad_dep_data_14 u_pad_dep_data_15
    u_pad_iovss_e0 u_pad_iovdd_e0
  }
  IO_NORTH {
    u_pad_iovss_n0
    u_pad_port_ready_0 u_pad_port_ready_1 u_pad_port_ready_2 u_pad_port_ready_3
    u_pad_vdd_n0 u_pad_vss_n0
    u_pad_arr_hold u_pad_core_clk u_pad_rst_n u_pad_irq
    u_pad_vdd_n1 u_pad_vss_n1
    u_pad_port_ready_4 u_pad_port_ready_5 u_pad_port_ready_6 u_pad_port_ready_7
    u_pad_iovdd_n0 u_pad_iovss_n1 u_pad_iovdd_n1
  }
  IO_SOUTH {
    u_pad_vdd_s0 u_pad_vss_s0
    u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
    u_pad_test_mode u_pad_scan_en u_pad_iovdd_s0
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
    u_pad_iovss_s0
    u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
    u_pad_vdd_s1 u_pad_vss_s1
  }
}

# pads
foreach {row names} $pad_rows {
  if {[llength $names] != $side_pads} {
    utl::error FLW 901 "$row lists [llength $names] pads, not $side_pads"
  }
  set position $first_pad
  foreach name $names {
    if {[$block findInst $name] == "NULL"} {
      utl::error FLW 902 "pad $name is not in the netlist"
    }
    place_pad -row $row -location $position $name
    set position [expr {$position + $pad_pitch}]
  }
}

place_corners sg13g2_Corner

# fillers
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# bond pads outside the pad cells
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]

# one terminal a signal port
# The bond pads get terminals of their own on TopMetal2, which gives each port two
# pins. Signal routing ends on Metal5, so every signal port keeps a single pin, on
# the Metal5 shape of its pad cell's pad pin. The bond pad and the rest of the pin
# stack are kit cells and stay connected by abutment.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] != "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pad_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin == ""} {
    utl::error FLW 903 "port [$bterm getName] has no pad cell"
  }
  set transform [[$pad_pin getInst] getTransform]
  set shapes 0
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] != $port_layer} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $port_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
      incr shapes
    }
  }
  if {$shapes != 1} {
    utl::error FLW 904 "port [$bterm getName] has $shapes Metal5 pad pin shapes, not one"
  }
}

remove_io_rows
global_connect
