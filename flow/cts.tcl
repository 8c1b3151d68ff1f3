# The kit cells inside the clock wrappers keep their names and sizes, because
# the clock constraints and the sign-off limits name them.
set block [ord::get_db_block]
set wrapper_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core/(u_arr_clk_mux|u_spi_clk_mux|u_dep_clk_inv|.*u_gate)/u_cell$} $name]} {
    lappend wrapper_cells $inst
    $inst setDoNotTouch 1
  }
}
utl::info FLW 960 "[llength $wrapper_cells] clock wrapper cells kept as placed"

# Every macro clock pin must hang on core_clk, or the SRAM read path is timed
# against another tree.
set core_clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    if {[[$inst findITerm $pin] getNet] != $core_clock} {
      utl::error FLW 961 "[$inst getName]/$pin is not on the core_clk net"
    }
  }
}
