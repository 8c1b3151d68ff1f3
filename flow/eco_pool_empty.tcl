foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORT_OUT) w]
set prefix pe_
set max_loads 8

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    utl::error FLW 970 "no instance $name in the database"
  }
  return $inst
}

# a register's one flop: its name, then the synthesized suffix
proc register_flop {register} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$register\$" [plain_name $inst]] == 0} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    utl::error FLW 971 "register $register matches [llength $flops] flops"
  }
  return [lindex $flops 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 972 "[plain_name $inst]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 973 "[plain_name $inst] has no output"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_of {inst} {
  [$inst getMaster] getName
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

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    strip $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# the database as it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [master_of $inst] [$box xMin] [$box yMin] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# spare cells
# A spare is free while every input is on a tie net of its group and its
# output is open.
proc is_tie_net {net} {
  set source [driver $net]
  expr {$source != "NULL" && [string match sg13g2_tie* [master_of [$source getInst]]]}
}

set spares {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match spare_* $name] || [string match sg13g2_tie* [master_of $inst]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net != "NULL"} {
        set free 0
      }
    } elseif {$net == "NULL" || ![is_tie_net $net]} {
      set free 0
    }
  }
  if {$free} {
    lappend spares $inst
  }
}
puts $report "start: [dict size $start_cells] instances, [llength $spares] free spare cells"

