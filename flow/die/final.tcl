foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# antenna diodes
# The layout tool's antenna check passes some long Metal2 wires into SRAM
# inputs that sign-off's check fails. Each pin listed beside this script gets a
# diode in the nearest free row site, and its net is routed again.
set diode_master [$db findMaster sg13g2_antennanp]
set pins {}
set list [open [file join [file dirname [info script]] antenna_pins.txt]]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lassign $line inst_name pin_name
  set inst [$block findInst [string map {/ \\/} $inst_name]]
  if {$inst == "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst == "NULL"} {
    utl::error FLW 985 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 986 "$inst_name/$pin_name is on no net"
  }
  lappend pins $iterm
}
close $list

source [file join [file dirname [info script]] .. global_route.tcl]
global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set index 0
set diodes {}
foreach iterm $pins {
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master antenna_fix_$index]
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 987 "antenna_fix_$index on [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr index
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach diode $diodes {
  lassign [$diode getLocation] x y
  utl::info FLW 988 "[$diode getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement
check_antennas
foreach iterm $pins {
  if {[[$iterm getNet] getWire] == "NULL"} {
    utl::error FLW 989 "[[$iterm getNet] getName] has no wires"
  }
}
write_db $::env(DB_OUT)

# The keep-out's routing obstruction is left out of the DEF, as the stream-out
# would draw it.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF_OUT)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70 sg13g2_fill_* sg13g2_antennanp} $::env(VERILOG_OUT)
