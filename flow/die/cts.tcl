source [file join [file dirname [info script]] .. cts.tcl]

# SRAM clocks
# The SRAM clock pins stay off the tree that the builder balances, and are
# tapped from it once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict set ::sram_clock_nets [$inst getName] [$iterm getNet]
    $iterm disconnect
  }
}
utl::info FLW 977 "[dict size $::sram_clock_nets] SRAMs held off the clock tree"
