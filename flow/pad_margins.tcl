foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DB_IN)] && $::env(DB_IN) != ""} {
  read_db $::env(DB_IN)
  set design $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST_IN)
  link_design nelson_qm
  set design $::env(NETLIST_IN)
}

# The constraints go in ahead of the parasitics, so that the board loads and drivers are in place when the
# nets are reduced.
source $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SPEF_IN)
report_parasitic_annotation

# port groups
# Output groups are timed to their ports and input groups from them.
set groups {
  departure {dep_data[*] dep_frame} to
  arrival {arr_data[*] arr_frame} from
  spi_miso spi_miso to
  arr_hold arr_hold to
}

# the output delay line of a port's worst path, negative for setup
proc output_delay {port side} {
  with_output_to_variable text [list report_checks -to $port -path_delay $side -format full -digits 4]
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text - delay]} {
    return {}
  }
  return $delay
}

# worst slack of each group
# Every port of a group must have a path of its own, so that an unconstrained port cannot pass as a margin.
set missing {}
foreach {group patterns direction} $groups {
  set ports [get_ports $patterns]
  if {$ports == {}} {
    lappend missing "$group: no port matches $patterns"
  }
  foreach side {max min} {
    set worst {}
    set covered {}
    foreach path_end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 10000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set name [get_full_name [get_property $path_end [expr {$direction == "to" ? "endpoint" : "startpoint"}]]]
      set slack [get_property $path_end slack]
      lappend covered $name
      if {$worst == {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    foreach port $ports {
      if {[lsearch -exact $covered [get_full_name $port]] < 0} {
        lappend missing "$group: [get_full_name $port] has no [expr {$side == "max" ? "setup" : "hold"}] path"
      }
    }
    set result($group,$side) $worst
  }
}

# table
# The departure bus is also given as the time for which the data is valid at the pads before and after the
# rising edge of dep_clk. That is the slack plus the output delay's requirement, so the clock uncertainty
# stays in hand.
puts ""
puts "pad margins in [file rootname [file tail $::env(MODE_SDC)]], [file tail $::env(SPEF_IN)], [file tail $design], in ns"
set format "%-10s %8s  %-14s %8s  %-14s %7s %7s"
puts [format $format group setup "at" hold "at" "valid" "valid"]
puts [format $format "" "" "" "" "" before after]
foreach {group patterns direction} $groups {
  set fields [list $group]
  set valid {}
  foreach side {max min} {
    if {$result($group,$side) == {}} {
      lappend fields none -
      continue
    }
    lassign $result($group,$side) slack name
    lappend fields [format %+.3f $slack] $name
    if {$group == "departure"} {
      set delay [output_delay [get_ports $name] $side]
      if {$delay == {}} {
        lappend missing "$group: the worst path of $name shows no output delay"
        continue
      }
      lappend valid [format %.3f [expr {$side == "max" ? $slack - $delay : $slack + $delay}]]
    }
  }
  puts [string trimright [format $format {*}$fields {*}[lrange [concat $valid {{} {}}] 0 1]]]
}
puts ""

# worst paths
foreach {group patterns direction} $groups {
  foreach side {max min} {
    if {$result($group,$side) != {}} {
      puts "$group, worst [expr {$side == "max" ? "setup" : "hold"}] path"
      report_checks -$direction [get_ports [lindex $result($group,$side) 1]] -path_delay $side \
        -format full_clock_expanded -digits 4
    }
  }
}

if {$missing != {}} {
  foreach fault $missing {
    puts stderr "pad margins: $fault"
  }
  exit 1
}
