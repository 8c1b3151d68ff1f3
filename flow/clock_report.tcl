foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
if {$::env(PARASITICS) == "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
} else {
  estimate_parasitics -$::env(PARASITICS)
}
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(MODE_SDC)]]

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Walks from a sink's net up to the clock pad and returns the buffers,
# inverters, clock gates and other cells (the test clock muxes) on the way,
# and the pad's outer pin. Nets are cached, since the branches share them.
proc trace_net {net clock} {
  global net_trace
  set key "[$net getName] $clock"
  if {[info exists net_trace($key)]} {
    return $net_trace($key)
  }
  set trace {{} {} {} {} {}}
  set driver [$net getFirstOutput]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    set input_pin {}
    foreach input [$inst getITerms] {
      if {$input == $driver || [$input getSigType] in {POWER GROUND} || [$input getNet] == "NULL"} {
        continue
      }
      set pin [get_pins $name/[[$input getMTerm] getName]]
      if {[lsearch -exact [clock_names $pin] $clock] >= 0} {
        set input_pin $pin
        set input_net [$input getNet]
        break
      }
    }
    if {[string match PAD* [[$inst getMaster] getType]]} {
      lset trace 4 $input_pin
    } else {
      if {$input_pin != {}} {
        set trace [trace_net $input_net $clock]
      }
      set cell [get_cells $name]
      set kind 3
      if {[get_property $cell is_buffer]} {
        set kind 0
      } elseif {[get_property $cell is_inverter]} {
        set kind 1
      } elseif {[get_property $cell is_clock_gate]} {
        set kind 2
      }
      lset trace $kind [concat [lindex $trace $kind] [list $name]]
    }
  }
  set net_trace($key) $trace
  return $trace
}

# sinks by clock
set latch_pins [all_registers -level_sensitive -clock_pins]
set sink_pins [all_registers -clock_pins]
foreach cell [get_cells -hier -filter "is_clock_gate==1 || is_memory==1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend sink_pins $pin
    }
  }
}
array set sinks {}
foreach pin [lsort -unique $sink_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory]} {
    set kind [get_property $pin name]
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[lsearch -exact $latch_pins $pin] >= 0} {
    set kind latch
  } else {
    set kind flop
  }
  foreach clock [clock_names $pin] {
    lappend sinks($clock,$kind) $pin
  }
}

