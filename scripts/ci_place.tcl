foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
if {$::env(CHECK_STAGE) == "place"} {
  read_sdc $::env(CHECK_SDC)
}
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) != ""} {
  source $::env(CHECK_PATCH)
}

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# supply nets of the grid
# Standard cells are legal only after detailed placement, so the grid stage
# checks rings, straps, macros and pads with the cells taken out.
if {$::env(CHECK_STAGE) == "grid"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE" && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus UNPLACED
    }
  }
  foreach net {VDD VSS IOVDD IOVSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "supply net $net is not connected throughout: $message"
    }
  }
}

if {$::env(CHECK_STAGE) == "place"} {
  # unconstrained endpoints
  # check_setup also lists endpoints that only a set_max_delay from an
  # unclocked port bounds, and output ports that carry a generated clock,
  # so each one it lists is looked up again.
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set unconstrained 0
  foreach line [split $report \n] {
    if {![string match "  *" $line]} {
      continue
    }
    set name [string map {\[ \\[ \] \\]} [string trim $line]]
    set object [get_pins -quiet $name]
    if {$object == ""} {
      set object [get_ports -quiet $name]
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $object -path_delay max] {
      if {![$path_end is_unconstrained]} {
        set bounded 1
      }
    }
    if {$bounded} {
      puts "  bounded by a path delay only: [string trim $line]"
    } elseif {[string trim $line] in $clock_sources} {
      puts "  clock output: [string trim $line]"
    } else {
      puts "  unconstrained: [string trim $line]"
      incr unconstrained
    }
  }
  if {$unconstrained > 0} {
    fail "$unconstrained unconstrained endpoints"
  }

  # constraints that match nothing, as the flow's logs report them
  set unmatched {STA-0363 STA-0364 STA-0365 STA-0366 STA-0367 STA-0368 STA-0471 STA-0472}
  set sdc_reads 0
  foreach log $::env(CHECK_LOGS) {
    set stream [open $log]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
      if {[string match "read_sdc *" $line]} {
        incr sdc_reads
      }
      foreach code $unmatched {
        if {[string first "\[WARNING $code\]" $line] >= 0} {
          fail "[file tail $log]: $line"
        }
      }
    }
  }

  if {$sdc_reads == 0} {
    fail "no log shows the constraints being read"
  }

  # macros
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 7} {
    fail "[llength $macros] macros, not 7"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name reaches outside the core"
    }
    foreach other $macros {
      if {[string compare $name [$other getName]] < 0} {
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
            [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
          fail "macros $name and [$other getName] overlap"
        }
      }
    }
  }

  # supply pins
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        if {$open_pins < 10} {
          puts "  open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    fail "$open_pins supply pins on no net"
  }
}

if {$failures > 0} {
  puts "ci_place $::env(CHECK_STAGE): $failures failures"
  exit 1
}
puts "ci_place $::env(CHECK_STAGE): pass"
