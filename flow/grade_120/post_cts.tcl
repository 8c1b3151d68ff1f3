# SRAM clock taps
# An SRAM's read data has the period less its 7.1 to 7.4 ns access time to
# reach its register, while its inputs have 2 ns and more to spare. The clock
# pins of each SRAM are therefore moved from their leaf to the tree net a few
# levels above it, so that the SRAM is clocked earlier than the registers that
# read it. Leaf buffers left without a load are removed.
set sram_tap_levels 3
set block [ord::get_db_block]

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

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set leaf_net [[$inst findITerm A_CLK] getNet]
  if {[[$inst findITerm A_BIST_CLK] getNet] != $leaf_net} {
    utl::error FLW 970 "[$inst getName] has its two clock pins on different nets"
  }
  set net $leaf_net
  set levels 0
  while {$levels < $sram_tap_levels} {
    set buffer [clock_buffer_driver $net]
    if {$buffer == ""} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    incr levels
  }
  if {$levels == 0} {
    utl::error FLW 971 "[$inst getName] is not clocked from a tree buffer"
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }

  # empty leaves
  set empty $leaf_net
  while {[llength [$empty getITerms]] == 1} {
    set buffer [clock_buffer_driver $empty]
    if {$buffer == ""} {
      break
    }
    set parent [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $empty
    set empty $parent
  }
  utl::info FLW 972 "[$inst getName] clock pins on [$net getName], $levels levels above their leaf"
}

source [file join [file dirname [info script]] .. post_cts.tcl]
