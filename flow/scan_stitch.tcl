set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set column_width [ord::microns_to_dbu 40.0]
set domain_order {spi_sclk arr_clk core_clk}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follows a clock pin back to its root and counts the inversions on the way.
proc clock_root {iterm} {
  set roots {
    u_pad_core_clk core_clk
    u_core/u_arr_clk_mux/u_cell arr_clk
    u_core/u_spi_clk_mux/u_cell spi_sclk
  }
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net == "NULL"} {
      utl::error FLW 940 "clock pin of [plain_name [$iterm getInst]] is on no net"
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      utl::error FLW 941 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[dict exists $roots $name]} {
      return [list [dict get $roots $name] [expr {$inverted ? "fall" : "rise"}]]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master == "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      utl::error FLW 942 "clock of [plain_name [$iterm getInst]] passes $name ($master), which the stitch does not know"
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# nets that the chip reset reaches through logic
set reset_pad [$block findInst u_pad_rst_n]
if {$reset_pad == "NULL"} {
  utl::error FLW 953 "no reset pad u_pad_rst_n"
}
set reset_nets [dict create]
set pending [list [[$reset_pad findITerm p2c] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net == "NULL" || [dict exists $reset_nets [$net getId]]} {
    continue
  }
  dict set reset_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master getType] != "CORE"
        || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}

proc reset_cleared {inst reset_nets} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [dict exists $reset_nets [[$iterm getNet] getId]]} {
      return 1
    }
  }
  return 0
}

# Returns 1 when the D input of a flop is computed only from flops that the reset
# clears, ports and constants. A cleared flop that loads an unwritten FIFO entry
# or SRAM word still turns unknown once traffic runs.
proc known_cone {inst reset_nets} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net == "NULL"} {
      return 0
    }
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        return 0
      }
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master getType] == "BLOCK"} {
      return 0
    }
    if {[$master getType] != "CORE"} {
      continue
    }
    if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
      if {![reset_cleared $source $reset_nets]} {
        return 0
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 1
}

# scan flops by clock root and edge
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root edge
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set first_stage [regexp {/stage1(\[[0-9]+\])?\$} [plain_name $inst]]
  lappend flops [list $inst $root $edge $x $y $first_stage [reset_cleared $inst $reset_nets]]
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  utl::error FLW 943 "only $flop_total scan flops found"
}

# location order
# Each domain is walked up and down columns, with its falling-edge flops first,
# so that a chain changes clock tree as seldom as possible.
set core_x0 [[$block getCoreArea] xMin]
set order {}
foreach root $domain_order {
  foreach edge {fall rise} {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst flop_root flop_edge x y
      if {$flop_root != $root || $flop_edge != $edge} {
        continue
      }
      set column [expr {($x - $core_x0) / $column_width}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $height $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
}
if {[llength $order] != $flop_total} {
  utl::error FLW 944 "[expr {$flop_total - [llength $order]}] scan flops have a clock root outside $domain_order"
}

# chains of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_total / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# chain tails
# scan_out follows the last flop of its chain in mission mode too, so that flop must be
# one that the reset clears, or the pad stays unknown after reset. Nor may it be a
# synchronizer's first stage. With SCAN_TAIL_KNOWN_CONE = 1 its input must also come only
# from such flops, or the pad turns unknown once traffic runs. Where the tail breaks a
# rule, the nearest earlier flop of the same clock and edge that keeps them all moves to
# the end of the chain.
set tail_cone [expr {[info exists ::env(SCAN_TAIL_KNOWN_CONE)] && $::env(SCAN_TAIL_KNOWN_CONE) == 1}]
set moved_chains {}
set tails_moved 0
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set tail [lindex $members $last]
  if {[lindex $tail 5] || ![lindex $tail 6] || ($tail_cone && ![known_cone [lindex $tail 0] $reset_nets])} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {![lindex $candidate 5] && [lindex $candidate 6]
          && [lindex $candidate 1] == [lindex $tail 1] && [lindex $candidate 2] == [lindex $tail 2]
          && (!$tail_cone || [known_cone [lindex $candidate 0] $reset_nets])} {
        break
      }
    }
    if {$index < 0} {
      # Where no flop of the tail's clock keeps the rules, one of another clock with the
      # same edge ends the chain, behind a lockup latch.
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {![lindex $candidate 5] && [lindex $candidate 6] && [lindex $candidate 2] == [lindex $tail 2]
            && (!$tail_cone || [known_cone [lindex $candidate 0] $reset_nets])} {
          break
        }
      }
    }
    if {$index < 0} {
      utl::error FLW 945 "no flop with a reset to end a chain in place of [plain_name [lindex $tail 0]]"
    }
    set members [lreplace $members $index $index]
    lappend members $candidate
    incr tails_moved
  }
  lappend moved_chains $members
}
set chains $moved_chains

