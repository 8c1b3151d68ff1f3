# SRAM clock taps
# An SRAM's read data has the period less its 7.1 to 7.4 ns access time to
# reach its register, while its inputs have 2 ns and more to spare. The tree is
# built without the SRAMs, and each SRAM's clock pins then get a buffer of their
# own, placed at the pins and fed from the tree net a few levels above the leaf
# of the register that reads the SRAM. The SRAM is so clocked earlier than that
# register. A tapped net that would exceed the fanout limit of 8 is passed over
# for the next one up.
set sram_tap_levels 4
set sram_tap_buffer sg13g2_buf_8
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $sram_tap_buffer]

proc clock_buffer_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || $driver == ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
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
  set net [[$register findITerm CLK] getNet]
  set levels 0
  while {1} {
    set buffer [clock_buffer_driver $net]
    if {$buffer == ""} {
      utl::error FLW 973 "no tree net with room for a tap above [$register getName]"
    }
    set net [[$buffer findITerm A] getNet]
    incr levels
    if {$levels >= $sram_tap_levels && [llength [$net getITerms]] <= 8} {
      break
    }
  }
  set tap [odb::dbInst_create $block $master sram_clock_tap_$index]
  set output [odb::dbNet_create $block sram_clock_tap_${index}_net]
  $output setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $output
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $output
  }
  lassign [[$sram findITerm A_CLK] getAvgXY] found x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  utl::info FLW 972 "$sram_name clocked by sram_clock_tap_$index from [$net getName], $levels levels above the leaf of [$register getName]"
  incr index
}
detailed_placement

source [file join [file dirname [info script]] .. post_cts.tcl]
