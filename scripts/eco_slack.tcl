foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_IN)
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set delay $::env(PATH_DELAY)
set out [open $::env(PATHS_OUT) w]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# a path as its pins from the startpoint on, without the launching clock tree
proc path_line {name via end} {
  set start [get_full_name [[[$end path] start_path] pin]]
  set pins {}
  foreach pin [lreverse [[$end path] pins]] {
    lappend pins [get_full_name $pin]
  }
  set first [lsearch -exact $pins $start]
  if {$first < 0} {
    return "error the path to [get_full_name [[$end path] pin]] does not pass its startpoint $start"
  }
  format "path %s %s %s %s %s %.4f %s" $name $via [string map {" " _} [$end check_role]] $start \
    [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e9}] [join [lrange $pins $first end] " "]
}

proc timing_net {db_net} {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1} {
    puts $::out "error the timer finds [llength $net] nets named [$db_net getName]"
    return ""
  }
  return $net
}

proc worst_paths {args} {
  sta::find_timing_paths -path_delay $::delay -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    return ""
  }
  return $pin
}

# register clock pins behind a net of a clock tree
# The walk passes every cell whose input is on the clock network, so buffers,
# inverters, gates and muxes of the tree are all crossed.
proc clock_sinks {net} {
  set sinks {}
  set seen [dict create]
  set queue [list $net]
  while {$queue ne {}} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

# touched nets
set names {}
set file [open $::env(NETS_IN)]
while {[gets $file line] >= 0} {
  if {$line ne ""} {
    lappend names $line
  }
}
close $file

# The touched nets must carry parasitics of the level's own extraction, or
# the timer would estimate them and a mismatched file would pass unnoticed.
set annotation [file rootname $::env(PATHS_OUT)]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated [dict create]
set file [open $annotation]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    dict set unannotated $pin_name 1
  }
}
close $file
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net == "NULL"} {
    continue
  }
  set net [timing_net $db_net]
  if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      puts $out "error $name has no parasitics in $::env(SPEF_IN)"
    }
  }
}

# released paths: the worst path to each endpoint through a data net, and the
# worst paths launched and captured by the registers behind a clock net
proc net_paths {name} {
  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net == "NULL"} {
    return [list "absent $name"]
  }
  set net [timing_net $db_net]
  if {$net eq ""} {
    return {}
  }
  set lines {}
  set data 0
  foreach end [worst_paths -through $net] {
    lappend lines [path_line $name data $end]
    incr data
  }
  set sinks [clock_sinks $net]
  foreach sink $sinks {
    foreach end [worst_paths -from $sink] {
      lappend lines [path_line $name clock $end]
    }
    foreach end [worst_paths -to [get_cells -of_objects $sink]] {
      lappend lines [path_line $name clock $end]
    }
  }
  lappend lines "net $name [llength [$db_net getITerms]] pins, $data data endpoints, [llength $sinks] clock sinks"
  return $lines
}

if {$::env(STEP) eq "paths"} {
  foreach name $names {
    puts $out [join [net_paths $name] "\n"]
  }
}

# the same paths again, pin by pin
# A path whose pins are no longer joined in that order is gone. One that is
# still joined must be timed.
proc linked {from to} {
  set from_net [get_nets -quiet -of_objects $from]
  set to_net [get_nets -quiet -of_objects $to]
  if {$from_net ne "" && $to_net ne "" && [get_full_name $from_net] eq [get_full_name $to_net]} {
    return 1
  }
  set from_cell [get_cells -quiet -of_objects $from]
  set to_cell [get_cells -quiet -of_objects $to]
  expr {$from_cell ne "" && $to_cell ne "" && [get_full_name $from_cell] eq [get_full_name $to_cell]}
}

# the worst path that now joins a gone path's startpoint and endpoint
proc replacement {name via role start_name end_name} {
  set db_net [[ord::get_db_block] findNet $name]
  set start [find_pin $start_name]
  set end_pin [find_pin $end_name]
  if {$db_net == "NULL" || $start eq "" || $end_pin eq ""} {
    return "gone $name $via $role $start_name $end_name"
  }
  set throughs [list -through $start]
  if {$via eq "data"} {
    set net [timing_net $db_net]
    if {$net eq ""} {
      return "gone $name $via $role $start_name $end_name"
    }
    lappend throughs -through $net
  }
  foreach end [worst_paths {*}$throughs -to $end_pin] {
    if {[string map {" " _} [$end check_role]] eq $role} {
      return [format "gone %s %s %s %s %s %.4f" $name $via $role $start_name $end_name [expr {[$end slack] * 1e9}]]
    }
  }
  return "gone $name $via $role $start_name $end_name"
}

proc retime {line} {
  set fields [split $line " "]
  lassign $fields name via role start_name end_name
  set throughs {}
  set previous ""
  foreach pin_name [lrange $fields 5 end] {
    set pin [find_pin $pin_name]
    if {$pin eq "" || ($previous ne "" && ![linked $previous $pin])} {
      return [replacement $name $via $role $start_name $end_name]
    }
    lappend throughs -through $pin
    set previous $pin
  }
  set throughs [lrange $throughs 0 end-2]
  set worst ""
  foreach end [worst_paths {*}$throughs -to $previous] {
    if {[string map {" " _} [$end check_role]] eq $role && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return "error the joined path from $start_name to $end_name through $name is not timed"
  }
  return [path_line $name $via $worst]
}

# A released path that is still the worst to its endpoint is taken as found,
# and only the others are traced pin by pin.
if {$::env(STEP) eq "retime"} {
  set wanted [dict create]
  set file [open $::env(PAIRS_IN)]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    dict set wanted [join [lrange $fields 0 4] " "] [lrange $fields 5 end]
  }
  close $file
  set found [dict create]
  foreach name [lsort -unique [lmap key [dict keys $wanted] {lindex [split $key " "] 0}]] {
    foreach line [net_paths $name] {
      set fields [split $line " "]
      set key [join [lrange $fields 1 5] " "]
      if {[lindex $fields 0] eq "path" && [dict exists $wanted $key] && [dict get $wanted $key] eq [lrange $fields 7 end]} {
        puts $out $line
        dict set found $key 1
      }
    }
  }
  dict for {key pins} $wanted {
    if {![dict exists $found $key]} {
      puts $out [retime [join [concat [split $key " "] $pins] " "]]
    }
  }
}

# full reports of the paths that the check names
if {$::env(STEP) eq "detail"} {
  set file [open $::env(PAIRS_IN)]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    set throughs {}
    foreach pin_name [lrange $fields 5 end-1] {
      lappend throughs -through [find_pin $pin_name]
    }
    puts "detail: [lindex $fields 0] from [lindex $fields 3] to [lindex $fields 4]"
    report_checks -path_delay $delay {*}$throughs -to [find_pin [lindex $fields end]] -fields {slew cap fanout} \
      -digits 4
  }
  close $file
}
close $out

# pins of every signal net, to hold the report against the databases
if {[info exists ::env(PINS_OUT)]} {
  set file [open $::env(PINS_OUT) w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts $file "[$net getName] [join [lsort $pins] " "]"
  }
  close $file
}
