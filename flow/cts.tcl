# The kit cells inside the clock wrappers keep their names and sizes, because
# the clock constraints and the sign-off limits name them. The reset bypass
# muxes stay single kit cells, so that repair cannot rebuild the select that
# case analysis cuts.
set block [ord::get_db_block]
set wrapper_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core/(u_arr_clk_mux|u_spi_clk_mux|u_dep_clk_inv|.*u_gate\w*|u_reset_ctrl/.*bypass)/u_cell$} $name]} {
    lappend wrapper_cells $inst
    $inst setDoNotTouch 1
  }
}
utl::info FLW 960 "[llength $wrapper_cells] clock and reset wrapper cells kept"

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

# clock gates and test clock muxes
# Placement leaves each clock gate beside its enable logic, at one edge of
# registers that spread over a whole FIFO, and the test clock muxes near the
# pads. Each goes to the centre of the registers that it clocks, so that its
# own tree spreads evenly from it and the gated branches stay shallow.
proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
      lassign [sink_centre [[$inst findITerm GCLK] getNet]] gate_x gate_y gate_count
      set x [expr {$x + $gate_x * $gate_count}]
      set y [expr {$y + $gate_y * $gate_count}]
      incr count $gate_count
    } else {
      lassign [$inst getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

foreach inst $wrapper_cells {
  if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
    set output GCLK
  } elseif {[string match *_clk_mux* [$inst getName]]} {
    set output X
  } else {
    continue
  }
  lassign [sink_centre [[$inst findITerm $output] getNet]] x y count
  $inst setLocation $x $y
  utl::info FLW 962 "[$inst getName] placed at the centre of its $count sinks"
}
detailed_placement