set used [dict create]
proc take_spare {kind place} {
  set best "NULL"
  foreach inst $::spares {
    if {[dict exists $::used [$inst getName]] || ![string match "sg13g2_${kind}_*" [master_of $inst]]} {
      continue
    }
    set length [distance $place [center $inst]]
    if {$best == "NULL" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 974 "no free spare $kind is left"
  }
  dict set ::used [$best getName] 1
  return $best
}

# the change
# Each gate of the change is a role with a spare cell's kind and its pins.
# A pin takes a register's output (q), a released cell's output (out), the
# net on a pin of the cell that drives a register's data input (dpin), the
# net that drives a register's data input (d), the new registers' outputs
# (status, enable), the net on a released pin (net) or another role's output
# (new). A role named in "drives" takes over the data input of that register,
# or the pin named.
set registers {
  status u_core/u_regs/irq_status[4]
  enable u_core/u_regs/irq_enable[4]
}
set roles {
  write_n        nand2 {A out:eco_wm_read_toggle B q:u_core/u_spi/req_write}
  write_high     nor3  {A new:write_n B q:u_core/u_spi/req_addr[6] C q:u_core/u_spi/req_addr[5]}
  write_low      nor3  {A q:u_core/u_spi/req_addr[4] B q:u_core/u_spi/req_addr[3] C q:u_core/u_spi/req_addr[1]}
  write_select_n nand3 {A new:write_high B new:write_low C q:u_core/u_spi/req_addr[2]}
  enable_data    mux2  {A0 enable A1 q:u_core/u_spi/req_wdata[4] S q:u_core/u_spi/req_addr[0]}
  enable_next    mux2  {A0 new:enable_data A1 enable S new:write_select_n}
  clear_select   nor2  {A new:write_select_n B q:u_core/u_spi/req_addr[0]}
  clear_n        nand2 {A new:clear_select B q:u_core/u_spi/req_wdata[4]}
  keep_n         nand2 {A status B new:clear_n}
  zero_0         nor3  {A q:u_core/u_engine/free_count[0] B q:u_core/u_engine/free_count[1] C q:u_core/u_engine/free_count[2]}
  zero_1         nor3  {A q:u_core/u_engine/free_count[3] B q:u_core/u_engine/free_count[4] C q:u_core/u_engine/free_count[5]}
  zero_2         nor3  {A q:u_core/u_engine/free_count[6] B q:u_core/u_engine/free_count[7] C q:u_core/u_engine/free_count[8]}
  zero_3         nor3  {A q:u_core/u_engine/free_count[9] B q:u_core/u_engine/free_count[10] C q:u_core/u_engine/free_count[11]}
  not_running    nand2 {A q:u_core/u_engine/state[1] B q:u_core/u_engine/state[0]}
  zero_4         nor2  {A q:u_core/u_engine/free_count[12] B new:not_running}
  empty_low_n    nand3 {A new:zero_0 B new:zero_1 C new:zero_2}
  empty_high_n   nand2 {A new:zero_3 B new:zero_4}
  status_next    o21ai {A1 new:empty_low_n A2 new:empty_high_n B1 new:keep_n}
  irq_pool_n     nand2 {A status B enable}
  irq_next       nand3 {A dpin:u_core/u_regs/irq:A B dpin:u_core/u_regs/irq:B C new:irq_pool_n}
  read_n         nand2 {A out:eco_wm_read_toggle B out:eco_wm_read_zeros}
  read_low       nor3  {A new:read_n B q:u_core/u_spi/req_addr[4] C q:u_core/u_spi/req_addr[1]}
  read_id_low    nor2  {A q:u_core/u_spi/req_addr[2] B q:u_core/u_spi/req_addr[0]}
  read_id        and2  {A new:read_low B new:read_id_low}
  read_next_1    or2   {A d:u_core/u_regs/spi_rdata[1] B new:read_id}
  read_irq       mux2  {A0 status A1 enable S q:u_core/u_spi/req_addr[0]}
  read_irq_n     nand3 {A new:read_low B q:u_core/u_spi/req_addr[2] C new:read_irq}
  read_old_n     inv   {A d:u_core/u_regs/spi_rdata[4]}
  read_next_4    nand2 {A new:read_old_n B new:read_irq_n}
  irq_pin        and2  {A q:u_core/u_regs/irq B net:u_pad_rst_n/p2c}
}
# the buffer in front of an output pad
proc pad_buffer {pad pin} {
  set buffer [[driver [pin_net [find_instance $pad] $pin]] getInst]
  if {![string match sg13g2_buf_* [master_of $buffer]]} {
    utl::error FLW 985 "$pad/$pin is driven by [master_of $buffer], not a buffer"
  }
  return [$buffer getName]
}

set drives {
  status_next status
  enable_next enable
  irq_next    u_core/u_regs/irq
  read_next_1 u_core/u_regs/spi_rdata[1]
  read_next_4 u_core/u_regs/spi_rdata[4]
}
lappend drives irq_pin [pad_buffer u_pad_irq c2p]/A

# released cells that the change reads, checked for the function it assumes
proc expect_cell {name master inputs} {
  set inst [find_instance $name]
  if {![string match $master [master_of $inst]]} {
    utl::error FLW 975 "$name is [master_of $inst], not $master"
  }
  foreach {pin register} $inputs {
    set source [driver [pin_net $inst $pin]]
    while {$source != "NULL" && [string match sg13g2_buf_* [master_of [$source getInst]]]} {
      set source [driver [pin_net [$source getInst] A]]
    }
    if {$source == "NULL" || [string first "$register\$" [plain_name [$source getInst]]] != 0} {
      utl::error FLW 976 "$name/$pin is not driven by $register"
    }
  }
}
expect_cell eco_wm_read_toggle sg13g2_xor2_* {A u_core/u_regs/u_toggle_sync/q B u_core/u_regs/toggle_last}
expect_cell eco_wm_read_zeros sg13g2_nor4_* {A u_core/u_spi/req_write B u_core/u_spi/req_addr[6] \
  C u_core/u_spi/req_addr[5] D u_core/u_spi/req_addr[3]}
set irq_driver [[driver [pin_net [register_flop u_core/u_regs/irq] D]] getInst]
if {![string match sg13g2_nand2_* [master_of $irq_driver]]} {
  utl::error FLW 977 "the irq register's data input is driven by [master_of $irq_driver], not a NAND2"
}

# anchors
# Each role starts at the mean of the released pins that it joins; roles
# that join only other roles take the mean of those, in a few rounds.
proc source_place {item} {
  lassign [split $item :] kind name pin
  switch $kind {
    q {
      return [center [register_flop $name]]
    }
    out {
      return [center [find_instance $name]]
    }
    d - dpin {
      return [center [register_flop $name]]
    }
    net {
      return [center [find_instance [file dirname $name]]]
    }
  }
  return ""
}

set anchors [dict create]
foreach {role kind pins} $roles {
  set points {}
  foreach {pin item} $pins {
    set place [source_place $item]
    if {$place ne ""} {
      lappend points $place
    }
  }
  foreach {driving register} $drives {
    if {$driving eq $role && [string match */*/* $register]} {
      lappend points [center [register_flop $register]]
    } elseif {$driving eq $role && [string match */* $register]} {
      lappend points [center [find_instance [file dirname $register]]]
    }
  }
  dict set anchors $role $points
}
set places [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach {role kind pins} $roles {
    set points [dict get $anchors $role]
    foreach {pin item} $pins {
      if {[string match new:* $item] && [dict exists $places [string range $item 4 end]]} {
        lappend points [dict get $places [string range $item 4 end]]
      }
    }
    foreach {other other_kind other_pins} $roles {
      foreach {pin item} $other_pins {
        if {$item eq "new:$role" && [dict exists $places $other]} {
          lappend points [dict get $places $other]
        }
      }
    }
    if {$points eq {}} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set places $role [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# spares for the roles, then for the registers beside the roles they feed
set cells [dict create]
foreach {role kind pins} $roles {
  dict set cells $role [take_spare $kind [dict get $places $role]]
}
foreach {key register} $registers {
  set points {}
  foreach {role kind pins} $roles {
    foreach {pin item} $pins {
      if {$item eq $key} {
        lappend points [center [dict get $cells $role]]
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set cells $key [take_spare sdfrbpq [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]]
}
foreach {key register} $registers {
  set inst [dict get $cells $key]
  puts $report "register: $register [plain_name $inst] [master_of $inst]"
}
foreach {role kind pins} $roles {
  set inst [dict get $cells $role]
  puts $report "role: $role [plain_name $inst] [master_of $inst] [microns [distance [center $inst] [dict get $places $role]]] um from its anchor"
}

# nets of the change
set role_nets [dict create]
foreach {role kind pins} $roles {
  set net [odb::dbNet_create $block ${prefix}$role]
  dict set role_nets $role $net
  move_pin [output_iterm [dict get $cells $role]] $net
}
foreach {key register} $registers {
  set net [odb::dbNet_create $block ${prefix}[string map {u_core/u_regs/ "" [ _ ] ""} $register]]
  dict set role_nets $key $net
  move_pin [[dict get $cells $key] findITerm Q] $net
}

# loads that each released net gains, joined once fanout is settled
set wanted [dict create]
proc want {net iterm} {
  dict lappend ::wanted [$net getName] [list $net $iterm]
}

foreach {role kind pins} $roles {
  set inst [dict get $cells $role]
  foreach {pin item} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      utl::error FLW 978 "[master_of $inst] has no pin $pin"
    }
    lassign [split $item :] kind name pin_name
    switch $kind {
      new {
        move_pin $iterm [dict get $role_nets $name]
      }
      status - enable {
        move_pin $iterm [dict get $role_nets $kind]
      }
      q {
        want [pin_net [register_flop $name] Q] $iterm
      }
      out {
        want [[output_iterm [find_instance $name]] getNet] $iterm
      }
      dpin {
        set source [[driver [pin_net [register_flop $name] D]] getInst]
        want [pin_net $source $pin_name] $iterm
      }
      net {
        want [pin_net [find_instance [file dirname $name]] [file tail $name]] $iterm
      }
      d {
        # the register's data input moves to the role that drives it below
        move_pin $iterm [pin_net [register_flop $name] D]
      }
      default {
        utl::error FLW 979 "unknown source $item"
      }
    }
  }
}
foreach {role register} $drives {
  if {[dict exists $cells $register]} {
    set data [[dict get $cells $register] findITerm D]
  } elseif {![string match */*/* $register]} {
    set data [[find_instance [file dirname $register]] findITerm [file tail $register]]
  } else {
    set data [[register_flop $register] findITerm D]
  }
  move_pin $data [dict get $role_nets $role]
}

# fanout
# The library allows eight loads a pin. A net that would pass that gives its
# new loads to a buffered copy of itself with room, nearest first, or else a
# spare buffer takes over one released load, a scan input where there is one,
# and the new loads beside it.
proc copies {net} {
  set nets [list $net]
  set queue [list $net]
  while {$queue ne {}} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_of $inst]]} {
        set output [[output_iterm $inst] getNet]
        if {$output != "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc net_place {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

set fanout_buffers 0
dict for {name entries} $wanted {
  set net [lindex [lindex $entries 0] 0]
  set room [dict create]
  foreach copy [copies $net] {
    dict set room [$copy getName] [list $copy [expr {$max_loads - [load_count $copy]}]]
  }
  foreach entry $entries {
    set iterm [lindex $entry 1]
    set place [center [$iterm getInst]]
    set best ""
    dict for {copy_name copy_entry} $room {
      lassign $copy_entry copy spare
      if {$spare <= 0} {
        continue
      }
      set length [distance $place [net_place $copy]]
      if {$best eq "" || $length < $best_length} {
        set best $copy_name
        set best_length $length
      }
    }
    if {$best eq ""} {
      set buffer [take_spare buf $place]
      set moved "NULL"
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ($moved == "NULL" || [[$load getMTerm] getName] eq "SCD")} {
          set moved $load
        }
      }
      set output [odb::dbNet_create $block ${prefix}fanout_[incr fanout_buffers]]
      move_pin [output_iterm $buffer] $output
      move_pin [$buffer findITerm A] $net
      move_pin $moved $output
      puts $report "fanout: [plain_name $buffer] on [$net getName], taking [plain_name [$moved getInst]]/[[$moved getMTerm] getName]"
      dict set cells fanout_$fanout_buffers $buffer
      dict set room [$net getName] [list $net [expr {$max_loads - [load_count $net]}]]
      dict set room [$output getName] [list $output [expr {$max_loads - [load_count $output]}]]
      set best [$output getName]
    }
    lassign [dict get $room $best] copy spare
    move_pin $iterm $copy
    dict set room $best [list $copy [expr {$spare - 1}]]
  }
}

# clock, reset and scan enable
# The registers join the nearest net of the same tree as the released
# interrupt register, with the same polarity, that still drives fewer than
# eight loads. Clock pins join only leaf nets, so that the new registers see
# the insertion delay of their neighbours.
proc is_repeater {inst} {
  set master [master_of $inst]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc tree_nets {net} {
  set parity 0
  while {1} {
    set source [driver $net]
    if {$source == "NULL" || ![is_repeater [$source getInst]]} {
      break
    }
    set parity [expr {$parity ^ [string match sg13g2_inv_* [master_of [$source getInst]]]}]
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
        set output [[output_iterm $inst] getNet]
        if {$output != "NULL"} {
          lappend queue [list $output [expr {$net_parity ^ [string match sg13g2_inv_* [master_of $inst]]}]]
        }
      }
    }
  }
  return $nets
}

proc join_tree {inst pin reference leaves_only} {
  set place [center $inst]
  set best ""
  foreach net [tree_nets $reference] {
    set source [driver $net]
    if {[load_count $net] >= $::max_loads || ($source != "NULL" && [string match spare_* [plain_name [$source getInst]]])} {
      continue
    }
    set leaf 0
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $pin} {
        set leaf 1
      }
      lappend points [center [$iterm getInst]]
    }
    if {$leaves_only && !$leaf} {
      continue
    }
    foreach point $points {
      set length [distance $place $point]
      if {$best eq "" || $length < $best_length} {
        set best $net
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "no net of the $pin tree can take [plain_name $inst]"
  }
  move_pin [$inst findITerm $pin] $best
  puts $::report "join: $pin [plain_name $inst] [$best getName] [microns $best_length] um"
  return $best_length
}

set reference [register_flop u_core/u_regs/irq_status\[0\]]
foreach {key register} $registers {
  set inst [dict get $cells $key]
  join_tree $inst CLK [pin_net $reference CLK] 1
  join_tree $inst RESET_B [pin_net $reference RESET_B] 0
  join_tree $inst SCE [pin_net $reference SCE] 0
}

# scan chain
# A register joins the nearest link between two core_clk registers of one
# chain, if that link passes within 100 um, so that the chain changes in
# metal alone. Otherwise it stays out of the chains and the report says so.
set chains {}
set chain_file [open $::env(CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chains $line
  }
}
close $chain_file
set inserted [dict create]
foreach {key register} $registers {
  set inst [dict get $cells $key]
  set place [center $inst]
  set best_index -1
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain position name clock edge
    lassign [lindex $chains [expr {$index + 1}]] next_chain next_position next_name next_clock next_edge
    if {$chain != $next_chain || $clock ne "core_clk" || $next_clock ne "core_clk" || $edge ne "rise" \
      || $next_edge ne "rise" || [dict exists $inserted $index]} {
      continue
    }
    set head [center [find_instance $name]]
    set tail [center [find_instance $next_name]]
    set length [expr {[distance $place $head] + [distance $place $tail] - [distance $head $tail]}]
    if {$best_index < 0 || $length < $best_length} {
      set best_index $index
      set best_length $length
    }
  }
  if {$best_index < 0 || [ord::dbu_to_microns $best_length] > 100.0} {
    puts $report "scan: [plain_name $inst] unscanned, the nearest link adds [microns $best_length] um"
    continue
  }
  set head_name [lindex [lindex $chains $best_index] 2]
  set tail [find_instance [lindex [lindex $chains [expr {$best_index + 1}]] 2]]
  move_pin [$inst findITerm SCD] [pin_net [find_instance $head_name] Q]
  move_pin [$tail findITerm SCD] [pin_net $inst Q]
  dict set inserted $best_index $inst
  puts $report "scan: [plain_name $inst] between $head_name and [plain_name $tail], [microns $best_length] um more"
}
set chain_out [open $::env(CHAINS_OUT) w]
set counts [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] chain position name clock edge
  dict incr counts $chain 0
  puts $chain_out "$chain [dict get $counts $chain] $name $clock $edge"
  dict incr counts $chain
  if {[dict exists $inserted $index]} {
    puts $chain_out "$chain [dict get $counts $chain] [plain_name [dict get $inserted $index]] core_clk rise"
    dict incr counts $chain
  }
}
close $chain_out
dict for {chain count} $counts {
  puts $report "chain $chain: $count registers"
}

# every pin of the change must be joined, and no net may pass the fanout limit
foreach {key inst} $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || ([$iterm isInputSignal] && [is_tie_net $net])} {
      utl::error FLW 981 "[plain_name $inst]/[[$iterm getMTerm] getName] is not joined"
    }
  }
}
dict for {name net} $touched {
  if {[load_count $net] > $max_loads} {
    utl::error FLW 982 "[$net getName] drives [load_count $net] loads"
  }
}

# routing
# Only the change's nets are routed: the global route is incremental, and
# every net that lost a pin loses its wires first.
dict for {name net} $stripped {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets to route: [dict size $touched], [dict size $stripped] of them stripped of their wires"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter 64 -verbose 1
check_antennas

# the base layers must be as they were
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $start_cells $name]} {
    incr changed
    puts $report "added: [plain_name $inst]"
  } elseif {[list [master_of $inst] [$box xMin] [$box yMin] [$inst getOrient]] ne [dict get $start_cells $name]} {
    incr changed
    puts $report "changed: [plain_name $inst]"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  incr changed
}
if {$changed > 0} {
  utl::error FLW 983 "the base layers changed: $changed cells"
}

# every net that the stage routed must have wires now
set open {}
dict for {name net} $touched {
  if {[$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {$open ne {}} {
  utl::error FLW 984 "[llength $open] nets have no wires: [lrange $open 0 9]"
}
puts $report "cells used: [dict size $used] of [llength $spares] free spare cells"
puts $report "nets changed: [dict size $touched]"
dict for {name net} $touched {
  puts $report "net: [$net getName]"
}
foreach {key inst} $cells {
  lassign [center $inst] x y
  puts $report "used: [plain_name $inst] [master_of $inst] [microns $x] [microns $y] $key"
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
