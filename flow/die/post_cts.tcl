# SRAM clock taps
# An SRAM's read data has the period less its 7.1 to 7.4 ns access time to
# reach its register. The tree is built without the SRAMs, and each SRAM's
# clock pins then get a buffer of their own, fed from
# the tree net at least four levels above the leaf of the register that reads
# the SRAM. That register sits behind a clock gate, and a tap below a gate
# would stop the SRAM whenever the gate is shut, so the tap net must also lie
# above every gate on the register's path. A net that would exceed the fanout
# limit of 8 is passed over for the next one up. The tap buffer stands beside
# the driver of the tapped net and drives the wire to the SRAM itself, because
# that wire on the tapped net delayed every register below it.
set sram_tap_levels 4
set sram_tap_buffer sg13g2_buf_8
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $sram_tap_buffer]

# the net one level up, through a clock buffer or a clock gate
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || $driver == ""} {
    return [list "" 0]
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $cell]} {
    return [list [[$inst findITerm A] getNet] 0]
  }
  if {[string match sg13g2_slgcp_* $cell]} {
    return [list [[$inst findITerm CLK] getNet] 1]
  }
  return [list "" 0]
}

# the first flop that a read data pin reaches, through at most three gates
proc reading_flop {iterm} {
  set pending [list [$iterm getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $pending {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] getType] != "CORE"} {
          continue
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return ""
}

set index 0
dict for {sram_name core_net} $::sram_clock_nets {
  set sram [$block findInst $sram_name]
  set register [reading_flop [$sram findITerm {A_DOUT[0]}]]
  if {$register == ""} {
    utl::error FLW 971 "no register reads $sram_name"
  }

  # path from the leaf to the root
  set path [list [[$register findITerm CLK] getNet]]
  set above_gates 0
  while {1} {
    lassign [tree_parent [lindex $path end]] parent gate
    if {$parent == ""} {
      break
    }
    lappend path $parent
    if {$gate} {
      set above_gates [expr {[llength $path] - 1}]
    }
  }
  set net ""
  for {set levels [expr {max($sram_tap_levels, $above_gates)}]} {$levels < [llength $path]} {incr levels} {
    if {[llength [[lindex $path $levels] getITerms]] <= 8} {
      set net [lindex $path $levels]
      break
    }
  }
  if {$net == ""} {
    utl::error FLW 973 "no tree net with room for a tap above [$register getName] and its clock gates"
  }

  set tap [odb::dbInst_create $block $master sram_clock_tap_$index]
  set output [odb::dbNet_create $block sram_clock_tap_${index}_net]
  $output setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $output
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $output
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  utl::info FLW 972 "$sram_name clocked by sram_clock_tap_$index from [$net getName], $levels levels above the leaf of [$register getName], gates up to level $above_gates"
  incr index
}
detailed_placement

source [file join [file dirname [info script]] .. post_cts.tcl]

# power recovery
# Once the tree is built and repaired, cells off the critical paths give their spare
# slack back for smaller sizes. Hold was repaired first and only gains from slower
# cells, and the test modes' hold is repaired after global routing.
repair_timing -recover_power 100
detailed_placement
report_worst_slack -max
report_worst_slack -min