# tree, levels and latency of each sink
# Latency counts from the outer pin of the clock pad, because the board's net
# up to there is not part of the tree, and the rising edge at the sink is
# taken from the pad's edge of the same sense. Registers on an inverted clock
# form a group of their own.
array set tree {}
foreach key [array names sinks] {
  lassign [split $key ,] clock kind
  set gated($key) 0
  foreach pin $sinks($key) {
    lassign [trace_net [[sta::sta_to_db_pin $pin] getNet] $clock] buffers inverters gates - root
    if {$root == {}} {
      utl::error FLW 970 "[get_full_name $pin] does not lead back to a pad of $clock"
    }
    foreach cell [concat $buffers $inverters] {
      set tree($clock,$cell) 1
    }
    set edge [expr {[llength $inverters] % 2 ? "fall" : "rise"}]
    set arrival [expr {[get_property $pin arrival_max_rise] - [get_property $root arrival_max_$edge]}]
    set group $kind
    if {$kind in {flop latch}} {
      set group [expr {$edge == "rise" ? "register" : "inverted"}]
    }
    lappend latency($clock,$group) $arrival
    lappend levels($clock,$group) [expr {[llength $buffers] + [llength $inverters]}]
    if {[llength $gates] > 0} {
      incr gated($key)
    }
  }
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# A forwarded clock has no sinks of its own: its tree is that of its master up
# to the output pad.
proc forwarded_clock {name ports} {
  global register_mean
  foreach port $ports {
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set pads {}
    foreach pad_pin [$port_net getITerms] {
      lappend pads [$pad_pin getInst]
    }
    foreach pad [lsort -unique $pads] {
      foreach input [$pad getITerms] {
        if {![$input isInputSignal] || [$input getNet] in [list NULL $port_net]} {
          continue
        }
        set pin [get_pins -quiet [$pad getName]/[[$input getMTerm] getName]]
        if {$pin == {} || [clock_names $pin] == {}} {
          continue
        }
        set master [lindex [clock_names $pin] 0]
        lassign [trace_net [$input getNet] $master] buffers inverters gates - root
        if {$root == {}} {
          utl::error FLW 970 "[get_full_name $pin] does not lead back to a pad of $master"
        }
        set edge [expr {[llength $inverters] % 2 ? "fall" : "rise"}]
        set arrival [expr {[get_property $pin arrival_max_rise] - [get_property $root arrival_max_$edge]}]
        puts [format "clock %s: forwarded from %s at %s, %d levels, %.3f ns at the output pad, %+.3f from the registers' mean" \
          $name $master [get_full_name $port] [expr {[llength $buffers] + [llength $inverters]}] $arrival \
          [expr {$arrival - $register_mean($master)}]]
      }
    }
  }
}

# report by clock
# Registers are the flops and latches. The other groups are shown apart, with
# their mean latency against that of the registers.
puts "clock trees in $mode mode, [file tail $::env(DB_IN)], $::env(PARASITICS) parasitics, late arrivals from the clock pad in ns"
set clocks [lsort [all_clocks]]
foreach clock $clocks {
  if {[get_property $clock is_generated]} {
    set clocks [concat [lsearch -all -inline -exact -not $clocks $clock] [list $clock]]
  }
}
foreach clock $clocks {
  set name [get_name $clock]
  foreach kind {flop latch gate A_CLK A_BIST_CLK register inverted} {
    if {![info exists sinks($name,$kind)]} {
      set sinks($name,$kind) {}
      set gated($name,$kind) 0
    }
    if {![info exists latency($name,$kind)]} {
      set latency($name,$kind) {}
      set levels($name,$kind) {}
    }
    set count($kind) [llength $sinks($name,$kind)]
  }
  set count(buffer) 0
  set count(inverter) 0
  foreach key [array names tree $name,*] {
    if {[get_property [get_cells [lindex [split $key ,] 1]] is_buffer]} {
      incr count(buffer)
    } else {
      incr count(inverter)
    }
  }
  if {$latency($name,register) == {}} {
    if {![get_property $clock is_generated]} {
      utl::error FLW 971 "clock $name reaches no registers"
    }
    forwarded_clock $name [get_property $clock sources]
    continue
  }
  puts [format "clock %s: %d flops (%d behind clock gates), %d latches, %d clock gates, %d A_CLK, %d A_BIST_CLK, %d buffers, %d inverters" \
    $name $count(flop) $gated($name,flop) $count(latch) $count(gate) $count(A_CLK) $count(A_BIST_CLK) $count(buffer) $count(inverter)]
  puts [format "  %-16s %6s %7s %7s %7s %7s %7s %9s" sinks count levels min mean max skew "to mean"]
  lassign [spread $latency($name,register)] - register_mean($name) -
  foreach kind {register inverted gate A_CLK A_BIST_CLK} label {registers "inverted clock" "clock gates" "SRAM A_CLK" "SRAM A_BIST_CLK"} {
    if {$latency($name,$kind) == {}} {
      continue
    }
    lassign [spread $latency($name,$kind)] low mean high
    lassign [spread $levels($name,$kind)] fewest - most
    set line [format "  %-16s %6d %3d-%-3d %7.3f %7.3f %7.3f %7.3f" $label [llength $latency($name,$kind)] $fewest $most $low \
      $mean $high [expr {$high - $low}]]
    if {$kind != "register"} {
      append line [format " %+9.3f" [expr {$mean - $register_mean($name)}]]
    }
    puts $line
  }
}
puts ""
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# clock power
# No switching activity is read, so the inputs toggle at the tool's default of
# 0.1 a clock period, the logic passes that on, and clock nets toggle at their
# own period. The pads' group is large because of the board loads, so the
# clock's share is also given without it.
report_activity_annotation
report_power
set channel [file tempfile power_file]
close $channel
report_power -format json > $power_file
set channel [open $power_file]
set power [read $channel]
close $channel
file delete $power_file
foreach group {Clock Pad Total} {
  if {![regexp [format {"%s": \{[^\}]*"total": ([-+0-9.e]+)} $group] $power - total($group)]} {
    utl::error FLW 972 "report_power gives no total for the group $group"
  }
}
puts [format "clock power %.2f mW of %.2f mW (%.1f%%), %.1f%% without the pads" [expr {$total(Clock) * 1e3}] \
  [expr {$total(Total) * 1e3}] [expr {100 * $total(Clock) / $total(Total)}] \
  [expr {100 * $total(Clock) / ($total(Total) - $total(Pad))}]]