# falling-edge flops only at the head of a chain
foreach members $chains {
  set rising_seen 0
  foreach flop $members {
    if {[lindex $flop 2] == "rise"} {
      set rising_seen 1
    } elseif {$rising_seen} {
      utl::error FLW 946 "falling-edge flop [plain_name [lindex $flop 0]] would follow a rising-edge flop"
    }
  }
}

# stitch
# With SCAN_OUT_GATE = 1 each scan_out pad takes its chain's tail through an AND
# with test_mode, since a gate in the RTL would be gone before the stitch.
set scan_out_gate [expr {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) == 1}]
set and_master [$db findMaster sg13g2_and2_1]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set core [$block getCoreArea]
set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  if {$scan_in == "NULL"} {
    set scan_in [odb::dbNet_create $block scan_in_$chain]
    [[$block findInst u_pad_scan_in_$chain] findITerm p2c] connect $scan_in
  }
  set previous_net $scan_in
  set previous ""
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst root edge
    if {$previous != "" && [lindex $previous 1] != $root} {
      # lockup latch, open while the launching clock is low
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_${chain}_${position}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net $latch Q]
      lassign [$source getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    reconnect [$inst findITerm SCD] $previous_net
    set previous_net [output_net $inst Q]
    set previous $flop
    puts $chain_file [format "%d %d %s %s %s" $chain $position [plain_name $inst] $root $edge]
    incr position
  }

  # the scan output replaces the tie of the pad
  set pad_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$pad_pin getNet]
  if {$old_net != "NULL"} {
    $pad_pin disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  if {$scan_out_gate} {
    # scan_out stays low outside test mode
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated_net
    lassign [$pad_pin getAvgXY] found x y
    $gate setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
    $gate setPlacementStatus PLACED
    set previous_net $gated_net
  }
  $pad_pin connect $previous_net
  utl::info FLW 947 "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength [lindex $chains $chain]] flops"
}
close $chain_file

# trace every chain again from its input pad
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set count 0
  set end [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  if {$scan_out_gate} {
    set gate [$block findInst scan_out_gate_$chain]
    if {[[$gate findITerm X] getNet] != [$end getNet] || [[$gate findITerm B] getNet] != $test_mode} {
      utl::error FLW 955 "scan_out\[$chain\] is not gated by test_mode"
    }
    set end [$gate findITerm A]
  }
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin == "SCD" && [string match sg13g2_sdf* $master]) || ($pin == "D" && $master == "sg13g2_dllrq_1")} {
        if {$next != ""} {
          utl::error FLW 948 "chain $chain forks at net [$net getName]"
        }
        set next [$iterm getInst]
      }
    }
    if {$next == ""} {
      break
    }
    if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
      incr count
    }
    set net [[$next findITerm Q] getNet]
  }
  if {[$end getNet] != $net || $count != [llength [lindex $chains $chain]]} {
    utl::error FLW 949 "chain $chain traces to $count flops and does not end at scan_out\[$chain\]"
  }
}
utl::info FLW 950 "$flop_total scan flops in $chain_count chains, $lockups lockup latches, $tails_moved tails moved"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  utl::info FLW 954 "chain $chain ends on [plain_name [lindex $chains $chain end 0]]"
}

# scan_en tree
# Each level groups up to 8 loads that lie next to each other in column order
# and drives them from one buffer at their centre, up to the pad.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set buffer_master [$db findMaster sg13g2_buf_4]

# The buffers and inverter pairs that placement put on the enable go first, so
# that the tree is built over the enable pins themselves.
set pending [list $scan_enable 0]
set leaves {}
set old_buffers {}
while {[llength $pending] > 0} {
  lassign $pending net inverted
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend old_buffers [list $inst X]
      lappend pending [[$inst findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend old_buffers [list $inst Y]
      lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
    } elseif {$inverted} {
      utl::error FLW 952 "[plain_name $inst] takes scan_en inverted"
    } else {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  reconnect $iterm $scan_enable
}
foreach item $old_buffers {
  lassign $item inst pin
  set net [[$inst findITerm $pin] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
}
set level 0
set buffers 0
while {[llength $loads] > 8} {
  set columns [expr {max(1, int(sqrt([llength $loads] / 8.0)))}]
  set width [expr {([$core dx] + $columns - 1) / $columns}]
  set keyed {}
  foreach load $loads {
    lassign $load iterm x y
    set column [expr {($x - [$core xMin]) / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $load]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start 8} {
    set group [lrange $ordered $start [expr {$start + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      reconnect [lindex $load 0] $net
    }
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
utl::info FLW 951 "scan_en tree of $buffers buffers in $level levels over [llength $leaves] pins, [llength $old_buffers] placement buffers removed"

# supplies of the new cells
global_connect
