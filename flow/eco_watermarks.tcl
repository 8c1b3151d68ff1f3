foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(CELLS_IN)
set report [open $::env(REPORT_OUT) w]
set prefix eco_wm_

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# names as the database keeps them, with hierarchy and bit selects escaped
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 950 "no instance $name in the database"
  }
  return $inst
}

# a register's flops: its name, then the synthesized suffix
proc register_flops {register} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string first "$register\$" $name] == 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 951 "[plain_name $inst]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# nets to route
# A net that only gains pins keeps its wires and the router extends them. A
# net that loses a pin loses its wires too, since a stub would stay behind.
set touched [dict create]
set stripped [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc strip {net} {
  touch $net
  dict set ::stripped [$net getName] $net
}

# the database as released
set start_places [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_places [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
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


# new cells of the patch
# Registers become scan flops of the same size. Their clock, reset and scan
# pins are joined once the cells have a first place, to tree nets near them.
set new_insts {}
set new_registers {}
set nets_by_name [dict create]
set tie_nets [dict create]

proc patch_net {item} {
  set kind [lindex $item 0]
  set block [ord::get_db_block]
  switch $kind {
    new {
      set name [lindex $item 1]
      if {![dict exists $::nets_by_name $name]} {
        dict set ::nets_by_name $name [odb::dbNet_create $block $name]
      }
      set net [dict get $::nets_by_name $name]
    }
    register {
      set net [pin_net [find_instance [lindex $item 1]] [lindex $item 2]]
    }
    tie {
      set value [lindex $item 1]
      if {![dict exists $::tie_nets $value]} {
        set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set inst [odb::dbInst_create $block $master "${::prefix}tie$value"]
        lappend ::new_insts $inst
        set net [odb::dbNet_create $block "${::prefix}tie${value}_net"]
        [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        dict set ::tie_nets $value $net
      }
      set net [dict get $::tie_nets $value]
    }
    default {
      utl::error FLW 952 "unknown net kind $kind"
    }
  }
  touch $net
  return $net
}

foreach cell $eco_cells {
  lassign $cell kind name master pins
  if {$kind eq "register"} {
    set master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
  }
  set lib_master [$db findMaster $master]
  if {$lib_master == "NULL"} {
    utl::error FLW 953 "no master $master"
  }
  if {$kind eq "register"} {
    set name [db_name $name]
  }
  if {[$block findInst $name] != "NULL"} {
    utl::error FLW 954 "instance $name is already in the database"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  lappend new_insts $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
  foreach {pin item} $pins {
    if {$item eq "clk" || $item eq "reset_b"} {
      continue
    }
    [$inst findITerm $pin] connect [patch_net $item]
  }
}

# register outputs take the register's name
foreach inst $new_registers {
  set name [plain_name $inst]
  regsub {\$.*$} $name "" register
  [pin_net $inst Q] rename [db_name $register]
}
puts $report "patch: [llength $new_registers] registers, [expr {[llength $new_insts] - [llength $new_registers]}] gates and ties"

# read data
# A read of 0x16 or 0x17 reads zero in the released logic, so the new values
# are ORed into the read data register's next state, only for those addresses.
set read_inputs [dict create]
foreach {key register} {
  seen u_core/u_regs/u_toggle_sync/q
  last u_core/u_regs/toggle_last
  write u_core/u_spi/req_write
  a0 u_core/u_spi/req_addr[0] a1 u_core/u_spi/req_addr[1] a2 u_core/u_spi/req_addr[2]
  a3 u_core/u_spi/req_addr[3] a4 u_core/u_spi/req_addr[4] a5 u_core/u_spi/req_addr[5]
  a6 u_core/u_spi/req_addr[6]
} {
  set matches {}
  foreach inst [register_flops $register] {
    if {[string match *_PN0* [plain_name $inst]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 955 "register $register matches [llength $matches] flops with a zero reset"
  }
  set net [pin_net [lindex $matches 0] Q]
  touch $net
  dict set read_inputs $key $net
}

proc add_gate {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::new_insts $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

set request [add_net ${prefix}read_request]
set address_low [add_net ${prefix}read_address_low]
set address_high [add_net ${prefix}read_address_high]
set read_common [add_net ${prefix}read_common]
set select_low [add_net ${prefix}select_free_low]
set select_high [add_net ${prefix}select_outstanding_high]
add_gate sg13g2_xor2_1 ${prefix}read_toggle [list A [dict get $read_inputs seen] B [dict get $read_inputs last] X $request]
add_gate sg13g2_nor4_1 ${prefix}read_zeros [list A [dict get $read_inputs write] B [dict get $read_inputs a6] \
  C [dict get $read_inputs a5] D [dict get $read_inputs a3] Y $address_low]
add_gate sg13g2_and4_1 ${prefix}read_ones [list A $request B $address_low C [dict get $read_inputs a4] \
  D [dict get $read_inputs a2] X $address_high]
add_gate sg13g2_and2_1 ${prefix}read_match [list A $address_high B [dict get $read_inputs a1] X $read_common]
add_gate sg13g2_nor2b_1 ${prefix}read_select_low [list A [dict get $read_inputs a0] B_N $read_common Y $select_low]
add_gate sg13g2_and2_1 ${prefix}read_select_high [list A $read_common B [dict get $read_inputs a0] X $select_high]

proc value_net {register bit} {
  set matches [register_flops "u_core/u_regs/$register\[$bit\]"]
  if {[llength $matches] != 1} {
    utl::error FLW 956 "$register\[$bit\] matches [llength $matches] new flops"
  }
  set inst [lindex $matches 0]
  set net [pin_net $inst Q]
  if {![string match {*_PN1*} [plain_name $inst]]} {
    return $net
  }
  # a register that resets to one holds its complement
  set true_net [add_net ${::prefix}${register}_$bit]
  add_gate sg13g2_inv_1 ${::prefix}${register}_${bit}_inv [list A $net Y $true_net]
  return $true_net
}

for {set bit 0} {$bit < 13} {incr bit} {
  set matches [register_flops "u_core/u_regs/spi_rdata\[$bit\]"]
  if {[llength $matches] != 1} {
    utl::error FLW 957 "spi_rdata\[$bit\] matches [llength $matches] flops"
  }
  set flop [lindex $matches 0]
  set data_iterm [$flop findITerm D]
  set released [$data_iterm getNet]
  strip $released
  set watermark [add_net ${prefix}read_watermark_$bit]
  set next [add_net ${prefix}read_next_$bit]
  add_gate sg13g2_a22oi_1 ${prefix}read_or_$bit [list A1 $select_low A2 [value_net free_low $bit] \
    B1 $select_high B2 [value_net outstanding_high $bit] Y $watermark]
  add_gate sg13g2_nand2b_1 ${prefix}read_merge_$bit [list A_N $released B $watermark Y $next]
  $data_iterm disconnect
  $data_iterm connect $next
}

# placement
# Each new cell starts at the mean of the pins that it joins, released cells
# fixed and new ones moved in turn, and the legalizer then takes it to the
# nearest free sites. Released cells are locked meanwhile, so none moves.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst} {
        continue
      }
      if {[dict exists $::new_names [$other_inst getName]] && ![$other_inst isPlaced]} {
        continue
      }
      lappend points [center $other_inst]
    }
  }
  return $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    if {$points eq {}} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    utl::error FLW 958 "[plain_name $inst] joins no placed cell"
  }
}

# clock, reset and scan enable
# Each new register joins the nearest net of the same tree as the released
# read data register, with the same polarity, where that net still drives
# fewer than the library's eight loads. Clock pins join only leaf nets, so
# that the new registers see the same insertion delay as their neighbours.
# Where a tree has no load to spare, a new buffer takes one load of the
# nearest net and the new registers beside it.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc tree_nets {net} {
  set parity 0
  while {1} {
    set source [driver $net]
    if {$source == "NULL" || ![is_repeater [$source getInst]]} {
      break
    }
    set parity [expr {$parity ^ [is_inverter [$source getInst]]}]
    set net [pin_net [$source getInst] A]
  }
  set nets {}
  set queue [list [list $net 0]]
  while {$queue ne {}} {
    lassign [lindex $queue 0] net net_parity
    set queue [lrange $queue 1 end]
    if {$net_parity == $parity} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output "NULL"
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            set output [$other getNet]
          }
        }
        if {$output != "NULL"} {
          lappend queue [list $output [expr {$net_parity ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $nets
}

proc distance_to {point points} {
  set best -1
  foreach other $points {
    set distance [expr {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc join_tree {registers pin reference leaf_pin} {
  set capacity [dict create]
  set points [dict create]
  set full [dict create]
  foreach net [tree_nets $reference] {
    set leaf 0
    set net_points {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $leaf_pin && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
      lappend net_points [center [$iterm getInst]]
    }
    if {$leaf_pin ne "" && !$leaf} {
      continue
    }
    set spare [expr {8 - [load_count $net]}]
    if {$spare > 0} {
      dict set capacity [$net getName] [list $net $spare]
      dict set points [$net getName] $net_points
    } elseif {$leaf_pin eq ""} {
      dict set full [$net getName] [list $net $net_points]
    }
  }
  set longest 0
  foreach inst $registers {
    set place [center $inst]
    set best ""
    set best_distance 0
    dict for {name entry} $capacity {
      if {[lindex $entry 1] == 0} {
        continue
      }
      set distance [distance_to $place [dict get $points $name]]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq "" || ([ord::dbu_to_microns $best_distance] > 200.0 && [dict size $full] > 0)} {
      # a new buffer takes over one load of the nearest full net
      set nearest ""
      dict for {name entry} $full {
        set distance [distance_to $place [lindex $entry 1]]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $name
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        utl::error FLW 960 "no net of the $pin tree can take [plain_name $inst]"
      }
      set net [lindex [dict get $full $nearest] 0]
      set moved_load ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set moved_load $iterm
          break
        }
      }
      set index [incr ::tree_buffers]
      set output [add_net "${::prefix}[string tolower $pin]_$index"]
      set buffer [add_gate sg13g2_buf_2 "${::prefix}[string tolower $pin]_buffer_$index" [list A $net X $output]]
      strip $net
      $moved_load disconnect
      $moved_load connect $output
      lassign $place x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set ::new_names [$buffer getName] 1
      dict set capacity [$output getName] [list $output 7]
      dict set points [$output getName] [list $place]
      set best [$output getName]
      set best_distance 0
      lappend ::tree_report "$pin buffer [$buffer getName] on [$net getName], taking [plain_name [$moved_load getInst]]"
    }
    lassign [dict get $capacity $best] net spare
    dict set capacity $best [list $net [expr {$spare - 1}]]
    [$inst findITerm $pin] connect $net
    touch $net
    set longest [expr {max($longest, $best_distance)}]
    lappend ::tree_report "$pin [plain_name $inst] [$net getName] [format %.1f [ord::dbu_to_microns $best_distance]] um"
  }
  puts $::report "$pin: farthest join [format %.1f [ord::dbu_to_microns $longest]] um"
}

# The core clock's leaves near the read registers are full, so registers that
# find no leaf within 60 um get new leaf buffers of their own, driven from
# the level above the leaves, which keeps their insertion delay close to
# their neighbours'.
proc drives_flop_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc join_clock {registers reference} {
  set leaves [dict create]
  set parents [dict create]
  foreach net [tree_nets $reference] {
    set net_points {}
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
      lappend net_points [center [$iterm getInst]]
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] != "NULL" && [drives_flop_clock [$other getNet]]} {
            set feeds_leaf 1
          }
        }
      }
    }
    set spare [expr {8 - [load_count $net]}]
    if {$spare <= 0} {
      continue
    }
    if {[drives_flop_clock $net]} {
      dict set leaves [$net getName] [list $net $spare $net_points]
    }
    if {$feeds_leaf} {
      dict set parents [$net getName] [list $net $spare $net_points]
    }
  }
  set left {}
  foreach inst $registers {
    set place [center $inst]
    set best ""
    dict for {name entry} $leaves {
      lassign $entry net spare net_points
      if {$spare == 0} {
        continue
      }
      set distance [distance_to $place $net_points]
      if {[ord::dbu_to_microns $distance] <= 60.0 && ($best eq "" || $distance < $best_distance)} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend left $inst
      continue
    }
    lassign [dict get $leaves $best] net spare net_points
    dict set leaves $best [list $net [expr {$spare - 1}] $net_points]
    [$inst findITerm CLK] connect $net
    touch $net
    lappend ::tree_report "CLK [plain_name $inst] [$net getName] [format %.1f [ord::dbu_to_microns $best_distance]] um"
  }
  set left [lsort -command {apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $left]
  set groups [expr {([llength $left] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $left [expr {$group * [llength $left] / $groups}] [expr {($group + 1) * [llength $left] / $groups - 1}]]
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set place [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set best ""
    dict for {name entry} $parents {
      lassign $entry net spare net_points
      if {$spare == 0} {
        continue
      }
      set distance [distance_to $place $net_points]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 962 "no net above the clock leaves has a load to spare"
    }
    lassign [dict get $parents $best] net spare net_points
    dict set parents $best [list $net [expr {$spare - 1}] $net_points]
    set output [add_net "${::prefix}clock_$group"]
    set buffer [add_gate sg13g2_buf_8 "${::prefix}clock_buffer_$group" [list A $net X $output]]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    dict set ::new_names [$buffer getName] 1
    foreach inst $members {
      [$inst findITerm CLK] connect $output
    }
    lappend ::tree_report "CLK buffer [$buffer getName] on [$net getName] [format %.1f [ord::dbu_to_microns $best_distance]] um, [llength $members] registers"
  }
}

set tree_buffers 0
set reference [lindex [register_flops "u_core/u_regs/spi_rdata\[0\]"] 0]
set tree_report {}
join_clock $new_registers [pin_net $reference CLK]
join_tree $new_registers RESET_B [pin_net $reference RESET_B] ""
join_tree $new_registers SCE [pin_net $reference SCE] ""
foreach line $tree_report {
  puts $report "join: $line"
}

# scan chain
# The new registers go into the nearest link between two core_clk registers
# of one chain, in order of distance from its first register.
set chains {}
set chain_file [open $::env(CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chains $line
  }
}
close $chain_file
set x_sum 0
set y_sum 0
foreach inst $new_registers {
  lassign [center $inst] x y
  incr x_sum $x
  incr y_sum $y
}
set middle [list [expr {$x_sum / [llength $new_registers]}] [expr {$y_sum / [llength $new_registers]}]]
set best_index -1
set best_distance 0
for {set index 0} {$index < [llength $chains] - 1} {incr index} {
  lassign [lindex $chains $index] chain position name clock edge
  lassign [lindex $chains [expr {$index + 1}]] next_chain next_position next_name next_clock next_edge
  if {$chain != $next_chain || $clock ne "core_clk" || $next_clock ne "core_clk" || $edge ne "rise" || $next_edge ne "rise"} {
    continue
  }
  lassign [center [find_instance $name]] x y
  set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
  if {$best_index < 0 || $distance < $best_distance} {
    set best_index $index
    set best_distance $distance
  }
}
if {$best_index < 0} {
  utl::error FLW 961 "no chain link between core_clk registers"
}
lassign [lindex $chains $best_index] chain position head_name
set tail_name [lindex [lindex $chains [expr {$best_index + 1}]] 2]
set head [find_instance $head_name]
set tail [find_instance $tail_name]
set order {}
set left $new_registers
set current $head
while {$left ne {}} {
  lassign [center $current] x y
  set nearest ""
  foreach inst $left {
    lassign [center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set current $nearest
}
set scan_net [pin_net $tail SCD]
strip $scan_net
[$tail findITerm SCD] disconnect
foreach inst $order {
  [$inst findITerm SCD] connect $scan_net
  set scan_net [pin_net $inst Q]
}
[$tail findITerm SCD] connect $scan_net
puts $report "scan: chain $chain between $head_name and $tail_name, [llength $order] registers"

set chain_out [open $::env(CHAINS_OUT) w]
set counts [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set entry [lindex $chains $index]
  lassign $entry chain position name clock edge
  dict incr counts $chain 0
  puts $chain_out "$chain [dict get $counts $chain] $name $clock $edge"
  dict incr counts $chain
  if {$index == $best_index} {
    foreach inst $order {
      puts $chain_out "$chain [dict get $counts $chain] [plain_name $inst] core_clk rise"
      dict incr counts $chain
    }
  }
}
close $chain_out
dict for {chain count} $counts {
  puts $report "chain $chain: $count registers"
}

# fanout
# The library allows eight loads a pin. Where the patch takes a net past that,
# a new buffer takes over the excess, new loads first and then the released
# loads nearest to them.
set fanout_buffers 0
dict for {name net} $touched {
  while {[load_count $net] > 8} {
    set count [expr {min(8, [load_count $net] - 7)}]
    set new_loads {}
    set old_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
      } else {
        lappend old_loads $iterm
      }
    }
    set moved [lrange $new_loads 0 [expr {$count - 1}]]
    if {[llength $moved] < $count} {
      set x 0
      set y 0
      foreach iterm $new_loads {
        lassign [center [$iterm getInst]] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set middle [list [expr {$x / max(1, [llength $new_loads])}] [expr {$y / max(1, [llength $new_loads])}]]
      set old_loads [lsort -command [list apply {{middle a b} {
        expr {[distance_to $middle [list [center [$a getInst]]]] - [distance_to $middle [list [center [$b getInst]]]]}
      }} $middle] $old_loads]
      set moved [concat $moved [lrange $old_loads 0 [expr {$count - [llength $moved] - 1}]]]
      strip $net
    }
    incr fanout_buffers
    set output [add_net "${prefix}fanout_$fanout_buffers"]
    set x 0
    set y 0
    foreach iterm $moved {
      lassign [center [$iterm getInst]] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      $iterm disconnect
      $iterm connect $output
    }
    set buffer [add_gate sg13g2_buf_2 "${prefix}fanout_buffer_$fanout_buffers" [list A $net X $output]]
    $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    dict set new_names [$buffer getName] 1
    puts $report "fanout: [$net getName] gives [llength $moved] loads to [$buffer getName]"
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Six free sites beside each new cell leave the router room to reach its
# pins without moving the released wires beside it.
set_placement_padding -instances $new_insts -left 6 -right 6
detailed_placement

# timing
# The copied cones are mapped for the patched synthesis's estimate, not for
# wires around the released cells, so they are repaired for setup at the slow
# corner. Every released cell and net is held, so the repair sizes and
# buffers new cells alone, and the legalizer then places what it added.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_nets {}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    lappend new_nets [plain_name $net]
  }
}
unset_dont_touch [get_cells [lmap inst $new_insts {plain_name $inst}]]
unset_dont_touch [get_nets $new_nets]
repair_timing -setup -setup_margin 0.3
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend new_insts $inst
    dict set new_names [$inst getName] 1
    puts $report "repair: [plain_name $inst] [[$inst getMaster] getName]"
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    touch $net
  }
}
set_placement_padding -instances $new_insts -left 6 -right 6
detailed_placement
set_placement_padding -instances $new_insts -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# fill cells
# Fill cells that no new cell overlaps go back under their own names, and
# the gaps left beside new cells get new fill cells.
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}
set restored 0
foreach record $filler_records {
  lassign $record name master x y orient status
  set lib_master [$db findMaster $master]
  set x_max [expr {$x + [$lib_master getWidth]}]
  set y_max [expr {$y + [$lib_master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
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
  incr restored
}
filler_placement -prefix ECO_FILL_ $::env(ROW_FILL_CELLS)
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
  utl::error FLW 959 "$moved released cells moved"
}

# routing
global_connect
dict for {name net} $stripped {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets to route: [dict size $touched], [dict size $stripped] of them stripped of their wires"
source [file join [file dirname [info script]] global_route.tcl]
global_route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter 64 -verbose 1
check_antennas
check_placement

# every net that the stage routed must have wires now
set open {}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {$open ne {}} {
  utl::error FLW 963 "[llength $open] nets have no wires: [lrange $open 0 9]"
}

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
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed]"
foreach name $removed {
  puts $report "removed: $name"
}
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $report "added: [plain_name $inst] [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
close $report

# outputs, as the released final stage writes them
write_db $::env(DB_OUT)
write_def $::env(ROUTED_DEF_OUT)
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF_OUT)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70 sg13g2_fill_* sg13g2_antennanp} $::env(VERILOG_OUT)
